# Export session of the ECO route
# The detailed router crashes when it writes its result into a database session
# whose nets it was told to hold (its access-point update, runs m3b and m3c), so it
# routes in a scratch session read from DEF instead (flow/eco_route.tcl). This
# session writes the repaired database as DEF, with the global routing guides of
# every signal net, which DEF does not carry.
source $::env(SCRIPTS_DIR)/load.tcl
# The first round starts from the repaired database, a later one from the round
# before's spliced database (flow/eco_route_check.tcl)
if {$::env(ECO_ROUTE_ROUND) == 1} {
    load_design eco_repaired.odb 6_1_fill.sdc
} else {
    load_design eco_routed.odb 6_1_fill.sdc
}
set block [ord::get_db_block]

write_def $::env(RESULTS_DIR)/eco_scratch.def

# Guides, one box and layer a line, as read_guides reads them
set stream [open $::env(RESULTS_DIR)/eco_scratch.guide w]
set with_guides 0
set without_guides 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        continue
    }
    set guides [$net getGuides]
    if {[llength $guides] == 0} {
        incr without_guides
        continue
    }
    incr with_guides
    puts $stream [$net getName]
    puts $stream "("
    foreach guide $guides {
        set box [$guide getBox]
        set line "[$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        puts $stream "$line [[$guide getLayer] getName]"
        if {[$guide getViaLayer] ne [$guide getLayer]} {
            puts $stream "$line [[$guide getViaLayer] getName]"
        }
    }
    puts $stream ")"
}
close $stream
puts "ECO: DEF written, guides for $with_guides nets, $without_guides routable nets without guides"
if {$with_guides == 0} {
    utl::error FLW 985 "ECO: the repaired database has no routing guides."
}
