# ==========================================================================
# eco_route.tcl: detailed routing of the nets that the ECO touched
# ==========================================================================

source flow/open.tcl
source flow/eco_clear.tcl
open_stage $::env(STAGE_IN)
set_thread_count $::env(ROUTE_THREADS)
set block [ord::get_db_block]

set reports [file join [file dirname $::env(STAGE_OUT)] reports]
set file [open [file rootname $::env(STAGE_IN)].nets]
set touched [string trim [read $file]]
close $file

# Pins that found no access point on an earlier attempt (DRT-1231): the
# router had kept the wires of untouched nets around them. Run 25 met one
# on a scan flop with no changed cell nearby. Every net on the cells within
# 2 um of such a pin loses its wires and is routed again from its guide.
set pins [file rootname $::env(STAGE_OUT)].pins
if {[file exists $pins]} {
    set file [open $pins]
    set cells {}
    foreach pin [split [string trim [read $file]] "\n"] {
        set inst [$block findInst [file dirname $pin]]
        if {$inst eq "NULL"} {
            error "eco_route: no cell for pin $pin"
        }
        lappend cells $inst
    }
    close $file
    set cleared 0
    foreach name [nets_around $block $cells [expr {2 * [$block getDbUnitsPerMicron]}]] {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr cleared
        }
    }
    puts "eco_route: $cleared nets cleared around [llength $cells] cells whose pins had no access point"
    incr touched $cleared
}

# With nothing repaired the routed database passes through unchanged.
if {$touched > 0} {
    detailed_route -output_drc $reports/5_3_eco_drc.rpt -droute_end_iter $::env(DETAIL_ROUTE_ITERATIONS) -verbose 1
} else {
    file copy -force $reports/5_route_drc.rpt $reports/5_3_eco_drc.rpt
}
write_db $::env(STAGE_OUT)
