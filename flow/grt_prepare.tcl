# Before global routing (PRE_GLOBAL_ROUTE_TCL): layer capacity and the clock leaf split
source [file join $::env(FLOW_SCRIPTS_DIR) global_route_layers.tcl]

# Tree builder's wire rules off
# On the placement of the fault mends' RTL the global router stopped before its first
# iteration with GRT-0228 (a horizontal edge's usage at 65,450 against 3,300, an
# underflow) in a gcell of nine leaf split buffers. With the builder's double-spacing
# rules (CTS_NDR_*, one for each of 370 nets) taken off it routed with no overflow.
# The core trunk keeps its own wide rule.
set cleared 0
foreach net [[ord::get_db_block] getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [string match CTS_NDR_* [$rule getName]]} {
        $net setNonDefaultRule NULL
        incr cleared
    }
}
utl::info FLW 991 "Clock nets: the tree builder's wire rule taken off $cleared nets."

# Clock leaf nets with far sinks (flow/clock_leaf_split.tcl)
# Split here, from the placement estimate, so that global routing routes the new
# nets: edits made with odb after global routing stopped the incremental route on
# inconsistent parasitics (EST-0104). On the tree of run
# m3d the 33 leaf nets with a sink over 50 ps at SS in the global routes' estimate
# read 38 to 59 ps in the placement estimate, where 45 nets have a sink over 40 ps.
source [file join $::env(FLOW_SCRIPTS_DIR) clock_leaf_split.tcl]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
# Two rounds: a split leaves the sinks near the leaf buffer on its net, and on the
# global route of the first trial with one round (35 ps) 12 such nets still had sinks
# at 41.7 to 48.0 ps at SS in the placement estimate.
for {set round 1} {$round <= 2} {incr round} {
    if {[split_clock_leaves $::env(GRT_CLOCK_SLEW) grt_clock_split_r$round] == 0} {
        break
    }
    resize_split_gates
    set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
        -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
    detailed_placement
    check_placement -verbose
    # The edits leave nets whose estimate is out of date, and the resizer after
    # global routing then stops with EST-0104 (inconsistent parasitics state) unless
    # the estimate is made again here.
    estimate_parasitics -placement
}
