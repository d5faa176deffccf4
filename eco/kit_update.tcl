# ==============================================================================
# kit_update.tcl  Kit update: banned cells and Metal1-5 capacitance
# ==============================================================================

set scale          1.08
set tolerance      1e-8
set routing_layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}
set scaled_layers  {Metal1 Metal2 Metal3 Metal4 Metal5}
set view_names     {sg13g2_tech.lef sg13g2_stdcell.lef IHP_rcx_patterns.rules rcx_patterns.rules banned_cells.txt}

proc fail {message} {
    puts "kit_update: FAIL $message"
    exit 1
}

set mismatches 0
proc mismatch {message} {
    global mismatches
    incr mismatches
    if {$mismatches <= 20} {
        puts "  mismatch: $message"
    }
}

proc read_lines {path} {
    if {![file readable $path]} {
        fail "$path not found"
    }
    set channel [open $path r]
    fconfigure $channel -translation binary
    set text [read $channel]
    close $channel
    return [split $text \n]
}

proc write_lines {path lines} {
    set channel [open $path w]
    fconfigure $channel -translation binary
    puts -nonewline $channel [join $lines \n]
    close $channel
}

proc is_number {text} {
    return [string is double -strict $text]
}

# ------------------------------------------------------------------------------
# Scaling plans
# ------------------------------------------------------------------------------
# A plan maps a line index of a kit file to the whitespace-separated fields of
# that line which take the scale factor. Every other line is copied unchanged.

proc apply_plan {lines plan format} {
    global scale
    dict for {index fields} $plan {
        set line   [lindex $lines $index]
        set ranges [regexp -all -indices -inline {\S+} $line]
        foreach field [lsort -integer -decreasing $fields] {
            lassign [lindex $ranges $field] first last
            set value [string range $line $first $last]
            set line  [string replace $line $first $last [format $format [expr {$value * $scale}]]]
        }
        lset lines $index $line
    }
    return $lines
}

proc check_plan {name kit_lines out_lines plan} {
    global scale tolerance
    if {[llength $kit_lines] != [llength $out_lines]} {
        mismatch "$name has [llength $out_lines] lines, the kit file [llength $kit_lines]"
        return 0
    }
    set checked 0
    set index 0
    set where ""
    foreach kit_line $kit_lines out_line $out_lines {
        regexp {^(Metal \d+ [A-Z0-9 ]+|LAYER \S+)\s*$} $kit_line -> where
        set number "[expr {$index + 1}] ($where)"
        if {![dict exists $plan $index]} {
            if {$out_line ne $kit_line} {
                mismatch "$name line $number differs from the kit: '[string trim $out_line]'"
            }
            incr index
            continue
        }
        set kit_fields [regexp -all -inline {\S+} $kit_line]
        set out_fields [regexp -all -inline {\S+} $out_line]
        if {[llength $kit_fields] != [llength $out_fields]
                || [regsub -all {\S+} $kit_line x] ne [regsub -all {\S+} $out_line x]} {
            mismatch "$name line $number has another form than the kit's: '[string trim $out_line]'"
            incr index
            continue
        }
        set scaled_fields [dict get $plan $index]
        for {set field 0} {$field < [llength $kit_fields]} {incr field} {
            set kit_value [lindex $kit_fields $field]
            set out_value [lindex $out_fields $field]
            if {$field ni $scaled_fields} {
                if {$out_value ne $kit_value} {
                    mismatch "$name line $number field [expr {$field + 1}] is $out_value, the kit's $kit_value"
                }
                continue
            }
            if {![is_number $out_value]} {
                mismatch "$name line $number field [expr {$field + 1}] is not a number: $out_value"
                continue
            }
            set wanted [expr {$kit_value * $scale}]
            if {abs($out_value - $wanted) > $tolerance * abs($wanted)} {
                mismatch "$name line $number field [expr {$field + 1}] is $out_value, not $scale x $kit_value"
            }
            incr checked
        }
        incr index
    }
    return $checked
}

