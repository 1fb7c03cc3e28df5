# Insertion delay and skew of core_clk and the lane clocks

source [file join [file dirname [info script]] timing_corners.tcl]

if {$clocks ne "propagated"} {
    give_up "the clock report needs propagated clocks, not $clocks"
}

set insertion_limit 350.0
set skew_limit 80.0
set failures 0

proc judge {figure limit text} {
    if {$figure > $limit} {
        puts [format "FAIL %s, limit %.0f ps" $text $limit]
        incr ::failures
    } else {
        puts [format "ok   %s, limit %.0f ps" $text $limit]
    }
}

set lane_clocks [lsort -dictionary [lmap clock [get_clocks -quiet rx_clk_*] {get_name $clock}]]
if {[llength $lane_clocks] != 8 || [get_clocks -quiet core_clk] eq ""} {
    give_up "$mode_sdc defines [llength $lane_clocks] lane clocks and core_clk [llength [get_clocks -quiet core_clk]] times"
}

# Sinks
# Every register clock pin of the clock counts, SRAM clock pins included,
# since each SRAM registers its inputs on that edge. The clock muxes and the
# clock gates in front of the SRAMs are part of the tree, so their own
# clock pins are not sinks, and a gate's output counts through its SRAM.
foreach clock [concat core_clk $lane_clocks] {
    set flops 0
    set srams 0
    set sinks {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        set cell [get_property [$pin instance] ref_name]
        if {[get_property [$pin instance] is_clock_gate]} {
            continue
        }
        if {$cell eq $sram_master} {
            incr srams
        } else {
            incr flops
        }
        lappend sinks $pin
    }
    if {$flops == 0} {
        give_up "$clock reaches no register"
    }

    # Insertion and skew take the late arrivals, as the setup checks see the
    # tree. The mean is taken midway between early and late, as sign-off
    # takes it for the port budgets.
    foreach scene {slow fast} {
        set total 0.0
        set latest ""
        set earliest ""
        foreach pin $sinks {
            set times [clock_arrival $pin $clock $scene]
            if {$times eq ""} {
                give_up "$clock has no $scene arrival at [get_full_name $pin]"
            }
            lassign $times early late
            set total [expr {$total + ($early + $late) / 2.0}]
            if {$latest eq "" || $late > $latest} {
                set latest $late
                set latest_pin [get_full_name $pin]
            }
            if {$earliest eq "" || $late < $earliest} {
                set earliest $late
                set earliest_pin [get_full_name $pin]
            }
        }
        set mean [expr {$total / [llength $sinks]}]
        set label [format "%-9s %s" $clock $scene]
        judge $latest $insertion_limit [format "%s insertion %.1f ps, mean %.1f ps, %d flops and %d SRAMs" $label $latest $mean $flops $srams]
        judge [expr {$latest - $earliest}] $skew_limit [format "%s skew %.1f ps, latest %s, earliest %s" $label [expr {$latest - $earliest}] $latest_pin $earliest_pin]
    }
}

if {$failures} {
    puts "clock report: $failures figures over their limits"
    exit 1
}
puts "clock report: every figure within its limit"
