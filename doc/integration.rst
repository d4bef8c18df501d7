Chip integration
================

The chip takes ``fae_top`` as one hard block of 684 x 342 um, placed twice,
once per pair of 400G ports. It holds eight placements of the hardened
partition ``fae_bank`` (159 x 135 um) and the spine logic between their two
rows. Both revisions are delivered with the same outline, pins and clock tree.
The base revision comes from runs route-bank-5 and route-top-15, and the ECO
revision from eco-bank-4 and eco-top-4, all four built by release-run-3
(``make signoff`` from a fresh clone of commit 4598e22). The ECO revision is
built on the base's routed databases by the scripts in ``eco/``.

Views
-----

``make handoff REVISION=base LEVEL=fae_top`` collects one level of one
revision in ``build/handoff/REVISION/LEVEL/``, and ``make handoff-all``
collects all four (base and ``eco``, each ``fae_bank`` then ``fae_top``).
The base revision is read from ``build/LEVEL/`` and the ECO revision from
``build/eco/LEVEL/``. The target runs no flow stage, and it stops with an
error when a source is missing. A view is written again only when the content
of one of its inputs has changed.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Made from
   * - ``LEVEL.gds``
     - layout
     - ``6_final.gds``
   * - ``LEVEL.lef``
     - abstract
     - ``6_final.odb``, written in the slow corner's session
   * - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - timing models at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF
       (0.77 V, 0 C), in ps and fF, for max (late) analysis
     - ``6_final.odb`` and ``6_final.spef``, one OpenROAD session a corner
   * - ``LEVEL_slow_min.lib``, ``LEVEL_typical_min.lib``,
       ``LEVEL_fast_min.lib``
     - the same models with the early clock-to-output arcs, for min (early)
       analysis
     - the same session as the corner's late model
   * - ``LEVEL.v``
     - netlist, without fill and tap cells
     - ``6_final.v``
   * - ``LEVEL.spef``
     - parasitics, for all three corners
     - ``6_final.spef``
   * - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - constraints by mode
     - base: ``constraints/LEVEL.MODE.sdc``, ECO:
       ``constraints/LEVEL.eco.MODE.sdc``

Notes on the views:

* The timing models are written by ``flow/views.tcl`` from the views SDC,
  which has no driving cell on the clocks, because the model would otherwise
  add that cell's delay to every arc from a clock. The base revision uses
  ``constraints/LEVEL.views.sdc``. The ECO revision uses
  ``constraints/LEVEL.eco.views.sdc`` once it exists and the base views SDC
  until then. No ECO views SDC exists today. The views SDC sets no
  uncertainty, and the models carry no transition limit, so the two
  revisions' limits do not enter the models.
* A Liberty timing arc carries one clock-to-output table, and OpenSTA reads
  no early-only arc from it, so each corner has two models. The late one
  (``LEVEL_CORNER.lib``) is for max analysis, the early one
  (``LEVEL_CORNER_min.lib``) for min analysis; read them as
  ``read_liberty -max`` and ``read_liberty -min``, with ``-corner`` where
  several corners are loaded. Their setup and hold arcs are equal. Each
  clock-to-output table is shifted so that, with the top's 5% cell derates,
  its value at the views' 10 fF load gives the block's own late and early
  arrival. With the late arc alone, a hold path that starts at a partition
  output read up to 15.5 ps (SS) and 7.1 ps (FF) optimistic on route-bank-5,
  and a setup path up to 2.0 ps optimistic.
* ``checks/model_inputs.sh`` times the partition's models against its
  routed netlist and SPEF, pin by pin: the setup and hold arcs of every
  input and the late and early clock-to-output arrivals of every output, at
  SS and FF. On route-bank-10's database (release-run-7, a fresh-clone run),
  with both libraries, every figure equals flat timing within 0.001 ps in
  both revisions.
