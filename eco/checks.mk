# ============================================================================
# checks.mk  Own checks of release 1.2 on the ECO's database
# ============================================================================

ECO_VIEWS      ?= $(ECO_BUILD)/views
ECO_REPORTS    ?= $(ECO_LAYOUT)/reports
ECO_LOGS       ?= $(ECO_LAYOUT)/logs
ECO_OWN_CHECKS ?= $(ECO_LAYOUT)/own_checks
ECO_BEFORE     ?= $(ECO_LAYOUT)/release_1.1

ECO_FINAL      := $(ECO_LAYOUT)/6_final
ECO_VIEW_FILES := $(patsubst $(VIEWS)/%,$(ECO_VIEWS)/%,$(VIEW_FILES))

# Release 1.1's files are the ECO's starting point and are taken as they
# are. A rule here would rebuild them whenever a flow script changed, and
# the ECO would then start from another database.
ECO_REQUIRE = for file in $(1); do \
  test -s $$file || { echo "ECO CHECK FAIL: $$file is missing"; exit 1; }; \
done

ECO_RUN = mkdir -p $(ECO_REPORTS) $(ECO_LOGS) && FLOW_BUILD=$(ECO_LAYOUT)

.PHONY: eco-own-checks eco-check-floorplan eco-accumulator-slack eco-hold-cells eco-scan-shift \
  eco-reset-xcheck eco-slvt-share eco-check-views eco-check-pins eco-arrivals eco-accumulator-compare

# ============================================================================
# Layout dump and chains
# ============================================================================

# A failed dump leaves a partial file, which must not count as made
$(ECO_REPORTS)/6_final.layout.json: $(ECO_FINAL).odb flow/dump_layout.tcl
	$(ECO_RUN) DUMP_STAGE=6_final $(OPENROAD) -no_init -exit flow/dump_layout.tcl \
	  > $(ECO_LOGS)/6_final_dump.log 2>&1 || { rm -f $@; cat $(ECO_LOGS)/6_final_dump.log; exit 1; }

$(ECO_REPORTS)/eco.scan.rpt: $(ECO_REPORTS)/6_final.layout.json eco/chain_report.py
	$(PYTHON) eco/chain_report.py $< $@ \
	  $(if $(wildcard $(REPORTS)/6_1_cts.scan.rpt),--before $(REPORTS)/6_1_cts.scan.rpt) \
	  | tee $(ECO_LOGS)/chain_report.log

# ============================================================================
# Checks
# ============================================================================

# Fill and decap fill every row gap of a final database, the pin channels
# included, so they are taken out before the channel check. Density is
# judged on release 1.1's global placement, as in check-floorplan.
eco-check-floorplan: $(ECO_REPORTS)/6_final.layout.json
	@$(call ECO_REQUIRE,$(REPORTS)/2_floorplan.layout.json $(REPORTS)/5_1_global.layout.json)
	jq -c '.cells |= map(select(.[0] | test("^(FILLER|DECAP)") | not))' $< > $(ECO_REPORTS)/6_final.logic.layout.json
	$(PYTHON) scripts/check_floorplan.py $(ECO_REPORTS)/6_final.logic.layout.json \
	  $(REPORTS)/2_floorplan.layout.json $(REPORTS)/5_1_global.layout.json | tee $(ECO_REPORTS)/check_floorplan.rpt

# The table of accumulator_loops.rst goes into the run record
eco-accumulator-slack: $(ECO_FINAL).odb $(ECO_FINAL).spef
	rm -f $(ECO_REPORTS)/accumulator_slack.rpt $(ECO_REPORTS)/accumulator_worst_path.rpt
	$(ECO_RUN) ACCUMULATOR_DB=$(ECO_FINAL).odb $(OPENROAD) -threads $(NUM_CORES) -no_init -exit \
	  scripts/accumulator_slack.tcl 2>&1 | tee $(ECO_LOGS)/accumulator_slack.log

# Hold delay cells by stage, release 1.1's stages first
eco-hold-cells: $(ECO_FINAL).odb
	@$(call ECO_REQUIRE,$(foreach stage,$(HOLD_STAGES),$(BUILD)/$(stage).odb))
	mkdir -p $(ECO_REPORTS) $(ECO_LOGS)
	for stage in $(HOLD_STAGES); do \
	  HOLD_DB=$(BUILD)/$$stage.odb HOLD_NETLIST=$(ECO_REPORTS)/release_1.1_$$stage.hold_netlist.txt \
	    $(OPENROAD) -no_init -exit scripts/hold_netlist.tcl > $(ECO_LOGS)/hold_netlist_release_1.1_$$stage.log 2>&1 || exit 1; \
	done
	HOLD_DB=$(ECO_FINAL).odb HOLD_NETLIST=$(ECO_REPORTS)/6_final.hold_netlist.txt \
	  $(OPENROAD) -no_init -exit scripts/hold_netlist.tcl > $(ECO_LOGS)/hold_netlist_6_final.log 2>&1
	$(PYTHON) scripts/hold_cells.py $(ECO_REPORTS)/6_final.hold_netlist.txt \
	  --earlier "clock tree=$(ECO_REPORTS)/release_1.1_6_1_cts.hold_netlist.txt" \
	  --earlier "global route=$(ECO_REPORTS)/release_1.1_6_2_grt.hold_netlist.txt" \
	  --earlier "1.1 ECO=$(ECO_REPORTS)/release_1.1_6_final.hold_netlist.txt" --last-stage "1.2 ECO" \
	  | tee $(ECO_REPORTS)/hold_cells.rpt
	@echo "HOLD_CELLS pass: every hold cell of $(ECO_FINAL).odb classified"

