# Test of the ECO's wire copy (flow/eco_wire_codec.tcl), without a design
# A small net with paths, vias, a patch and a branch from a junction is coded, copied
# to a second net, and read back: the items and the shapes must match. A third copy
# from a spoiled item list (one point moved) must differ, so the comparison is seen
# to fail. Run: openroad -no_init -exit tests/checks/eco_wire_codec.tcl
set platform /opt/orfs/flow/platforms/asap7
if {[info exists ::env(FLOW_HOME)]} {
    set platform $::env(FLOW_HOME)/platforms/asap7
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
set ::env(FLOW_SCRIPTS_DIR) [file join [file dirname [info script]] .. .. flow]
source $::env(FLOW_SCRIPTS_DIR)/eco_wire_codec.tcl

set db [ord::get_db]
set tech [$db getTech]
set chip [odb::dbChip_create $db $tech]
set block [odb::dbBlock_create $chip top]
set m2 [$tech findLayer M2]
set m3 [$tech findLayer M3]

set net [odb::dbNet_create $block original]
set wire [odb::dbWire_create $net]
set encoder [odb::new_dbWireEncoder]
$encoder begin $wire
$encoder newPath $m2 ROUTED
$encoder addPoint 0 0
set corner [$encoder addPoint 4000 0]
$encoder addTechVia [$tech findVia VIA23]
$encoder addPoint 4000 2000
$encoder addRect -40 -40 40 40
$encoder newPath $corner ROUTED
$encoder addPoint 8000 0
$encoder end

set items [wire_items $wire]
set shapes [net_shapes $wire]
puts "codec test: [llength $items] items, [llength $shapes] shapes"
set failed 0

set copy [odb::dbNet_create $block copy]
set copied [encode_wire_items $copy $items]
if {[wire_items $copied] ne $items || [net_shapes $copied] ne $shapes} {
    puts "codec test: FAIL, the copy differs:\n  $items\n  [wire_items $copied]\n  $shapes\n  [net_shapes $copied]"
    set failed 1
}

set spoiled [lreplace $items 2 2 [list point 4000 40]]
set bad [odb::dbNet_create $block spoiled]
set bad_wire [encode_wire_items $bad $spoiled]
if {[wire_items $bad_wire] eq $items || [net_shapes $bad_wire] eq $shapes} {
    puts "codec test: FAIL, a spoiled copy was not told apart"
    set failed 1
} else {
    puts "codec test: the spoiled copy differs, as it must"
}
if {$failed} {
    exit 1
}
puts "codec test: pass"
