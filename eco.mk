# ECO REVISION
# The ECO runs on the base's routed database of a level (BUILD) into build/eco/LEVEL, in
# rounds of repair and detailed route, each in sessions of their own, and a last session
# of fill and outputs. The top reads the partition's ECO views and GDS, so the partition
# goes first. Both levels run at 4 threads.
ECO_BUILD := build/eco/$(LEVEL)
ECO_THREADS := 4
ECO_SDC := constraints/$(LEVEL).eco.func.sdc constraints/$(LEVEL).eco.shift.sdc
ECO_SETTINGS := $(SETTINGS) eco/$(LEVEL).tcl
ECO_ENV := BASE=$(BUILD) BUILD=$(ECO_BUILD) NUM_THREADS=$(ECO_THREADS)

.PHONY: eco eco-views eco-partition eco-count eco-count-fault eco-floorplan eco-floorplan-fault

ifeq ($(LEVEL),fae_top)
ECO_PARTITION := build/eco/fae_bank/views/fae_bank.lef $(foreach corner,$(VIEW_CORNERS),build/eco/fae_bank/views/fae_bank_$(corner).lib \
  build/eco/fae_bank/views/fae_bank_$(corner)_min.lib)
ECO_PARTITION_GDS := build/eco/fae_bank/6_final.gds
endif

eco-partition:
	$(if $(ECO_PARTITION),$(MAKE) --no-print-directory eco eco-views LEVEL=fae_bank,@true)

# ROUNDS
# Each round repairs a routed database: the first the base's, against its extraction,
# each later one the round before's, against the extraction of its new wires. A round's
# route that stops on a pin without an access point, or leaves markers, runs again in a
# new session with those nets unrouted (scripts/route_attempts.sh).
# The partition takes a third round, because each reroute detours some of the lane
# register nets at the pin edge (route-bank-3: 21 slews over 90 ps after two rounds,
# up to 130.8 ps at _34359_/A).
ECO_ROUNDS := $(if $(filter fae_bank,$(LEVEL)),1 2 3,1 2)
ECO_LAST := $(lastword $(ECO_ROUNDS))
ECO_ROUTE_ATTEMPTS := 4

# round, start stamp, start database and parasitics
define eco_round
$(ECO_BUILD)/eco_$(1)_repair.stamp: $(2) eco-partition FORCE
	@mkdir -p $(ECO_BUILD)
	@$(STAMP) $$@ $$< eco/repair.tcl flow/asap7.tcl flow/extraction.tcl flow/extract_spef.tcl $(ECO_SETTINGS) $(ECO_SDC) \
	  $(ECO_PARTITION) $(ECO_PARTITION_GDS) NUM_THREADS=$(ECO_THREADS)

$(ECO_BUILD)/eco_$(1)_repair.odb: $(ECO_BUILD)/eco_$(1)_repair.stamp $(3)
	ECO_ROUND=$(1) $(ECO_ENV) $(RUN) $(ECO_BUILD)/logs/eco_$(1)_repair.log $(OPENROAD) eco/repair.tcl

$(ECO_BUILD)/eco_$(1)_route.stamp: $(ECO_BUILD)/eco_$(1)_repair.stamp FORCE
	@$(STAMP) $$@ $$< flow/route_incremental.tcl flow/marker_reroute.tcl scripts/route_attempts.sh flow/trunk_clearance.tcl \
	  flow/asap7.tcl $(ECO_SETTINGS) NUM_THREADS=$(ECO_THREADS)

$(ECO_BUILD)/eco_$(1)_route.odb: $(ECO_BUILD)/eco_$(1)_route.stamp $(ECO_BUILD)/eco_$(1)_repair.odb
	cp $(ECO_BUILD)/eco_$(1)_repair.odb $(ECO_BUILD)/eco_$(1)_start.odb
	$(ECO_ENV) scripts/route_attempts.sh $(ECO_BUILD)/eco_$(1)_start $(ECO_BUILD)/eco_$(1)_route \
	  $(ECO_BUILD)/reports/eco_$(1)_route_drc.rpt $(ECO_BUILD)/logs/eco_$(1) $(ECO_ROUTE_ATTEMPTS)
