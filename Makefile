# t2_demap: synthesis and physical design on ORFS and ASAP7

FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
PYTHON_EXE ?= python3
OPENROAD ?= openroad

PROJECT := $(abspath .)
CONFIG := $(PROJECT)/flow/config.mk

# Thread counts are pinned, since placement, the tree and the router give
# other results at other counts. Synthesis to global routing runs on
# NUM_CORES, detailed routing, the ECO stage, the final report and the GDS
# on ROUTE_CORES: eight and fourteen are the counts of the signed-off run r13.
NUM_CORES ?= 8
ROUTE_CORES ?= 14
NUM_DU ?= 21
FLOW_VARIANT ?= $(if $(filter 21,$(NUM_DU)),base,du$(NUM_DU))
BUILD ?= $(PROJECT)/build/t2_demap$(if $(filter base,$(FLOW_VARIANT)),,/$(FLOW_VARIANT))
RESULTS := $(BUILD)/results
REPORTS := $(BUILD)/reports
LOGS := $(BUILD)/logs

# The platform's own list is replaced on the command line, because its
# config.mk sets it unconditionally. DFFHQx4 has no scan twin, so flip-flops
# must map to DFFHQN, which has SDFH.
DONT_USE_CELLS ?= *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*

FLOORPLAN_DIR ?= $(PROJECT)/flow/floorplan
FLOORPLAN_FILES = $(addprefix $(FLOORPLAN_DIR)/,macros.tcl pins.tcl pdn.tcl pdn_stacks.tcl regions.tcl rules.tcl)
RULES_DIR ?= $(if $(filter base,$(FLOW_VARIANT)),$(PROJECT)/build/rules,$(BUILD)/rules)
PRODUCT_RULES ?= $(RULES_DIR)/product_rules.tcl

ORFS = mkdir -p $(BUILD) && cd $(BUILD) && TMPDIR=/tmp $(MAKE) --no-print-directory \
	-f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CONFIG) \
	FLOW_VARIANT=$(FLOW_VARIANT) \
	WORK_HOME=$(BUILD) \
	RESULTS_DIR=$(RESULTS) \
	REPORTS_DIR=$(REPORTS) \
	LOG_DIR=$(LOGS) \
	OBJECTS_DIR=$(BUILD)/objects \
	NUM_CORES=$(NUM_CORES) \
	NUM_DU=$(NUM_DU) \
	FLOORPLAN_DIR=$(FLOORPLAN_DIR) \
	RULES_DIR=$(RULES_DIR) \
	PRODUCT_RULES=$(PRODUCT_RULES) \
	DONT_USE_CELLS='$(DONT_USE_CELLS)' \
	$(if $(RTL_DIR),RTL_DIR=$(RTL_DIR)) \
	$(if $(RTL_PACKAGES),RTL_PACKAGES='$(RTL_PACKAGES)') \
	$(ORFS_EXTRA)

# An OpenROAD session of our own, with the flow's settings, on saved databases
SESSION = $(ORFS) run RUN_LOG_NAME_STEM=$(1) RUN_SCRIPT=$(PROJECT)/$(2)

.NOTPARALLEL:
.PHONY: all ci signoff synth floorplan place cts route final gds ci-flow ci-check units place-timing \
	check-floorplan check-floorplan-bad check-rules check-rules-bad signoff-early floorplan-inputs rules \
	clock-report clock-report-bad check-scan-inputs check-scan-inputs-cases check-rules-cases \
	project-checks hold-report hold-report-bad drc-markers drc-markers-bad \
	redo-floorplan redo-place redo-cts redo-route redo-final runtimes clean clean-place

all: place

