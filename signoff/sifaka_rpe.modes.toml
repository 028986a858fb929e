# ============================================================================
# sifaka_rpe.modes.toml : modes of the 140 MHz revisions
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/sifaka_rpe_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/sifaka_rpe_shift.sdc"]
