# rs_slice flow

SLICE_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
SLICE_FLOW    := $(SLICE_ROOT)/flow/rs_slice
SLICE_BUILD   := $(SLICE_ROOT)/build/rs_slice
PLATFORM_COPY := $(SLICE_ROOT)/build/platform

NUM_CORES ?= 4
OPENROAD  ?= openroad
ORFS_MAKE := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile

# The platform resets DONT_USE_CELLS, so the list goes on make's command line.
# DFFHQx4 has no scan twin, and flops must map to DFFHQN to be swapped to SDFH.
SLICE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

SLICE_ORFS_ARGS := DESIGN_CONFIG=$(SLICE_FLOW)/config.mk \
  WORK_HOME=$(SLICE_BUILD) FLOW_VARIANT=base NUM_CORES=$(NUM_CORES) \
  DONT_USE_CELLS='$(SLICE_DONT_USE)'

SLICE_SYNTH_DIR := $(SLICE_BUILD)/results/asap7/rs_slice/base

SLICE_RTL := $(addprefix $(SLICE_ROOT)/rtl/, rs_slice.v rs_slice_lanes.v \
  rs_gf_mul.v rs_north_queue.v rs_south_buffer.v rs_gated_register.v \
  stripe_ram.v cell_clock_gate.v)
SLICE_SDC := $(SLICE_ROOT)/constraints/rs_slice.func.sdc \
  $(SLICE_ROOT)/constraints/rs_slice.shift.sdc

SLICE_STAGE_ENV := SLICE_ROOT=$(SLICE_ROOT) SLICE_BUILD=$(SLICE_BUILD) \
  PLATFORM_COPY=$(PLATFORM_COPY) NUM_CORES=$(NUM_CORES)
SLICE_OPENROAD := $(SLICE_STAGE_ENV) $(OPENROAD) -exit -no_init -threads $(NUM_CORES)

.PHONY: slice-platform slice-synth slice-floorplan slice-place slice-check slice-picture FORCE

# Stamps of input hashes, rewritten only when a hash changes, so that a
# stage reruns on a change of content and not on a touch.
$(SLICE_BUILD)/%.inputs: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(SLICE_INPUTS_$*); echo '$(SLICE_SETTINGS_$*)'; } > $@.new
	@cmp -s $@.new $@ || mv $@.new $@
	@rm -f $@.new

# Platform copies
SLICE_INPUTS_platform := $(SLICE_ROOT)/flow/platform.sh
$(PLATFORM_COPY)/fakeregfile_64x64.lib: $(SLICE_BUILD)/platform.inputs
	$(SLICE_ROOT)/flow/platform.sh $(PLATFORM_COPY)

slice-platform: $(PLATFORM_COPY)/fakeregfile_64x64.lib

# Synthesis
SLICE_INPUTS_synth := $(SLICE_RTL) $(SLICE_SDC) $(SLICE_FLOW)/config.mk \
  $(PLATFORM_COPY)/fakeregfile_64x64.lib
SLICE_SETTINGS_synth := $(SLICE_DONT_USE)
$(SLICE_BUILD)/synth.inputs: $(PLATFORM_COPY)/fakeregfile_64x64.lib
$(SLICE_BUILD)/1_synth.odb: $(SLICE_BUILD)/synth.inputs $(PLATFORM_COPY)/fakeregfile_64x64.lib
	$(ORFS_MAKE) $(SLICE_ORFS_ARGS) clean_synth
	$(ORFS_MAKE) $(SLICE_ORFS_ARGS) synth
	cp $(SLICE_SYNTH_DIR)/1_synth.odb $@
	cp $(SLICE_SYNTH_DIR)/1_2_yosys.v $(SLICE_BUILD)/1_synth.v
	grep -E 'Chip area|cells$$' $(SLICE_BUILD)/reports/asap7/rs_slice/base/synth_stat.txt | tail -2

slice-synth: $(SLICE_BUILD)/1_synth.odb

# Own stages, each from the previous database
SLICE_TIMING_INPUTS := $(SLICE_FLOW)/timing.tcl $(SLICE_SDC) $(PLATFORM_COPY)/fakeregfile_64x64.lib

