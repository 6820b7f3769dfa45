# ==========================================================================
# ir_estimate.tcl: early static drop on a placed database
# ==========================================================================

set_thread_count $::env(THREADS)
read_db $::env(STAGE_IN)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

# --------------------------------------------------------------------------
# Sheet and cut resistance, as sign-off reads them
# --------------------------------------------------------------------------
dict for {layer ohms} $::env(IR_LAYER_OHMS) {
    [$tech findLayer $layer] setResistance $ohms
}
set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0

# --------------------------------------------------------------------------
# Power
# --------------------------------------------------------------------------
# Placement has no activity, so the standard cells' full-load power is
# spread over them by area. The SRAMs take sign-off's estimates.
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
    }
}
set cell_watts [expr {$::env(IR_CELL_POWER_MW) * 1e-3}]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set watts ""
        dict for {pattern milliwatts} $::env(IR_SRAM_POWER_MW) {
            if {[string match *$pattern* [$inst getName]]} {
                set watts [expr {$milliwatts * 1e-3}]
            }
        }
        if {$watts eq ""} {
            error "ir_estimate: no power for [$inst getName]"
        }
    } else {
        set watts [expr {$cell_watts * [$master getWidth] * [$master getHeight] / $cell_area}]
    }
    psm::set_inst_power $inst [sta::cmd_scene] $watts
}

# --------------------------------------------------------------------------
# Bumps
# --------------------------------------------------------------------------
# The checkerboard and feed points follow power_sources.py. The solver
# feeds a net at its pins, so the M9 pins become plain wires and the feed
# points become the pins.
set pitch [expr {int($::env(BUMP_PITCH_UM) * $dbu)}]
set half_pad [expr {$::env(BUMP_PAD_UM) * $dbu / 2}]
set die  [$block getDieArea]
set core [$block getCoreArea]

# Bump centres along one side of the die, by BUMP_ARRAY as in
# power_sources.py: centred on the die with whole pads, or from half a
# pitch in at the lower left corner.
proc bump_axis {low high pitch pad} {
    switch -- $::env(BUMP_ARRAY) {
        centred {
            set count [expr {($high - $low - int($pad)) / $pitch + 1}]
            set first [expr {($low + $high) / 2 - $pitch * ($count - 1) / 2}]
        }
        corner {
            set count [expr {($high - $low - $pitch / 2) / $pitch + 1}]
            set first [expr {$low + $pitch / 2}]
        }
        default {
            error "ir_estimate: BUMP_ARRAY is $::env(BUMP_ARRAY), not centred or corner"
        }
    }
    set centres {}
    for {set index 0} {$index < $count} {incr index} {
        lappend centres [expr {$first + $pitch * $index}]
    }
    return $centres
}
set columns [bump_axis [$die xMin] [$die xMax] $pitch [expr {2 * $half_pad}]]
set rows    [bump_axis [$die yMin] [$die yMax] $pitch [expr {2 * $half_pad}]]
foreach name {VDD VSS} {
    set net [$block findNet $name]
    set straps {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
                lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    set points {}
    set column 0
    foreach x $columns {
        set row 0
        foreach y $rows {
            set bump_net [expr {($row + $column) % 2 == 0 ? "VDD" : "VSS"}]
            if {$bump_net eq $name} {
                foreach strap $straps {
                    lassign $strap x_min y_min x_max y_max
                    set centre [expr {($x_min + $x_max) / 2}]
                    if {abs($centre - $x) > $half_pad} {
                        continue
                    }
                    foreach feed_y [list [expr {$y - $half_pad / 2}] $y [expr {$y + $half_pad / 2}]] {
                        if {$y_min <= $feed_y && $feed_y <= $y_max} {
                            lappend points [list $centre $feed_y]
                        }
                    }
                }
            }
            incr row
        }
        incr column
    }
    if {[llength $points] == 0} {
        error "ir_estimate: no $name bump reaches an M9 strap"
    }

    set wire [odb::dbSWire_create $net ROUTED]
    foreach port [$net getBTerms] {
        foreach pin [$port getBPins] {
            foreach box [$pin getBoxes] {
                odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
            }
            odb::dbBPin_destroy $pin
        }
    }
    set port [lindex [$net getBTerms] 0]
    set pin [odb::dbBPin_create $port]
    set size [expr {int(0.8 * $dbu)}]
    foreach point $points {
        lassign $point x y
        odb::dbBox_create $pin [$tech findLayer M9] [expr {int($x) - $size}] [expr {int($y) - $size}] \
            [expr {int($x) + $size}] [expr {int($y) + $size}]
    }
    $pin setPlacementStatus FIRM
    puts "ir_estimate: $name [llength $points] feed points"
    analyze_power_grid -net $name -voltage_file $::env(STAGE_OUT).$name.csv
}
