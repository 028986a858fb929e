# ============================================================================
# sifaka_rpe.toml : sign-off configuration of revision A
# ============================================================================

include = ["signoff/sifaka_rpe.limits.toml", "signoff/sifaka_rpe.modes.toml", "signoff/sifaka_rpe.common.toml"]
design  = "designs/sifaka_rpe.json"

[files]
synth = "build/sifaka_rpe/synth.v"
odb   = "build/sifaka_rpe/final.odb"
gds   = "build/sifaka_rpe/final.gds"

# ----------------------------------------------------------------------------
# Faults of the project's own checks
# ----------------------------------------------------------------------------

# One bad input for each own script, which must then fail
[[fault]]
name    = "scan_flop_bypassed"
build   = "tests/cases/checks/break_chain.sh build/sifaka_rpe/final.v build/sifaka_rpe/reports/scan_chains.txt build/sifaka_rpe/broken.v && mv build/sifaka_rpe/broken.v build/sifaka_rpe/final.v"
command = "make scan-shift"
says    = "FAIL chain 2"
needs   = ["build/sifaka_rpe/final.v", "build/sifaka_rpe/reports/scan_chains.txt"]
release = true

[[fault]]
name    = "pslverr_without_reset"
patch   = "tests/cases/checks/no_pslverr_reset.patch"
command = "make four-state"
says    = "FAIL apb_pslverr is x"
release = true

[[fault]]
name    = "freeze_outline_from_the_layout"
build   = "cp build/sifaka_rpe/final.odb build/sifaka_rpe/floorplan.odb"
command = "make check-targets"
says    = "FAIL   utilization_freeze"
needs   = ["build/sifaka_rpe/final.odb", "build/sifaka_rpe/floorplan.odb"]
release = true

[[fault]]
name    = "model_without_derate"
patch   = "tests/cases/checks/underived_model.patch"
command = "make -o build/sifaka_rpe/final.odb -o build/sifaka_rpe/final.gds compare-models"
says    = "optimistic by"
needs   = ["build/sifaka_rpe/final.odb", "build/sifaka_rpe/final.spef", "build/sifaka_rpe/final_slow.spef", "build/sifaka_rpe/final_fast.spef", "build/sifaka_rpe/final.gds"]
release = true

[[fault]]
name    = "floorplan_broken"
build   = "DATABASE=build/sifaka_rpe/final.odb BROKEN_DATABASE=build/sifaka_rpe/broken.odb openroad -no_init -no_splash -exit tests/cases/checks/break_floorplan.tcl && mv build/sifaka_rpe/broken.odb build/sifaka_rpe/final.odb"
command = "DATABASE=build/sifaka_rpe/final.odb make check-floorplan"
says    = "FAIL    sram_HIST"
needs   = ["build/sifaka_rpe/final.odb"]
release = true

# The strict antenna check on a layout whose inverter input carries a Metal2
# plate that its diode joins only through Metal3, written as the block's top
# cell over the final GDS
[[fault]]
name    = "gate_charged_before_its_diode"
build   = "python3 tests/cases/checks/antenna_cases.py $FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds build/sifaka_rpe/antenna_fault sifaka_rpe && cp build/sifaka_rpe/antenna_fault/late_diode.gds build/sifaka_rpe/final.gds"
command = "make check-antenna"
says    = "FAIL Ant.b_Metal2"
needs   = ["build/sifaka_rpe/final.gds"]
release = true
