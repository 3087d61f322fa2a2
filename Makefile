# Avocet-ECE build
SHELL := /bin/bash
export TMPDIR := /tmp
JOBS ?= 8

.PHONY: all ci ci-function ci-unit ci-flow ci-engine-check ci-early ci-slice-early ci-engine-early cases test-model mutant-proof views signoff signoff-slice signoff-engine

all: views

include flow/Makefile
include flow/rs_engine/Makefile
include model/Makefile
include flow/checks/targets.mk
include flow/checks/checks.mk

# Generate testbench vectors
cases:
	python3 model/make_cases.py

# Run the model's own checks
test-model:
	python3 model/test_model.py

# Prove the surviving slice mutants equivalent to the slice
# MUTANT_CONTRIBUTIONS=7 or MUTANT_SINGLE_STEP=1 is a bad input, which must fail.
MUTANT_CONTRIBUTIONS ?= 8
MUTANT_SINGLE_STEP ?= 0
MUTANT_ONLY ?=
mutant-proof:
	python3 tests/mutants/mutant_proof.py --contributions $(MUTANT_CONTRIBUTIONS) \
	  --single-step $(MUTANT_SINGLE_STEP) --only '$(MUTANT_ONLY)'

# Bench, mutants and lock at each level
JOBS_FUNCTION ?= $(JOBS)
ci-function:
	signoff run signoff/rs_engine.toml --only lock,design,bench,mutants,coverage -j $(JOBS_FUNCTION) --out build/ci/engine-function
	signoff run signoff/rs_slice.toml --only lock,design,bench,mutants,coverage -j $(JOBS_FUNCTION) --out build/ci/slice-function

# Unit benches of the ring node, crossing and register file, and of the
# slices' reset at release
# RESET_TB_RTL can name a changed copy of the RTL, to see the bench fail.
RESET_TB_RTL ?= $(wildcard rtl/*.v)
ci-unit:
	mkdir -p build/ci/unit
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module ring_tb \
	  --Mdir build/ci/unit/obj -o ring_tb tests/unit/ring_tb.v rtl/cell_sync.v rtl/rs_reset.v \
	  rtl/rs_ring_node.v rtl/rs_ring_bridge.v rtl/rs_regfile.v > build/ci/unit/build.log 2>&1 \
	  || { tail -20 build/ci/unit/build.log; exit 1; }
	build/ci/unit/obj/ring_tb > build/ci/unit/run.log; grep -v '^- ' build/ci/unit/run.log | tail -3
	grep -v '^- ' build/ci/unit/run.log | tail -1 | grep -qx 'BENCH PASS'
	printf '%s\n' 'module ICGx1_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK);' \
	  '  reg enable_latch;' '  always @(CLK or ENA or SE) if (!CLK) enable_latch = ENA | SE;' \
	  '  assign GCLK = CLK & enable_latch;' 'endmodule' > build/ci/unit/clock_gate.v
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module reset_tb \
	  --Mdir build/ci/unit/reset_obj -o reset_tb tests/unit/reset_tb.v $(RESET_TB_RTL) \
	  sim/fakeregfile_64x64.v sim/kit_cells.v build/ci/unit/clock_gate.v > build/ci/unit/reset_build.log 2>&1 \
	  || { tail -20 build/ci/unit/reset_build.log; exit 1; }
	build/ci/unit/reset_obj/reset_tb > build/ci/unit/reset_run.log; grep -v '^- ' build/ci/unit/reset_run.log | tail -2
	grep -v '^- ' build/ci/unit/reset_run.log | tail -1 | grep -qx 'BENCH PASS'

# Both levels through placement, with their target checks
# The engine is placed against views of the placed slice, so that CI does
# not wait for the slice's routing. Its sub-make reads the slice's stages
# only once the slice is placed, so the two checks can run side by side.
ci-flow: slice-check ci-engine-check

ci-engine-check: $(SLICE_BUILD)/5_place.odb
	$(MAKE) --no-print-directory engine-check ENGINE_SLICE_STAGE=placed

# Constraints and taps before routing, every level
ci-early: ci-slice-early ci-engine-early

ci-slice-early: slice-check
	signoff run signoff/rs_slice.toml --early build/rs_slice/5_place.odb -j $(JOBS) --out build/ci/slice-early

ci-engine-early: ci-engine-check
	signoff run signoff/rs_engine.toml --early build/rs_engine/5_place.odb -D slice_views=build/rs_slice/views-placed \
	  -j $(JOBS) --out build/ci/engine-early

# Run the function checks beside the flow, each step's output kept whole
# The function checks take fewer threads, so that the two fit the machine.
CI_FUNCTION_JOBS ?= 6
ci: test-model ci-unit xcheck
	$(MAKE) --no-print-directory -j3 --output-sync=target ci-function ci-early JOBS_FUNCTION=$(CI_FUNCTION_JOBS)
	@echo "ci: every step passed"

# Hand-off views of both levels, their flat timing and the manifest
views: views-manifest

# Sign-off of every level from the routed databases, then the own checks
# Each step runs even when an earlier one fails, and the target fails if any
# did. The runs write build/signoff/rs_slice and build/signoff/rs_engine,
# which the flat timing and the summed drop read.
signoff: views
	@failed=""; \
	for step in signoff-slice signoff-engine scan-flush-slice scan-flush-engine xcheck target-checks; do \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: FAIL:$$failed"; exit 1; fi; \
	echo "signoff: every step passed"

signoff-slice:
	signoff run signoff/rs_slice.toml -j $(JOBS)

signoff-engine:
	signoff run signoff/rs_engine.toml -j $(JOBS)

