# ==============================================================================
# compare.tcl  Liberty models read back against the flat block
# ==============================================================================

set views_step compare
source [file join [file dirname [info script]] load.tcl]

# Ports of each interface, with their side and clock
set ports {
    west  in_valid        input   clk
    west  in_data[0]      input   clk
    west  in_data[127]    input   clk
    west  in_ready        output  clk
    east  out_ready       input   clk
    east  out_valid       output  clk
    east  out_data[0]     output  clk
    east  out_data[127]   output  clk
    east  out_flag[3]     output  clk
    south apb_psel        input   pclk
    south apb_penable     input   pclk
    south apb_paddr[0]    input   pclk
    south apb_pwdata[0]   input   pclk
    south apb_prdata[0]   output  pclk
    south apb_pready      output  pclk
}
set arcs_of {input {setup hold} output {max min}}

# Model against flat block, and written SDC against mode SDC. Models built on
# the SPEF of their corner agree with the flat block within 6 ps, while nominal
# wires in place of the fast corner's move most port arcs by 20 to 60 ps, so
# rows are held to 10 ps.
set tolerance     0.010
set sdc_tolerance 0.001

# ------------------------------------------------------------------------------
# Arcs measured by the timer
# ------------------------------------------------------------------------------
# Every port delay is zero against the ideal clock edge at the port, and the
# clock uncertainty is zero. An input's setup (hold) is then the time before
# (after) the capturing edge at the port for which its data must be stable,
# and an output's max (min) is its latest (earliest) change after the edge.
proc zero_uncertainty {sdc} {
    set file [open $sdc]
    foreach line [split [read $file] \n] {
        if {[string match set_clock_uncertainty* $line]} {
            eval [regsub {(-setup|-hold) [-0-9.e]+} $line {\1 0}]
        }
    }
    close $file
}