* Sign-off reads one Liberty for each corner of a macro, the late one, so
  its early reading of a path from a partition output rests on the late arc:
  with the late arcs that equal flat timing it is up to 17.2 ps (SS) and
  8.6 ps (FF) optimistic for hold (``scan_out[3]``, route-bank-5). Flat timing
  (``checks/flat_timing.sh``), which reads the partitions' netlists and
  parasitics, judges those paths with the true figures.
* The top's models read the partition's models from the hand-off folder of
  the same revision. Each model carries the clock latency inside it as
  minimum and maximum clock tree paths.
* There is one SPEF for all corners. The ASAP7 kit has one set of
  extraction rules and no RC corners, so the slow corner cannot take maximum
  RC nor the fast corner minimum RC. Sign-off extracts the same way, and its
  SS, TT and FF parasitics of route-top-8 are one file. The corners
  therefore differ only by their cell libraries.
* The top's GDS contains the partitions' layouts. The SRAM cell
  ``fakeram_256x128`` is empty in both GDS files, because the kit's SRAM
  model has no layout, and the chip must place the memory's own layout into
  it.
* The abstract blocks every layer that the level uses over its whole
  outline. For ``fae_top`` that is M1 to M9, and the chip routes nothing
  over the block.
* The SDCs are the levels' sign-off constraints. They source the sign-off
  command's ``sdc.tcl`` and take their port delays from a register clock pin
  at the mean clock arrival. They are meant for the level's own netlist with
  its SPEF. At the chip the port budgets below apply, counted from that mean
  arrival.

Pin map
-------

The table was read from the block terminals of route-top-8's routed database.
Coordinates are in um from the southwest corner of the block in R0. Along the
west and east edges the range is in y, along the south edge in x. The north
edge has no pins.

.. list-table::
   :header-rows: 1

   * - Edge
     - Group
     - Pins
     - Layer
     - Range (um)
   * - West
     - ``rec_data``
     - 192, 64
     - M4, M6
     - 152.94 to 200.94
   * - West
     - ``rec_valid``, ``rec_ready``
     - 2
     - M4
     - 170.80 to 171.08
   * - East
     - ``exp_data``
     - 179, 77
     - M4, M6
     - 141.04 to 200.94
   * - East
     - ``exp_valid``, ``exp_ready``
     - 2
     - M4
     - 163.02 to 164.94
   * - South
     - ``clk``
     - 1
     - M5
     - 2.99
   * - South
     - ``scan_in``, ``scan_out`` of chains 0 to 23 and 48 to 71 (partition
       columns 0 and 1)
     - 96
     - M5, M7
     - 165.01 to 176.94
   * - South
     - ``scan_in``, ``scan_out`` of chains 24 to 47 and 72 to 95 (partition
       columns 2 and 3)
     - 96
     - M5, M7
     - 324.01 to 335.89
   * - South
     - ``scan_in``, ``scan_out`` of chains 96 to 106 (top flops)
     - 22
     - M7
     - 336.02 to 341.78
   * - South
     - ``ts_tick``, ``ts_rst_n``, ``ts_interval_id``, ``ts_clk``
     - 35
     - M5, M7
     - 336.01 to 341.90
   * - South
     - ``scan_en``, ``rst_n``
     - 2
     - M5
     - 341.68 to 341.96

The pins are 0.024 x 0.084 um on M4 and M5 (``clk`` 0.096 um long) and
0.032 x 0.069 um on M6 and M7. The records enter and the exports leave within
the spine's height (141 to 201 um). Inside the top, every partition has its
565 signal pins on its south edge on M5, between 18.16 and 133.26 um, with
``clk`` at 79.5 um.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Functional mode
     - Scan shift
   * - ``clk``
     - south edge, 2.99 um from the southwest corner
     - 1.0 GHz
     - 100 MHz
   * - ``ts_clk``
     - south edge, 340.24 um
     - 156.25 MHz, asynchronous to ``clk``
     - 100 MHz

