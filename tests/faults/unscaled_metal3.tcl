# ==============================================================================
# unscaled_metal3.tcl  Deliberate test bug: Metal3 extraction rules unscaled
# ==============================================================================
# deliberate test bug: every Metal 3 table of the written sign-off rules is put
# back to the kit's values, so the kit update check must fail.

set written build/kit_update/IHP_rcx_patterns.rules
set kit     $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

proc read_lines {path} {
    set channel [open $path r]
    fconfigure $channel -translation binary
    set lines [split [read $channel] \n]
    close $channel
    return $lines
}

set kit_lines [read_lines $kit]
set lines     [read_lines $written]
if {[llength $kit_lines] != [llength $lines]} {
    puts "unscaled_metal3: $written and the kit's rules differ in length"
    exit 1
}

set layer 0
set reverted 0
for {set index 0} {$index < [llength $lines]} {incr index} {
    set kit_line [lindex $kit_lines $index]
    regexp {^Metal (\d+) } $kit_line -> layer
    if {$layer == 3 && [regexp {^[-0-9.e]+(\s+[-0-9.e]+){3}\s*$} $kit_line]
            && [lindex $lines $index] ne $kit_line} {
        lset lines $index $kit_line
        incr reverted
    }
}
if {$reverted == 0} {
    puts "unscaled_metal3: no Metal 3 row to revert in $written"
    exit 1
}

set channel [open $written w]
fconfigure $channel -translation binary
puts -nonewline $channel [join $lines \n]
close $channel
puts "unscaled_metal3: $reverted Metal 3 rows reverted in $written"
