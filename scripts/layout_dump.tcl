# Instance outlines by unit, for scripts/layout_picture.py
# Usage: LAYOUT_DB=... LAYOUT_BOXES=... openroad -no_splash -exit scripts/layout_dump.tcl
read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]
set out [open $::env(LAYOUT_BOXES) w]

set die [$block getDieArea]
puts $out "die die [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]"

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER" || [$master getType] eq "CORE_WELLTAP" || [$master getType] eq "ENDCAP"} {
        continue
    }
    set kind [expr {[$master isBlock] ? "macro" : "cell"}]
    set unit [lindex [split [$inst getName] "./"] 0]
    set box [$inst getBBox]
    puts $out "$kind $unit [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]"
}
close $out
