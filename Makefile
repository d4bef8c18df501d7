LEVEL ?= fae_bank
# Each level runs at its own fixed thread count, so that its runs repeat exactly. The top
# runs at 8 threads, so that two runs fit side by side on the machine.
BANK_THREADS ?= 8
TOP_THREADS ?= 8
NUM_THREADS := $(if $(filter fae_top,$(LEVEL)),$(TOP_THREADS),$(BANK_THREADS))
SIGNOFF_JOBS ?= 8
CAM_DEPTH ?=

BUILD := build/$(LEVEL)$(if $(CAM_DEPTH),/cam_depth_$(CAM_DEPTH))
TOP := $(shell tclsh scripts/rtl_files.tcl top $(LEVEL))
RTL := $(shell tclsh scripts/rtl_files.tcl files $(LEVEL))
TOOLS := $(shell yosys -V | tr -c 'A-Za-z0-9.+' _) $(shell openroad -version | tr -c 'A-Za-z0-9.+' _)

export LEVEL TOP BUILD NUM_THREADS CAM_DEPTH
export RTL_FILES = $(RTL)

# A stage reruns when its script, the kit file, its own sections of the level's
# settings, the constraints or anything upstream changed in content.
SETTINGS := flow/$(LEVEL).tcl
SDC := $(wildcard constraints/$(LEVEL).func.sdc constraints/$(LEVEL).shift.sdc)
OPENROAD := openroad -no_init -no_splash -exit
STAMP := scripts/stamp.sh
RUN := scripts/run_stage.sh

.PHONY: all synth views partition-views floorplan pdn global_place resize place cts_tree cts grt route route_repair vt_swap close final gds report report-cts report-final handoff signoff times clean model FORCE
.DELETE_ON_ERROR:

all: fae_bank-report fae_top-synth

fae_bank-%: FORCE
	$(MAKE) $* LEVEL=fae_bank

fae_top-%: FORCE
	$(MAKE) $* LEVEL=fae_top

# SYNTHESIS
$(BUILD)/1_synth.stamp: FORCE
	@mkdir -p $(BUILD)
	@$(STAMP) $@ $(RTL) flow/synth.tcl flow/asap7.tcl $(SETTINGS):SYNTHESIS CAM_DEPTH=$(CAM_DEPTH) $(TOOLS)

$(BUILD)/1_synth.v: $(BUILD)/1_synth.stamp
	$(RUN) $(BUILD)/logs/1_synth.log yosys -c flow/synth.tcl

synth: $(BUILD)/1_synth.v

# PARTITION VIEWS
# The top reads each partition as its abstract and one timing model a corner, written
# from the routed partition. VIEW_SOURCE=4_cts gives early views from the clock tree
# stage with estimated wires, so that the top can be placed before the partition is routed.
VIEW_CORNERS := slow typical fast
VIEW_SOURCE ?= 6_final

$(BUILD)/views/views.stamp: $(BUILD)/$(VIEW_SOURCE).stamp FORCE
	@mkdir -p $(BUILD)/views
	@$(STAMP) $@ $< flow/views.tcl flow/asap7.tcl constraints/$(LEVEL).views.sdc VIEW_SOURCE=$(VIEW_SOURCE)

# Each corner is written in a session of its own, the three side by side.
$(BUILD)/views/views.done: $(BUILD)/views/views.stamp $(BUILD)/$(VIEW_SOURCE).odb
	@jobs=""; for corner in $(VIEW_CORNERS); do \
	  CORNER=$$corner VIEW_SOURCE=$(VIEW_SOURCE) $(RUN) $(BUILD)/logs/views_$$corner.log $(OPENROAD) flow/views.tcl & jobs="$$jobs $$!"; \
	done; status=0; for job in $$jobs; do wait $$job || status=1; done; exit $$status
	touch $@

views: $(BUILD)/views/views.done

ifeq ($(LEVEL),fae_top)
PARTITION_VIEWS := build/fae_bank/views/fae_bank.lef $(foreach corner,$(VIEW_CORNERS),build/fae_bank/views/fae_bank_$(corner).lib \
  build/fae_bank/views/fae_bank_$(corner)_min.lib)
