# Gray write pointers from the lane flops to their core_clk synchronizers

source [file join [file dirname [info script]] timing_corners.tcl]

# The specification allows 150 ps of spread; release 2.0 targets 100 ps
set delay_limit 700.0
set spread_limit 100.0
# A run that stops early leaves no report behind, old or partial
set report_file [file join $report_dir gray_bus.rpt]
file delete $report_file
set report [open $report_file.partial w]
set failures 0

proc pin_named {cell name} {
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin lib_pin_name] eq $name} {
            return $pin
        }
    }
    give_up "[get_full_name $cell] has no pin $name"
}

proc midpoint {times} {
    expr {([lindex $times 0] + [lindex $times 1]) / 2.0}
}

# The one register of the lane clock that feeds a synchronizer's D pin
proc launch_register {data_pin lane_registers} {
    set launches {}
    foreach cell [sta::get_fanin -to $data_pin -flat -startpoints_only -only_cells] {
        if {[dict exists $lane_registers [get_full_name $cell]]} {
            lappend launches $cell
        }
    }
    if {[llength $launches] != 1} {
        give_up "[get_full_name $data_pin] has [llength $launches] launching registers in its lane clock"
    }
    return [lindex $launches 0]
}

# Early and late arrival, in ps from the lane clock's edge at its port, of
# one transition at the synchronizer. Hold is false on these paths, so the
# early one is an unconstrained path.
proc data_arrival {launch_pin data_pin edge scene} {
    set times {}
    foreach side {min max} {
        set ends [find_timing_paths -from $launch_pin -${edge}_to $data_pin -path_delay $side -unconstrained -scenes $scene]
        if {[llength $ends] == 0} {
            give_up "no $side $edge path at $scene from [get_full_name $launch_pin] to [get_full_name $data_pin]"
        }
        lappend times [expr {[[[lindex $ends 0] path] arrival] * 1e12}]
    }
    return $times
}

# Header
puts $report "Gray write pointers into core_clk"
puts $report ""
puts $report "Design: $check_def"
puts $report "Constraints: $mode_sdc"
puts $report "Parasitics: $parasitics"
puts $report "Clocks: $clocks"
puts $report "Corners: slow (SS Liberty), fast (FF Liberty)"
puts $report ""
puts $report "Delay is the late data path from the lane flop's clock pin to the"
puts $report "synchronizer's D pin, with clock latency ignored as the 700 ps crossing"
puts $report "constraint does. Arrival is taken midway between early and late, from the"
puts $report "lane clock's edge at its port, less the core_clk arrival at that bit's"
puts $report "synchronizer flop, for rising and falling data. Spread is the latest"
puts $report "arrival of one bit less the earliest of another."
puts $report ""
puts $report [format "Limits: delay %.0f ps per bit, spread %.0f ps per bus, at both corners" $delay_limit $spread_limit]

set lanes [lsort -dictionary [lmap clock [get_clocks -quiet rx_clk_*] {string range [get_name $clock] 7 end}]]
if {[llength $lanes] != 8} {
    give_up "$mode_sdc defines [llength $lanes] lane clocks, not 8"
}

