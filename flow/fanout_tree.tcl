# ==========================================================================
# fanout_tree.tcl: placed buffer tree for a high-fanout net
# ==========================================================================

source flow/clock_leaf.tcl

# The net's loads are split by location into groups of at most the limit,
# each group gets a buffer at its centre, and the buffers are grouped again
# until the driver sees at most the limit.
proc build_fanout_tree {block net_name cells limit} {
    set net [$block findNet $net_name]

    # Buffers that earlier repair left on the net are taken out first.
    set buffers {}
    set nets [list $net]
    for {set index 0} {$index < [llength $nets]} {incr index} {
        foreach iterm [[lindex $nets $index] getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [[$inst getMaster] getType] eq "CORE"
                && [string match BUF* [[$inst getMaster] getName]]} {
                lappend buffers [$inst getName]
                lappend nets [[$inst findITerm Y] getNet]
            }
        }
    }
    if {[llength $buffers] > 0} {
        remove_buffers {*}$buffers
    }

    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    set level 0
    set added 0
    while {[llength $loads] > $limit} {
        set cell [lindex $cells [expr {min($level, [llength $cells] - 1)}]]
        set next {}
        set index 0
        foreach group [split_sinks $loads $limit] {
            set name "${net_name}_tree_${level}_$index"
            set buffer [odb::dbInst_create $block [clock_master $cell] $name]
            set output [odb::dbNet_create $block "${name}_y"]
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $output
            foreach iterm $group {
                $iterm disconnect
                $iterm connect $output
            }
            place_at_centre $buffer $group
            lappend next [$buffer findITerm A]
            incr index
            incr added
        }
        set loads $next
        incr level
    }
    puts "fanout_tree: $net_name, [llength $buffers] buffers removed, $added placed in $level levels"
}
