# rs_engine synthesis settings

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export DESIGN_NAME     = rs_engine
export DESIGN_NICKNAME = rs_engine
export PLATFORM        = asap7

# Sources: the spine flat, the slice as a black box read for its ports
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.v))
export SYNTH_HDL_FRONTEND = slang
export SYNTH_BLACKBOXES   = rs_slice
export SDC_FILE = $(PROJECT_ROOT)/constraints/rs_engine.func.sdc

# The slice's RTL names the register file macro, which only its Liberty defines
export ADDITIONAL_LIBS = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib

# Map at the slow corner with the slice's cell set and scripts
export CORNER         = WC
export ASAP7_USE_VT   = LVT RVT
export ADDER_MAP_FILE =
export SYNTH_ARGS     = -noabc
export ABC_AREA       = 1

# Let the spine's tables map to flops without tripping the memory size check
export SYNTH_MEMORY_MAX_BITS = 131072

export SKIP_REPORT_METRICS = 1