# The repository's test command: model, bench, coverage and mutants beside
# the flow through global placement, then the checks on the placed database.
# CI places without the timing- and routability-driven modes, which took
# 19 of its 21 minutes of global placement; the flow keeps both.
CI_PLACE = GPL_TIMING_DRIVEN=0 GPL_ROUTABILITY_DRIVEN=0
ci:
	$(PYTHON) -m unittest discover -s model -p 'test_*.py'
	mkdir -p $(PROJECT)/build
	signoff run signoff/t2_demap.toml --only lock,design,bench,coverage,mutants --out $(PROJECT)/build/signoff-ci \
		> $(PROJECT)/build/signoff-ci.log 2>&1 & bench=$$!; \
	$(MAKE) --no-print-directory ci-flow ORFS_EXTRA='$(CI_PLACE)'; flow=$$?; \
	wait $$bench; status=$$?; cat $(PROJECT)/build/signoff-ci.log; \
	if [ $$flow -ne 0 ] || [ $$status -ne 0 ]; then echo "ci: bench ($$status) or flow ($$flow) failed"; exit 1; fi
	$(MAKE) --no-print-directory signoff-early EARLY_INPUT=$(RESULTS)/3_3_place_gp.odb
	$(MAKE) --no-print-directory check-floorplan CHECK_ODB=$(RESULTS)/3_3_place_gp.odb
	$(MAKE) --no-print-directory check-floorplan-bad CHECK_ODB=$(RESULTS)/3_3_place_gp.odb
	$(MAKE) --no-print-directory check-vt CHECK_ODB=$(RESULTS)/3_3_place_gp.odb
	$(MAKE) --no-print-directory check-scan-inputs-cases
	$(MAKE) --no-print-directory check-rules-cases
	$(MAKE) --no-print-directory hold-report-bad HOLD_BAD_ODB=$(RESULTS)/3_3_place_gp.odb
	$(MAKE) --no-print-directory handoff-lef-cases
	$(MAKE) --no-print-directory handoff-model-cases
	@echo "ci: 13 passed, 0 failed"

# Sign-off, then every check of the project's own on the same final
# database, netlist and extracted parasitics. It fails when any of them fails.
FINAL_ODB = $(RESULTS)/6_final.odb
FINAL_NETLIST = $(RESULTS)/6_final.v
SIGNOFF_DIR = $(PROJECT)/build/signoff/t2_demap
# SIGNOFF_ARGS=--record writes the run's figures to runs/signoff.csv.
SIGNOFF_ARGS ?=
signoff: final
	status=0; signoff run signoff/t2_demap.toml $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory project-checks || status=1; \
	exit $$status

PROJECT_CHECKS = scan-sim:SCAN_INPUT=$(FINAL_ODB) \
	xprop:XPROP_NETLIST=$(FINAL_NETLIST) \
	clock-report:CLOCK_ODB=$(FINAL_ODB),CLOCK_SPEF_DIR=$(SIGNOFF_DIR)/parasitics \
	check-rules:RULES_ODB=$(FINAL_ODB) \
	check-vt:CHECK_ODB=$(FINAL_ODB) \
	check-floorplan:CHECK_ODB=$(FINAL_ODB) \
	check-scan-inputs:SCAN_NETLIST=$(FINAL_NETLIST) \
	hold-report:HOLD_ODB=$(FINAL_ODB)
