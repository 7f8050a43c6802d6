# Repair session of the ECO, on a copy of the routed and filled database
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
source $::env(FLOW_SCRIPTS_DIR)/eco_procs.tcl
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)

# Net names apart from instance names
# Verilog keeps nets and instances in one namespace, and the planned core tree of
# databases older than run m2c gave each buffer's output net the buffer's name.
set renamed 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] eq "NULL"} {
        continue
    }
    while {[$block findNet $name] ne "NULL" || [$block findInst $name] ne "NULL"} {
        append name _net
    }
    $net rename $name
    incr renamed
}
puts "ECO: $renamed nets renamed apart from instances"

# Timing as routed
eco_timing $::env(ECO_SPEF_FILES)
set before [eco_figures before]
set margin $::env(ECO_HOLD_MARGIN)
foreach corner $::env(CORNERS) {
    set paths [find_timing_paths -path_delay min -scenes $corner -slack_max $margin \
        -group_path_count 100000 -endpoint_path_count 1]
    puts "ECO: [llength $paths] endpoints at $corner with less than $margin ps of hold slack"
}

# Cells and nets as routed
set routed [dict create]
foreach inst [$block getInsts] {
    dict set routed [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}
proc net_pins {net} {
    return [lsort -integer [lmap iterm [$net getITerms] {$iterm getId}]]
}
set routed_pins [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set routed_pins [$net getName] [net_pins $net]
    }
}

# Incremental global routing
remove_fillers
source $::env(FLOW_SCRIPTS_DIR)/global_route_layers.tcl
global_route -start_incremental

# Cells for the repair
# As after the clock tree: the hold buffers (HB*), which the platform bars, and the
# larger scan flops.
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
unset_dont_use [get_lib_cells {SDFHx2_ASAP7_75t_* SDFHx3_ASAP7_75t_* SDFHx4_ASAP7_75t_*}]

# Parasitics of changed nets
# With parasitics taken as from detailed routing, the resizer rebuilt a repaired net
# from its global route and stopped (RSZ-0074, run m2a2). Changed nets are therefore
# estimated from their placement, and every other net keeps its extracted values.
est::set_parasitics_src placement

# Test clock muxes, as the tree step now sizes them
source $::env(FLOW_SCRIPTS_DIR)/clock_muxes.tcl

# Slew and capacitance, with test_mode's case analysis lifted
# The resizer leaves nets under case analysis alone. On databases placed before
# test_mode had its port buffer, the net reached the test muxes at the lane and
# trace roots from one INVx1 (0.79 ns of slew at SS on m2c). The repair runs only
# while some pin is over its limit.
set test_mode [get_ports test_mode]
unset_case_analysis $test_mode
set over_limit [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
if {$over_limit > 0} {
    repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN)
}
set_case_analysis 0 $test_mode
puts "ECO: $over_limit pins over the slew or capacitance limit before the repair"

