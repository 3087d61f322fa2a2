# rs_slice synthesis settings

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export DESIGN_NAME     = rs_slice
export DESIGN_NICKNAME = rs_slice
export PLATFORM        = asap7

# Sources
export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/rtl/, \
  rs_slice.v \
  rs_slice_lanes.v \
  rs_gf_mul.v \
  rs_north_queue.v \
  rs_south_buffer.v \
  rs_gated_register.v \
  stripe_ram.v \
  cell_clock_gate.v)
export SDC_FILE = $(PROJECT_ROOT)/constraints/rs_slice.func.sdc

# Register file macros, Liberty without its placeholder power
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PROJECT_ROOT)/build/platform/fakeregfile_64x64.lib

# Map at the slow corner, since the flow otherwise maps for the fast one
export CORNER = WC

# LVT gives the flops and clock buffers, RVT the cells off the critical paths.
# SLVT stays out while timing closes without it, to keep leakage and the
# 35% SLVT cap out of play.
export ASAP7_USE_VT = LVT RVT

# Map for delay: no adder map (the slice has no adders worth a FAx1), the
# generic ABC pass off and the delay-driven area script at the end
export ADDER_MAP_FILE =
export SYNTH_ARGS     = -noabc
export ABC_AREA       = 1

# Flat: kept hierarchy (every module, SYNTH_MINIMUM_KEEP_SIZE 0) gave 48,800
# placed cells against 34,700 flat, as each lane rebuilt the coefficient
# powers and each register bank inverted its outputs, and placed no faster.
export SYNTH_HIERARCHICAL = 0

export SKIP_REPORT_METRICS = 1
