# Clock leaf nets with far sinks
# Sign-off bounds the slew at clock pins (60 ps at TT). On run m3c it read up to
# 80.6 ps on 26 sinks of four leaf nets, each at the far end of a long leaf wire: the
# leaf buffer's own output slew was 21 ps, and 26.5 ps of wire delay followed it.
# Each net with a sink over the limit at SS gets a second buffer of its leaf buffer's
# cell, driven from the leaf buffer's own input and placed at the centroid of the far
# sinks, which it then drives. The sinks stay the same number of stages from the
# root; the far ones lose the long wire. The script before_edit runs once the nets
# are chosen and before the first edit. Returns the number of nets split.
proc clock_sink_point {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Delay of a clock gate from its clock pin to the latest of its loads (ps)
proc clock_gate_delay {gate} {
    set start [get_property [get_pins [$gate getName]/CLK] arrival_max_rise]
    set latest $start
    foreach pin [get_pins -of_objects [get_nets [[[$gate findITerm GCLK] getNet] getName]] -filter "direction==input"] {
        set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
    }
    return [expr {$latest - $start}]
}

# Each gate recorded by the split takes the size whose delay to its loads comes
# nearest its delay before the split (placement estimate, propagated clocks).
# Returns the number of gates whose size changed.
proc resize_split_gates {} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set sizes {ICGx1_ASAP7_75t_R ICGx1_ASAP7_75t_L ICGx1_ASAP7_75t_SL ICGx2_ASAP7_75t_SL ICGx3_ASAP7_75t_SL ICGx4_ASAP7_75t_SL ICGx5_ASAP7_75t_SL ICGx8DC_ASAP7_75t_SL}
    estimate_parasitics -placement
    set changed 0
    set worst 0.0
    dict for {name before} $::clock_split_gates {
        set gate [$block findInst $name]
        set old [[$gate getMaster] getName]
        set after [clock_gate_delay $gate]
        set best ""
        set best_error 0.0
        foreach size $sizes {
            $gate swapMaster [$db findMaster $size]
            set error [expr {abs([clock_gate_delay $gate] - $before)}]
            if {$best eq "" || $error < $best_error} {
                set best $size
                set best_error $error
            }
        }
        $gate swapMaster [$db findMaster $best]
        puts "Clock split: gate $name $old to $best, [format %.1f $before] ps before the split,\
            [format %.1f $after] ps after, [format %.1f [clock_gate_delay $gate]] ps resized"
        if {$best ne $old} {
            incr changed
        }
        set worst [expr {max($worst, $best_error)}]
    }
    utl::info FLW 989 "Clock split: [dict size $::clock_split_gates] clock gates above split nets, $changed resized, worst miss [format %.1f $worst] ps."
    return $changed
}

proc split_clock_leaves {slew_limit prefix {before_edit {}}} {
    set block [ord::get_db_block]
    set far_nets [dict create]
    foreach pin [all_registers -clock_pins] {
        if {[get_property $pin slew_max] > $slew_limit} {
            set net [get_nets -of_objects $pin]
            dict lappend far_nets [get_full_name $net] $pin
        }
    }
    # The clock gate above each chosen leaf buffer, with its delay to its loads
    # before the split: the split hangs a second leaf buffer on the gate's output,
    # which on run m3d took a gate sized for one leaf (u_peak.g_table[62], ICGx1 RVT)
    # from about 34 ps to 66.9 ps and 130.5 ps of slew. resize_split_gates gives each
    # such gate back its delay.
    set ::clock_split_gates [dict create]
    dict for {net_name over_pins} $far_nets {
        set net [sta::sta_to_db_net [get_nets -of_objects [lindex $over_pins 0]]]
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set leaf_input [[$iterm getInst] findITerm A]
            if {$leaf_input eq "NULL" || [$leaf_input getNet] eq "NULL"} {
                continue
            }
            foreach parent [[$leaf_input getNet] getITerms] {
                set gate [$parent getInst]
                if {[$parent isOutputSignal] && [string match ICG* [[$gate getMaster] getName]]} {
                    dict set ::clock_split_gates [$gate getName] [clock_gate_delay $gate]
                }
            }
        }
    }
    uplevel #0 $before_edit
    set splits 0
    dict for {net_name over_pins} $far_nets {
        set net [sta::sta_to_db_net [get_nets -of_objects [lindex $over_pins 0]]]
        if {$net eq "NULL" || $net eq ""} {
            utl::error FLW 993 "Clock split: clock net $net_name is not in the database."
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
            puts "Clock split: net $net_name has [llength $over_pins] sinks over $slew_limit ps and no leaf buffer to split"
            continue
        }
        set leaf [$driver getInst]
        set input_net [[$leaf findITerm A] getNet]
        # Two groups: the sinks nearest the leaf buffer, and those nearest the centroid
        # of the far ones, found again until the groups settle
        lassign [clock_sink_point $driver] x0 y0
        set far_point [clock_sink_point [sta::sta_to_db_pin [lindex $over_pins 0]]]
        set far_group {}
        for {set round 0} {$round < 8} {incr round} {
            lassign $far_point x1 y1
            set far_group {}
            set sx 0
            set sy 0
            foreach iterm $sinks {
                lassign [clock_sink_point $iterm] x y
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
            puts "Clock split: net $net_name, no split of its [llength $sinks] sinks"
            continue
        }
        set name ${prefix}_$splits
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
        puts "Clock split: net $net_name, [llength $far_group] of [llength $sinks] sinks to $name\
            at ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y]) um"
        incr splits
    }
    utl::info FLW 995 "Clock split: [dict size $far_nets] clock nets with sinks over $slew_limit ps at SS, $splits split."
    return $splits
}
