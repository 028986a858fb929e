# ============================================================================
# sifaka_rpe.toml : sign-off configuration of revision A
# ============================================================================

include = "signoff/sifaka_rpe.limits.toml"
design  = "designs/sifaka_rpe.json"

[files]
synth = "build/sifaka_rpe/synth.v"
odb   = "build/sifaka_rpe/place.odb"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/sifaka_rpe_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/sifaka_rpe_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# LB0, LB1, TENSOR and REGION
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# HIST
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# LABEL and PARENT
[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"