endef

$(eval $(call eco_round,1,$(BUILD)/6_final.stamp,$(BUILD)/6_final.odb))
$(foreach round,$(wordlist 2,$(words $(ECO_ROUNDS)),$(ECO_ROUNDS)),$(eval $(call eco_round,$(round),\
  $(ECO_BUILD)/eco_$(word $(round),0 $(ECO_ROUNDS))_route.stamp,\
  $(ECO_BUILD)/eco_$(word $(round),0 $(ECO_ROUNDS))_route.odb $(ECO_BUILD)/eco_$(word $(round),0 $(ECO_ROUNDS))_route.spef)))

# The wires of a round are extracted in a session of their own, as in the base's flow.
$(ECO_BUILD)/eco_%_route.spef: $(ECO_BUILD)/eco_%_route.odb
	EXTRACT_ODB=$< EXTRACT_SPEF=$@ $(RUN) $(ECO_BUILD)/logs/eco_$*_extract.log $(OPENROAD) flow/extract_spef.tcl

# CLOSING
# The last slew misses on the last round's extracted wires are closed by resizing their
# drivers or adding a repeater (flow/close.tcl), with only those nets routed again
# (flow/route_incremental.tcl), as in the base's closing stage.
$(ECO_BUILD)/eco_close.stamp: $(ECO_BUILD)/eco_$(ECO_LAST)_route.stamp FORCE
	@$(STAMP) $@ $< flow/close.tcl flow/route_incremental.tcl flow/marker_reroute.tcl scripts/route_attempts.sh \
	  flow/trunk_clearance.tcl flow/asap7.tcl flow/extraction.tcl \
	  $(ECO_SETTINGS) $(ECO_SDC) $(ECO_PARTITION) NUM_THREADS=$(ECO_THREADS)

$(ECO_BUILD)/eco_close.odb: $(ECO_BUILD)/eco_close.stamp $(ECO_BUILD)/eco_$(ECO_LAST)_route.odb $(ECO_BUILD)/eco_$(ECO_LAST)_route.spef
	ECO_ROUND=$(ECO_LAST) $(ECO_ENV) $(RUN) $(ECO_BUILD)/logs/eco_close.log $(OPENROAD) flow/close.tcl
	$(ECO_ENV) scripts/route_attempts.sh $(ECO_BUILD)/eco_close_start $(ECO_BUILD)/eco_close \
	  $(ECO_BUILD)/reports/eco_close_drc.rpt $(ECO_BUILD)/logs/eco_close $(ECO_ROUTE_ATTEMPTS)

# FILL AND OUTPUTS
$(ECO_BUILD)/6_final.stamp: $(ECO_BUILD)/eco_close.stamp FORCE
	@$(STAMP) $@ $< eco/final.tcl flow/asap7.tcl flow/extraction.tcl $(ECO_SETTINGS) NUM_THREADS=$(ECO_THREADS)

$(ECO_BUILD)/6_final.odb: $(ECO_BUILD)/6_final.stamp $(ECO_BUILD)/eco_close.odb
	ECO_ROUND=$(ECO_LAST) $(ECO_ENV) $(RUN) $(ECO_BUILD)/logs/6_final.log $(OPENROAD) eco/final.tcl

$(ECO_BUILD)/6_final.gds: $(ECO_BUILD)/6_final.odb $(ECO_PARTITION_GDS)
	GDS_ALLOW_EMPTY='fakeram.*' $(RUN) $(ECO_BUILD)/logs/6_gds.log klayout -zz -rd design_name=$(TOP) \
	  -rd in_def=$(ECO_BUILD)/6_final.def -rd in_files="$$(cat $(ECO_BUILD)/6_final.gds_files)" \
	  -rd seal_file= -rd out_file=$@ -rd tech_file=$(ECO_BUILD)/6_final.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py

