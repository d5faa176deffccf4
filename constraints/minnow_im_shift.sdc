# ==============================================================================
# minnow_im_shift.sdc  Scan shift mode constraints
# ==============================================================================

set clk_period  40.0
set pclk_period 40.0
source constraints/minnow_im_clocks.sdc

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------
# scan_en is left free, so that its fan-out to every scan-enable and clock-gate
# test-enable pin is timed. It must settle within one shift cycle between the
# last shift edge and the capture edge, and both its values are timed here.
# The reset synchronisers are bypassed and the SRAMs disabled while the chains shift.
set_case_analysis 1 [get_ports scan_mode]

# The resets are held inactive while the chains shift, because scan_mode routes
# the pins straight to the flip-flops.
set_case_analysis 1 [get_ports {rst_n presetn}]

source constraints/minnow_im_ports.sdc
source constraints/minnow_im_crossings.sdc