# Clock leaf nets with far sinks
# Sign-off bounds the slew at clock pins (60 ps at TT). On run m3c it read up to
# 80.6 ps on 26 sinks of four leaf nets, each at the far end of a long leaf wire: the
# leaf buffer's own output slew was 21 ps, and 26.5 ps of wire delay followed it.
# Each net with a sink over ECO_CLOCK_SLEW at SS gets a second buffer of its leaf
# buffer's cell, driven from the leaf buffer's own input and placed at the centroid
# of the far sinks, which it then drives. The sinks stay the same number of stages
# from the root; the far ones lose the long wire.
set clock_slew_limit $::env(ECO_CLOCK_SLEW)
set far_nets [dict create]
foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max] > $clock_slew_limit} {
        set net [get_nets -of_objects $pin]
        dict lappend far_nets [get_full_name $net] $pin
    }
}
proc sink_point {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set clock_splits 0
dict for {net_name over_pins} $far_nets {
    set net [sta::sta_to_db_net [get_nets -of_objects [lindex $over_pins 0]]]
    if {$net eq "NULL" || $net eq ""} {
        utl::error FLW 993 "ECO: clock net $net_name is not in the database."
    }
    set driver ""
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[$iterm isInputSignal]} {
            lappend sinks $iterm
        }
    }
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        puts "ECO: clock net $net_name has [llength $over_pins] sinks over $clock_slew_limit ps and no leaf buffer to split"
        continue
    }
    set leaf [$driver getInst]
    set input_net [[$leaf findITerm A] getNet]
    # Two groups: the sinks nearest the leaf buffer, and those nearest the centroid of
    # the far ones, found again until the groups settle
    lassign [sink_point $driver] x0 y0
    set far_point [sink_point [sta::sta_to_db_pin [lindex $over_pins 0]]]
    for {set round 0} {$round < 8} {incr round} {
        lassign $far_point x1 y1
        set far_group {}
        set sx 0
        set sy 0
        foreach iterm $sinks {
            lassign [sink_point $iterm] x y
            if {abs($x - $x1) + abs($y - $y1) < abs($x - $x0) + abs($y - $y0)} {
                lappend far_group $iterm
                incr sx $x
                incr sy $y
            }
        }
        if {[llength $far_group] == 0} {
            break
        }
        set far_point [list [expr {$sx / [llength $far_group]}] [expr {$sy / [llength $far_group]}]]
    }
    if {[llength $far_group] == 0 || [llength $far_group] == [llength $sinks]} {
        puts "ECO: clock net $net_name: no split of its [llength $sinks] sinks"
        continue
    }
    set name eco_clock_split_$clock_splits
    set inst [odb::dbInst_create $block [$leaf getMaster] $name]
    set split_net [odb::dbNet_create $block ${name}_net]
    $split_net setSigType CLOCK
    [$inst findITerm A] connect $input_net
    [$inst findITerm Y] connect $split_net
    foreach iterm $far_group {
        $iterm disconnect
        $iterm connect $split_net
    }
    lassign $far_point x y
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $y
    $inst setPlacementStatus PLACED
    puts "ECO: clock net $net_name split, [llength $far_group] of [llength $sinks] sinks to $name\
        at ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y]) um"
    incr clock_splits
}
puts "ECO: [dict size $far_nets] clock nets with sinks over $clock_slew_limit ps at SS, $clock_splits split"

# Setup by sizing alone
# A buffer or a pin swap would change nets of cells that otherwise stay. The margin
# is the error of the placement estimate on a net that the slew repair buffered: on
# run m3c-eco the repair read +6.0 ps and the routed database -41.5 ps, on the lane 0
# parser's sc_stream[0] fanout tree, where a BUFx5 at the end of a new BUFx24's wire
# took 126.7 ps at SS.
if {[worst_slack -corner slow -max] < $::env(ECO_SETUP_SIZING_MARGIN)} {
    repair_timing -setup -setup_margin $::env(ECO_SETUP_SIZING_MARGIN) \
        -skip_buffering -skip_gate_cloning -skip_pin_swap -skip_buffer_removal
}

# Hold
repair_timing -hold -hold_margin $margin -setup_margin $::env(ECO_SETUP_MARGIN) \
    -max_buffer_percent $::env(ECO_HOLD_BUFFER_PERCENT)

# Endpoints that repair leaves
# Repair gave up on a few scan inputs whose launch register sits behind a clock gate
# (-28 ps on the spill bank's copy_entry[4]/SI after the tree of m2b). Each gets a
# hold cell right at its pin, for up to three rounds, where its setup slack at SS
# leaves room for the cell.
for {set round 1} {$round <= 3} {incr round} {
    set added 0
    foreach path [find_timing_paths -path_delay min -scenes $::env(CORNERS) -slack_max 0 \
            -group_path_count 1000 -endpoint_path_count 1] {
        set pin [get_property $path endpoint]
        set name [get_full_name $pin]
        if {[string first / $name] < 0} {
            continue
        }
        set setup_path [find_timing_paths -to $pin -path_delay max -scenes slow]
        set setup [expr {[llength $setup_path] ? [get_property $setup_path slack] : 1e6}]
        if {$setup < 100} {
            puts "ECO: no hold cell at $name, whose setup slack at SS is [format %.1f $setup] ps"
            continue
        }
        insert_buffer -buffer_cell HB4xp67_ASAP7_75t_R -load_pins $pin \
            -buffer_name eco_hold_${round}_$added -net_name eco_hold_net_${round}_$added
        incr added
    }
    puts "ECO: round $round put $added hold cells at endpoint pins"
    if {$added == 0} {
        break
    }
}

