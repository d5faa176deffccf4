# ==============================================================================
# metal_3_extract.tcl  Parasitics of the metal-only ECO, updated kit
# ==============================================================================

source [file join [file dirname [info script]] eco_setup.tcl]

read_db [eco_require $::env(ECO_ODB)]
eco_extract metal_final
