# =============================================================================
# minnow_im_metal.toml  Sign-off of the metal-only ECO, release 1.2
# =============================================================================

include = "signoff/minnow_im.limits.toml"
design  = "eco/design_release_1_2.json"
patience = 4

[files]
synth = "build/release_1_2/flow/results/ihp-sg13g2/minnow_im/base/1_2_yosys.v"
odb   = "build/metal/metal_final.odb"
gds   = "build/metal/metal_final.gds"

# -----------------------------------------------------------------------------
# Updated kit
# -----------------------------------------------------------------------------
[platform]
lef = ["build/kit_update/sg13g2_tech.lef", "build/kit_update/sg13g2_stdcell.lef"]

[[corner]]
name = "slow_1p08V_125C"
rcx  = "build/kit_update/IHP_rcx_patterns.rules"

[[corner]]
name = "typ_1p20V_25C"
rcx  = "build/kit_update/IHP_rcx_patterns.rules"

[[corner]]
name = "fast_1p32V_m40C"
rcx  = "build/kit_update/IHP_rcx_patterns.rules"

# -----------------------------------------------------------------------------
# Frozen design
# -----------------------------------------------------------------------------
[frozen]
start  = "build/eco/eco_final.odb"
keep   = ["base_layers", "pins", "pin_order", "outline"]
reason = "release 1.2 is made by reconnecting spare cells of the kit-update database in metal alone, so its cells, fill, pins and outline stay as they are there"

# -----------------------------------------------------------------------------
# Power
# -----------------------------------------------------------------------------
# At most 90 percent of release 1.2's power (specification, section 15.1).
# Power is taken with the command's defaults: func mode, typical corner and
# the workload run.
[[goal]]
figure = "power_mw"
max    = 68.1

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/minnow_im_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/minnow_im_shift.sdc"]

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------
[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

# -----------------------------------------------------------------------------
# Port budgets beyond the functional ones
# -----------------------------------------------------------------------------
[[timing.port]]
name      = "scan_*"
input_ns  = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name      = "in_*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name      = "out_*"
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name      = "apb_*"
modes     = ["shift"]
input_ns  = [0.0, 11.0]
output_ns = [0.0, 11.0]

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace the flip-flops and the chains are stitched after global placement"

# -----------------------------------------------------------------------------
# Structure
# -----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["apb_pwdata[31]", "apb_pwdata[30]", "apb_pwdata[29]", "apb_pwdata[28]", "apb_pwdata[27]", "apb_pwdata[26]", "apb_pwdata[25]", "apb_pwdata[24]", "apb_pwdata[23]", "apb_pwdata[22]", "apb_pwdata[21]", "apb_pwdata[20]", "apb_pwdata[19]", "apb_pwdata[18]", "apb_pwdata[17]", "apb_pwdata[16]", "apb_pwdata[15]", "apb_pwdata[14]", "apb_pwdata[13]", "apb_pwdata[12]", "apb_pwdata[11]", "apb_pwdata[10]"]
reason = "the widest writable register field has 10 bits, so write data bits 31 to 10 are ignored"

# -----------------------------------------------------------------------------
# Crossings
# -----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "clk reset, asserted asynchronously and released through im_reset_sync"

[[crossing]]
scheme = "reset"
from   = ["presetn"]
modes  = ["func"]
reason = "pclk reset, asserted asynchronously and released through im_reset_sync"

[[crossing]]
scheme = "synchroniser"
from   = ["u_cdc_handshake.config_request", "u_cdc_handshake.config_ack", "u_cdc_handshake.need_config", "u_cdc_handshake.counts_request", "u_cdc_handshake.counts_ack"]
reason = "request, acknowledge and re-request bits of the two four-phase handshakes, each through im_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_cdc_handshake.config_holding", "u_cdc_handshake.config_holding_excise", "u_cdc_handshake.counts_holding"]
reason = "holding registers loaded only at the edge at which the request rises (the pclk ones never while presetn is low) and read only after the request has passed its synchroniser"
