# Build the dse block with OpenROAD-flow-scripts

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
WORK_HOME ?= build/dse
FLOW_VARIANT ?= base
DESIGN_CONFIG := $(CURDIR)/flow/config.mk
OPENROAD ?= openroad

RESULTS := $(WORK_HOME)/results/ihp-sg13g2/dse/$(FLOW_VARIANT)
ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(DESIGN_CONFIG) WORK_HOME=$(WORK_HOME) \
	FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(NUM_CORES)

.PHONY: all synth floorplan place place-detail cts route final views
all: final

# Flow stages
synth:
	$(ORFS) synth

floorplan:
	$(ORFS) floorplan

place:
	$(ORFS) 3_3_place_gp

# Resizing and detailed placement, for timing at the placement stage
place-detail:
	$(ORFS) place

cts:
	$(ORFS) cts

# The stock route target wants 5_1_grt.sdc, for which this ORFS has no rule.
# The do- rules run each stage from the saved database before it, whatever
# the files' dates (a fresh checkout makes every source look newer).
route:
	$(ORFS) do-5_1_grt do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

.PHONY: global-route detail-route
global-route:
	$(ORFS) do-5_1_grt

detail-route:
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

final:
	$(ORFS) do-finish do-gds

# Repair load, slew and timing on the extracted routed database, then
# finish again, in up to two rounds. A second round reads the wires that the
# first one routed, since new nets have no parasitics until they are
# extracted. It stops after the first round that changes no cell. The
# database before the repair stays as 5_route_pre_eco.odb.
ECO_LOGS := $(WORK_HOME)/logs/ihp-sg13g2/dse/$(FLOW_VARIANT)
.PHONY: eco
eco:
	cp $(RESULTS)/5_route.odb $(RESULTS)/5_route_pre_eco.odb
	for round in 1 2; do \
		$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract_$$round || exit 1; \
		grep -q FLW-0974 $(ECO_LOGS)/5_4_eco_extract_$$round.log || exit 1; \
		ECO_ROUND=$$round $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_repair.tcl RUN_LOG_NAME_STEM=5_4_eco_$$round || exit 1; \
		grep -q FLW-0973 $(ECO_LOGS)/5_4_eco_$$round.log || exit 1; \
		$(ORFS) do-finish do-gds || exit 1; \
		if grep -q "FLW-0980.* changed 0 cells" $(ECO_LOGS)/5_4_eco_$$round.log; then break; fi; \
	done

# Upsize the leaf buffer of each SRAM clock pin whose slew is over 90% of its
# limit at the slow corner's extracted parasitics, then finish again. The
# database before stays as 5_route_pre_clock_slew.odb. Not part of make
# signoff's build: it ran in the build of commit 9334d60 (run 30), before
# each SRAM clock pin got a buffer of its own at the clock tree stage.
.PHONY: clock-slew
clock-slew:
	cp $(RESULTS)/5_route.odb $(RESULTS)/5_route_pre_clock_slew.odb
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_clock_slew_extract
	grep -q FLW-0974 $(ECO_LOGS)/5_4_clock_slew_extract.log
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/clock_slew.tcl RUN_LOG_NAME_STEM=5_4_clock_slew
	grep -q FLW-0929 $(ECO_LOGS)/5_4_clock_slew.log
	$(ORFS) do-finish do-gds

# Lift the clock gates that CLOCK_LIFT_GATES names one level up the routed
# tree, then finish again. The database before stays as
# 5_route_pre_clock_lift.odb.
.PHONY: clock-lift
clock-lift:
	cp $(RESULTS)/5_route.odb $(RESULTS)/5_route_pre_clock_lift.odb
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/clock_lift.tcl RUN_LOG_NAME_STEM=5_4_clock_lift
	grep -q FLW-0997 $(ECO_LOGS)/5_4_clock_lift.log
	$(ORFS) do-finish do-gds

# Hand-off views of one revision, from its results folder
VIEW_RESULTS ?= $(RESULTS)
VIEW_OUT ?= build/views/a
VIEW_THREADS ?= 4
VIEW_DB = $(VIEW_RESULTS)/6_final.odb
VIEW_SDC = constraints/dse_func.sdc
VIEW_CORNERS = slow typ fast
VIEW_SPEFS = $(foreach corner,$(VIEW_CORNERS),$(VIEW_OUT)/dse_$(corner).spef)
VIEW_CONSTRAINTS = constraints/dse_func.sdc constraints/dse_shift.sdc \
	constraints/dse_common.tcl constraints/dse_ports.tcl constraints/dse_scan.tcl
VIEW_RUN = VIEW_RESULTS=$(VIEW_RESULTS) VIEW_OUT=$(VIEW_OUT) VIEW_SDC=$(VIEW_SDC) \
	$(ORFS) NUM_CORES=$(VIEW_THREADS) LOG_DIR=$(VIEW_OUT)/logs run RUN_SCRIPT=$(CURDIR)/flow/views.tcl

# Reroute the nets under the kit's DRC markers of a sign-off run, then
# finish again. The database before stays as 5_route_pre_drc_fix.odb.
DRC_SIGNOFF ?= build/signoff/dse
.PHONY: drc-fix
drc-fix:
	python3 scripts/drc_marker_nets.py $(RESULTS)/6_final.def $(wildcard $(DRC_SIGNOFF)/drc/*.lyrdb) > $(RESULTS)/drc_fix_nets.txt
	cp $(RESULTS)/5_route.odb $(RESULTS)/5_route_pre_drc_fix.odb
	DRC_FIX_NETS=$(CURDIR)/$(RESULTS)/drc_fix_nets.txt $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/drc_fix.tcl RUN_LOG_NAME_STEM=5_6_drc_fix
	grep -q FLW-0988 $(WORK_HOME)/logs/ihp-sg13g2/dse/$(FLOW_VARIANT)/5_6_drc_fix.log
	$(ORFS) do-finish do-gds

views: $(VIEW_OUT)/dse.gds $(VIEW_OUT)/dse.lef $(VIEW_OUT)/dse.v $(VIEW_OUT)/dse_power.v $(VIEW_SPEFS) \
	$(foreach corner,$(VIEW_CORNERS),$(VIEW_OUT)/dse_$(corner).lib) \
	$(addprefix $(VIEW_OUT)/,$(VIEW_CONSTRAINTS))

$(VIEW_OUT)/dse.gds: $(VIEW_RESULTS)/6_final.gds
	mkdir -p $(VIEW_OUT)
	cp $< $@

$(VIEW_OUT)/dse.lef: $(VIEW_DB) flow/views.tcl
	VIEW_STEP=lef $(VIEW_RUN) RUN_LOG_NAME_STEM=lef

$(VIEW_OUT)/dse.v $(VIEW_OUT)/dse_power.v &: $(VIEW_DB) flow/views.tcl
	VIEW_STEP=netlist $(VIEW_RUN) RUN_LOG_NAME_STEM=netlist

# Extract once and scale to each corner
$(VIEW_SPEFS) &: $(VIEW_DB) flow/views.tcl
	VIEW_STEP=parasitics $(VIEW_RUN) RUN_LOG_NAME_STEM=parasitics

# Write each timing model in a session of its own, because with several
# corners loaded the fast model takes the slow corner's clock-to-output
$(VIEW_OUT)/dse_%.lib: $(VIEW_OUT)/dse_%.spef $(VIEW_DB) $(VIEW_SDC) flow/views.tcl
	VIEW_STEP=timing VIEW_CORNER=$* $(VIEW_RUN) RUN_LOG_NAME_STEM=timing_$*

# Clock insertion and clock-to-output of the timing models, as tabled in the
# integration notes
.PHONY: view-figures
view-figures:
	python3 scripts/view_figures.py $(VIEW_OUT)

$(addprefix $(VIEW_OUT)/,$(VIEW_CONSTRAINTS)): $(VIEW_OUT)/%: %
	mkdir -p $(dir $@)
	cp $< $@

# Revision B's RTL, bench and vectors, patched into a copy
REVB_SRC ?= build/revb/src
.PHONY: revb-sources
revb-sources:
	bash eco/sources.sh $(REVB_SRC)

# Revision B: synthesize its RTL, take the difference against revision A's
# finished database, apply it there as a functional ECO, and finish. The
# repair at extracted parasitics of revision A's last stage follows, since
# the patch's gates come at the smallest drive (run 25: -0.460 ns into a
# lane's result registers before it). It holds the clock tree and every
# cell that it leaves unchanged in place, and swaps no pins.
REVB_RESULTS := $(WORK_HOME)/results/ihp-sg13g2/dse/revb
REVB_WORK := $(WORK_HOME)/revb-eco
SLOW_LIBERTY := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
DUMP_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef $(SRAM_LEF)
ECO_LOG := $(WORK_HOME)/logs/ihp-sg13g2/dse/revb

.PHONY: eco-b eco-b-apply
eco-b: revb-sources
	$(ORFS) FLOW_VARIANT=revb VERILOG_FILES="$$(ls $(CURDIR)/$(REVB_SRC)/rtl/*.sv | tr '\n' ' ')" synth
	$(MAKE) --no-print-directory eco-b-apply
	ECO_FREEZE_CLOCK=1 ECO_HOLD_PLACED=1 ECO_SETUP_MARGIN=0.3 $(MAKE) --no-print-directory eco FLOW_VARIANT=revb

# The ECO from revision B's synthesized netlist on: difference, patch, finish
eco-b-apply:
	mkdir -p $(REVB_WORK) $(REVB_RESULTS)
	DUMP_DB=$(RESULTS)/6_final.odb DUMP_FILE=$(REVB_WORK)/revision_a.tsv $(OPENROAD) -exit -no_splash eco/dump_netlist.tcl
	DUMP_LEFS="$(DUMP_LEFS)" DUMP_VERILOG=$(REVB_RESULTS)/1_2_yosys.v DUMP_TOP=dse DUMP_FILE=$(REVB_WORK)/revision_b.tsv \
		$(OPENROAD) -exit -no_splash eco/dump_netlist.tcl
	python3 eco/netlist_diff.py $(REVB_WORK)/revision_a.tsv $(REVB_WORK)/revision_b.tsv $(SLOW_LIBERTY) $(REVB_WORK)/patch.json \
		> $(REVB_WORK)/netlist_diff.log 2>&1 || { cat $(REVB_WORK)/netlist_diff.log; exit 1; }
	cat $(REVB_WORK)/netlist_diff.log
	cp $(RESULTS)/5_route.sdc $(REVB_RESULTS)/5_route.sdc
	ECO_START_DB=$(CURDIR)/$(RESULTS)/6_final.odb ECO_PATCH=$(CURDIR)/$(REVB_WORK)/patch.json ECO_OUT_DB=$(CURDIR)/$(REVB_RESULTS)/5_route.odb \
		$(ORFS) FLOW_VARIANT=revb run RUN_SCRIPT=$(CURDIR)/eco/apply_patch.tcl RUN_LOG_NAME_STEM=5_5_eco_b
	grep -q FLW-0940 $(ECO_LOG)/5_5_eco_b.log
	ECO_OUT_DB=$(CURDIR)/$(REVB_RESULTS)/5_route.odb \
		$(ORFS) FLOW_VARIANT=revb run RUN_SCRIPT=$(CURDIR)/eco/patch_antennas.tcl RUN_LOG_NAME_STEM=5_5_eco_b_antennas
	grep -q FLW-0973 $(ECO_LOG)/5_5_eco_b_antennas.log
	$(ORFS) FLOW_VARIANT=revb do-finish do-gds

# Take the difference again under two string hash seeds, from the dumps of
# the last eco-b-apply. Python orders a set of strings by a hash that changes
# with every run, so a patch that follows that order does not repeat.
.PHONY: eco-b-repeat
eco-b-repeat:
	mkdir -p $(REVB_WORK)/repeat_1 $(REVB_WORK)/repeat_2
	PYTHONHASHSEED=1 python3 eco/netlist_diff.py $(REVB_WORK)/revision_a.tsv $(REVB_WORK)/revision_b.tsv $(SLOW_LIBERTY) \
		$(REVB_WORK)/repeat_1/patch.json > $(REVB_WORK)/repeat_1/netlist_diff.log 2>&1 & first=$$!; \
	PYTHONHASHSEED=2 python3 eco/netlist_diff.py $(REVB_WORK)/revision_a.tsv $(REVB_WORK)/revision_b.tsv $(SLOW_LIBERTY) \
		$(REVB_WORK)/repeat_2/patch.json > $(REVB_WORK)/repeat_2/netlist_diff.log 2>&1; second=$$?; \
	wait $$first && [ $$second = 0 ]
	@if ! cmp $(REVB_WORK)/repeat_1/patch.json $(REVB_WORK)/repeat_2/patch.json; then \
		diff $(REVB_WORK)/repeat_1/patch.json $(REVB_WORK)/repeat_2/patch.json | head -20; \
		echo "eco-b-repeat: the patch changes with the hash seed"; exit 1; fi
	@echo "eco-b-repeat: the patch is the same under both hash seeds"

# Rerun a stage and everything after it from the saved database before it
.PHONY: redo-synth redo-floorplan redo-place redo-cts redo-route redo-final
redo-synth redo-floorplan redo-cts redo-route:
	$(ORFS) clean_$(subst redo-,,$@)
	$(MAKE) $(subst redo-,,$@)

redo-place:
	$(ORFS) clean_place
	$(MAKE) place

redo-final:
	$(ORFS) clean_finish
	$(MAKE) final

# Floorplan and scan targets
PLACED_DB ?= $(RESULTS)/3_3_place_gp.odb
CHECK_DIR := build/flow-check
CHECK_FLOORPLAN = CHECK_CONFIG=$(DESIGN_CONFIG) $(OPENROAD) -threads $(NUM_CORES) -exit -no_splash scripts/check_floorplan.tcl

.PHONY: check-floorplan check-floorplan-fault
check-floorplan:
	CHECK_DB=$(PLACED_DB) $(CHECK_FLOORPLAN)

# Show that the check fails on a copy of the database with a bank moved
check-floorplan-fault:
	mkdir -p $(CHECK_DIR)
	CHECK_DB=$(PLACED_DB) FAULT_DB=$(CHECK_DIR)/moved_bank.odb $(OPENROAD) -exit -no_splash tests/cases/floorplan_fault.tcl
	@if CHECK_DB=$(CHECK_DIR)/moved_bank.odb $(CHECK_FLOORPLAN) > $(CHECK_DIR)/fault.log 2>&1; then \
		echo "check-floorplan-fault: the check passed a moved bank"; exit 1; fi
	@grep "FAIL  lane 0 bank pairs are 20 um apart" $(CHECK_DIR)/fault.log
	@echo "check-floorplan-fault: the check failed on the moved bank, as it must"

# Checks
.PHONY: ci signoff bench xcheck model-test
ci:
	bash scripts/ci.sh

# Rebuild to GDS, then run the sign-off command and the own checks (hours)
signoff:
	bash scripts/signoff.sh

bench:
	bash tb/run_bench.sh

xcheck:
	bash scripts/run_xcheck.sh
	bash tests/xcheck/fault.sh

# The register map at 32 taps, which no bench of the sign-off command may
# build, since its benches take the top's parameters as they are
.PHONY: taps32
taps32:
	bash scripts/run_taps32.sh
	bash tests/extra/taps32_fault.sh

model-test:
	python3 model/test_model.py

# Layout picture of the placed design for the run records
PICTURE ?= runs/placed.png
SRAM_LEF := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
PLATFORM_LEFS := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef,$(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
.PHONY: picture
picture:
	mkdir -p $(CHECK_DIR)
	printf 'read_db %s\nwrite_def %s\n' $(PLACED_DB) $(CHECK_DIR)/placed.def > $(CHECK_DIR)/write_def.tcl
	$(OPENROAD) -exit -no_splash $(CHECK_DIR)/write_def.tcl
	klayout -b -r scripts/layout_picture.py -rd def_file=$(CHECK_DIR)/placed.def -rd design=dse \
		-rd lefs=$(PLATFORM_LEFS),$(SRAM_LEF) -rd png=$(PICTURE) -rd width=1200

# Clock tree and utilization reports
REPORT_DIR := build/clock-s2
REPORT_THREADS ?= 2
CLOCK_DB ?= $(RESULTS)/6_final.odb
CLOCK_FAULT_SOURCE ?= $(RESULTS)/4_cts.odb
FLOORPLAN_DB ?= $(RESULTS)/2_floorplan.odb
FINAL_DB ?= $(RESULTS)/6_final.odb
CLOCK_REPORT = OPENROAD=$(OPENROAD) CLOCK_THREADS=$(REPORT_THREADS) $(OPENROAD) -threads $(REPORT_THREADS) -exit -no_splash scripts/clock_report.tcl
UTILIZATION = $(OPENROAD) -threads $(REPORT_THREADS) -exit -no_splash scripts/utilization.tcl

.PHONY: clock-report clock-report-fault utilization utilization-fault
clock-report:
	CLOCK_DB=$(CLOCK_DB) $(CLOCK_REPORT)

# Show that the report fails on a copy with one SRAM clock pin on its capture leaf
clock-report-fault:
	mkdir -p $(REPORT_DIR)
	CLOCK_DB=$(CLOCK_FAULT_SOURCE) FAULT_DB=$(REPORT_DIR)/sram_on_leaf.odb $(OPENROAD) -threads $(REPORT_THREADS) -exit -no_splash tests/clock/sram_clock_fault.tcl
	@if CLOCK_DB=$(REPORT_DIR)/sram_on_leaf.odb $(CLOCK_REPORT) > $(REPORT_DIR)/clock_fault.log 2>&1; then \
		echo "clock-report-fault: the report passed an SRAM on its capture leaf"; exit 1; fi
	@grep -E "^FAIL  .*buffer_ctrl0.*cur_bank0.* clock lead" $(REPORT_DIR)/clock_fault.log
	@if grep "^FAIL" $(REPORT_DIR)/clock_fault.log | grep -vE "buffer_ctrl0.*cur_bank0.* clock lead"; then \
		echo "clock-report-fault: the report failed on more than the moved SRAM"; exit 1; fi
	@echo "clock-report-fault: the report failed on the moved SRAM, as it must"

# Judge the floorplan database and report the final one
utilization:
	@status=0; \
	UTIL_DB=$(FLOORPLAN_DB) UTIL_STAGE=floorplan $(UTILIZATION) || status=1; \
	UTIL_DB=$(FINAL_DB) UTIL_STAGE=later $(UTILIZATION) || status=1; \
	exit $$status

# Show that the check fails on a copy of the floorplan with a narrower core
utilization-fault:
	mkdir -p $(REPORT_DIR)
	UTIL_DB=$(FLOORPLAN_DB) FAULT_DB=$(REPORT_DIR)/narrow_core.odb $(OPENROAD) -threads $(REPORT_THREADS) -exit -no_splash tests/clock/utilization_fault.tcl
	@if UTIL_DB=$(REPORT_DIR)/narrow_core.odb UTIL_STAGE=floorplan $(UTILIZATION) > $(REPORT_DIR)/utilization_fault.log 2>&1; then \
		echo "utilization-fault: the check passed a narrow core"; exit 1; fi
	@grep "^FAIL  utilization" $(REPORT_DIR)/utilization_fault.log
	@echo "utilization-fault: the check failed on the narrow core, as it must"

# Strict antenna check of a finished GDS (scripts/antenna_strict.sh): the
# kit's deck, but a diode or driver protects a metal only where that metal
# or one below it joins it to the gate. It reads the metal and gates inside
# the SRAMs, which check_antennas does not.
ANTENNA_GDS ?= $(RESULTS)/6_final.gds
ANTENNA_DIR ?= build/antenna/$(FLOW_VARIANT)
ANTENNA_THREADS ?= 4
.PHONY: antenna antenna-fault antenna-unit
antenna:
	ANTENNA_THREADS=$(ANTENNA_THREADS) bash scripts/antenna_strict.sh $(ANTENNA_GDS) dse $(ANTENNA_DIR)

# Show that the check fails on a copy of the GDS without its antenna diodes
antenna-fault:
	mkdir -p build/antenna/fault
	python3 tests/antenna/strip_diodes.py $(ANTENNA_GDS) build/antenna/fault/no_diodes.gds
	@if ANTENNA_THREADS=$(ANTENNA_THREADS) bash scripts/antenna_strict.sh build/antenna/fault/no_diodes.gds dse build/antenna/fault \
		> build/antenna/fault/check.log 2>&1; then \
		echo "antenna-fault: the check passed the GDS without diodes"; exit 1; fi
	@grep -E "^FAIL  antenna: gate at .* over 220" build/antenna/fault/check.log | head -5
	@grep -E "^FAIL  antenna: [0-9]+ failing" build/antenna/fault/check.log
	@echo "antenna-fault: the check failed the GDS without diodes, as it must"

# The check on five small cases, in seconds
antenna-unit:
	bash tests/antenna/run.sh

# Scan shift simulation of the laid-out netlist
DB ?= $(RESULTS)/6_final.odb

.PHONY: scan-shift scan-shift-fault
scan-shift:
	bash scripts/scan_shift.sh $(DB)

# Show that the run fails on a copy with two chains broken
scan-shift-fault:
	bash scripts/scan_shift.sh --fault $(DB)

# Integration notes against the final database
INTEGRATION_DB ?= $(RESULTS)/6_final.odb
INTEGRATION_DIR ?= build/integration
CHECK_INTEGRATION = CHECK_DB=$(INTEGRATION_DB) $(OPENROAD) -threads 4 -exit -no_splash scripts/check_integration.tcl

.PHONY: check-integration check-integration-fault
check-integration:
	CHECK_DOC=doc/integration.rst $(CHECK_INTEGRATION)

# Show that the check fails on a copy of the notes with two east pins swapped
check-integration-fault:
	mkdir -p $(INTEGRATION_DIR)
	python3 tests/integration/swap_pins.py doc/integration.rst $(INTEGRATION_DIR)/swapped.rst
	@if CHECK_DOC=$(INTEGRATION_DIR)/swapped.rst $(CHECK_INTEGRATION) > $(INTEGRATION_DIR)/fault.log 2>&1; then \
		echo "check-integration-fault: the check passed the swapped pins"; exit 1; fi
	@grep -F "FAIL  East 1 (ref0_ready): ref0_ready is at 1219.26 um" $(INTEGRATION_DIR)/fault.log
	@grep -F "FAIL  East 2 (ref0_valid): ref0_valid is at 1221.78 um" $(INTEGRATION_DIR)/fault.log
	@grep -F "FAIL  east edge: pin 1 is ref0_ready in the table and ref0_valid in the database" $(INTEGRATION_DIR)/fault.log
	@if grep "^  FAIL" $(INTEGRATION_DIR)/fault.log | grep -v "ref0_"; then \
		echo "check-integration-fault: the check failed on more than the swapped pins"; exit 1; fi
	@echo "check-integration-fault: the check failed on the swapped pins, as it must"

# Power grid of revision B against revision A
GRID_DB_A ?= $(RESULTS)/6_final.odb
GRID_DB_B ?= $(REVB_RESULTS)/6_final.odb
GRID_DIR ?= build/grid-frozen
CHECK_GRID_FROZEN = $(OPENROAD) -exit -no_splash scripts/check_grid_frozen.tcl

.PHONY: grid-frozen grid-frozen-fault
grid-frozen:
	GRID_DB_A=$(GRID_DB_A) GRID_DB_B=$(GRID_DB_B) $(CHECK_GRID_FROZEN)

# Show that the check fails on a copy of revision A with one Metal5 strap moved
grid-frozen-fault:
	mkdir -p $(GRID_DIR)
	GRID_DB=$(GRID_DB_A) FAULT_DB=$(GRID_DIR)/moved_strap.odb $(OPENROAD) -exit -no_splash tests/grid/strap_fault.tcl
	@if GRID_DB_A=$(GRID_DB_A) GRID_DB_B=$(GRID_DIR)/moved_strap.odb $(CHECK_GRID_FROZEN) > $(GRID_DIR)/fault.log 2>&1; then \
		echo "grid-frozen-fault: the check passed a moved strap"; exit 1; fi
	@grep -E "^  differs \(only in A\): VDD Metal5 wire, .*STRIPE$$" $(GRID_DIR)/fault.log
	@grep -E "^  differs \(only in B\): VDD Metal5 wire, .*STRIPE$$" $(GRID_DIR)/fault.log
	@grep -F "FAIL  supply wires and vias on Metal1 to Metal5 are identical in both revisions (2 differences over" $(GRID_DIR)/fault.log
	@if grep "^FAIL" $(GRID_DIR)/fault.log | grep -v "(2 differences over"; then \
		echo "grid-frozen-fault: the check failed on more than the moved strap"; exit 1; fi
	@echo "grid-frozen-fault: the check failed on the moved strap, as it must"

# Power of a sign-off run by class and unit, with the clock tree levels
# taken from its database
POWER_SIGNOFF ?= build/signoff/dse
POWER_DB ?= $(RESULTS)/6_final.odb
POWER_DIR ?= build/power/$(notdir $(POWER_SIGNOFF))
POWER_LABEL ?= $(notdir $(POWER_SIGNOFF))
POWER_DUMP = $(POWER_DIR)/clock_tree.tsv $(POWER_DIR)/loads.tsv

.PHONY: power-table power-table-fault
power-table:
	mkdir -p $(POWER_DIR)
	DUMP_DB=$(POWER_DB) DUMP_CLOCKS=$(POWER_DIR)/clock_tree.tsv DUMP_LOADS=$(POWER_DIR)/loads.tsv \
		$(OPENROAD) -exit -no_splash scripts/clock_tree_dump.tcl
	python3 scripts/power_table.py --revision "$(POWER_LABEL)" $(POWER_SIGNOFF) $(POWER_DUMP) --out $(POWER_DIR)/power.rst
	@cat $(POWER_DIR)/power.rst

# Show that the table fails on a copy of the power table with one row cut
# short, and on a copy of the clock tree dump with its first clock gate taken
# out, using the dump that power-table wrote
power-table-fault:
	mkdir -p $(POWER_DIR)/fault/power
	cp $(POWER_SIGNOFF)/report.json $(POWER_DIR)/fault/report.json
	awk -F'\t' -v OFS='\t' 'NR == 1000 { NF = 5 } { print }' $(POWER_SIGNOFF)/power/instances.tsv > $(POWER_DIR)/fault/power/instances.tsv
	@if python3 scripts/power_table.py --revision fault $(POWER_DIR)/fault $(POWER_DUMP) > $(POWER_DIR)/fault.log 2>&1; then \
		echo "power-table-fault: the table passed a cut row"; exit 1; fi
	@grep -F "instances.tsv:1000: 5 fields, expected 6" $(POWER_DIR)/fault.log
	@echo "power-table-fault: the table failed on the cut row, as it must"
	awk -F'\t' '$$4 == "gate" && !cut { cut = $$1; next } { print } END { exit !cut }' \
		$(POWER_DIR)/clock_tree.tsv > $(POWER_DIR)/fault/clock_tree.tsv
	@if python3 scripts/power_table.py --revision fault $(POWER_SIGNOFF) $(POWER_DIR)/fault/clock_tree.tsv $(POWER_DIR)/loads.tsv \
		> $(POWER_DIR)/fault-gate.log 2>&1; then \
		echo "power-table-fault: the table passed a clock tree without one of its gates"; exit 1; fi
	@grep -F "is not on the clock tree" $(POWER_DIR)/fault-gate.log
	@echo "power-table-fault: the table failed on the missing gate, as it must"