# ------------------------------------------------------------------------------
# Technology LEF
# ------------------------------------------------------------------------------
proc tech_lef_plan {path lines} {
    global routing_layers scaled_layers
    set plan      {}
    set found     {}
    set widths    {}
    set order     {}
    set layer     ""
    set type      ""
    set quantities {}
    set index 0
    foreach line $lines {
        if {[regexp {^LAYER\s+(\S+)\s*$} $line -> name]} {
            set layer $name
            set type  ""
        } elseif {$layer ne "" && [regexp "^END\\s+$layer\\s*$" $line]} {
            if {$type eq "ROUTING"} {
                lappend order $layer
            }
            set layer ""
        } elseif {$layer ne "" && [regexp {^\s*TYPE\s+(\w+)} $line -> word]} {
            set type $word
        } elseif {$layer ne "" && [regexp {^\s*WIDTH\s+([0-9.]+)\s*;} $line -> width]} {
            dict set widths $layer $width
        } elseif {$layer ne "" && [regexp {^\s*(CAPACITANCE\s+CPERSQDIST|EDGECAPACITANCE)\s+(\S+)\s*;} $line -> quantity value]} {
            set quantity [lindex $quantity end]
            if {[dict exists $found $layer $quantity]} {
                fail "$path gives $quantity twice for $layer"
            }
            if {![is_number $value]} {
                fail "$path line [expr {$index + 1}]: $quantity of $layer is not a number"
            }
            dict set found $layer $quantity $value
            if {$layer in $scaled_layers} {
                dict set plan $index [expr {$quantity eq "CPERSQDIST" ? 2 : 1}]
                lappend quantities [list $layer $quantity $value]
            }
        }
        incr index
    }

    if {$order ne $routing_layers} {
        fail "$path routing layers are '$order', expected '$routing_layers'"
    }
    foreach name $routing_layers {
        foreach quantity {CPERSQDIST EDGECAPACITANCE} {
            if {![dict exists $found $name $quantity]} {
                fail "$path has no $quantity for $name"
            }
        }
        if {![dict exists $widths $name]} {
            fail "$path has no WIDTH for $name"
        }
    }
    if {[dict size $plan] != 2 * [llength $scaled_layers]} {
        fail "$path: [dict size $plan] capacitance values to scale, expected [expr {2 * [llength $scaled_layers]}]"
    }
    return [list $plan $widths $quantities]
}

