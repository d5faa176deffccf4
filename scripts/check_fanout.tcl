# ==============================================================================
# check_fanout.tcl  Fanout of every net without antenna diodes
# ==============================================================================
# Usage: ODB=path/to/6_final.odb [FANOUT_LIMIT=8] openroad -exit scripts/check_fanout.tcl
#
# Counts the input pins on each signal net that a cell drives, clock nets
# included, leaving out antenna diode cells, and fails on any net over the
# Liberty limit of 8. Nets driven by an input port carry no Liberty limit.

proc give_up {message} {
    puts "check_fanout: FAIL cannot run: $message"
    exit 2
}

if {![info exists ::env(ODB)] || ![file readable $::env(ODB)]} {
    give_up "no readable database in ODB"
}
if {[catch {read_db $::env(ODB)} message]} {
    give_up "read_db $::env(ODB): $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    give_up "$::env(ODB) holds no block"
}
set limit [expr {[info exists ::env(FANOUT_LIMIT)] ? $::env(FANOUT_LIMIT) : 8}]

# ------------------------------------------------------------------------------
# Count
# ------------------------------------------------------------------------------
set nets     0
set diodes   0
set worst    0
set failures {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    set driven 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driven 1
        }
    }
    if {!$driven} {
        continue
    }
    incr nets
    set loads 0
    set net_diodes 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        if {[[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL"} {
            incr net_diodes
            continue
        }
        incr loads
    }
    incr diodes $net_diodes
    set worst [expr {max($worst, $loads)}]
    if {$loads > $limit} {
        lappend failures [format "  %-60s %3d loads, %d diodes" [$net getName] $loads $net_diodes]
    }
}
if {$nets == 0} {
    give_up "no signal net in $::env(ODB)"
}

puts "check_fanout: $nets nets, largest fanout $worst without diodes (limit $limit), $diodes antenna diodes left out"
foreach line $failures {
    puts $line
}
if {[llength $failures] > 0} {
    puts "check_fanout: FAIL [llength $failures] nets over the limit"
    exit 1
}
puts "check_fanout: PASS"
