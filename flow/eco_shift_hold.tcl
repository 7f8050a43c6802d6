# Shift-mode hold of the routed database, for the ECO's repair session
# The repair session times the functional constraints only. In shift mode the lane
# and trace domains run from the core clock through their test muxes, about 100 ps
# before the core registers at FF, so paths between domains that are asynchronous in
# functional mode get a hold check (run m3c: -16.4 ps at FF into a lane drain's
# word_empty[0]). This session times the database with the shift constraints and
# writes each data pin with less than ECO_HOLD_MARGIN of hold slack, with its
# slack, for the repair session to give a hold cell.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_1_fill.odb
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner $::env(CORNERS) spef $::env(ECO_SPEF_FILES) {
    read_spef -reduce -corner $corner $spef
}
set ::clock_tree_built 1
source $::env(CONSTRAINTS_DIR)/shift.sdc
foreach corner $::env(CORNERS) spef $::env(ECO_SPEF_FILES) {
    read_spef -reduce -corner $corner $spef
}

set margin $::env(ECO_HOLD_MARGIN)
set worst [dict create]
foreach corner $::env(CORNERS) {
    set paths [find_timing_paths -path_delay min -scenes $corner -slack_max $margin \
        -group_path_count 100000 -endpoint_path_count 1]
    puts "ECO: shift mode, [llength $paths] endpoints at $corner with less than $margin ps of hold slack"
    foreach path $paths {
        set name [get_full_name [get_property $path endpoint]]
        set slack [get_property $path slack]
        if {![dict exists $worst $name] || $slack < [dict get $worst $name]} {
            dict set worst $name $slack
        }
    }
}
set stream [open $::env(RESULTS_DIR)/eco_shift_hold.txt w]
dict for {name slack} $worst {
    puts $stream [list $name [format %.1f $slack]]
}
close $stream
puts "ECO: shift mode, [dict size $worst] endpoints listed for the repair"
