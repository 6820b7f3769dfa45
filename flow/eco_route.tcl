# ==========================================================================
# eco_route.tcl: detailed routing of the nets that the ECO touched
# ==========================================================================

source flow/open.tcl
open_stage $::env(STAGE_IN)
set_thread_count $::env(ROUTE_THREADS)

set reports [file join [file dirname $::env(STAGE_OUT)] reports]
set file [open [file rootname $::env(STAGE_IN)].nets]
set touched [string trim [read $file]]
close $file

# With nothing repaired the routed database passes through unchanged.
if {$touched > 0} {
    detailed_route -output_drc $reports/5_3_eco_drc.rpt -droute_end_iter $::env(DETAIL_ROUTE_ITERATIONS) -verbose 1
} else {
    file copy -force $reports/5_route_drc.rpt $reports/5_3_eco_drc.rpt
}
write_db $::env(STAGE_OUT)
