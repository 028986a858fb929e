# ============================================================================
# sifaka_rpe_b.toml : sign-off configuration of revision B
# ============================================================================

include = ["signoff/sifaka_rpe.limits.toml", "signoff/sifaka_rpe.common.toml"]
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
