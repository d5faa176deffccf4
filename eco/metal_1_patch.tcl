# ==============================================================================
# metal_1_patch.tcl  Release 1.2 netlist change on spare cells
# ==============================================================================

set work $::env(METAL_WORK)
read_db $::env(METAL_START)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

file mkdir $work/reports
set report [open $work/reports/metal_1_patch.rpt w]
proc say {text} {
    puts $::report $text
    puts $text
}

proc fail {text} {
    utl::error FLW 901 "metal_1_patch: $text"
}

# ------------------------------------------------------------------------------
# Spares
# ------------------------------------------------------------------------------
# Spares are found by name and master. A spare is free while every input sits
# on a tie net and no output drives a load other than the scan chain.
set spare_kinds {
    sg13g2_sdfbbp_1 flop
    sg13g2_mux2_1   mux
    sg13g2_nand2_1  nand
    sg13g2_nor2_1   nor
    sg13g2_inv_2    inv
    sg13g2_xor2_1   xor
    sg13g2_a21oi_1  aoi
    sg13g2_buf_2    buf
    sg13g2_antennanp diode
}

proc tie_net {net} {
    if {$net eq "NULL"} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match "sg13g2_tie*" [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

proc free_spare {inst kind} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        if {$kind eq "flop"} {
            if {$pin in {D SET_B RESET_B} && ![tie_net $net]} {
                return 0
            }
            if {$pin eq "Q_N" && $net ne "NULL"} {
                return 0
            }
            continue
        }
        if {$kind eq "diode"} {
            if {$net ne "NULL"} {
                return 0
            }
            continue
        }
        if {[$iterm isInputSignal] && ![tie_net $net]} {
            return 0
        }
        if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] > 1} {
            return 0
        }
    }
    return 1
}

set free [dict create]
set spare_total 0
foreach inst [$block getInsts] {
    if {![regexp {^spare_(\d+)_} [$inst getName] -> cluster]} {
        continue
    }
    set master [[$inst getMaster] getName]
    if {![dict exists $spare_kinds $master]} {
        continue
    }
    incr spare_total
    set kind [dict get $spare_kinds $master]
    if {[free_spare $inst $kind]} {
        dict lappend free $kind $inst
    }
}
if {$spare_total == 0} {
    fail "no spare cells in $::env(METAL_START)"
}
say "Spares: $spare_total, free at start: [join [lmap {kind list} $free {format "%s %d" $kind [llength $list]}] {, }]"

# ------------------------------------------------------------------------------
# Anchors of the release 1.1 netlist
# ------------------------------------------------------------------------------
proc inst_of {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        fail "instance $name not found"
    }
    return $inst
}

proc pin_net {name pin} {
    set iterm [[inst_of $name] findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        fail "pin $name/$pin has no net"
    }
    return [$iterm getNet]
}

# The net behind an input port's buffer, or the port's own net
proc port_net {port} {
    set bterm [$::block findBTerm $port]
    if {$bterm eq "NULL"} {
        fail "port $port not found"
    }
    set net   [$bterm getNet]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] == 1} {
        set inst [[lindex $loads 0] getInst]
        if {[string match "sg13g2_buf_*" [[$inst getMaster] getName]]} {
            return [[$inst findITerm X] getNet]
        }
    }
    return $net
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc clock_root {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set input ""
        foreach pin {A CLK} {
            set iterm [$driver findITerm $pin]
            if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
                set input [$iterm getNet]
                break
            }
        }
        if {$input eq ""} {
            return ""
        }
        set net $input
    }
    return ""
}

# Loads of a net as the Liberty fanout limit counts them, diodes aside
set fanout_limit 8
proc fanout {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
            incr count
        }
    }
    return $count
}

