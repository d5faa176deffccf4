# ==============================================================================
# eco_4_route.tcl  Routing, antennas, fill and the outputs
# ==============================================================================

source [file join [file dirname [info script]] eco_setup.tcl]

set report [open $::eco_work/reports/eco_4_route.rpt w]

eco_read_design $::eco_work/eco_3_repair.odb {slow fast}
eco_layer_rc
set block [ord::get_db_block]

proc seconds_since {start} {
    return [expr {([clock milliseconds] - $start) / 1000}]
}

# ------------------------------------------------------------------------------
# Nets to route
# ------------------------------------------------------------------------------
# Every signal net is routed again, not only the touched ones. A detailed
# route in a new session on this database, with the touched nets unrouted,
# left 292,932 violations after its first pass (shorts on Metal3 to Metal5,
# minimum area on Metal2), the same with the guides of untouched nets taken
# off, and stopped on DRT-1010 (non-orthogonal wire at SRAM pins). On the
# unchanged database it leaves 153, so the fault lies in routing beside
# existing wires. global_route on a routed database routes only the nets
# without wires, and -start_incremental in a new session holds no routes
# (GRT-0009, rerouting 0 nets), so a plain global_route follows.
set touched [eco_touched_nets]
set signal  {}
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        lappend signal $net
    }
}
eco_destroy_wires $signal
eco_report_line $report "Touched nets [llength $touched] of [llength $signal], all routed again"

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------
set ::env(MIN_ROUTING_LAYER) Metal2
set ::env(MAX_ROUTING_LAYER) Metal5
source $::eco_repository/flow/routing_layers.tcl

set start [clock milliseconds]
global_route -congestion_iterations 30 -congestion_report_file $::eco_work/reports/eco_4_congestion.rpt
eco_report_line $report "Global route: [seconds_since $start] s"

# ------------------------------------------------------------------------------
# Detailed route and antennas
# ------------------------------------------------------------------------------
set route_args [list -output_drc $::eco_work/reports/eco_4_route_drc.rpt -droute_end_iter 30 -verbose 1]

proc route_with_antennas {report title} {
    set start [clock milliseconds]
    detailed_route {*}$::route_args
    eco_report_line $report "$title: [seconds_since $start] s, [drt::detailed_route_num_drvs] violations"
    for {set round 1} {$round <= 3 && [check_antennas] > 0} {incr round} {
        set start [clock milliseconds]
        repair_antennas
        detailed_route {*}$::route_args
        eco_report_line $report "  antenna round $round: [seconds_since $start] s, [drt::detailed_route_num_drvs] violations"
    }
}

route_with_antennas $report "Detailed route"

# ------------------------------------------------------------------------------
# Repair on the extracted route
# ------------------------------------------------------------------------------
# The router keeps its routes within this session, so what the repair changes
# is routed incrementally, as in the flow's global route step. Only drivers
# over their limits are mended, by eco_repair_extracted_limits. repair_design
# stops here with RSZ-0074 (a global route that reaches one of the two pins of
# a net beside an SRAM), and setup and hold are left to stage 3's margins. The
# extracted network is dropped from the database once the SPEF is read.
eco_extract eco_4_route
foreach corner {slow fast} {
    read_spef -corner $corner $::eco_work/spef/eco_4_route_$corner.spef
}
$block destroyParasitics [$block getNets]
eco_read_sdc constraints/minnow_im_flow.sdc
eco_dont_use
eco_summary $report "\nFlow SDC after routing"

set before [eco_masters]
global_route -start_incremental
eco_repair_extracted_limits $report
eco_legalize_changes $before $report
global_route -end_incremental

route_with_antennas $report "Detailed route after repair"

set antennas [check_antennas -report_file $::eco_work/reports/eco_4_antennas.rpt]
set drc      [drt::detailed_route_num_drvs]
eco_report_line $report "Antenna violations: $antennas"
eco_report_line $report "Routing violations: $drc"
if {![design_is_routed]} {
    eco_fail "unrouted nets remain"
}

# ------------------------------------------------------------------------------
# Fill and supplies
# ------------------------------------------------------------------------------
source $::eco_repository/flow/fill.tcl
if {[catch {check_placement -verbose} message]} {
    eco_fail "placement: $message"
}

# A net that carries an instance's name makes the written netlist unreadable
foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
        utl::warn FLW 601 "Net [$net getName] renamed, an instance has its name"
        $net rename [$net getName]_net
    }
}

# ------------------------------------------------------------------------------
# Outputs
# ------------------------------------------------------------------------------
write_db $::eco_work/eco_4_route.odb
file copy -force $::eco_work/eco_4_route.odb $::eco_work/eco_final.odb

# As in the flow's final step, routing obstructions are left out of the DEF and
# physical-only cells out of the netlist.
foreach obstruction [$block getObstructions] {
    odb::dbObstruction_destroy $obstruction
}
write_def $::eco_work/eco_final.def

set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        foreach pattern {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP ENDCAP*} {
            if {[string match $pattern [$master getType]]} {
                lappend physical [$master getName]
            }
        }
    }
}
write_verilog -remove_cells $physical $::eco_work/eco_final.v

# The port budgets in the written SDC were counted from the clock arrivals of
# the extracted route, which the repair leaves as they are.
write_sdc -no_timestamp $::eco_work/eco_final.sdc

# ------------------------------------------------------------------------------
# Extraction of the result
# ------------------------------------------------------------------------------
eco_extract eco_final

eco_report_line $report "\neco_4_route: [eco_elapsed] s"
close $report
