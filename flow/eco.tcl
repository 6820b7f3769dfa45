# ==========================================================================
# eco.tcl: last timing repairs on the routed database
# ==========================================================================
#
# Repairs slew and capacitance, setup and then hold on the parasitics
# extracted from the routed wires (flow/extract.tcl). New cells and
# resized ones are legalized with every other cell locked, and only the
# nets whose pins were added, removed or moved, and the nets that detailed
# routing left in violations, lose their wires and get new guides.
# flow/eco_route.tcl routes them in a session of its own.
#
# Run 25's ECO in one session held 29 GB of timing data and the global
# route when detailed routing began, and was killed for memory at 47 GB.
# Extraction, repair and routing now each end their session.

source flow/open.tcl
source flow/report.tcl
source flow/hold_repair.tcl
source flow/eco_clear.tcl
open_stage $::env(STAGE_IN)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set reports [file join [file dirname $::env(STAGE_OUT)] reports]
file mkdir $reports

# --------------------------------------------------------------------------
# Parasitics of the routed wires
# --------------------------------------------------------------------------
read_spef -corner slow $::env(ECO_SPEF)
read_spef -corner fast $::env(ECO_SPEF)
set summary [file rootname $::env(STAGE_OUT)].nets

set setup_before [sta::worst_slack_cmd max]
set hold_before [sta::worst_slack_cmd min]
set electrical_before [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts [format "eco: before, setup %.1f ps, hold %.1f ps, %d slew and capacitance misses" \
    [expr {$setup_before * 1e12}] [expr {$hold_before * 1e12}] $electrical_before]
set setup_goal [expr {$::env(SETUP_MARGIN_PS) * 1e-12}]
set hold_goal [expr {$::env(HOLD_MARGIN_PS) * 1e-12}]

# The nets that detailed routing left in violations are rerouted too.
set drc_nets {}
set drc_report [file join $reports 5_route_drc.rpt]
if {![file exists $drc_report]} {
    error "eco: no detailed routing report $drc_report"
}
set file [open $drc_report]
foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
        foreach source $sources {
            if {[regexp {^net:(.+)$} $source -> name] && $name ni {VDD VSS}} {
                dict set drc_nets $name 1
            }
        }
    }
}
close $file
puts "eco: [dict size $drc_nets] signal nets named in $drc_report"

if {$setup_before >= $setup_goal && $hold_before >= $hold_goal && $electrical_before == 0
    && [dict size $drc_nets] == 0} {
    puts "eco: nothing to repair"
    write_db $::env(STAGE_OUT)
    set file [open $summary w]
    puts $file 0
    close $file
    exit
}

# --------------------------------------------------------------------------
# Snapshot: each instance's master and place, each net's pins
# --------------------------------------------------------------------------
proc net_signature {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]"
    }
    return [lsort $pins]
}

set masters {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set signatures {}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    dict set signatures [$net getName] [net_signature $net]
}

# --------------------------------------------------------------------------
# Repair
# --------------------------------------------------------------------------
global_route -start_incremental
# Run 16's extracted wires left 418 ps of slew at gate enables against the
# 320 ps limit, which global-route parasitics had not shown.
if {$electrical_before > 0} {
    repair_design
}
if {$setup_before < $setup_goal} {
    repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -repair_tns $::env(REPAIR_TNS_PERCENT) \
        -max_passes $::env(REPAIR_MAX_PASSES)
}
if {$hold_before < $hold_goal} {
    repair_hold
}

# Only new and resized cells move: every other cell is locked while the
# placer legalizes, and placed again afterwards.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [lindex [dict get $masters $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# --------------------------------------------------------------------------
# Reroute what changed
# --------------------------------------------------------------------------
# Cells beside a new, resized or moved cell lose their wires too. Run 25's
# ECO routing stopped after 14 minutes on two pins of untouched flops beside
# new hold buffers, which had no access point left (DRT-1231).
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
        lappend changed $inst
    }
}
set neighbour_nets {}
foreach name [nets_around $block $changed [$block getDbUnitsPerMicron]] {
    dict set neighbour_nets $name 1
}
puts "eco: [dict size $neighbour_nets] nets on cells beside the changed ones"

set touched 0
set added_cells 0
foreach inst [$block getInsts] {
    if {![dict exists $masters [$inst getName]]} {
        incr added_cells
    }
}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set name [$net getName]
    if {![dict exists $drc_nets $name] && ![dict exists $neighbour_nets $name] && [dict exists $signatures $name]
        && [dict get $signatures $name] eq [net_signature $net]} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr touched
}
puts "eco: $added_cells cells added, $touched nets to reroute"
global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt
write_db $::env(STAGE_OUT)
set file [open $summary w]
puts $file $touched
close $file
