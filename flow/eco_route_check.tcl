# Check session of the ECO route, after each splice
# The scratch session's router holds untouched nets as special wiring and does not
# keep every rule against it: run m3c-eco's route reported no violation, and the
# sign-off's router check then found 841 (corner spacing on M2 to M5 and end-of-line
# rules), each between a routed and a held net. This session runs the router's own
# checker on the spliced database, where every net is ordinary wiring, over the
# tiles that hold a wire routed in this round, and lists the signal nets of each
# violation. flow-eco-route then routes those nets again, both sides released, with
# the spliced wiring of every other net held, for up to ECO_ROUTE_ROUNDS rounds.
# A whole-block check took over 48 GB on this machine; a 50 um tile takes about
# 25 s and up to 15 GB.
# The checker also reports markers on the routed database of the base flow, which
# the sign-off's router check passed (run m3c: 61 in the 50 um tile at the origin,
# 60 of them with one net, such as M2 spacing along a row edge). So a first session
# (ECO_CHECK_BASELINE=1) checks every tile of the ECO's input database and lists its
# markers, and a round counts only markers that are not on that list.
source $::env(SCRIPTS_DIR)/load.tcl
set baseline_mode [expr {[info exists ::env(ECO_CHECK_BASELINE)] && $::env(ECO_CHECK_BASELINE) == 1}]
set baseline_file $::env(RESULTS_DIR)/eco_check_baseline.txt
if {$baseline_mode} {
    load_design 6_1_fill.odb 6_1_fill.sdc
    set round baseline
} else {
    load_design eco_routed.odb 6_1_fill.sdc
    set round $::env(ECO_ROUTE_ROUND)
}
source $::env(FLOW_SCRIPTS_DIR)/global_route_layers.tcl
set block [ord::get_db_block]
set last_round [expr {!$baseline_mode && $round >= $::env(ECO_ROUTE_ROUNDS)}]
set wires_file $::env(RESULTS_DIR)/eco_wires.txt
set report_dir $::env(REPORTS_DIR)/eco_route_check_$round
file delete -force $report_dir
file mkdir $report_dir

# Tiles with a wire routed in this round, or every tile for the baseline
set tile [ord::microns_to_dbu $::env(ECO_CHECK_TILE)]
set overlap [ord::microns_to_dbu 1]
set die [$block getDieArea]
set tiles [dict create]
set routed_nets 0
if {$baseline_mode} {
    for {set tx 0} {[$die xMin] + $tx * $tile < [$die xMax]} {incr tx} {
        for {set ty 0} {[$die yMin] + $ty * $tile < [$die yMax]} {incr ty} {
            dict set tiles "$tx $ty" 1
        }
    }
} else {
    set stream [open $wires_file]
    while {[gets $stream line] >= 0} {
        lassign $line kind name items shapes
        if {$kind ne "net" || [llength $shapes] == 0} {
            utl::error FLW 993 "ECO check: unparsed line in the routed wiring: [string range $line 0 80]"
        }
        incr routed_nets
        foreach shape $shapes {
            lassign $shape layer x1 y1 x2 y2
            for {set tx [expr {($x1 - [$die xMin]) / $tile}]} {$tx <= ($x2 - [$die xMin]) / $tile} {incr tx} {
                for {set ty [expr {($y1 - [$die yMin]) / $tile}]} {$ty <= ($y2 - [$die yMin]) / $tile} {incr ty} {
                    dict set tiles "$tx $ty" 1
                }
            }
        }
    }
    close $stream
    if {$routed_nets == 0} {
        utl::error FLW 993 "ECO check: the routed wiring lists no net."
    }
}
puts "ECO check: round $round, $routed_nets routed nets over [dict size $tiles] tiles of $::env(ECO_CHECK_TILE) um"

# The router's checker, tile by tile, each tile widened by 1 um so that a violation
# across a tile's edge is seen; a violation seen twice counts once.
set_thread_count $::env(NUM_CORES)
set violations [dict create]
foreach key [lsort -dictionary [dict keys $tiles]] {
    lassign $key tx ty
    set x1 [expr {max([$die xMin], [$die xMin] + $tx * $tile - $overlap)}]
    set y1 [expr {max([$die yMin], [$die yMin] + $ty * $tile - $overlap)}]
    set x2 [expr {min([$die xMax], [$die xMin] + ($tx + 1) * $tile + $overlap)}]
    set y2 [expr {min([$die yMax], [$die yMin] + ($ty + 1) * $tile + $overlap)}]
    set report $report_dir/tile_${tx}_$ty.rpt
    drt::check_drc -box [list $x1 $y1 $x2 $y2] -output_file $report
    if {![file exists $report]} {
        utl::error FLW 994 "ECO check: the checker wrote no report for tile $tx $ty."
    }
    set stream [open $report]
    set lines [split [read $stream] \n]
    close $stream
    # Each violation is three lines: its type, its sources and its box
    set type ""
    set sources ""
    foreach line $lines {
        if {[string trim $line] eq ""} {
            continue
        }
        if {[regexp {^violation type: (.+)$} $line -> type]} {
            set sources ""
        } elseif {[regexp {^\s+srcs:(.*)$} $line -> sources]} {
            if {$type eq ""} {
                utl::error FLW 995 "ECO check: sources without a violation type in $report: $line"
            }
        } elseif {[regexp {^\s+bbox = (.+) on Layer (\S+)$} $line -> box layer]} {
            if {$type eq ""} {
                utl::error FLW 995 "ECO check: a box without a violation type in $report: $line"
            }
            dict set violations [list $type $layer $box] [string trim $sources]
            set type ""
        } else {
            utl::error FLW 995 "ECO check: unparsed line in $report: $line"
        }
    }
    if {$type ne ""} {
        utl::error FLW 995 "ECO check: the last violation in $report has no box."
    }
}

if {$baseline_mode} {
    set stream [open $baseline_file w]
    dict for {key sources} $violations {
        puts $stream [list $key $sources]
    }
    close $stream
    puts "ECO check: [dict size $violations] markers on the ECO's input database listed as the baseline"
    exit
}

# Markers of the base database
if {![file exists $baseline_file]} {
    utl::error FLW 996 "ECO check: no baseline $baseline_file (run with ECO_CHECK_BASELINE=1 first)."
}
set baseline [dict create]
set stream [open $baseline_file]
while {[gets $stream line] >= 0} {
    if {[llength $line] != 2 || [llength [lindex $line 0]] != 3} {
        utl::error FLW 996 "ECO check: unparsed line in $baseline_file: [string range $line 0 80]"
    }
    dict set baseline [lindex $line 0] 1
}
close $stream
set in_baseline 0
dict for {key sources} $violations {
    if {[dict exists $baseline $key]} {
        dict unset violations $key
        incr in_baseline
    }
}

# Counts by type and layer, and the signal nets to route again. The report escapes
# brackets in names.
set counts [dict create]
set release [dict create]
set unreleasable 0
dict for {key sources} $violations {
    lassign $key type layer
    dict incr counts "$type on $layer"
    set signal 0
    # Split at blanks, not as a Tcl list, which would drop the escapes
    foreach source [regexp -all -inline {\S+} $sources] {
        if {![string match net:* $source]} {
            continue
        }
        set name [string range $source 4 end]
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            set net [$block findNet [string map {\\ {}} $name]]
        }
        if {$net eq "NULL"} {
            utl::error FLW 997 "ECO check: net $name of a marker is not in the database."
        }
        if {![$net isSpecial]} {
            dict set release [$net getName] 1
            set signal 1
        }
    }
    if {!$signal} {
        incr unreleasable
    }
}
set stream [open $::env(REPORTS_DIR)/eco_route_check_$round.rpt w]
puts $stream "round $round: [dict size $violations] markers over [dict size $tiles] tiles,\
    besides $in_baseline of the baseline"
dict for {name count} $counts {
    puts $stream "  $count $name"
}
dict for {key sources} $violations {
    puts $stream "[join $key { | }] | $sources"
}
close $stream
puts "ECO check: round $round found [dict size $violations] markers besides $in_baseline of the baseline\
    ([join [lmap {name count} $counts {string cat $count " " $name}] {, }]),\
    [dict size $release] signal nets in them, $unreleasable with none"
set record [open $::env(RESULTS_DIR)/eco_record.txt a]
puts $record [list change route_check_round_$round [dict size $violations]]
close $record

if {$unreleasable > 0} {
    puts "ECO check: $unreleasable markers have no signal net to route again;\
        they stay for the sign-off to judge"
}
if {[dict size $violations] == 0} {
    puts "ECO check: round $round is clean"
} elseif {[dict size $release] == 0} {
    puts "ECO check: no marker has a signal net to route again"
} elseif {$last_round} {
    puts "ECO check: [dict size $violations] markers remain after the last round ($round);\
        they stay for the sign-off to judge"
} else {
    set stream [open $::env(RESULTS_DIR)/eco_release.txt w]
    puts $stream [join [dict keys $release] \n]
    close $stream
    close [open $::env(RESULTS_DIR)/eco_route.round w]
    puts "ECO check: [dict size $release] nets are routed again in round [expr {$round + 1}]"
}
