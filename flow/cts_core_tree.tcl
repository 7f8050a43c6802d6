# Planned core clock tree
# The tree builder pads every branch of the core clock to its slowest one, so the
# core tree it builds is replaced here by a planned one with the same depth to
# every register. The lane and trace trees stay as the tree builder made them.
set block [ord::get_db_block]
set db [ord::get_db]
set port [$block findBTerm core_clk]
set source_net [$port getNet]

# Tree settings
set leaf_size $::env(CORE_CLOCK_LEAF_SIZE)
set branch_sizes $::env(CORE_CLOCK_BRANCH_SIZES)
set trunk_spacing $::env(CORE_CLOCK_TRUNK_SPACING)
set leaf_master BUFx12f_ASAP7_75t_SL
set branch_master BUFx16f_ASAP7_75t_SL
# Trunk repeaters, split drivers and arm repeaters may be inverters, which take about
# half a buffer's delay (INVx13 12 ps against BUFx24 25 ps at SS for a 12 fF load) but
# drive a long load more slowly. The trunk then has an even number of them; the split
# cells are given per buffered halving from the root (the last one repeats), and the
# inverters on every way down must come to an even number: the polarity walk at the
# end stops the flow on any register clocked inverted.
set trunk_master $::env(CORE_CLOCK_TRUNK_MASTER)
set split_master $::env(CORE_CLOCK_SPLIT_MASTER)
set arm_master $::env(CORE_CLOCK_ARM_MASTER)

# Current core tree
# Walk the core clock from its pin through the tree builder's cells (clkbuf,
# delaybuf and the clkload dummy loads), any other buffer and the clock gates.
# Placement repair can put a wire buffer between the pin and the tree (run m2c).
set registers {}
set gates [dict create]
set other_loads {}
set tree_cells {}
set tree_nets {}
set pending [list [list $source_net ""]]
while {[llength $pending]} {
    lassign [lindex $pending 0] net gate
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set master_name [$master getName]
        if {[regexp {^(clkbuf|delaybuf|clkload)} [$inst getName]] || [string match BUF* $master_name]} {
            lappend tree_cells $inst
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend tree_nets [$output getNet]
                    lappend pending [list [$output getNet] $gate]
                }
            }
        } elseif {[string match ICG* $master_name] && [[$iterm getMTerm] getName] eq "CLK"} {
            if {$gate ne ""} {
                utl::error FLW 950 "Clock tree: [$inst getName] is behind another clock gate."
            }
            dict set gates [$inst getName] {}
            lappend pending [list [[$inst findITerm GCLK] getNet] [$inst getName]]
        } elseif {[$master isSequential] && [[$iterm getMTerm] getName] eq "CLK"} {
            lassign [$iterm getAvgXY] found x y
            if {$gate eq ""} {
                lappend registers [list $x $y $iterm]
            } else {
                dict lappend gates $gate [list $x $y $iterm]
            }
        } elseif {$gate eq "" && ![$master isBlock]} {
            lappend other_loads $iterm
        } else {
            utl::error FLW 951 "Clock tree: unexpected load [$inst getName]/[[$iterm getMTerm] getName] on the core clock."
        }
    }
}
# Sinks off the net and the tree builder's cells removed
foreach entry $registers {
    [lindex $entry 2] disconnect
}
dict for {gate members} $gates {
    foreach entry $members {
        [lindex $entry 2] disconnect
    }
}
foreach iterm $other_loads {
    $iterm disconnect
}
foreach inst $tree_cells {
    odb::dbInst_destroy $inst
}
foreach net $tree_nets {
    odb::dbNet_destroy $net
}
utl::info FLW 952 "Clock tree: [llength $tree_cells] cells of the tree builder taken off core_clk, [llength $registers] ungated registers, [dict size $gates] clock gates."
if {[llength $registers] == 0} {
    utl::error FLW 954 "Clock tree: no ungated register found on core_clk."
}