# A reset reaches its pins through a buffer tree. A spare takes the leaf net of
# that tree which has a free load and lies nearest, so that no leaf goes over
# the fanout limit.
proc reset_leaf {anchor x y} {
    set root $anchor
    while 1 {
        set driver ""
        foreach iterm [$root getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match "sg13g2_buf_*" [[$driver getMaster] getName]]} {
            break
        }
        set root [[$driver findITerm A] getNet]
    }
    set best     ""
    set distance 1e12
    set queue    [list $root]
    while {[llength $queue]} {
        set net   [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set leaf  0
        set sx 0.0
        set sy 0.0
        set loads 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[string match "sg13g2_buf_*" [[$inst getMaster] getName]]} {
                lappend queue [[$inst findITerm X] getNet]
                continue
            }
            if {[[$iterm getMTerm] getName] in {RESET_B SET_B}} {
                set leaf 1
            }
            lassign [at $inst] lx ly
            set sx [expr {$sx + $lx}]
            set sy [expr {$sy + $ly}]
            incr loads
        }
        if {!$leaf || [fanout $net] >= $::fanout_limit} {
            continue
        }
        set d [expr {abs($sx / $loads - $x) + abs($sy / $loads - $y)}]
        if {$d < $distance} {
            set distance $d
            set best     $net
        }
    }
    if {$best eq ""} {
        fail "no leaf of the reset tree of [$anchor getName] has a free load"
    }
    return $best
}

set flop_suffix {$_DFF_PN0_}
set paddr3      [port_net {apb_paddr[3]}]
set paddr4      [port_net {apb_paddr[4]}]
set pwrite      [port_net apb_pwrite]
set pwdata0     [port_net {apb_pwdata[0]}]
set write_n     [pin_net u_apb_regs/_195_ Y]
set upper_n     [pin_net u_apb_regs/_200_ Y]
set lower_zero  [pin_net u_apb_regs/_196_ Y]
set lower_any   [pin_net u_apb_regs/_185_ Y]
set paddr2      [port_net {apb_paddr[2]}]
set prdata_flop [inst_of {u_apb_regs/apb_prdata\[0\]$_SDFF_PP0_}]
set error_flop  [inst_of {u_apb_regs/apb_pslverr$_DFF_P_}]
set pclk_reset  [pin_net u_cdc_handshake/config_request$flop_suffix RESET_B]
set clk_reset   [pin_net u_cdc_handshake/config_ack$flop_suffix RESET_B]
set hold_enable [pin_net u_cdc_handshake/u_config_holding_gate/u_cell GATE]
set capture     [pin_net u_cdc_handshake/u_config_gate/u_cell GATE]
set push        [pin_net u_row_stats/arrival_gate/u_cell GATE]
set close       [pin_net u_excise/close_gate/u_cell GATE]

# Function checks of the anchors, so that a changed synthesis stops here
foreach {net name} [list $write_n u_apb_regs/_058_ $upper_n u_apb_regs/_062_ $lower_zero u_apb_regs/_059_ \
        $lower_any u_apb_regs/_049_ \
        $hold_enable u_cdc_handshake/config_load $capture u_cdc_handshake/config_capture \
        $push u_row_stats/cell_first_of_segment $close u_excise/close_enable] {
    if {[$net getName] ne $name} {
        fail "anchor net [$net getName] where $name was expected"
    }
}
if {[[[$error_flop findITerm D] getNet] getName] ne "u_apb_regs/access_error"} {
    fail "apb_pslverr is not loaded from u_apb_regs/access_error"
}

# ------------------------------------------------------------------------------
# Editing
# ------------------------------------------------------------------------------
set touched   [dict create]
set patch     {}
set held_nets {}

proc touch {net} {
    if {$net ne "NULL"} {
        dict set ::touched [$net getName] 1
    }
}

# Spare gates and their tie nets are dont_touch against repair, which also
# bars this edit, so the hold is lifted for the edit and set again after it.
proc attach {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        fail "[$inst getName] has no pin $pin"
    }
    set old  [$iterm getNet]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    foreach other [list $old $net] {
        if {$other ne "NULL" && [$other isDoNotTouch]} {
            lappend ::held_nets $other
            $other setDoNotTouch 0
        }
    }
    touch $old
    $iterm disconnect
    $iterm connect $net
    touch $net
    $inst setDoNotTouch $held
}

proc output {inst pin name} {
    set net [odb::dbNet_create $::block $name]
    if {$net eq "NULL"} {
        fail "net $name exists already"
    }
    attach $inst $pin $net
    return $net
}