The only crossings between the clocks are synchronized inside the block and
bounded to one core cycle. Uncertainty is 30 ps for setup, and 6 ps for hold
in the base revision (10 ps in the ECO revision).

The neighbours on both streams balance their port registers to the mean
arrival of ``clk`` at the block's registers, because every port budget counts
from it. The figures below are from flat timing of route-top-15 and of its
ECO revision eco-top-4 (release-run-3):

.. list-table::
   :header-rows: 1

   * - Figure (flat)
     - SS, base
     - FF, base
     - SS, ECO
     - FF, ECO
   * - Mean ``clk`` arrival at the top's own registers
     - 539.7 ps
     - 377.8 ps
     - 539.8 ps
     - 377.9 ps
   * - Mean ``clk`` arrival at the partitions' registers
     - 533.2 ps
     - 377.4 ps
     - 533.0 ps
     - 377.2 ps
   * - Latest ``clk`` register
     - 579.6 ps
     - 404.8 ps
     - 579.3 ps
     - 404.4 ps
   * - ``clk`` skew across the hierarchy
     - 81.7 ps
     - 52.2 ps
     - 81.5 ps
     - 51.7 ps

The specification's insertion delay limit is 600 ps through the hierarchy,
with 100 ps of skew. Both are met in both revisions, with 20.4 ps and 18.3 ps
to spare at SS in the base. The ECO revision keeps the clock tree, and its
figures move by less than 1 ps, since the ECO's routing changed the wire
elements of 4 of the partition's 966 clock nets and 54 of the top's 1,221
(their cells and pins stay; the trunk and H-tree's wire by layer is unchanged
to 0.1 um).

Port budgets
------------

Inputs are budgeted with a ``BUFx4_ASAP7_75t_R`` driver and outputs with a
10 fF load. The outside delays count from the mean ``clk`` arrival above,
and the minimum delay is 0 on every port.

.. list-table::
   :header-rows: 1

   * - Ports
     - Functional mode
     - Left inside
   * - ``rec_valid``, ``rec_data``
     - 400 ps input delay
     - 600 ps
   * - ``rec_ready``
     - 450 ps output delay
     - 550 ps
   * - ``exp_valid``, ``exp_data``
     - 500 ps output delay
     - 500 ps
   * - ``exp_ready``
     - 450 ps input delay
     - 550 ps
   * - ``ts_tick``, ``ts_interval_id``
     - 3,200 ps input delay on ``ts_clk``
     - 3,200 ps
   * - ``rst_n``, ``ts_rst_n``
     - asynchronous, at most 1,000 ps to their synchronizers
     -

In scan shift every data port gets 5,000 ps outside, half of the 10 ns
period. In functional mode the chain ports of ``clk`` keep a 100 ps bound
outside, and chain 106 keeps 3,200 ps on ``ts_clk``.

Resets
------

Both resets are active low and asynchronous to their clocks, and each enters
a two-flop synchronizer of its own domain. The full contract is in the
interface specification, section Resets.

.. list-table::
   :header-rows: 1

   * - Reset
     - Alone, it
     - After release
   * - ``rst_n``
     - clears every ``clk`` flop and both tables, while the time-sync side
       keeps running. Counting from the first ``clk`` edge with ``rst_n``
       low, ``rec_ready`` and ``exp_valid`` are low after edge 3, transfers
       at edges 1 to 3 complete and are lost, and the core is in reset from
       edge 4.
     - The banks clear their tables (256 cycles) and return their credits.
       ``rec_ready`` then rises, and a record in that first cycle is taken.
       Beats carry the ID unknown flag until the first interval end.
   * - ``ts_rst_n``
     - returns the time-sync side to idle, while the core keeps running.
       Ticks from the third ``ts_clk`` edge with ``ts_rst_n`` low are lost,
       as are merged ticks not yet sent to the core.
     - A tick from the third ``ts_clk`` edge with ``ts_rst_n`` high is
       delivered. No interval end reaches the core that no tick started.

