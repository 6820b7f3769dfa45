# ==========================================================================
# eco_clear.tcl: nets of the cells around given cells
# ==========================================================================

# Names of the signal nets on every cell within reach of the given cells,
# the given cells included
proc nets_around {block insts reach} {
    set bin [expr {5 * [$block getDbUnitsPerMicron]}]
    set cells_by_bin {}
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        for {set column [expr {([$box xMin] - $reach) / $bin}]} {$column <= ([$box xMax] + $reach) / $bin} {incr column} {
            dict lappend cells_by_bin "$column,[expr {[$box yMin] / $bin}]" $inst
        }
    }

    set nets {}
    foreach inst $insts {
        set box [$inst getBBox]
        set x0 [expr {[$box xMin] - $reach}]
        set x1 [expr {[$box xMax] + $reach}]
        set y0 [expr {[$box yMin] - $reach}]
        set y1 [expr {[$box yMax] + $reach}]
        for {set row [expr {$y0 / $bin - 1}]} {$row <= $y1 / $bin} {incr row} {
            for {set column [expr {$x0 / $bin}]} {$column <= $x1 / $bin} {incr column} {
                if {![dict exists $cells_by_bin "$column,$row"]} {
                    continue
                }
                foreach other [dict get $cells_by_bin "$column,$row"] {
                    set near [$other getBBox]
                    if {[$near xMax] < $x0 || [$near xMin] > $x1 || [$near yMax] < $y0 || [$near yMin] > $y1} {
                        continue
                    }
                    foreach iterm [$other getITerms] {
                        set net [$iterm getNet]
                        if {$net ne "NULL" && ![$net isSpecial]} {
                            dict set nets [$net getName] 1
                        }
                    }
                }
            }
        }
    }
    return [dict keys $nets]
}
