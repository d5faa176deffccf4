# ==============================================================================
# minnow_im_flow.sdc  Implementation constraints, functional clocks
# ==============================================================================

set clk_period  10.0
set pclk_period 25.0
source constraints/minnow_im_clocks.sdc

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------
# The reset synchroniser bypass and the SRAM disable are off, as in func.
set_case_analysis 0 [get_ports scan_mode]

source constraints/minnow_im_ports.sdc
source constraints/minnow_im_crossings.sdc

# scan_en is left free, as in the shift mode, so that the scan data pins keep
# their arcs and repair fixes hold on the chains. Its own fan-out paths are
# timed in the shift mode at the 40 ns shift period, because scan_en changes
# only between shift and capture. At 10 ns the flow would size them for a
# transition that never occurs in functional operation.
set_false_path -from [get_ports scan_en]
