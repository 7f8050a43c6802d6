# Spoiled copy of a placed database for the floorplan check: chain 7 is cut at its
# 900th flop, whose scan input is moved to scan_en.
# Usage: SPOIL_DB=.../3_place.odb SPOIL_CHAINS=.../scan_chains.txt SPOIL_OUT=build/x.odb openroad -exit tests/cases/spoil_scan_chain.tcl
read_db $::env(SPOIL_DB)
set block [ord::get_db_block]

set chains [open $::env(SPOIL_CHAINS)]
foreach line [split [read $chains] "\n"] {
    set fields [split $line " "]
    if {[lindex $fields 0] eq "7" && [lindex $fields 2] eq "900"} {
        set name [lindex $fields 3]
    }
}
close $chains

set scan_input [[$block findInst $name] findITerm SI]
$scan_input disconnect
$scan_input connect [[$block findBTerm scan_en] getNet]
puts "spoiled: $name takes its scan input from scan_en"
write_db $::env(SPOIL_OUT)
