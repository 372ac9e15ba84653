# ============================================================================
# Makefile  Channel flow from synthesis through detailed placement
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c

FLOW_HOME   ?= /opt/orfs/flow
OPENROAD    ?= openroad
PYTHON      ?= python3
NUM_CORES   ?= 8
ROUTE_CORES ?= 12
ECO_SKIP    ?= 0
ECO_MODE    ?= swap
ECO_ROUNDS  ?= 5
BUILD       ?= build/flow
RTL_FILES   ?= $(sort $(wildcard rtl/*.sv))

SDC_FUNC    := constraints/ddb_channel.func.sdc
SDC_SHIFT   := constraints/ddb_channel.shift.sdc
SDC_SHARED  := constraints/ddb_channel.shared.sdc
SDC_ALL     := $(SDC_FUNC) $(SDC_SHIFT) $(SDC_SHARED)

# The platform sets its own list, which a make variable on the command line
# overrides. DFFHQx4 has no scan twin, so it is kept out of mapping.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

STAMPS      := $(BUILD)/stamps
LOGS        := $(BUILD)/logs
REPORTS     := $(BUILD)/reports
ORFS_WORK   := $(BUILD)/orfs
ORFS_OUT    := $(ORFS_WORK)/results/asap7/ddb_channel/base
ORFS_REPORT := $(ORFS_WORK)/reports/asap7/ddb_channel/base

export FLOW_HOME NUM_CORES
export FLOW_BUILD      := $(BUILD)
export SDC_FILES       := $(SDC_FUNC)
export SYNTH_NETLIST   := $(BUILD)/1_synth.v
export QT_QPA_PLATFORM := offscreen

RUN_STAGE = mkdir -p $(LOGS) $(REPORTS) && \
  $(OPENROAD) -threads $(NUM_CORES) -no_init -exit $(1) 2>&1 | tee $(LOGS)/$(2).log

# Shift-mode hold of a stage's database, in a session of its own: (1) the
# stage, (2) its parasitics, (3) the repair margin in ps, none for a report.
RUN_SHIFT_HOLD = SDC_FILES=$(SDC_SHIFT) SHIFT_STAGE=$(1) SHIFT_PARASITICS=$(2) SHIFT_HOLD_MARGIN=$(3) \
  $(OPENROAD) -threads $(NUM_CORES) -no_init -exit flow/shift_hold.tcl 2>&1 | tee $(LOGS)/$(1)_shift_hold.log

.PHONY: flow synth floorplan pdn scan place image check-floorplan clean-flow FORCE

flow: place image check-floorplan

synth:     $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
pdn:       $(BUILD)/3_pdn.odb
scan:      $(BUILD)/4_scan.odb
place:     $(BUILD)/5_place.odb
image:     $(REPORTS)/5_place.density.png

# ============================================================================
# Content stamps
# ============================================================================

# A stamp holds the hash of its stage's inputs and settings, and is rewritten
# only when that hash changes. A stage depends on its stamp alone, so it reruns
# when the content of an input changes and never for a newer date.
define content_stamp
	@mkdir -p $(STAMPS)
	@{ echo '$(2)'; sha256sum $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "$(notdir $@) changed"; fi
endef

$(STAMPS)/synth.hash: FORCE
	$(call content_stamp,$(RTL_FILES) flow/config.mk,$(DONT_USE_CELLS) $(RTL_FILES))

$(STAMPS)/floorplan.hash: $(BUILD)/1_synth.v FORCE
	$(call content_stamp,$< flow/floorplan.tcl flow/common.tcl $(SDC_ALL),)

$(STAMPS)/pdn.hash: $(BUILD)/2_floorplan.odb FORCE
	$(call content_stamp,$< flow/pdn.tcl flow/common.tcl $(SDC_ALL),)

$(STAMPS)/scan.hash: $(BUILD)/3_pdn.odb FORCE
	$(call content_stamp,$< flow/scan.tcl flow/common.tcl $(SDC_ALL),)

$(STAMPS)/place.hash: $(BUILD)/4_scan.odb FORCE
	$(call content_stamp,$< flow/place.tcl flow/stitch.tcl flow/common.tcl $(SDC_ALL),)

$(STAMPS)/image.hash: $(BUILD)/5_place.odb FORCE
	$(call content_stamp,$< flow/image.tcl,)

FORCE:

# ============================================================================
# Synthesis
# ============================================================================

$(BUILD)/1_synth.v: $(STAMPS)/synth.hash
	mkdir -p $(LOGS) $(REPORTS)
	rm -rf $(ORFS_WORK)
	$(MAKE) -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=flow/config.mk \
	  WORK_HOME=$(ORFS_WORK) \
	  RTL_FILES="$(RTL_FILES)" \
	  SDC_FUNC=$(SDC_FUNC) \
	  DONT_USE_CELLS="$(DONT_USE_CELLS)" \
	  $(ORFS_OUT)/1_2_yosys.v 2>&1 | tee $(LOGS)/1_synth.log
	cp $(ORFS_REPORT)/synth_stat.txt $(REPORTS)/1_synth.stat.rpt
	cp $(ORFS_OUT)/1_2_yosys.v $@

# ============================================================================
# Physical stages
# ============================================================================

$(BUILD)/2_floorplan.odb: $(STAMPS)/floorplan.hash
	$(call RUN_STAGE,flow/floorplan.tcl,2_floorplan)

$(BUILD)/3_pdn.odb: $(STAMPS)/pdn.hash
	$(call RUN_STAGE,flow/pdn.tcl,3_pdn)

$(BUILD)/4_scan.odb: $(STAMPS)/scan.hash
	$(call RUN_STAGE,flow/scan.tcl,4_scan)

$(BUILD)/5_place.odb: $(STAMPS)/place.hash
	$(call RUN_STAGE,flow/place.tcl,5_place)

# The same stage, stopped once the chains are stitched into the global
# placement. Every full run writes this database too.
$(BUILD)/5_2_stitched.odb: $(STAMPS)/place.hash
	mkdir -p $(LOGS) $(REPORTS) && PLACE_STOP=stitched \
	  $(OPENROAD) -threads $(NUM_CORES) -no_init -exit flow/place.tcl 2>&1 | tee $(LOGS)/5_2_stitched.log

$(REPORTS)/5_place.density.png: $(STAMPS)/image.hash
	$(call RUN_STAGE,flow/image.tcl,5_place_image)

# ============================================================================
# Checks
# ============================================================================

check-floorplan: $(BUILD)/5_place.odb
	DUMP_STAGE=2_floorplan $(OPENROAD) -no_init -exit flow/dump_layout.tcl > $(LOGS)/2_floorplan_dump.log 2>&1
	DUMP_STAGE=5_1_global $(OPENROAD) -no_init -exit flow/dump_layout.tcl > $(LOGS)/5_1_global_dump.log 2>&1
	DUMP_STAGE=5_place $(OPENROAD) -no_init -exit flow/dump_layout.tcl > $(LOGS)/5_place_dump.log 2>&1
	$(PYTHON) scripts/check_floorplan.py $(REPORTS)/5_place.layout.json \
	  $(REPORTS)/2_floorplan.layout.json $(REPORTS)/5_1_global.layout.json | tee $(REPORTS)/check_floorplan.rpt

clean-flow:
	rm -rf $(BUILD)

# ============================================================================
# Clock tree, routing and layout
# ============================================================================

.PHONY: cts grt route eco eco-rounds final final-image gds views signoff own-checks accumulator-slack hold-cells \
  scan-shift reset-xcheck slvt-share check-views check-pins pin-table

cts:   $(BUILD)/6_1_cts.odb
grt:   $(BUILD)/6_2_grt.odb
route: $(BUILD)/6_3_route.odb
eco:   $(BUILD)/6_4_eco.odb
final: $(BUILD)/6_final.odb
gds:   $(BUILD)/6_final.gds

CORNER_TCL := flow/corners.tcl flow/common.tcl
ECO_TCL    := flow/eco_common.tcl flow/eco_swap.tcl flow/eco_repair.tcl flow/eco_check.tcl \
              flow/eco_round.tcl flow/eco_extract.tcl

$(STAMPS)/cts.hash: $(BUILD)/5_place.odb FORCE
	$(call content_stamp,$< flow/cts.tcl flow/stitch.tcl flow/restitch.tcl flow/clock_balance.tcl scripts/port_arrivals.tcl $(CORNER_TCL) $(SDC_ALL),)

$(STAMPS)/grt.hash: $(BUILD)/6_1_cts.odb FORCE
	$(call content_stamp,$< flow/global_route.tcl flow/clock_balance.tcl flow/stitch.tcl flow/shift_hold.tcl $(CORNER_TCL) $(SDC_ALL),)

$(STAMPS)/route.hash: $(BUILD)/6_2_grt.odb FORCE
	$(call content_stamp,$< flow/route.tcl flow/extract.tcl $(CORNER_TCL) $(SDC_ALL),)

$(STAMPS)/eco.hash: $(BUILD)/6_3_route.odb FORCE
	$(call content_stamp,$< flow/eco.tcl $(ECO_TCL) flow/extract.tcl $(CORNER_TCL) $(SDC_ALL),ECO_SKIP=$(ECO_SKIP) ECO_MODE=$(ECO_MODE) ECO_ROUNDS=$(ECO_ROUNDS))

$(STAMPS)/finish.hash: $(BUILD)/6_4_eco.odb FORCE
	$(call content_stamp,$< flow/finish.tcl flow/extract.tcl scripts/port_arrivals.tcl flow/shift_hold.tcl $(CORNER_TCL) $(SDC_ALL),)

# The stages repair hold in the functional mode. Shift hold follows global
# route in a session of its own, since one session holds one set of port
# budgets, and is reported again on the final database.
$(BUILD)/6_1_cts.odb: $(STAMPS)/cts.hash
	$(call RUN_STAGE,flow/cts.tcl,6_1_cts)

$(BUILD)/6_2_grt.odb: $(STAMPS)/grt.hash
	$(call RUN_STAGE,flow/global_route.tcl,6_2_grt)
	$(call RUN_SHIFT_HOLD,6_2_grt,global_routing,13)

# Detailed routing, with a thread count of its own: the router's result
# depends on it, so it is fixed here rather than taken from the machine.
$(BUILD)/6_3_route.odb: $(STAMPS)/route.hash
	mkdir -p $(LOGS) $(REPORTS) && NUM_CORES=$(ROUTE_CORES) \
	  $(OPENROAD) -threads $(ROUTE_CORES) -no_init -exit flow/route.tcl 2>&1 | tee $(LOGS)/6_3_route.log

# The timing ECO on the routed database; unchanged where timing is met.
# Where nothing misses, the stage copies the routed database, and the copy
# keeps the routed file's date, so the output is touched: otherwise it
# stays older than its stamp after a rerun, and every later make runs the
# stage again.
# ECO_MODE=swap (default) changes only LVT and SLVT flavours and keeps every
# wire. ECO_MODE=repair adds buffers and resizes, then reroutes the changed
# nets and those blocking a changed cell's pins while every other wire is
# held, and fails if routing violations or misses remain.
# ECO_MODE="repair swap" runs both in turn, each in its own session, and only
# the last writes 6_4_eco.odb.
#
# Before commit cfd802e the router did not keep a new wire at corner spacing
# from held wiring; held as STRIPE wires with their patches, it does (no
# marker after the first route on run 17's fixture). Every route of the
# repair is still followed by a spacing check in a session of its own. Both nets of each marker that pairs a rerouted net with a held one
# are routed again in the next round, with every other net held. The stage
# fails when such markers remain after ECO_ROUNDS routes, the repair's first
# route included. A database that changed after the first route is
# extracted and timed again. The rounds write 6_4_eco_1.odb, 6_4_eco_2.odb
# and so on, and the last is renamed once it passes.
ECO_SESSION = NUM_CORES=$(ROUTE_CORES) ECO_SKIP=$(ECO_SKIP) ECO_MODE="$(ECO_MODE)" ECO_STEP=$$step $(2) \
  $(OPENROAD) -threads $(ROUTE_CORES) -no_init -exit flow/$(1).tcl 2>&1 | tee -a $(LOGS)/6_4_eco.log

# Spacing rounds after the first route of the repair named (1)
define ECO_SPACING_ROUNDS
round=1; \
while [ -f $(REPORTS)/$(1)_$$round.rerouted.rpt ]; do \
  $(call ECO_SESSION,eco_check,ECO_CHECK=$(1)_$$round); \
  if [ ! -s $(REPORTS)/$(1)_$$round.marked.rpt ]; then break; fi; \
  if [ $$round -ge $(ECO_ROUNDS) ]; then \
    echo "ECO failed: spacing markers against held wiring remain after $$round of $(ECO_ROUNDS) routes" | tee -a $(LOGS)/6_4_eco.log; \
    exit 1; \
  fi; \
  next=$$((round + 1)); \
  $(call ECO_SESSION,eco_round,ECO_INPUT=$(1)_$$round ECO_OUTPUT=$(1)_$$next); \
  round=$$next; \
done; \
if [ $$round -gt 1 ]; then $(call ECO_SESSION,eco_extract,ECO_OUTPUT=$(1)_$$round); fi; \
mv $(BUILD)/$(1)_$$round.spef $(BUILD)/$(1).spef; \
mv $(BUILD)/$(1)_$$round.odb $(BUILD)/$(1).odb
endef

$(BUILD)/6_4_eco.odb: $(STAMPS)/eco.hash
	mkdir -p $(LOGS) $(REPORTS) && rm -f $(LOGS)/6_4_eco.log && input=6_3_route && \
	for step in $(ECO_MODE); do \
	  if [ $$step = $(lastword $(ECO_MODE)) ]; then output=6_4_eco; else output=6_4_eco_$$step; fi; \
	  if [ $$step = repair ]; then \
	    rm -f $(BUILD)/$${output}_[0-9]*.odb $(BUILD)/$${output}_[0-9]*.spef $(REPORTS)/$${output}_[0-9]*; \
	    $(call ECO_SESSION,eco,ECO_INPUT=$$input ECO_OUTPUT=$${output}_1); \
	    $(call ECO_SPACING_ROUNDS,$${output}); \
	  else \
	    $(call ECO_SESSION,eco,ECO_INPUT=$$input ECO_OUTPUT=$$output); \
	  fi; \
	  input=$$output; \
	done
	touch $@ $(BUILD)/6_4_eco.spef

# The spacing rounds alone, on a repair's first route already in the build
# folder as 6_4_eco_1.odb with its spef and reports. That first route takes
# about 40 minutes and 25 GB at full size.
eco-rounds: ECO_MODE = repair
eco-rounds:
	mkdir -p $(LOGS) $(REPORTS) && step=repair && $(call ECO_SPACING_ROUNDS,6_4_eco)

# Fill, the final database, its DEF and its netlist
$(BUILD)/6_final.odb: $(STAMPS)/finish.hash
	$(call RUN_STAGE,flow/finish.tcl,6_final)
	$(call RUN_SHIFT_HOLD,6_final,spef,)

$(BUILD)/6_final.def $(BUILD)/6_final.v $(BUILD)/6_final.spef: $(BUILD)/6_final.odb

# Picture of the final layout
final-image: $(REPORTS)/6_final.layout.png

$(REPORTS)/6_final.layout.png: $(BUILD)/6_final.odb flow/final_image.tcl
	$(call RUN_STAGE,flow/final_image.tcl,6_final_image)

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
PYTHON_EXE   ?= python3
GDS_CELLS    := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds \
                $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
KLAYOUT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
                $(PLATFORM_DIR)/lef/fakeram_256x64.lef

$(STAMPS)/gds.hash: $(BUILD)/6_final.def FORCE
	$(call content_stamp,$<,$(GDS_CELLS))

# KLayout reads the LEF paths of the .lyt relative to the DEF's folder, and
# a DEF streamed against other paths loses its vias with only a warning, so
# the paths are made relative to the real folder of the DEF. The SRAM has no
# layout and stays an empty cell.
define GDS_RECIPE
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(BUILD)/6_final.lyt \
	  --lef-files $(KLAYOUT_LEFS) \
	  --reference-dir $(realpath $(BUILD))
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz \
	  -rd design_name=ddb_channel \
	  -rd in_def=$(realpath $(BUILD))/6_final.def \
	  -rd in_files="$(GDS_CELLS)" \
	  -rd seal_file="" \
	  -rd out_file=$(realpath $(BUILD))/6_final.new.gds \
	  -rd tech_file=$(realpath $(BUILD))/6_final.lyt \
	  -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(LOGS)/6_final_gds.log
	! grep '^Warning:' $(LOGS)/6_final_gds.log | grep -v 'DEF UNITS does not match'
	mv $(BUILD)/6_final.new.gds $@
endef

$(BUILD)/6_final.gds: $(STAMPS)/gds.hash
	$(GDS_RECIPE)

# ============================================================================
# Hand-off views
# ============================================================================

VIEWS          ?= build/views
VIEW_SDC_DIR   := $(VIEWS)/sdc_in
VIEW_MODEL_DIR := $(VIEWS)/timing_model
VIEW_FILES     := $(VIEWS)/ddb_channel.lef $(VIEWS)/ddb_channel.v \
                  $(VIEWS)/ddb_channel_slow.lib $(VIEWS)/ddb_channel_slow_early.lib \
                  $(VIEWS)/ddb_channel_fast.lib $(VIEWS)/ddb_channel_fast_early.lib \
                  $(VIEWS)/ddb_channel_slow.spef $(VIEWS)/ddb_channel_fast.spef \
                  $(VIEWS)/ddb_channel.func.sdc $(VIEWS)/ddb_channel.shift.sdc

views: $(VIEW_FILES) $(VIEWS)/ddb_channel.gds

RUN_VIEW = mkdir -p $(VIEWS) $(LOGS) && \
  VIEW=$(1) VIEW_DIR=$(VIEWS) VIEW_SDC_DIR=$(VIEW_SDC_DIR) VIEW_MODEL_DIR=$(VIEW_MODEL_DIR) \
  $(OPENROAD) -threads $(NUM_CORES) -no_init -exit flow/views.tcl 2>&1 | tee $(LOGS)/views_$(1).log

# The timing model of a corner, moved to the arcs measured on the flat block
# with derates, gives the late view and the early view of that corner.
WRITE_LIBERTY = $(PYTHON) scripts/view_liberty.py \
  --model $(VIEW_MODEL_DIR)/ddb_channel_$(1).lib --arcs $(VIEW_MODEL_DIR)/ddb_channel_$(1).arcs \
  --late $(VIEWS)/ddb_channel_$(1).lib --early $(VIEWS)/ddb_channel_$(1)_early.lib \
  2>&1 | tee -a $(LOGS)/views_$(1).log

# write_timing_model counts the SDC's port driver into every arc, so the
# views are written from copies of the SDCs without it.
$(VIEW_SDC_DIR)/stamp: $(SDC_ALL)
	mkdir -p $(VIEW_SDC_DIR)
	cp $(SDC_FUNC) $(SDC_SHIFT) $(VIEW_SDC_DIR)/
	sed '/^set_driving_cell/d' $(SDC_SHARED) > $(VIEW_SDC_DIR)/$(notdir $(SDC_SHARED))
	! grep -q set_driving_cell $(VIEW_SDC_DIR)/*.sdc
	touch $@

$(VIEWS)/ddb_channel.lef $(VIEWS)/ddb_channel.v &: $(BUILD)/6_final.odb
	$(call RUN_VIEW,abstract)

# Each timing view extracts its own corner's SPEF and is timed on it
$(VIEWS)/ddb_channel_slow.lib $(VIEWS)/ddb_channel_slow_early.lib $(VIEWS)/ddb_channel_slow.spef \
  $(VIEWS)/ddb_channel.func.sdc &: $(BUILD)/6_final.odb $(VIEW_SDC_DIR)/stamp flow/views.tcl scripts/view_liberty.py
	$(call RUN_VIEW,slow)
	$(call WRITE_LIBERTY,slow)

$(VIEWS)/ddb_channel_fast.lib $(VIEWS)/ddb_channel_fast_early.lib $(VIEWS)/ddb_channel_fast.spef &: \
  $(BUILD)/6_final.odb $(VIEW_SDC_DIR)/stamp flow/views.tcl scripts/view_liberty.py
	$(call RUN_VIEW,fast)
	$(call WRITE_LIBERTY,fast)

$(VIEWS)/ddb_channel.shift.sdc: $(BUILD)/6_final.odb $(VIEWS)/ddb_channel_slow.spef $(VIEW_SDC_DIR)/stamp
	$(call RUN_VIEW,shift)

$(VIEWS)/ddb_channel.gds: $(BUILD)/6_final.gds
	mkdir -p $(VIEWS)
	cp $< $@

# ============================================================================
# Sign-off and own checks
# ============================================================================

OWN_CHECKS := $(BUILD)/own_checks

# The table of accumulator_loops.rst goes into the run record
accumulator-slack: $(BUILD)/6_final.odb
	mkdir -p $(LOGS)
	ACCUMULATOR_DB=$(BUILD)/6_final.odb $(OPENROAD) -threads $(NUM_CORES) -no_init -exit \
	  scripts/accumulator_slack.tcl 2>&1 | tee $(LOGS)/accumulator_slack.log

scan-shift: $(BUILD)/6_final.v
	$(PYTHON) scripts/scan_shift.py $(BUILD)/6_final.v $(REPORTS)/6_1_cts.scan.rpt \
	  $(OWN_CHECKS)/scan_shift | tee $(REPORTS)/scan_shift.rpt

reset-xcheck: $(BUILD)/6_final.v
	$(PYTHON) scripts/reset_xcheck.py $(BUILD)/6_final.v $(OWN_CHECKS)/reset_xcheck \
	  | tee $(REPORTS)/reset_xcheck.rpt

slvt-share: $(BUILD)/6_final.v
	$(PYTHON) scripts/slvt_share.py $(BUILD)/6_final.v | tee $(REPORTS)/slvt_share.rpt

# Hold delay cells by the path they mend and the stage that added them
HOLD_STAGES := 6_1_cts 6_2_grt 6_final

hold-cells: $(BUILD)/6_final.odb
	mkdir -p $(LOGS) $(REPORTS)
	for stage in $(HOLD_STAGES); do \
	  HOLD_DB=$(BUILD)/$$stage.odb HOLD_NETLIST=$(REPORTS)/$$stage.hold_netlist.txt \
	    $(OPENROAD) -no_init -exit scripts/hold_netlist.tcl > $(LOGS)/hold_netlist_$$stage.log 2>&1 || exit 1; \
	done
	$(PYTHON) scripts/hold_cells.py $(REPORTS)/6_final.hold_netlist.txt \
	  --earlier "clock tree=$(REPORTS)/6_1_cts.hold_netlist.txt" \
	  --earlier "global route=$(REPORTS)/6_2_grt.hold_netlist.txt" --last-stage ECO \
	  | tee $(REPORTS)/hold_cells.rpt

# Outline, pin edges and Liberty timing of the views against the flat block
check-views: $(VIEW_FILES)
	mkdir -p $(REPORTS)
	$(PYTHON) scripts/check_views.py --views $(VIEWS) --database $(BUILD)/6_final.odb \
	  --sdc-dir $(VIEW_SDC_DIR) --out $(OWN_CHECKS)/check_views --threads $(NUM_CORES) \
	  | tee $(REPORTS)/check_views.rpt

# Outline, pins and port budgets of the views against the pin table
PIN_TABLE := constraints/ddb_channel.pins.txt

check-pins: $(VIEWS)/ddb_channel.lef $(VIEWS)/ddb_channel.func.sdc $(VIEWS)/ddb_channel.shift.sdc
	mkdir -p $(REPORTS)
	$(PYTHON) scripts/pin_table.py check --table $(PIN_TABLE) --lef $(VIEWS)/ddb_channel.lef \
	  --func-sdc $(VIEWS)/ddb_channel.func.sdc --shift-sdc $(VIEWS)/ddb_channel.shift.sdc \
	  | tee $(REPORTS)/check_pins.rpt

# The pin table, written from the power grid database with the views' SDC
# copies. PIN_SOURCE names the run and commit for the table's header.
PIN_DIR := $(BUILD)/pin_table

pin-table: $(BUILD)/3_pdn.odb $(VIEW_SDC_DIR)/stamp
	@test -n "$(PIN_SOURCE)" || { echo "pin-table needs PIN_SOURCE"; exit 1; }
	mkdir -p $(PIN_DIR)/sdc_in $(LOGS)
	cp $(VIEW_SDC_DIR)/*.sdc $(PIN_DIR)/sdc_in/
	for mode in func shift; do \
	  PIN_DIR=$(PIN_DIR) PIN_MODE=$$mode $(OPENROAD) -no_init -exit scripts/pin_abstract.tcl \
	    > $(LOGS)/pin_table_$$mode.log 2>&1 || exit 1; \
	done
	$(PYTHON) scripts/pin_table.py write --lef $(PIN_DIR)/ddb_channel.lef --func-sdc $(PIN_DIR)/ddb_channel.func.sdc \
	  --shift-sdc $(PIN_DIR)/ddb_channel.shift.sdc --source "$(PIN_SOURCE)" --out $(PIN_TABLE)

# Every own check runs even when an earlier one fails; the target then fails
own-checks:
	status=0; \
	for check in check-floorplan accumulator-slack hold-cells scan-shift reset-xcheck slvt-share check-views check-pins; do \
	  $(MAKE) --no-print-directory $$check || { echo "OWN CHECK FAILED: $$check"; status=1; }; \
	done; \
	exit $$status

# The own checks and the sign-off run go side by side; the target fails if
# either fails, once both have ended. A pass is kept as a stamp of what was
# judged, so a later make signoff goes straight on to the ECO.
.PHONY: signoff-channel

SIGNOFF_INPUTS := signoff/ddb_channel.toml signoff/ddb_channel.limits.toml signoff/pending design.json \
                  $(RTL_FILES) tb/ddb_channel_tb.sv $(sort $(wildcard tb/cells/*.sv tests/cases/*/*.hex)) \
                  $(SDC_ALL) $(PIN_TABLE) $(sort $(wildcard scripts/*.py scripts/*.tcl))

$(STAMPS)/signoff.hash: $(BUILD)/6_final.gds $(VIEW_FILES) FORCE
	$(call content_stamp,$(SIGNOFF_INPUTS) $(BUILD)/6_final.odb $(BUILD)/6_final.gds $(VIEW_FILES),)

signoff: signoff-channel

signoff-channel: $(BUILD)/signoff.pass

$(BUILD)/signoff.pass: $(STAMPS)/signoff.hash $(BUILD)/6_final.gds $(VIEW_FILES) $(VIEWS)/ddb_channel.gds \
  $(REPORTS)/6_final.layout.png
	rm -f $@; status=0; \
	$(MAKE) --no-print-directory own-checks > $(LOGS)/own_checks.log 2>&1 & own=$$!; \
	signoff run signoff/ddb_channel.toml --out build/signoff_full -j $(NUM_CORES) \
	  2>&1 | tee $(LOGS)/signoff.log || status=1; \
	wait $$own || status=1; \
	cat $(LOGS)/own_checks.log; \
	if [ $$status = 0 ]; then cp $(STAMPS)/signoff.hash $@; fi; \
	exit $$status

# ============================================================================
# Continuous integration
# ============================================================================

SIGNOFF_CONFIG := signoff/ddb_channel.toml
CI_OUT         := build/ci
CI_DATABASE    := $(BUILD)/5_2_stitched.odb

# CI runs on four threads. The function checks take one, release 1.2's
# bench another, and the flow to the stitched global placement, the longer
# branch, takes two. Synthesis and the power grid stage use one thread
# only, so the model tests and the floorplan dump run beside them in the
# third make job. The early run waits for every branch and then takes
# three threads.
CI_SIGNOFF_JOBS ?= 1
CI_FLOW_CORES   ?= 2
CI_EARLY_JOBS   ?= 3

.PHONY: ci ci-model ci-function ci-floorplan ci-early ci-saturated

ci:
	mkdir -p $(CI_OUT)
	$(MAKE) --no-print-directory -j4 ci-model ci-function ci-floorplan ci-saturated
	$(MAKE) --no-print-directory ci-early
	@echo "CI PASS"

ci-model:
	$(PYTHON) -m pytest -q model tests
	$(PYTHON) model/gen_cases.py --check

ci-function:
	mkdir -p $(CI_OUT)
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(CI_SIGNOFF_JOBS) \
	  --out $(CI_OUT)/function | tee $(CI_OUT)/function.log
	grep -q "^SIGNOFF PARTIAL" $(CI_OUT)/function.log

# Every flow stage built for CI runs on the flow's two threads
ci-floorplan ci-early: NUM_CORES = $(CI_FLOW_CORES)

$(REPORTS)/2_floorplan.layout.json: $(BUILD)/2_floorplan.odb
	DUMP_STAGE=2_floorplan $(OPENROAD) -no_init -exit flow/dump_layout.tcl > $(LOGS)/2_floorplan_dump.log 2>&1

# Floorplan and scan targets on the stitched global placement, where the
# density limit is judged. Cells in halos and pin channels are judged after
# legalization, by check-floorplan.
ci-floorplan: $(CI_DATABASE) $(REPORTS)/2_floorplan.layout.json
	DUMP_STAGE=5_2_stitched $(OPENROAD) -no_init -exit flow/dump_layout.tcl \
	  > $(LOGS)/5_2_stitched_dump.log 2>&1
	$(PYTHON) scripts/check_floorplan.py --global $(REPORTS)/5_2_stitched.layout.json \
	  $(REPORTS)/2_floorplan.layout.json | tee $(REPORTS)/check_floorplan_ci.rpt

ci-early: $(CI_DATABASE)
	mkdir -p $(CI_OUT)
	signoff run $(SIGNOFF_CONFIG) --early $(CI_DATABASE) -j $(CI_EARLY_JOBS) \
	  --out $(CI_OUT)/early | tee $(CI_OUT)/early.log
	grep -q "^SIGNOFF PARTIAL" $(CI_OUT)/early.log

# ============================================================================
# Release 1.2
# ============================================================================

include eco/eco.mk
