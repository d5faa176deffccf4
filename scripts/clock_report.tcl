# ==============================================================================
# clock_report.tcl  Insertion delay and skew of clk per corner
# ==============================================================================
# Usage: ODB=path/to/db.odb [SPEF_SLOW=.. SPEF_TYP=.. SPEF_FAST=..] [CLOCK_RC=platform] \
#        openroad -exit -threads 4 scripts/clock_report.tcl
# Run from the repository root. Without a SPEF, placement parasitics are used.

set insertion_limit 2.7
set skew_limit      0.6
set corners         {slow typ fast}

set repository [file normalize [file join [file dirname [info script]] ..]]
set platform   $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram       RM_IHPSG13_1P_1024x64_c2_bm_bist

set stdcell_lib [dict create \
    slow sg13g2_stdcell_slow_1p08V_125C.lib \
    typ  sg13g2_stdcell_typ_1p20V_25C.lib \
    fast sg13g2_stdcell_fast_1p32V_m40C.lib]
set sram_lib [dict create \
    slow ${sram}_slow_1p08V_125C.lib \
    typ  ${sram}_typ_1p20V_25C.lib \
    fast ${sram}_fast_1p32V_m55C.lib]

# The flow reads the SRAM's slow and fast views from run-time copies
set sram_dirs [list $platform/lib]
if {[info exists ::env(SRAM_LIB_DIR)]} {
    set sram_dirs [linsert $sram_dirs 0 $::env(SRAM_LIB_DIR)]
}

proc fail {message} {
    puts "FAIL: $message"
    exit 1
}

