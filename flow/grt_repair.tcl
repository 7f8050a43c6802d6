# Repairs after global routing, before detailed routing (POST_GLOBAL_ROUTE_TCL)
# The global routes' parasitics come closest to the routed wires before detailed
# routing. The routed database of run m3c still had 134 pins over the slew limit at
# SS, setup at -31.0 ps, hold at -8.8 ps (FF) and -16.4 ps (FF, shift mode), and 26
# clock pins over the clock slew limit at TT (those are split before global routing,
# flow/grt_prepare.tcl). Its ECO repaired them on the routed
# database and then had to route the changed nets around the held wiring, which left
# hundreds of spacing violations (runs m3c-eco and m3c-eco2). The same repairs run
# here, with margins for the step to routed wires, so that the routed database needs
# only swaps between threshold-voltage flavours (flow/eco_vt.tcl), which keep every
# wire. The hook is sourced inside a procedure, so shared names carry '::'.
set ::grt_block [ord::get_db_block]

# Cells for the repair, as after the clock tree: the hold buffers and the larger scan flops
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
unset_dont_use [get_lib_cells {SDFHx2_ASAP7_75t_* SDFHx3_ASAP7_75t_* SDFHx4_ASAP7_75t_*}]

proc grt_figures {stage} {
    estimate_parasitics -global_routing
    set figures {}
    foreach corner $::env(CORNERS) {
        lappend figures "setup $corner [format %.1f [worst_slack -corner $corner -max]] ps"
        lappend figures "hold $corner [format %.1f [worst_slack -corner $corner -min]] ps"
    }
    lappend figures "slew [sta::max_slew_violation_count]" "capacitance [sta::max_capacitance_violation_count]"
    utl::info FLW 996 "After global routing, $stage: [join $figures {, }]."
}

# Legalise what changed and route it again
proc grt_legalise {report} {
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/$report
}

# The shift-mode timing of the tree's database runs beside the repairs below
set ::shift_list $::env(RESULTS_DIR)/shift_hold_grt.txt
set ::shift_done $::env(RESULTS_DIR)/shift_hold_grt.done
file delete $::shift_list $::shift_done
exec sh -c {SHIFT_HOLD_DB="$1" SHIFT_HOLD_LIST="$2" SHIFT_HOLD_MARGIN="$3" "$4" -no_splash -threads 4 -exit "$5" > "$6" 2>&1; echo $? > "$7.tmp"; mv "$7.tmp" "$7"} \
    sh $::env(RESULTS_DIR)/4_cts.odb $::shift_list $::env(GRT_SHIFT_HOLD_MARGIN) $::env(OPENROAD_EXE) \
    $::env(FLOW_SCRIPTS_DIR)/shift_hold_list.tcl $::env(LOG_DIR)/5_1_grt_shift_hold.log $::shift_done &
proc read_file {path} {
    set stream [open $path]
    set text [read $stream]
    close $stream
    return $text
}

grt_figures "before repair"

# Slew and capacitance with margin, with test_mode's case analysis lifted: the
# resizer leaves nets under case analysis alone.
set test_mode [get_ports test_mode]
unset_case_analysis $test_mode
repair_design -slew_margin $::env(GRT_SLEW_MARGIN) -cap_margin $::env(GRT_SLEW_MARGIN)
set_case_analysis 0 $test_mode
grt_legalise congestion_post_repair_design.rpt
grt_figures "slew repair"

# Setup, then hold at SS and FF, each with a margin for the step to routed wires
repair_timing -setup -setup_margin $::env(GRT_SETUP_MARGIN) -repair_tns 100
grt_legalise congestion_post_repair_setup.rpt
estimate_parasitics -global_routing
repair_timing -hold -hold_margin $::env(GRT_HOLD_MARGIN) -setup_margin $::env(GRT_SETUP_MARGIN)
grt_legalise congestion_post_repair_hold.rpt
grt_figures "timing repair"

# Shift-mode hold
# A separate session (flow/shift_hold_list.tcl) times the tree's database with the
# shift constraints. A listed pin that the functional constraints time for hold was
# repaired above, as the two modes share its clock tree below the test muxes; a pin
# that they leave untimed for hold (a crossing between domains, which shift mode
# clocks from one root) gets a hold cell at its pin, where its setup slack at SS
# leaves room for the cell's 100 ps or so. Run m3d's first global route, which also
# gave a cell to each listed pin with functional hold slack over 15 ps, placed 190
# cells and lost 31.6 ps of setup. Run m3d's list (10 ps) missed its one shift-mode
# miss, which read 38.2 ps on the tree's database and -4.0 ps routed, so the list now
# takes GRT_SHIFT_HOLD_MARGIN = 50 ps (flow/config.mk).
if {![file exists $::shift_done]} {
    puts "After global routing: waiting for the shift-mode timing"
}
for {set waited 0} {![file exists $::shift_done]} {incr waited 5} {
    if {$waited > 1800} {
        utl::error FLW 997 "After global routing: the shift-mode timing did not end in 30 minutes (log 5_1_grt_shift_hold.log)."
    }
    after 5000
}
if {[string trim [read_file $::shift_done]] ne "0" || ![file exists $::shift_list]} {
    utl::error FLW 997 "After global routing: the shift-mode timing failed or wrote no list (log 5_1_grt_shift_hold.log)."
}
estimate_parasitics -global_routing
set stream [open $::shift_list]
set shift_pins {}
set ::shift_chosen [dict create]
set shift_listed 0
while {[gets $stream line] >= 0} {
    if {[llength $line] != 4 || ![string is double [lindex $line 1]] || [lindex $line 3] ni {crossing domain}} {
        utl::error FLW 997 "After global routing: unparsed line in $::shift_list: $line"
    }
    lassign $line name shift_slack start kind
    incr shift_listed
    # A path within one domain shares its clock tree below the test muxes with the
    # functional mode, whose hold repair above covered it.
    if {$kind eq "domain" || [dict exists $::shift_chosen $name]} {
        continue
    }
    set pin [get_pins -quiet $name]
    set start_pin [get_pins -quiet $start]
    if {[llength $start_pin] == 0} {
        set start_pin [get_ports -quiet $start]
    }
    if {[llength $pin] != 1 || [llength $start_pin] != 1} {
        puts "After global routing: shift-mode hold pin $name or its startpoint $start not found"
        continue
    }
    # A crossing that the functional mode times for hold after all was repaired
    # above. A pin that it times for hold from other startpoints still counts as
    # untimed here (run m3d: word_empty[0] has core-domain inputs besides the lane's
    # crossing).
    if {[llength [find_timing_paths -from $start_pin -to $pin -path_delay min -scenes $::env(CORNERS)]] > 0} {
        continue
    }
    set setup 1e6
    foreach path [find_timing_paths -to $pin -path_delay max -scenes slow] {
        set setup [expr {min($setup, [get_property $path slack])}]
    }
    if {$setup < 150} {
        puts "After global routing: no shift-mode hold cell at $name ([format %.1f $shift_slack] ps),\
            whose setup slack at SS is [format %.1f $setup] ps"
        continue
    }
    lappend shift_pins [list $name $shift_slack]
    dict set ::shift_chosen $name 1
}
close $stream
estimate_parasitics -placement
global_route -start_incremental
set shift_cells 0
foreach entry $shift_pins {
    lassign $entry name shift_slack
    insert_buffer -buffer_cell HB4xp67_ASAP7_75t_R -load_pins [get_pins $name] \
        -buffer_name grt_shift_hold_$shift_cells -net_name grt_shift_hold_net_$shift_cells
    puts "After global routing: shift-mode hold cell at $name ([format %.1f $shift_slack] ps in shift mode)"
    incr shift_cells
}
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_shift_hold.rpt
utl::info FLW 998 "After global routing: $shift_cells hold cells, from $shift_listed listed pairs of endpoint and startpoint short in shift mode."
grt_figures "after repair"
check_placement -verbose

# The guides of the repaired routes
write_guides $::env(RESULTS_DIR)/route.guide