# Helpers
# A driver's output net is named apart from the driver, because Verilog keeps nets
# and instances in one namespace.
proc core_clock_driver {name master_name x y} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    set core [$block getCoreArea]
    set inst [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
    set x [expr {min(max(int($x) - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max(int($y) - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return [list $inst $net]
}

proc core_clock_centre {points} {
    set sum_x 0.0
    set sum_y 0.0
    foreach point $points {
        set sum_x [expr {$sum_x + [lindex $point 0]}]
        set sum_y [expr {$sum_y + [lindex $point 1]}]
    }
    return [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}

# Groups of at most limit points and at most diameter across (in database units),
# cut in halves across the longer side
proc core_clock_groups {points limit {diameter 0}} {
    set done {}
    set open [list $points]
    while {[llength $open]} {
        set group [lindex $open 0]
        set open [lrange $open 1 end]
        set xs [lsort -real -index 0 $group]
        set ys [lsort -real -index 1 $group]
        set width [expr {[lindex $xs end 0] - [lindex $xs 0 0]}]
        set height [expr {[lindex $ys end 1] - [lindex $ys 0 1]}]
        if {[llength $group] <= $limit && ($diameter == 0 || [llength $group] == 1 || $width + $height <= $diameter)} {
            lappend done $group
            continue
        }
        set sorted [expr {$width >= $height ? $xs : $ys}]
        set middle [expr {[llength $sorted] / 2}]
        lappend open [lrange $sorted 0 [expr {$middle - 1}]] [lrange $sorted $middle end]
    }
    return $done
}

# One driver per group at its centre, and the group's pins moved onto its net.
# Returns the new drivers as points with their input pin.
proc core_clock_level {prefix master_name groups} {
    set nodes {}
    foreach group $groups {
        set index [expr {[incr ::core_clock(count,$prefix)] - 1}]
        lassign [core_clock_centre $group] x y
        lassign [core_clock_driver ${prefix}_$index $master_name $x $y] inst net
        foreach member $group {
            set iterm [lindex $member 2]
            $iterm disconnect
            $iterm connect $net
        }
        lappend nodes [list $x $y [$inst findITerm A]]
    }
    return $nodes
}

# One branch level, in groups of its size (the last size given repeats)
proc core_clock_branch {level nodes sizes master_name} {
    set size [lindex $sizes [expr {min($level, [llength $sizes]) - 1}]]
    return [core_clock_level core_clk_branch_$level $master_name [core_clock_groups $nodes $size]]
}

# Ungated leaves and the first branch level
set leaf_diameter [expr {$::env(CORE_CLOCK_LEAF_DIAMETER) * [$block getDbUnitsPerMicron]}]
set leaves [core_clock_level core_clk_leaf $leaf_master [core_clock_groups $registers $leaf_size $leaf_diameter]]
set nodes [core_clock_branch 1 $leaves $branch_sizes $branch_master]

# Clock gates
# A gate stands in the place of a first-level branch buffer. Its registers get
# leaf buffers of their own, so that a gated register sees the same number of
# stages as an ungated one.
# Where a gate's leaves lie further apart than a leaf's diameter, the gate is
# cloned, one copy at the centre of each cluster of leaves, and the gate itself
# moves to the cluster nearest to it. In run m3b the control register's gate drove
# leaves 249 um apart, and its registers were the latest of the core clock (121 ps
# from gate to leaf at SS). The clones share the gate's enable and test inputs.
set gate_leaves 0
set gate_index 0
set gate_clones {}
dict for {gate members} $gates {
    set inst [$block findInst $gate]
    set groups [core_clock_groups $members $leaf_size $leaf_diameter]
    set centres [lmap group $groups {list {*}[core_clock_centre $group] $group}]
    set clusters [core_clock_groups $centres [llength $centres] $leaf_diameter]
    lassign [[$inst findITerm CLK] getAvgXY] found gate_x gate_y
    set nearest 0
    set nearest_distance -1
    foreach cluster $clusters index [lsearch -all $clusters *] {
        lassign [core_clock_centre $cluster] x y
        set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
        if {$nearest_distance < 0 || $distance < $nearest_distance} {
            set nearest $index
            set nearest_distance $distance
        }
    }
    foreach cluster $clusters index [lsearch -all $clusters *] {
        set copy $inst
        if {$index != $nearest} {
            set name core_clk_gate_clone_[llength $gate_clones]
            set copy [odb::dbInst_create $block [$inst getMaster] $name]
            foreach pin {ENA SE} {
                [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
            }
            set clone_net [odb::dbNet_create $block ${name}_net]
            $clone_net setSigType CLOCK
            [$copy findITerm GCLK] connect $clone_net
            lappend gate_clones $name
        }
        if {[llength $clusters] > 1} {
            lassign [core_clock_centre $cluster] x y
            $copy setLocation [expr {int($x) - [[$copy getMaster] getWidth] / 2}] [expr {int($y) - [[$copy getMaster] getHeight] / 2}]
            $copy setPlacementStatus PLACED
        }
        set gate_net [[$copy findITerm GCLK] getNet]
        foreach node [core_clock_level core_clk_gate_${gate_index}_leaf $leaf_master [lmap centre $cluster {lindex $centre 2}]] {
            [lindex $node 2] connect $gate_net
            incr gate_leaves
        }
        lassign [[$copy findITerm CLK] getAvgXY] found x y
        if {$copy ne $inst} {
            lassign [core_clock_centre $cluster] x y
        }
        lappend nodes [list $x $y [$copy findITerm CLK]]
    }
    incr gate_index
}
utl::info FLW 957 "Clock tree: [llength $gate_clones] clock gate clones for gates with leaves more than $::env(CORE_CLOCK_LEAF_DIAMETER) um apart."

# Tap regions
# The box around the first-level nodes is halved across its longer side, the same
# number of times everywhere, so that every tap sits at the same depth. A half
# without nodes is dropped, and its parent then drives one arm only.
proc core_clock_split {box nodes depth} {
    if {![llength $nodes]} {
        return ""
    }
    if {$depth == 0} {
        return [list tap $nodes]
    }
    lassign $box x0 y0 x1 y1
    if {$x1 - $x0 >= $y1 - $y0} {
        set axis 0
        set middle [expr {($x0 + $x1) / 2.0}]
        set boxes [list [list $x0 $y0 $middle $y1] [list $middle $y0 $x1 $y1]]
    } else {
        set axis 1
        set middle [expr {($y0 + $y1) / 2.0}]
        set boxes [list [list $x0 $y0 $x1 $middle] [list $x0 $middle $x1 $y1]]
    }
    set low {}
    set high {}
    foreach node $nodes {
        if {[lindex $node $axis] < $middle} {
            lappend low $node
        } else {
            lappend high $node
        }
    }
    set children {}
    foreach half [list $low $high] half_box $boxes {
        set child [core_clock_split $half_box $half [expr {$depth - 1}]]
        if {$child ne ""} {
            lappend children $child
        }
    }
    return [list split $children]
}

# Straight arm from a driver's net to a child input, with evenly spaced repeaters
proc core_clock_arm {net x y child} {
    lassign $child child_x child_y input
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    set length [expr {abs($child_x - $x) + abs($child_y - $y)}]
    set repeaters [expr {max(0, int(ceil($length / ($::core_clock(arm_spacing) * $units))) - 1)}]
    for {set stage $repeaters} {$stage >= 1} {incr stage -1} {
        set fraction [expr {double($stage) / ($repeaters + 1)}]
        set arm_x [expr {$x + ($child_x - $x) * $fraction}]
        set arm_y [expr {$y + ($child_y - $y) * $fraction}]
        set name core_clk_arm_[incr ::core_clock(arms)]
        lassign [core_clock_driver $name $::core_clock(arm_master) $arm_x $arm_y] inst arm_net
        $input connect $arm_net
        set input [$inst findITerm A]
    }
    $input connect $net
}

# Tree from the taps up
# A tap drives the first-level nodes of its region, through second-level branch
# buffers if a second branch size is given, and sits at their centre. A region with
# more loads than a tap's fanout gets several taps side by side at the region's
# centre, each driving one group: in run m3e the regions of the command buffers and
# the peak tables held 13 to 17 second-level buffers on one tap, and their registers
# were the latest of the core clock by about 15 ps. Taps at their groups' centres
# (a trial) moved one 88 um from its split driver, which then took an arm repeater
# and made its registers 20 ps later than any other. A split
# node sits halfway between its children, so that the arms to both have the same
# length. Only every n-th halving gets a buffer, and the halvings between are
# branch points of its net. Long arms get repeaters.
proc core_clock_build {tree depth} {
    lassign $tree kind content
    if {$kind eq "tap"} {
        set loads $content
        if {[llength $::core_clock(branch_sizes)] > 1} {
            set loads [core_clock_branch 2 $content $::core_clock(branch_sizes) $::core_clock(branch_master)]
        }
        set taps {}
        lassign [core_clock_centre $loads] x y
        foreach group [core_clock_groups $loads $::core_clock(tap_fanout)] {
            set name core_clk_tap_[incr ::core_clock(taps)]
            lassign [core_clock_driver $name $::core_clock(tap_master) $x $y] inst net
            foreach load $group {
                [lindex $load 2] connect $net
            }
            lappend taps [list $x $y [$inst findITerm A]]
        }
        return $taps
    }
    set points {}
    set loads {}
    foreach child $content {
        set child_loads [core_clock_build $child [expr {$depth + 1}]]
        lappend points [core_clock_centre $child_loads]
        lappend loads {*}$child_loads
    }
    if {$depth % $::core_clock(splits_per_stage) != 0} {
        return $loads
    }
    lassign [core_clock_centre $points] x y
    set name core_clk_h_${depth}_[incr ::core_clock(splits)]
    set masters $::core_clock(split_master)
    set master [lindex $masters [expr {min($depth / $::core_clock(splits_per_stage), [llength $masters] - 1)}]]
    lassign [core_clock_driver $name $master $x $y] inst net
    foreach load $loads {
        core_clock_arm $net $x $y $load
    }
    return [list [list $x $y [$inst findITerm A]]]
}

set tap_levels $::env(CORE_CLOCK_TAP_LEVELS)
array set ::core_clock [list arm_spacing $::env(CORE_CLOCK_ARM_SPACING) branch_sizes $branch_sizes \
    branch_master $branch_master tap_master BUFx16f_ASAP7_75t_SL split_master $split_master arm_master $arm_master \
    splits_per_stage $::env(CORE_CLOCK_SPLITS_PER_STAGE) tap_fanout $::env(CORE_CLOCK_TAP_FANOUT) taps -1 splits -1 arms -1]
if {$tap_levels > 0} {
    set node_xs [lsort -real [lmap node $nodes {lindex $node 0}]]
    set node_ys [lsort -real [lmap node $nodes {lindex $node 1}]]
    set box [list [lindex $node_xs 0] [lindex $node_ys 0] [lindex $node_xs end] [lindex $node_ys end]]
    lassign [lindex [core_clock_build [core_clock_split $box $nodes $tap_levels] 0] 0] root_x root_y root_input
    set level [expr {($tap_levels - 1) / $::core_clock(splits_per_stage) + [llength $branch_sizes] + 3}]
} else {
    # Nodes grouped by count up to one root
    set level 2
    while {[llength $nodes] > 1} {
        set nodes [core_clock_branch $level $nodes $branch_sizes $branch_master]
        incr level
    }
    lassign [lindex $nodes 0] root_x root_y root_input
}

# Trunk from the east pin to the root
# Repeaters are evenly spaced on the straight line from the pin to the root.
set pin_box [$port getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set units [$block getDbUnitsPerMicron]
set length [expr {abs($pin_x - $root_x) + abs($pin_y - $root_y)}]
set repeaters [expr {max(0, int(ceil($length / ($trunk_spacing * $units))) - 1)}]
if {[string match INV* $trunk_master] && $repeaters % 2 == 0} {
    incr repeaters
}
set input $root_input
for {set stage $repeaters} {$stage >= 0} {incr stage -1} {
    set fraction [expr {double($stage) / ($repeaters + 1)}]
    set x [expr {$pin_x + ($root_x - $pin_x) * $fraction}]
    set y [expr {$pin_y + ($root_y - $pin_y) * $fraction}]
    lassign [core_clock_driver core_clk_trunk_$stage $trunk_master $x $y] inst net
    $input connect $net
    set input [$inst findITerm A]
}
$input connect $source_net

# Test clock mux inputs
# They reach the lane and trace roots at the west edge, so they get a small buffer
# of their own at the pin and load neither the trunk nor the port.
if {[llength $other_loads]} {
    lassign [core_clock_driver core_clk_test BUFx4f_ASAP7_75t_SL $pin_x $pin_y] inst net
    [$inst findITerm A] connect $source_net
    foreach iterm $other_loads {
        $iterm connect $net
    }
}
utl::info FLW 953 "Clock tree: core_clk with [expr {$repeaters + 1}] trunk cells ($trunk_master), $level tree levels, [llength $leaves] ungated and $gate_leaves gated leaves."

# Polarity
# Every register and clock gate on the core clock must see an even number of
# inverters from the pin.
set inverted 0
set reached 0
set pending [list [list $source_net 0]]
while {[llength $pending]} {
    lassign [lindex $pending 0] net parity
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master_name [[$inst getMaster] getName]
        if {[string match BUF* $master_name] || [string match INV* $master_name]} {
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} {
                lappend pending [list $output [expr {$parity ^ [string match INV* $master_name]}]]
            }
            continue
        }
        if {[string match ICG* $master_name] && [[$iterm getMTerm] getName] eq "CLK"} {
            lappend pending [list [[$inst findITerm GCLK] getNet] $parity]
        }
        if {[[$iterm getMTerm] getName] in {CLK}} {
            incr reached
            incr inverted $parity
        }
    }
}
if {$inverted > 0} {
    utl::error FLW 958 "Clock tree: $inverted of $reached core clock pins see an odd number of inverters (trunk $trunk_master, splits $split_master, arms $arm_master)."
}
utl::info FLW 959 "Clock tree: $reached core clock pins, each behind an even number of inverters."

# Wide wires above the taps
# The trunk, split, arm and upper branch nets carry the longest runs of the tree,
# so they take a wider wire on the upper clock layers. The widths come from the
# layers' width tables, which allow no width between the minimum and these.
if {$::env(CORE_CLOCK_NDR_WIDTH) ne ""} {
    create_ndr -name core_clock_wide -width $::env(CORE_CLOCK_NDR_WIDTH) -spacing $::env(CORE_CLOCK_NDR_SPACING)
    set wide_nets 0
    foreach net [$block getNets] {
        if {[regexp {^core_clk_(trunk|h|arm|branch_([3-9]|[1-9][0-9]))_.*_net$} [$net getName]]} {
            assign_ndr -ndr core_clock_wide -net [$net getName]
            incr wide_nets
        }
    }
    utl::info FLW 956 "Clock tree: $wide_nets core clock nets on the wide rule."
}

# Gate sizes and legal sites
set core_clock_gates [concat [dict keys $gates] $gate_clones]
source [file join [file dirname [info script]] cts_gate_sizes.tcl]
global_connect
detailed_placement