PARTITION_GDS := build/fae_bank/6_final.gds
endif

partition-views:
	$(if $(PARTITION_VIEWS),$(MAKE) --no-print-directory views LEVEL=fae_bank VIEW_SOURCE=$(VIEW_SOURCE),@true)

# PLACEMENT STAGES
# target, script, checkpoint, previous checkpoint, inputs beyond the script and the kit file
define openroad_stage
$(BUILD)/$(3).stamp: $(BUILD)/$(basename $(4)).stamp $(6) FORCE
	@$(STAMP) $$@ $$< flow/$(2).tcl flow/asap7.tcl $(5) NUM_THREADS=$(NUM_THREADS)

$(BUILD)/$(3).odb: $(BUILD)/$(3).stamp $(BUILD)/$(4)
	$(RUN) $(BUILD)/logs/$(3).log $(OPENROAD) flow/$(2).tcl

$(1): $(BUILD)/$(3).odb
endef

$(eval $(call openroad_stage,floorplan,floorplan,2_1_floorplan,1_synth.v,\
  $(SETTINGS):FLOORPLAN $(SETTINGS):PINS $(SETTINGS):SCAN flow/pins.tcl $(SDC) $(PARTITION_VIEWS),partition-views))
$(eval $(call openroad_stage,pdn,pdn,2_2_pdn,2_1_floorplan.odb,\
  $(SETTINGS):POWER\ GRID $(SDC)))
$(eval $(call openroad_stage,global_place,global_place,3_1_global_place,2_2_pdn.odb,\
  $(SETTINGS):ROUTING $(SETTINGS):PLACEMENT $(SETTINGS):PINS $(SETTINGS):SCAN flow/pins.tcl $(SDC)))
$(eval $(call openroad_stage,resize,resize,3_2_resize,3_1_global_place.odb,\
  $(SETTINGS):REPAIR $(SDC)))
$(eval $(call openroad_stage,place,detail_place,3_place,3_2_resize.odb,$(SDC)))

# CLOCK TREE
# The tree and its timing repair are two stages, so that a repair change restarts
# from the tree. Each level builds its own tree.
CTS_SCRIPT := $(if $(filter fae_top,$(LEVEL)),cts_top,cts)
$(eval $(call openroad_stage,cts_tree,$(CTS_SCRIPT),4_1_cts_tree,3_place.odb,\
  $(SETTINGS):CLOCK\ TREE $(SETTINGS):PINS $(SDC)))
$(eval $(call openroad_stage,cts,cts_repair,4_cts,4_1_cts_tree.odb,\
  $(SETTINGS):CLOCK\ TREE $(SETTINGS):REPAIR $(SDC)))

# ROUTING
$(eval $(call openroad_stage,grt,global_route,5_1_grt,4_cts.odb,\
  $(SETTINGS):ROUTING $(SETTINGS):CLOCK\ ROUTING $(SETTINGS):REPAIR $(SETTINGS):CLOCK\ TREE $(SDC) \
  flow/clock_first.tcl flow/clock_first_route.tcl))
# A detailed route that leaves markers writes its database aside (NAME_markers.odb) and
# exits with status 4. The signal nets of its markers then lose their wires and are
# routed again in new sessions (scripts/route_attempts.sh). The level's own clock nets
# are then compared with their own route (flow/clock_first_compare.tcl), and the nets
# that differ are named in reports/NAME_clock_first.rpt.
MARKER_ROUTE_ATTEMPTS := 3
define routed_stage
$(BUILD)/$(3).stamp: $(BUILD)/$(basename $(4)).stamp FORCE
	@$(STAMP) $$@ $$< flow/$(2).tcl flow/asap7.tcl flow/marker_reroute.tcl flow/route_incremental.tcl \
	  flow/trunk_clearance.tcl flow/clock_first_compare.tcl scripts/route_attempts.sh $(5) NUM_THREADS=$(NUM_THREADS)