proc measure {kind} {
    foreach {side port direction clock} $::ports {
        if {$direction eq "input"} {
            set_input_delay 0 -clock $clock [get_ports $port]
        } else {
            set_output_delay 0 -clock $clock [get_ports $port]
        }
    }
    foreach {side port direction clock} $::ports {
        foreach arc [dict get $::arcs_of $direction] {
            set delay [expr {$arc in {setup max} ? "max" : "min"}]
            if {$direction eq "input"} {
                set ends [find_timing_paths -from [get_ports $port] -to [get_clocks $clock] \
                    -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
            } else {
                set ends [find_timing_paths -from [get_clocks $clock] -to [get_ports $port] \
                    -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
            }
            if {![llength $ends]} {
                puts "row $kind $port $arc none"
                continue
            }
            set end     [lindex $ends 0]
            set arrival [sta::time_sta_ui [$end data_arrival_time]]
            switch $arc {
                setup {
                    set value [expr {$arrival + [sta::time_sta_ui [$end margin]] \
                        - [sta::time_sta_ui [$end target_clk_delay]]}]
                }
                hold {
                    set value [expr {[sta::time_sta_ui [$end target_clk_delay]] \
                        + [sta::time_sta_ui [$end margin]] - $arrival}]
                }
                default {
                    set value $arrival
                }
            }
            puts [format "row %s %s %s %.4f" $kind $port $arc $value]
        }
    }
}

# ------------------------------------------------------------------------------
# Flat block at one corner
# ------------------------------------------------------------------------------
if {[info exists ::env(VIEWS_CHILD)] && $::env(VIEWS_CHILD) eq "flat"} {
    require VIEWS_MODEL_SDC
    load_corner
    if {[catch {read_sdc $::env(VIEWS_MODEL_SDC)} message]} {
        fail $message
    }
    zero_uncertainty $::env(VIEWS_MODEL_SDC)
    measure derated

    unset_timing_derate
    measure flat

    # Register clock pins, at the edge that clocks them
    foreach clock {clk pclk} {
        foreach {edge option} {rise -rise_clock fall -fall_clock} {
            set pins [all_registers $option $clock -edge_triggered -clock_pins]
            if {![llength $pins]} {
                continue
            }
            # A register on the falling edge sees a rising clock behind an
            # inverter, half a period after the rising edge.
            set offset [expr {$edge eq "fall" ? [get_property [get_clocks $clock] period] / 2.0 : 0.0}]
            set early ""
            set late  ""
            foreach pin $pins {
                set min [expr {[get_property $pin arrival_min_rise] - $offset}]
                set max [expr {[get_property $pin arrival_max_rise] - $offset}]
                if {$early eq "" || $min < $early} { set early $min }
                if {$late  eq "" || $max > $late}  { set late $max }
            }
            puts [format "row flat %s insertion_%s %.4f %.4f %d" $clock $edge $early $late [llength $pins]]
        }
    }
    exit 0
}

# ------------------------------------------------------------------------------
# Written SDC against the mode SDC, at one corner
# ------------------------------------------------------------------------------
if {[info exists ::env(VIEWS_CHILD)] && $::env(VIEWS_CHILD) eq "sdc"} {
    require VIEWS_SDC VIEWS_SLACKS
    load_corner
    if {[catch {read_sdc $::env(VIEWS_SDC)} message]} {
        fail $message
    }
    set file [open $::env(VIEWS_SLACKS)]
    set expected [read $file]
    close $file
    set worst 0.0
    set where ""
    set count 0
    foreach line [split [string trim $expected] \n] {
        lassign $line name max min
        set pin [sta::get_port_pin_error port [get_ports $name]]
        foreach value [list $max $min] side {max min} {
            set slack [get_property $pin slack_$side]
            incr count
            if {$slack eq $value} {
                continue
            }
            if {"INF" in [list $slack $value]} {
                fail "$name: $side slack $slack, $value with the mode SDC"
            }
            if {abs($slack - $value) > $worst} {
                set worst [expr {abs($slack - $value)}]
                set where "$name $side"
            }
        }
    }
    if {!$count} {
        fail "no port slacks in $::env(VIEWS_SLACKS)"
    }
    puts [format "row sdc %s %.4f %d %s" $::env(VIEWS_MODE) $worst $count $where]
    exit 0
}

# ------------------------------------------------------------------------------
# Liberty model at one corner, in a top of its own
# ------------------------------------------------------------------------------
if {[info exists ::env(VIEWS_CHILD)] && $::env(VIEWS_CHILD) eq "model"} {
    require VIEWS_LIB VIEWS_WRAPPER VIEWS_MODEL_SDC
    if {[catch {read_liberty $::env(VIEWS_LIB)} message]} {
        fail "$::env(VIEWS_LIB) can't be read: $message"
    }
    set cell [get_lib_cells -quiet */minnow_im]
    if {[llength $cell] != 1} {
        fail "$::env(VIEWS_LIB) has no cell minnow_im"
    }

    set found [dict create]
    foreach set [$cell timing_arc_sets] {
        if {[$set from] ne "NULL"} {
            dict set found [get_name [$set to]] [get_name [$set from]] [$set role] 1
        }
    }
    set missing {}
    foreach {side port direction clock} $ports {
        set roles [expr {$direction eq "input" ? {setup hold} : {{Reg Clk to Q}}}]
        foreach role $roles {
            if {![dict exists $found $port $clock $role]} {
                lappend missing "$clock to $port ($role)"
            }
        }
    }
    if {[llength $missing]} {
        fail "arcs missing from $::env(VIEWS_LIB): [join $missing {, }]"
    }

    # Clock tree paths of the model
    set file [open $::env(VIEWS_LIB)]
    set text [read $file]
    close $file
    foreach clock {clk pclk} {
        set start [string first "pin(\"$clock\")" $text]
        set stop  [string first "pin(\"" $text [expr {$start + 1}]]
        set group [string range $text $start $stop]
        set sides [dict create]
        foreach {-> sense type rise fall} [regexp -all -inline {timing_sense : (\w+);\s*timing_type : (\w+)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\);\s*\}\s*cell_fall\(scalar\) \{\s*values\("([-0-9.]+)"\);} $group] {
            set edge [expr {$sense eq "positive_unate" ? "rise" : "fall"}]
            dict set sides $edge $type $rise
        }
        if {![dict exists $sides rise min] || ![dict exists $sides rise max]} {
            fail "$::env(VIEWS_LIB) gives $clock no clock tree path"
        }
        dict for {edge values} $sides {
            puts [format "row model %s insertion_%s %.4f %.4f" $clock $edge \
                [dict get $values min] [dict get $values max]]
        }
    }

    if {[catch {read_verilog $::env(VIEWS_WRAPPER)} message]} {
        fail $message
    }
    if {[catch {link_design minnow_im_top} message]} {
        fail "the model doesn't fit the block's ports: $message"
    }
    if {[catch {read_sdc $::env(VIEWS_MODEL_SDC)} message]} {
        fail $message
    }
    zero_uncertainty $::env(VIEWS_MODEL_SDC)
    unset_timing_derate
    measure model
    exit 0
}

# ------------------------------------------------------------------------------
# Top holding the model, with the block's own ports
# ------------------------------------------------------------------------------
require VIEWS_CORNERS VIEWS_MODES VIEWS_OUT VIEWS_WORK VIEWS_VERILOG VIEWS_REPORT

if {![file readable $::env(VIEWS_VERILOG)]} {
    fail "$::env(VIEWS_VERILOG) can't be read"
}
set file [open $::env(VIEWS_VERILOG)]
set declarations {}
set names {}
while {[gets $file line] >= 0} {
    if {[regexp {^\s*(wire|sg13g2_|RM_)} $line]} {
        break
    }
    if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+);} $line -> direction range name]} {
        lappend declarations "  $direction $range$name;"
        lappend names $name
    }
}
close $file
if {![llength $names]} {
    fail "no ports found in $::env(VIEWS_VERILOG)"
}
file mkdir $::env(VIEWS_WORK)
set wrapper $::env(VIEWS_WORK)/model_top.v
set file [open $wrapper w]
puts $file "module minnow_im_top ([join $names {, }]);"
puts $file [join $declarations \n]
puts $file "  minnow_im block ([join [lmap name $names {string cat . $name ( $name )}] {, }]);"
puts $file "endmodule"
close $file

