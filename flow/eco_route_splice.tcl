# Splice session of the ECO route
# Puts the wiring that the scratch session routed (flow/eco_route.tcl) into the
# repaired database, net by net, checks each net's shapes against the scratch
# session's, then places fill and connects the supplies.
source $::env(SCRIPTS_DIR)/load.tcl
# The first round starts from the repaired database, a later one from the round
# before's spliced database (flow/eco_route_check.tcl)
if {$::env(ECO_ROUTE_ROUND) == 1} {
    load_design eco_repaired.odb 6_1_fill.sdc
} else {
    load_design eco_routed.odb 6_1_fill.sdc
}
source $::env(FLOW_SCRIPTS_DIR)/eco_wire_codec.tcl
set block [ord::get_db_block]

set stream [open $::env(RESULTS_DIR)/eco_wires.txt]
set spliced 0
set replaced 0
set shapes_total 0
while {[gets $stream line] >= 0} {
    lassign $line kind name items shapes
    if {$kind ne "net"} {
        utl::error FLW 990 "ECO: unparsed line in the routed wiring: [string range $line 0 80]"
    }
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        utl::error FLW 990 "ECO: routed net $name is not in the repaired database."
    }
    if {[$net isSpecial]} {
        utl::error FLW 990 "ECO: routed net $name is special in the repaired database."
    }
    if {[$net getWire] ne "NULL"} {
        incr replaced
    }
    set wire [encode_wire_items $net $items]
    set copied [net_shapes $wire]
    if {[wire_items $wire] ne $items || $copied ne $shapes} {
        utl::error FLW 991 "ECO: net $name differs after the splice from its routed wiring\
            ([llength $copied] shapes, [llength $shapes] routed)."
    }
    incr shapes_total [llength $shapes]
    incr spliced
}
close $stream
if {$spliced == 0} {
    utl::error FLW 990 "ECO: the routed wiring lists no net."
}
puts "ECO: $spliced routed nets spliced ($replaced replaced a wire), $shapes_total shapes, each as routed"

set unrouted 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL"
        && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        incr unrouted
    }
}
if {$unrouted > 0} {
    utl::error FLW 984 "ECO: $unrouted nets have no wires after the splice."
}

# Fill and supply
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(RESULTS_DIR)/eco_routed.odb
