# rs_engine flow

ENGINE_ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
ENGINE_FLOW  := $(ENGINE_ROOT)/flow/rs_engine
ENGINE_BUILD := $(ENGINE_ROOT)/build/rs_engine
SLICE_VIEWS  := $(ENGINE_ROOT)/build/rs_slice/views

ENGINE_THREADS ?= 4
ENGINE_SDC     := $(ENGINE_ROOT)/constraints/rs_engine.func.sdc
ENGINE_EARLY   := $(ENGINE_BUILD)/1_synth.v

# The slice's placed database, which the slice flow builds
SLICE_VIEW_ODB ?= $(ENGINE_ROOT)/build/rs_slice/5_place.odb
SLICE_VIEW_SDC := $(ENGINE_ROOT)/constraints/rs_slice.func.sdc
SLICE_VIEW_LIB := $(ENGINE_ROOT)/build/platform/fakeregfile_64x64.lib

# Yosys maps flops to DFFHQx4, which has no scan twin, and the platform
# resets DONT_USE_CELLS, so the list goes on make's command line.
ENGINE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
ENGINE_ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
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

.PHONY: engine-views engine-synth engine-floorplan engine-place engine-check FORCE

# Stamps of input hashes, rewritten only when a hash changes
$(ENGINE_BUILD)/%.inputs: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(ENGINE_INPUTS_$*); echo '$(ENGINE_SETTINGS_$*)'; } > $@.new
	@cmp -s $@.new $@ || mv $@.new $@
	@rm -f $@.new

# Slice views, one openroad session for each corner
# Sign-off also reads a typical view, so one is written beside SS and FF.
ENGINE_INPUTS_views := $(SLICE_VIEW_ODB) $(SLICE_VIEW_SDC) $(SLICE_VIEW_LIB) $(ENGINE_FLOW)/views.tcl
$(ENGINE_BUILD)/views.inputs: $(SLICE_VIEW_ODB) $(SLICE_VIEW_LIB)
$(SLICE_VIEWS)/rs_slice_ss.lib: $(ENGINE_BUILD)/views.inputs
	$(call engine_stage,views,VIEW_CORNER=ss SLICE_ODB=$(SLICE_VIEW_ODB) SLICE_SDC=$(SLICE_VIEW_SDC) MACRO_LIB=$(SLICE_VIEW_LIB))
	@cp $(ENGINE_BUILD)/logs/views.log $(ENGINE_BUILD)/logs/views_ss.log
	$(call engine_stage,views,VIEW_CORNER=tt SLICE_ODB=$(SLICE_VIEW_ODB) SLICE_SDC=$(SLICE_VIEW_SDC) MACRO_LIB=$(SLICE_VIEW_LIB))
	@cp $(ENGINE_BUILD)/logs/views.log $(ENGINE_BUILD)/logs/views_tt.log
	$(call engine_stage,views,VIEW_CORNER=ff SLICE_ODB=$(SLICE_VIEW_ODB) SLICE_SDC=$(SLICE_VIEW_SDC) MACRO_LIB=$(SLICE_VIEW_LIB))
	@cp $(ENGINE_BUILD)/logs/views.log $(ENGINE_BUILD)/logs/views_ff.log

engine-views: $(SLICE_VIEWS)/rs_slice_ss.lib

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

# Floorplan and power grid
ENGINE_COMMON := $(ENGINE_FLOW)/setup.tcl $(ENGINE_SDC)
$(ENGINE_BUILD)/2_floorplan.odb: $(ENGINE_BUILD)/1_synth.v $(SLICE_VIEWS)/rs_slice_ss.lib \
    $(ENGINE_FLOW)/floorplan.tcl $(ENGINE_COMMON)
	$(call engine_stage,floorplan)

$(ENGINE_BUILD)/3_pdn.odb: $(ENGINE_BUILD)/2_floorplan.odb $(ENGINE_FLOW)/pdn.tcl $(ENGINE_COMMON)
	$(call engine_stage,pdn)

engine-floorplan: $(ENGINE_BUILD)/3_pdn.odb

# Scan chains and placement
$(ENGINE_BUILD)/4_scan.odb: $(ENGINE_BUILD)/3_pdn.odb $(ENGINE_FLOW)/scan.tcl $(ENGINE_COMMON)
	$(call engine_stage,scan)

$(ENGINE_BUILD)/5_place.odb: $(ENGINE_BUILD)/4_scan.odb $(ENGINE_FLOW)/place.tcl $(ENGINE_COMMON)
	$(call engine_stage,place)

engine-place: $(ENGINE_BUILD)/5_place.odb

# Floorplan and scan targets on the placed engine
engine-check: $(ENGINE_BUILD)/5_place.odb
	$(ENGINE_ENV) ENGINE_ODB=$< ENGINE_ROOT=$(ENGINE_ROOT) \
	  $(ENGINE_OPENROAD) $(ENGINE_ROOT)/flow/checks/engine_targets.tcl
FORCE:
