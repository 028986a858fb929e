# ============================================================================
# Makefile : sifaka_rpe implementation flow
# ============================================================================

include flow/settings.mk

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c

ifeq ($(PDK_ROOT),)
$(error PDK_ROOT is not set)
endif
ifeq ($(FLOW_HOME),)
$(error FLOW_HOME is not set)
endif

BUILD     ?= build/$(DESIGN)
RTL_DIR   ?= rtl
RTL_FILES  = $(RTL_DIR)/rpe_pkg.sv $(filter-out $(RTL_DIR)/rpe_pkg.sv,$(sort $(wildcard $(RTL_DIR)/*.sv)))
SDC_FILES  = $(sort $(wildcard constraints/*.sdc))
LOGS       = $(BUILD)/logs

YOSYS_VERSION    = $(shell yosys -V)
OPENROAD_VERSION = $(shell openroad -version 2>/dev/null)

OPENROAD = QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit -threads $(THREADS)

export DESIGN THREADS RTL_FILES SYNTH_TOP
export BUILD_DIR = $(BUILD)
export TECH_LEF CELL_LEF SRAM_LEF CELL_LIB_SLOW CELL_LIB_FAST SRAM_LIB_SLOW SRAM_LIB_FAST KIT_RC
export DONT_USE_CELLS SYNTH_PERIOD_PS SYNTH_DRIVER SYNTH_LOAD SYNTH_GATE_MIN_FLOPS
export CORE_UTILIZATION CORE_ASPECT DIE_MARGIN SRAM_GAP SRAM_HALO APB_ZONE_WIDTH
export SOUTH_PIN_PITCH WEST_PIN_PITCH
export RAIL_WIDTH TM1_WIDTH TM1_PITCH M5_WIDTH M5_PITCH
export PLACE_DENSITY PLACE_TIMING_DRIVEN ROUTE_ADJUSTMENT SETUP_MARGIN HOLD_MARGIN REPAIR_TNS_PERCENT

.PHONY: all synth floorplan pdn place synth-unit early clean FORCE
.DELETE_ON_ERROR:

all: place

synth:     $(BUILD)/synth.v
floorplan: $(BUILD)/floorplan.odb
pdn:       $(BUILD)/pdn.odb
place:     $(BUILD)/place.odb

# ----------------------------------------------------------------------------
# Stage keys
# ----------------------------------------------------------------------------

# A key holds the hash of a stage's input files and settings, and is rewritten
# only when that hash changes. Each product depends on its key alone, so a
# stage reruns when the content of an input changes and never for a date.
define key
	@mkdir -p $(@D)
	@{ printf '%s\n' $(foreach v,$(2),'$(v)=$($(v))') && sha256sum $(1) | sed 's|$(BUILD)/||'; } > $@.inputs
	@sha256sum < $@.inputs | cut -d' ' -f1 > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi
endef

# Runs a stage's tool with its log, and shows the log's end if it fails
define run
	@mkdir -p $(LOGS)
	@echo "$(1): $(2)"
	@$(2) > $(LOGS)/$(1).log 2>&1 || { tail -n 40 $(LOGS)/$(1).log; exit 1; }
endef

$(BUILD)/synth.key: FORCE
	$(call key,$(RTL_FILES) flow/synth.tcl $(CELL_LIB_SLOW) $(SRAM_LIB_SLOW), \
	    YOSYS_VERSION SYNTH_TOP DONT_USE_CELLS SYNTH_PERIOD_PS SYNTH_DRIVER SYNTH_LOAD SYNTH_GATE_MIN_FLOPS)

$(BUILD)/floorplan.key: $(BUILD)/synth.v FORCE
	$(call key,$< flow/floorplan.tcl flow/open.tcl $(SDC_FILES) $(TECH_LEF) $(CELL_LEF) $(SRAM_LEF) \
	    $(CELL_LIB_SLOW) $(CELL_LIB_FAST) $(SRAM_LIB_SLOW) $(SRAM_LIB_FAST) $(KIT_RC), \
	    OPENROAD_VERSION DONT_USE_CELLS CORE_UTILIZATION CORE_ASPECT DIE_MARGIN SRAM_GAP SRAM_HALO \
	    APB_ZONE_WIDTH SOUTH_PIN_PITCH WEST_PIN_PITCH TM1_PITCH)

$(BUILD)/pdn.key: $(BUILD)/floorplan.odb FORCE
	$(call key,$< flow/pdn.tcl flow/open.tcl, \
	    OPENROAD_VERSION RAIL_WIDTH TM1_WIDTH TM1_PITCH M5_WIDTH M5_PITCH)

$(BUILD)/place.key: $(BUILD)/pdn.odb FORCE
	$(call key,$< flow/place.tcl flow/open.tcl $(SDC_FILES) \
	    $(CELL_LIB_SLOW) $(CELL_LIB_FAST) $(SRAM_LIB_SLOW) $(SRAM_LIB_FAST) $(KIT_RC), \
	    OPENROAD_VERSION DONT_USE_CELLS PLACE_DENSITY PLACE_TIMING_DRIVEN ROUTE_ADJUSTMENT \
	    SETUP_MARGIN HOLD_MARGIN REPAIR_TNS_PERCENT)

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

$(BUILD)/synth.v: $(BUILD)/synth.key
	$(call run,synth,yosys -c flow/synth.tcl)

$(BUILD)/floorplan.odb: $(BUILD)/floorplan.key
	$(call run,floorplan,$(OPENROAD) flow/floorplan.tcl)

$(BUILD)/pdn.odb: $(BUILD)/pdn.key
	$(call run,pdn,$(OPENROAD) flow/pdn.tcl)

$(BUILD)/place.odb: $(BUILD)/place.key
	$(call run,place,$(OPENROAD) flow/place.tcl)

# One unit on its own, for its cell count
synth-unit:
	$(if $(UNIT),,$(error name the module, as in make synth-unit UNIT=rpe_gradient))
	$(call run,synth_$(UNIT),env SYNTH_TOP=$(UNIT) BUILD_DIR=$(BUILD)/units/$(UNIT) yosys -c flow/synth.tcl)
	@cat $(BUILD)/units/$(UNIT)/reports/synth_units.txt

# Constraints and taps of the placed design
early: $(BUILD)/place.odb
	signoff run signoff/$(DESIGN).toml --early $(BUILD)/place.odb

clean:
	rm -rf $(BUILD)

FORCE:
