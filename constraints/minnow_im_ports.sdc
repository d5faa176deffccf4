# ==============================================================================
# minnow_im_ports.sdc  Port drive, load and budgets by interface
# ==============================================================================

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------------
# Drive and load
# ------------------------------------------------------------------------------
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.015 [all_inputs]
set_load 0.015 [all_outputs]

set clk_reference  [at_mean_arrival clk]
set pclk_reference [at_mean_arrival pclk]

# ------------------------------------------------------------------------------
# Input stream (clk)
# ------------------------------------------------------------------------------
set stream_inputs  [get_ports {in_valid in_data[*]}]
set stream_outputs [get_ports in_ready]

set_input_delay  {*}$clk_reference -max 4.0 $stream_inputs
set_input_delay  {*}$clk_reference -min 0.0 $stream_inputs
set_output_delay {*}$clk_reference -max 4.0 $stream_outputs
set_output_delay {*}$clk_reference -min 0.0 $stream_outputs

# ------------------------------------------------------------------------------
# Output stream (clk)
# ------------------------------------------------------------------------------
set stream_inputs  [get_ports out_ready]
set stream_outputs [get_ports {out_valid out_data[*] out_flag[*]}]

set_input_delay  {*}$clk_reference -max 5.0 $stream_inputs
set_input_delay  {*}$clk_reference -min 0.0 $stream_inputs
set_output_delay {*}$clk_reference -max 5.0 $stream_outputs
set_output_delay {*}$clk_reference -min 0.0 $stream_outputs

# ------------------------------------------------------------------------------
# Register port (pclk)
# ------------------------------------------------------------------------------
set apb_inputs  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]

set_input_delay  {*}$pclk_reference -max 11.0 $apb_inputs
set_input_delay  {*}$pclk_reference -min 0.0  $apb_inputs
set_output_delay {*}$pclk_reference -max 11.0 $apb_outputs
set_output_delay {*}$pclk_reference -min 0.0  $apb_outputs

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
# Chain 0 holds the pclk flip-flops, chains 1 to 7 the clk flip-flops.
set clk_scan_inputs   [get_ports {scan_en scan_mode scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set clk_scan_outputs  [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set pclk_scan_inputs  [get_ports scan_in[0]]
set pclk_scan_outputs [get_ports scan_out[0]]

set_input_delay  {*}$clk_reference  -max 1.0 $clk_scan_inputs
set_input_delay  {*}$clk_reference  -min 0.0 $clk_scan_inputs
set_output_delay {*}$clk_reference  -max 1.0 $clk_scan_outputs
set_output_delay {*}$clk_reference  -min 0.0 $clk_scan_outputs
set_input_delay  {*}$pclk_reference -max 1.0 $pclk_scan_inputs
set_input_delay  {*}$pclk_reference -min 0.0 $pclk_scan_inputs
set_output_delay {*}$pclk_reference -max 1.0 $pclk_scan_outputs
set_output_delay {*}$pclk_reference -min 0.0 $pclk_scan_outputs
