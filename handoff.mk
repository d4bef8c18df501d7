# HAND-OFF
# A level of a revision is collected in build/handoff/REVISION/LEVEL from its routed
# database as it stands. No flow stage runs here, so a missing source stops the target.
REVISION ?= base
HANDOFF_THREADS ?= 2
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift

ifneq ($(filter handoff,$(MAKECMDGOALS)),)
ifeq ($(filter base eco,$(REVISION)),)
$(error REVISION must be base or eco, not '$(REVISION)')
endif
endif

HANDOFF_SOURCE := $(if $(filter eco,$(REVISION)),build/eco/$(LEVEL),build/$(LEVEL))
HANDOFF_DIR := build/handoff/$(REVISION)/$(LEVEL)
HANDOFF_STAMPS := build/handoff/stamps/$(REVISION)/$(LEVEL)
HANDOFF_LOGS := build/handoff/logs/$(REVISION)/$(LEVEL)
HANDOFF_SDC := $(foreach mode,$(HANDOFF_MODES),constraints/$(LEVEL)$(if $(filter eco,$(REVISION)),.eco).$(mode).sdc)

HANDOFF_FILES := $(HANDOFF_DIR)/$(LEVEL).gds $(HANDOFF_DIR)/$(LEVEL).lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(LEVEL)_$(corner).lib $(HANDOFF_DIR)/$(LEVEL)_$(corner)_min.lib) \
  $(HANDOFF_DIR)/$(LEVEL).v $(HANDOFF_DIR)/$(LEVEL).spef \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(LEVEL).$(mode).sdc)

.PHONY: handoff handoff-all handoff-partition

handoff: $(HANDOFF_FILES)
	@ls -l $(HANDOFF_DIR)

# Each revision's partition goes first, because its top's models read the partition's.
handoff-all:
	@for revision in base eco; do for level in fae_bank fae_top; do \
	  $(MAKE) --no-print-directory handoff REVISION=$$revision LEVEL=$$level || exit 1; \
	done; done

# Stops the recipe when one of the files is missing. stamp.sh alone would take a missing
# file for a plain word and go on.
handoff_require = @for file in $(1); do \
  test -f $$file || { echo "handoff: $$file is missing ($(REVISION) revision, $(LEVEL))" >&2; exit 1; }; done

# COPIES
# target, source
define handoff_copy
$(HANDOFF_STAMPS)/$(notdir $(1)).stamp: FORCE
	$$(call handoff_require,$(2))
	@mkdir -p $$(@D)
	@$(STAMP) $$@ $(2)

$(1): $(HANDOFF_STAMPS)/$(notdir $(1)).stamp
	@mkdir -p $$(@D)
	cp $(2) $$@
endef

$(eval $(call handoff_copy,$(HANDOFF_DIR)/$(LEVEL).gds,$(HANDOFF_SOURCE)/6_final.gds))
$(eval $(call handoff_copy,$(HANDOFF_DIR)/$(LEVEL).v,$(HANDOFF_SOURCE)/6_final.v))
$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_copy,$(HANDOFF_DIR)/$(LEVEL).$(mode).sdc,$(filter %.$(mode).sdc,$(HANDOFF_SDC)))))

# ASAP7 has one set of extraction rules (rcx_patterns.rules) and no RC corners, so the
# level's one extraction serves SS, TT and FF alike, as it does in sign-off.
$(eval $(call handoff_copy,$(HANDOFF_DIR)/$(LEVEL).spef,$(HANDOFF_SOURCE)/6_final.spef))

# TIMING MODELS AND ABSTRACT
# flow/views.tcl writes one corner a session, and the abstract in the slow one. The ECO
# revision takes its own views SDC once there is one, and the base views SDC until then.
HANDOFF_VIEWS_SDC := $(firstword $(wildcard $(if $(filter eco,$(REVISION)),constraints/$(LEVEL).eco.views.sdc)) constraints/$(LEVEL).views.sdc)
HANDOFF_PARTITION := $(if $(filter fae_top,$(LEVEL)),build/handoff/$(REVISION)/fae_bank)

handoff-partition:
	$(if $(HANDOFF_PARTITION),$(MAKE) --no-print-directory handoff REVISION=$(REVISION) LEVEL=fae_bank,@true)

handoff_model_inputs = $(HANDOFF_SOURCE)/6_final.odb $(HANDOFF_SOURCE)/6_final.spef $(HANDOFF_VIEWS_SDC) \
  $(if $(HANDOFF_PARTITION),$(HANDOFF_PARTITION)/fae_bank_$(1).lib $(HANDOFF_PARTITION)/fae_bank_$(1)_min.lib)

# The corner stamps are kept, or make would delete them as intermediate files.
.SECONDARY: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_STAMPS)/$(LEVEL)_$(corner).lib.stamp)

$(HANDOFF_STAMPS)/$(LEVEL)_%.lib.stamp: FORCE | handoff-partition
	$(call handoff_require,$(call handoff_model_inputs,$*))
	@mkdir -p $(@D)
	@$(STAMP) $@ $(call handoff_model_inputs,$*) flow/views.tcl flow/asap7.tcl $(SETTINGS) CORNER=$* $(TOOLS)

handoff_model = @echo "$(HANDOFF_DIR): $(1) corner from $(HANDOFF_VIEWS_SDC)"; \
  BUILD=$(HANDOFF_SOURCE) VIEW_SOURCE=6_final CORNER=$(1) VIEWS_DIR=$(HANDOFF_DIR) VIEWS_SDC=$(HANDOFF_VIEWS_SDC) \
  $(if $(HANDOFF_PARTITION),PARTITION_VIEWS=$(HANDOFF_PARTITION)) \
  $(RUN) $(HANDOFF_LOGS)/views_$(1).log $(OPENROAD) -threads $(HANDOFF_THREADS) flow/views.tcl

$(HANDOFF_DIR)/$(LEVEL)_slow.lib $(HANDOFF_DIR)/$(LEVEL).lef &: $(HANDOFF_STAMPS)/$(LEVEL)_slow.lib.stamp
	@mkdir -p $(HANDOFF_DIR)
	$(call handoff_model,slow)

$(HANDOFF_DIR)/$(LEVEL)_%.lib: $(HANDOFF_STAMPS)/$(LEVEL)_%.lib.stamp
	@mkdir -p $(HANDOFF_DIR)
	$(call handoff_model,$*)

# The early library of a corner comes from the same session as the late one. This rule
# has the shorter stem, so make takes it for *_min.lib.
$(HANDOFF_DIR)/$(LEVEL)_%_min.lib: $(HANDOFF_DIR)/$(LEVEL)_%.lib
	$(call handoff_require,$@)
