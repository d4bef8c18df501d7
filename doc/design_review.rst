Design review
=============

The plan was checked by working concrete cases through it, and every fault
that could be shown is listed below with its fix and the run that covers it.
Rows DR-1 to DR-14 come from the first review of the plan, rows R2-1 to
R2-5 from the second, rows R3-1 to R3-6 from the review of the changed
clock sections (clock band, budget, partition models) rows R4-1 to R4-10
from the review of the SLVT trees, driver sizing and spine offset, and rows
R5-1 to R5-8 from the review of the clock-first routing order (Clock band
section of the specification). Every row
stays open until its run passes, and a status of passed names the run or the
commit of the bench run that showed it.

.. list-table::
   :header-rows: 1
   :widths: 6 32 8 32 16 6

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - DR-1
     - Two new keys of one empty set are dequeued one cycle apart. The second
       lookup sees way 0 as free because the first key's choice is still in
       the result register, and overwrites it. The last free CAM entry races
       the same way.
     - serious
     - Every access in flight carries its set and way or CAM entry from the
       allocation decision to the write, later lookups treat them as taken,
       and the CAM free mask changes at the decision.
     - ``+test=alloc`` (two new keys of one set one and two cycles apart),
       bank pipeline model (``make model``)
     - passed, 3f9b09e

   * - DR-2
     - Set and CAM full, two updates of a new key one cycle apart. The first
       spills, the second forwards its result and spills the sum, so the
       first update is exported twice.
     - serious
     - A spilled access is never a forwarding source, a follower without a
       read spills its own counts, and every update reserves an export slot
       at dequeue.
     - ``+test=spill`` (repeated updates of a key that spills), bank
       pipeline model
     - passed, 3f9b09e

   * - DR-3
     - ``rst_n`` falls before edge k, but the distributed reset reaches the
       port registers at edge k+2, so ``rec_ready`` is still high at edge k+1
       and a record is accepted and then cleared.
     - serious
     - The first fix (ports forced low by the synchronizer's asynchronous
       output under ``set_max_delay``) is replaced by R2-2. The ports are now
       closed from ``clk``-driven flops after a synchronized assertion, low
       after edge 3, the logic behind them enters reset at edge 4, and no
       asynchronous path reaches a port.
     - ``+test=reset_core`` (no transfer at any edge from edge 4 with
       ``rst_n`` low, access in the first cycle after the reset)
     - passed, 3f9b09e

   * - DR-4
     - Ticks two ``ts_clk`` cycles apart, or under long export backpressure,
       find an end already pending and are lost. A bank with an empty table
       sends its bank-done for the next table while another bank still
       exports, and that table's interval-end beat is never sent.
     - serious
     - A tick that finds an end pending is merged, counted and flagged, the ID
       is held while the request is up, and the merger takes nothing from a
       bank after its bank-done until the interval-end beat has gone out.
     - ``+test=intervals`` (back-to-back ticks), ``+test=backpressure``
       (ticks under long backpressure), credit and mark model
     - passed, 3f9b09e

   * - DR-5
     - Spine registers balanced to the partition clock pins run about 200 ps
       ahead of the partition registers. That is twice the skew limit and
       puts hold buffers on about 1,800 lane endpoints.
     - serious
     - The spine's registers are balanced to the partition registers, using
       the latency in the partition's timing model.
     - insertion delay and skew script on flat timing
     - passed: flat timing of release-run-6 (route-top-20 on route-bank-10)
       reads 589.8 ps of insertion delay and 58.6 ps of skew at SS (limits
       600 ps and 100 ps), 424.7 ps and 53.8 ps at FF; the partition pins
       are reached at 356.8 to 367.6 ps and the partition's latest registers
       222.2 ps behind them (run records release_run_6 and
       clock_latency_trials). The spine is balanced to the partition
       registers through the models' clock latency; its remaining offset is
       row R4-3

   * - DR-6
     - SRAM hold (about five buffers on each of 4 x 138 inputs, 200 um2) and
       scan shift (120 um2) take 8.5% of the partition's cell area.
     - serious
     - The SRAM clock pins are on their own branch about 50 ps ahead of the
       bank's registers.
     - hold-buffer area script on every routed run
     - passed: hold buffers take 6.87% of the partition's cell area in both
       revisions of release-run-6 and 3.79% of the top's (base revision),
       with no clock gate delayed by the routed repair (run record
       release_run_6)

   * - DR-7
     - A core sized for 53% at synthesis routes at 55 to 58%, because cell
       area grows 8 to 24% by routing.
     - serious
     - Utilization is measured on the routed database, the first outline
       allows 16% growth (150 x 126 um), and the outline is fixed from the
       first routed partition.
     - utilization script (placed partition in CI, routed at sign-off)
     - passed: routed partition at 52.8% on 159 x 135 um (route-bank,
       route-bank-2)

   * - DR-8
     - A 40 um spine gives about 1,100 usable east-west tracks against about
       900 signals before cells, clock trunk and grid.
     - serious
     - 150 x 126 um partitions allow a 60 um spine in a 648 x 324 um top
       (about 1,600 usable tracks), and the lanes share one copy of the
       counts.
     - top global-route overflow and congestion picture in ``runs/``
     - passed: top global route with no overflow at 11.9% of the
       resources (route-top) and at 15.0% with M2 and M3 held back
       (route-top-3), detailed route with no marker
       (``runs/fae_top_route.png``)

   * - DR-9
     - Eight reading accesses back to back leave no way port free for writes
       and overflow the 4-entry write buffer.
     - minor
     - A reading access is dequeued only while free buffer entries exceed the
       writes in flight, and the key parity picks between two free ways.
     - ``+test=alloc`` (burst of new keys into one bank, write-buffer
       assertion)
     - passed, 3f9b09e

   * - DR-10
     - At 0.8 records per cycle the export stream takes spills of only about
       30% of updates, and a drain can take every export slot from the
       accesses.
     - minor
     - The uniform workload fills at most a quarter of the table, and the
       drain uses only the slots beyond the 4 kept for accesses.
     - ``+test=workload`` (spill count), ``+test=intervals`` (drain under
       load)
     - passed, 3f9b09e

   * - DR-11
     - A seed added to a linear hash moves no collision, so two keys that
       collide under one seed collide under every seed.
     - minor
     - The seed rotates the key before the XOR matrix.
     - ``+test=config`` (two keys that collide under one seed and not under
       another)
     - passed, 3f9b09e

   * - DR-12
     - With RVT clock buffers the top trunk alone takes about 350 ps, more
       than the top's share of the insertion delay.
     - minor
     - LVT clock buffers, a wide rule on the M6 and M7 trunk (0.160 um, the
       kit's next legal width above the minimum), and a split of 330 ps top,
       230 ps partition and 40 ps spare.
     - insertion delay and skew script on flat timing
     - passed for the total: the latest register reads 586.2 ps at SS on
       flat timing of route-top-12 (release-run-1), within 600 ps. The top's
       part is over its 330 ps share by up to 25.2 ps at the partition pins,
       which the 40 ps spare takes up (row R4-1, open). Earlier:
       the routed trunk dropped to M4 under the supply via stacks
       (route-top-8, 739.2 ps), and with the clock band and SLVT repeaters the
       latest register read 619.3 ps (route-top-9, run record top_route_5)

   * - DR-13
     - A query right after an interval mark reads the new table, while the
       record ahead of it went to the old one.
     - minor
     - A query reads the table accumulating when it reaches its bank, and the
       earlier updates are reported by the closing table's drain.
     - ``+test=query`` (query right after a mark)
     - passed, 3f9b09e

   * - DR-14
     - After ``rst_n`` alone the interval ID of the current table is unknown.
     - minor
     - Until the first interval end after a core reset, beats carry the ID
       unknown flag.
     - ``+test=reset_core``
     - passed, 3f9b09e

   * - R2-1
     - An update of a new key follows a query of that key by one cycle. It
       matches the query in flight, skips its read and forwards from the
       query, which allocated nothing, so the update has no entry to be
       written to. A query right behind a spilled update reports the
       spilled counts as if they were in the table.
     - serious
     - Queries are left out of the in-flight match and are never a forwarding
       source. A query right behind a spilled update of its key returns a
       miss.
     - ``+test=query`` (update right behind a query of its key),
       ``+test=spill`` (query behind a spilled update), bank pipeline model
     - passed, 3f9b09e

   * - R2-2
     - ``rst_n`` falls just before an edge. The asynchronous clear closes
       ``rec_ready`` at any point of the cycle, so it can reach the source
       inside its setup window, and the source and the engine disagree
       whether a beat transferred at that edge.
     - serious
     - A plain two-flop synchronizer with synchronous assertion. ``rec_ready``
       and ``exp_valid`` are port flops forced low by its second stage, low
       after edge 3, the core reset follows at edge 4, and no
       ``set_max_delay`` is needed.
     - ``+test=reset_core`` (edges 1 to 4 of the reset in mid-traffic)
     - passed, 3f9b09e

   * - R2-3
     - After ``rst_n`` alone the first table's drain carries the closing
       mark's ID as if its start were known, and it is unclear whether
       ``ts_interval_id`` names the interval ended or opened.
     - minor
     - ``ts_interval_id`` is the ID of the interval the tick opens. Each table
       copy keeps its ID and unknown flag, and the first table after
       ``rst_n`` is ID 0 with the flag set through its drain and interval-end
       beat.
     - ``+test=reset_core``, ``+test=intervals``
     - passed, 3f9b09e

   * - R2-4
     - Under sustained spills every export slot freed is reserved at once by
       the next access, so the drain never gets a slot and the interval-end
       beat never goes out.
     - serious
     - Accesses hold at most 7 of the 8 slots and the drain at most 4, so the
       drain always has one.
     - ``+test=spill`` (interval end under sustained spills), bank pipeline
       model
     - passed, 3f9b09e

   * - R2-5
     - A tick merges into a pending end. If the merged flag went with the next
       interval-end beat sent, it would mark a table that held one interval.
     - minor
     - The merged ticks travel with the next end that the time-sync side
       sends. Its mark stores the flag with the table that it closes, and the
       flag is reported only in that table's bank-done and interval-end beats.
     - ``+test=intervals`` (three ticks closer than a drain)
     - passed, 3f9b09e

   * - R3-1
     - The partition model's rewritten arcs would count the clock uncertainty
       twice if the session that writes them carried the 30 ps setup and
       6 ps hold uncertainty.
     - serious
     - The views constraints carry no uncertainty, which the Port budgets
       section now states. A flat-against-model comparison of every input is
       still to be added to the flat timing script.
     - ``checks/model_inputs.sh``, every partition pin of the model against
       the flat routed partition
     - passed for the inputs: the 732 setup and 732 hold arcs of the 366
       inputs equal flat timing within 0.001 ps at SS and FF (route-bank-4
       rebuilt at commit 74c7471). Open for the outputs in release-run-1:
       the clock-to-output arcs carried the late arrival only, so hold from
       a partition output read up to 15.5 ps (SS, ``scan_out[3]``) and
       7.1 ps (FF, ``bex_valid``) optimistic on the model, and the late arcs
       up to 2.0 ps optimistic; flat timing holds the true figures. Passed
       in release-run-7 (fresh clone of 7bda920): each corner has a late
       and an early library (``*_min.lib``) with shifted clock-to-output
       tables, and on route-bank-10's database all 396 late and 396 early
       output arcs and the 732 setup and 732 hold arcs equal flat timing
       within 0.001 ps at SS and FF, in both revisions. Sign-off reads the late library
       only, so its early reading of partition outputs stays optimistic, by
       up to 17.2 ps at SS and 8.6 ps at FF with the new late arcs; flat
       timing judges those paths

   * - R3-2
     - The SRAM clock lead of about 50 ps is a mean at SS without derates. At
       FF it falls to a few ps (1.6 to 8.2 ps in route-bank-3), so the SRAM
       hold is met by buffers, not by the lead.
     - serious
     - Size the lead on the derated FF hold check, or budget the SRAM input
       hold buffers with margin for the ECO's 10 ps hold uncertainty.
     - sign-off slack at FF, ECO hold figures, ``scripts/sram_inputs.tcl``
     - passed: no hold buffer drives any of the 552 SRAM inputs, and the
       worst hold slack at an SRAM input is 28.7 ps (route-bank-5) and
       24.4 ps with the ECO's 10 ps uncertainty (eco-bank-1), on the
       typical-only SRAM model

   * - R3-3
     - The top's share rests on 34 ps per 100 um on a clean step and a 6 ps
       SLVT gain a step, while the 600 ps limit applies to the latest
       register, not the mean.
     - minor
     - Budget the latest register, and check the total as the maximum on
       flat timing.
     - insertion delay on flat timing (619.3 ps in route-top-9)
     - passed: the flat check takes the latest register, 586.2 ps at SS
       (``u_bank7/bank_q[0]``, route-top-12)

   * - R3-4
     - The 160 um repeater step has no measured transition behind it.
     - minor
     - Measure each step's transition with the clock transition check; the
       time-sync trunk's 160 um step reads 100.6 ps at SS in route-top-9.
     - ``checks/clock_transition.sh``
     - passed: in release-run-6 every clock pin reads at most 62.4 ps at SS
       at the top (five trunk steps, a repeater on the copied time-sync tap)
       and 69.5 ps in the partition and flat (``checks/clock_transition.sh``,
       run record release_run_6); release-run-5, with four trunk steps, read
       82.1 ps

   * - R3-5
     - The port budgets give the whole period to path delay, with no room for
       the setup uncertainty and the register's setup time.
     - minor
     - None in the budgets themselves: the 300 ps inside is a limit that the
       partition's own timing checks with uncertainty and setup time against
       the 700 ps outside, and sign-off's port check judges it.
     - sign-off timing of the partition
     - passed: route-bank-2 SIGNOFF PASS

   * - R3-6
     - A band kept free of cells by a placement blockage keeps its rows and
       rails, and with them the via stacks.
     - minor
     - The rows are removed before the power grid is built, which the Clock
       band section now states.
     - floorplan log (12 rows removed), route-top-9 trunk route
     - passed: route-top-9's database holds 474 of the trunk's 592 um on M6,
       67 um on M7 and 34 um on M4 (pin stacks and jogs)

   * - R4-1
     - The top's share of 250 ps does not follow from the method given. Six 128 um
       steps with 6 ps saved each give about 263 ps, wire delay does not
       change with Vt, and the route-top-8 tree stage already read 334 to 338
       ps against a 330 ps share.
     - serious
     - Report the routed arrival at all eight partition pins at SS with the derate,
       and each trunk step, against the 330 ps share.
     - flat timing and the tree stage of the next top run,
       ``scripts/clock_trunks.tcl``
     - passed: release-run-3 (commit 4598e22, the clock-first route of the
       trunk and H-tree) reaches the eight partition pins at 332.7 to
       348.6 ps, up to 18.6 ps over the share, which the spare carries, and
       the latest register reads 579.6 ps on flat timing at SS. Earlier:
       route-top-12 332.1 to 355.2 ps and 586.2 ps; route-top-14 (the base
       rebuilt with the early partition models, a trial), whose H-tree's
       east branches routed partly on M5, 331.7 to 369.2 ps, and flat
       timing missed at 600.2 ps and 111.4 ps of skew

   * - R4-2
     - The partition's 210 ps and 214 ps are tree-stage means, while the limit
       applies to the latest register after routing with the late derate. No
       routed figure shows the total under 600 ps.
     - serious
     - Judge the maximum over every register and SRAM clock pin on flat timing at SS.
     - ``checks/flat_timing.sh`` insertion delay
     - passed: the latest register on flat timing at SS is 596.5 ps
       (``u_bank6/bank_q[0]``, route-top-10)

   * - R4-3
     - The 30 ps spine offset comes from one run with LVT partition trees, and its
       cause is not named. If it is wrong at FF, hold between the spine and
       the partitions loses up to 30 ps, which the ECO can only buy back with
       buffers.
     - serious
     - Compare spine and partition register means at SS and FF on each routed flat
       run, and compare the model's clock latency with flat latency at each
       corner.
     - ``checks/flat_timing.sh`` clock balance at SS and FF
     - open: route-top-10 reads the spine 22.2 ps early at SS and 27.7 ps
       early at FF on flat timing, route-top-12 12.7 ps and 18.1 ps, so the
       offset overshoots; flat hold at FF +4.6 ps with 6 ps uncertainty.
       release-run-3 reads the spine 6.5 ps late at SS and 0.4 ps late at
       FF against the partitions (flat hold at FF +3.5 ps).
       Passed since the flat timing script also reads each partition's clock
       pin (on release-run-3's databases): the top's tree takes the model's
       max_clock_tree_path (215.6 ps at SS, 136.3 ps at FF), the latest
       register's path without the late derate, as the partition registers'
       latency, while on flat timing they lie 192.8 ps (mean) and 230.0 ps
       (latest) behind the pin at SS, 125.3 ps and 144.6 ps at FF. From the
       tree stage (spine -26.4 ps at SS, -17.2 ps at FF against pin plus
       model) to flat timing (+6.5 ps, +0.4 ps) the model's reading gives
       22.8 ps at SS and 11.0 ps at FF, and the spine tree's growth from
       estimated to extracted wires beyond the trunk's (pins +57.3 ps at SS,
       +65.0 ps at FF; spine registers +67.5 ps, +71.5 ps) gives 10.2 ps and
       6.5 ps. route-top-10 and route-top-12, whose databases are not kept,
       can't be split the same way

   * - R4-4
     - The balance is struck at SS only, and the spine, lanes and SRAM branches shift
       against each other at FF. No FF latency or skew figure is given.
     - serious
     - Report latency and skew at FF on flat timing, and hold at FF with the ECO's 10
       ps uncertainty on the paths between spine and partitions.
     - flat timing at FF in both modes, ECO flat timing
     - passed: at FF the latest register reads 412.0 ps and the skew 65.1 ps
       (route-top-12), and with the ECO's 10 ps uncertainty flat hold at FF
       is +2.7 ps in both modes (eco-top-1)

   * - R4-5
     - With an SRAM clock lead of -0.4 to 6 ps at FF the SRAM's 50 ps hold comes
       almost entirely from buffers at its inputs, which take setup from the
       same paths. Their count, area and the setup left are not stated, and
       the ECO adds 4 ps on each.
     - serious
     - Report the hold buffers at the SRAM inputs, their area share and the SS setup
       slack at each SRAM input after the routed repair and after the ECO.
     - ``checks/design_figures.sh`` hold-buffer area, sign-off slack,
       ``scripts/sram_inputs.tcl``
     - passed: no hold buffer drives an SRAM input in route-bank-5 or
       eco-bank-1. The worst SS setup slack at an SRAM input is 56.5 ps
       (56.7 ps after the ECO), the worst hold slack 28.7 ps (24.4 ps), on
       the typical-only SRAM model

   * - R4-6
     - The 9% routed allowance for subtree transition rests on one net, and a miss
       can't be repaired in the ECO because the tree is frozen.
     - moderate
     - Take the ratio of routed to estimated transition over every subtree net of the
       routed partition, and rerun the clock transition check after each
       change.
     - ``checks/clock_transition.sh`` on the next partition run
     - passed: on route-bank-4 the 56 clock buffer nets above 30 ps read
       1.04 times their estimate (median), 1.22 at most, worst pin 66.9 ps

   * - R4-7
     - The 40 ps spare names no item, and the ECO can't repair insertion delay
       because the tree is frozen.
     - moderate
     - Name the spare's items in ps and show the flat latency unchanged after the
       ECO.
     - ECO flat timing
     - passed: the specification's insertion delay budget names the spare's
       items in ps (the routed trunk up to 25.2 ps over the top's share, the
       ECO -0.9 ps, 13.8 ps left to the limit, route-top-12 and eco-top-1).
       Flat latency is unchanged by the ECO within 1 ps (586.2 ps before,
       585.3 ps after, at SS; release-run-5: 620.5 ps before, 621.1 ps after).
       release-run-6 reads 589.8 ps before and 587.7 ps after

   * - R4-8
     - The section does not say how the scan shift clock reaches the partitions or
       how shift hold at FF is met across the spine and partition boundary.
     - moderate
     - Judge shift mode hold at FF on flat timing with 6 ps and 10 ps uncertainty,
       and flush every chain.
     - flat timing in shift mode, ``checks/scan_shift.sh``
     - passed: flat shift hold at FF is +4.6 ps with 6 ps uncertainty
       (route-top-12) and +2.7 ps with 10 ps (eco-top-1), and all 12
       partition and 107 top chains shift (route-top-12, rerun at commit
       609992c)

   * - R4-9
     - No figure shows that 80 um steps bring the time-sync trunk under 80 ps, and
       its latency is not budgeted.
     - minor
     - Report every time-sync trunk pin at SS, TT and FF with the layers used.
     - ``checks/clock_transition.sh`` on the next top run
     - passed: every top and flat clock pin, the time-sync trunk's included,
       is at most 69.3 ps at SS, 65.3 ps at TT and 64.6 ps at FF
       (route-top-12). The trunk's six nets hold 331 of 396 um on M6 and M7
       and 63 um on M4 and M5, and the time-sync registers clock at 249.3 to
       252.8 ps at SS (``scripts/clock_trunks.tcl``)

   * - R4-10
     - The SLVT clock buffers have no count against the 28% limit and no leakage
       figure.
     - minor
     - Report the SLVT share per level after the tree and after setup repair, and
       leakage.
     - ``checks/design_figures.sh`` SLVT share, sign-off power
     - passed: after the tree and after its timing repair the SLVT share is
       7.83% and 7.77% in the partition (route-bank-5) and 8.59% and 8.32%
       in the top (route-top-12), from ``checks/design_figures.sh
       --placement`` on the two tree checkpoints; the routed share is 8.59%
       (route-bank-5) and 8.46% (route-top-12) against 28%. Sign-off's
       power check at TT gives 0.624 mW leakage for the partition's cells
       (0.078 mW in SLVT) and 0.129 mW for the top's (0.082 mW in SLVT)

   * - R5-1
     - Only the trunk and H-tree nets are routed first. The spine's own tree and
       the time-sync trunk still compete with the signal lanes for M6, and the
       same lane pressure that pushed the east H-tree out of the band can
       lengthen them.
     - moderate
     - Report the spine tree's and time-sync trunk's wire by layer and the
       flat skew on the first run with the clock-first order.
     - ``scripts/clock_trunks.tcl``, flat timing skew
     - passed for skew and the time-sync trunk: release-run-3 reads 81.7 ps
       of flat skew at SS (limit 100 ps) and the time-sync registers at
       249.5 to 252.4 ps (route-top-12: 249.3 to 252.8 ps); its trunk holds
       271 of 390 um on M6 and M7. The spine tree's own wire by layer is
       not reported (``scripts/clock_trunks.tcl`` does not count its nets)

   * - R5-2
     - The detailed route of all nets may rip up and reroute a clock wire
       where it meets a marker, which undoes the fixed route silently.
     - moderate
     - Record the clock nets' wires after the clock-only route and compare
       them after the full route and after the routed repair, which keeps
       them, naming every rerouted net.
     - clock wire reports of the detailed route and routed repair stages
     - open: release-run-3's route of the other nets rerouted 0 of the 20
       clock nets, but it then rerouted every net in its routed repair, which
       no stage compared. In release-run-5 the route of the other nets
       rerouted 2 of 20, and the routed repair, keeping the wires, stopped
       twice on kept clock nets at the band's north edge (DRT-0255), so it
       ran with every clock net rerouted (run record release_run_5)

   * - R5-3
     - The 8 x 4 um windows about each clock pin in the closure outside the
       band are not derived, and no run shows that the three nets whose rule
       was dropped keep it with them.
     - moderate
     - Stop the clock session when the router drops a clock net's rule
       (GRT-0273) or runs a clock net below the clock layers for more than 10
       gcells.
     - clock-first global route session (``flow/clock_first_route.tcl``)
     - passed: release-run-3's clock session stopped on neither; the
       H-tree's 16 nets hold 701 of 763 um on M6 and M7 (the rest pin
       stacks). The window size is not derived, only shown to suffice

   * - R5-4
     - The closure of M6 and M7 on the clock guides' gcells during the signal
       route takes more capacity than the clock wires use.
     - minor
     - Compare the global route overflow and the lane setup slack with and
       without the clock-first order.
     - global route stage log, sign-off setup slack
     - passed: release-run-3's global route has 0 overflow on every layer
       (M6 7.80% used), and sign-off's setup slack of the top is +23.0 ps,
       as in route-top-14 without the clock-first order

   * - R5-5
     - The ECO's incremental routes may move clock wires of the frozen tree.
     - moderate
     - Compare the clock nets' wires and flat latency of the base and ECO
       databases.
     - ECO flat timing, sign-off's frozen clock tree check
     - passed: on eco-top-4 (release-run-3) sign-off's frozen clock tree
       check passes, the trunk and H-tree's wire by layer equals the
       base's to 0.1 um, the partition pins move by -1.0 to +0.1 ps and the
       latest register on flat timing by -0.3 ps. The incremental routes
       did change the wire elements of 54 of the 1,221 clock nets at pins
       beside new cells (``make eco-count``'s information line). In
       release-run-6 the top ECO sign-off's frozen check passes 4 of 4
       items, ``make eco-count`` finds 0 of 1,106 clock nets and 0 of 9,889
       clock cells and sinks changed, and the flat insertion delay moves
       from 589.8 to 587.7 ps

   * - R5-6
     - A routing order that depends on run history may not repeat, and the
       release run would then not reproduce the trial's pin arrivals.
     - minor
     - Compare the partition pin arrivals of the trial and the release run at
       the pinned thread count.
     - ``scripts/clock_trunks.tcl`` on both runs
     - passed: release-run-7 (fresh clone of 7bda920) rebuilt release-run-6's
       databases byte for byte at the pinned thread counts, at both levels
       and in both revisions (``md5sum`` of each ``6_final.odb`` and of the
       top's ``5_2_route.odb`` and ``5_3_repair.odb``), so every figure that
       a script reads from them repeats; flat timing reads the partition
       pins at 356.8 to 367.6 ps at SS in both runs. Earlier, release-run-4's
       top did not repeat release-run-3's (a mirroring pass in the tree
       repair stage flipped two time-sync trunk repeaters, run record
       release_run_4); the tree's own cells are now mirrored by a rule that
       repeats

   * - R5-7
     - The change has no routed figure behind it.
     - moderate
     - Record the east and west partition pin arrivals, insertion delay and
       skew before and after.
     - run record of the first clock-first run
     - passed: release-run-3 (commit 4598e22) reaches the east partition
       pins at 341.5 to 348.6 ps and the west at 332.7 to 334.6 ps
       (route-top-14: 363.9 to 369.2 ps and 331.7 to 333.9 ps); flat
       timing reads 579.6 ps of insertion delay and 81.7 ps of skew at SS
       (route-top-14: 600.2 ps and 111.4 ps)

   * - R5-8
     - The budget arithmetic leaves the top's share at 330 ps while every routed
       run measures at least 331.7 ps at the west pins, and the spare items
       quote the lag of route-top-13 only.
     - minor
     - Restate the measured trunk figures per run and the spare items in ps.
     - specification's insertion delay budget
     - passed: the budget's spare paragraph gives the pin arrivals and the
       latest register of release-run-3, route-top-12 and route-top-14, and
       states that the west pins stand about 3 ps over the 330 ps share in
       every routed run