SLICE_INPUTS_floorplan := $(SLICE_BUILD)/1_synth.odb $(SLICE_FLOW)/floorplan.tcl $(SLICE_FLOW)/scan_swap.tcl
$(SLICE_BUILD)/floorplan.inputs: $(SLICE_BUILD)/1_synth.odb
$(SLICE_BUILD)/2_floorplan.odb: $(SLICE_BUILD)/1_synth.odb $(SLICE_BUILD)/floorplan.inputs
	$(SLICE_OPENROAD) $(SLICE_FLOW)/floorplan.tcl 2>&1 | tee $(SLICE_BUILD)/floorplan.log | grep -v PPL-0070
	@test -s $@ -a $@ -nt $(lastword $^)

SLICE_INPUTS_pdn := $(SLICE_BUILD)/2_floorplan.odb $(SLICE_FLOW)/pdn.tcl
$(SLICE_BUILD)/pdn.inputs: $(SLICE_BUILD)/2_floorplan.odb
$(SLICE_BUILD)/3_pdn.odb: $(SLICE_BUILD)/2_floorplan.odb $(SLICE_BUILD)/pdn.inputs
	$(SLICE_OPENROAD) $(SLICE_FLOW)/pdn.tcl 2>&1 | tee $(SLICE_BUILD)/pdn.log
	@test -s $@ -a $@ -nt $(lastword $^)

SLICE_INPUTS_global_place := $(SLICE_BUILD)/3_pdn.odb $(SLICE_FLOW)/global_place.tcl \
  $(SLICE_FLOW)/scan_stitch.tcl $(SLICE_TIMING_INPUTS)
$(SLICE_BUILD)/global_place.inputs: $(SLICE_BUILD)/3_pdn.odb
$(SLICE_BUILD)/4_global_place.odb: $(SLICE_BUILD)/3_pdn.odb $(SLICE_BUILD)/global_place.inputs
	$(SLICE_OPENROAD) $(SLICE_FLOW)/global_place.tcl 2>&1 | tee $(SLICE_BUILD)/global_place.log | grep -v STA-1212
	@test -s $@ -a $@ -nt $(lastword $^)

SLICE_INPUTS_place := $(SLICE_BUILD)/4_global_place.odb $(SLICE_FLOW)/place.tcl $(SLICE_TIMING_INPUTS)
$(SLICE_BUILD)/place.inputs: $(SLICE_BUILD)/4_global_place.odb
$(SLICE_BUILD)/5_place.odb: $(SLICE_BUILD)/4_global_place.odb $(SLICE_BUILD)/place.inputs
	$(SLICE_OPENROAD) $(SLICE_FLOW)/place.tcl 2>&1 | tee $(SLICE_BUILD)/place.log | grep -v STA-1212
	@test -s $@ -a $@ -nt $(lastword $^)

slice-floorplan: $(SLICE_BUILD)/3_pdn.odb
slice-place: $(SLICE_BUILD)/5_place.odb

# Floorplan and scan targets on the placed slice
slice-check: $(SLICE_BUILD)/5_place.odb
	@rm -f $(SLICE_BUILD)/check.*.log
	SLICE_CHECK_MODE=func $(SLICE_OPENROAD) $(SLICE_ROOT)/flow/checks/slice_check.tcl 2>&1 \
	  | tee $(SLICE_BUILD)/check.func.log | grep '^check:'
	SLICE_CHECK_MODE=shift $(SLICE_OPENROAD) $(SLICE_ROOT)/flow/checks/slice_check.tcl 2>&1 \
	  | tee $(SLICE_BUILD)/check.shift.log | grep '^check:'
	@grep -q '^check: PASS' $(SLICE_BUILD)/check.func.log
	@grep -q '^check: PASS' $(SLICE_BUILD)/check.shift.log

# Picture of the placed slice
slice-picture: $(SLICE_BUILD)/5_place.odb
	PICTURE_DB=$< PICTURE_SHAPES=$(SLICE_BUILD)/5_place.shapes $(SLICE_OPENROAD) $(SLICE_FLOW)/picture.tcl
	klayout -zz -r $(SLICE_FLOW)/picture.py -rd shapes=$(SLICE_BUILD)/5_place.shapes -rd image=$(SLICE_BUILD)/5_place.png
