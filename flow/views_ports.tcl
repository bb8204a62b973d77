# Port delays of a plain SDC: port, kind (input or output, max or min), clock,
# the value written and whether it counts from the budget's reference register
# or, for the reset pins, from the clock edge itself. The reference register
# of each clock goes to ::reference_pin.
proc read_port_delays {sdc} {
    set delays {}
    set stream [open $sdc]
    while {[gets $stream line] >= 0} {
        if {[regexp {^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\] -(max|min) .*\[get_ports \{(.+)\}\]$} \
                $line -> direction value clock bound port]} {
            set referenced [regexp {\-reference_pin \[get_pins \{(\S+)\}\]} $line -> reference]
            dict set delays $port ${direction}_$bound [list $clock $value $referenced]
            if {$referenced} {
                set ::reference_pin($clock) $reference
            }
        }
    }
    close $stream
    return $delays
}

# an input that reaches no timing check has no slack, whatever the timer
# reports at its pin
proc port_slack {port bound} {
    set object [get_ports $port]
    if {[get_property $object direction] eq "input" \
            && ![llength [get_fanout -from $object -endpoints_only -flat]]} {
        return ""
    }
    set value [get_property $object slack_$bound]
    return [expr {abs($value) > 1e20 ? "" : $value}]
}

# The same delays counted from the clock port instead of the reference
# register. The timer takes the register's late clock arrival for a maximum
# delay and its early one for a minimum, on inputs and outputs alike.
proc clock_port_offsets {delays} {
    # the arrivals of a pin need the design timed first
    sta::worst_slack -max
    set offsets {}
    foreach {clock reference} [array get ::reference_pin] {
        set late [get_property [get_pins $reference] arrival_max_rise]
        set early [get_property [get_pins $reference] arrival_min_rise]
        dict set offsets $clock input_max $late
        dict set offsets $clock input_min $early
        dict set offsets $clock output_max $late
        dict set offsets $clock output_min $early
        puts [format "views: %s counts from %s, late %.2f ps, early %.2f ps" $clock $reference $late $early]
    }
    return $offsets
}

# Each port's worst setup and hold slack. With delays, the table also gives
# them counted from the clock port, which the wrapper of a model takes.
proc write_port_table {path {delays {}}} {
    set offsets [clock_port_offsets $delays]
    set clocks {}
    foreach clock [all_clocks] {
        lappend clocks [get_full_name [get_property $clock sources]]
    }
    set table [open $path w]
    puts $table [join {port direction clock setup hold max_delay min_delay} \t]
    foreach port [get_ports *] {
        set name [get_full_name $port]
        set direction [get_property $port direction]
        if {[lsearch -exact $clocks $name] >= 0} {
            continue
        }
        set row [list $name $direction]
        set clock ""
        set bounds {}
        foreach bound {max min} {
            set kind ${direction}_$bound
            if {[dict exists $delays $name $kind]} {
                lassign [dict get $delays $name $kind] clock value referenced
                if {!$referenced} {
                    lappend bounds [format %.4f $value]
                    continue
                }
                if {[dict exists $offsets $clock $kind]} {
                    set value [expr {$direction eq "input" ? $value + [dict get $offsets $clock $kind] \
                        : $value - [dict get $offsets $clock $kind]}]
                    lappend bounds [format %.4f $value]
                    continue
                }
            }
            lappend bounds ""
        }
        lappend row $clock [port_slack $name max] [port_slack $name min] {*}$bounds
        puts $table [join $row \t]
    }
    close $table
}