# A flop's Q drives the scan chain, so its net exists; it is made otherwise.
# The net takes the name of the register that it stands for, by which
# equivalence pairs it with the release 1.2 netlist.
proc q_net {inst name} {
    set iterm [$inst findITerm Q]
    set net   [$iterm getNet]
    if {$net eq "NULL"} {
        return [output $inst Q $name]
    }
    if {[$::block findNet $name] ne "NULL"} {
        fail "net $name exists already"
    }
    touch $net
    $net rename $name
    touch $net
    return $net
}

# Nearest free spare of a kind to a point in um; the clock root is checked for flops
proc take {kind function x y {clock ""}} {
    set best     ""
    set distance 1e12
    foreach inst [dict get $::free $kind] {
        if {$clock ne "" && [clock_root [[$inst findITerm CLK] getNet]] ne $clock} {
            continue
        }
        lassign [centre $inst] cx cy
        set d [expr {abs($cx / double($::dbu) - $x) + abs($cy / double($::dbu) - $y)}]
        if {$d < $distance} {
            set distance $d
            set best     $inst
        }
    }
    if {$best eq ""} {
        fail "no free $kind spare left for $function"
    }
    dict set ::free $kind [lsearch -all -inline -not -exact [dict get $::free $kind] $best]
    lappend ::patch [list $function [$best getName] [[$best getMaster] getName]]
    if {$kind eq "flop"} {
        enable_spare_clock $best
    }
    return $best
}

# A used spare flip-flop needs its tap's clock gate on: the gate's enable
# moves from scan_en to the high tie beside it, in metal.
proc enable_spare_clock {flop} {
    set net [[$flop findITerm CLK] getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return
        }
        set name [$driver getName]
        if {[string match clk_spare_gate_* $name] && [$driver findITerm GATE] ne "NULL"} {
            set enable [[$driver findITerm GATE] getNet]
            set high   [[ord::get_db_block] findNet ${name}_high]
            if {$high eq "NULL"} {
                fail "spare clock gate $name has no high tie"
            }
            if {$enable ne $high} {
                [$driver findITerm GATE] disconnect
                [$driver findITerm GATE] connect $high
                touch $enable
                touch $high
                lappend ::patch [list "clock gate of [$flop getName] on" $name sg13g2_slgcp_1]
            }
            return
        }
        set input ""
        foreach pin {A CLK} {
            set iterm [$driver findITerm $pin]
            if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
                set input [$iterm getNet]
                break
            }
        }
        set net [expr {$input eq "" ? "NULL" : $input}]
    }
}

# A pin that the patch leaves on its tie must read 0
proc tied_low {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq "sg13g2_tielo"} {
            return
        }
    }
    fail "[$inst getName]/$pin is not tied low"
}

proc at {inst} {
    lassign [centre $inst] x y
    list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]
}

# ------------------------------------------------------------------------------
# CONTROL register on pclk
# ------------------------------------------------------------------------------
lassign [at [inst_of u_apb_regs/_200_]] decode_x decode_y
lassign [at $prdata_flop] read_x read_y

set gate [take nand "paddr\[4\] and paddr\[3\], inverted" $decode_x $decode_y]
attach $gate A $paddr4
attach $gate B $paddr3
set upper_pair_n [output $gate Y eco_paddr_43_n]

set gate [take nor "paddr\[7:5\] zero and paddr\[4:3\] set" $decode_x $decode_y]
attach $gate A $upper_n
attach $gate B $upper_pair_n
set upper_match [output $gate Y eco_paddr_upper_match]

# paddr[2:0] = 0 again from paddr[1:0] and paddr[2], because the release 1.1
# term has its full fanout
set gate [take nor "paddr\[2:0\] zero" $decode_x $decode_y]
attach $gate A $lower_any
attach $gate B $paddr2
set lower_match [output $gate Y eco_paddr_lower_match]

set gate [take aoi "address 0x18, inverted" $decode_x $decode_y]
tied_low $gate B1
attach $gate A1 $upper_match
attach $gate A2 $lower_match
set hit_n [output $gate Y eco_control_hit_n]

