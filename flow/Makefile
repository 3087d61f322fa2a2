# rs_slice flow

SLICE_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
SLICE_FLOW    := $(SLICE_ROOT)/flow/rs_slice
SLICE_BUILD   := $(SLICE_ROOT)/build/rs_slice
PLATFORM_COPY := $(SLICE_ROOT)/build/platform

NUM_CORES ?= 8
OPENROAD  ?= openroad
# The flow's own steps are not safe to run in parallel (synthesis reads a
# file that another step is still writing), so its make runs one job.
ORFS_MAKE := $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile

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

.PHONY: slice-platform slice-synth slice-floorplan slice-place slice-check slice-picture \
  slice-cts slice-global-route slice-route slice-eco slice-final slice-gds slice-views slice-final-picture FORCE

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

# Back end: clock tree, routing and the final database, timed at SS and FF
SLICE_CORNER_INPUTS := $(SLICE_FLOW)/corners.tcl $(SLICE_FLOW)/report.tcl $(SLICE_SDC) \
  $(PLATFORM_COPY)/fakeregfile_64x64.lib
SLICE_QUIET := grep -v 'STA-1212\|STA-1111\|STA-1140'

SLICE_INPUTS_cts := $(SLICE_BUILD)/5_place.odb $(SLICE_FLOW)/cts.tcl $(SLICE_CORNER_INPUTS)
$(SLICE_BUILD)/cts.inputs: $(SLICE_BUILD)/5_place.odb
$(SLICE_BUILD)/6_cts.odb: $(SLICE_BUILD)/5_place.odb $(SLICE_BUILD)/cts.inputs
	$(SLICE_OPENROAD) $(SLICE_FLOW)/cts.tcl 2>&1 | tee $(SLICE_BUILD)/cts.log | $(SLICE_QUIET)
	@test -s $@ -a $@ -nt $(lastword $^)

slice-cts: $(SLICE_BUILD)/6_cts.odb

SLICE_INPUTS_global_route := $(SLICE_BUILD)/6_cts.odb $(SLICE_FLOW)/global_route.tcl $(SLICE_ROOT)/flow/wire_rc.tcl \
  $(SLICE_CORNER_INPUTS)
$(SLICE_BUILD)/global_route.inputs: $(SLICE_BUILD)/6_cts.odb
$(SLICE_BUILD)/6_global_route.odb: $(SLICE_BUILD)/6_cts.odb $(SLICE_BUILD)/global_route.inputs
	$(SLICE_OPENROAD) $(SLICE_FLOW)/global_route.tcl 2>&1 | tee $(SLICE_BUILD)/global_route.log | $(SLICE_QUIET)
	@test -s $@ -a $@ -nt $(lastword $^)

slice-global-route: $(SLICE_BUILD)/6_global_route.odb

SLICE_INPUTS_route := $(SLICE_BUILD)/6_global_route.odb $(SLICE_FLOW)/route.tcl
$(SLICE_BUILD)/route.inputs: $(SLICE_BUILD)/6_global_route.odb
$(SLICE_BUILD)/6_route.odb: $(SLICE_BUILD)/6_global_route.odb $(SLICE_BUILD)/route.inputs
	$(SLICE_OPENROAD) $(SLICE_FLOW)/route.tcl 2>&1 | tee $(SLICE_BUILD)/route.log | grep -E '^route:|DRT-0199|DRT-0267|ERROR'
	@test -s $@ -a $@ -nt $(lastword $^)

slice-route: $(SLICE_BUILD)/6_route.odb

# Hold repair on the routed slice, timed with its extracted wires
SLICE_INPUTS_extract := $(SLICE_BUILD)/6_route.odb $(SLICE_FLOW)/extract.tcl
$(SLICE_BUILD)/extract.inputs: $(SLICE_BUILD)/6_route.odb
$(SLICE_BUILD)/6_route.spef: $(SLICE_BUILD)/6_route.odb $(SLICE_BUILD)/extract.inputs
	EXTRACT_DB=$< EXTRACT_SPEF=$@ $(SLICE_OPENROAD) $(SLICE_FLOW)/extract.tcl > $(SLICE_BUILD)/extract_route.log 2>&1 \
	  || { tail -20 $(SLICE_BUILD)/extract_route.log; exit 1; }

SLICE_INPUTS_eco := $(SLICE_BUILD)/6_route.odb $(SLICE_BUILD)/6_route.spef $(SLICE_FLOW)/eco.tcl $(SLICE_CORNER_INPUTS)
$(SLICE_BUILD)/eco.inputs: $(SLICE_BUILD)/6_route.spef
$(SLICE_BUILD)/6_eco.odb: $(SLICE_BUILD)/6_route.spef $(SLICE_BUILD)/eco.inputs
	ECO_INPUT=6_route ECO_OUTPUT=6_eco $(SLICE_OPENROAD) $(SLICE_FLOW)/eco.tcl 2>&1 | tee $(SLICE_BUILD)/eco.log | \
	  grep -aE '^eco:|RSZ-00|DRT-0199|ERROR'
	@test -s $@ -a $@ -nt $(lastword $^)

# A second round on the repaired slice's own extraction
# Routing the first round's nets again took 17 ps from its repaired paths
# in slice-route-7, since their new wires were estimated from placement.
SLICE_INPUTS_extract2 := $(SLICE_BUILD)/6_eco.odb $(SLICE_FLOW)/extract.tcl
$(SLICE_BUILD)/extract2.inputs: $(SLICE_BUILD)/6_eco.odb
$(SLICE_BUILD)/6_eco.spef: $(SLICE_BUILD)/6_eco.odb $(SLICE_BUILD)/extract2.inputs
	EXTRACT_DB=$< EXTRACT_SPEF=$@ $(SLICE_OPENROAD) $(SLICE_FLOW)/extract.tcl > $(SLICE_BUILD)/extract_eco.log 2>&1 \
	  || { tail -20 $(SLICE_BUILD)/extract_eco.log; exit 1; }

