# ==============================================================================
# sdc.tcl  Stand-alone mode constraints at one corner
# ==============================================================================

set views_step sdc
source [file join [file dirname [info script]] load.tcl]
require VIEWS_MODE VIEWS_CORNER VIEWS_SDC VIEWS_MODEL_SDC VIEWS_SLACKS

load_corner
set mode_sdc constraints/minnow_im_$::env(VIEWS_MODE).sdc
if {[catch {read_sdc $mode_sdc} message]} {
    fail $message
}

# Port slacks, against which the written file is checked
file mkdir [file dirname $::env(VIEWS_SLACKS)]
set file [open $::env(VIEWS_SLACKS) w]
foreach port [concat [all_inputs] [all_outputs]] {
    set pin [sta::get_port_pin_error port $port]
    puts $file [list [get_name $port] [get_property $pin slack_max] [get_property $pin slack_min]]
}
close $file

# ------------------------------------------------------------------------------
# Port delays as numbers
# ------------------------------------------------------------------------------
# The mode SDC counts each port budget from a register's clock pin near the
# mean arrival (-reference_pin). OpenSTA takes that pin's late arrival for -max
# and its early arrival for -min, so the same delay from the clock edge at the
# port is the budget plus that arrival for an input, and minus it for an output.
set written [file rootname $::env(VIEWS_SDC)].raw
file mkdir [file dirname $::env(VIEWS_SDC)]
write_sdc -no_timestamp -digits 4 $written

set pattern {^(set_(input|output)_delay) (\S+) (.*?) ?-reference_pin \[get_pins \{(.+?)\}\](.*)$}
set lines {}
set arrivals [dict create]
set source [open $written]
while {[gets $source line] >= 0} {
    if {![string match *-reference_pin* $line]} {
        lappend lines $line
        continue
    }
    if {![regexp $pattern $line -> command direction delay before reference after]} {
        fail "unparsed line in $written: $line"
    }
    if {[regexp -- {-clock_fall} $line]} {
        fail "a falling-edge reference is not handled: $line"
    }
    set pin [get_pins $reference]
    set sign [expr {$direction eq "input" ? 1 : -1}]
    set sides {}
    foreach side {min max} {
        if {[regexp -- "-$side\\M" $before]} {
            lappend sides $side
        }
    }
    if {![llength $sides]} {
        set sides {min max}
    }
    foreach side $sides {
        set arrival [get_property $pin arrival_${side}_rise]
        if {$arrival eq "" || abs($arrival) > 1e6} {
            fail "no clock arrival at $reference"
        }
        dict set arrivals $reference $side $arrival
        set options [string trim [regsub -all -- {-(min|max)\M ?} $before ""]]
        lappend lines [format "%s %.4f %s -%s%s" $command \
            [expr {$delay + $sign * $arrival}] $options $side $after]
    }
}
close $source
file delete $written

# ------------------------------------------------------------------------------
# Files
# ------------------------------------------------------------------------------
set name [file tail $::env(VIEWS_SDC)]
set header [list \
    "# [string repeat = 78]" \
    "# $name  $::env(VIEWS_MODE) mode at $::env(VIEWS_CORNER), for hand-off" \
    "# [string repeat = 78]" \
    "# Written by flow/views/sdc.tcl from $mode_sdc on the routed block" \
    "# with [file tail $::env(VIEWS_SPEF)]." \
    "# Port delays count from the clock edge at the clock port. They hold the" \
    "# block's clock arrival at this corner, taken at these registers:"]
dict for {reference sides} $arrivals {
    set clock [get_name [lindex [get_property [get_pins $reference] clocks] 0]]
    lappend header [format "#   %-5s late %.4f ns, early %.4f ns  %s" $clock \
        [dict get $sides max] [dict get $sides min] $reference]
}

set handoff [open $::env(VIEWS_SDC) w]
set model   [open $::env(VIEWS_MODEL_SDC) w]
puts $handoff [join $header \n]
puts $model   [join $header \n]
puts $model   "# The port drivers are left out, for write_timing_model."
foreach line $lines {
    puts $handoff $line
    if {![string match set_driving_cell* $line]} {
        puts $model $line
    }
}
close $handoff
close $model