set gate [take nor "CONTROL write" $decode_x $decode_y]
attach $gate A $write_n
attach $gate B $hit_n
set write_control [output $gate Y eco_write_control]

set staged [take flop "staged EXCISE, set by presetn" $decode_x $decode_y pclk]
attach $staged SET_B [reset_leaf $pclk_reset {*}[at $staged]]
set staged_q  [q_net $staged u_apb_regs/staged_excise]
set staged_qn [output $staged Q_N eco_staged_excise_n]

set gate [take mux "staged EXCISE load" {*}[at $staged]]
attach $gate S  $write_control
attach $gate A0 $staged_q
attach $gate A1 $pwdata0
attach $staged D [output $gate X eco_staged_excise_next]

set gate [take aoi "EXCISE read term" $read_x $read_y]
attach $gate A1 $staged_qn
attach $gate A2 $staged_qn
attach $gate B1 $pwrite
set read_term [output $gate Y eco_control_read]

set old_read [[$prdata_flop findITerm D] getNet]
set gate [take mux "prdata\[0\] select" $read_x $read_y]
attach $gate S  $hit_n
attach $gate A0 $read_term
attach $gate A1 $old_read
attach $prdata_flop D [output $gate X eco_prdata_0_next]

set old_error [[$error_flop findITerm D] getNet]
set gate [take mux "pslverr cleared at 0x18" {*}[at $error_flop]]
tied_low $gate A0
attach $gate S  $hit_n
attach $gate A1 $old_error
attach $error_flop D [output $gate X eco_pslverr_next]

# ------------------------------------------------------------------------------
# Holding and clk-side setting
# ------------------------------------------------------------------------------
lassign [at [inst_of u_cdc_handshake/u_config_holding_gate/u_cell]] hold_x hold_y
set holding [take flop "EXCISE holding register" $hold_x $hold_y pclk]
set holding_q [q_net $holding u_cdc_handshake/config_holding_excise]
set gate [take mux "EXCISE holding load" {*}[at $holding]]
attach $gate S  $hold_enable
attach $gate A0 $holding_q
attach $gate A1 $staged_q
attach $holding D [output $gate X eco_holding_excise_next]

lassign [at [inst_of u_cdc_handshake/u_config_gate/u_cell]] capture_x capture_y
set config [take flop "EXCISE on clk, set by rst_n" $capture_x $capture_y clk]
attach $config SET_B [reset_leaf $clk_reset {*}[at $config]]
set config_q [q_net $config u_cdc_handshake/config_excise]
set gate [take mux "EXCISE capture" {*}[at $config]]
attach $gate S  $capture
attach $gate A0 $config_q
attach $gate A1 $holding_q
attach $config D [output $gate X eco_config_excise_next]

# ------------------------------------------------------------------------------
# Segment queue of EXCISE
# ------------------------------------------------------------------------------
# Two entries written in turn when a segment's set is taken, read in turn as
# segments close at stage 3
lassign [at [inst_of u_row_stats/arrival_gate/u_cell]] push_x push_y
lassign [at [inst_of u_excise/close_gate/u_cell]] close_x close_y
set queue_x [expr {($push_x + $close_x + $capture_x) / 3.0}]
set queue_y [expr {($push_y + $close_y + $capture_y) / 3.0}]

set write_pointer [take flop "queue write pointer" $queue_x $queue_y clk]
attach $write_pointer RESET_B [reset_leaf $clk_reset {*}[at $write_pointer]]
set write_q  [q_net $write_pointer u_excise/excise_write_pointer]
set write_qn [output $write_pointer Q_N eco_excise_write_pointer_n]
set gate [take xor "write pointer toggle" {*}[at $write_pointer]]
attach $gate A $write_q
attach $gate B $push
attach $write_pointer D [output $gate X eco_excise_write_pointer_next]

set read_pointer [take flop "queue read pointer" $queue_x $queue_y clk]
attach $read_pointer RESET_B [reset_leaf $clk_reset {*}[at $read_pointer]]
set read_q [q_net $read_pointer u_excise/excise_read_pointer]
set gate [take xor "read pointer toggle" {*}[at $read_pointer]]
attach $gate A $read_q
attach $gate B $close
attach $read_pointer D [output $gate X eco_excise_read_pointer_next]

