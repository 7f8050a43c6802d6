# Shift-mode hold list, for the repair after global routing and for the ECO
# The flow times the functional constraints only. In shift mode the lane and trace
# domains run from the core clock through their test muxes, about 100 ps before the
# core registers at FF, so paths between domains that are asynchronous in functional
# mode get a hold check (run m3c: -16.4 ps at FF into a lane drain's word_empty[0]).
# This session times a database with the shift constraints and writes each data pin
# with less than SHIFT_HOLD_MARGIN (ps) of hold slack to SHIFT_HOLD_LIST, one line
# for each of its startpoints among its SHIFT_HOLD_PATHS worst paths: pin, slack,
# startpoint, and 'crossing' where the launch and capture clocks differ (the shift
# mode's lane, trace and core clocks; the functional mode times such a path between
# its asynchronous domains for its maximum delay only), else 'domain'. A pin can have
# paths from its own domain beside a crossing; run m3d's one miss (word_empty[0],
# -4.0 ps routed) was such a pin. With
# SHIFT_HOLD_SPEF (one file a corner, in the order of CORNERS) it reads extracted
# parasitics, and without it the placement estimate.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(SHIFT_HOLD_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
set spef_files [expr {[info exists ::env(SHIFT_HOLD_SPEF)] ? $::env(SHIFT_HOLD_SPEF) : ""}]
proc shift_parasitics {spef_files} {
    if {[llength $spef_files] == 0} {
        estimate_parasitics -placement
        return
    }
    if {[llength $spef_files] != [llength $::env(CORNERS)]} {
        utl::error FLW 994 "Shift hold: [llength $spef_files] parasitics files for [llength $::env(CORNERS)] corners."
    }
    foreach corner $::env(CORNERS) spef $spef_files {
        read_spef -reduce -corner $corner $spef
    }
}
shift_parasitics $spef_files
# Port delays count from the mean clock arrival, so the parasitics are read again
# after the constraints, as a load set after them is timed wrongly.
set ::clock_tree_built 1
source $::env(CONSTRAINTS_DIR)/shift.sdc
shift_parasitics $spef_files

set margin $::env(SHIFT_HOLD_MARGIN)
set path_count [expr {[info exists ::env(SHIFT_HOLD_PATHS)] ? $::env(SHIFT_HOLD_PATHS) : 3}]
set worst [dict create]
set pins [dict create]
foreach corner $::env(CORNERS) {
    set paths [find_timing_paths -path_delay min -scenes $corner -slack_max $margin \
        -group_path_count 1000000 -endpoint_path_count $path_count]
    puts "Shift hold: [llength $paths] paths at $corner with less than $margin ps of hold slack"
    foreach path $paths {
        set name [get_full_name [get_property $path endpoint]]
        set start [get_full_name [get_property $path startpoint]]
        set slack [get_property $path slack]
        set kind [expr {[get_full_name [get_property $path startpoint_clock]] eq \
            [get_full_name [get_property $path endpoint_clock]] ? "domain" : "crossing"}]
        dict set pins $name 1
        set key [list $name $start $kind]
        if {![dict exists $worst $key] || $slack < [dict get $worst $key]} {
            dict set worst $key $slack
        }
    }
}
set stream [open $::env(SHIFT_HOLD_LIST) w]
dict for {key slack} $worst {
    lassign $key name start kind
    puts $stream [list $name [format %.1f $slack] $start $kind]
}
close $stream
puts "Shift hold: [dict size $pins] endpoints, [dict size $worst] endpoint and startpoint pairs listed in $::env(SHIFT_HOLD_LIST)"
