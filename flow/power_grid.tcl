# ==========================================================================
# power_grid.tcl: tap cells and the VDD/VSS grid up to M9
# ==========================================================================

source flow/open.tcl
open_stage $::env(STAGE_IN)

# --------------------------------------------------------------------------
# Tap cells
# --------------------------------------------------------------------------
tapcell -distance $::env(TAP_DISTANCE_UM) \
    -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
    -halo_width_x $::env(MACRO_HALO_UM) -halo_width_y $::env(MACRO_HALO_UM)

# --------------------------------------------------------------------------
# Supply nets
# --------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# --------------------------------------------------------------------------
# Core grid
# --------------------------------------------------------------------------
# Every M6 strap has an M8 strap of its net above it, so M6 joins M8 by
# stacked vias where they overlap and M7 carries no supply straps. M6 VSS
# and VDD straps lie 2.7 um apart, which leaves room for 1.6 um M8 straps
# 1.1 um apart, and M9 matches M8. Offsets are the VSS strap centres, with
# VDD 2.7 um above or to the right.
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 2.412 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 1.100 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 1.100 -pitch 5.4 -offset 2.000

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default via arrays break the deck's V8 spacing, hence the pitch.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# --------------------------------------------------------------------------
# SRAM grids
# --------------------------------------------------------------------------
# M5 straps cross each SRAM's M4 supply pins and meet the core M6 straps.
set sram_masters {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [lsearch $sram_masters [$master getName]] < 0} {
        lappend sram_masters [$master getName]
    }
}
set halo $::env(MACRO_HALO_UM)
define_pdn_grid -name sram -macro -cells $sram_masters -voltage_domains CORE \
    -halo [list $halo $halo $halo $halo]
add_pdn_stripe -grid sram -layer M5 -width 0.120 -spacing 0.072 -pitch 2.16 -offset 0.540
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# --------------------------------------------------------------------------
# Stacked M6 to M8 vias
# --------------------------------------------------------------------------
# pdngen joins only layers that cross, and M6 and M8 run parallel. Where an
# M8 strap overlaps an M6 strap of its net, single-cut VIA67 and VIA78 stacks
# are added in two rows, one on every eighth M7 track, so M7 holds only the
# small landing pads.
proc stack_m6_m8 {net_name} {
    set block [ord::get_db_block]
    set tech  [ord::get_db_tech]
    set via67 [$tech findVia VIA67]
    set via78 [$tech findVia VIA78]
    set net   [$block findNet $net_name]
    set swire [lindex [$net getSWires] 0]
    set track_pitch  [$block micronsToDbu 0.064]
    set track_offset [$block micronsToDbu 0.016]
    set row_offset   [$block micronsToDbu 0.060]
    set edge         [$block micronsToDbu 0.200]

    set lower {}
    set upper {}
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia]} continue
            switch [[$box getTechLayer] getName] {
                M6 { lappend lower $box }
                M8 { lappend upper $box }
            }
        }
    }

    set stacks 0
    foreach low $lower {
        foreach high $upper {
            set y_centre [expr {([$low yMin] + [$low yMax]) / 2}]
            if {$y_centre <= [$high yMin] || $y_centre >= [$high yMax]} continue
            set x_start [expr {max([$low xMin], [$high xMin]) + $edge}]
            set x_end   [expr {min([$low xMax], [$high xMax]) - $edge}]
            set track [expr {($x_start - $track_offset + $track_pitch - 1) / $track_pitch}]
            for {set x [expr {$track_offset + $track * $track_pitch}]} {$x <= $x_end} {incr x [expr {8 * $track_pitch}]} {
                foreach y [list [expr {$y_centre - $row_offset}] [expr {$y_centre + $row_offset}]] {
                    odb::dbSBox_create $swire $via67 $x $y STRIPE
                    odb::dbSBox_create $swire $via78 $x $y STRIPE
                }
                incr stacks 2
            }
        }
    }
    puts "power_grid: $stacks M6 to M8 via stacks on $net_name"
    if {$stacks == 0} {
        error "power_grid: no M6 strap of $net_name lies under an M8 strap"
    }
}
stack_m6_m8 VDD
stack_m6_m8 VSS

check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(STAGE_OUT)