# REPORTS
# Timing and slews of both modes at both corners, on the ECO's extraction
$(ECO_BUILD)/reports/eco.stamp: $(ECO_BUILD)/6_final.stamp FORCE
	@mkdir -p $(ECO_BUILD)/reports
	@$(STAMP) $@ $< eco/report.tcl flow/asap7.tcl $(ECO_SETTINGS) $(ECO_SDC)

$(ECO_BUILD)/reports/eco.done: $(ECO_BUILD)/reports/eco.stamp $(ECO_BUILD)/6_final.odb
	$(foreach mode,func shift,MODE=$(mode) REPORTS=$(ECO_BUILD)/reports $(ECO_ENV) $(RUN) $(ECO_BUILD)/logs/report_$(mode).log $(OPENROAD) eco/report.tcl &&) true
	touch $@

eco: $(ECO_BUILD)/6_final.gds $(ECO_BUILD)/reports/eco.done

# VIEWS
# The partition's views come from the base's own script on the ECO database, one corner a
# session. Its constraints have no driving cell on the clock and carry no uncertainty, and
# their transition limit does not reach the timing model, so the ECO's figures do not
# change them.
ifeq ($(LEVEL),fae_bank)
$(ECO_BUILD)/views/views.stamp: $(ECO_BUILD)/6_final.stamp FORCE
	@mkdir -p $(ECO_BUILD)/views
	@$(STAMP) $@ $< flow/views.tcl flow/asap7.tcl $(SETTINGS) constraints/$(LEVEL).views.sdc

$(ECO_BUILD)/views/views.done: $(ECO_BUILD)/views/views.stamp $(ECO_BUILD)/6_final.odb
	$(foreach corner,$(VIEW_CORNERS),CORNER=$(corner) VIEW_SOURCE=6_final BUILD=$(ECO_BUILD) $(RUN) $(ECO_BUILD)/logs/views_$(corner).log $(OPENROAD) flow/views.tcl &&) true
	touch $@

eco-views: $(ECO_BUILD)/views/views.done
else
eco-views:
	$(MAKE) --no-print-directory eco-views LEVEL=fae_bank
endif

# CHECKS
# Cells touched against the base and the frozen clock network and SRAMs, and the same
# count on a copy of the ECO database with every twentieth cell moved.
eco-count:
	checks/eco_count.sh $(LEVEL)

eco-count-fault:
	checks/expect_failure.sh 'FAIL  touched' env ECO_COUNT_REPORTS=build/eco_count/$(LEVEL)_fault \
	  checks/eco_count.sh --fault checks/faults/move_cells.tcl $(LEVEL)

# Sign-off's frozen placement would hold every cell that the ECO moves, so the macros,
# outline and pins are compared with the base by the floorplan rules, which also hold
# the routed ECO database to the floorplan and scan targets. The fault moves one SRAM
# in a copy of the partition's ECO database.
ECO_FLOORPLAN := env FAE_LEVEL=$(LEVEL) FAE_STAGE=routed FAE_SETTINGS=flow/$(LEVEL).tcl FAE_BASE_ODB=$(BUILD)/6_final.odb \
  FAE_SYNCHRONIZERS=$(BUILD)/1_synth.synchronizers

eco-floorplan:
	$(ECO_FLOORPLAN) FAE_ODB=$(ECO_BUILD)/6_final.odb openroad -no_init -no_splash -exit checks/floorplan_rules.tcl

eco-floorplan-fault:
	@mkdir -p build/eco_floorplan
	env FAE_ODB=$(ECO_BUILD)/6_final.odb FAE_OUT=build/eco_floorplan/$(LEVEL)_move_sram.odb \
	  openroad -no_init -no_splash -exit checks/faults/move_sram.tcl
	checks/expect_failure.sh 'FAIL  base/macros' $(ECO_FLOORPLAN) FAE_ODB=build/eco_floorplan/$(LEVEL)_move_sram.odb \
	  openroad -no_init -no_splash -exit checks/floorplan_rules.tcl