eco-scan-shift: $(ECO_FINAL).v $(ECO_REPORTS)/eco.scan.rpt
	$(PYTHON) scripts/scan_shift.py $(ECO_FINAL).v $(ECO_REPORTS)/eco.scan.rpt \
	  $(ECO_OWN_CHECKS)/scan_shift | tee $(ECO_REPORTS)/scan_shift.rpt

eco-reset-xcheck: $(ECO_FINAL).v
	mkdir -p $(ECO_REPORTS)
	$(PYTHON) scripts/reset_xcheck.py $(ECO_FINAL).v $(ECO_OWN_CHECKS)/reset_xcheck \
	  | tee $(ECO_REPORTS)/reset_xcheck.rpt

eco-slvt-share: $(ECO_FINAL).v
	mkdir -p $(ECO_REPORTS)
	$(PYTHON) scripts/slvt_share.py $(ECO_FINAL).v | tee $(ECO_REPORTS)/slvt_share.rpt

eco-check-views: $(ECO_VIEW_FILES) $(ECO_VIEWS)/sdc_in/ddb_channel.func.sdc $(ECO_FINAL).odb
	mkdir -p $(ECO_REPORTS)
	$(PYTHON) scripts/check_views.py --views $(ECO_VIEWS) --database $(ECO_FINAL).odb \
	  --sdc-dir $(ECO_VIEWS)/sdc_in --out $(ECO_OWN_CHECKS)/check_views --threads $(NUM_CORES) \
	  | tee $(ECO_REPORTS)/check_views.rpt

# The pins and budgets of release 1.2 are those of release 1.1
eco-check-pins: $(ECO_VIEWS)/ddb_channel.lef $(ECO_VIEWS)/ddb_channel.func.sdc $(ECO_VIEWS)/ddb_channel.shift.sdc
	mkdir -p $(ECO_REPORTS)
	$(PYTHON) scripts/pin_table.py check --table $(PIN_TABLE) --lef $(ECO_VIEWS)/ddb_channel.lef \
	  --func-sdc $(ECO_VIEWS)/ddb_channel.func.sdc --shift-sdc $(ECO_VIEWS)/ddb_channel.shift.sdc \
	  | tee $(ECO_REPORTS)/check_pins.rpt

# New registers against their reference registers, from eco_registers.tsv
eco-arrivals: $(ECO_FINAL).odb $(ECO_FINAL).spef
	$(ECO_RUN) $(OPENROAD) -threads $(NUM_CORES) -no_init -exit eco/arrivals.tcl \
	  2>&1 | tee $(ECO_LOGS)/eco_arrivals.log

# Release 1.1's loops are timed again in a folder of their own, so that its
# build keeps its reports. The ECO's table must be newer than its database.
eco-accumulator-compare:
	@$(call ECO_REQUIRE,$(BUILD)/6_final.odb $(BUILD)/6_final.spef $(ECO_REPORTS)/accumulator_slack.rpt)
	@test $(ECO_REPORTS)/accumulator_slack.rpt -nt $(ECO_FINAL).odb || \
	  { echo "ECO CHECK FAIL: $(ECO_REPORTS)/accumulator_slack.rpt is older than $(ECO_FINAL).odb"; exit 1; }
	rm -f $(ECO_BEFORE)/reports/accumulator_slack.rpt
	mkdir -p $(ECO_BEFORE) $(ECO_LOGS)
	FLOW_BUILD=$(ECO_BEFORE) ACCUMULATOR_DB=$(BUILD)/6_final.odb $(OPENROAD) -threads $(NUM_CORES) -no_init -exit \
	  scripts/accumulator_slack.tcl > $(ECO_LOGS)/accumulator_slack_release_1.1.log 2>&1 || \
	  { tail -5 $(ECO_LOGS)/accumulator_slack_release_1.1.log; exit 1; }
	$(PYTHON) eco/accumulator_compare.py $(ECO_BEFORE)/reports/accumulator_slack.rpt \
	  $(ECO_REPORTS)/accumulator_slack.rpt --out $(ECO_REPORTS)/accumulator_compare.rst \
	  | tee $(ECO_REPORTS)/accumulator_compare.rpt

# ============================================================================
# All own checks
# ============================================================================

ECO_CHECKS := eco-check-floorplan eco-accumulator-slack eco-hold-cells eco-scan-shift eco-reset-xcheck \
              eco-slvt-share eco-check-views eco-check-pins eco-arrivals eco-accumulator-compare

# Every check runs even when an earlier one fails; the target then fails
eco-own-checks:
	status=0; failed=""; \
	for check in $(ECO_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || { echo "ECO OWN CHECK FAILED: $$check"; status=1; failed="$$failed $$check"; }; \
	done; \
	if [ $$status = 0 ]; then echo "ECO OWN CHECKS PASS"; else echo "ECO OWN CHECKS FAIL:$$failed"; fi; \
	exit $$status