foreach lane $lanes {
    set lane_clock rx_clk_$lane
    set lane_registers {}
    foreach cell [all_registers -clock $lane_clock -cells] {
        dict set lane_registers [get_full_name $cell] 1
    }

    # Pointer bits and reset state
    set signals {}
    foreach cell [get_cells -quiet u_elastic_buffer_${lane}.u_write_pointer_sync.meta*] {
        if {![regexp {meta\[([0-9]+)\]} [get_full_name $cell] -> bit]} {
            give_up "cannot tell the bit of [get_full_name $cell]"
        }
        lappend signals [list "bit $bit" $cell]
    }
    if {[llength $signals] != 4} {
        give_up "u_elastic_buffer_$lane has [llength $signals] pointer synchronizer flops, not 4"
    }
    set signals [lsort -index 0 $signals]
    set reset_cells [get_cells -quiet u_elastic_buffer_${lane}.u_write_reset_sync.meta*]
    if {[llength $reset_cells] != 1} {
        give_up "u_elastic_buffer_$lane has [llength $reset_cells] reset state synchronizer flops, not 1"
    }
    lappend signals [list "reset" [lindex $reset_cells 0]]

    puts $report ""
    puts $report "Lane $lane ($lane_clock into core_clk)"
    puts $report ""
    puts $report [format "  %-6s %-6s %8s %8s %8s  %s" corner signal delay earliest latest "launch -> synchronizer"]
    set lane_delay 0.0
    set lane_spread 0.0
    set lane_reset 0.0
    foreach scene {slow fast} {
        set earliest {}
        set latest {}
        set worst_delay 0.0
        foreach signal $signals {
            lassign $signal name sync_cell
            set data_pin [pin_named $sync_cell D]
            set capture_pin [pin_named $sync_cell CLK]
            set launch_cell [launch_register $data_pin $lane_registers]
            set launch_pin [pin_named $launch_cell CLK]

            set launch_times [clock_arrival $launch_pin $lane_clock $scene]
            set capture_times [clock_arrival $capture_pin core_clk $scene]
            if {$launch_times eq "" || $capture_times eq ""} {
                give_up "no $scene clock arrival at [get_full_name $launch_pin] or [get_full_name $capture_pin]"
            }

            set delay ""
            set first ""
            set last ""
            foreach edge {rise fall} {
                set times [data_arrival $launch_pin $data_pin $edge $scene]
                set edge_delay [expr {[lindex $times 1] - [lindex $launch_times 1]}]
                if {$delay eq "" || $edge_delay > $delay} {
                    set delay $edge_delay
                }
                set relative [expr {[midpoint $times] - [midpoint $capture_times]}]
                if {$first eq "" || $relative < $first} {
                    set first $relative
                }
                if {$last eq "" || $relative > $last} {
                    set last $relative
                }
            }
            puts $report [format "  %-6s %-6s %8.1f %8.1f %8.1f  %s -> %s" $scene $name $delay $first $last \
                [get_full_name $launch_cell] [get_full_name $sync_cell]]
            if {$name eq "reset"} {
                set lane_reset [expr {max($lane_reset, $delay)}]
            } else {
                set worst_delay [expr {max($worst_delay, $delay)}]
                lappend earliest $first
                lappend latest $last
            }
        }

        set spread 0.0
        foreach i {0 1 2 3} {
            foreach j {0 1 2 3} {
                if {$i != $j} {
                    set spread [expr {max($spread, [lindex $latest $i] - [lindex $earliest $j])}]
                }
            }
        }
        set lane_delay [expr {max($lane_delay, $worst_delay)}]
        set lane_spread [expr {max($lane_spread, $spread)}]
        set verdict ok
        if {$worst_delay > $delay_limit || $spread > $spread_limit} {
            set verdict FAIL
        }
        puts $report [format "  %-6s pointer: worst delay %.1f ps, spread %.1f ps: %s" $scene $worst_delay $spread $verdict]
    }

    set verdict "ok  "
    if {$lane_delay > $delay_limit || $lane_spread > $spread_limit || $lane_reset > $delay_limit} {
        set verdict FAIL
        incr failures
    }
    set summary [format "%s lane %s: pointer delay %.1f ps (limit %.0f), spread %.1f ps (limit %.0f), reset state %.1f ps (limit %.0f)" \
        $verdict $lane $lane_delay $delay_limit $lane_spread $spread_limit $lane_reset $delay_limit]
    puts $summary
    puts $report ""
    puts $report [string trim $summary]
}

puts $report ""
if {$failures} {
    puts $report "$failures of [llength $lanes] lanes miss a limit"
} else {
    puts $report "Every lane meets its limits"
}
close $report
file rename -force $report_file.partial $report_file
puts "gray bus report: $report_file"
if {$failures} {
    puts "gray bus report: $failures lanes over their limits"
    exit 1
}