$(BUILD)/$(3).odb: $(BUILD)/$(3).stamp $(BUILD)/$(4)
	$(RUN) $(BUILD)/logs/$(3).log $(OPENROAD) flow/$(2).tcl; status=$$$$?; \
	if [ -n "$(strip $(7))" ] && [ $$$$status -ne 0 ] && [ $$$$status -ne 4 ]; then \
	  $(7) $(RUN) $(BUILD)/logs/$(3)_again.log $(OPENROAD) flow/$(2).tcl; status=$$$$?; \
	fi; \
	if [ $$$$status -eq 4 ]; then \
	  scripts/route_attempts.sh $(BUILD)/$(3)_start $(BUILD)/$(3) $(BUILD)/reports/$(3)_drc.rpt $(BUILD)/logs/$(3) \
	    $(MARKER_ROUTE_ATTEMPTS) $(BUILD)/$(3)_markers || exit 1; \
	elif [ $$$$status -ne 0 ]; then exit $$$$status; fi
	COMPARE_ODB=$$@ COMPARE_REPORT=$(BUILD)/reports/$(3)_clock_first.rpt \
	  $(RUN) $(BUILD)/logs/$(3)_clock_first.log $(OPENROAD) flow/clock_first_compare.tcl

$(1): $(BUILD)/$(3).odb
endef

$(eval $(call routed_stage,route,detail_route,5_2_route,5_1_grt.odb,$(SETTINGS):ROUTING $(SETTINGS):CLOCK\ ROUTING \
  flow/clock_first.tcl flow/clock_first_detail.tcl))
# The last setup, hold and slew misses are repaired against the extracted wires. Every
# signal net but the level's own clock nets is then routed again. At the top a route
# that stops runs once more with the clock nets routed again too (flow/route_repair.tcl).
$(eval $(call routed_stage,route_repair,route_repair,5_3_repair,5_2_route.odb,\
  $(SETTINGS):ROUTING $(SETTINGS):REPAIR $(SETTINGS):CLOCK\ TREE $(SDC) flow/extraction.tcl flow/clock_first.tcl,,\
  $(if $(filter fae_top,$(LEVEL)),CLOCK_FIRST_REROUTE=1)))
# The last setup misses are closed by Vt swaps on the routed database, an ECO that
# moves no wire (flow/vt_swap.tcl).
$(eval $(call openroad_stage,vt_swap,vt_swap,5_4_vt_swap,5_3_repair.odb,$(SETTINGS):VT\ SWAP $(SDC) flow/extraction.tcl flow/extract_spef.tcl))
# The last slew misses are closed by resizing their drivers or adding a repeater
# (flow/close.tcl), and only the changed cells' nets are routed again
# (flow/route_incremental.tcl). A route that stops on a pin without an access point, or
# leaves markers, runs again in a new session with those nets unrouted
# (scripts/route_attempts.sh).
CLOSE_ROUTE_ATTEMPTS := 4
$(BUILD)/5_5_close.stamp: $(BUILD)/5_4_vt_swap.stamp FORCE
	@$(STAMP) $@ $< flow/close.tcl flow/route_incremental.tcl flow/marker_reroute.tcl scripts/route_attempts.sh \
	  flow/trunk_clearance.tcl flow/asap7.tcl flow/extraction.tcl \
	  $(SETTINGS):CLOSING $(SETTINGS):ROUTING $(SETTINGS):CLOCK\ TREE $(SDC) NUM_THREADS=$(NUM_THREADS)

$(BUILD)/5_5_close.odb: $(BUILD)/5_5_close.stamp $(BUILD)/5_4_vt_swap.odb
	$(RUN) $(BUILD)/logs/5_5_close.log $(OPENROAD) flow/close.tcl
	scripts/route_attempts.sh $(BUILD)/5_5_close_start $(BUILD)/5_5_close $(BUILD)/reports/5_5_close_drc.rpt \
	  $(BUILD)/logs/5_5_close $(CLOSE_ROUTE_ATTEMPTS)

close: $(BUILD)/5_5_close.odb
$(eval $(call openroad_stage,final,final,6_final,5_5_close.odb,flow/extraction.tcl))

