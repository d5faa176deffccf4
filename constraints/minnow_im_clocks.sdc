# ==============================================================================
# minnow_im_clocks.sdc  Clocks, uncertainty and derates
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------
create_clock -name clk  -period $clk_period  [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------------------
# Uncertainty
# ------------------------------------------------------------------------------
set_clock_uncertainty -setup 0.30 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# The clk pin may be high or low for as little as 4.5 ns (45/55 duty cycle).
# The falling-edge SRAM input registers give half-cycle paths in both directions,
# so those transfers carry the 0.5 ns of duty-cycle error on top of the normal margin.
set_clock_uncertainty -rise_from [get_clocks clk] -fall_to [get_clocks clk] -setup 0.80
set_clock_uncertainty -fall_from [get_clocks clk] -rise_to [get_clocks clk] -setup 0.80
set_clock_uncertainty -rise_from [get_clocks clk] -fall_to [get_clocks clk] -hold  0.55
set_clock_uncertainty -fall_from [get_clocks clk] -rise_to [get_clocks clk] -hold  0.55

# ------------------------------------------------------------------------------
# On-chip variation
# ------------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