# ------------------------------------------------------------------------------
# OpenRCX rules
# ------------------------------------------------------------------------------
# A table row reads: spacing, coupling, fringe, resistance. The coupling and
# fringe columns of every table of a wire on layer 1 to 5 (Metal1 to Metal5)
# are scaled, whatever the layer above or below. A TopMetal1 wire over Metal5
# keeps the kit's value, because the table gives that wire's own capacitance.
# RESOVER rows hold spacings and a resistance only, and are copied.
proc rules_plan {path lines widths} {
    global routing_layers scaled_layers
    set scaled_count [llength $scaled_layers]
    set plan     {}
    set headers  {}
    set tables   {}
    set stats    {}
    set layer_count ""
    set layer    0
    set kind     ""
    set width    ""
    set table    ""
    set rows_left -1
    set finished 0
    set total    [llength $lines]

    if {[string trim [lindex $lines 0]] ne "Extraction Rules for OpenRCX"} {
        fail "$path does not start with the OpenRCX title line"
    }
    for {set index 1} {$index < $total} {incr index} {
        set line   [string trim [lindex $lines $index]]
        set number [expr {$index + 1}]
        if {$line eq ""} {
            continue
        }
        if {$finished} {
            fail "$path line $number follows the end of the density model: '$line'"
        }

        # table rows
        if {$rows_left > 0} {
            set fields [regexp -all -inline {\S+} $line]
            if {[llength $fields] != 4} {
                fail "$path line $number: a row of '$table' with [llength $fields] fields, expected 4"
            }
            foreach field $fields {
                if {![is_number $field]} {
                    fail "$path line $number: '$field' in '$table' is not a number"
                }
            }
            if {$kind ne "RESOVER" && $layer <= $scaled_count} {
                dict set plan $index {1 2}
                dict incr stats $layer
            }
            incr rows_left -1
            continue
        }
        if {$rows_left == 0} {
            if {$line ne "END DIST"} {
                fail "$path line $number: '$table' has more rows than its DIST count"
            }
            set rows_left -1
            set table ""
            continue
        }
        if {$table ne ""} {
            if {![regexp {^DIST count (\d+) width (\S+)$} $line -> count table_width]} {
                fail "$path line $number: '$table' is not followed by its DIST line"
            }
            if {$table_width != $width} {
                fail "$path line $number: '$table' has width $table_width, its section $width"
            }
            set rows_left $count
            continue
        }

        # file header
        if {[regexp {^LayerCount (\d+)$} $line -> layer_count]} {
            if {$layer_count != [llength $routing_layers]} {
                fail "$path has LayerCount $layer_count, the technology LEF [llength $routing_layers] routing layers"
            }
            continue
        }
        if {[regexp {^DensityRate (\d+)} $line -> rates]} {
            if {$rates != 1} {
                fail "$path has $rates density models, expected 1"
            }
            continue
        }
        if {$line in {"DIAGMODEL ON" "DensityModel 0"}} {
            continue
        }
        if {$line eq "END DensityModel 0"} {
            set finished 1
            continue
        }
        if {$layer_count eq ""} {
            fail "$path line $number comes before LayerCount: '$line'"
        }

        # sections and tables
        if {[regexp {^Metal (\d+) (RESOVER|OVER|UNDER|DIAGUNDER|OVERUNDER)$} $line -> next kind]} {
            if {$next != $layer && $next != $layer + 1} {
                fail "$path line $number: layer $next follows layer $layer"
            }
            set layer $next
            dict set headers "$layer $kind" 1
            incr index
            if {![regexp {^WIDTH Table (\d+) entries:\s*(.*)$} [string trim [lindex $lines $index]] -> entries listed]} {
                fail "$path line [expr {$index + 1}]: section '$line' has no WIDTH Table line"
            }
            if {$entries != [llength $listed] || $entries > 1} {
                fail "$path line [expr {$index + 1}]: '$line' lists $entries widths '$listed', expected at most one"
            }
            set width [lindex $listed 0]
            if {$width ne ""} {
                set lef_name  [lindex $routing_layers [expr {$layer - 1}]]
                set lef_width [dict get $widths $lef_name]
                if {abs($width - $lef_width) > 1e-6} {
                    fail "$path: layer $layer has width $width, $lef_name in the technology LEF $lef_width"
                }
            }
            continue
        }
        if {[regexp {^Metal (\d+) (RESOVER|OVER|UNDER|DIAGUNDER) (\d+)$} $line -> on table_kind other]} {
            set key "$on $table_kind $other"
        } elseif {[regexp {^Metal (\d+) OVER (\d+) UNDER (\d+)$} $line -> on below above]} {
            set table_kind OVERUNDER
            set key "$on OVERUNDER $below $above"
        } else {
            fail "$path line $number is not understood: '$line'"
        }
        if {$on != $layer || $table_kind ne $kind || $width eq ""} {
            fail "$path line $number: table '$line' outside its section 'Metal $layer $kind'"
        }
        if {[dict exists $tables $key]} {
            fail "$path line $number: table '$line' appears twice"
        }
        dict set tables $key 1
        set table $line
    }
    if {!$finished} {
        fail "$path has no END DensityModel line"
    }
    if {$rows_left >= 0 || $table ne ""} {
        fail "$path ends inside table '$table'"
    }

    # Sections and tables implied by LayerCount
    set expected_headers {}
    set expected_tables  {}
    for {set on 1} {$on <= $layer_count} {incr on} {
        foreach kind {RESOVER OVER UNDER DIAGUNDER} {
            dict set expected_headers "$on $kind" 1
        }
        if {$on > 1 && $on < $layer_count} {
            dict set expected_headers "$on OVERUNDER" 1
        }
        for {set below 0} {$below < $on} {incr below} {
            dict set expected_tables "$on RESOVER $below" 1
            dict set expected_tables "$on OVER $below" 1
        }
        for {set above [expr {$on + 1}]} {$above <= $layer_count} {incr above} {
            dict set expected_tables "$on UNDER $above" 1
            dict set expected_tables "$on DIAGUNDER $above" 1
            for {set below 1} {$below < $on} {incr below} {
                dict set expected_tables "$on OVERUNDER $below $above" 1
            }
        }
    }
    foreach {found expected what} [list $headers $expected_headers section $tables $expected_tables table] {
        set missing {}
        set extra   {}
        foreach key [dict keys $expected] {
            if {![dict exists $found $key]} {
                lappend missing $key
            }
        }
        foreach key [dict keys $found] {
            if {![dict exists $expected $key]} {
                lappend extra $key
            }
        }
        if {$missing ne "" || $extra ne ""} {
            fail "$path: ${what}s differ from LayerCount $layer_count, missing {$missing}, extra {$extra}"
        }
    }

    # Capacitance tables of Metal1 to Metal5 and their rows
    set scaled_tables 0
    foreach key [dict keys $tables] {
        lassign $key on kind
        if {$kind ne "RESOVER" && $on <= $scaled_count} {
            incr scaled_tables
        }
    }
    set expected_scaled 0
    for {set on 1} {$on <= $scaled_count} {incr on} {
        incr expected_scaled [expr {$on + 2 * ($layer_count - $on) + ($on - 1) * ($layer_count - $on)}]
    }
    if {$scaled_tables != $expected_scaled} {
        fail "$path: $scaled_tables capacitance tables on layers 1 to $scaled_count, LayerCount implies $expected_scaled"
    }
    set rows 0
    foreach on [dict keys $stats] {
        incr rows [dict get $stats $on]
    }
    if {$rows != [dict size $plan]} {
        fail "$path: $rows rows counted, [dict size $plan] planned"
    }
    return [list $plan $scaled_tables $rows]
}