# ------------------------------------------------------------------------------
# One corner per session
# ------------------------------------------------------------------------------
# OpenSTA gives a pin's arrival only as the worst over all loaded corners, so
# each corner is measured in a child session with only its own libraries.
if {![info exists ::env(CLOCK_REPORT_CORNER)]} {
    set failed 0
    foreach corner $corners {
        set ::env(CLOCK_REPORT_CORNER) $corner
        set status [catch {exec [info nameofexecutable] -exit -no_splash -threads 4 [info script] 2>@1} output]
        puts [regsub -all -line {^(OpenROAD|Features|This program|Components|\[INFO ORD).*\n} $output ""]
        if {$status != 0} {
            set failed 1
        }
    }
    if {$failed} {
        puts "clock_report: FAIL"
        exit 1
    }
    puts "clock_report: PASS"
    exit 0
}

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------
set corner $::env(CLOCK_REPORT_CORNER)

if {![info exists ::env(ODB)] || ![file readable $::env(ODB)]} {
    fail "$corner: no readable database in ODB"
}

if {[catch {read_liberty $platform/lib/[dict get $stdcell_lib $corner]} message]} {
    fail "$corner: $message"
}
set found 0
foreach dir $sram_dirs {
    if {[file readable $dir/[dict get $sram_lib $corner]]} {
        read_liberty $dir/[dict get $sram_lib $corner]
        set found 1
        break
    }
}
if {!$found} {
    fail "$corner: no [dict get $sram_lib $corner] in $sram_dirs"
}

if {[catch {read_db $::env(ODB)} message]} {
    fail "$corner: $message"
}

set spef_variable SPEF_[string toupper $corner]
if {[info exists ::env($spef_variable)]} {
    if {[catch {read_spef $::env($spef_variable)} message]} {
        fail "$corner: $message"
    }
    set parasitics [file tail $::env($spef_variable)]
} else {
    # Clock nets route on Metal4 and Metal5 (flow/routing_layers.tcl), so the
    # estimate takes their figures unless CLOCK_RC=platform asks for the
    # platform's single clock wire figure.
    source $platform/setRC.tcl
    set parasitics placement
    if {![info exists ::env(CLOCK_RC)] || $::env(CLOCK_RC) ne "platform"} {
        set_wire_rc -clock -layers {Metal4 Metal5}
        set parasitics placement-m45
    }
    estimate_parasitics -placement
}

set ::clock_tree_built 1
cd $repository
if {[catch {read_sdc constraints/minnow_im_func.sdc} message]} {
    fail "$corner: $message"
}

# Spare clock gates open only in shift mode or once a metal-only ECO uses
# their flip-flops. They are taken as open here, so that the spares' latency
# counts in the insertion and skew as it does in those cases.
set spare_gates [get_cells -quiet -filter "ref_name =~ sg13g2_*gcp_*" clk_spare_gate_*]
foreach gate $spare_gates {
    set_case_analysis 1 [get_pins [get_full_name $gate]/GATE]
}

# ------------------------------------------------------------------------------
# Sinks at their active edge
# ------------------------------------------------------------------------------
# Registers behind a bank inverter are reached by the falling edge of clk, so
# their latency counts from that edge (half the period, as the SDC sets no
# waveform).
set clock       [get_clocks clk]
set fall_edge   [expr {[get_property $clock period] / 2.0}]
set rising      [all_registers -rise_clock clk -edge_triggered -clock_pins]
set falling     [all_registers -fall_clock clk -edge_triggered -clock_pins]
set sram_clocks [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == $sram"] \
    -filter "name == A_CLK"]

set other_clocked 0
foreach clock [all_clocks] {
    if {[get_name $clock] ne "clk"} {
        incr other_clocked [llength [all_registers -clock $clock -edge_triggered]]
    }
}
set all_registers [llength [all_registers -edge_triggered]]
if {$all_registers != [llength $rising] + [llength $falling] + $other_clocked} {
    fail [format "%s: %d of %d flip-flops have no clock" $corner \
        [expr {$all_registers - [llength $rising] - [llength $falling] - $other_clocked}] $all_registers]
}
if {[llength $sram_clocks] != 8} {
    fail "$corner: expected 8 SRAM clock pins, found [llength $sram_clocks]"
}

set latency [dict create]
foreach pin [concat $rising $sram_clocks] {
    dict set latency [get_full_name $pin] [list $pin 0.0]
}
foreach pin $falling {
    dict set latency [get_full_name $pin] [list $pin $fall_edge]
}

set latest   ""
set earliest ""
set slowest  ""
set unclocked 0
dict for {name entry} $latency {
    lassign $entry pin edge
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || abs($arrival) > 1e6} {
        incr unclocked
        continue
    }
    set delay [expr {$arrival - $edge}]
    set slew  [get_property $pin slew_max]
    if {$latest eq "" || $delay > [lindex $latest 0]} {
        set latest [list $delay $name]
    }
    if {$earliest eq "" || $delay < [lindex $earliest 0]} {
        set earliest [list $delay $name]
    }
    if {$slowest eq "" || $slew > [lindex $slowest 0]} {
        set slowest [list $slew $name]
    }
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------
set insertion [lindex $latest 0]
set skew      [expr {$insertion - [lindex $earliest 0]}]

puts [format "%-5s  parasitics %-13s  sinks %5d (%d falling, %d SRAM, %d spare gates taken as open)" \
    $corner $parasitics [dict size $latency] [llength $falling] [llength $sram_clocks] [llength $spare_gates]]
puts [format "%-5s  insertion  %6.3f ns  %s" $corner $insertion [lindex $latest 1]]
puts [format "%-5s  earliest   %6.3f ns  %s" $corner [lindex $earliest 0] [lindex $earliest 1]]
puts [format "%-5s  skew       %6.3f ns" $corner $skew]
puts [format "%-5s  sink slew  %6.3f ns  %s" $corner [lindex $slowest 0] [lindex $slowest 1]]

if {$unclocked > 0} {
    fail "$corner: $unclocked clock sinks have no clk arrival"
}
if {$corner eq "slow"} {
    if {$insertion > $insertion_limit} {
        fail [format "slow: insertion %.3f ns is over %.1f ns" $insertion $insertion_limit]
    }
    if {$skew > $skew_limit} {
        fail [format "slow: skew %.3f ns is over %.1f ns" $skew $skew_limit]
    }
}
