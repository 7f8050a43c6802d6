# Wire code of a net as a Tcl list, and back
# The ECO routes in a scratch session read from DEF and copies the routed nets'
# wiring into the repaired database item by item, in the order of the database's
# wire code, so that junction numbers stay the same. Layers, vias and rules go by
# name. An item the list does not know stops the ECO.

proc wire_items {wire} {
    set decoder [odb::new_dbWireDecoder]
    $decoder begin $wire
    set items {}
    set skip_point 0
    while {1} {
        set op [$decoder next]
        if {$op != 4 && $op != 1} {
            set skip_point 0
        }
        switch -- $op {
            0 {
                lappend items [list path [[$decoder getLayer] getName] [$decoder getWireType] ""]
            }
            1 {
                # The encoder writes the junction's own point after it, and the
                # decoder gives it back as a point: it is left out of the items
                set skip_point 1
                lappend items [list junction [$decoder getJunctionValue] [[$decoder getLayer] getName] \
                    [$decoder getWireType] ""]
            }
            2 {
                lappend items [list short [$decoder getJunctionValue] [[$decoder getLayer] getName] \
                    [$decoder getWireType] ""]
            }
            4 {
                if {$skip_point} {
                    set skip_point 0
                    continue
                }
                lappend items [list point {*}[$decoder getPoint]]
            }
            5 {
                lappend items [list point_ext {*}[$decoder getPoint_ext]]
            }
            6 {
                lappend items [list via [[$decoder getVia] getName]]
            }
            7 {
                lappend items [list tech_via [[$decoder getTechVia] getName]]
            }
            8 {
                # The decoder gives a patch's offsets only through reference
                # arguments, which Tcl cannot pass: they are read from the wire code,
                # the patch operation and its three operands
                set id [$decoder getJunctionId]
                set offsets {}
                foreach index [list $id [expr {$id + 1}] [expr {$id + 2}] [expr {$id + 3}]] expected {14 11 11 11} {
                    if {([$wire getOpcode $index] & 31) != $expected} {
                        utl::error FLW 987 "ECO: patch at $id of net [[$wire getNet] getName] is not coded as expected."
                    }
                    lappend offsets [$wire getData $index]
                }
                lappend items [list rect {*}$offsets]
            }
            9 {
                set iterm [$decoder getITerm]
                lappend items [list iterm [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
            }
            10 {
                lappend items [list bterm [[$decoder getBTerm] getName]]
            }
            11 {
                # The non-default rule of the path just begun
                set last [lindex $items end]
                if {[lindex $last 0] ni {path junction short}} {
                    utl::error FLW 987 "ECO: a rule without its path in net [[$wire getNet] getName]."
                }
                lset items end end [[[$decoder getRule] getNonDefaultRule] getName]
            }
            12 {
                break
            }
            default {
                utl::error FLW 987 "ECO: wire item $op of net [[$wire getNet] getName] is not copied."
            }
        }
    }
    return $items
}

proc layer_rule {layer rule_name} {
    set rule [[ord::get_db_block] findNonDefaultRule $rule_name]
    if {$rule eq "NULL"} {
        set rule [[[ord::get_db] getTech] findNonDefaultRule $rule_name]
    }
    if {$rule eq "NULL"} {
        utl::error FLW 988 "ECO: no non-default rule $rule_name."
    }
    set layer_rule [$rule getLayerRule $layer]
    if {$layer_rule eq "NULL"} {
        utl::error FLW 988 "ECO: non-default rule $rule_name has no rule for [$layer getName]."
    }
    return $layer_rule
}

proc encode_wire_items {net items} {
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    set wire [odb::dbWire_create $net]
    set encoder [odb::new_dbWireEncoder]
    $encoder begin $wire
    foreach item $items {
        set args [lassign $item kind]
        switch -- $kind {
            path {
                lassign $args layer_name type rule_name
                set layer [$tech findLayer $layer_name]
                if {$rule_name eq ""} {
                    $encoder newPath $layer $type
                } else {
                    $encoder newPath $layer $type [layer_rule $layer $rule_name]
                }
            }
            junction - short {
                lassign $args junction layer_name type rule_name
                set layer [$tech findLayer $layer_name]
                set rule [expr {$rule_name eq "" ? {} : [list [layer_rule $layer $rule_name]]}]
                if {$kind eq "junction"} {
                    $encoder newPath $junction $type {*}$rule
                } else {
                    $encoder newPathShort $junction $layer $type {*}$rule
                }
            }
            point {
                $encoder addPoint {*}$args
            }
            point_ext {
                $encoder addPoint {*}$args
            }
            via {
                set via [$block findVia [lindex $args 0]]
                if {$via eq "NULL"} {
                    utl::error FLW 989 "ECO: no via [lindex $args 0] in the database for net [$net getName]."
                }
                $encoder addVia $via
            }
            tech_via {
                set via [$tech findVia [lindex $args 0]]
                if {$via eq "NULL"} {
                    utl::error FLW 989 "ECO: no via [lindex $args 0] in the technology for net [$net getName]."
                }
                $encoder addTechVia $via
            }
            rect {
                $encoder addRect {*}$args
            }
            iterm {
                lassign $args inst_name mterm_name
                $encoder addITerm [[$block findInst $inst_name] findITerm $mterm_name]
            }
            bterm {
                $encoder addBTerm [$block findBTerm [lindex $args 0]]
            }
            default {
                utl::error FLW 987 "ECO: unknown wire item $kind of net [$net getName]."
            }
        }
    }
    $encoder end
    return $wire
}

# Shapes of a wire, sorted, for comparing two copies of it
proc net_shapes {wire} {
    set shapes {}
    set iterator [odb::new_dbWirePathItr]
    set path [odb::new_dbWirePath]
    set path_shape [odb::new_dbWirePathShape]
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
        while {[$iterator getNextShape $path_shape]} {
            set shape [odb::dbWirePathShape_shape_get $path_shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                set layer "via [$via getName]"
            } else {
                set layer [[$shape getTechLayer] getName]
            }
            lappend shapes [list $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
    return [lsort $shapes]
}
