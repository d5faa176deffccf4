# ==============================================================================
# extract.tcl  Parasitics of the routed block at each corner, for hand-off
# ==============================================================================

set views_step extract
source [file join [file dirname [info script]] load.tcl]
require VIEWS_ODB VIEWS_RULES VIEWS_SPEFS
foreach name {VIEWS_ODB VIEWS_RULES} {
    if {![file readable $::env($name)]} {
        fail "$::env($name) can't be read"
    }
}
if {![llength $::env(VIEWS_SPEFS)] || [llength $::env(VIEWS_SPEFS)] % 2} {
    fail "VIEWS_SPEFS must pair each SPEF with its capacitance scale: $::env(VIEWS_SPEFS)"
}
foreach {spef scale} $::env(VIEWS_SPEFS) {
    if {![string is double -strict $scale] || $scale <= 0} {
        fail "capacitance scale $scale of $spef is no positive number"
    }
}

# ------------------------------------------------------------------------------
# Rules
# ------------------------------------------------------------------------------
# Sign-off scales the capacitance of one nominal extraction for its maximum and
# minimum RC only with rules of this name, and the scaled copies are right only
# while the rules carry a single model (DensityRate 1).
if {[file tail $::env(VIEWS_RULES)] ne "IHP_rcx_patterns.rules"} {
    fail "$::env(VIEWS_RULES) is not a copy of IHP_rcx_patterns.rules, which sign-off scales by corner"
}
set rules [open $::env(VIEWS_RULES)]
set models ""
while {[gets $rules line] >= 0} {
    if {[regexp {^DensityRate\s+(\d+)} $line -> models]} {
        break
    }
}
close $rules
if {$models eq ""} {
    fail "no DensityRate line in $::env(VIEWS_RULES)"
}
if {$models != 1} {
    fail "$::env(VIEWS_RULES) holds $models models, and the corners are scaled from one"
}

# ------------------------------------------------------------------------------
# Database and via resistance
# ------------------------------------------------------------------------------
if {[catch {read_db $::env(VIEWS_ODB)} message]} {
    fail $message
}

set tech [[ord::get_db] getTech]
foreach {layer ohms} {
    Cont    22.0
    Via1    20.0
    Via2    20.0
    Via3    20.0
    Via4    20.0
    TopVia1  4.0
    TopVia2  2.2
} {
    set cut [$tech findLayer $layer]
    if {$cut eq "NULL"} {
        fail "no layer $layer in the database"
    }
    $cut setResistance $ohms
}

# ------------------------------------------------------------------------------
# Extraction
# ------------------------------------------------------------------------------
define_process_corner -ext_model_index 0 X
if {[catch {extract_parasitics -ext_model_file $::env(VIEWS_RULES)} message]} {
    fail $message
}
set nominal [lindex $::env(VIEWS_SPEFS) 0].nominal
file mkdir [file dirname $nominal]
write_spef $nominal
if {![file exists $nominal]} {
    fail "extraction wrote no SPEF"
}

# ------------------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------------------
# Every capacitance of a corner is the nominal one times its scale, given in
# the unit line. Each file is renamed into place once all are written, so a
# failed run leaves none half written.
foreach {spef scale} $::env(VIEWS_SPEFS) {
    set source [open $nominal]
    set target [open $spef.partial w]
    set unit ""
    while {[gets $source line] >= 0 && ![string match {\*D_NET *} $line]} {
        if {[string match {\*C_UNIT *} $line]} {
            set unit $line
            break
        }
        puts $target $line
    }
    if {$unit ne "*C_UNIT 1 PF"} {
        fail "$nominal has no unit line *C_UNIT 1 PF ahead of its nets"
    }
    puts $target "*C_UNIT $scale PF"
    fcopy $source $target
    close $source
    close $target
    puts [format "extract: %-36s *C_UNIT %s PF" [file tail $spef] $scale]
}
foreach {spef scale} $::env(VIEWS_SPEFS) {
    file rename -force $spef.partial $spef
}
file delete $nominal
