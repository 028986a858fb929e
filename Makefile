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

# Revision A builds from rtl/. Revisions B (REVISION=b) and B1 (REVISION=b1)
# build from a copy of rtl/ and tb/ with their own patches applied in order.
# Revision B's layout starts from revision A's grid database, and revision
# B1's layout is a metal-only change of revision B's final database. The
# 160 MHz speed grade of revision A (REVISION=a160) builds from a copy of
# rtl/ with its own patch applied, with the settings of flow/settings_a160.mk
# and the constraints of constraints/a160/, and its layout starts from
# revision A's grid database, as revision B's does.
# The low-power revision LP of revision A (REVISION=lp) builds from a copy of
# rtl/ and tb/ with its patch applied, with the clock tree of
# flow/settings_lp.mk, and its layout starts from revision A's grid database.
REVISION  ?= a
A_BUILD   := build/$(DESIGN)
B_BUILD   := build/$(DESIGN)_b
B1_BUILD  := build/$(DESIGN)_b1
A160_BUILD := build/$(DESIGN)_a160
LP_BUILD   := build/$(DESIGN)_lp
PATCHES_b  = eco/sifaka_rpe_b_rtl.patch eco/sifaka_rpe_b_tb.patch
PATCHES_b1 = $(PATCHES_b) eco/sifaka_rpe_b1_rtl.patch eco/sifaka_rpe_b1_tb.patch
PATCHES_lp = eco/sifaka_rpe_lp_rtl.patch
PATCHES_a160 = eco/sifaka_rpe_a160_rtl.patch

ifeq ($(REVISION),a)
BUILD     ?= $(A_BUILD)
RTL_DIR   ?= rtl
else ifeq ($(REVISION),b)
BUILD     ?= $(B_BUILD)
SOURCE    := $(B_BUILD)/source
else ifeq ($(REVISION),b1)
BUILD     ?= $(B1_BUILD)
SOURCE    := $(B1_BUILD)/source
else ifeq ($(REVISION),a160)
BUILD     ?= $(A160_BUILD)
SOURCE    := $(A160_BUILD)/source
include flow/settings_a160.mk
else ifeq ($(REVISION),lp)
BUILD     ?= $(LP_BUILD)
SOURCE    := $(LP_BUILD)/source
include flow/settings_lp.mk
else
$(error REVISION is a, b, b1, a160 or lp)
endif

