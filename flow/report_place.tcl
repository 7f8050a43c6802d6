# Supply and timing after detailed placement
source [file join [file dirname [info script]] check_supply.tcl]

# Continuous integration leaves out the timing report, which takes about three
# minutes and changes nothing in the database.
if {[info exists ::env(FLOW_TIMING_REPORT)] && !$::env(FLOW_TIMING_REPORT)} {
    return
}

# Timing per clock and corner
set report [open $::env(REPORTS_DIR)/3_place_timing.rpt w]

proc clock_summary {corner side clock} {
    set worst ""
    foreach path [find_timing_paths -path_delay $side -corner $corner -to [get_clocks $clock]] {
        if {$worst eq "" || [get_property $path slack] < $worst} {
            set worst [get_property $path slack]
        }
    }
    if {$worst eq ""} {
        return [format "%-6s %-5s %-10s no paths" $corner $side $clock]
    }
    set total 0.0
    set failing 0
    foreach path [find_timing_paths -path_delay $side -corner $corner -to [get_clocks $clock] \
        -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
        set total [expr {$total + [get_property $path slack]}]
        incr failing
    }
    return [format "%-6s %-5s %-10s worst %8.1f ps  total %10.1f ps  failing %d" \
        $corner $side $clock $worst $total $failing]
}

foreach corner {slow fast} {
    foreach side {max min} {
        foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
            set line [clock_summary $corner $side $clock]
            puts $line
            puts $report $line
        }
    }
}
close $report

set details $::env(REPORTS_DIR)/3_place_paths.rpt
file delete $details
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    report_checks -path_delay max -corner slow -to [get_clocks $clock] -group_path_count 5 \
        -fields {fanout capacitance slew input_pins} -digits 1 >> $details
    report_checks -path_delay max -corner slow -to [get_clocks $clock] -group_path_count 40 \
        -endpoint_path_count 1 -format end >> $details
    report_checks -path_delay min -corner fast -to [get_clocks $clock] -group_path_count 10 \
        -endpoint_path_count 1 -format end >> $details
}
