# Scan chain stitching by location, after global placement
# Chains 0 to 3 take the lane domains, chain 4 the trace pipeline and chains 5 to 15
# the core, cut into eleven bands of equal flop count from north to south. Each chain
# runs west along the upper half of its group and back east along the lower half, so
# both of its ends lie near the test pins on the east edge.
set block [ord::get_db_block]

proc scan_clock_domain {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 16} {incr depth} {
        if {$net eq "NULL"} {
            return ""
        }
        set name [$net getName]
        if {[regexp {^u_lane\\?\[([0-3])\\?\]\.lane_clock$} $name -> lane]} {
            return lane$lane
        }
        if {$name eq "trace_clock"} {
            return trace
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq "core_clk"} {
                return core
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set clock_input [$driver findITerm CLK]
        if {$clock_input eq "NULL"} {
            set clock_input [$driver findITerm A]
        }
        if {$clock_input eq "NULL"} {
            return ""
        }
        set net [$clock_input getNet]
    }
    return ""
}

proc scan_location {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Chain order inside one group: west along the upper half, east along the lower half
proc scan_order {units} {
    set by_y [lsort -integer -index 2 $units]
    set half [expr {[llength $by_y] / 2}]
    set lower [lrange $by_y 0 [expr {$half - 1}]]
    set upper [lrange $by_y $half end]
    return [concat [lsort -integer -decreasing -index 1 $upper] [lsort -integer -index 1 $lower]]
}

# Synchroniser pairs
# A synchroniser's first stage is kept directly ahead of its second stage, so that
# its output reaches only that stage and no chain ends on it. The second stage is
# the flop whose D input the first stage drives through the output inverter, and
# through any buffers or inverters that the timing-driven placement put on that
# wire (seen on one lane's reset synchroniser at a placement on ten threads).
proc scan_path_sinks {net depth} {
    set found {}
    foreach sink [$net getITerms] {
        if {![$sink isInputSignal] || [$sink getMTerm] eq "NULL"} {
            continue
        }
        set cell [$sink getInst]
        set master [[$cell getMaster] getName]
        if {[[$sink getMTerm] getName] eq "D" && [string match SDFH* $master]} {
            lappend found $cell
        } elseif {$depth > 0 && [regexp {^(INV|BUF|HB)} $master]} {
            set output [$cell findITerm Y]
            if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                lappend found {*}[scan_path_sinks [$output getNet] [expr {$depth - 1}]]
            }
        }
    }
    return $found
}

proc scan_second_stage {inst} {
    set found [scan_path_sinks [[$inst findITerm QN] getNet] 4]
    if {[llength $found] != 1} {
        utl::error FLW 931 "Scan: synchroniser stage [$inst getName] drives [llength $found] flops."
    }
    return [lindex $found 0]
}

set second_stages [dict create]
set pairs [dict create]
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && [string match *stage1_q* [$inst getName]]} {
        set partner [scan_second_stage $inst]
        dict set second_stages [$partner getName] 1
        dict set pairs [$inst getName] $partner
    }
}

# Scan flops by domain
set groups [dict create]
set flops 0
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set name [$inst getName]
    if {[dict exists $second_stages $name]} {
        continue
    }
    set domain [scan_clock_domain $inst]
    if {$domain eq ""} {
        utl::error FLW 930 "Scan: no clock domain found for $name."
    }
    set members [list $inst]
    if {[dict exists $pairs $name]} {
        lappend members [dict get $pairs $name]
    }
    lassign [scan_location $inst] x y
    dict lappend groups $domain [list $members $x $y]
    incr flops [llength $members]
}

set total 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr total
    }
}
if {$total != $flops} {
    utl::error FLW 932 "Scan: $flops of $total scan flops were grouped."
}

# Chains
set chains [dict create]
dict set chains 0 [scan_order [dict get $groups lane0]]
dict set chains 1 [scan_order [dict get $groups lane1]]
dict set chains 2 [scan_order [dict get $groups lane2]]
dict set chains 3 [scan_order [dict get $groups lane3]]
dict set chains 4 [scan_order [dict get $groups trace]]

set core_units [lsort -integer -decreasing -index 2 [dict get $groups core]]
set core_chains 11
set core_count [llength $core_units]
for {set band 0} {$band < $core_chains} {incr band} {
    set first [expr {$band * $core_count / $core_chains}]
    set last [expr {($band + 1) * $core_count / $core_chains - 1}]
    dict set chains [expr {5 + $band}] [scan_order [lrange $core_units $first $last]]
}

# Port nets
# The scan inputs may carry a port buffer from placement. The scan outputs are
# driven by a constant in the RTL: a tie cell there becomes a port buffer, and a
# buffer next to the constant takes the chain's last output instead.
proc scan_input_net {index} {
    set bterm [[ord::get_db_block] findBTerm "scan_in\[$index\]"]
    set net [$bterm getNet]
    set loads [$net getITerms]
    if {[llength $loads] == 1} {
        set buffer [[lindex $loads 0] getInst]
        if {[string match BUF* [[$buffer getMaster] getName]]} {
            return [[$buffer findITerm Y] getNet]
        }
    }
    if {[llength $loads] != 0} {
        utl::error FLW 933 "Scan: scan_in\[$index\] already has [llength $loads] loads."
    }
    return $net
}

proc scan_output_buffer {index} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm "scan_out\[$index\]"]
    set net [$bterm getNet]
    for {set depth 0} {$depth < 4} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            break
        }
        set master [[$driver getMaster] getName]
        if {[string match TIELO* $master]} {
            lassign [$driver getLocation] x y
            odb::dbInst_destroy $driver
            set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] "scan_out_buffer_$index"]
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            [$buffer findITerm Y] connect $net
            return $buffer
        }
        if {![string match BUF* $master]} {
            break
        }
        set input_net [[$driver findITerm A] getNet]
        foreach iterm [$input_net getITerms] {
            if {[$iterm isOutputSignal] && [string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
                return $driver
            }
        }
        set net $input_net
    }
    utl::error FLW 934 "Scan: scan_out\[$index\] is not driven by a constant."
}

# Stitch
set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $report "# Scan chains written by flow/scan_stitch.tcl: chain, domain, position, flop"
set domains [concat lane0 lane1 lane2 lane3 trace [lrepeat $core_chains core]]
for {set chain 0} {$chain < 16} {incr chain} {
    set previous [scan_input_net $chain]
    set position 0
    foreach unit [dict get $chains $chain] {
        foreach inst [lindex $unit 0] {
            set scan_input [$inst findITerm SI]
            $scan_input disconnect
            $scan_input connect $previous
            set previous [[$inst findITerm QN] getNet]
            if {$previous eq "NULL"} {
                utl::error FLW 935 "Scan: [$inst getName] has no QN net."
            }
            puts $report "$chain [lindex $domains $chain] $position [$inst getName]"
            incr position
        }
    }
    set last_name [$inst getName]
    if {[dict exists $pairs $last_name]} {
        utl::error FLW 936 "Scan: chain $chain ends on synchroniser stage $last_name."
    }
    set buffer [scan_output_buffer $chain]
    set buffer_input [$buffer findITerm A]
    $buffer_input disconnect
    $buffer_input connect $previous
    utl::info FLW 937 "Scan: chain $chain ([lindex $domains $chain]) has $position flops."
}
close $report
