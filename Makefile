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

.PHONY: all synth floorplan place cts route final views
all: final

# Flow stages
synth:
	$(ORFS) synth

floorplan:
	$(ORFS) floorplan

place:
	$(ORFS) 3_3_place_gp

cts:
	$(ORFS) cts

route:
	$(ORFS) route

final:
	$(ORFS) finish

views: final
	$(ORFS) generate_abstract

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
.PHONY: check-floorplan check-floorplan-fault
check-floorplan:
	$(OPENROAD) -threads $(NUM_CORES) -exit -no_splash scripts/check_floorplan.tcl \
		-db $(PLACED_DB) -config $(DESIGN_CONFIG)

check-floorplan-fault:
	tests/cases/check_floorplan_fault.sh $(PLACED_DB)
