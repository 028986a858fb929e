# ============================================================================
# sifaka_rpe.toml : sign-off configuration of revision A
# ============================================================================

include = "signoff/sifaka_rpe.limits.toml"
design  = "designs/sifaka_rpe.json"

[files]
synth = "build/sifaka_rpe/synth.v"
odb   = "build/sifaka_rpe/final.odb"
gds   = "build/sifaka_rpe/final.gds"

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

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]", "apb_penable", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "the register block takes a transfer on the first cycle of psel, decodes word addresses only and has no register bits above 27"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# The chains are stitched after placement, so the synthesized netlist has
# open scan inputs and tied scan outputs
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by location after placement and drive scan_out through their own buffers"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

# Test modes bypass the reset synchronizers, so the raw resets reach every
# flop of their domain there
[[crossing]]
scheme = "other"
from   = ["rst_n", "apb_presetn"]
modes  = ["shift"]
reason = "test_mode bypasses the reset synchronizers, and the resets are held inactive from the pins during shift"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "apb_presetn"]
modes  = ["func"]
reason = "each reset enters its own four-stage reset synchronizer"

# Requests into the core domain
[[crossing]]
scheme = "synchroniser"
from   = ["u_cdc.set_req_q*", "u_cdc.ack_req_q*", "u_cdc.st_req_q*"]
reason = "four-phase requests of the settings, list acknowledge and status channels"

# Acknowledges and state into the APB domain
[[crossing]]
scheme = "synchroniser"
from   = ["u_cdc.set_ack_n_q*", "u_cdc.ack_ack_n_q*", "u_cdc.st_ack_n_q*", "u_cdc.want_q*", "u_cdc.core_up_q*"]
reason = "four-phase acknowledges, the settings request of a core out of reset, and the core reset state"

# Held data, captured once the request or acknowledge is synchronized
[[crossing]]
scheme = "qualified"
from   = ["u_cdc.set_data_q*", "u_cdc.ack_data_q*", "u_cdc.st_addr_q*"]
reason = "settings, list acknowledge and status address, held by the APB side while the request is up"

[[crossing]]
scheme = "qualified"
from   = ["u_cdc.st_data_q*", "u_cdc.st_valid_q*"]
reason = "status word and its valid flag, held by the core while the status acknowledge is up"
