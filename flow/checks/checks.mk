# Scan flush and four-state reset checks

CHECKS_ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
CHECKS_BUILD ?= $(CHECKS_ROOT)/build/checks

# Databases whose netlists are shifted
# The routed databases by default; set these to a placed database for an
# early run.
SCAN_SLICE_DB  ?= $(CHECKS_ROOT)/build/rs_slice/6_final.odb
SCAN_ENGINE_DB ?= $(CHECKS_ROOT)/build/rs_engine/6_final.odb

.PHONY: scan-flush-slice scan-flush-engine xcheck

# Shift every chain of the slice netlist
scan-flush-slice: $(SCAN_SLICE_DB)
	SCAN_BUILD=$(CHECKS_BUILD) SCAN_SLICE_DB=$(SCAN_SLICE_DB) \
	  $(CHECKS_ROOT)/flow/checks/scan_flush.sh slice

# Shift every chain of the engine netlist, the four slice netlists inside
scan-flush-engine: $(SCAN_SLICE_DB) $(SCAN_ENGINE_DB)
	SCAN_BUILD=$(CHECKS_BUILD) SCAN_SLICE_DB=$(SCAN_SLICE_DB) SCAN_ENGINE_DB=$(SCAN_ENGINE_DB) \
	  $(CHECKS_ROOT)/flow/checks/scan_flush.sh engine

# Leave reset from unknown registers with no unknown control output
xcheck:
	XCHECK_BUILD=$(CHECKS_BUILD)/xcheck $(CHECKS_ROOT)/tests/xcheck/xcheck.sh

# Count each level's cells by kind at every stage, to see what each adds
.PHONY: cell-growth
cell-growth:
	python3 $(CHECKS_ROOT)/flow/checks/cell_growth.py \
	  placed=$(CHECKS_ROOT)/build/rs_slice/5_place.odb tree=$(CHECKS_ROOT)/build/rs_slice/6_cts.odb \
	  routed=$(CHECKS_ROOT)/build/rs_slice/6_route.odb eco=$(CHECKS_ROOT)/build/rs_slice/6_eco2.odb
	python3 $(CHECKS_ROOT)/flow/checks/cell_growth.py \
	  placed=$(CHECKS_ROOT)/build/rs_engine/5_place.odb tree=$(CHECKS_ROOT)/build/rs_engine/6_cts.odb \
	  routed=$(CHECKS_ROOT)/build/rs_engine/6_route.odb eco=$(CHECKS_ROOT)/build/rs_engine/6_eco.odb

# Count each level's synthesized cells by unit
# The flow's synthesis runs again in a folder of its own with the hierarchy
# kept. The slice keeps only its units, with everything below them flattened
# into them, because a module for each lane's multiplier would leave the
# coefficient powers unshared. The spine keeps every module, and read_slang
# names each one after its instance, so the cells add up by instance path.
UNITS_BUILD := $(CHECKS_ROOT)/build/units
UNITS_SLICE := rs_slice_lanes rs_north_queue rs_south_buffer stripe_ram
UNITS_THREADS ?= 2
UNITS_ORFS = $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile FLOW_VARIANT=base \
  NUM_CORES=$(UNITS_THREADS) SYNTH_HIERARCHICAL=1
UNITS_SLICE_ORFS = $(UNITS_ORFS) DESIGN_CONFIG=$(SLICE_FLOW)/config.mk WORK_HOME=$(UNITS_BUILD)/rs_slice \
  DONT_USE_CELLS='$(SLICE_DONT_USE)' SYNTH_MINIMUM_KEEP_SIZE=1000000000 SYNTH_KEEP_MODULES='$(UNITS_SLICE)'
UNITS_ENGINE_ORFS = $(UNITS_ORFS) DESIGN_CONFIG=$(ENGINE_FLOW)/config.mk WORK_HOME=$(UNITS_BUILD)/rs_engine \
  SDC_FILE=$(ENGINE_SDC) DONT_USE_CELLS='$(ENGINE_DONT_USE)' SYNTH_MINIMUM_KEEP_SIZE=0

.PHONY: unit-cells unit-cells-slice unit-cells-engine
unit-cells: unit-cells-slice unit-cells-engine

unit-cells-slice: slice-platform
	@mkdir -p $(UNITS_BUILD)
	@echo "unit_cells: synthesizing rs_slice with its units kept"
	@$(UNITS_SLICE_ORFS) clean_synth > $(UNITS_BUILD)/rs_slice.log 2>&1
	@$(UNITS_SLICE_ORFS) $(UNITS_BUILD)/rs_slice/results/asap7/rs_slice/base/1_2_yosys.v >> $(UNITS_BUILD)/rs_slice.log 2>&1 \
	  || { tail -20 $(UNITS_BUILD)/rs_slice.log; exit 1; }
	python3 $(CHECKS_ROOT)/flow/checks/unit_cells.py $(UNITS_BUILD)/rs_slice/reports/asap7/rs_slice/base/synth_stat.txt

unit-cells-engine:
	@mkdir -p $(UNITS_BUILD)
	@echo "unit_cells: synthesizing rs_engine with every spine module kept"
	@$(UNITS_ENGINE_ORFS) clean_synth > $(UNITS_BUILD)/rs_engine.log 2>&1
	@$(UNITS_ENGINE_ORFS) $(UNITS_BUILD)/rs_engine/results/asap7/rs_engine/base/1_2_yosys.v >> $(UNITS_BUILD)/rs_engine.log 2>&1 \
	  || { tail -20 $(UNITS_BUILD)/rs_engine.log; exit 1; }
	python3 $(CHECKS_ROOT)/flow/checks/unit_cells.py $(UNITS_BUILD)/rs_engine/reports/asap7/rs_engine/base/synth_stat.txt
