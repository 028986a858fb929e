# ============================================================================
# sifaka_rpe_lp.toml : sign-off configuration of the low-power revision LP
# ============================================================================

include = ["signoff/sifaka_rpe_lp.limits.toml", "signoff/sifaka_rpe.modes.toml", "signoff/sifaka_rpe.common.toml"]
design  = "designs/sifaka_rpe_lp.json"

[files]
synth = "build/sifaka_rpe_lp/synth.v"
odb   = "build/sifaka_rpe_lp/final.odb"
gds   = "build/sifaka_rpe_lp/final.gds"

# ----------------------------------------------------------------------------
# Frozen against revision A
# ----------------------------------------------------------------------------

# Revision LP replaces revision A in new chips without a change of floorplan.
# Its ports, pin shapes, pin order and outline must equal those of revision
# A's final layout, and so must its TopMetal1 supply straps, which are the
# block's supply pins and on which the chip's TopMetal2 straps land.
[frozen]
start  = "build/sifaka_rpe/final.odb"
keep   = ["ports", "pins", "pin_order", "outline"]
layers = ["TopMetal1"]
reason = "revision LP takes revision A's place in the chip, with the same outline, pins and supply straps"

# ----------------------------------------------------------------------------
# Faults of the project's own checks
# ----------------------------------------------------------------------------

# One bad input for each own script, which must then fail
[[fault]]
name    = "scan_flop_bypassed"
build   = "tests/cases/checks/break_chain.sh build/sifaka_rpe_lp/final.v build/sifaka_rpe_lp/reports/scan_chains.txt build/sifaka_rpe_lp/broken.v && mv build/sifaka_rpe_lp/broken.v build/sifaka_rpe_lp/final.v"
command = "make REVISION=lp scan-shift"
says    = "FAIL chain 2"
needs   = ["build/sifaka_rpe_lp/final.v", "build/sifaka_rpe_lp/reports/scan_chains.txt"]
release = true

[[fault]]
name    = "pslverr_without_reset"
patch   = "tests/cases/checks/no_pslverr_reset.patch"
build   = "make REVISION=lp source"
command = "make REVISION=lp four-state"
says    = "FAIL apb_pslverr is x"
release = true

[[fault]]
name    = "freeze_outline_from_the_layout"
build   = "cp build/sifaka_rpe_lp/final.odb build/sifaka_rpe/floorplan.odb"
command = "make REVISION=lp check-targets"
says    = "FAIL   utilization_freeze"
needs   = ["build/sifaka_rpe_lp/final.odb", "build/sifaka_rpe/floorplan.odb"]
release = true

[[fault]]
name    = "model_without_derate"
patch   = "tests/cases/checks/underived_model.patch"
command = "make REVISION=lp -o build/sifaka_rpe_lp/final.odb -o build/sifaka_rpe_lp/final.gds compare-models"
says    = "optimistic by"
needs   = ["build/sifaka_rpe_lp/final.odb", "build/sifaka_rpe_lp/final.spef", "build/sifaka_rpe_lp/final_slow.spef", "build/sifaka_rpe_lp/final_fast.spef", "build/sifaka_rpe_lp/final.gds"]
release = true

[[fault]]
name    = "floorplan_broken"
build   = "DATABASE=build/sifaka_rpe_lp/final.odb BROKEN_DATABASE=build/sifaka_rpe_lp/broken.odb openroad -no_init -no_splash -exit tests/cases/checks/break_floorplan.tcl && mv build/sifaka_rpe_lp/broken.odb build/sifaka_rpe_lp/final.odb"
command = "DATABASE=build/sifaka_rpe_lp/final.odb make REVISION=lp check-floorplan"
says    = "FAIL    sram_HIST"
needs   = ["build/sifaka_rpe_lp/final.odb", "build/sifaka_rpe/floorplan.odb"]
release = true

# The in_use gates opened one cycle early, on the decision's own cycle, so
# that the write at the end of cycle 4 finds its bank's gate shut: the RTL's
# exactness assertions must fire in the gate check
[[fault]]
name    = "map_gate_opened_early"
patch   = "tests/cases/checks/lp_gate_early.patch"
build   = "make REVISION=lp source"
command = "make REVISION=lp gate-check"
says    = "behind its shut gate"
release = true
