LEVEL ?= fae_bank
NUM_THREADS ?= 4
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

.PHONY: all synth views partition-views floorplan pdn global_place resize place cts_tree cts report times clean model FORCE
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
# The top reads each partition as its placed abstract and one timing model a corner.
VIEW_CORNERS := slow typical fast

$(BUILD)/views/views.stamp: $(BUILD)/3_place.stamp FORCE
	@mkdir -p $(BUILD)/views
	@$(STAMP) $@ $< flow/views.tcl flow/asap7.tcl constraints/$(LEVEL).views.sdc

$(BUILD)/views/views.done: $(BUILD)/views/views.stamp $(BUILD)/3_place.odb
	$(foreach corner,$(VIEW_CORNERS),CORNER=$(corner) $(RUN) $(BUILD)/logs/views_$(corner).log $(OPENROAD) flow/views.tcl &&) true
	touch $@

views: $(BUILD)/views/views.done

ifeq ($(LEVEL),fae_top)
PARTITION_VIEWS := build/fae_bank/views/fae_bank.lef $(foreach corner,$(VIEW_CORNERS),build/fae_bank/views/fae_bank_$(corner).lib)
endif

partition-views:
	$(if $(PARTITION_VIEWS),$(MAKE) --no-print-directory views LEVEL=fae_bank,@true)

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
# from the tree. Both write their own reports at both corners.
$(eval $(call openroad_stage,cts_tree,cts,4_1_cts_tree,3_place.odb,\
  $(SETTINGS):CLOCK\ TREE $(SETTINGS):PINS $(SDC)))
$(eval $(call openroad_stage,cts,cts_repair,4_cts,4_1_cts_tree.odb,\
  $(SETTINGS):CLOCK\ TREE $(SETTINGS):REPAIR $(SDC)))

# REPORTS
$(BUILD)/reports/3_place.stamp: $(BUILD)/3_place.stamp FORCE
	@mkdir -p $(BUILD)/reports
	@$(STAMP) $@ $< flow/report.tcl flow/asap7.tcl scripts/layout_image.py $(SETTINGS):REPORTS $(SDC) $(if $(PARTITION_VIEWS),flow/congestion.tcl) NUM_THREADS=$(NUM_THREADS)

$(BUILD)/reports/3_place.done: $(BUILD)/reports/3_place.stamp $(BUILD)/3_place.odb
	CHECKPOINT=3_place CORNER=slow $(RUN) $(BUILD)/logs/3_place_report_slow.log $(OPENROAD) flow/report.tcl
	CHECKPOINT=3_place CORNER=fast $(RUN) $(BUILD)/logs/3_place_report_fast.log $(OPENROAD) flow/report.tcl
	CHECKPOINT=3_place $(RUN) $(BUILD)/logs/3_place_image.log klayout -zz -r scripts/layout_image.py
	$(if $(PARTITION_VIEWS),CHECKPOINT=3_place $(RUN) $(BUILD)/logs/3_place_congestion.log $(OPENROAD) flow/congestion.tcl)
	touch $@

report: $(BUILD)/reports/3_place.done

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

FORCE:
