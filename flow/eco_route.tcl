# Detailed routing session of the ECO, a scratch session read from DEF
# Only nets without wires are routed. Every other routed net is held as special
# wiring, its shapes copied as rectangles, which the router takes as fixed and never
# visits, so a patch of a few hundred nets routes in minutes rather than in a walk
# of the whole block. Nets with wires over a changed cell are released and routed
# again too, because the cell's new pins may lie under them. A run that stops at a
# pin without access point releases those nets as well, and flow-eco starts this
# session again. In a later round
# (ECO_ROUTE_ROUND above 1) the DEF is the spliced database of the round before, and
# only the nets that the router's check named (flow/eco_route_check.tcl) are routed.
# The session reads the DEF and guides of flow/eco_route_export.tcl: in a session of
# the database itself, the router crashed writing its result (runs m3b and m3c). The
# wiring of the routed nets is written out, and flow/eco_route_splice.tcl puts it
# into the repaired database.
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_def $::env(RESULTS_DIR)/eco_scratch.def
source $::env(FLOW_SCRIPTS_DIR)/global_route_layers.tcl
read_guides $::env(RESULTS_DIR)/eco_scratch.guide
set block [ord::get_db_block]
set attempt $::env(ECO_ROUTE_ATTEMPT)
set round $::env(ECO_ROUTE_ROUND)
set retry $::env(RESULTS_DIR)/eco_route.retry
set release_file $::env(RESULTS_DIR)/eco_release.txt
file delete $retry

# Nets released by the check of the round before, or by earlier attempts
set released [dict create]
if {[file exists $release_file]} {
    set stream [open $release_file]
    foreach name [split [string trim [read $stream]] \n] {
        dict set released $name 1
    }
    close $stream
}

# Cells that the repair added, moved or resized
set halo [ord::microns_to_dbu $::env(ECO_ROUTE_HALO)]
set bin_size [ord::microns_to_dbu 5]
set changed_boxes [dict create]
set stream [open $::env(REPORTS_DIR)/eco_changes.rpt]
foreach line [split [read $stream] \n] {
    lassign [regexp -all -inline {\S+} $line] kind name
    if {$kind ni {added moved resized}} {
        continue
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        utl::error FLW 980 "ECO: changed cell $name is not in the database."
    }
    set box [$inst getBBox]
    set area [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    for {set bin [expr {[lindex $area 0] / $bin_size}]} {$bin <= [lindex $area 2] / $bin_size} {incr bin} {
        dict lappend changed_boxes $bin $area
    }
}
close $stream

proc over_changed_cell {layer x1 y1 x2 y2} {
    global changed_boxes bin_size
    if {$layer ni {M1 V1 M2 V2 M3}} {
        return 0
    }
    for {set bin [expr {$x1 / $bin_size}]} {$bin <= $x2 / $bin_size} {incr bin} {
        if {![dict exists $changed_boxes $bin]} {
            continue
        }
        foreach area [dict get $changed_boxes $bin] {
            lassign $area ax1 ay1 ax2 ay2
            if {$x1 < $ax2 && $x2 > $ax1 && $y1 < $ay2 && $y2 > $ay1} {
                return 1
            }
        }
    }
    return 0
}

# Held and released nets
set iterator [odb::new_dbWirePathItr]
set path [odb::new_dbWirePath]
set path_shape [odb::new_dbWirePathShape]
set held {}
set to_route 0
set over_cells 0
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            incr to_route
        }
        continue
    }
    set shapes {}
    set release [dict exists $released [$net getName]]
    # Clock nets are not released for a changed cell nearby: run m3c-eco routed 187
    # of them again around the held wiring, and the core clock's latest sink came
    # 48 ps later. One that then meets a changed cell's pin is named by the router
    # and released by the next attempt.
    set clock [expr {[$net getSigType] eq "CLOCK"}]
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
        while {[$iterator getNextShape $path_shape]} {
            set shape [odb::dbWirePathShape_shape_get $path_shape]
            if {[$shape isVia]} {
                set point [odb::dbWirePathShape_point_get $path_shape]
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                lappend shapes [list $via [$point getX] [$point getY]]
                set layer [[$via getBottomLayer] getName]
            } else {
                set layer [[$shape getTechLayer] getName]
                lappend shapes [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
            if {$round == 1 && !$release && !$clock && [over_changed_cell $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
                set release 1
                incr over_cells
            }
        }
    }
    if {$release} {
        odb::dbWire_destroy $wire
        incr to_route
        continue
    }
    set special_wire [odb::dbSWire_create $net ROUTED]
    foreach shape $shapes {
        if {[llength $shape] == 3} {
            lassign $shape via x y
            odb::dbSBox_create $special_wire $via $x $y NONE
        } else {
            lassign $shape layer x1 y1 x2 y2
            odb::dbSBox_create $special_wire $layer $x1 $y1 $x2 $y2 NONE
        }
    }
    $net clearGuides
    $wire detach
    $net setSpecial
    lappend held [list $net $wire $special_wire]
}
set without_guides {}
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getGuides]] == 0
        && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend without_guides [$net getName]
    }
}
if {[llength $without_guides] > 0} {
    utl::error FLW 986 "ECO: [llength $without_guides] nets to route have no guides,\
        for example [lrange $without_guides 0 4]."
}
puts "ECO: round $round, attempt $attempt routes $to_route nets ($over_cells over changed cells,\
    [dict size $released] released before) and holds [llength $held]"

