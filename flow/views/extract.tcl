# ==============================================================================
# extract.tcl  Parasitics of the routed block for hand-off
# ==============================================================================

set views_step extract
source [file join [file dirname [info script]] load.tcl]
require VIEWS_ODB VIEWS_RULES VIEWS_SPEF
foreach name {VIEWS_ODB VIEWS_RULES} {
    if {![file readable $::env($name)]} {
        fail "$::env($name) can't be read"
    }
}

# ------------------------------------------------------------------------------
# Rules
# ------------------------------------------------------------------------------
# One SPEF is written for every corner, which holds only while the rules carry a
# single model (DensityRate 1). Rules with one model per corner need a SPEF each.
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
    fail "$::env(VIEWS_RULES) holds $models models, and one SPEF is written for all corners"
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
file mkdir [file dirname $::env(VIEWS_SPEF)]
write_spef $::env(VIEWS_SPEF)
