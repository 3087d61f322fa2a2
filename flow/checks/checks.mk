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
	  routed=$(CHECKS_ROOT)/build/rs_slice/6_route.odb eco=$(CHECKS_ROOT)/build/rs_slice/6_eco.odb
	python3 $(CHECKS_ROOT)/flow/checks/cell_growth.py \
	  placed=$(CHECKS_ROOT)/build/rs_engine/5_place.odb tree=$(CHECKS_ROOT)/build/rs_engine/6_cts.odb \
	  routed=$(CHECKS_ROOT)/build/rs_engine/6_route.odb eco=$(CHECKS_ROOT)/build/rs_engine/6_eco.odb