# Routing
set_thread_count $::env(NUM_CORES)
utl::teeStringBegin
set failed [catch {
    detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt \
        -droute_end_iter $::env(ECO_ROUTE_END_ITERATION) -verbose 1
} message]
set route_log [utl::teeStringEnd]

# Nets to release for the next attempt
proc release_and_retry {names reason} {
    global attempt block held release_file retry released
    set held_names [dict create]
    foreach item $held {
        dict set held_names [[lindex $item 0] getName] 1
    }
    set new {}
    foreach name $names {
        if {[dict exists $held_names $name] && ![dict exists $released $name]} {
            dict set released $name 1
            lappend new $name
        }
    }
    if {[llength $new] == 0 || $attempt >= $::env(ECO_ROUTE_ATTEMPTS)} {
        utl::error FLW 981 "ECO: detailed routing failed in round $round, attempt $attempt ($reason), no held net left to release."
    }
    set stream [open $release_file w]
    puts $stream [join [dict keys $released] \n]
    close $stream
    close [open $retry w]
    puts "ECO: attempt $attempt ended with $reason, [llength $new] held nets released for the next attempt"
    exit
}

if {$failed} {
    if {![string match *DRT-1231* $route_log]} {
        utl::error FLW 982 "ECO: detailed routing failed in attempt $attempt: $message"
    }
    set names {}
    foreach {line pin_name} [regexp -all -inline {Pin (\S+) does not have access point} $route_log] {
        set iterm [$block findITerm $pin_name]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            lappend names [[$iterm getNet] getName]
        }
    }
    release_and_retry $names "pins without access point"
}

set counts [regexp -all -inline {Number of violations = (\d+)} $route_log]
if {[llength $counts] == 0} {
    utl::error FLW 983 "ECO: the detailed router reported no violation count."
}
set violations [lindex $counts end]
# Violations left at the last iteration are not routed again here: the router's
# checker after the splice (flow/eco_route_check.tcl) sees them with the rest, and
# the next round routes only their nets. Starting this session again cost a whole
# route of every changed net (a trial on m3c-eco's database stayed at 15 violations
# from the ninth iteration on).
puts "ECO: detailed routing ended with $violations violations in round $round, attempt $attempt"

# Wiring of the routed nets, as the decoder gives it, with each net's shapes for the
# splice session to compare against. The router writes paths, points, vias and
# patches; any other item of the wire code stops the ECO.
set routed_nets {}
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        lappend routed_nets $net
    }
}
set unrouted 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL"
        && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        incr unrouted
    }
}
if {$unrouted > 0} {
    utl::error FLW 984 "ECO: $unrouted nets have no wires after routing."
}

source $::env(FLOW_SCRIPTS_DIR)/eco_wire_codec.tcl
set stream [open $::env(RESULTS_DIR)/eco_wires.txt w]
foreach net $routed_nets {
    puts $stream [list net [$net getName] [wire_items [$net getWire]] [net_shapes [$net getWire]]]
}
close $stream
puts "ECO: wiring of [llength $routed_nets] routed nets written"
set record [open $::env(RESULTS_DIR)/eco_record.txt a]
puts $record [list change routing_attempts_round_$round $attempt]
puts $record [list change routed_nets_round_$round $to_route]
puts $record [list change router_violations_round_$round $violations]
close $record
