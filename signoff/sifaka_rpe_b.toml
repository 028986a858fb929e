# ============================================================================
# sifaka_rpe_b.toml : sign-off configuration of revision B
# ============================================================================

include = ["signoff/sifaka_rpe.limits.toml", "signoff/sifaka_rpe.modes.toml", "signoff/sifaka_rpe.common.toml"]
design  = "designs/sifaka_rpe_b.json"

[files]
synth = "build/sifaka_rpe_b/synth.v"
odb   = "build/sifaka_rpe_b/final.odb"
gds   = "build/sifaka_rpe_b/final.gds"

# ----------------------------------------------------------------------------
# Frozen against revision A
# ----------------------------------------------------------------------------

# Revision B is a functional change in revision A's outline. Its ports, pin
# shapes, pin order and outline must equal those of revision A's final
# layout, so that a chip can take either revision in the same place.
[frozen]
start  = "build/sifaka_rpe/final.odb"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "both revisions are delivered for one place in the chip, with the same outline and no pin moved"

# ----------------------------------------------------------------------------
# Faults of the project's own checks
# ----------------------------------------------------------------------------

# One bad input for each own script, which must then fail
[[fault]]
name    = "scan_flop_bypassed"
build   = "tests/cases/checks/break_chain.sh build/sifaka_rpe_b/final.v build/sifaka_rpe_b/reports/scan_chains.txt build/sifaka_rpe_b/broken.v && mv build/sifaka_rpe_b/broken.v build/sifaka_rpe_b/final.v"
command = "make REVISION=b scan-shift"
says    = "FAIL chain 2"
needs   = ["build/sifaka_rpe_b/final.v", "build/sifaka_rpe_b/reports/scan_chains.txt"]
release = true

[[fault]]
name    = "pslverr_without_reset"
patch   = "tests/cases/checks/no_pslverr_reset.patch"
build   = "make REVISION=b source"
command = "make REVISION=b four-state"
says    = "FAIL apb_pslverr is x"
release = true

[[fault]]
name    = "freeze_outline_from_the_layout"
build   = "cp build/sifaka_rpe_b/final.odb build/sifaka_rpe/floorplan.odb"
command = "make REVISION=b check-targets"
says    = "FAIL   utilization_freeze"
needs   = ["build/sifaka_rpe_b/final.odb", "build/sifaka_rpe/floorplan.odb"]
release = true

[[fault]]
name    = "model_without_derate"
patch   = "tests/cases/checks/underived_model.patch"
command = "make REVISION=b -o build/sifaka_rpe_b/final.odb -o build/sifaka_rpe_b/final.gds compare-models"
says    = "optimistic by"
needs   = ["build/sifaka_rpe_b/final.odb", "build/sifaka_rpe_b/final.spef", "build/sifaka_rpe_b/final_slow.spef", "build/sifaka_rpe_b/final_fast.spef", "build/sifaka_rpe_b/final.gds"]
release = true

[[fault]]
name    = "floorplan_broken"
build   = "DATABASE=build/sifaka_rpe_b/final.odb BROKEN_DATABASE=build/sifaka_rpe_b/broken.odb openroad -no_init -no_splash -exit tests/cases/checks/break_floorplan.tcl && mv build/sifaka_rpe_b/broken.odb build/sifaka_rpe_b/final.odb"
command = "DATABASE=build/sifaka_rpe_b/final.odb make REVISION=b check-floorplan"
says    = "FAIL    sram_HIST"
needs   = ["build/sifaka_rpe_b/final.odb", "build/sifaka_rpe/floorplan.odb"]
release = true

# ----------------------------------------------------------------------------
# Goals of revision B
# ----------------------------------------------------------------------------

# The requirements give revision B's size (about 33,000 instances at about
# 55 % utilization) as an estimate, so these are recorded without bounds
[[goal]]
figure = "synth_cells"

[[goal]]
figure = "utilisation_pct"

# The strict antenna check on a layout whose inverter input carries a Metal2
# plate that its diode joins only through Metal3, written as the block's top
# cell over the final GDS
[[fault]]
name    = "gate_charged_before_its_diode"
build   = "python3 tests/cases/checks/antenna_cases.py $FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds build/sifaka_rpe_b/antenna_fault sifaka_rpe && cp build/sifaka_rpe_b/antenna_fault/late_diode.gds build/sifaka_rpe_b/final.gds"
command = "make REVISION=b check-antenna"
says    = "FAIL Ant.b_Metal2"
needs   = ["build/sifaka_rpe_b/final.gds"]
release = true
