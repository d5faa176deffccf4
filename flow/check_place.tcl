# ==============================================================================
# check_place.tcl  Constraints, macros and supplies on the placed design
# ==============================================================================

set failures 0
proc fail {message} {
    global failures
    puts "FAIL: $message"
    incr failures
}

foreach lib $::env(FLOW_LIBS) {
    read_liberty $lib
}
read_db $::env(RESULTS_DIR)/3_place.odb
set block [ord::get_db_block]
set core  [$block getCoreArea]

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------
# The make rule fails on the timer's own lines: a name that matches nothing
# (STA-03xx not found) and every count from check_setup.
puts "Reading $::env(MODE_SDC)"
read_sdc $::env(MODE_SDC)
check_setup -verbose

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
set grid   [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box  [$inst getBBox]
    set name [$inst getName]
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
        fail "$name is off the manufacturing grid"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "$name lies outside the core"
    }
    if {[$inst getOrient] ni {R0 MX}} {
        fail "$name is [$inst getOrient], not R0 or MX"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "$name is not fixed"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            fail "$name overlaps [$other getName]"
        }
    }
    lappend macros $inst
}
if {[llength $macros] != 8} {
    fail "[llength $macros] SRAMs placed instead of 8"
}

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------
set open_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open_pins
            if {$open_pins <= 5} {
                fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
            }
        }
    }
}
if {$open_pins > 5} {
    fail "[expr {$open_pins - 5}] more supply pins are unconnected"
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        fail "power grid of $net: $message"
    }
}

if {$failures} {
    puts "check_place: $failures failures"
    exit 1
}
puts "check_place: macros and supplies clean"