The partitions' ``rst_n`` is the top's distributed core reset, so it is no
pin of the block.

Scan
----

Scan is mux-D. ``scan_en`` is held low in functional mode and high in scan
shift, and every clock gate takes it as its test enable.

.. list-table::
   :header-rows: 1

   * - Chains
     - Flops
     - Clock
     - Flops per chain
   * - 0 to 95 (chain ``12 * b + c`` is chain ``c`` of ``u_bank<b>``)
     - partition
     - ``clk``
     - 520 or 521 (route-bank-2)
   * - 96 to 105
     - top
     - ``clk``
     - 727 to 880 (route-top-8)
   * - 106
     - top
     - ``ts_clk``
     - 49 (route-top-8)

Every scan flop inverts, because the kit's scan flop has only a QN output.
Each chain therefore ends in an inverter or a buffer, so that ``scan_out``
returns what entered at ``scan_in``. Chain lengths change with a new
placement.

Supply and IR drop
------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Supply pins
     - IR drop share
     - Measured
   * - ``fae_top``
     - 70 VDD and 70 VSS straps on M9, 1.9 um wide over the core height, one
       of each rail every 9.6 um (VSS at x = 12.28 to 674.68 um, VDD 4.8 um
       east of each)
     - 1.3% (8.2 mV)
     - 1.23%, the worse rail (route-top-15); 1.21% in eco-top-4
   * - ``fae_bank``
     - 25 VDD and 25 VSS straps on M6, joined by the top's M7 straps
     - 0.7% (4.4 mV)
     - 0.37%, the worse rail (route-bank-5)

The specification's static IR drop limit of 2% (12.6 mV at 0.63 V) is
shared between the levels, because their drops add. It counts from the
chip's bumps, which we took on a 48 um grid (98 of each rail over the M8
and M9 crossings). Any drop above the bumps is outside it. Each SRAM is
taken at 2.5 mW.

Routing layers
--------------

.. list-table::
   :header-rows: 1

   * - Level
     - Signals
     - Power
     - Pins
   * - ``fae_bank``
     - M2 to M6
     - M1 rails, M5 straps, M6 supply pins
     - M5, M6
   * - ``fae_top``
     - M2 to M7
     - M1 and M2 rails, M7 straps, M8 and M9 mesh
     - M4 to M7, M9

Revisions
---------

.. list-table::
   :header-rows: 1

   * - Item
     - Base
     - ECO
   * - Hold uncertainty
     - 6 ps
     - 10 ps
   * - Max transition, data nets
     - 120 ps
     - 90 ps
   * - Max transition, clock nets
     - 80 ps
     - 80 ps
   * - Clock tree
     - built by the flow
     - frozen
   * - SRAM placement, outlines, pins
     - placed by the flow
     - frozen
   * - Cell changes
     -
     - added, resized or moved cells, at most 4% of the instances per level,
       one partition ECO for all eight placements
   * - Constraints
     - ``LEVEL.MODE.sdc``
     - ``LEVEL.eco.MODE.sdc``

Between the revisions the outline, the pin map and the clock tree stay the
same. The GDS, netlists, parasitics and timing models change.

Estimates
---------

The SRAM has a typical view only and is timed with a 10% derate at every
corner. Every slack, every timing model and the flat clock figures rest on
it and are estimates at SS and FF. The top's sign-off reads each
partition as its timing model and abstract, so the top's slack, its mean
clock arrivals, its port-register skew and its IR drop (which draws each
partition's current at its M6 pins) are estimates as well. The IR drop
figures also rest on the 2.5 mW taken for each SRAM.

What was built
--------------

release-run-3 built the hand-off of both revisions at both levels from its own
databases, each level in 339 to 401 s. ``checks/model_inputs.sh`` times the
partition's base models against its routed netlist (see the notes on the
views). The top's models and the ECO revision's models have not been timed
against flat timing.