# STREAM
# The kit's merge script streams the DEF with the cells' layouts. The SRAM model has
# no layout of its own, so its cell stays empty.
$(BUILD)/6_final.gds: $(BUILD)/6_final.odb $(PARTITION_GDS)
	GDS_ALLOW_EMPTY='fakeram.*' $(RUN) $(BUILD)/logs/6_gds.log klayout -zz -rd design_name=$(TOP) \
	  -rd in_def=$(BUILD)/6_final.def -rd in_files="$$(cat $(BUILD)/6_final.gds_files)" \
	  -rd seal_file= -rd out_file=$@ -rd tech_file=$(BUILD)/6_final.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py

gds: $(BUILD)/6_final.gds

# REPORTS
# Timing at both corners, cell figures and a picture of each reported checkpoint.
define report_stage
$(BUILD)/reports/$(1).stamp: $(BUILD)/$(1).stamp FORCE
	@mkdir -p $(BUILD)/reports
	@$(STAMP) $$@ $$< flow/report.tcl flow/asap7.tcl scripts/layout_image.py $(SETTINGS):REPORTS $(SDC) $(if $(PARTITION_VIEWS),flow/congestion.tcl) NUM_THREADS=$(NUM_THREADS)

$(BUILD)/reports/$(1).done: $(BUILD)/reports/$(1).stamp $(BUILD)/$(1).odb
	CHECKPOINT=$(1) CORNER=slow $(RUN) $(BUILD)/logs/$(1)_report_slow.log $(OPENROAD) flow/report.tcl
	CHECKPOINT=$(1) CORNER=fast $(RUN) $(BUILD)/logs/$(1)_report_fast.log $(OPENROAD) flow/report.tcl
	CHECKPOINT=$(1) $(RUN) $(BUILD)/logs/$(1)_image.log klayout -zz -r scripts/layout_image.py
	$(if $(PARTITION_VIEWS),$(if $(filter 3_place,$(1)),CHECKPOINT=$(1) $(RUN) $(BUILD)/logs/$(1)_congestion.log $(OPENROAD) flow/congestion.tcl))
	touch $$@
endef
$(foreach checkpoint,3_place 4_cts 6_final,$(eval $(call report_stage,$(checkpoint))))

report: $(BUILD)/reports/3_place.done
report-cts: $(BUILD)/reports/4_cts.done
report-final: $(BUILD)/reports/6_final.done

# SIGN-OFF
# Both levels from this checkout to GDS, the sign-off command on each (the partition
# first, since the top's levels check reads its run), and the project's own checks.
# The ECO revision follows from the base's routed databases (eco.mk), with the same
# steps on its own databases and the comparisons with the base.
# Every step runs, also after a failed step, and the summary counts the failures.
# SIGNOFF_RECORD=--record makes the sign-off runs write their figures to runs/signoff.csv,
# after a change that moves them; SIGNOFF_RECORD=--release applies the release bars to
# each sign-off run instead, which then compares its figures with runs/signoff.csv.
# The steps run side by side where one does not read another's results, at most
# SIGNOFF_PARALLEL at a time: the whole chain in a row takes longer than a working day,
# while the partition's sign-off and ECO can run while the top is built. Each step keeps
# its own pinned thread count, so its results are the same either way.
SIGNOFF_RECORD ?=
SIGNOFF_PARALLEL ?= 4
SIGNOFF_DIR := build/make-signoff
SIGNOFF_RESULTS := $(SIGNOFF_DIR)/results
SIGNOFF_STEP = checks/ci_step.sh $(SIGNOFF_RESULTS)

# Each step: its command, and the steps whose results it reads.
step_build-fae_bank = $(MAKE) --no-print-directory gds views report-final LEVEL=fae_bank
step_build-fae_top = $(MAKE) --no-print-directory gds views report-final LEVEL=fae_top
after_build-fae_top = build-fae_bank
step_handoff-base-fae_bank = $(MAKE) --no-print-directory handoff REVISION=base LEVEL=fae_bank
after_handoff-base-fae_bank = build-fae_bank
step_handoff-base-fae_top = $(MAKE) --no-print-directory handoff REVISION=base LEVEL=fae_top
after_handoff-base-fae_top = build-fae_top handoff-base-fae_bank
step_signoff-fae_bank = signoff run signoff/fae_bank.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD)
after_signoff-fae_bank = build-fae_bank
step_signoff-fae_top = signoff run signoff/fae_top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD)
after_signoff-fae_top = build-fae_top signoff-fae_bank
step_flat-timing = checks/flat_timing.sh
after_flat-timing = build-fae_top
step_flat-timing-fault = checks/expect_failure.sh 'FAIL  setup func slow' env FLAT_OUT=build/flat_timing_fault \
  checks/flat_timing.sh --mode func --corner slow --fault checks/faults/clk_period_500.patch