# A patch may add RTL files, so the list is read from the patches too
PATCHES     = $(PATCHES_$(REVISION))
PATCH_RTL   = $(if $(PATCHES),$(shell sed -n 's|^+++ b/rtl/\([^ \t]*\.sv\).*|\1|p' $(PATCHES)))
RTL_NAMES   = rpe_pkg.sv $(filter-out rpe_pkg.sv,$(sort $(notdir $(wildcard rtl/*.sv)) $(PATCH_RTL)))
RTL_DIR    ?= $(BUILD)/source/rtl
RTL_FILES  = $(addprefix $(RTL_DIR)/,$(RTL_NAMES))
SDC_DIR    = $(if $(filter a160,$(REVISION)),constraints/a160,constraints)
SDC_FILES  = $(sort $(wildcard $(SDC_DIR)/*.sdc))
LOGS       = $(BUILD)/logs

YOSYS_VERSION    = $(shell yosys -V)
OPENROAD_VERSION = $(shell openroad -version 2>/dev/null)
KLAYOUT_VERSION  = $(shell klayout -v 2>/dev/null)

OPENROAD = QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit -threads $(THREADS)

# The stage scripts read the functional constraints as
# constraints/sifaka_rpe_func.sdc from their working folder. Revisions A, B
# and B1 run them from the project's root. The speed grade runs them from
# $(BUILD)/run, whose constraints folder is constraints/a160, so that the
# shared scripts, and the stage keys of the other revisions, stay as they are.
ifeq ($(REVISION),a160)
STAGE_RUN      = $(BUILD)/run
# A copy of the project can hold the links as folders (the signoff command's
# fault runs copy the build folder), and a link made inside such a folder
# would leave the stage reading the copied scripts, so the three are made
# afresh before every stage.
STAGE_LINKS    = mkdir -p $(STAGE_RUN) && \
                 rm -rf $(STAGE_RUN)/flow $(STAGE_RUN)/scripts $(STAGE_RUN)/constraints && \
                 ln -s $(CURDIR)/flow $(STAGE_RUN)/flow && \
                 ln -s $(CURDIR)/scripts $(STAGE_RUN)/scripts && \
                 ln -s $(CURDIR)/$(SDC_DIR) $(STAGE_RUN)/constraints
STAGE_OPENROAD = env -C $(STAGE_RUN) $(OPENROAD)
STAGE_PATH     = $(abspath $(1))
else
STAGE_OPENROAD = $(OPENROAD)
STAGE_PATH     = $(1)
endif

export DESIGN THREADS RTL_FILES SYNTH_TOP
export BUILD_DIR = $(call STAGE_PATH,$(BUILD))
export TECH_LEF CELL_LEF SRAM_LEF CELL_LIB_SLOW CELL_LIB_FAST CELL_LIB_TYP SRAM_LIB_SLOW SRAM_LIB_FAST SRAM_LIB_TYP KIT_RC
export DONT_USE_CELLS SYNTH_PERIOD_PS SYNTH_DRIVER SYNTH_LOAD SYNTH_GATE_MIN_FLOPS
export CORE_UTILIZATION CORE_ASPECT DIE_MARGIN SRAM_GAP SRAM_HALO APB_ZONE_WIDTH
export SOUTH_PIN_PITCH WEST_PIN_PITCH
export RAIL_WIDTH TM1_WIDTH TM1_PITCH M5_WIDTH M5_PITCH
export PLACE_DENSITY PLACE_TIMING_DRIVEN ROUTE_ADJUSTMENT SETUP_MARGIN HOLD_MARGIN ECO_HOLD_MARGIN ECO_SETUP_MARGIN
export CAP_MARGIN SLEW_MARGIN DIODE_NET_BUFFER
export REPAIR_TNS_PERCENT
export CTS_BUFFERS CTS_ROOT_BUFFER CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_BUF_DISTANCE
export ROUTE_LAYERS ROUTE_LAYER_ADJUSTMENTS ANTENNA_CELL ANTENNA_MARGIN FILL_CELLS ROUTE_END_ITERATION RCX_RULES
export CELL_GDS SRAM_GDS LAYER_MAP

.PHONY: all source synth floorplan pdn place scan cts grt route finish gds views synth-unit early clean FORCE
.DELETE_ON_ERROR:

all: gds views

synth:     $(BUILD)/synth.v
floorplan: $(BUILD)/floorplan.odb
pdn:       $(BUILD)/pdn.odb
place:     $(BUILD)/place.odb
scan:      $(BUILD)/scan.odb
cts:       $(BUILD)/cts.odb
grt:       $(BUILD)/grt.odb
route:     $(BUILD)/route.odb
finish:    $(BUILD)/final.odb
gds:       $(BUILD)/final.gds

VIEWS        = $(BUILD)/views
VIEW_CORNERS = slow fast typ
views: $(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN)_shift.sdc $(VIEWS)/$(DESIGN).gds $(VIEWS)/$(DESIGN).spef \
       $(foreach c,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN)_$(c).lib)

# ----------------------------------------------------------------------------
# Stage keys
# ----------------------------------------------------------------------------

# A key holds the hash of a stage's input files and settings, and is rewritten
# only when that hash changes. Each product depends on its key alone, so a
# stage reruns when the content of an input changes and never for a date.
# Parallel makes of revisions B and the grade each remake revision A's grid
# keys, so each writes its list and hash to files of its own and renames
# them into place
define key
	@mkdir -p $(@D)
	@tmp=$@.$$$$; \
	{ printf '%s\n' $(foreach v,$(2),'$(v)=$($(v))') && sha256sum $(1) | sed 's|$(BUILD)/||'; } > $$tmp.inputs && \
	sha256sum < $$tmp.inputs | cut -d' ' -f1 > $$tmp.new && \
	mv -f $$tmp.inputs $@.inputs && \
	if cmp -s $$tmp.new $@; then rm -f $$tmp.new; else mv -f $$tmp.new $@; echo "$(@F): inputs changed"; fi
endef

# Runs a stage's tool with its log, and shows the log's end if it fails
define run
	@mkdir -p $(LOGS)
	$(if $(STAGE_RUN),@$(STAGE_LINKS))
	@echo "$(1): $(2)"
	@( $(2) ) > $(LOGS)/$(1).log 2>&1 || { tail -n 40 $(LOGS)/$(1).log; exit 1; }
endef

# ----------------------------------------------------------------------------
# Sources of revisions B, B1 and LP and of the speed grade
# ----------------------------------------------------------------------------

ifneq ($(filter b b1 lp a160,$(REVISION)),)
source: $(SOURCE)/done

$(SOURCE).key: FORCE
	$(call key,$(sort $(wildcard rtl/*.sv tb/*.sv)) $(PATCHES),PATCHES)

$(SOURCE)/done: $(SOURCE).key
	@rm -rf $(@D)
	@mkdir -p $(@D)
	cp -r rtl tb $(@D)/
	@for patch in $(PATCHES); do \
	  echo "patch -p1 < $$patch"; \
	  patch -s -p1 -d $(@D) < $$patch || exit 1; \
	done
	@touch $@

$(RTL_FILES): $(SOURCE)/done
$(BUILD)/synth.key: $(SOURCE)/done
else
source:
	@echo "revision A builds from rtl/"
endif

# ----------------------------------------------------------------------------
# Stage keys
# ----------------------------------------------------------------------------

$(BUILD)/synth.key: FORCE
	$(call key,$(RTL_FILES) flow/synth.tcl $(CELL_LIB_SLOW) $(SRAM_LIB_SLOW), \
	    YOSYS_VERSION SYNTH_TOP DONT_USE_CELLS SYNTH_PERIOD_PS SYNTH_DRIVER SYNTH_LOAD SYNTH_GATE_MIN_FLOPS)

$(BUILD)/floorplan.key: $(BUILD)/synth.v FORCE
	$(call key,$< flow/floorplan.tcl flow/open.tcl $(SDC_FILES) $(TECH_LEF) $(CELL_LEF) $(SRAM_LEF) \
	    $(CELL_LIB_SLOW) $(CELL_LIB_FAST) $(SRAM_LIB_SLOW) $(SRAM_LIB_FAST) $(KIT_RC), \
	    OPENROAD_VERSION DONT_USE_CELLS CORE_UTILIZATION CORE_ASPECT DIE_MARGIN SRAM_GAP SRAM_HALO \
	    APB_ZONE_WIDTH SOUTH_PIN_PITCH WEST_PIN_PITCH TM1_PITCH)

ifeq ($(REVISION),a)
$(BUILD)/pdn.key: $(BUILD)/floorplan.odb FORCE
	$(call key,$< flow/pdn.tcl flow/open.tcl, \
	    OPENROAD_VERSION RAIL_WIDTH TM1_WIDTH TM1_PITCH M5_WIDTH M5_PITCH)
else ifneq ($(filter b a160 lp,$(REVISION)),)
# Revisions B and LP and the speed grade take outline, pins, SRAMs and grid
# from revision A's grid database
$(BUILD)/pdn.key: $(BUILD)/synth.v $(A_BUILD)/pdn.odb FORCE
	$(call key,$(BUILD)/synth.v $(A_BUILD)/pdn.odb flow/eco_start.tcl flow/open.tcl $(SDC_FILES) $(TECH_LEF) $(CELL_LEF) $(SRAM_LEF) \
	    $(CELL_LIB_SLOW) $(CELL_LIB_FAST) $(SRAM_LIB_SLOW) $(SRAM_LIB_FAST) $(KIT_RC), \
	    OPENROAD_VERSION DONT_USE_CELLS)
endif

$(BUILD)/place.key: $(BUILD)/pdn.odb FORCE
	$(call key,$< flow/place.tcl flow/spares.tcl flow/open.tcl $(SDC_FILES) $(OWN_PLACE_FILES) \
	    $(CELL_LIB_SLOW) $(CELL_LIB_FAST) $(SRAM_LIB_SLOW) $(SRAM_LIB_FAST) $(KIT_RC), \
	    OPENROAD_VERSION DONT_USE_CELLS PLACE_DENSITY PLACE_TIMING_DRIVEN ROUTE_ADJUSTMENT \
	    SETUP_MARGIN HOLD_MARGIN CAP_MARGIN REPAIR_TNS_PERCENT SRAM_HALO $(OWN_PLACE_SETTINGS))

$(BUILD)/scan.key: $(BUILD)/place.odb FORCE
	$(call key,$< flow/scan.tcl flow/open.tcl $(SDC_FILES) \
	    $(CELL_LIB_SLOW) $(CELL_LIB_FAST) $(SRAM_LIB_SLOW) $(SRAM_LIB_FAST) $(KIT_RC), \
	    OPENROAD_VERSION DONT_USE_CELLS)

$(BUILD)/cts.key: $(BUILD)/scan.odb FORCE
	$(call key,$< flow/cts.tcl flow/open.tcl $(SDC_FILES) $(OWN_CTS_FILES) \
	    $(CELL_LIB_SLOW) $(CELL_LIB_FAST) $(SRAM_LIB_SLOW) $(SRAM_LIB_FAST) $(KIT_RC), \
	    OPENROAD_VERSION DONT_USE_CELLS CTS_BUFFERS CTS_ROOT_BUFFER CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER \
	    CTS_BUF_DISTANCE SETUP_MARGIN HOLD_MARGIN REPAIR_TNS_PERCENT SRAM_HALO $(OWN_CTS_SETTINGS))

$(BUILD)/grt.key: $(BUILD)/cts.odb FORCE
	$(call key,$< flow/grt.tcl flow/diodes.tcl flow/diode_nets.tcl flow/open.tcl $(SDC_FILES) \
	    $(CELL_LIB_SLOW) $(CELL_LIB_FAST) $(SRAM_LIB_SLOW) $(SRAM_LIB_FAST) $(KIT_RC), \
	    OPENROAD_VERSION DONT_USE_CELLS ROUTE_LAYERS ROUTE_LAYER_ADJUSTMENTS ANTENNA_CELL ANTENNA_MARGIN \
	    SETUP_MARGIN HOLD_MARGIN CAP_MARGIN SLEW_MARGIN DIODE_NET_BUFFER REPAIR_TNS_PERCENT SRAM_HALO)

$(BUILD)/route.key: $(BUILD)/grt.odb FORCE
	$(call key,$< flow/route.tcl flow/open.tcl $(SDC_FILES) \
	    $(CELL_LIB_SLOW) $(CELL_LIB_FAST) $(SRAM_LIB_SLOW) $(SRAM_LIB_FAST) $(KIT_RC) $(RCX_RULES), \
	    OPENROAD_VERSION DONT_USE_CELLS ROUTE_LAYERS ANTENNA_CELL ROUTE_END_ITERATION)

ifeq ($(REVISION),a160)
$(BUILD)/grade_route.key: $(BUILD)/route_tree.odb FORCE
	$(call key,$< $(BUILD)/route_tree.spef flow/open.tcl $(SDC_FILES) $(OWN_ROUTE_FILES) \
	    $(CELL_LIB_SLOW) $(CELL_LIB_FAST) $(SRAM_LIB_SLOW) $(SRAM_LIB_FAST) $(KIT_RC) $(RCX_RULES), \
	    OPENROAD_VERSION DONT_USE_CELLS ROUTE_LAYERS ROUTE_LAYER_ADJUSTMENTS ANTENNA_CELL ROUTE_END_ITERATION \
	    $(OWN_ROUTE_SETTINGS))

$(BUILD)/grade_size.key: $(BUILD)/route_balanced.odb FORCE
	$(call key,$< $(BUILD)/route_balanced.spef flow/grade_size.tcl flow/open.tcl $(SDC_FILES) \
	    $(CELL_LIB_SLOW) $(CELL_LIB_FAST) $(SRAM_LIB_SLOW) $(SRAM_LIB_FAST) $(KIT_RC) $(RCX_RULES), \
	    OPENROAD_VERSION DONT_USE_CELLS ROUTE_LAYERS ROUTE_LAYER_ADJUSTMENTS ANTENNA_CELL ROUTE_END_ITERATION \
	    $(OWN_SIZE_SETTINGS))
endif

$(BUILD)/finish.key: $(BUILD)/route.odb FORCE
	$(call key,$< flow/finish.tcl flow/diodes.tcl flow/antenna_margin.tcl flow/diode_nets.tcl flow/open.tcl $(SDC_FILES) \
	    $(CELL_LIB_SLOW) $(CELL_LIB_FAST) $(SRAM_LIB_SLOW) $(SRAM_LIB_FAST) $(KIT_RC) $(RCX_RULES), \
	    OPENROAD_VERSION FILL_CELLS ROUTE_LAYERS ROUTE_LAYER_ADJUSTMENTS ROUTE_END_ITERATION ANTENNA_CELL \
	    ECO_SETUP_MARGIN ECO_HOLD_MARGIN CAP_MARGIN SLEW_MARGIN DIODE_NET_BUFFER REPAIR_TNS_PERCENT SRAM_HALO ANTENNA_MARGIN)

# Revisions A and B and the speed grade repair their routed database a second
# time, on the first round's extraction, because the first round estimates
# the nets that it changes without their wires and can miss by more than it
# gains (revision B's new nets; a buffer of fanout repair at 0.87 ns of slew
# in revision A and in the speed grade)
ifneq ($(filter a b a160,$(REVISION)),)
$(BUILD)/eco.key: $(BUILD)/repair.odb FORCE
	$(call key,$< $(BUILD)/repair.spef flow/finish.tcl flow/diodes.tcl flow/antenna_margin.tcl flow/diode_nets.tcl flow/open.tcl $(SDC_FILES) \
	    $(CELL_LIB_SLOW) $(CELL_LIB_FAST) $(SRAM_LIB_SLOW) $(SRAM_LIB_FAST) $(KIT_RC) $(RCX_RULES), \
	    OPENROAD_VERSION FILL_CELLS ROUTE_LAYERS ROUTE_LAYER_ADJUSTMENTS ROUTE_END_ITERATION ANTENNA_CELL \
	    ECO_SETUP_MARGIN ECO_HOLD_MARGIN CAP_MARGIN SLEW_MARGIN DIODE_NET_BUFFER REPAIR_TNS_PERCENT SRAM_HALO ANTENNA_MARGIN)
endif

ifeq ($(REVISION),b1)
$(BUILD)/metal_eco.key: $(BUILD)/synth.v $(B_BUILD)/final.odb FORCE
	$(call key,$(BUILD)/synth.v $(B_BUILD)/final.odb $(B_BUILD)/final_slow.spef $(B_BUILD)/final_fast.spef \
	    flow/metal_eco.tcl flow/diodes.tcl flow/diode_nets.tcl flow/open.tcl $(SDC_FILES) \
	    $(CELL_LIB_SLOW) $(CELL_LIB_FAST) $(SRAM_LIB_SLOW) $(SRAM_LIB_FAST) $(KIT_RC) $(RCX_RULES), \
	    OPENROAD_VERSION ROUTE_LAYERS ROUTE_LAYER_ADJUSTMENTS ROUTE_END_ITERATION ANTENNA_CELL SRAM_HALO)
endif

$(BUILD)/gds.key: $(BUILD)/final.def FORCE
	$(call key,$< flow/gds.py $(TECH_LEF) $(CELL_LEF) $(SRAM_LEF) $(CELL_GDS) $(SRAM_GDS) $(LAYER_MAP), \
	    KLAYOUT_VERSION)

$(BUILD)/views.key: $(BUILD)/final.odb FORCE
	$(call key,$< $(BUILD)/final.spef $(BUILD)/final_slow.spef $(BUILD)/final_fast.spef flow/views.tcl \
	    scripts/drive_delay.tcl $(SDC_FILES) \
	    $(CELL_LIB_SLOW) $(CELL_LIB_FAST) $(CELL_LIB_TYP) $(SRAM_LIB_SLOW) $(SRAM_LIB_FAST) $(SRAM_LIB_TYP), \
	    OPENROAD_VERSION)

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

$(BUILD)/synth.v: $(BUILD)/synth.key
	$(call run,synth,yosys -c flow/synth.tcl)

$(BUILD)/floorplan.odb: $(BUILD)/floorplan.key
	$(call run,floorplan,$(OPENROAD) flow/floorplan.tcl)

ifeq ($(REVISION),a)
$(BUILD)/pdn.odb: $(BUILD)/pdn.key
	$(call run,pdn,$(OPENROAD) flow/pdn.tcl)
else ifneq ($(filter b a160 lp,$(REVISION)),)
$(BUILD)/pdn.odb: $(BUILD)/pdn.key
	$(call run,eco_start,env START_DB=$(call STAGE_PATH,$(A_BUILD)/pdn.odb) $(STAGE_OPENROAD) flow/eco_start.tcl)

$(A_BUILD)/pdn.odb: FORCE
	$(MAKE) --no-print-directory REVISION=a pdn
endif

ifeq ($(REVISION),a160)
# The speed grade replaces the repair trees of scan_en and the resets with
# planned trees once the shared stage has placed and repaired the design
$(BUILD)/place.odb: $(BUILD)/place.key
	$(call run,place,$(STAGE_OPENROAD) flow/place.tcl)
	mv $(BUILD)/place.odb $(BUILD)/place_repaired.odb
	$(call run,grade_trees,$(STAGE_OPENROAD) flow/grade_trees.tcl)
else
$(BUILD)/place.odb: $(BUILD)/place.key
	$(call run,place,$(OPENROAD) flow/place.tcl)
endif

$(BUILD)/scan.odb: $(BUILD)/scan.key
	$(call run,scan,$(STAGE_OPENROAD) flow/scan.tcl)

ifeq ($(REVISION),a160)
# The speed grade's SRAM clocks are advanced against their capture flops once
# the shared stage has built the tree
$(BUILD)/cts.odb: $(BUILD)/cts.key
	$(call run,cts,$(STAGE_OPENROAD) flow/cts.tcl)
	mv $(BUILD)/cts.odb $(BUILD)/cts_tree.odb
	$(call run,grade_cts,$(STAGE_OPENROAD) flow/grade_cts.tcl)
else ifeq ($(REVISION),lp)
# Revision LP builds its clock tree for power inside the shared stage's steps
$(BUILD)/cts.odb: $(BUILD)/cts.key
	$(call run,cts,$(OPENROAD) flow/lp_tree.tcl)
else
$(BUILD)/cts.odb: $(BUILD)/cts.key
	$(call run,cts,$(OPENROAD) flow/cts.tcl)
endif

$(BUILD)/grt.odb: $(BUILD)/grt.key
	$(call run,grt,$(STAGE_OPENROAD) flow/grt.tcl)

ifeq ($(REVISION),a160)
# The speed grade's clock tree is balanced once more on the routed wires'
# extraction, in two passes, once the shared stage has routed the design, and
# its clock gates are skewed and its cells sized on that extraction. Both
# steps have keys of their own, so that a change to either does not route the
# design again.
$(BUILD)/route_tree.odb: $(BUILD)/route.key
	$(call run,route,$(STAGE_OPENROAD) flow/route.tcl)
	mv $(BUILD)/route.spef $(BUILD)/route_tree.spef
	mv $(BUILD)/route.odb $(BUILD)/route_tree.odb

$(BUILD)/route_balanced.odb: $(BUILD)/grade_route.key
	$(call run,grade_route,env ROUTE_BALANCE_PASS=1 $(STAGE_OPENROAD) flow/grade_route.tcl)
	mv $(BUILD)/route.spef $(BUILD)/route_pass1.spef
	mv $(BUILD)/route.odb $(BUILD)/route_pass1.odb
	$(call run,grade_route_2,env ROUTE_BALANCE_PASS=2 $(STAGE_OPENROAD) flow/grade_route.tcl)
	mv $(BUILD)/route.spef $(BUILD)/route_balanced.spef
	mv $(BUILD)/route.odb $(BUILD)/route_balanced.odb

$(BUILD)/route.odb: $(BUILD)/grade_size.key
	$(call run,grade_size,$(STAGE_OPENROAD) flow/grade_size.tcl)
else
$(BUILD)/route.odb: $(BUILD)/route.key
	$(call run,route,$(STAGE_OPENROAD) flow/route.tcl)
endif

# The final database, its netlist and its DEF come from one run
ifeq ($(REVISION),lp)
$(BUILD)/final.odb: $(BUILD)/finish.key
	$(call run,finish,$(OPENROAD) flow/finish.tcl)
else ifneq ($(filter a b a160,$(REVISION)),)
$(BUILD)/repair.odb: $(BUILD)/finish.key
	$(call run,finish,env FINISH_TO=repair $(STAGE_OPENROAD) flow/finish.tcl)

$(BUILD)/final.odb: $(BUILD)/eco.key
	$(call run,eco,env FINISH_FROM=repair FINISH_TO=final FINISH_STAGE=eco $(STAGE_OPENROAD) flow/finish.tcl)
else
# Revision B1 rewires spare cells in revision B's final database
$(BUILD)/final.odb: $(BUILD)/metal_eco.key
	$(call run,metal_eco,env START_DB=$(B_BUILD)/final.odb $(OPENROAD) flow/metal_eco.tcl)

$(B_BUILD)/final.odb: FORCE
	$(MAKE) --no-print-directory REVISION=b finish
endif

$(BUILD)/final.v $(BUILD)/final.def: $(BUILD)/final.odb

$(BUILD)/final.gds: $(BUILD)/gds.key
	$(call run,gds,klayout -b -rd design=$(DESIGN) -rd build=$(BUILD) -r flow/gds.py)

# Hand-off views. Each timing model and the shift constraints come from a
# session of their own, and the abstract, netlist, functional constraints and
# pin list from one more.
$(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN)_func.sdc $(VIEWS)/$(DESIGN)_pins.csv &: $(BUILD)/views.key
	$(call run,views,$(STAGE_OPENROAD) flow/views.tcl)

$(VIEWS)/$(DESIGN)_%.lib: $(BUILD)/views.key
	$(call run,views_$*,env VIEW_CORNER=$* $(STAGE_OPENROAD) flow/views.tcl)

$(VIEWS)/$(DESIGN)_shift.sdc: $(BUILD)/views.key
	$(call run,views_shift,env VIEW_MODE=shift $(STAGE_OPENROAD) flow/views.tcl)

$(VIEWS)/$(DESIGN).gds: $(BUILD)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/$(DESIGN).spef: $(BUILD)/final.odb
	@mkdir -p $(@D)
	cp $(BUILD)/final.spef $@
	cp $(BUILD)/final_slow.spef $(VIEWS)/$(DESIGN)_slow.spef
	cp $(BUILD)/final_fast.spef $(VIEWS)/$(DESIGN)_fast.spef

# Each timing model against the block at its corner, port by port. The tables
# go to compare_<corner>.txt in the views, and the run fails past the bounds
# that scripts/compare_models.tcl sets.
.PHONY: compare-models
compare-models: views
	COMPARE_CORNERS="$(VIEW_CORNERS)" SDC_DIR=$(SDC_DIR) scripts/compare_models.sh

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

# ============================================================================
# Own checks
# ============================================================================

# check-floorplan reads the newest stage database from placement on, and
# check-targets and scan-shift read the final views, unless DATABASE, NETLIST
# or CHAINS names another. Their files go to CHECK_DIR. Revisions B and B1 are
# held to the outline of revision A's floorplan, and revision B1 shifts
# through the chains of revision B, whose scan flops it keeps.
CHECK_DIR ?= $(BUILD)/checks
ifeq ($(REVISION),b)
CHECK_ENV  = FREEZE_DATABASE=$(A_BUILD)/floorplan.odb
FOUR_STATE_ARGS = +id=52504542
else ifeq ($(REVISION),b1)
CHECK_ENV  = FREEZE_DATABASE=$(A_BUILD)/floorplan.odb
SCAN_ENV   = CHAINS=$(B_BUILD)/reports/scan_chains.txt
FOUR_STATE_ARGS = +id=52504231
else ifeq ($(REVISION),a160)
# The speed grade's clock targets
SRAM_OFFSET_SLOW    := 0.25 0.55
SRAM_OFFSET_FAST    := 0.08 0.25
CLOCK_SPREAD_MAX    := 0.39
CLOCK_INSERTION_MAX := 2.00
SCAN_ENABLE_BOUND   := 6.25
CHECK_ENV  = FREEZE_DATABASE=$(A_BUILD)/floorplan.odb SDC_DIR=$(SDC_DIR) \
             SRAM_OFFSET_SLOW="$(SRAM_OFFSET_SLOW)" SRAM_OFFSET_FAST="$(SRAM_OFFSET_FAST)" \
             CLOCK_SPREAD_MAX=$(CLOCK_SPREAD_MAX) CLOCK_INSERTION_MAX=$(CLOCK_INSERTION_MAX) \
             SCAN_ENABLE_BOUND=$(SCAN_ENABLE_BOUND)
else ifeq ($(REVISION),lp)
# Revision LP's clock targets (specification, revision LP, clock tree plan):
# spread and mean insertion of clk at the slow corner, the full-rate clk
# buffers, and the slew at the clock gates' outputs at the slow corner
CLOCK_SPREAD_MAX    := 0.40
CLOCK_INSERTION_MAX := 2.00
GATE_SLEW_MAX       := 0.30
CHECK_ENV  = FREEZE_DATABASE=$(A_BUILD)/floorplan.odb CLOCK_SPREAD_MAX=$(CLOCK_SPREAD_MAX) \
             CLOCK_INSERTION_MAX=$(CLOCK_INSERTION_MAX) GATE_SLEW_MAX=$(GATE_SLEW_MAX) \
             FULL_RATE_ACTIVITY=build/signoff/$(CONFIG)/activity/activity.tcl
endif

.PHONY: check-floorplan four-state scan-shift check-targets check-bad-inputs sram-paths area-budget path-classes gate-check
.PHONY: check-antenna check-antenna-cases

check-floorplan:
	$(CHECK_ENV) $(OPENROAD) scripts/check_floorplan.tcl

four-state:
	CHECK_DIR=$(CHECK_DIR) RTL_DIR=$(RTL_DIR) scripts/four_state_sim.sh $(FOUR_STATE_ARGS)

scan-shift:
	CHECK_DIR=$(CHECK_DIR) $(SCAN_ENV) scripts/scan_shift_sim.sh

check-targets:
	CHECK_DIR=$(CHECK_DIR) $(CHECK_ENV) $(OPENROAD) scripts/check_targets.tcl

# Antenna ratios of the final GDS, macros included, with a driver or diode
# counted only from the metal that joins it (a stricter copy of the kit's
# deck, made at run time), and that check on its own three small layouts
check-antenna:
	THREADS=$(THREADS) scripts/antenna_strict.sh $(BUILD)/final.gds $(DESIGN) $(CHECK_DIR)/antenna

check-antenna-cases:
	CHECK_DIR=$(CHECK_DIR) CELL_GDS=$(CELL_GDS) THREADS=$(call cap,4) scripts/antenna_cases.sh

check-bad-inputs:
	CHECK_DIR=$(CHECK_DIR) scripts/check_bad_inputs.sh

# Revision LP's map and search gates on the locked bench, with their counts
gate-check: $(if $(SOURCE),$(SOURCE)/done)
	CHECK_DIR=$(CHECK_DIR) RTL_DIR=$(RTL_DIR) scripts/gate_check.sh

# Worst slack by path class on the final database and its extraction, or on
# another database named by DATABASE with the placement estimate
CLASS_DATABASE = $(or $(DATABASE),$(BUILD)/final.odb)
CLASS_SPEF     = $(if $(DATABASE),,SPEF_SLOW=$(BUILD)/final_slow.spef SPEF_FAST=$(BUILD)/final_fast.spef)
path-classes:
	DATABASE=$(CLASS_DATABASE) SDC_DIR=$(SDC_DIR) $(CLASS_SPEF) $(OPENROAD) scripts/path_classes.tcl

# Standard-cell area of the layout by cause, stage by stage
area-budget:
	BUILD_DIR=$(BUILD) $(OPENROAD) scripts/area_budget.tcl

# SRAM read, enable and input slacks of the configuration's last sign-off run
sram-paths:
	scripts/sram_paths.py build/signoff/$(CONFIG)


# ============================================================================
# Sign-off
# ============================================================================

# The whole sign-off: revision A's grid, then the layouts of revisions A and B
# and of the speed grade side by side, then revision B1's metal-only change of
# revision B once revision B's is done; then, side by side, the signoff command
# on every check of each configuration and the project's own scripts. Every
# part runs even when an earlier one fails, and the target fails if any did.
# The frozen checks of revision B and of the grade read revision A's final
# database, and revision B1's reads revision B's. Each of the parallel jobs
# gets at most a third (layouts) or a quarter (sign-off) of the machine's
# cores. Revision LP is not signed off and is laid out on its own
# (make REVISION=lp gds).
# SIGNOFF_FLAGS=--record writes the runs' figures to runs/signoff.csv
SIGNOFF_FLAGS  ?=
CONFIG          = $(DESIGN)$(if $(filter a,$(REVISION)),,_$(REVISION))
CORES          := $(shell nproc)
cap             = $(shell echo $$(( $(THREADS) < $(1) ? $(THREADS) : $(1) > 1 ? $(1) : 1 )))
GRID_THREADS    = $(call cap,$(CORES))
LAYOUT_THREADS  = $(call cap,$(CORES) / 3)
SIGNOFF_THREADS = $(call cap,$(CORES) / 4)
REVISIONS       = a b b1 a160

.PHONY: signoff signoff-revision layouts

layouts:
	$(MAKE) --no-print-directory REVISION=a THREADS=$(GRID_THREADS) pdn
	@status=0; \
	$(MAKE) --no-print-directory REVISION=a THREADS=$(LAYOUT_THREADS) gds > $(A_BUILD)/make_gds.log 2>&1 & a=$$!; \
	$(MAKE) --no-print-directory REVISION=b THREADS=$(LAYOUT_THREADS) gds > build/make_gds_b.log 2>&1 & b=$$!; \
	$(MAKE) --no-print-directory REVISION=a160 THREADS=$(LAYOUT_THREADS) gds > build/make_gds_a160.log 2>&1 & g=$$!; \
	wait $$a || { status=1; tail -n 20 $(A_BUILD)/make_gds.log; }; \
	wait $$b || { status=1; tail -n 20 build/make_gds_b.log; }; \
	$(MAKE) --no-print-directory REVISION=b1 THREADS=$(LAYOUT_THREADS) gds > build/make_gds_b1.log 2>&1 || { status=1; tail -n 20 build/make_gds_b1.log; }; \
	wait $$g || { status=1; tail -n 20 build/make_gds_a160.log; }; \
	exit $$status

signoff:
	@status=0; \
	$(MAKE) --no-print-directory layouts || status=1; \
	for revision in $(REVISIONS); do \
	  $(MAKE) --no-print-directory REVISION=$$revision THREADS=$(SIGNOFF_THREADS) signoff-revision \
	    > build/signoff_$$revision.log 2>&1 & \
	done; \
	for job in $$(jobs -p); do wait $$job || status=1; done; \
	for revision in $(REVISIONS); do cat build/signoff_$$revision.log; done; \
	exit $$status

signoff-revision:
	@status=0; \
	signoff run signoff/$(CONFIG).toml -j $(THREADS) --out build/signoff/$(CONFIG) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory scan-shift || status=1; \
	$(MAKE) --no-print-directory four-state || status=1; \
	$(MAKE) --no-print-directory check-targets || status=1; \
	$(MAKE) --no-print-directory check-floorplan || status=1; \
	$(MAKE) --no-print-directory compare-models || status=1; \
	$(MAKE) --no-print-directory sram-paths || status=1; \
	$(MAKE) --no-print-directory check-antenna || status=1; \
	$(if $(filter lp,$(REVISION)),$(MAKE) --no-print-directory gate-check || status=1;) \
	exit $$status
