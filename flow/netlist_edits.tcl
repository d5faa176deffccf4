# ==============================================================================
# netlist_edits.tcl  Scan flop replacement and shared tie cells
# ==============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# ------------------------------------------------------------------------------
# Scan replacement
# ------------------------------------------------------------------------------
# The swap is done here, before the power grid exists, because the kit's own
# scan_replace crashes on a database that has one. The scan flop has two more
# pins than its twin, so it is created anew and takes over the name and nets.
set scan_enable [[$block findBTerm scan_en] getNet]
set replaced 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock]} {
        continue
    }
    set name [$master getName]
    if {[string match sg13g2_*gcp_* $name] || [string match sg13g2_sdf* $name]} {
        continue
    }
    set twin [$db findMaster [regsub {^sg13g2_(dfrbpq?_\d)$} $name {sg13g2_s\1}]]
    if {$twin eq "NULL" || [$twin getName] eq $name} {
        utl::error FLW 201 "No scan flop replaces [$inst getName] ($name)"
    }
    set name [$inst getName]
    set scan [odb::dbInst_create $block $twin ${name}_scan]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            [$scan findITerm [[$iterm getMTerm] getName]] connect $net
        }
    }
    odb::dbInst_destroy $inst
    $scan rename $name
    [$scan findITerm SCE] connect $scan_enable
    incr replaced
}
utl::info FLW 202 "Replaced $replaced flip-flops by scan flip-flops"

# ------------------------------------------------------------------------------
# Shared tie cells
# ------------------------------------------------------------------------------
# Synthesis leaves one tie cell per module. Its loads are split, in name order so
# that the pins of one SRAM stay together, into groups of the kit's fanout limit.
set tie_fanout 8
set created 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match sg13g2_tie* [$master getName]]} {
        continue
    }
    set output [output_iterm $inst]
    set net    [$output getNet]
    if {$net eq "NULL"} {
        continue
    }

    set loads {}
    foreach iterm [$net getITerms] {
        if {$iterm ne $output} {
            lappend loads [list [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $iterm]
        }
    }
    set loads [lsort -dictionary -index 0 $loads]

    for {set first $tie_fanout} {$first < [llength $loads]} {incr first $tie_fanout} {
        set group_name [$inst getName]_share[expr {$first / $tie_fanout}]
        set group_inst [odb::dbInst_create $block $master $group_name]
        # A net may not share its name with an instance in a Verilog netlist
        set group_net  [odb::dbNet_create $block ${group_name}_net]
        [output_iterm $group_inst] connect $group_net
        foreach load [lrange $loads $first [expr {$first + $tie_fanout - 1}]] {
            set iterm [lindex $load 1]
            $iterm disconnect
            $iterm connect $group_net
        }
        incr created
    }
}
utl::info FLW 203 "Added $created tie cells to share constants at fanout $tie_fanout"
