# ==========================================================================
# report.tcl: stage timing, area and rule reports
# ==========================================================================

proc stage_report {stage} {
    set directory [file join [file dirname $::env(STAGE_OUT)] reports]
    file mkdir $directory
    set path [file join $directory $stage.rpt]

    sta::redirect_file_begin $path
    puts "== $stage"
    # Setup binds at the slow corner and hold at the fast one.
    report_worst_slack -max -digits 1
    report_tns -max -digits 1
    report_worst_slack -min -digits 1
    report_tns -min -digits 1
    report_design_area
    puts "-- setup, slow"
    report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 \
        -fields {slew cap fanout} -format end
    report_checks -path_delay max -corner slow -group_path_count 3 -fields {slew cap fanout}
    puts "-- hold, fast"
    report_checks -path_delay min -corner fast -group_path_count 10 -endpoint_path_count 1 -format end
    puts "-- electrical"
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    puts "-- Vt mix"
    set counts [dict create L 0 R 0 SL 0]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> flavour]} {
            dict incr counts $flavour
        }
    }
    puts "cells by Vt: $counts"
    sta::redirect_file_end
    puts "report: $path"
}
