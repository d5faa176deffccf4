# ==============================================================================
# minnow_im_crossings.sdc  Asynchronous resets and clock crossings
# ==============================================================================

# ------------------------------------------------------------------------------
# Asynchronous resets
# ------------------------------------------------------------------------------
set reset_ports [get_ports {rst_n presetn}]

set_input_delay {*}$clk_reference  0.0 [get_ports rst_n]
set_input_delay {*}$pclk_reference 0.0 [get_ports presetn]

# rst_n and presetn are asserted without a clock and released through a reset synchroniser, so a delay bound replaces the recovery check at the port.
set_max_delay 10.0 -ignore_clock_latency -from $reset_ports
# The resets change at any time, so no hold check applies at the reset ports.
set_false_path -hold -from $reset_ports

# ------------------------------------------------------------------------------
# Crossings between clk and pclk
# ------------------------------------------------------------------------------
# Control bits from clk reach pclk only through im_sync and the held data stay stable for the handshake, so one clk period bounds the path.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# Control bits from pclk reach clk only through im_sync and the held data stay stable for the handshake, so one clk period bounds the path.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# The handshake keeps the data stable when the receiving side samples it, so there is no hold check from clk to pclk.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# The handshake keeps the data stable when the receiving side samples it, so there is no hold check from pclk to clk.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
