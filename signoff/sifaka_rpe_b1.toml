# ============================================================================
# sifaka_rpe_b1.toml : sign-off configuration of revision B1
# ============================================================================

include = ["signoff/sifaka_rpe.limits.toml", "signoff/sifaka_rpe.modes.toml", "signoff/sifaka_rpe.common.toml"]
design  = "designs/sifaka_rpe_b1.json"

[files]
synth = "build/sifaka_rpe_b1/synth.v"
odb   = "build/sifaka_rpe_b1/final.odb"
gds   = "build/sifaka_rpe_b1/final.gds"

# ----------------------------------------------------------------------------
# Frozen against revision B
# ----------------------------------------------------------------------------

# Revision B1 is a metal-only change of revision B. Its cells, fill and their
# places must equal those of revision B's final layout, so that a chip made
# with revision B's base masks can become revision B1 by its metal masks, and
# its ports, pin shapes, pin order and outline must be revision B's.
[frozen]
start  = "build/sifaka_rpe_b/final.odb"
keep   = ["base_layers", "ports", "pins", "pin_order", "outline"]
reason = "revision B1 shares revision B's base masks and its place in the chip"

# ----------------------------------------------------------------------------
# Faults of the project's own checks
# ----------------------------------------------------------------------------

# One bad input for each own script, which must then fail
[[fault]]
name    = "scan_flop_bypassed"
build   = "tests/cases/checks/break_chain.sh build/sifaka_rpe_b1/final.v build/sifaka_rpe_b/reports/scan_chains.txt build/sifaka_rpe_b1/broken.v && mv build/sifaka_rpe_b1/broken.v build/sifaka_rpe_b1/final.v"
command = "make REVISION=b1 scan-shift"
says    = "FAIL chain 2"
needs   = ["build/sifaka_rpe_b1/final.v", "build/sifaka_rpe_b/reports/scan_chains.txt"]
release = true

[[fault]]
name    = "pslverr_without_reset"
patch   = "tests/cases/checks/no_pslverr_reset.patch"
build   = "make REVISION=b1 source"
command = "make REVISION=b1 four-state"
says    = "FAIL apb_pslverr is x"
release = true

[[fault]]
name    = "freeze_outline_from_the_layout"
build   = "cp build/sifaka_rpe_b1/final.odb build/sifaka_rpe/floorplan.odb"
command = "make REVISION=b1 check-targets"
says    = "FAIL   utilization_freeze"
needs   = ["build/sifaka_rpe_b1/final.odb", "build/sifaka_rpe/floorplan.odb"]
release = true

[[fault]]
name    = "model_without_derate"
patch   = "tests/cases/checks/underived_model.patch"
command = "make REVISION=b1 -o build/sifaka_rpe_b1/final.odb -o build/sifaka_rpe_b1/final.gds compare-models"
says    = "optimistic by"
needs   = ["build/sifaka_rpe_b1/final.odb", "build/sifaka_rpe_b1/final.spef", "build/sifaka_rpe_b1/final_slow.spef", "build/sifaka_rpe_b1/final_fast.spef", "build/sifaka_rpe_b1/final.gds"]
release = true

[[fault]]
name    = "floorplan_broken"
build   = "DATABASE=build/sifaka_rpe_b1/final.odb BROKEN_DATABASE=build/sifaka_rpe_b1/broken.odb openroad -no_init -no_splash -exit tests/cases/checks/break_floorplan.tcl && mv build/sifaka_rpe_b1/broken.odb build/sifaka_rpe_b1/final.odb"
command = "DATABASE=build/sifaka_rpe_b1/final.odb make REVISION=b1 check-floorplan"
says    = "FAIL    sram_HIST"
needs   = ["build/sifaka_rpe_b1/final.odb", "build/sifaka_rpe/floorplan.odb"]
release = true

# ----------------------------------------------------------------------------
# Goals of revision B1
# ----------------------------------------------------------------------------

# Revision B1 has revision B's cells, whose size the requirements give as an
# estimate, so these are recorded without bounds
[[goal]]
figure = "synth_cells"

[[goal]]
figure = "utilisation_pct"

# The strict antenna check on a layout whose inverter input carries a Metal2
# plate that its diode joins only through Metal3, written as the block's top
# cell over the final GDS
[[fault]]
name    = "gate_charged_before_its_diode"
build   = "python3 tests/cases/checks/antenna_cases.py $FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds build/sifaka_rpe_b1/antenna_fault sifaka_rpe && cp build/sifaka_rpe_b1/antenna_fault/late_diode.gds build/sifaka_rpe_b1/final.gds"
command = "make REVISION=b1 check-antenna"
says    = "FAIL Ant.b_Metal2"
needs   = ["build/sifaka_rpe_b1/final.gds"]
release = true
