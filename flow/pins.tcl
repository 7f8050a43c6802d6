# Pin placement of barbtail_dpa, run once the core outline and tracks exist
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left   [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right  [expr {double([$core xMax]) / $dbu}]
set core_top    [expr {double([$core yMax]) / $dbu}]
set core_width  [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]

proc macro_height {name} {
    set master [[ord::get_db] findMaster $name]
    return [expr {double([$master getHeight]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc bus_bits {name low high} {
    set bits {}
    for {set index $low} {$index <= $high} {incr index} {
        lappend bits "$name\[$index\]"
    }
    return $bits
}

# Lanes on the west edge
# Each lane owns a quarter of the edge, lane 0 at the top. Its elastic buffer takes
# the outer end of the quarter (see macros.tcl), so the ports use the rest of it.
set quarter [expr {$core_height / 4.0}]
set buffer_height [macro_height fakeregfile_64x64]
for {set lane 0} {$lane < 4} {incr lane} {
    set quarter_top [expr {$core_top - $lane * $quarter}]
    set quarter_bottom [expr {$quarter_top - $quarter}]
    if {$lane < 2} {
        set band_top [expr {$quarter_top - $buffer_height - 1.0}]
        set band_bottom [expr {$quarter_bottom + 1.0}]
    } else {
        set band_top [expr {$quarter_top - 1.0}]
        set band_bottom [expr {$quarter_bottom + $buffer_height + 1.0}]
    }
    set lane_ports [concat lane${lane}_clk lane${lane}_rst_n \
        [bus_bits lane${lane}_rx_data 0 63] lane${lane}_rx_valid lane${lane}_rx_sop \
        lane${lane}_rx_eop [bus_bits lane${lane}_rx_empty 0 2]]
    set_io_pin_constraint -pin_names $lane_ports -region left:[format %.3f-%.3f $band_bottom $band_top]
}

# Trace bus through the middle third of north and south
# Bits run west to east in ascending order on both edges, so the bus crosses the
# block straight down. The trace clock and reset sit in the middle of the input bus.
set third_left  [format %.3f [expr {$core_left + $core_width / 3.0}]]
set third_right [format %.3f [expr {$core_left + 2.0 * $core_width / 3.0}]]
set trace_north [concat [bus_bits trace_in_data 0 255] trace_clk trace_rst_n \
    [bus_bits trace_in_data 256 511] trace_in_valid]
set trace_south [concat [bus_bits trace_out_data 0 511] trace_out_valid]
set_io_pin_constraint -pin_names $trace_north -region top:$third_left-$third_right
set_io_pin_constraint -pin_names $trace_south -region bottom:$third_left-$third_right
set_io_pin_constraint -group -order -pin_names $trace_north
set_io_pin_constraint -group -order -pin_names $trace_south

# Command, result, core clock and test on the east edge
# The band between the transform's delay lines (north) and the reference store with
# the short delay line (south) is shared out in proportion to the pin counts.
set north_stack [expr {2 * [macro_height fakeregfile_64x64]}]
set south_stack [expr {[macro_height fakeregfile_128x64] + [macro_height fakeregfile_32x46]}]
set band_top [expr {$core_top - $north_stack - 1.0}]
set band_bottom [expr {$core_bottom + $south_stack + 1.0}]
set command_ports [concat [bus_bits cmd_data 0 63] cmd_valid cmd_last cmd_ready]
set core_ports {core_clk core_rst_n}
set result_ports [concat [bus_bits res_data 0 63] res_valid res_last res_ready]
set test_ports [concat test_mode scan_en [bus_bits scan_in 0 15] [bus_bits scan_out 0 15]]
set pin_total [expr {[llength $command_ports] + [llength $core_ports] + [llength $result_ports] + [llength $test_ports]}]
set pitch [expr {($band_top - $band_bottom) / $pin_total}]
set group_top $band_top
foreach group [list $command_ports $core_ports $result_ports $test_ports] {
    set group_bottom [expr {$group_top - $pitch * [llength $group]}]
    set_io_pin_constraint -pin_names $group -region right:[format %.3f-%.3f $group_bottom $group_top]
    set group_top $group_bottom
}

# West and east pins on M4, north and south pins on M5
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks
