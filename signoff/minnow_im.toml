# =============================================================================
# minnow_im.toml  Sign-off configuration of the frozen design
# =============================================================================

include = "signoff/minnow_im.limits.toml"
design  = "design.json"
patience = 4

[files]
synth = "build/flow/results/ihp-sg13g2/minnow_im/base/1_2_yosys.v"
odb   = "build/close/eco_final.odb"
gds   = "build/close/eco_final.gds"

# -----------------------------------------------------------------------------
# Power
# -----------------------------------------------------------------------------
# At most 90 percent of release 1.2's power (specification, section 15.1).
# Power is taken with the command's defaults: func mode, typical corner and
# the workload run.
[[goal]]
figure = "power_mw"
max    = 67.0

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
from   = ["u_cdc_handshake.config_holding", "u_cdc_handshake.counts_holding"]
reason = "holding registers loaded only at the edge at which the request rises (the pclk ones never while presetn is low) and read only after the request has passed its synchroniser"

# -----------------------------------------------------------------------------
# Faults for the project's own checks
# -----------------------------------------------------------------------------
[[fault]]
patch   = "tests/faults/input_count_reset.patch"
command = "make xprop-sim"
says    = "xprop_sim: FAIL"

[[fault]]
patch   = "tests/faults/unreset_tag_assertion.patch"
command = "make xprop-sim"
says    = "assertion failures"

[[fault]]
patch   = "tests/faults/side_gate_closed.patch"
command = "make bench"
says    = "u_excise.side_check: 'assert' failed"

[[fault]]
name    = "chain_list_length"
build   = "python3 tests/faults/move_chain_entry.py build/flow/results/ihp-sg13g2/minnow_im/base/scan_chains.txt"
command = "make scan-sim"
says    = "scan_shift_sim: FAIL"
needs   = ["build/close/eco_final.odb", "build/flow/results/ihp-sg13g2/minnow_im/base/scan_chains.txt"]

[[fault]]
name    = "input_pin_east"
build   = "openroad -no_init -no_splash -exit tests/faults/move_input_pin.tcl"
command = "make check-floorplan"
says    = "check_floorplan: 1 failures"
needs   = ["build/flow/results/ihp-sg13g2/minnow_im/base/3_place.odb", "build/flow/results/ihp-sg13g2/minnow_im/base/2_floorplan.odb"]

[[fault]]
name    = "net_wire_cut"
build   = "openroad -no_init -no_splash -exit tests/faults/cut_net_wire.tcl"
command = "make check-net-pins"
says    = "check_net_pins: FAIL"
needs   = ["build/close/eco_final.odb"]

[[fault]]
name    = "control_reset_cut"
build   = "openroad -no_init -no_splash -exit tests/faults/cut_control_reset.tcl"
command = "make xprop-sim-netlist"
says    = "xprop_sim: FAIL"
needs   = ["build/close/eco_final.odb"]

[[fault]]
name    = "fanout_ninth_load"
build   = "openroad -no_init -no_splash -exit tests/faults/add_fanout_load.tcl"
command = "make check-fanout"
says    = "check_fanout: FAIL"
needs   = ["build/close/eco_final.odb"]

[[fault]]
name    = "spare_input_used"
build   = "openroad -no_init -no_splash -exit tests/faults/use_spare_input.tcl"
command = "make check-spares"
says    = "check_spares: FAIL"
needs   = ["build/close/eco_final.odb"]
