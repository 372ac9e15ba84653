# ============================================================================
# eco.mk  Release 1.2 saturation flag as an ECO on release 1.1
# ============================================================================

# The frozen design stays as it is in the checkout. The patches apply to a
# copy of it, whose synthesis uses the frozen settings, and the ECO itself
# is a set of scripted stages on release 1.1's final database in $(BUILD).

ECO_BUILD   := build/eco
ECO_SOURCE  := $(ECO_BUILD)/src
ECO_LAYOUT  := $(ECO_BUILD)/layout
ECO_STAMPS  := $(ECO_BUILD)/stamps
ECO_PATCHES := $(sort $(wildcard eco/patches/*.patch))
ECO_COPIED  := Makefile design.json eco rtl model tb tests flow constraints scripts
ECO_CONFIG  := signoff/ddb_channel_saturated.toml

.PHONY: eco-source eco-synth

eco-source: $(ECO_SOURCE)/patched
eco-synth:  $(ECO_SOURCE)/build/flow/1_synth.v

$(ECO_STAMPS)/source.hash: FORCE
	@mkdir -p $(ECO_STAMPS)
	$(call content_stamp,$(ECO_PATCHES) $(shell find $(ECO_COPIED) -type f -not -path '*/__pycache__/*' | sort),$(ECO_PATCHES))

# ----------------------------------------------------------------------------
# Patched copy
# ----------------------------------------------------------------------------

# The copy's cases come from its own case generator, so every run of the
# patched bench compares record bit 22.
$(ECO_SOURCE)/patched: $(ECO_STAMPS)/source.hash
	rm -rf $(ECO_SOURCE) && mkdir -p $(ECO_SOURCE)
	cp -r $(ECO_COPIED) $(ECO_SOURCE)/
	find $(ECO_SOURCE) -name __pycache__ -prune -exec rm -rf {} +
	for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_SOURCE) -p1 --no-backup-if-mismatch --forward < $$patch || exit 1; \
	done
	cd $(ECO_SOURCE) && $(PYTHON) model/gen_cases.py > gen_cases.log
	touch $@

# ----------------------------------------------------------------------------
# Synthesis of the copy
# ----------------------------------------------------------------------------

# The copy's own Makefile and flow settings, so the netlist is that of the
# frozen synthesis applied to the patched RTL
$(ECO_SOURCE)/build/flow/1_synth.v: $(ECO_SOURCE)/patched
	$(MAKE) -C $(ECO_SOURCE) --no-print-directory synth NUM_CORES=$(NUM_CORES)

# ----------------------------------------------------------------------------
# ECO stages on release 1.1's final database
# ----------------------------------------------------------------------------

# Hold margins of the ECO's own paths, in ps, judged on global-route
# estimates before the reroute
ECO_FUNC_MARGIN  ?= 8
ECO_SHIFT_MARGIN ?= 10
ECO_BASE         ?= $(BUILD)
SATURATED_TCL          := eco/saturated_common.tcl flow/corners.tcl flow/common.tcl flow/eco_common.tcl \
                    flow/extract.tcl $(SDC_ALL)
ECO_REPORTS      := $(ECO_LAYOUT)/reports
ECO_LOGS         := $(ECO_LAYOUT)/logs

.PHONY: eco-edit eco-route eco-final

eco-edit:  $(ECO_LAYOUT)/7_1_edit.odb
eco-route: $(ECO_LAYOUT)/6_4_eco.odb
eco-final: $(ECO_LAYOUT)/6_final.odb

SATURATED_SESSION = mkdir -p $(ECO_LOGS) $(ECO_REPORTS) && \
  FLOW_BUILD=$(ECO_LAYOUT) ECO_BASE=$(ECO_BASE) NUM_CORES=$(2) $(3) \
  $(OPENROAD) -threads $(2) -no_init -exit $(1) 2>&1 | tee -a $(ECO_LOGS)/$(4).log

$(ECO_STAMPS)/edit.hash: $(ECO_BASE)/6_final.odb FORCE
	@mkdir -p $(ECO_STAMPS)
	$(call content_stamp,$< eco/saturated_edit.tcl $(SATURATED_TCL),)

$(ECO_STAMPS)/func.hash: $(ECO_LAYOUT)/7_1_edit.odb FORCE
	$(call content_stamp,$< $(ECO_BASE)/6_final.spef eco/saturated_repair.tcl eco/held_spef.py $(SATURATED_TCL),$(ECO_FUNC_MARGIN))

$(ECO_STAMPS)/shift.hash: $(ECO_LAYOUT)/7_2_func.odb FORCE
	$(call content_stamp,$< $(ECO_BASE)/6_final.spef eco/saturated_repair.tcl eco/held_spef.py $(SATURATED_TCL),$(ECO_SHIFT_MARGIN))

$(ECO_STAMPS)/route.hash: $(ECO_LAYOUT)/7_3_shift.odb FORCE
	$(call content_stamp,$< eco/saturated_route.tcl eco/saturated_check.tcl flow/eco_check.tcl \
	  flow/eco_round.tcl flow/eco.tcl $(ECO_TCL) $(SATURATED_TCL),$(ECO_ROUNDS))

$(ECO_STAMPS)/finish.hash: $(ECO_LAYOUT)/6_4_eco.odb FORCE
	$(call content_stamp,$< flow/finish.tcl flow/shift_hold.tcl scripts/port_arrivals.tcl $(SATURATED_TCL),)

# The edits, with release 1.1's cells and nets kept for the later stages
$(ECO_LAYOUT)/7_1_edit.odb: $(ECO_STAMPS)/edit.hash
	rm -f $(ECO_LOGS)/7_1_edit.log
	$(call SATURATED_SESSION,eco/saturated_edit.tcl,$(NUM_CORES),SDC_FILES=$(SDC_FUNC),7_1_edit)

# Repair of the new paths, functional mode first, then shift mode with
# every clock gate's test enable held at 0
$(ECO_LAYOUT)/7_2_func.odb: $(ECO_STAMPS)/func.hash
	rm -f $(ECO_LOGS)/7_2_func.log
	$(call SATURATED_SESSION,eco/saturated_repair.tcl,$(NUM_CORES),SDC_FILES=$(SDC_FUNC) ECO_REPAIR_MODE=func \
	  ECO_HOLD_MARGIN=$(ECO_FUNC_MARGIN) ECO_INPUT=7_1_edit ECO_OUTPUT=7_2_func,7_2_func)

$(ECO_LAYOUT)/7_3_shift.odb: $(ECO_STAMPS)/shift.hash
	rm -f $(ECO_LOGS)/7_3_shift.log
	$(call SATURATED_SESSION,eco/saturated_repair.tcl,$(NUM_CORES),SDC_FILES=$(SDC_SHIFT) ECO_REPAIR_MODE=shift \
	  ECO_HOLD_MARGIN=$(ECO_SHIFT_MARGIN) ECO_INPUT=7_2_func ECO_OUTPUT=7_3_shift,7_3_shift)

# Route of the changed nets with every other wire held, then the spacing
# rounds against held wiring. The rounds of the route named (1) write
# (1)_1.odb, (1)_2.odb and so on, and leave the last name in $$round.
define SATURATED_SPACING_ROUNDS
round=1; \
while true; do \
  $(call SATURATED_SESSION,flow/eco_check.tcl,$(ROUTE_CORES),SDC_FILES=$(SDC_FUNC) ECO_CHECK=$(1)_$$round,6_4_eco); \
  if [ ! -s $(ECO_REPORTS)/$(1)_$$round.marked.rpt ]; then break; fi; \
  if [ $$round -ge $(ECO_ROUNDS) ]; then \
    echo "ECO failed: spacing markers against held wiring remain after $$round routes" | tee -a $(ECO_LOGS)/6_4_eco.log; \
    exit 1; \
  fi; \
  next=$$((round + 1)); \
  $(call SATURATED_SESSION,flow/eco_round.tcl,$(ROUTE_CORES),SDC_FILES=$(SDC_FUNC) \
    ECO_INPUT=$(1)_$$round ECO_OUTPUT=$(1)_$$next,6_4_eco); \
  $(call SATURATED_SESSION,flow/eco_extract.tcl,$(ROUTE_CORES),SDC_FILES=$(SDC_FUNC) ECO_MODE=repair \
    ECO_OUTPUT=$(1)_$$next,6_4_eco); \
  round=$$next; \
done
endef

# The reroute can slow a leaf clock net that gained a new register, and in
# run 23's trial three held ends on the pixel_control leaf lost 14 ps of
# hold. So the routed and extracted database then goes through the flow's
# repair ECO, which passes it through unchanged when no corner misses, and
# otherwise adds delay cells and reroutes the nets they change with every
# other wire held. Both modes are timed on the result, and the last
# database is renamed once they meet timing.
$(ECO_LAYOUT)/6_4_eco.odb: $(ECO_STAMPS)/route.hash
	rm -f $(ECO_LOGS)/6_4_eco.log $(ECO_LAYOUT)/6_4_eco_[0-9a-z]* $(ECO_REPORTS)/6_4_eco_[0-9a-z]*
	$(call SATURATED_SESSION,eco/saturated_route.tcl,$(ROUTE_CORES),SDC_FILES=$(SDC_FUNC) \
	  ECO_INPUT=7_3_shift ECO_OUTPUT=6_4_eco_1,6_4_eco)
	$(call SATURATED_SPACING_ROUNDS,6_4_eco); \
	$(call SATURATED_SESSION,flow/eco.tcl,$(ROUTE_CORES),SDC_FILES=$(SDC_FUNC) ECO_MODE=repair ECO_STEP=repair \
	  ECO_INPUT=6_4_eco_$$round ECO_OUTPUT=6_4_eco_hold_1,6_4_eco); \
	if [ -f $(ECO_REPORTS)/6_4_eco_hold_1.rerouted.rpt ]; then \
	  $(call SATURATED_SPACING_ROUNDS,6_4_eco_hold); \
	else \
	  round=1; \
	fi; \
	final=6_4_eco_hold_$$round; \
	$(call SATURATED_SESSION,eco/saturated_check.tcl,$(NUM_CORES),SDC_FILES=$(SDC_FUNC) ECO_CHECK_MODE=func \
	  ECO_INPUT=$$final,6_4_eco); \
	$(call SATURATED_SESSION,eco/saturated_check.tcl,$(NUM_CORES),SDC_FILES=$(SDC_SHIFT) ECO_CHECK_MODE=shift \
	  ECO_INPUT=$$final,6_4_eco); \
	cp $(ECO_LAYOUT)/$$final.spef $(ECO_LAYOUT)/6_4_eco.spef; \
	cp $(ECO_LAYOUT)/$$final.odb $(ECO_LAYOUT)/6_4_eco.odb

# Fill, final database, netlist and the shift report, by the flow's own
# finish stage on the ECO's folder
$(ECO_LAYOUT)/6_final.odb: $(ECO_STAMPS)/finish.hash
	rm -f $(ECO_LOGS)/6_final.log
	$(call SATURATED_SESSION,flow/finish.tcl,$(NUM_CORES),SDC_FILES=$(SDC_FUNC),6_final)
	$(call SATURATED_SESSION,flow/shift_hold.tcl,$(NUM_CORES),SDC_FILES=$(SDC_SHIFT) SHIFT_STAGE=6_final \
	  SHIFT_PARASITICS=spef SHIFT_HOLD_MARGIN=,6_final_shift_hold)

$(ECO_LAYOUT)/6_final.def $(ECO_LAYOUT)/6_final.v $(ECO_LAYOUT)/6_final.spef: $(ECO_LAYOUT)/6_final.odb

# ----------------------------------------------------------------------------
# GDS, picture and views of release 1.2
# ----------------------------------------------------------------------------

# The flow's own recipes with the ECO's folders. Each override is private,
# so that release 1.1's stages, which come first as prerequisites, keep
# their own folders.
ECO_VIEWS      := $(ECO_BUILD)/views
ECO_VIEW_FILES := $(patsubst $(VIEWS)/%,$(ECO_VIEWS)/%,$(VIEW_FILES))
ECO_IMAGE      := $(ECO_REPORTS)/6_final.layout.png
ECO_MARKED     := $(ECO_REPORTS)/6_final.eco_cells.png

.PHONY: eco-gds eco-views eco-image

eco-gds:   $(ECO_LAYOUT)/6_final.gds
eco-views: $(ECO_VIEW_FILES) $(ECO_VIEWS)/ddb_channel.gds
eco-image: $(ECO_IMAGE) $(ECO_MARKED)

$(ECO_STAMPS)/gds.hash: $(ECO_LAYOUT)/6_final.def FORCE
	$(call content_stamp,$<,$(GDS_CELLS))

$(ECO_LAYOUT)/6_final.gds: private BUILD := $(ECO_LAYOUT)
$(ECO_LAYOUT)/6_final.gds: private LOGS := $(ECO_LOGS)
$(ECO_LAYOUT)/6_final.gds: $(ECO_STAMPS)/gds.hash
	$(GDS_RECIPE)

$(ECO_IMAGE): private export FLOW_BUILD := $(ECO_LAYOUT)
$(ECO_IMAGE): private LOGS := $(ECO_LOGS)
$(ECO_IMAGE): private REPORTS := $(ECO_REPORTS)
$(ECO_IMAGE): $(ECO_LAYOUT)/6_final.odb flow/final_image.tcl
	$(call RUN_STAGE,flow/final_image.tcl,6_final_image)

# The ECO's cells drawn as marks over release 1.2's cells and SRAMs
$(ECO_MARKED): $(ECO_LAYOUT)/6_final.odb eco/image.tcl eco/marked_image.py
	mkdir -p $(ECO_LOGS) && FLOW_BUILD=$(ECO_LAYOUT) $(OPENROAD) -no_init -exit eco/image.tcl 2>&1 \
	  | tee $(ECO_LOGS)/6_final_eco_image.log
	$(PYTHON) eco/marked_image.py $(ECO_REPORTS)/6_final.cell_boxes.txt $@ | tee -a $(ECO_LOGS)/6_final_eco_image.log

ECO_VIEW_TARGETS := $(ECO_VIEW_FILES) $(ECO_VIEWS)/ddb_channel.gds $(ECO_VIEWS)/sdc_in/stamp
$(ECO_VIEW_TARGETS): private export FLOW_BUILD := $(ECO_LAYOUT)
$(ECO_VIEW_TARGETS): private VIEWS := $(ECO_VIEWS)
$(ECO_VIEW_TARGETS): private VIEW_SDC_DIR := $(ECO_VIEWS)/sdc_in
$(ECO_VIEW_TARGETS): private VIEW_MODEL_DIR := $(ECO_VIEWS)/timing_model
$(ECO_VIEW_TARGETS): private LOGS := $(ECO_LOGS)

$(ECO_VIEWS)/sdc_in/stamp: $(SDC_ALL)
	mkdir -p $(VIEW_SDC_DIR)
	cp $(SDC_FUNC) $(SDC_SHIFT) $(VIEW_SDC_DIR)/
	sed '/^set_driving_cell/d' $(SDC_SHARED) > $(VIEW_SDC_DIR)/$(notdir $(SDC_SHARED))
	! grep -q set_driving_cell $(VIEW_SDC_DIR)/*.sdc
	touch $@

$(ECO_VIEWS)/ddb_channel.lef $(ECO_VIEWS)/ddb_channel.v &: $(ECO_LAYOUT)/6_final.odb
	$(call RUN_VIEW,abstract)

$(ECO_VIEWS)/ddb_channel_slow.lib $(ECO_VIEWS)/ddb_channel_slow_early.lib $(ECO_VIEWS)/ddb_channel_slow.spef \
  $(ECO_VIEWS)/ddb_channel.func.sdc &: $(ECO_LAYOUT)/6_final.odb $(ECO_VIEWS)/sdc_in/stamp flow/views.tcl \
  scripts/view_liberty.py
	$(call RUN_VIEW,slow)
	$(call WRITE_LIBERTY,slow)

$(ECO_VIEWS)/ddb_channel_fast.lib $(ECO_VIEWS)/ddb_channel_fast_early.lib $(ECO_VIEWS)/ddb_channel_fast.spef &: \
  $(ECO_LAYOUT)/6_final.odb $(ECO_VIEWS)/sdc_in/stamp flow/views.tcl scripts/view_liberty.py
	$(call RUN_VIEW,fast)
	$(call WRITE_LIBERTY,fast)

$(ECO_VIEWS)/ddb_channel.shift.sdc: $(ECO_LAYOUT)/6_final.odb $(ECO_VIEWS)/ddb_channel_slow.spef $(ECO_VIEWS)/sdc_in/stamp
	$(call RUN_VIEW,shift)

$(ECO_VIEWS)/ddb_channel.gds: $(ECO_LAYOUT)/6_final.gds
	mkdir -p $(VIEWS)
	cp $< $@

# ----------------------------------------------------------------------------
# Sign-off of release 1.2
# ----------------------------------------------------------------------------

-include eco/checks.mk

.PHONY: signoff-saturated

signoff: signoff-saturated

signoff-saturated: $(ECO_BUILD)/signoff.pass

$(ECO_STAMPS)/signoff.hash: $(ECO_LAYOUT)/6_final.gds $(ECO_VIEW_FILES) $(ECO_SOURCE)/build/flow/1_synth.v FORCE
	$(call content_stamp,$(ECO_CONFIG) eco/design.json $(SIGNOFF_INPUTS) $(ECO_LAYOUT)/6_final.odb \
	  $(ECO_LAYOUT)/6_final.gds $(ECO_VIEW_FILES) $(ECO_SOURCE)/build/flow/1_synth.v $(ECO_SOURCE)/patched,)

$(ECO_BUILD)/signoff.pass: $(ECO_STAMPS)/signoff.hash $(ECO_LAYOUT)/6_final.gds $(ECO_VIEW_FILES) \
  $(ECO_VIEWS)/ddb_channel.gds $(ECO_IMAGE) $(ECO_MARKED) $(ECO_SOURCE)/build/flow/1_synth.v
	rm -f $@; status=0; mkdir -p $(ECO_LOGS); \
	$(MAKE) --no-print-directory eco-own-checks > $(ECO_LOGS)/own_checks.log 2>&1 & own=$$!; \
	signoff run $(ECO_CONFIG) --out build/signoff_saturated -j $(NUM_CORES) \
	  2>&1 | tee $(ECO_LOGS)/signoff.log || status=1; \
	wait $$own || status=1; \
	cat $(ECO_LOGS)/own_checks.log; \
	if [ $$status = 0 ]; then cp $(ECO_STAMPS)/signoff.hash $@; fi; \
	exit $$status

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# The patched copy's lock, design and bench, on CI's fourth thread
ci-saturated: $(ECO_SOURCE)/patched
	mkdir -p $(CI_OUT)
	signoff run $(ECO_CONFIG) --only lock,design,bench -j 1 \
	  --out $(CI_OUT)/saturated | tee $(CI_OUT)/saturated.log
	grep -q "^SIGNOFF PARTIAL" $(CI_OUT)/saturated.log
