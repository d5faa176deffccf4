# ==============================================================================
# load.tcl  Routed block at one corner, with its parasitics
# ==============================================================================

proc fail {message} {
    puts "views: FAIL $::views_step: $message"
    exit 1
}

proc require {args} {
    foreach name $args {
        if {![info exists ::env($name)] || $::env($name) eq ""} {
            fail "$name is not set"
        }
    }
}

# Every session loads the libraries and the SPEF of one corner. With a second
# corner loaded, the fast views would take slow delays.
proc load_corner {} {
    require VIEWS_CORNER VIEWS_LIBS VIEWS_ODB VIEWS_SPEF
    if {[file tail $::env(VIEWS_SPEF)] ne "minnow_im_$::env(VIEWS_CORNER).spef"} {
        fail "$::env(VIEWS_SPEF) is not the SPEF of $::env(VIEWS_CORNER)"
    }
    foreach file [concat $::env(VIEWS_LIBS) $::env(VIEWS_ODB) $::env(VIEWS_SPEF)] {
        if {![file readable $file]} {
            fail "$file can't be read"
        }
    }
    foreach lib $::env(VIEWS_LIBS) {
        if {[catch {read_liberty $lib} message]} {
            fail $message
        }
    }
    if {[catch {read_db $::env(VIEWS_ODB)} message]} {
        fail $message
    }
    if {[catch {read_spef $::env(VIEWS_SPEF)} message]} {
        fail $message
    }
    set ::clock_tree_built 1
}
