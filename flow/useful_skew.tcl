# ==========================================================================
# useful_skew.tcl: later clocks for capture pins whose next stage has slack
# ==========================================================================
#
# USEFUL_SKEW is a list of pairs: a target and a number of delay stages of
# CLOCK_DELAY_BUFFER. A target is either a clock pin (instance/pin), or
# "gates:PATTERN", which names every clock gate that drives the clock pin
# of a register matching PATTERN, directly or through its leaf buffer, or
# "registers:PATTERN", which names the clock pins of the registers
# matching PATTERN themselves.
# Each target's clock pins get a chain of their own, placed at their
# centre, so that nothing else on their leaf net moves. The tree builder
# ignores set_clock_latency on pins, so the skew is built after the tree
# and ahead of timing repair, which then mends the hold paths into the
# later registers.
#
# Needs clock_leaf.tcl (clock_master, is_gate) and clock_structure.tcl
# (delay_group).

proc useful_skew_gates {block pattern} {
    set gates {}
    foreach inst [$block getInsts] {
        if {![string match $pattern [$inst getName]]} {
            continue
        }
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
            continue
        }
        # The register hangs on its gate's net, or on a leaf buffer below it.
        foreach iterm [[$clock_pin getNet] getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set driver [$iterm getInst]
            if {[string match BUF* [[$driver getMaster] getName]]} {
                set input_net [[$driver findITerm A] getNet]
                foreach upper [$input_net getITerms] {
                    if {[$upper isOutputSignal] && [is_gate [$upper getInst]]} {
                        dict set gates [[$upper getInst] getName] 1
                    }
                }
            } elseif {[is_gate $driver]} {
                dict set gates [$driver getName] 1
            }
        }
    }
    set pins {}
    foreach name [dict keys $gates] {
        lappend pins [[$block findInst $name] findITerm CLK]
    }
    return $pins
}

proc useful_skew_registers {block pattern} {
    set pins {}
    foreach inst [$block getInsts] {
        if {![string match $pattern [$inst getName]]} {
            continue
        }
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL"} {
            lappend pins $clock_pin
        }
    }
    return $pins
}

proc useful_skew_pin {block name} {
    set slash [string last / $name]
    set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
        error "useful_skew: no instance for $name"
    }
    set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "useful_skew: no connected pin $name"
    }
    return [list $iterm]
}

proc apply_useful_skew {block cell targets} {
    set added 0
    set index 0
    foreach {target stages} $targets {
        if {[string match gates:* $target]} {
            set pins [useful_skew_gates $block [string range $target 6 end]]
        } elseif {[string match registers:* $target]} {
            set pins [useful_skew_registers $block [string range $target 10 end]]
        } else {
            set pins [useful_skew_pin $block $target]
        }
        if {[llength $pins] == 0} {
            error "useful_skew: $target names no clock pin"
        }
        # One chain for each net, since the gate copies sit on several
        # leaf nets.
        set by_net {}
        foreach iterm $pins {
            dict lappend by_net [[$iterm getNet] getName] $iterm
        }
        dict for {net_name sinks} $by_net {
            delay_group $block [$block findNet $net_name] $sinks $stages $cell skew${index}
            incr added $stages
            incr index
        }
        puts "useful_skew: $target: [llength $pins] clock pins on [dict size $by_net] nets, $stages stages each"
    }
    return $added
}