# ------------------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------------------
# Cells with their attributes, child groups and pins. Braces inside strings
# and comments are not counted.
proc read_liberty {path} {
    set text [join [read_lines $path] \n]
    regsub -all {/\*.*?\*/} $text {} text
    set cells {}
    set stack {}
    set cell  ""
    set pin   ""
    foreach line [split $text \n] {
        regsub -all {"[^"]*"} $line {""} bare
        set opens  [regexp -all {\{} $bare]
        set closes [regexp -all {\}} $bare]
        if {$opens > 0 && [regexp {^\s*(\w+)\s*\(([^)]*)\)\s*\{} $line -> group argument]} {
            set argument [string trim $argument " \""]
            set depth [llength $stack]
            if {$depth == 1 && $group eq "cell"} {
                set cell $argument
                dict set cells $cell attributes {}
                dict set cells $cell groups {}
                dict set cells $cell pins {}
            } elseif {$depth == 2 && $cell ne ""} {
                set groups [dict get $cells $cell groups]
                lappend groups $group
                dict set cells $cell groups $groups
                if {$group eq "pin"} {
                    set pin $argument
                    dict set cells $cell pins $pin {}
                }
            }
            lappend stack $group
            incr opens -1
        }
        for {} {$opens > 0} {incr opens -1} {
            lappend stack ""
        }
        if {[regexp {^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;} $line -> name value]} {
            set depth [llength $stack]
            if {$depth == 2 && $cell ne ""} {
                dict set cells $cell attributes $name [string trim $value]
            } elseif {$depth == 3 && [lindex $stack end] eq "pin"} {
                dict set cells $cell pins $pin $name [string trim $value]
            }
        }
        for {} {$closes > 0} {incr closes -1} {
            if {[llength $stack] == 0} {
                fail "$path has an unmatched closing brace"
            }
            set stack [lrange $stack 0 end-1]
            if {[llength $stack] < 3} {
                set pin ""
            }
            if {[llength $stack] < 2} {
                set cell ""
            }
        }
    }
    if {[llength $stack] != 0} {
        fail "$path ends inside a group"
    }
    if {[dict size $cells] == 0} {
        fail "$path has no cells"
    }
    return $cells
}

