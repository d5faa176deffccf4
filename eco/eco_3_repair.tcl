# ==============================================================================
# eco_3_repair.tcl  Timing and limit repair on the updated parasitics
# ==============================================================================

source [file join [file dirname [info script]] eco_setup.tcl]

set report [open $::eco_work/reports/eco_3_repair.rpt w]

eco_read_design $::eco_work/eco_2_replace.odb {slow fast} eco_1_extract
eco_layer_rc
eco_read_sdc constraints/minnow_im_flow.sdc
eco_dont_use

set block [ord::get_db_block]

eco_summary $report "Flow SDC before repair"

set before [eco_masters]

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
# The wires of touched nets are taken off now, because stage 4 routes them
# again. Their extracted parasitics stay loaded. On a design that is still
# fully routed the resizer would take changed nets from the global router,
# which has no routes in a new session (RSZ-0074), so it estimates them from
# placement, with the layer figures of the updated kit.
set touched [eco_touched_nets]
if {$::env(ECO_REPAIR_ALWAYS)} {
    # Stage 4 routes every signal net again in any case. With every wire in
    # place the resizer's first change reaches the global router, which holds
    # no routes in a new session, and stops with a crash (close stage, r25).
    set touched {}
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
            lappend touched $net
        }
    }
}
eco_report_line $report "\nTouched nets [llength $touched], wires taken off [eco_destroy_wires $touched]"
est::set_parasitics_src placement

if {[design_is_routed] && !$::env(ECO_REPAIR_ALWAYS)} {
    eco_report_line $report "No net changed since the start, so no repair is run"
} else {
    # Power recovery on the updated views, with the banned cells out of reach.
    # It comes first, so that the limit repair on extracted nets sees the
    # smaller drivers: run after it, it left three nets over 300 fF (r25).
    # Registers are held: with a driver's net judged on placement estimates,
    # a write-data register of u_in_buffer went down to sg13g2_sdfrbpq_1 and
    # its routed net then took 341 fF against 300 (r25's database).
    if {$::env(ECO_RECOVER)} {
        set registers [all_registers -cells]
        set_dont_touch $registers
        repair_timing -recover_power 100 -setup_margin $::env(ECO_RECOVER_MARGIN)
        unset_dont_touch $registers
    }
    repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)
    eco_repair_extracted_limits $report
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_gate_cloning
    repair_timing -hold -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(ECO_HOLD_MARGIN)
}

# ------------------------------------------------------------------------------
# Legalization with unchanged cells held
# ------------------------------------------------------------------------------
eco_legalize_changes $before $report

eco_summary $report "\nFlow SDC after repair (estimates on changed nets)"

write_db $::eco_work/eco_3_repair.odb
eco_report_line $report "\neco_3_repair: [eco_elapsed] s"
close $report