set entries {}
foreach index {0 1} {
    set entry [take flop "queue entry $index" $queue_x $queue_y clk]
    set entry_q [q_net $entry "u_excise/excise_entry\\\[$index\\\]"]
    if {$index == 0} {
        set gate [take nand "entry 0 write, inverted" {*}[at $entry]]
        attach $gate A $push
        attach $gate B $write_qn
    } else {
        set gate [take aoi "entry 1 write, inverted" {*}[at $entry]]
        tied_low $gate B1
        attach $gate A1 $push
        attach $gate A2 $write_q
    }
    set enable_n [output $gate Y eco_excise_entry_${index}_write_n]
    set gate [take mux "entry $index load" {*}[at $entry]]
    attach $gate S  $enable_n
    attach $gate A0 $config_q
    attach $gate A1 $entry_q
    attach $entry D [output $gate X eco_excise_entry_${index}_next]
    lappend entries $entry_q
}

set gate [take mux "queue head" $queue_x $queue_y]
attach $gate S  $read_q
attach $gate A0 [lindex $entries 0]
attach $gate A1 [lindex $entries 1]
set head [output $gate X eco_excise_head]

# ------------------------------------------------------------------------------
# Flag select at stage 3
# ------------------------------------------------------------------------------
# stage3_flag feeds the counts, the gain select and the flag pipeline. The
# loads are sorted by the registers that they reach: counts keep the flag, the
# gain and the flag pipeline take it gated by EXCISE. An inverter or buffer
# that serves both is kept for the counts, and its other loads move to an
# inverted or plain copy of the gated flag.
proc sequential {inst} {
    expr {[$inst findITerm CLK] ne "NULL" || [$inst findITerm GATE] ne "NULL"}
}

proc reached {iterm} {
    set inst [$iterm getInst]
    if {[sequential $inst]} {
        return [list [$inst getName] [[$iterm getMTerm] getName]]
    }
    set seen [dict create]
    set found {}
    set queue [list $inst]
    while {[llength $queue]} {
        set inst  [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $seen [$inst getName]]} {
            continue
        }
        dict set seen [$inst getName] 1
        foreach out [$inst getITerms] {
            if {![$out isOutputSignal] || [$out getNet] eq "NULL"} {
                continue
            }
            foreach bterm [[$out getNet] getBTerms] {
                lappend found [$bterm getName] port
            }
            foreach load [[$out getNet] getITerms] {
                if {![$load isInputSignal]} {
                    continue
                }
                if {[sequential [$load getInst]]} {
                    lappend found [[$load getInst] getName] [[$load getMTerm] getName]
                } else {
                    lappend queue [$load getInst]
                }
            }
        }
    }
    return $found
}

proc group_of {name pin} {
    if {$pin eq "SCD" || $pin eq "port"} {
        return scan
    }
    foreach {pattern group} {
        u_excise/stage4_gain* select
        u_excise/flag_delayed* select
        u_excise/raised_rows* count
        u_excise/flagged_samples* count
        u_excise/count_* count
    } {
        if {[string match $pattern $name]} {
            return $group
        }
    }
    fail "flag load reaches $name/$pin, which is neither count nor select"
}

proc groups {iterm} {
    set result {}
    foreach {name pin} [reached $iterm] {
        lappend result [group_of $name $pin]
    }
    lsort -unique $result
}

# The select loads of a net, each with the polarity of the flag that it takes
proc select_loads {net {polarity plain}} {
    set found {}
    foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
            continue
        }
        set kinds [groups $load]
        if {$kinds eq "select"} {
            lappend found [list $load $polarity]
        } elseif {"select" in $kinds} {
            set inst   [$load getInst]
            set master [[$inst getMaster] getName]
            set other  [expr {$polarity eq "plain" ? "inverted" : "plain"}]
            if {[string match "sg13g2_buf_*" $master]} {
                lappend found {*}[select_loads [[$inst findITerm X] getNet] $polarity]
            } elseif {[string match "sg13g2_inv_*" $master]} {
                lappend found {*}[select_loads [[$inst findITerm Y] getNet] $other]
            } else {
                fail "[$inst getName] ($master) serves the counts and the select of a flag"
            }
        }
    }
    return $found
}

