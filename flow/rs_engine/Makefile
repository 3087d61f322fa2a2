# rs_engine flow

ENGINE_ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
ENGINE_FLOW  := $(ENGINE_ROOT)/flow/rs_engine
ENGINE_BUILD := $(ENGINE_ROOT)/build/rs_engine

ENGINE_THREADS ?= 8
ENGINE_SDC     := $(ENGINE_ROOT)/constraints/rs_engine.func.sdc

# Slice views: the routed slice's hand-off views, or for a quick run of the
# engine through placement (CI) views written from the placed slice
ENGINE_SLICE_STAGE ?= final
ifeq ($(ENGINE_SLICE_STAGE),placed)
SLICE_VIEWS     := $(ENGINE_ROOT)/build/rs_slice/views-placed
SLICE_VIEW_FILE := $(SLICE_VIEWS)/rs_slice_ss.lib
else
SLICE_VIEWS     := $(ENGINE_ROOT)/build/rs_slice/views
SLICE_VIEW_FILE := $(SLICE_VIEWS)/rs_slice.v
endif

# Yosys maps flops to DFFHQx4, which has no scan twin, and the platform
# resets DONT_USE_CELLS, so the list goes on make's command line.
ENGINE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
ENGINE_ORFS := $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(ENGINE_FLOW)/config.mk WORK_HOME=$(ENGINE_BUILD) FLOW_VARIANT=base \
  NUM_CORES=$(ENGINE_THREADS) SDC_FILE=$(ENGINE_SDC) DONT_USE_CELLS='$(ENGINE_DONT_USE)'

ENGINE_ENV := ENGINE_BUILD=$(ENGINE_BUILD) SLICE_VIEWS=$(SLICE_VIEWS) ENGINE_SDC=$(ENGINE_SDC) \
  ENGINE_NETLIST=$(ENGINE_BUILD)/1_synth.v
ENGINE_OPENROAD := openroad -exit -no_init -no_splash -threads $(ENGINE_THREADS)

# Run one openroad stage, printing its progress lines and keeping its log
define engine_stage
	@mkdir -p $(ENGINE_BUILD)/logs
	@echo "engine: running $(1)"
	@{ $(ENGINE_ENV) $(2) $(ENGINE_OPENROAD) $(ENGINE_FLOW)/$(1).tcl 2>&1; \
	  echo $$? > $(ENGINE_BUILD)/logs/$(1).status; } | tee $(ENGINE_BUILD)/logs/$(1).log | \
	  grep --line-buffered -E '^[a-z_]+: |ERROR|^Error' || true
	@exit $$(cat $(ENGINE_BUILD)/logs/$(1).status)
endef

.PHONY: engine-views engine-synth engine-floorplan engine-place engine-check engine-cts \
  engine-global-route engine-route engine-eco engine-final engine-gds FORCE

# Stamps of input hashes, rewritten only when a hash changes, so that a
# stage reruns on a change of content and not on a touch
$(ENGINE_BUILD)/%.inputs: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(ENGINE_INPUTS_$*); echo '$(ENGINE_SETTINGS_$*)'; } > $@.new
	@cmp -s $@.new $@ || mv $@.new $@
	@rm -f $@.new

# Slice views from the placed slice, one openroad session for each corner
# Sign-off also reads a typical view, so one is written beside SS and FF.
PLACED_VIEW_ODB := $(ENGINE_ROOT)/build/rs_slice/5_place.odb
PLACED_VIEW_SDC := $(ENGINE_ROOT)/constraints/rs_slice.func.sdc
PLACED_VIEW_LIB := $(ENGINE_ROOT)/build/platform/fakeregfile_64x64.lib
PLACED_VIEWS    := $(ENGINE_ROOT)/build/rs_slice/views-placed
ENGINE_INPUTS_views := $(PLACED_VIEW_ODB) $(PLACED_VIEW_SDC) $(PLACED_VIEW_LIB) $(ENGINE_FLOW)/views.tcl
$(ENGINE_BUILD)/views.inputs: $(PLACED_VIEW_ODB) $(PLACED_VIEW_LIB)
$(PLACED_VIEWS)/rs_slice_ss.lib: $(ENGINE_BUILD)/views.inputs
	for corner in ss tt ff; do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) engine-placed-view VIEW_CORNER=$$corner || exit 1; \
	done

