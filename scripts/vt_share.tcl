# SLVT share of the standard cells in a database (make check-vt)
if {![info exists ::env(CHECK_DB)] || ![file exists $::env(CHECK_DB)]} {
    puts "VT FAIL setup: CHECK_DB is not set or names no file"
    exit 1
}
set limit 25.0
if {[info exists ::env(VT_MAX_SLVT_PERCENT)]} {
    set limit $::env(VT_MAX_SLVT_PERCENT)
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Cells by flavour, from the kit's name suffix
# Taps, fillers and decaps carry no logic and stay out of both counts.
set counts [dict create L 0 R 0 SL 0]
set areas [dict create L 0.0 R 0.0 SL 0.0]
set unknown {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
        continue
    }
    if {![regexp {_ASAP7_75t_(L|R|SL|SRAM)$} $name -> flavour] || $flavour eq "SRAM"} {
        lappend unknown $name
        continue
    }
    dict incr counts $flavour
    dict set areas $flavour [expr {[dict get $areas $flavour] + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
if {[llength $unknown]} {
    puts "VT FAIL: [llength $unknown] cells of no known flavour, for example [lindex $unknown 0]"
    exit 1
}

set total [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
set total_area [expr {[dict get $areas L] + [dict get $areas R] + [dict get $areas SL]}]
if {$total == 0} {
    puts "VT FAIL: no standard cells in [file tail $::env(CHECK_DB)]"
    exit 1
}
set share [expr {100.0 * [dict get $counts SL] / $total}]
set area_share [expr {100.0 * [dict get $areas SL] / $total_area}]
foreach {flavour label} {SL SLVT L LVT R RVT} {
    puts [format "vt: %-4s %7d cells %5.1f%%  %8.0f um2 %5.1f%%" $label [dict get $counts $flavour] \
        [expr {100.0 * [dict get $counts $flavour] / $total}] [dict get $areas $flavour] \
        [expr {100.0 * [dict get $areas $flavour] / $total_area}]]
}
puts [format "vt: SLVT %.1f%% of %d cells in %s (%.1f%% of the area, for the record), limit %.1f%%" \
    $share $total [file tail $::env(CHECK_DB)] $area_share $limit]
if {$share > $limit} {
    puts [format "VT FAIL: SLVT share %.1f%% over %.1f%%" $share $limit]
    exit 1
}
puts "VT PASS"
