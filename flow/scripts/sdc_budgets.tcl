# Reads a level's SDC in tclsh with the timer's commands replaced by recorders, and prints what the views are
# judged against, one item a line. A command that is neither recorded nor listed as ignored stops the read.
if {[llength $argv] != 1} {
    puts stderr "usage: SIGNOFF_MODE=MODE tclsh sdc_budgets.tcl SDC"
    exit 2
}

proc objects {kind patterns} {
    set found {}
    foreach pattern $patterns {
        lappend found [list $kind $pattern]
    }
    return $found
}

proc get_ports {args} { objects port [lindex $args end] }
proc get_clocks {args} { objects clock [lindex $args end] }
proc get_pins {args} { objects pin [lindex $args end] }
proc all_clocks {} { objects clock * }
proc all_inputs {} { objects port * }
proc all_outputs {} { objects port * }

# the reference pin only moves the delay's origin to the mean clock arrival, which check_views.py counts in
proc at_mean_arrival {clock} { list -clock $clock }

proc options {arguments valued} {
    set found [dict create]
    set positional {}
    for {set index 0} {$index < [llength $arguments]} {incr index} {
        set word [lindex $arguments $index]
        if {[string match -* $word] && ![string is double -strict $word]} {
            if {$word in $valued} {
                incr index
                dict set found $word [lindex $arguments $index]
            } else {
                dict set found $word 1
            }
        } else {
            lappend positional $word
        }
    }
    dict set found positional $positional
    return $found
}

proc ports_of {items} {
    set names {}
    foreach item $items {
        if {[lindex $item 0] eq "port"} {
            lappend names [lindex $item 1]
        }
    }
    return $names
}

proc side {found} {
    if {[dict exists $found -max] && ![dict exists $found -min]} {
        return max
    }
    if {[dict exists $found -min] && ![dict exists $found -max]} {
        return min
    }
    return both
}

# clocks
proc create_clock {args} {
    set found [options $args {-name -period -waveform}]
    set sources [ports_of [lindex [dict get $found positional] 0]]
    puts "clock [dict get $found -name] [dict get $found -period] [join $sources ,]"
}

proc set_clock_uncertainty {args} {
    set found [options $args {}]
    lassign [dict get $found positional] value clocks
    foreach check {setup hold} {
        if {[dict exists $found -$check] || (![dict exists $found -setup] && ![dict exists $found -hold])} {
            foreach clock $clocks {
                puts "uncertainty $check $value [lindex $clock 1]"
            }
        }
    }
}

# port delays
proc port_delay {direction arguments} {
    set found [options $arguments {-clock -reference_pin -clock_fall}]
    lassign [dict get $found positional] value ports
    set mode [expr {[dict exists $found -add_delay] ? "add" : "replace"}]
    foreach port [ports_of $ports] {
        puts "$direction $port [dict get $found -clock] [side $found] $value $mode"
    }
}

proc set_input_delay {args} { port_delay input $args }
proc set_output_delay {args} { port_delay output $args }

proc set_load {args} {
    set found [options $args {}]
    lassign [dict get $found positional] value ports
    foreach port [ports_of $ports] {
        puts "load $port $value"
    }
}

# modes and exceptions
proc set_case_analysis {value objects} {
    foreach port [ports_of $objects] {
        puts "case $port $value"
    }
}

proc set_max_delay {args} {
    set found [options $args {-from -to -through}]
    if {[dict exists $found -from]} {
        foreach port [ports_of [dict get $found -from]] {
            puts "max_delay $port [lindex [dict get $found positional] 0]"
        }
    }
}

foreach command {set_false_path set_clock_groups set_timing_derate set_driving_cell set_propagated_clock} {
    proc $command {args} {}
}

# the SDC's one source is the sign-off command's helper, which at_mean_arrival above stands in for
rename source tcl_source
proc source {path} {
    if {![string match /opt/signoff/* $path]} {
        error "sdc_budgets.tcl: the SDC sources $path, which this reader does not follow"
    }
}

if {[catch {tcl_source [lindex $argv 0]} message]} {
    puts stderr "sdc_budgets.tcl: [lindex $argv 0]: $message"
    exit 1
}
puts "end"