after_flat-timing-fault = flat-timing
step_clock-transition = checks/clock_transition.sh
after_clock-transition = build-fae_top
step_clock-transition-fault = checks/expect_failure.sh 'FAIL  clock_transition fae_top func slow  worst .* at clock_trunk__3/A' \
  env TRANSITION_OUT=build/clock_transition_fault \
  checks/clock_transition.sh --scope fae_top --mode func --corner slow --fault checks/faults/weak_clock_trunk.sh
after_clock-transition-fault = clock-transition
step_figures-fae_bank = checks/design_figures.sh fae_bank
after_figures-fae_bank = build-fae_bank
step_figures-fae_top = checks/design_figures.sh fae_top
after_figures-fae_top = build-fae_top
step_scan-shift = checks/scan_shift.sh --stage 6_final fae_bank fae_top
after_scan-shift = build-fae_top
step_model-inputs = checks/model_inputs.sh
after_model-inputs = build-fae_bank
step_model-inputs-fault = checks/expect_failure.sh 'FAIL  setup slow .*worst +20.000 ps at upd_valid\[0\] rise' \
  checks/model_inputs.sh --corner slow --fault checks/faults/shift_setup_arc.sh
after_model-inputs-fault = model-inputs
step_model-inputs-eco = env MODEL_BANK_NETLIST=build/eco/fae_bank/6_final.v MODEL_BANK_SPEF=build/eco/fae_bank/6_final.spef \
  MODEL_VIEWS=build/eco/fae_bank/views MODEL_OUT=build/model_inputs_eco checks/model_inputs.sh
after_model-inputs-eco = build-eco-fae_bank
step_four-state = checks/four_state_reset.sh
step_commit-latency = checks/commit_latency.sh
step_floorplan-fae_bank = env FAE_LEVEL=fae_bank FAE_STAGE=routed FAE_ODB=build/fae_bank/6_final.odb \
  FAE_SETTINGS=flow/fae_bank.tcl openroad -no_init -no_splash -exit checks/floorplan_rules.tcl
after_floorplan-fae_bank = build-fae_bank
step_floorplan-fae_top = env FAE_LEVEL=fae_top FAE_STAGE=routed FAE_ODB=build/fae_top/6_final.odb \
  FAE_SETTINGS=flow/fae_top.tcl openroad -no_init -no_splash -exit checks/floorplan_rules.tcl
