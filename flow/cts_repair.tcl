# After the clock tree
set block [ord::get_db_block]

# Macro clock pins onto the register tree
# Each pin joins the leaf net of the nearest register that shared its root net.
foreach entry $::macro_clock_pins {
    lassign $entry inst_name pin root_name registers
    set inst [$block findInst $inst_name]
    set box [$inst getBBox]
    set pin_box [[$inst findITerm $pin] getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set nearest ""
    set nearest_distance 0
    foreach register_name $registers {
        set register [$block findInst $register_name]
        lassign [$register getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$nearest eq "" || $distance < $nearest_distance} {
            set nearest $register
            set nearest_distance $distance
        }
    }
    set leaf [[$nearest findITerm CLK] getNet]
    [$inst findITerm $pin] connect $leaf
    utl::info FLW 942 "Clock tree: $inst_name/$pin on [$leaf getName] with [$nearest getName]."
}

# Constraints again, now with propagated clocks
# Port delays count from the mean clock arrival at the port registers, which only
# exists once the tree is built, so the SDC is read again. The flow's copy of the
# SDC is not sourced because it was written out with the ideal-clock values.
estimate_parasitics -placement
set ::clock_tree_built 1
source $::env(CONSTRAINTS_DIR)/flow.sdc

# On-chip variation as sign-off applies it
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Setup and hold repair at SS and FF
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_clock_min_period
report_worst_slack -max
report_worst_slack -min
report_tns
