# Gray pointer delay and spread per bit, one corner per session (run by make check-gray)
proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {$default eq ""} {
        puts "GRAY FAIL setup: $name is not set"
        exit 1
    }
    return $default
}

set database [setting CHECK_DB]
set corner [setting CHECK_CORNER]
set parasitics [setting CHECK_PARASITICS spef]
set report_file [setting GRAY_REPORT]
set max_delay [setting GRAY_MAX_DELAY_PS 800]
set max_spread [setting GRAY_MAX_SPREAD_PS 150]
set project [file normalize [file join [file dirname [info script]] ..]]
foreach path [concat $database [setting CHECK_LIBS]] {
    if {![file exists $path]} {
        puts "GRAY FAIL setup: no file $path"
        exit 1
    }
}

# Design, corner and constraints
read_db $database
foreach library [setting CHECK_LIBS] {
    read_liberty $library
}
if {$parasitics ni {spef placement}} {
    puts "GRAY FAIL setup: CHECK_PARASITICS is $parasitics, not spef or placement"
    exit 1
}
set clocks_mode [setting CHECK_CLOCKS [expr {$parasitics eq "spef" ? "propagated" : "ideal"}]]
if {$clocks_mode ni {propagated ideal}} {
    puts "GRAY FAIL setup: CHECK_CLOCKS is $clocks_mode, not propagated or ideal"
    exit 1
}
set ::clock_tree_built [expr {$clocks_mode eq "propagated"}]
read_sdc [file join $project constraints func.sdc]

if {$parasitics eq "spef"} {
    set spef [setting CHECK_SPEF]
    if {![file exists $spef]} {
        puts "GRAY FAIL setup: no SPEF $spef"
        exit 1
    }
    read_spef $spef
    set source "extracted parasitics from [file tail $spef]"
} else {
    source /opt/orfs/flow/platforms/asap7/setRC.tcl
    estimate_parasitics -placement
    set source "placement estimate of the parasitics, not a routed result"
}
append source ", $clocks_mode clocks"

# Buses
# Each pointer bit is taken from its first synchroniser flop back to the one
# register that launches it, since synthesis may rename a Gray register.
set rows {}
set failures 0
set spreads {}
for {set lane 0} {$lane < 4} {incr lane} {
    foreach {kind capture_pattern wanted_launch} [list \
        write "u_lane?$lane?.u_path.u_drain.u_wptr_sync.stage1_q?%d?*" wptr_gray \
        read "u_lane?$lane?.u_path.u_rptr_sync.stage1_q?%d?*" rptr_gray] {
        set bus "lane$lane $kind pointer"
        set delays {}
        for {set bit 0} {$bit < 7} {incr bit} {
            set capture_pins [get_pins -quiet [format $capture_pattern $bit]/D]
            if {[llength $capture_pins] != 1} {
                puts "GRAY FAIL $bus bit $bit: [llength $capture_pins] first-stage flops found"
                incr failures
                continue
            }
            set launch_pins [get_fanin -to $capture_pins -startpoints_only -flat]
            if {[llength $launch_pins] != 1} {
                puts "GRAY FAIL $bus bit $bit: [llength $launch_pins] launch points"
                incr failures
                continue
            }
            set launch_clock [lindex $launch_pins 0]
            set launch [get_cells -of_objects $launch_clock]
            set launch_name [get_full_name $launch]
            if {![string match *$wanted_launch* $launch_name]} {
                puts "GRAY NOTE $bus bit $bit: launched by $launch_name"
            }
            set capture_name [get_full_name [get_cells -of_objects $capture_pins]]
            # An ideal clock launches at time 0, while the pin's own arrival would
            # still show the unbuffered net's delay.
            set start [expr {$::clock_tree_built ? [get_property $launch_clock arrival_max_rise] : 0.0}]
            set end [expr {max([get_property $capture_pins arrival_max_rise], [get_property $capture_pins arrival_max_fall])}]
            set delay [expr {$end - $start}]
            lappend delays $delay
            lappend rows [list $bus $bit $launch_name $capture_name $delay]
            if {$delay > $max_delay} {
                puts "GRAY FAIL $bus bit $bit: [format %.1f $delay] ps over $max_delay ps"
                incr failures
            }
        }
        if {[llength $delays] == 0} {
            continue
        }
        set spread [expr {[tcl::mathfunc::max {*}$delays] - [tcl::mathfunc::min {*}$delays]}]
        dict set spreads $bus $spread
        set verdict [expr {$spread > $max_spread ? "FAIL" : "ok"}]
        puts [format "gray %-20s delay %6.1f to %6.1f ps, spread %6.1f ps  %s" $bus \
            [tcl::mathfunc::min {*}$delays] [tcl::mathfunc::max {*}$delays] $spread $verdict]
        if {$spread > $max_spread} {
            incr failures
        }
    }
}

# Table
set table [open $report_file w]
puts $table "Gray pointer buses of barbtail_dpa, corner $corner"
puts $table "Database [file tail $database], $source."
puts $table "Delay runs from the launch register's clock pin to the D pin of the first synchroniser flop, late derates included."
puts $table "Limits: $max_delay ps per bit and $max_spread ps spread per bus."
puts $table ""
puts $table [format "%-20s %3s  %-60s  %-62s  %10s  %10s" Bus Bit "Launch register" "Capture register" "Delay (ps)" "Spread (ps)"]
foreach row $rows {
    lassign $row bus bit launch capture delay
    puts $table [format "%-20s %3d  %-60s  %-62s  %10.1f  %10.1f" $bus $bit $launch $capture $delay [dict get $spreads $bus]]
}
close $table

puts "gray: corner $corner, [llength $rows] bits of [dict size $spreads] buses, $source"
puts "gray: table in $report_file"
if {[llength $rows] != 56} {
    puts "GRAY FAIL: [llength $rows] of 56 bits measured"
    incr failures
}
if {$failures} {
    puts "GRAY FAIL: $failures misses"
    exit 1
}
puts "GRAY PASS: every bit within $max_delay ps, every bus within $max_spread ps"