project-checks:
	@failed=""; for entry in $(PROJECT_CHECKS); do \
		target=$${entry%%:*}; settings=$$(echo $${entry#*:} | tr , ' '); \
		echo "== $$target $$settings"; \
		$(MAKE) --no-print-directory $$target $$settings || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "project checks failed:$$failed"; exit 1; fi; \
	echo "project checks: all passed"

# synthesis
synth:
	$(ORFS) synth
	cp -p $(RESULTS)/1_2_yosys.v $(RESULTS)/1_synth.v
	$(MAKE) --no-print-directory units

$(RESULTS)/1_2_yosys.v:
	$(ORFS) synth

units: $(RESULTS)/1_2_yosys.v
	$(PYTHON) flow/synth/unit_cells.py $(RESULTS)/1_2_yosys.v \
		--liberty '$(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*VT_SS_nldm_*' \
		--liberty '$(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram*.lib' \
		--out $(REPORTS)/unit_cells.txt

# floorplan hooks and product rules
floorplan-inputs:
	@missing=""; for file in $(FLOORPLAN_FILES); do \
		test -f $$file || missing="$$missing $$file"; done; \
	if [ -n "$$missing" ]; then \
		echo "error: floorplan scripts missing:$$missing" >&2; exit 1; fi

# The rule set and the die size follow from the synthesized netlist.
rules: $(PRODUCT_RULES)

$(PRODUCT_RULES): $(RESULTS)/1_2_yosys.v $(wildcard scripts/product_rules.py)
	@test -f scripts/product_rules.py || \
		{ echo "error: scripts/product_rules.py is missing, so $@ cannot be written" >&2; exit 1; }
	$(PYTHON) scripts/product_rules.py --netlist $< --out $@ --make $(RULES_DIR)/floorplan.mk

# physical stages
floorplan: synth floorplan-inputs rules
	$(ORFS) floorplan

place: synth floorplan-inputs rules
	$(ORFS) place
	$(MAKE) --no-print-directory place-timing

cts: synth floorplan-inputs rules
	$(ORFS) cts

route: synth floorplan-inputs rules
	$(ORFS) grt
	$(ORFS) NUM_CORES=$(ROUTE_CORES) route

final: synth floorplan-inputs rules
	$(ORFS) grt
	$(ORFS) NUM_CORES=$(ROUTE_CORES) finish

gds: synth floorplan-inputs rules
	$(ORFS) grt
	$(ORFS) NUM_CORES=$(ROUTE_CORES) gds

# Rerun one stage from the saved database of the stage before.
redo-floorplan: floorplan-inputs rules
	$(ORFS) do-floorplan

redo-place: floorplan-inputs rules
	$(ORFS) do-place
	$(MAKE) --no-print-directory place-timing

redo-cts: floorplan-inputs rules
	$(ORFS) do-cts

redo-route: floorplan-inputs rules
	$(ORFS) do-grt
	$(ORFS) NUM_CORES=$(ROUTE_CORES) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# The ECO stage (flow/eco.tcl), the final report and the GDS, from the routed database
redo-final: floorplan-inputs rules
	$(ORFS) NUM_CORES=$(ROUTE_CORES) do-finish
	$(ORFS) NUM_CORES=$(ROUTE_CORES) gds

# Through global placement, then the design and its constraints are checked.
ci-flow: synth floorplan-inputs rules
	$(ORFS) 3_3_place_gp
	$(MAKE) --no-print-directory ci-check

ci-check:
	$(call SESSION,ci_check,flow/ci_check.tcl)

# reports
place-timing:
	$(call SESSION,place_timing,flow/place_timing.tcl)

# The placed design, and the starting utilization on the floorplan database.
FLOORPLAN_ODB ?= $(RESULTS)/2_floorplan.odb
check-floorplan:
	$(call SESSION,check_floorplan,scripts/check_floorplan.tcl)
	$(call SESSION,check_floorplan_start,scripts/check_floorplan.tcl) \
		CHECK_ODB=$(abspath $(FLOORPLAN_ODB)) CHECK_STAGE=floorplan

# The README's picture, from a database with its clock tree
PICTURE_ODB ?= $(RESULTS)/6_final.odb
PICTURE_PNG ?= runs/t2_demap_layout.png
picture:
	mkdir -p $(BUILD)
	PIC_ODB=$(PICTURE_ODB) PIC_DUMP=$(BUILD)/layout_boxes.txt $(OPENROAD) -no_init -exit scripts/layout_dump.tcl
	QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) scripts/layout_picture.py $(BUILD)/layout_boxes.txt $(PICTURE_PNG)

check-vt:
	$(call SESSION,check_vt_share,scripts/check_vt_share.tcl)

# The checker must fail on a database with a bank turned the wrong way, and
# on a floorplan database with a larger outline.
check-floorplan-bad:
	if $(call SESSION,check_floorplan_bad,scripts/check_floorplan.tcl) CHECK_BAD_INPUT=1; then \
		echo "error: the checker passed a bad floorplan" >&2; exit 1; fi; \
	grep -q "pins must face east" $(REPORTS)/check_floorplan_bad.txt || \
		{ echo "error: the checker did not report the turned bank" >&2; exit 1; }; \
	echo "the checker failed the turned bank, as it must"
	if $(call SESSION,check_floorplan_start_bad,scripts/check_floorplan.tcl) \
		CHECK_ODB=$(abspath $(FLOORPLAN_ODB)) CHECK_STAGE=floorplan CHECK_BAD_INPUT=1; then \
		echo "error: the checker passed a larger outline" >&2; exit 1; fi; \
	grep -q "^starting utilization .* is not 52%" $(REPORTS)/check_floorplan_start_bad.txt || \
		{ echo "error: the checker did not report the larger outline" >&2; exit 1; }; \
	echo "the checker failed the larger outline, as it must"

# The product rules on a routed database. The check must fail on a copy with
# one planted violation of each rule.
RULES_ODB ?= $(RESULTS)/6_final.odb
check-rules:
	$(OPENROAD) -python -exit scripts/check_product_rules.py --odb $(RULES_ODB) --rules $(PRODUCT_RULES)

check-rules-bad:
	$(OPENROAD) -python -exit scripts/check_product_rules.py --odb $(RULES_ODB) --rules $(PRODUCT_RULES) --plant \
		> $(BUILD)/check_rules_bad.txt 2>&1; status=$$?; cat $(BUILD)/check_rules_bad.txt; \
	if [ $$status -eq 0 ]; then \
		echo "error: the product rule check passed a database with planted violations" >&2; exit 1; fi; \
	if [ $$(grep -c "^planted [a-z]* violation: reported" $(BUILD)/check_rules_bad.txt) -ne 3 ] || \
		! grep -q "^PRODUCT RULES FAIL" $(BUILD)/check_rules_bad.txt; then \
		echo "error: the product rule check did not report each planted violation" >&2; exit 1; fi; \
	echo "the product rule check reported each planted violation and failed, as it must"

# Proof of the func-mode setup exception on the scan inputs (constraints):
# every scan input reaches only SI pins, whose flip-flops take SE from scan_en
# and ignore SI while it is low. make check-scan-inputs-cases runs the check
# on the cases in tests/cases/scan_inputs: the good one must pass, and each
# bad one must fail with the failure that it plants.
SCAN_NETLIST ?= $(RESULTS)/6_final.v
ASAP7_LIB = $(FLOW_HOME)/platforms/asap7/lib/NLDM
SCAN_LIBERTY = --liberty '$(ASAP7_LIB)/asap7sc7p5t_SEQ_*_SS_*.lib' --liberty '$(ASAP7_LIB)/asap7sc7p5t_INVBUF_*_SS_*.lib.gz'
SCAN_CASES = tests/cases/scan_inputs
check-scan-inputs:
	$(PYTHON) scripts/check_scan_inputs.py --netlist $(SCAN_NETLIST) $(SCAN_LIBERTY)

check-scan-inputs-cases:
	$(PYTHON) scripts/check_scan_inputs.py --netlist $(SCAN_CASES)/good.v $(SCAN_LIBERTY)
	set -e; mkdir -p $(BUILD); \
	for case in bad_d_pin:"reaches r2/D" bad_enable:"r0/SE is scan_en inverted" bad_cell:"next_state depends on SI"; do \
		name=$${case%%:*}; expect=$${case#*:}; \
		if $(PYTHON) scripts/check_scan_inputs.py --netlist $(SCAN_CASES)/$$name.v $(SCAN_LIBERTY) \
			--liberty $(SCAN_CASES)/bad_cell.lib > $(BUILD)/scan_inputs_$$name.txt 2>&1; then \
			cat $(BUILD)/scan_inputs_$$name.txt; echo "error: the scan-input check passed $$name" >&2; exit 1; fi; \
		cat $(BUILD)/scan_inputs_$$name.txt; \
		grep -q "^FAIL: .*$$expect" $(BUILD)/scan_inputs_$$name.txt && grep -q "^SCAN INPUTS FAIL" $(BUILD)/scan_inputs_$$name.txt || \
			{ echo "error: the scan-input check did not report '$$expect' on $$name" >&2; exit 1; }; \
	done; \
	echo "the scan-input check passed the good case and failed each bad case, as it must"

# Hold buffers by the pins they delay: make hold-report [HOLD_ODB=...]
HOLD_ODB ?= $(RESULTS)/6_final.odb
hold-report:
	mkdir -p $(REPORTS)
	$(OPENROAD) -python -exit scripts/hold_report.py --odb $(HOLD_ODB) \
		--out $(REPORTS)/hold_report_$(basename $(notdir $(HOLD_ODB))).txt

# The report must stop on a database without hold buffers.
HOLD_BAD_ODB ?= $(RESULTS)/3_place.odb
hold-report-bad:
	mkdir -p $(BUILD)
	if $(OPENROAD) -python -exit scripts/hold_report.py --odb $(HOLD_BAD_ODB) \
		> $(BUILD)/hold_report_bad.txt 2>&1; then \
		cat $(BUILD)/hold_report_bad.txt; echo "error: the hold report passed a placed database" >&2; exit 1; fi; \
	cat $(BUILD)/hold_report_bad.txt; \
	grep -q "^error: the database holds no hold buffer" $(BUILD)/hold_report_bad.txt || \
		{ echo "error: the hold report stopped for another reason" >&2; exit 1; }; \
	echo "the hold report stopped on a database without hold buffers, as it must"

# Markers of one detailed-route iteration by type, layer, place and net:
# make drc-markers [DRC_REPORT=...] [DRC_ODB=...]
DRC_REPORT ?= $(REPORTS)/5_route_drc.rpt-0.rpt
DRC_ODB ?= $(RESULTS)/5_1_grt.odb
drc-markers:
	mkdir -p $(REPORTS)
	$(OPENROAD) -python -exit scripts/drc_markers.py --odb $(DRC_ODB) --report $(DRC_REPORT) \
		--out $(REPORTS)/drc_markers_$(basename $(notdir $(DRC_REPORT))).txt

# The summary must stop on the same report with a marker planted outside the die.
drc-markers-bad:
	mkdir -p $(BUILD)
	cp $(DRC_REPORT) $(BUILD)/drc_markers_bad.rpt
	printf 'violation type: Short\n\tsrcs: net:VSS\n\tbbox = (-1.0000, -1.0000) - (-0.9000, -0.9000) on Layer M2\n' \
		>> $(BUILD)/drc_markers_bad.rpt
	if $(OPENROAD) -python -exit scripts/drc_markers.py --odb $(DRC_ODB) --report $(BUILD)/drc_markers_bad.rpt \
		> $(BUILD)/drc_markers_bad.txt 2>&1; then \
		cat $(BUILD)/drc_markers_bad.txt; echo "error: the marker summary passed a marker outside the die" >&2; exit 1; fi; \
	cat $(BUILD)/drc_markers_bad.txt; \
	grep -q "^error: 1 of [0-9]* markers lie outside the die" $(BUILD)/drc_markers_bad.txt || \
		{ echo "error: the marker summary stopped for another reason" >&2; exit 1; }; \
	echo "the marker summary stopped on a marker outside the die, as it must"

# Via-stack cases of the trunk rule (tests/cases/product_rules): a stack with
# every landing offset at its allowance must pass, and the same stack with its
# M4 landing one M5 pitch longer must fail on that landing.
ASAP7_LEF = $(FLOW_HOME)/platforms/asap7/lef
RULE_CASES = tests/cases/product_rules
RULE_CASE_CHECK = $(OPENROAD) -python -exit scripts/check_product_rules.py --rules $(RULE_CASES)/rules.tcl \
	--lef $(ASAP7_LEF)/asap7_tech_1x_201209.lef $(ASAP7_LEF)/asap7sc7p5t_28_R_1x_220121a.lef
check-rules-cases:
	mkdir -p $(BUILD)
	$(RULE_CASE_CHECK) --def $(RULE_CASES)/good.def > $(BUILD)/rule_case_good.txt 2>&1; status=$$?; \
	cat $(BUILD)/rule_case_good.txt; \
	if [ $$status -ne 0 ] || ! grep -q "^pass: 0 clock-trunk wires below M6 outside via stacks (1 trunk nets" \
		$(BUILD)/rule_case_good.txt || ! grep -q "^PRODUCT RULES PASS" $(BUILD)/rule_case_good.txt; then \
		echo "error: the product rule check did not pass the via stack at its allowance" >&2; exit 1; fi
	$(RULE_CASE_CHECK) --def $(RULE_CASES)/bad_long_landing.def > $(BUILD)/rule_case_bad.txt 2>&1; status=$$?; \
	cat $(BUILD)/rule_case_bad.txt; \
	if [ $$status -eq 0 ]; then \
		echo "error: the product rule check passed the via stack with the long landing" >&2; exit 1; fi; \
	if ! grep -q "^FAIL: 2 clock-trunk wires below M6 outside via stacks" $(BUILD)/rule_case_bad.txt || \
		! grep -qxF "    clk: M4 wire (1.185 0.423) (1.305 0.447)" $(BUILD)/rule_case_bad.txt || \
		! grep -q "^PRODUCT RULES FAIL" $(BUILD)/rule_case_bad.txt; then \
		echo "error: the product rule check did not report the long M4 landing" >&2; exit 1; fi
	$(RULE_CASE_CHECK) --def $(RULE_CASES)/unrouted.def > $(BUILD)/rule_case_unrouted.txt 2>&1; status=$$?; \
	cat $(BUILD)/rule_case_unrouted.txt; \
	if [ $$status -eq 0 ] || ! grep -qxF "    clk: not routed" $(BUILD)/rule_case_unrouted.txt; then \
		echo "error: the product rule check passed a trunk net without routing" >&2; exit 1; fi
	@echo "the product rule check passed the stack at its allowance and failed the long landing and the unrouted net, as it must"

# Four-state reset check of a gate-level netlist in Icarus. XPROP_NO_RST_N=1
# leaves rst_n high at power-up, against the reset rules, and must fail.
XPROP_NETLIST ?= $(RESULTS)/1_synth.v
.PHONY: xprop scan-sim
xprop:
	scripts/xprop_sim.sh $(XPROP_NETLIST) $(BUILD)/xprop$(if $(filter 1,$(XPROP_NO_RST_N)),_no_rst_n) \
		$(if $(filter 1,$(XPROP_NO_RST_N)),--no-power-up-rst-n)

# Shift through every scan chain of a placed or routed database, or of a
# netlist written from one. CUT_CHAIN=N leaves the SI pin of the first flop of
# chain N open and must fail.
SCAN_INPUT ?= $(RESULTS)/3_place.odb
SCAN_CHAINS ?= $(dir $(SCAN_INPUT))../reports/scan_chains.txt
scan-sim:
	scripts/scan_sim.sh $(SCAN_INPUT) $(BUILD)/scan_sim$(if $(CUT_CHAIN),_cut$(CUT_CHAIN)) \
		--chains $(SCAN_CHAINS) $(if $(CUT_CHAIN),--cut $(CUT_CHAIN))

# Insertion delay and skew of both clocks, one session a corner:
# make clock-report CLOCK_ODB=... [CLOCK_SPEF=...]
CLOCK_ODB ?= $(RESULTS)/4_cts.odb
CLOCK_SPEF ?=
CLOCK_CORNERS ?= slow fast
# CLOCK_SPEF_DIR names a folder with SS.spef and FF.spef, as sign-off writes.
CLOCK_SPEF_DIR ?=
clock-report:
	status=0; for corner in $(CLOCK_CORNERS); do \
		spef=$(if $(CLOCK_SPEF),$(abspath $(CLOCK_SPEF))); \
		$(if $(CLOCK_SPEF_DIR),spef=$(abspath $(CLOCK_SPEF_DIR))/$$([ $$corner = slow ] && echo SS || echo FF).spef;) \
		$(call SESSION,clock_report_$$corner,scripts/clock_report.tcl) CLOCK_CORNER=$$corner \
			CLOCK_ODB=$(abspath $(CLOCK_ODB)) $${spef:+CLOCK_SPEF=$$spef} \
			$(if $(CLOCK_BAD_INPUT),CLOCK_BAD_INPUT=$(CLOCK_BAD_INPUT)) || status=1; \
	done; exit $$status

# The report must fail with a chain of delay cells ahead of a bank's clock
# pin, and fail by its verdict, not by an error on the way.
CLOCK_BAD_CORNER ?= slow
clock-report-bad:
	rm -f $(REPORTS)/clock_report_$(CLOCK_BAD_CORNER).txt
	if $(MAKE) --no-print-directory clock-report CLOCK_CORNERS=$(CLOCK_BAD_CORNER) CLOCK_BAD_INPUT=1; then \
		echo "error: the clock report passed a delayed bank clock" >&2; exit 1; fi; \
	grep "^FAIL: " $(REPORTS)/clock_report_$(CLOCK_BAD_CORNER).txt || \
		{ echo "error: the clock report stopped without a verdict" >&2; exit 1; }; \
	echo "the clock report failed the delayed bank clock, as it must"

# Hand-off views of the final database for chip integration, each read back:
# make handoff [HANDOFF_ODB=...] [HANDOFF_DIR=...]. The GDS, netlist and SPEF
# beside the database are used, and its SDC must be there too, as a sign that
# the final stage ended. The hand-off constraints come from the project's SDC.
HANDOFF_ODB ?= $(RESULTS)/6_final.odb
HANDOFF_DIR ?= $(PROJECT)/build/handoff
HANDOFF_THREADS ?= 4
HANDOFF_FROM = $(abspath $(dir $(HANDOFF_ODB)))
HANDOFF_OUT = $(abspath $(HANDOFF_DIR))
HANDOFF_WORK = $(HANDOFF_OUT)/work
HANDOFF_SETTINGS = HANDOFF_ODB=$(abspath $(HANDOFF_ODB)) HANDOFF_SPEF=$(HANDOFF_FROM)/6_final.spef \
	HANDOFF_DIR=$(HANDOFF_OUT) HANDOFF_WORK=$(HANDOFF_WORK) LOG_DIR=$(HANDOFF_WORK) NUM_CORES=$(HANDOFF_THREADS)
HANDOFF_KEEP = > $(HANDOFF_WORK)/$(1).txt 2>&1; status=$$?; cat $(HANDOFF_WORK)/$(1).txt; \
	if [ $$status -ne 0 ]; then echo "error: hand-off step $(1) failed" >&2; exit 1; fi
HANDOFF_LEF_CHECK = $(PYTHON) scripts/handoff/check_lef.py --rules $(PRODUCT_RULES)
HANDOFF_CASES = tests/cases/handoff
.PHONY: handoff handoff-lef-cases handoff-model-cases
handoff: handoff-lef-cases handoff-model-cases
	@for file in $(HANDOFF_ODB) $(addprefix $(HANDOFF_FROM)/6_final.,gds v sdc spef) $(PRODUCT_RULES); do \
		test -f $$file || { echo "error: $$file is missing, so no hand-off view is written" >&2; exit 1; }; done
	mkdir -p $(HANDOFF_WORK)
	rm -f $(HANDOFF_OUT)/t2_demap* $(HANDOFF_WORK)/*
	cp $(HANDOFF_FROM)/6_final.gds $(HANDOFF_OUT)/t2_demap.gds
	$(PYTHON_EXE) scripts/handoff/check_gds.py --gds $(HANDOFF_OUT)/t2_demap.gds \
		--note $(HANDOFF_OUT)/t2_demap_gds_empty_cells.txt $(call HANDOFF_KEEP,readback_gds)
	for corner in SS FF; do cp $(HANDOFF_FROM)/6_final.spef $(HANDOFF_OUT)/t2_demap_$$corner.spef || exit 1; done
	$(call SESSION,handoff_views,scripts/handoff/views.tcl) $(HANDOFF_SETTINGS)
	cmp $(HANDOFF_OUT)/t2_demap.v $(HANDOFF_FROM)/6_final.v
	$(OPENROAD) -threads $(HANDOFF_THREADS) -python -exit scripts/handoff/write_lef.py --odb $(HANDOFF_ODB) \
		--rules $(PRODUCT_RULES) --out $(HANDOFF_OUT)/t2_demap.lef
	$(HANDOFF_LEF_CHECK) --lef $(HANDOFF_OUT)/t2_demap.lef --order doc/integration.rst $(call HANDOFF_KEEP,check_lef)
	for mode in func shift; do \
		$(call SESSION,handoff_sdc_$$mode,scripts/handoff/sdc.tcl) $(HANDOFF_SETTINGS) HANDOFF_MODE=$$mode || exit 1; \
	done
	for corner in slow fast; do \
		library=t2_demap_$$([ $$corner = slow ] && echo SS || echo FF); \
		$(call SESSION,handoff_model_$$corner,scripts/handoff/model.tcl) $(HANDOFF_SETTINGS) HANDOFF_CORNER=$$corner || exit 1; \
		HANDOFF_DIR=$(HANDOFF_OUT) HANDOFF_WORK=$(HANDOFF_WORK) HANDOFF_LIBRARY=$$library \
			sta -no_splash -exit $(PROJECT)/scripts/handoff/model_check.tcl > $(HANDOFF_WORK)/model_check_$$library.log 2>&1 || \
			{ cat $(HANDOFF_WORK)/model_check_$$library.log; exit 1; }; \
		$(PYTHON) $(PROJECT)/scripts/handoff/compare.py --name $$library --block $(HANDOFF_WORK)/block_$$library.txt \
			--model $(HANDOFF_WORK)/model_$$library.txt $(call HANDOFF_KEEP,compare_$$library); \
	done
	for view in lef netlist netlist_pg sdc_func sdc_shift; do \
		$(call SESSION,handoff_readback_$$view,scripts/handoff/readback.tcl) $(HANDOFF_SETTINGS) \
			HANDOFF_READBACK=$$view || exit 1; \
	done
	@echo "handoff: every view written to $(HANDOFF_OUT) and read back"
	@ls -l $(HANDOFF_OUT)

# The LEF check must pass the good case and fail the planted one on each of
# its three counts.
handoff-lef-cases:
	mkdir -p $(HANDOFF_OUT)/cases
	$(HANDOFF_LEF_CHECK) --lef $(HANDOFF_CASES)/good.lef --order $(HANDOFF_CASES)/pin_order.rst
	if $(HANDOFF_LEF_CHECK) --lef $(HANDOFF_CASES)/bad.lef --order $(HANDOFF_CASES)/pin_order.rst \
		> $(HANDOFF_OUT)/cases/lef_bad.txt 2>&1; then \
		cat $(HANDOFF_OUT)/cases/lef_bad.txt; echo "error: the LEF check passed the planted LEF" >&2; exit 1; fi; \
	cat $(HANDOFF_OUT)/cases/lef_bad.txt; \
	for expect in "position 2: LEF cmd_data\[1\]" "VSS: shapes on M8" "M5 RECT .* reserved track at x 0.204" \
		"M6 RECT .* reserved track at y 0.592" "^LEF CHECK FAIL"; do \
		grep -q "$$expect" $(HANDOFF_OUT)/cases/lef_bad.txt || \
			{ echo "error: the LEF check did not report '$$expect'" >&2; exit 1; }; \
	done; \
	echo "the LEF check passed the good case and failed the planted one on pin order, supply layer and both reserved tracks, as it must"

# The model comparison must pass terms at its tolerances and fail a setup
# term 3 ps off, a clock-to-output 3 ps early, a combinational delay 31 ps
# late, a capacitance 0.02 fF off and a term that the model lacks.
HANDOFF_COMPARE = $(PYTHON) scripts/handoff/compare.py --block $(HANDOFF_CASES)/terms_block.txt
handoff-model-cases:
	mkdir -p $(HANDOFF_OUT)/cases
	$(HANDOFF_COMPARE) --name good_case --model $(HANDOFF_CASES)/terms_model_good.txt
	if $(HANDOFF_COMPARE) --name bad_case --model $(HANDOFF_CASES)/terms_model_bad.txt \
		> $(HANDOFF_OUT)/cases/model_bad.txt 2>&1; then \
		cat $(HANDOFF_OUT)/cases/model_bad.txt; echo "error: the model comparison passed the planted terms" >&2; exit 1; fi; \
	cat $(HANDOFF_OUT)/cases/model_bad.txt; \
	grep -q "^MODEL CHECK FAIL: 5 terms" $(HANDOFF_OUT)/cases/model_bad.txt || \
		{ echo "error: the model comparison did not report the five planted terms" >&2; exit 1; }; \
	echo "the model comparison passed the good terms and failed the five planted ones, as it must"

signoff-early:
	signoff run signoff/t2_demap.toml --early $(or $(EARLY_INPUT),$(RESULTS)/3_place.odb) \
		--out $(PROJECT)/build/signoff-early

runtimes:
	$(PYTHON) $(FLOW_HOME)/util/genElapsedTime.py -d $(LOGS) | tee $(REPORTS)/runtimes.txt

clean-place:
	$(ORFS) clean_place

clean:
	rm -rf $(BUILD)/results $(BUILD)/logs $(BUILD)/reports $(BUILD)/objects
