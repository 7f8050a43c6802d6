# Scan enable on every scan flop
# Synthesis ties SE and SI low. SE moves to the scan_en port, and SI is left open
# until the chains are stitched, so that no tie cell is spent on it.
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    utl::error FLW 900 "Scan enable: no net scan_en."
}

set flops 0
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set enable [$inst findITerm SE]
    $enable disconnect
    $enable connect $scan_enable
    [$inst findITerm SI] disconnect
    incr flops
}
utl::info FLW 901 "Scan enable: $flops scan flops on scan_en."