set flag_x 0.0
set flag_y 0.0
foreach channel {0 1 2 3} {
    set flag_flop($channel) [inst_of "u_excise/stage3_flag\\\[$channel\\\]\$_DFF_P_"]
    lassign [at $flag_flop($channel)] x y
    set flag_x [expr {$flag_x + $x / 4.0}]
    set flag_y [expr {$flag_y + $y / 4.0}]
}

# The head crosses from the queue to stage 3 through spare buffers, one for
# each stretch of at most 400 um.
set stretch 400.0
lassign [at [[lindex [$head getITerms] 0] getInst]] head_x head_y
set length [expr {abs($flag_x - $head_x) + abs($flag_y - $head_y)}]
set stages [expr {int(ceil($length / $stretch))}]
for {set stage 1} {$stage <= $stages} {incr stage} {
    set x [expr {$head_x + ($flag_x - $head_x) * $stage / double($stages)}]
    set y [expr {$head_y + ($flag_y - $head_y) * $stage / double($stages)}]
    set gate [take buf "EXCISE head repeater $stage" $x $y]
    attach $gate A $head
    set head [output $gate X eco_excise_head_$stage]
}

# Each gated flag stands at the centre of the loads that it takes
foreach channel {0 1 2 3} {
    set flag  [[$flag_flop($channel) findITerm Q] getNet]
    set loads [select_loads $flag]
    if {[llength $loads] == 0} {
        fail "no select load found on flag $channel"
    }
    set x 0.0
    set y 0.0
    foreach load $loads {
        lassign [at [[lindex $load 0] getInst]] lx ly
        set x [expr {$x + $lx / [llength $loads]}]
        set y [expr {$y + $ly / [llength $loads]}]
    }
    set gate [take mux "flag $channel gated" $x $y]
    tied_low $gate A0
    attach $gate S  $head
    attach $gate A1 $flag
    set gated(plain) [output $gate X eco_select_flag_$channel]
    set kind [expr {$channel % 2 ? "aoi" : "nand"}]
    set gate [take $kind "flag $channel gated, inverted" $x $y]
    if {$kind eq "nand"} {
        attach $gate A $flag
        attach $gate B $head
    } else {
        tied_low $gate B1
        attach $gate A1 $flag
        attach $gate A2 $head
    }
    set gated(inverted) [output $gate Y eco_select_flag_${channel}_n]
    foreach load $loads {
        lassign $load iterm polarity
        attach [$iterm getInst] [[$iterm getMTerm] getName] $gated($polarity)
    }
    say "Flag $channel: [llength $loads] select loads moved to the gated flag"
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------
# Distance from each used spare to the cells that its output drives, the scan
# chain aside
say ""
say [format "%-44s %-16s %-16s %9s" Function Spare Master "Reach um"]
foreach entry $patch {
    lassign $entry function name master
    set inst [$block findInst $name]
    lassign [at $inst] x y
    set reach 0.0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL"} {
            continue
        }
        foreach load [$net getITerms] {
            if {[$load getInst] eq $inst || ![$load isInputSignal] || [[$load getMTerm] getName] eq "SCD"} {
                continue
            }
            lassign [at [$load getInst]] lx ly
            set reach [expr {max($reach, abs($lx - $x) + abs($ly - $y))}]
        }
    }
    say [format "%-44s %-16s %-16s %9.1f" $function $name $master $reach]
}
say ""
say "Spares used: [llength $patch]"

set names [lsort [dict keys $touched]]
foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL" && [fanout $net] > $fanout_limit} {
        fail "net $name has [fanout $net] loads after the patch, over the limit of $fanout_limit"
    }
}
set list [open $work/touched_nets.txt w]
puts $list [join $names \n]
close $list
say "Nets touched: [llength $names]"
close $report

foreach net [lsort -unique $held_nets] {
    $net setDoNotTouch 1
}
write_db $work/metal_1_patch.odb