SLICE_INPUTS_eco2 := $(SLICE_BUILD)/6_eco.odb $(SLICE_BUILD)/6_eco.spef $(SLICE_FLOW)/eco.tcl $(SLICE_CORNER_INPUTS)
$(SLICE_BUILD)/eco2.inputs: $(SLICE_BUILD)/6_eco.spef
$(SLICE_BUILD)/6_eco2.odb: $(SLICE_BUILD)/6_eco.spef $(SLICE_BUILD)/eco2.inputs
	ECO_INPUT=6_eco ECO_OUTPUT=6_eco2 $(SLICE_OPENROAD) $(SLICE_FLOW)/eco.tcl 2>&1 | tee $(SLICE_BUILD)/eco2.log | \
	  grep -aE '^eco:|RSZ-00|DRT-0199|ERROR'
	@test -s $@ -a $@ -nt $(lastword $^)

slice-eco: $(SLICE_BUILD)/6_eco2.odb

SLICE_INPUTS_final := $(SLICE_BUILD)/6_eco2.odb $(SLICE_FLOW)/final.tcl $(SLICE_CORNER_INPUTS)
$(SLICE_BUILD)/final.inputs: $(SLICE_BUILD)/6_eco2.odb
$(SLICE_BUILD)/6_final.odb: $(SLICE_BUILD)/6_eco2.odb $(SLICE_BUILD)/final.inputs
	$(SLICE_OPENROAD) $(SLICE_FLOW)/final.tcl 2>&1 | tee $(SLICE_BUILD)/final.log | $(SLICE_QUIET)
	@test -s $@ -a $@ -nt $(lastword $^)

slice-final: $(SLICE_BUILD)/6_final.odb

# GDS: the routed DEF streamed out by KLayout with the kit's cell GDS. The
# register file has an empty GDS cell, as in the kit. The technology file's
# LEF paths count from the DEF's folder.
SLICE_PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
SLICE_LEFS := $(SLICE_PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(SLICE_PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(SLICE_PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $(SLICE_PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(SLICE_PLATFORM_DIR)/lef/fakeregfile_64x64.lef
SLICE_CELL_GDS := $(SLICE_PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds \
  $(SLICE_PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds \
  $(SLICE_PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds

SLICE_INPUTS_gds := $(SLICE_BUILD)/6_final.odb $(SLICE_BUILD)/6_final.def
$(SLICE_BUILD)/gds.inputs: $(SLICE_BUILD)/6_final.odb
$(SLICE_BUILD)/6_final.gds: $(SLICE_BUILD)/6_final.odb $(SLICE_BUILD)/gds.inputs
	@mkdir -p $(SLICE_BUILD)/gds
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(SLICE_PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(SLICE_BUILD)/gds/klayout.lyt --lef-files $(SLICE_LEFS) --reference-dir $(SLICE_BUILD)
	GDS_ALLOW_EMPTY='fakeregfile_64x64' klayout -zz -rd design_name=rs_slice -rd in_def=$(SLICE_BUILD)/6_final.def \
	  -rd in_files="$(SLICE_CELL_GDS)" -rd seal_file="" -rd out_file=$(SLICE_BUILD)/gds/6_final.gds \
	  -rd tech_file=$(SLICE_BUILD)/gds/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(SLICE_BUILD)/gds.log | grep -E 'ERROR|WARNING'; \
	  test $${PIPESTATUS[0]} -eq 0
	mv $(SLICE_BUILD)/gds/6_final.gds $@

slice-gds: $(SLICE_BUILD)/6_final.gds

# Hand-off views, each timing view in a session with its corner alone
SLICE_VIEWS_DIR := $(SLICE_BUILD)/views
SLICE_INPUTS_views := $(SLICE_BUILD)/6_final.odb $(SLICE_BUILD)/6_final.spef $(SLICE_FLOW)/views.tcl \
  $(SLICE_ROOT)/constraints/rs_slice.func.sdc $(PLATFORM_COPY)/fakeregfile_64x64.lib
$(SLICE_BUILD)/views.inputs: $(SLICE_BUILD)/6_final.odb
$(SLICE_VIEWS_DIR)/rs_slice.v: $(SLICE_BUILD)/6_final.odb $(SLICE_BUILD)/views.inputs
	@mkdir -p $(SLICE_VIEWS_DIR)
	for corner in ss tt ff; do \
	  VIEW_CORNER=$$corner $(SLICE_OPENROAD) $(SLICE_FLOW)/views.tcl > $(SLICE_BUILD)/views_$$corner.log 2>&1 \
	    || { tail -20 $(SLICE_BUILD)/views_$$corner.log; exit 1; }; \
	  grep '^views:' $(SLICE_BUILD)/views_$$corner.log; \
	done
	@test -s $@ -a $@ -nt $(lastword $^)

slice-views: $(SLICE_VIEWS_DIR)/rs_slice.v

# Picture of the final layout from its GDS
slice-final-picture: $(SLICE_BUILD)/6_final.gds
	klayout -zz -r $(SLICE_FLOW)/gds_picture.py -rd gds=$< -rd image=$(SLICE_BUILD)/6_final.png
