# ==============================================================================
# check_banned.tcl  No cell of the kit update's banned list placed
# ==============================================================================
# Usage: ODB=path/to/db.odb BANNED=build/kit_update/banned_cells.txt \
#        openroad -no_init -no_splash -exit scripts/check_banned.tcl

proc fail {message} {
    puts "check_banned: FAIL $message"
    exit 1
}

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------
foreach variable {ODB BANNED} {
    if {![info exists ::env($variable)] || ![file readable $::env($variable)]} {
        fail "no readable file in $variable"
    }
}

set banned {}
set file [open $::env(BANNED)]
foreach line [split [read $file] \n] {
    set line [string trim $line]
    if {$line eq "" || [string match #* $line]} {
        continue
    }
    if {![regexp {^[A-Za-z0-9_]+$} $line]} {
        fail "unreadable line in $::env(BANNED): $line"
    }
    lappend banned $line
}
close $file
if {[llength $banned] == 0} {
    fail "$::env(BANNED) names no cell"
}

if {[catch {read_db $::env(ODB)} message]} {
    fail $message
}

# ------------------------------------------------------------------------------
# Instances
# ------------------------------------------------------------------------------
set found {}
set count 0
foreach inst [[ord::get_db_block] getInsts] {
    incr count
    set master [[$inst getMaster] getName]
    if {$master in $banned} {
        dict lappend found $master [$inst getName]
    }
}
if {$count == 0} {
    fail "$::env(ODB) holds no instance"
}

if {[dict size $found] > 0} {
    dict for {master names} $found {
        puts [format "  %-24s %6d  e.g. %s" $master [llength $names] [lindex $names 0]]
    }
    set total 0
    foreach names [dict values $found] {
        incr total [llength $names]
    }
    fail "$total instances of banned cells"
}
puts "check_banned: PASS $count instances, none of the [llength $banned] banned cells"
