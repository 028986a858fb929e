# ============================================================================
# sifaka_rpe_a160.toml : sign-off configuration of the 160 MHz speed grade
# ============================================================================

include = ["signoff/sifaka_rpe_a160.limits.toml", "signoff/sifaka_rpe.common.toml"]
design  = "designs/sifaka_rpe_a160.json"

[files]
synth = "build/sifaka_rpe_a160/synth.v"
odb   = "build/sifaka_rpe_a160/final.odb"
gds   = "build/sifaka_rpe_a160/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/a160/sifaka_rpe_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/a160/sifaka_rpe_shift.sdc"]

# ----------------------------------------------------------------------------
# Frozen against revision A
# ----------------------------------------------------------------------------

# The speed grade drops into revision A's place in a faster chip. Its ports,
# pin shapes, pin order and outline must equal those of revision A's final
# layout, and so must its TopMetal1 supply straps, which are the block's
# supply pins and on which the chip's TopMetal2 straps land.
[frozen]
start  = "build/sifaka_rpe/final.odb"
keep   = ["ports", "pins", "pin_order", "outline"]
layers = ["TopMetal1"]
reason = "the speed grade takes revision A's place in the chip, with the same outline, pins and supply straps"

# ----------------------------------------------------------------------------
# Faults of the project's own checks
# ----------------------------------------------------------------------------

# One bad input for each own script, which must then fail
[[fault]]
name    = "scan_flop_bypassed"
build   = "tests/cases/checks/break_chain.sh build/sifaka_rpe_a160/final.v build/sifaka_rpe_a160/reports/scan_chains.txt build/sifaka_rpe_a160/broken.v && mv build/sifaka_rpe_a160/broken.v build/sifaka_rpe_a160/final.v"
command = "make REVISION=a160 scan-shift"
says    = "FAIL chain 2"
needs   = ["build/sifaka_rpe_a160/final.v", "build/sifaka_rpe_a160/reports/scan_chains.txt"]
release = true

[[fault]]
name    = "pslverr_without_reset"
patch   = "tests/cases/checks/no_pslverr_reset.patch"
build   = "make REVISION=a160 source"
command = "make REVISION=a160 four-state"
says    = "FAIL apb_pslverr is x"
release = true

[[fault]]
name    = "freeze_outline_from_the_layout"
build   = "cp build/sifaka_rpe_a160/final.odb build/sifaka_rpe/floorplan.odb"
command = "make REVISION=a160 check-targets"
says    = "FAIL   utilization_freeze"
needs   = ["build/sifaka_rpe_a160/final.odb", "build/sifaka_rpe/floorplan.odb"]
release = true

[[fault]]
name    = "model_without_derate"
patch   = "tests/cases/checks/underived_model.patch"
command = "make REVISION=a160 -o build/sifaka_rpe_a160/final.odb -o build/sifaka_rpe_a160/final.gds compare-models"
says    = "optimistic by"
needs   = ["build/sifaka_rpe_a160/final.odb", "build/sifaka_rpe_a160/final.spef", "build/sifaka_rpe_a160/final_slow.spef", "build/sifaka_rpe_a160/final_fast.spef", "build/sifaka_rpe_a160/final.gds"]
release = true

[[fault]]
name    = "floorplan_broken"
build   = "DATABASE=build/sifaka_rpe_a160/final.odb BROKEN_DATABASE=build/sifaka_rpe_a160/broken.odb openroad -no_init -no_splash -exit tests/cases/checks/break_floorplan.tcl && mv build/sifaka_rpe_a160/broken.odb build/sifaka_rpe_a160/final.odb"
command = "DATABASE=build/sifaka_rpe_a160/final.odb make REVISION=a160 check-floorplan"
says    = "FAIL    sram_HIST"
needs   = ["build/sifaka_rpe_a160/final.odb", "build/sifaka_rpe/floorplan.odb"]
release = true

# Revision A's final layout clocks its SRAMs with their flops, so in place of
# the grade's it must miss the offset window of the grade's SRAMs
[[fault]]
name    = "sram_offset_window_missed"
build   = "cp build/sifaka_rpe/final.odb build/sifaka_rpe_a160/final.odb"
command = "make REVISION=a160 check-targets"
says    = "FAIL   sram_offset_slow"
needs   = ["build/sifaka_rpe/final.odb", "build/sifaka_rpe_a160/final.odb", "build/sifaka_rpe/floorplan.odb"]
release = true

# The planned scan_en tree taken out, so that the pin drives every scan
# enable and the enables arrive long after the bound
[[fault]]
name    = "scan_enable_tree_missing"
build   = "DATABASE=build/sifaka_rpe_a160/final.odb BROKEN_DATABASE=build/sifaka_rpe_a160/broken.odb openroad -no_init -no_splash -exit tests/cases/checks/remove_scan_tree.tcl && mv build/sifaka_rpe_a160/broken.odb build/sifaka_rpe_a160/final.odb"
command = "make REVISION=a160 check-targets"
says    = "FAIL   scan_enable_bound"
needs   = ["build/sifaka_rpe_a160/final.odb", "build/sifaka_rpe/floorplan.odb"]
release = true

# The strict antenna check on a layout whose inverter input carries a Metal2
# plate that its diode joins only through Metal3, written as the block's top
# cell over the final GDS
[[fault]]
name    = "gate_charged_before_its_diode"
build   = "python3 tests/cases/checks/antenna_cases.py $FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds build/sifaka_rpe_a160/antenna_fault sifaka_rpe && cp build/sifaka_rpe_a160/antenna_fault/late_diode.gds build/sifaka_rpe_a160/final.gds"
command = "make REVISION=a160 check-antenna"
says    = "FAIL Ant.b_Metal2"
needs   = ["build/sifaka_rpe_a160/final.gds"]
release = true