# ------------------------------------------------------------------------------
# Each corner in sessions of its own
# ------------------------------------------------------------------------------
set script [info script]
proc session {tool log} {
    set status [catch {exec $tool -no_init -no_splash -threads [ord::thread_count] \
        -exit $::script 2>@1} output]
    set file [open $::env(VIEWS_WORK)/$log w]
    puts $file $output
    close $file
    set rows {}
    foreach line [split $output \n] {
        if {[string match "views: FAIL*" $line] && $status} {
            puts $line
        }
        if {[string match "row *" $line]} {
            lappend rows [lrange $line 1 end]
        }
    }
    if {$status} {
        fail "session stopped, see $log"
    }
    return $rows
}

set rows [dict create]
foreach corner $::env(VIEWS_CORNERS) {
    require VIEWS_LIBS_$corner VIEWS_SPEF_$corner
    set ::env(VIEWS_CORNER)    $corner
    set ::env(VIEWS_LIBS)      $::env(VIEWS_LIBS_$corner)
    set ::env(VIEWS_SPEF)      $::env(VIEWS_SPEF_$corner)
    set ::env(VIEWS_LIB)       $::env(VIEWS_OUT)/minnow_im_$corner.lib
    set ::env(VIEWS_MODEL_SDC) $::env(VIEWS_WORK)/model_func_$corner.sdc
    set ::env(VIEWS_WRAPPER)   $wrapper

    # The model is read in OpenSTA alone, because OpenROAD links a netlist only
    # over a technology.
    foreach {child tool} [list flat [info nameofexecutable] model sta] {
        set ::env(VIEWS_CHILD) $child
        foreach row [session $tool compare_${child}_$corner.log] {
            dict set rows $corner {*}[lrange $row 0 2] [lrange $row 3 end]
        }
    }

    foreach mode $::env(VIEWS_MODES) {
        set ::env(VIEWS_CHILD)  sdc
        set ::env(VIEWS_MODE)   $mode
        set ::env(VIEWS_SDC)    $::env(VIEWS_OUT)/minnow_im_${mode}_$corner.sdc
        set ::env(VIEWS_SLACKS) $::env(VIEWS_WORK)/slacks_${mode}_$corner.txt
        foreach row [session [info nameofexecutable] compare_sdc_${mode}_$corner.log] {
            dict set rows $corner sdc $mode [lrange $row 2 end]
        }
    }
    unset ::env(VIEWS_CHILD)
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------
set report {}
set missing {}
set unequal {}
set apart 0
lappend report "Liberty models of [file tail $::env(VIEWS_OUT)] against the flat block, func mode"
lappend report ""
lappend report "Model: write_timing_model, read back and timed in a top of its own."
lappend report "Flat: routed database with the SPEF of the corner, without OCV derates (Flat+OCV: with them)."
lappend report "Port delays and clock uncertainty zero, outputs loaded with the SDC's 15 fF."
lappend report "Setup and hold in ns against the capturing clock edge at the clock port;"
lappend report "max and min are the clock-to-output delays, and the insertion delays are the models'"
lappend report [format "clock tree paths against the register clock pins. Rows over %.3f ns apart (*) fail." $tolerance]
foreach corner $::env(VIEWS_CORNERS) {
    # Capacitance unit of the corner's SPEF
    set unit none
    if {[file readable $::env(VIEWS_SPEF_$corner)]} {
        set file [open $::env(VIEWS_SPEF_$corner)]
        regexp -line {^\*C_UNIT (.*)$} [read $file 4000] -> unit
        close $file
    }
    lappend report ""
    lappend report "Corner $corner, [file tail $::env(VIEWS_SPEF_$corner)] (*C_UNIT $unit)"
    lappend report ""
    lappend report [format "%-6s %-15s %-5s %-6s %8s %8s %8s %9s" Side Port Clock Arc Model Flat Diff Flat+OCV]
    lappend report [string repeat - 72]
    foreach {side port direction clock} $ports {
        foreach arc [dict get $arcs_of $direction] {
            set values {}
            foreach kind {model flat derated} {
                if {[dict exists $rows $corner $kind $port $arc]} {
                    lappend values [lindex [dict get $rows $corner $kind $port $arc] 0]
                } else {
                    lappend values none
                }
            }
            lassign $values model flat derated
            if {$model eq "none" || $flat eq "none"} {
                lappend missing "$corner $port $arc"
                lappend report [format "%-6s %-15s %-5s %-6s %8s %8s" $side $port $clock $arc $model $flat]
                continue
            }
            set diff [expr {$model - $flat}]
            set mark [expr {abs($diff) > $tolerance ? "*" : ""}]
            if {$mark ne ""} {
                incr apart
            }
            lappend report [format "%-6s %-15s %-5s %-6s %8.3f %8.3f %+8.3f %9s%s" \
                $side $port $clock $arc $model $flat $diff [format %.3f $derated] $mark]
        }
    }
    lappend report ""
    lappend report [format "%-12s %-5s %17s %17s %7s %9s" "Insertion" Edge "Model min/max" "Flat min/max" Sinks "Max diff"]
    lappend report [string repeat - 72]
    foreach clock {clk pclk} {
        foreach edge {rise fall} {
            if {![dict exists $rows $corner flat $clock insertion_$edge]} {
                continue
            }
            lassign [dict get $rows $corner flat $clock insertion_$edge] early late sinks
            if {![dict exists $rows $corner model $clock insertion_$edge]} {
                lappend missing "$corner $clock insertion_$edge"
                lappend report [format "%-12s %-5s %17s %17s %7d" $clock $edge none \
                    [format "%.3f / %.3f" $early $late] $sinks]
                continue
            }
            # The spare flip-flops behind closed clock gates have no arrival,
            # so only the latest sink is held to the model.
            lassign [dict get $rows $corner model $clock insertion_$edge] model_early model_late
            set diff [expr {$model_late - $late}]
            set mark [expr {abs($diff) > $tolerance ? "*" : ""}]
            if {$mark ne ""} {
                incr apart
            }
            lappend report [format "%-12s %-5s %17s %17s %7d %+9.3f%s" $clock $edge \
                [format "%.3f / %.3f" $model_early $model_late] [format "%.3f / %.3f" $early $late] \
                $sinks $diff $mark]
        }
    }

    # The budgets' reference from the resolved SDC
    set sdc $::env(VIEWS_OUT)/minnow_im_func_$corner.sdc
    if {[file readable $sdc]} {
        set file [open $sdc]
        set header [read $file 4000]
        close $file
        lappend report ""
        foreach {-> clock late early} [regexp -all -inline -line {^#\s+(\w+)\s+late ([-0-9.]+) ns, early ([-0-9.]+) ns} $header] {
            lappend report [format "Budget reference %-5s early %.3f ns, late %.3f ns (with OCV derates)" $clock $early $late]
        }
    }
    foreach mode $::env(VIEWS_MODES) {
        lassign [dict get $rows $corner sdc $mode] worst count where
        lappend report [format "SDC %-36s %d port slacks, largest difference %.4f ns against the mode SDC" \
            minnow_im_${mode}_$corner.sdc $count $worst]
        if {$worst > $sdc_tolerance} {
            lappend unequal "minnow_im_${mode}_$corner.sdc ($where)"
        }
    }
}
lappend report ""
lappend report [format "%d rows more than %.3f ns apart, %d arcs missing" $apart $tolerance [llength $missing]]

set file [open $::env(VIEWS_REPORT) w]
puts $file [join $report \n]
close $file
puts [join $report \n]

if {[llength $missing]} {
    fail "arcs missing: [join $missing {, }]"
}
if {$apart} {
    fail [format "%d model figures differ from the flat block by more than %.3f ns" $apart $tolerance]
}
if {[llength $unequal]} {
    fail "port slacks differ from the mode SDC's: [join $unequal {, }]"
}
puts "views: compare done, $::env(VIEWS_REPORT)"
