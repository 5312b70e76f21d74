# Timing, area and electrical reports of a stage, at the slow and fast corners

proc report_stage {stage} {
    set reports $::env(REPORTS)
    foreach corner {slow fast} {
        report_checks -scenes $corner -path_delay max -group_path_count 10 -format full_clock_expanded \
            -fields {slew cap fanout} -digits 3 > $reports/${stage}_${corner}_setup.txt
        report_checks -scenes $corner -path_delay min -group_path_count 10 -format full_clock_expanded \
            -digits 3 > $reports/${stage}_${corner}_hold.txt
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.txt
    report_design_area > $reports/${stage}_area.txt
    report_cell_usage > $reports/${stage}_cells.txt

    set summary [open $reports/${stage}_summary.txt w]
    foreach corner {slow fast} {
        foreach {side option} {setup max hold min} {
            with_output_to_variable paths {report_checks -scenes $corner -path_delay $option -format end -digits 3}
            set worst ""
            foreach {- slack} [regexp -all -inline {([-0-9.]+) \((?:MET|VIOLATED)\)} $paths] {
                if {$worst eq "" || $slack < $worst} { set worst $slack }
            }
            if {$worst eq ""} {
                error "no $side paths at the $corner corner"
            }
            puts $summary [format "%-5s %-5s worst %7.3f" $corner $side $worst]
        }
    }
    with_output_to_variable text {report_tns -max -digits 3}
    puts -nonewline $summary "setup $text"
    with_output_to_variable text {report_tns -min -digits 3}
    puts -nonewline $summary "hold $text"
    with_output_to_variable text {report_design_area}
    puts -nonewline $summary $text
    close $summary
}
