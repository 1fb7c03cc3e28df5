# Insertion delay and skew of core_clk and the lane clocks

source [file join [file dirname [info script]] timing_corners.tcl]

if {$clocks ne "propagated"} {
    give_up "the clock report needs propagated clocks, not $clocks"
}

# The specification's limits hold for every clock. Release 2.0 targets a
# shorter and tighter core_clk tree.
set insertion_limit 350.0
set skew_limit 80.0
set core_insertion_limit 320.0
set core_skew_limit 50.0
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

# Gate in front of a clock pin
# The clock path is walked back through buffers and inverters. The first
# integrated clock gate met names the branch, and a register whose path meets
# none is on a free branch.
proc clock_gate_of {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            return [$inst getName]
        }
        if {![regexp {^(BUF|INV|CKINV|HB)} $master]} {
            return ""
        }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

# Port registers
# The first core_clk register behind each pass-through input and the last one
# in front of each pass-through or ODU output. Sign-off counts the port
# budgets from the mean arrival, so these must sit close to it.
proc is_register {inst} {
    return [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]
}
proc is_repeater {inst} {
    return [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]
}
set port_registers {}
foreach bterm [$block getBTerms] {
    set port [$bterm getName]
    if {[regexp {^pt_in} $port]} {
        set nets [list [$bterm getNet]]
        while {$nets ne ""} {
            set next {}
            foreach net $nets {
                foreach iterm [$net getITerms] {
                    if {[$iterm getIoType] ne "INPUT"} {
                        continue
                    }
                    set inst [$iterm getInst]
                    if {[is_register $inst]} {
                        lappend port_registers [$inst getName]
                    } elseif {[is_repeater $inst]} {
                        lappend next [[$inst findITerm Y] getNet]
                    }
                }
            }
            set nets $next
        }
    } elseif {[regexp {^(pt_out|odu_)} $port]} {
        set net [$bterm getNet]
        while {$net ne "NULL"} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} {
                break
            }
            set inst [$driver getInst]
            if {[is_register $inst]} {
                lappend port_registers [$inst getName]
                break
            } elseif {[is_repeater $inst]} {
                set net [[$inst findITerm A] getNet]
            } else {
                break
            }
        }
    }
}
set port_registers [lsort -unique $port_registers]
set port_register_count 660
if {[llength $port_registers] != $port_register_count} {
    give_up "found [llength $port_registers] port registers, expected $port_register_count"
}
set port_offset_limit 47.0
set port_register_names [dict create]
foreach name $port_registers {
    dict set port_register_names $name 1
}

# Sinks
# Every register clock pin of the clock counts, SRAM clock pins included,
# since each SRAM registers its inputs on that edge. The clock muxes and the
# clock gates are part of the tree, so their own clock pins are not sinks,
# and a gate's output counts through its registers or its SRAM.
foreach clock [concat core_clk $lane_clocks] {
    set flops 0
    set srams 0
    set sinks {}
    set gated {}
    set free {}
    set gates {}
    set ports {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        set inst [$pin instance]
        set cell [get_property $inst ref_name]
        if {[get_property $inst is_clock_gate]} {
            continue
        }
        set name [[sta::sta_to_db_inst $inst] getName]
        if {$cell eq $sram_master} {
            incr srams
        } else {
            incr flops
            set gate [clock_gate_of [sta::sta_to_db_pin $pin]]
            if {$gate eq ""} {
                lappend free $pin
            } else {
                lappend gated $pin
                dict set gates $gate 1
            }
            if {[dict exists $port_register_names $name]} {
                lappend ports $pin
            }
        }
        lappend sinks $pin
    }
    if {$flops == 0} {
        give_up "$clock reaches no register"
    }
    if {$clock eq "core_clk" && [llength $ports] != $port_register_count} {
        give_up "core_clk reaches [llength $ports] of the $port_register_count port registers"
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
            set arrival([get_full_name $pin]) [expr {($early + $late) / 2.0}]
            set late_arrival([get_full_name $pin]) $late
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
        if {$clock eq "core_clk"} {
            set limits [list $core_insertion_limit $core_skew_limit]
        } else {
            set limits [list $insertion_limit $skew_limit]
        }
        judge $latest [lindex $limits 0] [format "%s insertion %.1f ps, mean %.1f ps, %d flops and %d SRAMs" $label $latest $mean $flops $srams]
        judge [expr {$latest - $earliest}] [lindex $limits 1] [format "%s skew %.1f ps, latest %s, earliest %s" $label [expr {$latest - $earliest}] $latest_pin $earliest_pin]

        # Gated and free branches apart
        foreach kind {gated free} {
            set group [set $kind]
            if {$group eq ""} {
                puts [format "info %s %s sinks: none" $label $kind]
                continue
            }
            set values [lmap pin $group {set late_arrival([get_full_name $pin])}]
            set group_mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
            puts [format "info %s %s sinks: %d, late arrival %.1f to %.1f ps, late mean %.1f ps%s" $label $kind \
                [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $group_mean \
                [expr {$kind eq "gated" ? [format ", behind %d gates" [dict size $gates]] : ""}]]
        }

        # Port registers against the mean
        if {$ports ne ""} {
            set worst 0.0
            foreach pin $ports {
                set offset [expr {$arrival([get_full_name $pin]) - $mean}]
                if {abs($offset) >= abs($worst)} {
                    set worst $offset
                    set worst_pin [get_full_name $pin]
                }
            }
            judge [expr {abs($worst)}] $port_offset_limit [format "%s port registers at most %.1f ps from the mean (%+.1f ps at %s), %d registers" \
                $label [expr {abs($worst)}] $worst $worst_pin [llength $ports]]
        }
    }
}

if {$failures} {
    puts "clock report: $failures figures over their limits"
    exit 1
}
puts "clock report: every figure within its limit"