after_floorplan-fae_top = build-fae_top
step_build-eco-fae_bank = $(MAKE) --no-print-directory eco eco-views LEVEL=fae_bank
after_build-eco-fae_bank = build-fae_bank
step_build-eco-fae_top = $(MAKE) --no-print-directory eco LEVEL=fae_top
after_build-eco-fae_top = build-fae_top build-eco-fae_bank
step_handoff-eco-fae_bank = $(MAKE) --no-print-directory handoff REVISION=eco LEVEL=fae_bank
after_handoff-eco-fae_bank = build-eco-fae_bank
step_handoff-eco-fae_top = $(MAKE) --no-print-directory handoff REVISION=eco LEVEL=fae_top
after_handoff-eco-fae_top = build-eco-fae_top handoff-eco-fae_bank
step_signoff-fae_bank-eco = signoff run signoff/fae_bank_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD)
after_signoff-fae_bank-eco = build-eco-fae_bank signoff-fae_bank
step_signoff-fae_top-eco = signoff run signoff/fae_top_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD)
after_signoff-fae_top-eco = build-eco-fae_top signoff-fae_bank-eco signoff-fae_top
step_eco-count-fae_bank = $(MAKE) --no-print-directory eco-count LEVEL=fae_bank
after_eco-count-fae_bank = build-eco-fae_bank
step_eco-count-fae_top = $(MAKE) --no-print-directory eco-count LEVEL=fae_top
after_eco-count-fae_top = build-eco-fae_top
step_eco-count-fault = $(MAKE) --no-print-directory eco-count-fault LEVEL=fae_bank
after_eco-count-fault = build-eco-fae_bank
step_eco-floorplan-fae_bank = $(MAKE) --no-print-directory eco-floorplan LEVEL=fae_bank
after_eco-floorplan-fae_bank = build-eco-fae_bank
step_eco-floorplan-fae_top = $(MAKE) --no-print-directory eco-floorplan LEVEL=fae_top
after_eco-floorplan-fae_top = build-eco-fae_top
step_eco-floorplan-fault = $(MAKE) --no-print-directory eco-floorplan-fault LEVEL=fae_bank
after_eco-floorplan-fault = build-eco-fae_bank
step_flat-timing-eco = checks/flat_timing.sh --revision eco
after_flat-timing-eco = build-eco-fae_top
step_clock-transition-eco = checks/clock_transition.sh --revision eco
after_clock-transition-eco = build-eco-fae_top
step_figures-eco-fae_bank = checks/design_figures.sh --revision eco fae_bank
after_figures-eco-fae_bank = build-eco-fae_bank
step_figures-eco-fae_top = checks/design_figures.sh --revision eco fae_top
after_figures-eco-fae_top = build-eco-fae_top
step_scan-shift-eco = checks/scan_shift.sh --revision eco --stage 6_final fae_bank fae_top
after_scan-shift-eco = build-eco-fae_top

# The order in which make starts the steps that are ready: the long chain to the top's
# ECO sign-off first.
SIGNOFF_STEPS := build-fae_bank build-fae_top build-eco-fae_bank build-eco-fae_top signoff-fae_bank \
  signoff-fae_top signoff-fae_bank-eco signoff-fae_top-eco \
  four-state commit-latency handoff-base-fae_bank handoff-base-fae_top figures-fae_bank figures-fae_top \
  floorplan-fae_bank floorplan-fae_top flat-timing flat-timing-fault clock-transition clock-transition-fault \
  scan-shift model-inputs model-inputs-fault model-inputs-eco handoff-eco-fae_bank handoff-eco-fae_top eco-count-fae_bank eco-count-fae_top eco-count-fault \
  eco-floorplan-fae_bank eco-floorplan-fae_top eco-floorplan-fault flat-timing-eco clock-transition-eco \
  figures-eco-fae_bank figures-eco-fae_top scan-shift-eco

define signoff_step
$(SIGNOFF_DIR)/$(1).done: $(foreach step,$(after_$(1)),$(SIGNOFF_DIR)/$(step).done)
	-@$$(SIGNOFF_STEP) $(1) $$(step_$(1))
	@touch $$@
endef
$(foreach step,$(SIGNOFF_STEPS),$(eval $(call signoff_step,$(step))))

.PHONY: signoff-steps
signoff-steps: $(foreach step,$(SIGNOFF_STEPS),$(SIGNOFF_DIR)/$(step).done)

signoff:
	@rm -rf $(SIGNOFF_DIR) && mkdir -p $(SIGNOFF_DIR)
	@$(MAKE) --no-print-directory -j $(SIGNOFF_PARALLEL) signoff-steps
	@checks/ci_summary.sh $(SIGNOFF_RESULTS)

times:
	@for file in $(BUILD)/logs/*.seconds; do echo "$$(basename $$file .seconds) $$(cat $$file) s"; done

clean:
	rm -rf $(BUILD)

# MODEL CHECKS
ifneq ($(wildcard model/model.mk),)
include model/model.mk
else ifneq ($(wildcard model/Makefile),)
model:
	$(MAKE) -C model
else
model:
	@echo "model: neither model/model.mk nor model/Makefile exists" >&2; exit 1
endif

# CONTINUOUS INTEGRATION
-include ci.mk
-include handoff.mk
-include clock_image.mk
-include eco.mk

FORCE:
