# ==============================================================================
# minnow_im_func.sdc  Functional mode constraints
# ==============================================================================

set clk_period  10.0
set pclk_period 25.0
source constraints/minnow_im_clocks.sdc

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------
# The scan enable is held low in functional operation.
set_case_analysis 0 [get_ports scan_en]
# The reset synchroniser bypass and the SRAM disable are off in functional operation.
set_case_analysis 0 [get_ports scan_mode]

source constraints/minnow_im_ports.sdc
source constraints/minnow_im_crossings.sdc