# Shift-mode hold
# flow/eco_shift_hold.tcl listed the data pins short of hold in shift mode on the
# routed database. A pin that the functional constraints also time to within 10 ps
# was repaired above; any other (a crossing that functional mode leaves untimed for
# hold) gets a hold cell at its pin where its setup slack at SS leaves room.
set shift_list $::env(RESULTS_DIR)/eco_shift_hold.txt
if {![file exists $shift_list]} {
    utl::error FLW 992 "ECO: no shift-mode hold list $shift_list."
}
set stream [open $shift_list]
set shift_cells 0
set shift_listed 0
while {[gets $stream line] >= 0} {
    lassign $line name shift_slack
    incr shift_listed
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
        utl::error FLW 992 "ECO: shift-mode hold pin $name is not in the database."
    }
    set hold 1e6
    foreach path [find_timing_paths -to $pin -path_delay min -scenes $::env(CORNERS)] {
        set hold [expr {min($hold, [get_property $path slack])}]
    }
    if {$hold < 10} {
        puts "ECO: shift-mode pin $name ([format %.1f $shift_slack] ps) left to the functional repair,\
            which times it to [format %.1f $hold] ps"
        continue
    }
    set setup 1e6
    foreach path [find_timing_paths -to $pin -path_delay max -scenes slow] {
        set setup [expr {min($setup, [get_property $path slack])}]
    }
    if {$setup < 100} {
        puts "ECO: no shift-mode hold cell at $name ([format %.1f $shift_slack] ps), whose setup slack at SS is [format %.1f $setup] ps"
        continue
    }
    insert_buffer -buffer_cell HB4xp67_ASAP7_75t_R -load_pins $pin \
        -buffer_name eco_shift_hold_$shift_cells -net_name eco_shift_hold_net_$shift_cells
    puts "ECO: shift-mode hold cell at $name ([format %.1f $shift_slack] ps in shift mode)"
    incr shift_cells
}
close $stream
puts "ECO: $shift_cells hold cells for $shift_listed pins short in shift mode"

# Only new and grown cells are legalised
# Every other cell stays where it was routed, a resized one too when it is no wider.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $routed $name]} {
        continue
    }
    lassign [dict get $routed $name] location orient master_name
    set width [[[ord::get_db] findMaster $master_name] getWidth]
    if {$location eq [$inst getLocation] && $orient eq [$inst getOrient]
        && [[$inst getMaster] getWidth] <= $width} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Changed cells
# A cell that kept its place and took a master with the same shapes on the routing
# and cut layers (a threshold-voltage swap) keeps the wires of its nets.
proc master_shapes {master} {
    set shapes {}
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend shapes [list [$mterm getName] [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    foreach box [$master getObstructions] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getType] in {ROUTING CUT}} {
            lappend shapes [list {} [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return [list [$master getWidth] [$master getHeight] [lsort $shapes]]
}
set changes [open $::env(REPORTS_DIR)/eco_changes.rpt w]
set touched [dict create]
set added_cells 0
set moved_cells 0
set resized_cells 0
set swapped_cells 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    if {![dict exists $routed $name]} {
        puts $changes "added $name [$master getName] [$inst getLocation]"
        incr added_cells
    } else {
        lassign [dict get $routed $name] location orient master_name
        if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
            puts $changes "moved $name $master_name [$master getName] $location [$inst getLocation]"
            incr moved_cells
        } elseif {$master_name eq [$master getName]} {
            continue
        } elseif {[master_shapes [[ord::get_db] findMaster $master_name]] eq [master_shapes $master]} {
            puts $changes "swapped $name $master_name [$master getName]"
            incr swapped_cells
            continue
        } else {
            puts $changes "resized $name $master_name [$master getName]"
            incr resized_cells
        }
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}

# Nets whose pins changed
foreach net [$block getNets] {
    set name [$net getName]
    if {![$net isSpecial] && (![dict exists $routed_pins $name] || [dict get $routed_pins $name] ne [net_pins $net])} {
        dict set touched $name $net
    }
}

# Wires of the touched nets
set rerouted 0
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rerouted
    }
    puts $changes "net $name"
}
close $changes
puts "ECO: $added_cells cells added, $resized_cells resized, $moved_cells moved, $swapped_cells swapped in place"
puts "ECO: [dict size $touched] nets to route, $rerouted of them lost their wires"
global_route -end_incremental

# Figures for the final report
set repaired [eco_figures repair]
set record [open $::env(RESULTS_DIR)/eco_record.txt w]
dict for {name value} $before {
    puts $record [list before $name $value]
}
dict for {name value} $repaired {
    puts $record [list repair $name $value]
}
set nets_to_route [dict size $touched]
foreach name {added_cells resized_cells moved_cells swapped_cells shift_cells nets_to_route rerouted} {
    puts $record [list change $name [set $name]]
}
close $record
write_db $::env(RESULTS_DIR)/eco_repaired.odb
