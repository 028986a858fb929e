# ============================================================================
# settings.mk : flow settings by stage
# ============================================================================

DESIGN               := sifaka_rpe
THREADS              ?= 4

# ----------------------------------------------------------------------------
# Kit views
# ----------------------------------------------------------------------------

# Technology, cell LEF and cell Liberty are the platform copies that the
# sign-off command reads, so that the database carries the same layers and vias.
KIT_DIR              := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR             := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
TECH_LEF             := $(KIT_DIR)/lef/sg13g2_tech.lef
CELL_LEF             := $(KIT_DIR)/lef/sg13g2_stdcell.lef
CELL_LIB_SLOW        := $(KIT_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
CELL_LIB_FAST        := $(KIT_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
CELL_LIB_TYP         := $(KIT_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
KIT_RC               := $(KIT_DIR)/setRC.tcl
SRAMS                := RM_IHPSG13_1P_256x64_c2_bm_bist \
                        RM_IHPSG13_1P_256x32_c2_bm_bist \
                        RM_IHPSG13_1P_256x16_c2_bm_bist
SRAM_LEF             := $(foreach m,$(SRAMS),$(SRAM_DIR)/lef/$(m).lef)
SRAM_LIB_SLOW        := $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
SRAM_LIB_FAST        := $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
SRAM_LIB_TYP         := $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)

# Clock gates come from synthesis only. The bus holder and sg13g2_dfrbp_2
# follow the platform's own exclusions.
DONT_USE_CELLS       := sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

SYNTH_TOP            ?= $(DESIGN)
SYNTH_PERIOD_PS      := 7140
SYNTH_DRIVER         := sg13g2_buf_4
SYNTH_LOAD           := 6
SYNTH_GATE_MIN_FLOPS := 4

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

CORE_UTILIZATION     := 0.51
CORE_ASPECT          := 4
DIE_MARGIN           := 10.08 11.34
SRAM_GAP             := 10
SRAM_HALO            := 10
APB_ZONE_WIDTH       := 240
SOUTH_PIN_PITCH      := 1.92
WEST_PIN_PITCH       := 3.36

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

RAIL_WIDTH           := 0.44
TM1_WIDTH            := 4.0
TM1_PITCH            := 75.6
M5_WIDTH             := 1.4
M5_PITCH             := 30.24

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

PLACE_DENSITY        := 0.65
PLACE_TIMING_DRIVEN  := 1
ROUTE_ADJUSTMENT     := 0.3
SETUP_MARGIN         := 0.0
REPAIR_TNS_PERCENT   := 100

# Sign-off's extraction gave up to 0.075 ns less hold than the estimates
# before routing, at the slow corner as well as the fast one, so hold is
# repaired to 0.1 ns there. The routed repair works on extracted parasitics
# and needs less.
HOLD_MARGIN          := 0.1
ECO_HOLD_MARGIN      := 0.05
ECO_SETUP_MARGIN     := 0.05

# Percent kept below Liberty's capacitance and slew limits, for the gap
# between estimated and extracted wires. The SRAM pins bind first (64 fF on a
# read output, 0.6 ns on an input at the slow corner).
CAP_MARGIN           := 20
SLEW_MARGIN          := 20

# Drives the SRAM pins and diodes of a net that its diode takes over the
# fanout limit (flow/diode_nets.tcl)
DIODE_NET_BUFFER     := sg13g2_buf_2

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Liberty's fanout limit of 8 holds on clock nets too, so leaf clusters are
# at most 8 sinks. The trunks are buffered every 300 um, because at 100 um
# each repeater cost more than the wire that it drove (0.13 ns against
# 0.03 ns at the slow corner).
CTS_BUFFERS             := sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8
CTS_ROOT_BUFFER         := sg13g2_buf_8
CTS_CLUSTER_SIZE        := 8
CTS_CLUSTER_DIAMETER    := 60
CTS_BUF_DISTANCE        := 300

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Signals stay on Metal5 and below, with Metal1 left to the cell pins
ROUTE_LAYERS            := Metal2-Metal5
ROUTE_LAYER_ADJUSTMENTS := Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15
ANTENNA_CELL            := sg13g2_antennanp
ANTENNA_MARGIN          := 10
FILL_CELLS              := sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
ROUTE_END_ITERATION     := 64
RCX_RULES               := $(KIT_DIR)/rcx_patterns.rules

# ----------------------------------------------------------------------------
# Stream out
# ----------------------------------------------------------------------------

# SRAM layouts are taken from the platform where it has one, as sign-off does
CELL_GDS                := $(KIT_DIR)/gds/sg13g2_stdcell.gds
SRAM_GDS                := $(foreach m,$(SRAMS),$(firstword $(wildcard $(KIT_DIR)/gds/$(m).gds) $(SRAM_DIR)/gds/$(m).gds))
LAYER_MAP               := $(KIT_DIR)/sg13g2.map
