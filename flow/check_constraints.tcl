# Constraint completeness after global placement
# The run stops on a constraint that named nothing when synthesis read the SDC, an
# unconstrained endpoint, a register with no clock or with two, a combinational
# loop or an unclocked generated clock. Scan inputs are left out
# while they have no net, because chains are stitched in a later step, and so are
# the reset ports, which are asynchronous and bounded by set_max_delay instead of
# an input delay.
sta::redirect_string_begin
check_setup -verbose
set findings [sta::redirect_string_end]

set problems {}
set unstitched 0
set scan_enables 0
set section ""
foreach line [split $findings "\n"] {
    if {[regexp {^Warning: (.*)$} $line -> section]} {
        continue
    }
    set name [string trim $line]
    if {$name eq ""} {
        continue
    }
    # The flow's constraints leave scan_en free on a false path (flow.sdc), so the
    # scan enable pins of flops and clock gates are untimed here. Sign-off holds
    # scan_en by case analysis in func and times it in shift.
    if {[string match "*unconstrained endpoints*" $section] && [string match */SE $name]} {
        incr scan_enables
        continue
    }
    if {[string match "*unconstrained endpoints*" $section] && [string match */SI $name]} {
        set pin [get_pins -quiet $name]
        if {[llength $pin] == 1 && [$pin net] eq "NULL"} {
            incr unstitched
            continue
        }
    }
    if {[string match "*missing set_input_delay*" $section] && [string match *_rst_n $name]} {
        continue
    }
    lappend problems "$section: $name"
}

# The timer only warns when a name matches nothing, and the SDC is read from the
# source just once, in the last synthesis step.
set log [open $::env(LOG_DIR)/1_synth.log]
foreach line [split [read $log] "\n"] {
    if {[regexp {STA-\d+\] (port|pin|instance|net|clock|lib cell) '.*' not found|no valid objects specified} $line]} {
        lappend problems "constraints: [string trim $line]"
    }
}
close $log

utl::info FLW 920 "Constraint check: $unstitched unstitched scan inputs and $scan_enables scan enable pins left out."
if {[llength $problems]} {
    foreach problem [lrange $problems 0 19] {
        puts $problem
    }
    utl::error FLW 921 "Constraint check: [llength $problems] findings, see above."
}