# Inversion and source pin of a single-input function such as "!(A)"
proc single_input {function} {
    set function [string map {" " "" "\t" ""} $function]
    set inverted 0
    while 1 {
        if {[regexp {^\(([^()]*)\)$} $function -> inner]} {
            set function $inner
        } elseif {[regexp {^!(.*)$} $function -> inner]} {
            set function $inner
            set inverted [expr {!$inverted}]
        } elseif {[regexp {^(.*)'$} $function -> inner]} {
            set function $inner
            set inverted [expr {!$inverted}]
        } else {
            break
        }
    }
    return [list $inverted $function]
}

# Banned cells with their rule and replacement, in rule order
proc banned_cells {path} {
    set cells [read_liberty $path]
    set latches    {}
    set gates      {}
    set delays     {}
    set families   {}
    foreach name [lsort [dict keys $cells]] {
        set attributes [dict get $cells $name attributes]
        set groups     [dict get $cells $name groups]
        set pins       [dict get $cells $name pins]
        set gating     [dict exists $attributes clock_gating_integrated_cell]
        if {$gating} {
            lappend gates $name
        }
        if {"latch" in $groups && !$gating} {
            lappend latches $name
        }
        if {[llength [lsearch -all -inline -regexp $groups {^(ff|latch|ff_bank|latch_bank|statetable)$}]] > 0} {
            continue
        }

        # one output that copies or inverts one input, three-state or not
        set inputs  {}
        set outputs {}
        dict for {pin pin_attributes} $pins {
            switch -- [expr {[dict exists $pin_attributes direction] ? [dict get $pin_attributes direction] : ""}] {
                input  {lappend inputs $pin}
                output {lappend outputs $pin}
            }
        }
        if {[llength $outputs] != 1} {
            continue
        }
        set output_attributes [dict get $pins [lindex $outputs 0]]
        if {![dict exists $output_attributes function]} {
            continue
        }
        lassign [single_input [dict get $output_attributes function]] inverted source
        if {$source ni $inputs} {
            continue
        }
        set three_state [dict exists $output_attributes three_state]
        if {[llength $inputs] != ($three_state ? 2 : 1)} {
            continue
        }
        set kind [lindex {buffer inverter "three-state buffer" "three-state inverter"} [expr {$inverted + 2 * $three_state}]]

        # delay cells: a plain buffer function with a DLY footprint
        set footprint [expr {[dict exists $attributes cell_footprint] ? [dict get $attributes cell_footprint] : ""}]
        if {$kind eq "buffer" && [string match -nocase DLY* $footprint]} {
            lappend delays $name
            continue
        }
        if {![regexp {^(.*)_(\d+)$} $name -> stem drive]} {
            fail "$path: $kind $name has no drive suffix"
        }
        dict lappend families $stem [list $drive $name $kind]
    }

    if {[llength $latches] == 0} {
        fail "$path: no latch cells found"
    }
    if {[llength $gates] == 0} {
        fail "$path: no clock-gating cells found"
    }
    if {[llength $delays] == 0} {
        fail "$path: no delay cells found"
    }
    set banned {}
    foreach name $latches {
        lappend banned [list $name "latch" "none, single drive"]
    }
    foreach name $delays {
        lappend banned [list $name "delay cell" "none, single drive"]
    }
    set kinds {}
    foreach stem [lsort [dict keys $families]] {
        set members [lsort -integer -index 0 [dict get $families $stem]]
        set kind [lindex $members 0 2]
        foreach member $members {
            if {[lindex $member 2] ne $kind} {
                fail "$path: family $stem mixes [lindex $member 2] and $kind"
            }
        }
        if {[llength $members] < 2} {
            fail "$path: $kind family $stem has one drive only ([lindex $members 0 1])"
        }
        lappend banned [list [lindex $members 0 1] "smallest drive, $kind" [lindex $members 1 1]]
        dict lappend kinds $kind $stem
    }
    foreach kind {buffer inverter "three-state buffer" "three-state inverter"} {
        if {![dict exists $kinds $kind]} {
            fail "$path: no $kind family found"
        }
    }
    return [list $banned $gates]
}

# ------------------------------------------------------------------------------
# Cell LEF
# ------------------------------------------------------------------------------
proc lef_macros {lines} {
    set macros {}
    foreach line $lines {
        if {[regexp {^MACRO\s+(\S+)\s*$} $line -> name]} {
            lappend macros $name
        }
    }
    return $macros
}

# Each banned MACRO is dropped with the blank line after it.
proc drop_macros {path lines banned_names} {
    set kept {}
    set dropped {}
    set skipping ""
    set after_drop 0
    foreach line $lines {
        if {$skipping ne ""} {
            if {[regexp "^END\\s+$skipping\\s*$" $line]} {
                set skipping ""
                set after_drop 1
            }
            continue
        }
        if {$after_drop} {
            set after_drop 0
            if {[string trim $line] eq ""} {
                continue
            }
        }
        if {[regexp {^MACRO\s+(\S+)\s*$} $line -> name] && $name in $banned_names} {
            if {$name in $dropped} {
                fail "$path has MACRO $name twice"
            }
            lappend dropped $name
            set skipping $name
            continue
        }
        lappend kept $line
    }
    if {$skipping ne ""} {
        fail "$path has no END for MACRO $skipping"
    }
    foreach name $banned_names {
        if {$name ni $dropped} {
            fail "$path has no MACRO $name"
        }
    }
    return $kept
}

# ------------------------------------------------------------------------------
# Arguments and kit files
# ------------------------------------------------------------------------------
set check_only 0
if {[lindex $argv 0] eq "--check"} {
    set check_only 1
    set argv [lrange $argv 1 end]
}
if {[llength $argv] != 1} {
    fail "usage: tclsh eco/kit_update.tcl ?--check? OUTDIR"
}
set out_dir [lindex $argv 0]
foreach name {FLOW_HOME PDK_ROOT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
set platform     $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit_tech_lef $platform/lef/sg13g2_tech.lef
set kit_cell_lef $platform/lef/sg13g2_stdcell.lef
set kit_liberty  [list $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
set kit_rules    [dict create \
    IHP_rcx_patterns.rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules \
    rcx_patterns.rules     $platform/rcx_patterns.rules]

if {[catch {
    set started [clock milliseconds]

    # --------------------------------------------------------------------------
    # Banned cells
    # --------------------------------------------------------------------------
    # Both corners must give the same list.
    lassign [banned_cells [lindex $kit_liberty 0]] banned gates
    lassign [banned_cells [lindex $kit_liberty 1]] banned_slow gates_slow
    if {$banned ne $banned_slow || $gates ne $gates_slow} {
        fail "the typical and slow Liberty files give different banned cells"
    }
    set banned_names [lmap entry $banned {lindex $entry 0}]

    # --------------------------------------------------------------------------
    # Expected views
    # --------------------------------------------------------------------------
    set tech_lines [read_lines $kit_tech_lef]
    lassign [tech_lef_plan $kit_tech_lef $tech_lines] tech_plan widths quantities

    set cell_lines [read_lines $kit_cell_lef]
    set cell_kept  [drop_macros $kit_cell_lef $cell_lines $banned_names]

    set rules {}
    dict for {name path} $kit_rules {
        set lines [read_lines $path]
        lassign [rules_plan $path $lines $widths] plan tables rows
        dict set rules $name [dict create path $path lines $lines plan $plan tables $tables rows $rows]
    }

    # --------------------------------------------------------------------------
    # Writing
    # --------------------------------------------------------------------------
    if {!$check_only} {
        file mkdir $out_dir
        write_lines $out_dir/sg13g2_tech.lef [apply_plan $tech_lines $tech_plan %.9G]
        write_lines $out_dir/sg13g2_stdcell.lef $cell_kept
        dict for {name entry} $rules {
            write_lines $out_dir/$name [apply_plan [dict get $entry lines] [dict get $entry plan] %.9g]
        }
        write_lines $out_dir/banned_cells.txt [concat $banned_names {{}}]

        puts "kit_update: banned cells"
        foreach entry $banned {
            lassign $entry name rule replacement
            puts [format "  %-22s %-36s %s" $name $rule $replacement]
        }
        puts "  clock gates kept: $gates"
        puts "kit_update: technology LEF capacitance"
        foreach quantity $quantities {
            lassign $quantity layer what value
            puts [format "  %-7s %-16s %-10s -> %s" $layer $what $value [format %.9G [expr {$value * $scale}]]]
        }
    }

    # --------------------------------------------------------------------------
    # Check of the written views
    # --------------------------------------------------------------------------
    foreach name $view_names {
        if {![file readable $out_dir/$name]} {
            fail "$out_dir/$name not found"
        }
    }
    set report {}

    set values [check_plan sg13g2_tech.lef $tech_lines [read_lines $out_dir/sg13g2_tech.lef] $tech_plan]
    lappend report [list sg13g2_tech.lef "$values capacitance values scaled (Metal1 to Metal5)"]

    set out_cells  [read_lines $out_dir/sg13g2_stdcell.lef]
    set out_macros [lef_macros $out_cells]
    foreach name $banned_names {
        if {[regexp "\\m$name\\M" [join $out_cells \n]]} {
            mismatch "sg13g2_stdcell.lef still names banned cell $name"
        }
    }
    set kit_macros [lef_macros $cell_lines]
    if {[llength $out_macros] != [llength $kit_macros] - [llength $banned_names]} {
        mismatch "sg13g2_stdcell.lef has [llength $out_macros] macros, expected [expr {[llength $kit_macros] - [llength $banned_names]}]"
    }
    if {$out_cells ne $cell_kept} {
        mismatch "sg13g2_stdcell.lef differs from the kit's cell LEF beyond the banned macros"
    }
    lappend report [list sg13g2_stdcell.lef "[llength $banned_names] of [llength $kit_macros] macros removed"]

    dict for {name entry} $rules {
        set values [check_plan $name [dict get $entry lines] [read_lines $out_dir/$name] [dict get $entry plan]]
        if {$values != 2 * [dict get $entry rows]} {
            mismatch "$name: $values values checked, [expr {2 * [dict get $entry rows]}] expected"
        }
        lappend report [list $name "[dict get $entry tables] tables, [dict get $entry rows] rows, $values values scaled"]
    }

    set listed [lsearch -all -inline -not [lmap line [read_lines $out_dir/banned_cells.txt] {string trim $line}] ""]
    if {$listed ne $banned_names} {
        mismatch "banned_cells.txt lists '$listed', the kit's Liberty gives '$banned_names'"
    }
    lappend report [list banned_cells.txt "[llength $banned_names] cells"]

    # Views that fail are removed, so that make does not take them as built.
    if {$mismatches > 0} {
        if {!$check_only} {
            foreach name $view_names {
                file delete $out_dir/$name
            }
        }
        fail "$mismatches mismatches in $out_dir"
    }
    puts "kit_update: views in $out_dir"
    foreach entry $report {
        puts [format "  %-24s %s" {*}$entry]
    }
    puts [format "kit_update: PASS (%s, %.1f s)" [expr {$check_only ? "checked" : "written and checked"}] \
        [expr {([clock milliseconds] - $started) / 1000.0}]]
} error]} {
    fail "script error: $error"
}
