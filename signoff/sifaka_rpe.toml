# ============================================================================
# sifaka_rpe.toml : sign-off configuration of revision A
# ============================================================================

include = ["signoff/sifaka_rpe.limits.toml", "signoff/sifaka_rpe.common.toml"]
design  = "designs/sifaka_rpe.json"

[files]
synth = "build/sifaka_rpe/synth.v"
odb   = "build/sifaka_rpe/final.odb"
gds   = "build/sifaka_rpe/final.gds"