engine-placed-view:
	$(call engine_stage,views,SLICE_VIEWS=$(PLACED_VIEWS) VIEW_CORNER=$(VIEW_CORNER) \
	  SLICE_ODB=$(PLACED_VIEW_ODB) SLICE_SDC=$(PLACED_VIEW_SDC) MACRO_LIB=$(PLACED_VIEW_LIB))
	@cp $(ENGINE_BUILD)/logs/views.log $(ENGINE_BUILD)/logs/views_$(VIEW_CORNER).log

engine-views: $(SLICE_VIEW_FILE)

# Synthesis of the spine, the slices as black boxes
ENGINE_INPUTS_synth := $(sort $(wildcard $(ENGINE_ROOT)/rtl/*.v)) $(ENGINE_SDC) $(ENGINE_FLOW)/config.mk
ENGINE_SETTINGS_synth := $(ENGINE_DONT_USE)
ENGINE_SYNTH_DIR := $(ENGINE_BUILD)/results/asap7/rs_engine/base
$(ENGINE_BUILD)/1_synth.v: $(ENGINE_BUILD)/synth.inputs
	$(ENGINE_ORFS) clean_synth
	$(ENGINE_ORFS) $(ENGINE_SYNTH_DIR)/1_2_yosys.v
	cp $(ENGINE_SYNTH_DIR)/1_2_yosys.v $@
	@grep -E 'Chip area|cells$$' $(ENGINE_BUILD)/reports/asap7/rs_engine/base/synth_stat.txt | tail -2

engine-synth: $(ENGINE_BUILD)/1_synth.v

# Own stages, each from the previous database
# Every stage reads the set-up script, the SDC and the slice views.
ENGINE_COMMON := $(ENGINE_FLOW)/setup.tcl $(ENGINE_ROOT)/flow/wire_rc.tcl $(ENGINE_SDC) $(SLICE_VIEW_FILE) \
  $(SLICE_VIEWS)/rs_slice.lef $(SLICE_VIEWS)/rs_slice_ss.lib $(SLICE_VIEWS)/rs_slice_ff.lib
ENGINE_SETTINGS_COMMON := $(ENGINE_SLICE_STAGE)

ENGINE_INPUTS_floorplan := $(ENGINE_BUILD)/1_synth.v $(ENGINE_FLOW)/floorplan.tcl $(ENGINE_COMMON)
ENGINE_SETTINGS_floorplan := $(ENGINE_SETTINGS_COMMON)
$(ENGINE_BUILD)/floorplan.inputs: $(ENGINE_BUILD)/1_synth.v $(SLICE_VIEW_FILE)
$(ENGINE_BUILD)/2_floorplan.odb: $(ENGINE_BUILD)/floorplan.inputs
	$(call engine_stage,floorplan)

ENGINE_INPUTS_pdn := $(ENGINE_BUILD)/2_floorplan.odb $(ENGINE_FLOW)/pdn.tcl $(ENGINE_COMMON)
$(ENGINE_BUILD)/pdn.inputs: $(ENGINE_BUILD)/2_floorplan.odb
$(ENGINE_BUILD)/3_pdn.odb: $(ENGINE_BUILD)/pdn.inputs
	$(call engine_stage,pdn)

engine-floorplan: $(ENGINE_BUILD)/3_pdn.odb

# Scan chains and placement
ENGINE_INPUTS_scan := $(ENGINE_BUILD)/3_pdn.odb $(ENGINE_FLOW)/scan.tcl $(ENGINE_COMMON)
$(ENGINE_BUILD)/scan.inputs: $(ENGINE_BUILD)/3_pdn.odb
$(ENGINE_BUILD)/4_scan.odb: $(ENGINE_BUILD)/scan.inputs
	$(call engine_stage,scan)

ENGINE_INPUTS_place := $(ENGINE_BUILD)/4_scan.odb $(ENGINE_FLOW)/place.tcl $(ENGINE_FLOW)/gate_copies.tcl $(ENGINE_FLOW)/port_buffers.tcl $(ENGINE_FLOW)/test_trees.tcl \
  $(ENGINE_COMMON)
$(ENGINE_BUILD)/place.inputs: $(ENGINE_BUILD)/4_scan.odb
$(ENGINE_BUILD)/5_place.odb: $(ENGINE_BUILD)/place.inputs
	$(call engine_stage,place)

engine-place: $(ENGINE_BUILD)/5_place.odb

# Floorplan and scan targets on the placed engine
engine-check: $(ENGINE_BUILD)/5_place.odb
	$(ENGINE_ENV) ENGINE_ODB=$< ENGINE_ROOT=$(ENGINE_ROOT) \
	  $(ENGINE_OPENROAD) $(ENGINE_ROOT)/flow/checks/engine_targets.tcl

# Clock tree, routing and fill
ENGINE_INPUTS_cts := $(ENGINE_BUILD)/5_place.odb $(ENGINE_FLOW)/cts.tcl $(ENGINE_FLOW)/gate_copies.tcl $(ENGINE_FLOW)/legalize.tcl $(ENGINE_COMMON) \
  $(SLICE_VIEWS)/rs_slice_ss.clock $(SLICE_VIEWS)/rs_slice_ff.clock
$(ENGINE_BUILD)/cts.inputs: $(ENGINE_BUILD)/5_place.odb
$(ENGINE_BUILD)/6_cts.odb: $(ENGINE_BUILD)/cts.inputs
	$(call engine_stage,cts)

ENGINE_INPUTS_global_route := $(ENGINE_BUILD)/6_cts.odb $(ENGINE_FLOW)/global_route.tcl $(ENGINE_FLOW)/legalize.tcl $(ENGINE_COMMON)
$(ENGINE_BUILD)/global_route.inputs: $(ENGINE_BUILD)/6_cts.odb
$(ENGINE_BUILD)/6_global_route.odb: $(ENGINE_BUILD)/global_route.inputs
	$(call engine_stage,global_route)

ENGINE_INPUTS_route := $(ENGINE_BUILD)/6_global_route.odb $(ENGINE_FLOW)/route.tcl $(ENGINE_COMMON)
$(ENGINE_BUILD)/route.inputs: $(ENGINE_BUILD)/6_global_route.odb
$(ENGINE_BUILD)/6_route.odb: $(ENGINE_BUILD)/route.inputs
	$(call engine_stage,route)

# Slew and hold repair on the routed engine, timed with its extracted wires
# Extraction rewrites the wires that it reads, so it has a session of its own.
ENGINE_SHIFT_SDC := $(ENGINE_ROOT)/constraints/rs_engine.shift.sdc
ENGINE_EXTRACT   := $(ENGINE_ROOT)/flow/rs_slice/extract.tcl
ENGINE_INPUTS_eco := $(ENGINE_BUILD)/6_route.odb $(ENGINE_FLOW)/eco.tcl $(ENGINE_FLOW)/legalize.tcl $(ENGINE_FLOW)/balance.tcl $(ENGINE_FLOW)/budgets.tcl \
  $(ENGINE_EXTRACT) $(ENGINE_SHIFT_SDC) $(ENGINE_COMMON) \
  $(SLICE_VIEWS)/rs_slice_ss.clock $(SLICE_VIEWS)/rs_slice_ff.clock
$(ENGINE_BUILD)/eco.inputs: $(ENGINE_BUILD)/6_route.odb
$(ENGINE_BUILD)/6_eco.odb: $(ENGINE_BUILD)/eco.inputs
	@mkdir -p $(ENGINE_BUILD)/logs
	@echo "engine: extracting 6_route.odb"
	@EXTRACT_DB=$(ENGINE_BUILD)/6_route.odb EXTRACT_SPEF=$(ENGINE_BUILD)/6_route.spef \
	  $(ENGINE_OPENROAD) $(ENGINE_EXTRACT) > $(ENGINE_BUILD)/logs/extract.log 2>&1 \
	  || { tail -20 $(ENGINE_BUILD)/logs/extract.log; exit 1; }
	$(call engine_stage,eco,ENGINE_SHIFT_SDC=$(ENGINE_SHIFT_SDC))

# Second round on the ECO's own extracted wires, by cell flavor alone
ENGINE_INPUTS_eco2 := $(ENGINE_BUILD)/6_eco.odb $(ENGINE_FLOW)/eco2.tcl $(ENGINE_FLOW)/budgets.tcl \
  $(ENGINE_FLOW)/balance.tcl $(ENGINE_EXTRACT) $(ENGINE_COMMON) \
  $(SLICE_VIEWS)/rs_slice_ss.clock $(SLICE_VIEWS)/rs_slice_ff.clock
$(ENGINE_BUILD)/eco2.inputs: $(ENGINE_BUILD)/6_eco.odb
$(ENGINE_BUILD)/6_eco2.odb: $(ENGINE_BUILD)/eco2.inputs
	@mkdir -p $(ENGINE_BUILD)/logs
	@echo "engine: extracting 6_eco.odb"
	@EXTRACT_DB=$(ENGINE_BUILD)/6_eco.odb EXTRACT_SPEF=$(ENGINE_BUILD)/6_eco.spef \
	  $(ENGINE_OPENROAD) $(ENGINE_EXTRACT) > $(ENGINE_BUILD)/logs/extract2.log 2>&1 \
	  || { tail -20 $(ENGINE_BUILD)/logs/extract2.log; exit 1; }
	$(call engine_stage,eco2)

ENGINE_INPUTS_final := $(ENGINE_BUILD)/6_eco2.odb $(ENGINE_FLOW)/final.tcl $(ENGINE_COMMON)
$(ENGINE_BUILD)/final.inputs: $(ENGINE_BUILD)/6_eco2.odb
$(ENGINE_BUILD)/6_final.odb: $(ENGINE_BUILD)/final.inputs
	$(call engine_stage,final)

engine-cts: $(ENGINE_BUILD)/6_cts.odb
engine-global-route: $(ENGINE_BUILD)/6_global_route.odb
engine-route: $(ENGINE_BUILD)/6_route.odb
engine-eco: $(ENGINE_BUILD)/6_eco2.odb
engine-final: $(ENGINE_BUILD)/6_final.odb

# GDS: the routed DEF streamed out by KLayout with the kit's cell GDS and
# the slice's own GDS. The register file has an empty GDS cell, as in the kit.
# KLayout finds the LEFs named in the technology file from the DEF's folder,
# and without the slice's LEF it places the mirrored slices off their sites.
ENGINE_PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
ENGINE_LEFS := $(ENGINE_PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(ENGINE_PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(ENGINE_PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $(ENGINE_PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(SLICE_VIEWS)/rs_slice.lef
ENGINE_GDS_IN := $(ENGINE_PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds \
  $(ENGINE_PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds \
  $(ENGINE_PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds \
  $(ENGINE_ROOT)/build/rs_slice/6_final.gds

ENGINE_INPUTS_gds := $(ENGINE_BUILD)/6_final.odb $(ENGINE_ROOT)/build/rs_slice/6_final.gds
$(ENGINE_BUILD)/gds.inputs: $(ENGINE_BUILD)/6_final.odb $(ENGINE_ROOT)/build/rs_slice/6_final.gds
$(ENGINE_BUILD)/6_final.gds: $(ENGINE_BUILD)/gds.inputs
	@mkdir -p $(ENGINE_BUILD)/gds
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(ENGINE_PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(ENGINE_BUILD)/gds/klayout.lyt --lef-files $(ENGINE_LEFS) --reference-dir $(ENGINE_BUILD)
	GDS_ALLOW_EMPTY='fakeregfile_64x64' klayout -zz -rd design_name=rs_engine -rd in_def=$(ENGINE_BUILD)/6_final.def \
	  -rd in_files="$(ENGINE_GDS_IN)" -rd seal_file="" -rd out_file=$(ENGINE_BUILD)/gds/rs_engine.gds \
	  -rd tech_file=$(ENGINE_BUILD)/gds/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(ENGINE_BUILD)/gds.log | grep -iE 'ERROR|WARNING'; \
	  test $${PIPESTATUS[0]} -eq 0
	@! grep 'Macro not found in LEF file' $(ENGINE_BUILD)/gds.log
	mv $(ENGINE_BUILD)/gds/rs_engine.gds $@

engine-gds: $(ENGINE_BUILD)/6_final.gds

# Layout picture of the assembled GDS
engine-final-picture: $(ENGINE_BUILD)/6_final.gds
	klayout -zz -r $(ENGINE_ROOT)/flow/rs_slice/gds_picture.py -rd gds=$< -rd image=$(ENGINE_BUILD)/6_final.png \
	  -rd width=1600 -rd height=460
FORCE:

# Hand-off views of both levels, the flat timing of those views and their
# manifest. The engine's views are written from ENGINE_VIEW_ODB and its
# extracted wires. For a trial on a placed engine, set ENGINE_VIEW_ODB to a
# placed database and ENGINE_VIEW_SPEF empty: the wires are then estimated
# from the placement, with ideal clocks.
ENGINE_VIEW_ODB  ?= $(ENGINE_BUILD)/6_final.odb
ENGINE_VIEW_SPEF ?= $(ENGINE_BUILD)/6_final.spef
ENGINE_VIEW_GDS  ?= $(ENGINE_BUILD)/6_final.gds
ENGINE_VIEWS_DIR := $(ENGINE_BUILD)/views
HANDOFF_SLICE_BUILD := $(ENGINE_ROOT)/build/rs_slice
HANDOFF_SLICE_VIEWS := $(HANDOFF_SLICE_BUILD)/views
HANDOFF_MACRO_LIB   := $(ENGINE_ROOT)/build/platform/fakeregfile_64x64.lib
VIEWS_THREADS  ?= 4
VIEWS_OPENROAD := openroad -exit -no_init -no_splash -threads $(VIEWS_THREADS)

.PHONY: slice-handoff engine-handoff flat-views views-manifest

# Run one views session, printing its progress lines and keeping its log
define views_session
	@mkdir -p $(ENGINE_BUILD)/logs
	@$(2) $(VIEWS_OPENROAD) $(ENGINE_FLOW)/$(1).tcl > $(ENGINE_BUILD)/logs/$(3).log 2>&1 \
	  || { tail -20 $(ENGINE_BUILD)/logs/$(3).log; exit 1; }
	@grep '^views:' $(ENGINE_BUILD)/logs/$(3).log
endef

# Slice: its parasitics under each corner's name, and its constraints by mode,
# as committed and as read on the routed slice
# ASAP7 has one set of extraction rules, so one extraction serves every corner.
ENGINE_INPUTS_slice_handoff := $(HANDOFF_SLICE_BUILD)/6_final.odb $(HANDOFF_SLICE_VIEWS)/rs_slice.v \
  $(HANDOFF_SLICE_VIEWS)/rs_slice.spef $(SLICE_SDC) $(HANDOFF_MACRO_LIB) $(ENGINE_FLOW)/sdc_views.tcl
$(ENGINE_BUILD)/slice_handoff.inputs: $(HANDOFF_SLICE_VIEWS)/rs_slice.v
$(HANDOFF_SLICE_VIEWS)/rs_slice.shift.written.sdc: $(ENGINE_BUILD)/slice_handoff.inputs
	@echo "views: slice parasitics and constraints"
	for corner in ss tt ff; do \
	  ln -f $(HANDOFF_SLICE_VIEWS)/rs_slice.spef $(HANDOFF_SLICE_VIEWS)/rs_slice_$$corner.spef; \
	done
	cp $(SLICE_SDC) $(HANDOFF_SLICE_VIEWS)/
	$(call views_session,sdc_views,VIEW_ODB=$(HANDOFF_SLICE_BUILD)/6_final.odb \
	  VIEW_SPEF=$(HANDOFF_SLICE_VIEWS)/rs_slice.spef MACRO_LIB=$(HANDOFF_MACRO_LIB) \
	  VIEW_SDC=$(ENGINE_ROOT)/constraints/rs_slice.func.sdc VIEW_OUT=$(HANDOFF_SLICE_VIEWS)/rs_slice.func.written.sdc,slice_sdc_func)
	$(call views_session,sdc_views,VIEW_ODB=$(HANDOFF_SLICE_BUILD)/6_final.odb \
	  VIEW_SPEF=$(HANDOFF_SLICE_VIEWS)/rs_slice.spef MACRO_LIB=$(HANDOFF_MACRO_LIB) \
	  VIEW_SDC=$(ENGINE_ROOT)/constraints/rs_slice.shift.sdc VIEW_OUT=$@,slice_sdc_shift)

$(HANDOFF_SLICE_VIEWS)/rs_slice.gds: $(HANDOFF_SLICE_BUILD)/6_final.gds
	ln -f $< $@

slice-handoff: $(HANDOFF_SLICE_VIEWS)/rs_slice.shift.written.sdc $(HANDOFF_SLICE_VIEWS)/rs_slice.gds

# Engine: abstract and timing model at SS and FF, one openroad session for
# each corner, then the netlists, parasitics and constraints by mode
# Flat timing reads the slice's own parasitics into each instance, so each
# instance's file is the slice's.
ENGINE_VIEW_SDC := $(ENGINE_ROOT)/constraints/rs_engine.func.sdc $(ENGINE_ROOT)/constraints/rs_engine.shift.sdc
ENGINE_INPUTS_engine_handoff := $(ENGINE_VIEW_ODB) $(ENGINE_VIEW_SPEF) $(ENGINE_VIEW_SDC) \
  $(ENGINE_FLOW)/engine_views.tcl $(ENGINE_FLOW)/sdc_views.tcl $(ENGINE_ROOT)/flow/wire_rc.tcl \
  $(HANDOFF_SLICE_VIEWS)/rs_slice.v $(HANDOFF_SLICE_VIEWS)/rs_slice.spef \
  $(HANDOFF_SLICE_VIEWS)/rs_slice_ss.lib $(HANDOFF_SLICE_VIEWS)/rs_slice_ff.lib
ENGINE_SETTINGS_engine_handoff := $(ENGINE_VIEW_SPEF)
$(ENGINE_BUILD)/engine_handoff.inputs: $(ENGINE_VIEW_ODB) $(HANDOFF_SLICE_VIEWS)/rs_slice.v
$(ENGINE_VIEWS_DIR)/rs_engine_ff.lib: $(ENGINE_BUILD)/engine_handoff.inputs
	@mkdir -p $(ENGINE_VIEWS_DIR)
	@echo "views: engine from $(ENGINE_VIEW_ODB)"
	$(call views_session,engine_views,VIEW_CORNER=ss VIEW_ODB=$(ENGINE_VIEW_ODB) VIEW_SPEF=$(ENGINE_VIEW_SPEF) \
	  ENGINE_VIEWS=$(ENGINE_VIEWS_DIR) SLICE_VIEWS=$(HANDOFF_SLICE_VIEWS) ENGINE_SDC=$(ENGINE_SDC),engine_views_ss)
	$(call views_session,engine_views,VIEW_CORNER=ff VIEW_ODB=$(ENGINE_VIEW_ODB) VIEW_SPEF=$(ENGINE_VIEW_SPEF) \
	  ENGINE_VIEWS=$(ENGINE_VIEWS_DIR) SLICE_VIEWS=$(HANDOFF_SLICE_VIEWS) ENGINE_SDC=$(ENGINE_SDC),engine_views_ff)
	$(call views_session,sdc_views,VIEW_ODB=$(ENGINE_VIEW_ODB) VIEW_SPEF=$(ENGINE_VIEW_SPEF) SLICE_VIEWS=$(HANDOFF_SLICE_VIEWS) \
	  VIEW_SDC=$(ENGINE_ROOT)/constraints/rs_engine.func.sdc VIEW_OUT=$(ENGINE_VIEWS_DIR)/rs_engine.func.written.sdc,engine_sdc_func)
	$(call views_session,sdc_views,VIEW_ODB=$(ENGINE_VIEW_ODB) VIEW_SPEF=$(ENGINE_VIEW_SPEF) SLICE_VIEWS=$(HANDOFF_SLICE_VIEWS) \
	  VIEW_SDC=$(ENGINE_ROOT)/constraints/rs_engine.shift.sdc VIEW_OUT=$(ENGINE_VIEWS_DIR)/rs_engine.shift.written.sdc,engine_sdc_shift)
	cp $(ENGINE_VIEW_SDC) $(ENGINE_VIEWS_DIR)/
	ln -f $(HANDOFF_SLICE_VIEWS)/rs_slice.v $(ENGINE_VIEWS_DIR)/rs_slice.v
	for corner in ss ff; do \
	  $(if $(ENGINE_VIEW_SPEF),ln -f $(ENGINE_VIEW_SPEF) $(ENGINE_VIEWS_DIR)/rs_engine_$$corner.spef;) \
	  for slice in 0 1 2 3; do \
	    ln -f $(HANDOFF_SLICE_VIEWS)/rs_slice.spef $(ENGINE_VIEWS_DIR)/u_slice$${slice}_$$corner.spef; \
	  done; \
	done

$(ENGINE_VIEWS_DIR)/rs_engine.gds: $(ENGINE_VIEW_GDS)
	@mkdir -p $(@D)
	ln -f $< $@

engine-handoff: $(ENGINE_VIEWS_DIR)/rs_engine_ff.lib $(ENGINE_VIEWS_DIR)/rs_engine.gds

# Flat timing and the budget table of the hand-off views
# A timing miss leaves its reports and fails the flat timing of sign-off, not
# this step. A session that cannot run leaves a report out, and the manifest
# then fails.
FLAT_VIEWS := $(ENGINE_VIEWS_DIR)/flat
ENGINE_INPUTS_flat_views := $(ENGINE_VIEWS_DIR)/rs_engine.v $(ENGINE_VIEWS_DIR)/rs_slice.v \
  $(ENGINE_VIEWS_DIR)/rs_engine_ss.spef $(ENGINE_VIEWS_DIR)/rs_engine_ff.spef $(HANDOFF_SLICE_VIEWS)/rs_slice.spef \
  $(ENGINE_VIEW_SDC) $(HANDOFF_MACRO_LIB) $(ENGINE_ROOT)/flow/checks/flat_timing.tcl \
  $(ENGINE_ROOT)/flow/checks/budget_table.py $(ENGINE_ROOT)/signoff/rs_slice.toml $(ENGINE_ROOT)/signoff/rs_slice.limits.toml
ENGINE_SETTINGS_flat_views := $(ENGINE_VIEW_SPEF)
$(ENGINE_BUILD)/flat_views.inputs: $(ENGINE_VIEWS_DIR)/rs_engine_ff.lib $(HANDOFF_SLICE_VIEWS)/rs_slice.shift.written.sdc
$(FLAT_VIEWS)/budget_table.rst: $(ENGINE_BUILD)/flat_views.inputs
	@rm -rf $(FLAT_VIEWS)
	@echo "views: flat timing of the views"
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) flat-timing TARGETS_STAGE=final \
	  FLAT_OUT=$(FLAT_VIEWS) FLAT_PARASITICS=$(if $(ENGINE_VIEW_SPEF),extracted,estimated) \
	  TARGETS_MACRO_LIB=$(HANDOFF_MACRO_LIB) TARGETS_THREADS=$(VIEWS_THREADS) \
	  FLAT_ENGINE_NETLIST=$(ENGINE_VIEWS_DIR)/rs_engine.v FLAT_SLICE_NETLIST=$(ENGINE_VIEWS_DIR)/rs_slice.v \
	  'FLAT_ENGINE_SPEF=$(ENGINE_VIEWS_DIR)/rs_engine_$$(FLAT_CORNER).spef' \
	  'FLAT_SLICE_SPEF=$(HANDOFF_SLICE_VIEWS)/rs_slice_$$(FLAT_CORNER).spef' \
	  || echo "views: flat timing failed, its reports stay in $(FLAT_VIEWS)"
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) budget-table TARGETS_STAGE=final FLAT_OUT=$(FLAT_VIEWS) \
	  BUDGET_SOURCE_final='the hand-off views ($(if $(ENGINE_VIEW_SPEF),extracted,estimated) engine parasitics)' \
	  > $(FLAT_VIEWS)/budget_table.log 2>&1 \
	  || echo "views: the budget table failed, see $(FLAT_VIEWS)/budget_table.log"
	@grep -E 'FIGURE|FAIL|PASS' $(FLAT_VIEWS)/budget_table.log || true

flat-views: $(FLAT_VIEWS)/budget_table.rst

# Manifest of every view, which fails when one is missing or empty
# RUN names the run that built the databases, as in runs/.
RUN ?= unnamed
VIEWS_MANIFEST := $(ENGINE_ROOT)/build/views/MANIFEST
views-manifest: slice-handoff engine-handoff flat-views
	python3 $(ENGINE_ROOT)/flow/checks/views_manifest.py --root $(ENGINE_ROOT) --run '$(RUN)' \
	  --slice-views $(HANDOFF_SLICE_VIEWS) --engine-views $(ENGINE_VIEWS_DIR) \
	  --slice-db $(HANDOFF_SLICE_BUILD)/6_final.odb --engine-db $(ENGINE_VIEW_ODB) \
	  --engine-spef '$(ENGINE_VIEW_SPEF)' --out $(VIEWS_MANIFEST)
