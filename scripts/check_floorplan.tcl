# Placed design against the floorplan and scan targets

source [file join [file dirname [info script]] .. flow settings.tcl]
set check_def [setting_from_environment CHECK_DEF $placed_def]
set check_chains [setting_from_environment CHECK_CHAINS $scan_chain_file]

set failures 0
proc fail {text} {
    puts "FAIL $text"
    incr ::failures
}
proc pass {text} {
    puts "ok   $text"
}

foreach file [list $check_def $check_chains] {
    if {![file readable $file]} {
        puts "FAIL cannot read $file"
        exit 1
    }
}

read_views
read_def $check_def
read_constraints

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
    return [expr {double($value) / $::dbu}]
}
set core [$block getCoreArea]
set core_left [um [$core xMin]]
set core_right [um [$core xMax]]
set core_bottom [um [$core yMin]]
set core_top [um [$core yMax]]
set core_width [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]
set die [$block getDieArea]

# Utilization and shape, against the product's thresholds
lassign $rule_utilization utilization_min utilization_max
lassign $rule_aspect aspect_target aspect_tolerance
lassign $rule_channel channel_min channel_max
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100.0 * $used / ($core_width * $core_height)}]
if {$utilization < $utilization_min || $utilization > $utilization_max} {
    fail [format "%s: utilization %.1f%%, outside %.1f to %.1f%%" $product $utilization $utilization_min $utilization_max]
} else {
    pass [format "%s: utilization %.1f%%, within %.1f to %.1f%%" $product $utilization $utilization_min $utilization_max]
}
set aspect [expr {$core_height / $core_width}]
if {abs($aspect - $aspect_target) > $aspect_tolerance} {
    fail [format "core %.1f x %.1f um: height over width %.3f, outside %.3f +- %.3f" \
        $core_width $core_height $aspect $aspect_target $aspect_tolerance]
} else {
    pass [format "core %.1f x %.1f um: height over width %.3f" $core_width $core_height $aspect]
}

# SRAMs by lane
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} {
        if {[regexp {lane[^0-9]*([0-9]+)} [$inst getName] -> lane]} {
            lappend srams [list $lane $inst]
        } else {
            fail "SRAM [$inst getName] has no lane number"
        }
    }
}
set srams [lsort -integer -index 0 $srams]
if {[llength $srams] != 8} {
    fail "[llength $srams] SRAMs, expected 8"
}

# Keep-outs around every SRAM
set halo_min_x 1.0
set halo_min_y 0.5
foreach entry $srams {
    lassign $entry lane inst
    set box [$inst getBBox]
    set covered 0
    foreach blockage [$block getBlockages] {
        set area [$blockage getBBox]
        if {[$blockage isSoft] || [$blockage getMaxDensity] > 0} {
            continue
        }
        if {[$area xMin] <= [$box xMin] - $halo_min_x * $dbu && [$area xMax] >= [$box xMax] + $halo_min_x * $dbu
                && [$area yMin] <= [$box yMin] - $halo_min_y * $dbu && [$area yMax] >= [$box yMax] + $halo_min_y * $dbu} {
            set covered 1
        }
    }
    set rows_inside 0
    foreach row [$block getRows] {
        set area [$row getBBox]
        if {[$area xMax] > [$box xMin] - $halo_min_x * $dbu && [$area xMin] < [$box xMax] + $halo_min_x * $dbu
                && [$area yMax] > [$box yMin] - $halo_min_y * $dbu && [$area yMin] < [$box yMax] + $halo_min_y * $dbu} {
            incr rows_inside
        }
    }
    if {!$covered} {
        fail "SRAM of lane $lane has no hard keep-out of $halo_min_x x $halo_min_y um"
    } elseif {$rows_inside} {
        fail "SRAM of lane $lane has $rows_inside rows inside its halo"
    } else {
        pass "SRAM of lane $lane keep-out"
    }
}

# SRAM pairs: mirrored one west, upright one east, pins facing the channel
for {set pair 0} {$pair < [llength $srams] / 2} {incr pair} {
    set west [lindex $srams [expr {2 * $pair}] 1]
    set east [lindex $srams [expr {2 * $pair + 1}] 1]
    set west_box [$west getBBox]
    set east_box [$east getBBox]
    set channel [expr {[um [$east_box xMin]] - [um [$west_box xMax]]}]
    set west_pin [um [[[$west findITerm clk] getBBox] xMin]]
    set east_pin [um [[[$east findITerm clk] getBBox] xMax]]
    if {[$west getOrient] ne "MY" || [$east getOrient] ne "R0"} {
        fail "pair $pair oriented [$west getOrient] and [$east getOrient], expected MY and R0"
    } elseif {$west_pin < [um [$west_box xMax]] - 1.0 || $east_pin > [um [$east_box xMin]] + 1.0} {
        fail "pair $pair pins do not face the channel"
    } elseif {$channel < $channel_min || $channel > $channel_max} {
        fail [format "pair %d channel %.2f um" $pair $channel]
    } elseif {[$west_box yMin] != [$east_box yMin]} {
        fail "pair $pair not in one row"
    } else {
        pass [format "pair %d MY and R0 around a %.2f um channel" $pair $channel]
    }
}
set sram_bottom [um [[[lindex $srams 0 1] getBBox] yMin]]
set sram_top [um [[[lindex $srams 0 1] getBBox] yMax]]
if {($sram_bottom + $sram_top) / 2 >= $core_bottom + $core_height / 2} {
    fail "SRAM row is not south of the centre"
}

# Pins by edge
proc pin_box {port} {
    set bterm [$::block findBTerm $port]
    if {$bterm eq "NULL"} {
        return {}
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] \
                [[$box getTechLayer] getName]]
        }
    }
    return {}
}
lassign [split $signal_layers -] low_layer high_layer
set low_level [[$tech findLayer $low_layer] getRoutingLevel]
set high_level [[$tech findLayer $high_layer] getRoutingLevel]
set die_left [um [$die xMin]]
set die_right [um [$die xMax]]
set die_bottom [um [$die yMin]]
set die_top [um [$die yMax]]

proc check_pins {patterns edge from to} {
    set misses {}
    set count 0
    foreach port [get_ports $patterns] {
        set name [get_full_name $port]
        set box [pin_box $name]
        incr count
        if {$box eq {}} {
            lappend misses "$name unplaced"
            continue
        }
        lassign $box x1 y1 x2 y2 layer
        set level [[$::tech findLayer $layer] getRoutingLevel]
        set x [expr {($x1 + $x2) / 2}]
        set y [expr {($y1 + $y2) / 2}]
        switch $edge {
            bottom {set on_edge [expr {abs($y1 - $::die_bottom) < 0.01}]; set along $x}
            top {set on_edge [expr {abs($y2 - $::die_top) < 0.01}]; set along $x}
            left {set on_edge [expr {abs($x1 - $::die_left) < 0.01}]; set along $y}
            right {set on_edge [expr {abs($x2 - $::die_right) < 0.01}]; set along $y}
        }
        if {!$on_edge || $along < $from || $along > $to} {
            lappend misses [format "%s at %.2f %.2f" $name $x $y]
        } elseif {$level < $::low_level || $level > $::high_level} {
            lappend misses "$name on $layer"
        }
    }
    set label [format "%s on the %s edge, %.1f to %.1f um" [join $patterns] $edge $from $to]
    if {$count == 0} {
        fail "$label: no such ports"
    } elseif {[llength $misses]} {
        fail "$label: [llength $misses] misplaced, first [lindex $misses 0]"
    } else {
        pass "$label: $count pins"
    }
}

set tile_width [expr {$core_width / 8}]
for {set lane 0} {$lane < 8} {incr lane} {
    set tile_left [expr {$core_left + $lane * $tile_width}]
    check_pins [list rx_clk_$lane rx_rst_n_$lane rx_data_$lane*] bottom $tile_left [expr {$tile_left + $tile_width}]
}
set middle [expr {$core_left + $core_width / 2}]
check_pins {odu_* scan_* test_mode} top [expr {$core_left + 0.2 * $core_width}] [expr {$core_left + 0.8 * $core_width}]
check_pins {core_clk core_rst_n} top [expr {$middle - 2.0}] [expr {$middle + 2.0}]
check_pins {pt_in*} left $sram_bottom $sram_top
check_pins {pt_out*} right $sram_bottom $sram_top
check_pins {h* irq} right $sram_top $core_top

set unlevel {}
set bus_low $die_top
set bus_high $die_bottom
foreach port [get_ports pt_in*] {
    set name [get_full_name $port]
    set out_name [string map {pt_in pt_out} $name]
    set in_box [pin_box $name]
    set out_box [pin_box $out_name]
    if {$in_box eq {} || $out_box eq {} || abs([lindex $in_box 1] - [lindex $out_box 1]) > 0.001} {
        lappend unlevel $out_name
    }
    if {$in_box ne {}} {
        set bus_low [expr {min($bus_low, [lindex $in_box 1])}]
        set bus_high [expr {max($bus_high, [lindex $in_box 3])}]
    }
}
if {[llength $unlevel]} {
    fail "[llength $unlevel] pt_out pins not level with pt_in, first [lindex $unlevel 0]"
} elseif {abs(($bus_low + $bus_high) / 2 - ($sram_bottom + $sram_top) / 2) > 1.0} {
    fail [format "pass-through pins centred at %.2f um, SRAM row at %.2f um" \
        [expr {($bus_low + $bus_high) / 2}] [expr {($sram_bottom + $sram_top) / 2}]]
} else {
    pass "pt_out level with pt_in, centred on the SRAM row"
}

# Pins on whole tracks
# A pin on the north or south edge stands on a vertical track of its layer, one
# on the east or west edge on a horizontal track, and no two pins share a track
# of one layer on one edge.
proc track_positions {layer direction} {
    set grid [$::block findTrackGrid [$::tech findLayer $layer]]
    if {$grid eq "NULL"} {
        return {}
    }
    set positions {}
    foreach position [expr {$direction eq "x" ? [$grid getGridX] : [$grid getGridY]}] {
        dict set positions $position 1
    }
    return $positions
}
set off_track {}
set shared_track {}
array set tracks_of {}
array set track_taken {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set box [pin_box $name]
    if {$box eq {}} {
        continue
    }
    lassign $box x1 y1 x2 y2 layer
    if {abs($y1 - $die_bottom) < 0.01 || abs($y2 - $die_top) < 0.01} {
        set direction x
        set centre [expr {round(($x1 + $x2) / 2 * $dbu)}]
        set edge [expr {abs($y1 - $die_bottom) < 0.01 ? "south" : "north"}]
    } else {
        set direction y
        set centre [expr {round(($y1 + $y2) / 2 * $dbu)}]
        set edge [expr {abs($x1 - $die_left) < 0.01 ? "west" : "east"}]
    }
    if {![info exists tracks_of($layer,$direction)]} {
        set tracks_of($layer,$direction) [track_positions $layer $direction]
    }
    if {![dict exists $tracks_of($layer,$direction) $centre]} {
        lappend off_track [format "%s on %s at %.3f um" $name $layer [expr {$centre / double($dbu)}]]
    }
    if {[info exists track_taken($edge,$layer,$centre)]} {
        lappend shared_track "$name and $track_taken($edge,$layer,$centre)"
    }
    set track_taken($edge,$layer,$centre) $name
}
if {[llength $off_track]} {
    fail "[llength $off_track] pins off the tracks of their layer, first [lindex $off_track 0]"
} elseif {[llength $shared_track]} {
    fail "[llength $shared_track] pins share a track, first [lindex $shared_track 0]"
} else {
    pass "every signal pin on a whole track of its layer, none sharing one"
}

# Routing layers
if {$signal_layers ne "M2-M7" || $supply_top_layer ne "M9"} {
    fail "flow settings route signals on $signal_layers and supply up to $supply_top_layer"
} else {
    pass "flow settings: signals $signal_layers, supply up to $supply_top_layer"
}
set supply_high [[$tech findLayer $supply_top_layer] getRoutingLevel]
set high_wires 0
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        foreach swire [$net getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire isVia]} {
                    continue
                }
                set layer [$wire getTechLayer]
                if {[$layer getRoutingLevel] > $supply_high} {
                    incr high_wires
                }
            }
        }
    }
}
if {$high_wires} {
    fail "$high_wires supply shapes above $supply_top_layer"
} else {
    pass "supply shapes at or below $supply_top_layer"
}

# Rail ends
# Every end of a row's VDD and VSS rails has a stack of its net (a V1 cut on
# that rail, from the grid) within half the strap pitch, inside the row.
set half_pitch [expr {$strap_pitch / 2}]
array set rail_cuts {}
foreach supply {VDD VSS} {
    foreach swire [[$block findNet $supply] getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia]} {
                continue
            }
            set via [$sbox getBlockVia]
            if {$via eq "NULL"} {
                set via [$sbox getTechVia]
            }
            if {[[$via getBottomLayer] getName] ne "M1"} {
                continue
            }
            lassign [$sbox getViaXY] x y
            lappend rail_cuts($supply,$y) $x
        }
    }
}
foreach key [array names rail_cuts] {
    set rail_cuts($key) [lsort -integer -unique $rail_cuts($key)]
}
set far_ends {}
set rail_ends 0
foreach row [$block getRows] {
    set box [$row getBBox]
    foreach y [list [$box yMin] [$box yMax]] {
        foreach supply {VDD VSS} {
            if {![info exists rail_cuts($supply,$y)]} {
                continue
            }
            set inside [lmap x $rail_cuts($supply,$y) {
                if {$x < [$box xMin] || $x > [$box xMax]} {continue}
                set x
            }]
            foreach end [list [$box xMin] [$box xMax]] {
                incr rail_ends
                set nearest [expr {[llength $inside] ? [tcl::mathfunc::min {*}[lmap x $inside {expr {abs($x - $end)}}]] : "none"}]
                if {$nearest eq "none" || [um $nearest] > $half_pitch} {
                    lappend far_ends [format "%s rail at y %.2f, end x %.3f: %s" $supply [um $y] [um $end] \
                        [expr {$nearest eq "none" ? "no stack" : [format "nearest stack %.2f um" [um $nearest]]}]]
                }
            }
        }
    }
}
if {$rail_ends == 0} {
    fail "no rail with a stack of VDD or VSS found"
} elseif {[llength $far_ends]} {
    fail "[llength $far_ends] of $rail_ends rail ends have no stack within $half_pitch um, first [lindex $far_ends 0]"
} else {
    pass "every rail end ($rail_ends) has a stack of its net within $half_pitch um"
}

# Scan chains
set chain_length_limit 700
set synchronizer_first_stage {(^|[./])meta(\\?\[[0-9]+\\?\])?(\$|$)}
proc through_buffers {net} {
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            return $net
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return $net
}

# The chain list names flops as the netlist does, and the database escapes their
# brackets, so names are matched through the timer's own map and never rewritten.
array set domain_of {}
array set flop_named {}
foreach clock [all_clocks] {
    foreach cell [all_registers -clock [get_name $clock] -cells -edge_triggered] {
        set name [get_full_name $cell]
        lappend domain_of($name) [get_name $clock]
        set flop_named($name) [sta::sta_to_db_inst $cell]
    }
}

set chain_file [open $check_chains]
gets $chain_file header
array set chain_members {}
array set times_listed {}
array set listed_inst {}
set listed 0
while {[gets $chain_file line] >= 0} {
    lassign [split $line \t] chain domain position name leaf scan_in scan_out
    lappend chain_members($chain) [list $position $name $domain $scan_in $scan_out]
    incr times_listed($name)
    incr listed
    if {[info exists flop_named($name)]} {
        set listed_inst([$flop_named($name) getName]) 1
    }
}
close $chain_file

set chain_faults {}
foreach chain [lsort -integer [array names chain_members]] {
    set members [lsort -integer -index 0 $chain_members($chain)]
    set domains {}
    set previous [through_buffers [[$block findBTerm [lindex $members 0 3]] getNet]]
    foreach member $members {
        lassign $member position name domain
        set inst [expr {[info exists flop_named($name)] ? $flop_named($name) : "NULL"}]
        if {$inst eq "NULL" || [$inst findITerm SI] eq "NULL"} {
            lappend chain_faults "chain $chain: $name is no scan flop"
            break
        }
        if {[through_buffers [[$inst findITerm SI] getNet]] ne $previous} {
            lappend chain_faults "chain $chain breaks before $name"
            break
        }
        foreach clock [expr {[info exists domain_of($name)] ? $domain_of($name) : {}}] {
            if {$clock ne "scan_clk" && $clock ni $domains} {
                lappend domains $clock
            }
        }
        set previous [[$inst findITerm QN] getNet]
    }
    set out_net [through_buffers [[$block findBTerm [lindex $members 0 4]] getNet]]
    if {$out_net ne $previous} {
        lappend chain_faults "chain $chain does not reach [lindex $members 0 4]"
    }
    if {[llength $domains] != 1} {
        lappend chain_faults "chain $chain spans clocks [join $domains {, }]"
    }
    if {[llength $members] > $chain_length_limit} {
        lappend chain_faults "chain $chain has [llength $members] flops"
    }
    if {[regexp $synchronizer_first_stage [lindex $members end 1]]} {
        lappend chain_faults "chain $chain ends on synchronizer stage [lindex $members end 1]"
    }
}

set scan_flops 0
set unlisted {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SI] ne "NULL"} {
        incr scan_flops
        if {![info exists listed_inst([$inst getName])]} {
            lappend unlisted [$inst getName]
        }
    }
}
foreach name [array names times_listed] {
    if {$times_listed($name) > 1} {
        lappend chain_faults "$name listed $times_listed($name) times"
    }
}
if {[llength $unlisted]} {
    lappend chain_faults "[llength $unlisted] scan flops in no chain, first [lindex $unlisted 0]"
}
if {[array size chain_members] != 32} {
    fail "[array size chain_members] scan chains, expected 32"
}
if {$listed != $scan_flops} {
    fail "$listed flops in the chain list, $scan_flops scan flops in the design"
}
foreach fault $chain_faults {
    fail $fault
}
if {[array size chain_members] == 32 && $listed == $scan_flops && ![llength $chain_faults]} {
    pass "32 chains, $listed flops, one clock each, none over $chain_length_limit, none ending on a synchronizer"
}

# Flops out of the chains
# Two kinds may stay out. Spare flops (spare_<unit>_<n>) are plain flops with clock
# and data tied low until a metal change uses them, so they have no scan input. The
# first two stages of each reset synchronizer have an asynchronous clear, which no
# scan flop of the kit has.
set spare_pattern {^spare_[a-z0-9_]+_[0-9]+$}
set spare_flops 0
set reset_stages 0
set out_of_chain {}
set spare_faults {}
foreach cell [all_registers -cells -edge_triggered] {
    set inst [sta::sta_to_db_inst $cell]
    set master [$inst getMaster]
    set name [$inst getName]
    if {[$master isBlock] || [info exists listed_inst($name)]} {
        continue
    }
    if {[regexp $spare_pattern $name]} {
        if {[$inst findITerm SI] ne "NULL"} {
            lappend spare_faults "spare flop $name is a scan flop"
        } else {
            incr spare_flops
        }
    } elseif {[$inst findITerm SI] ne "NULL"} {
        continue
    } elseif {[string match DFFASR* [$master getName]]} {
        incr reset_stages
    } else {
        lappend out_of_chain $name
    }
}
if {[llength $out_of_chain]} {
    lappend spare_faults "[llength $out_of_chain] flops in no chain and neither spare nor reset stage,\
        first [lindex $out_of_chain 0]"
}
if {$spare_flops == 0} {
    lappend spare_faults "no spare flop named spare_<unit>_<n>"
}
foreach fault $spare_faults {
    fail $fault
}
if {![llength $spare_faults]} {
    pass "out of the chains: $spare_flops spare flops (spare_*) and $reset_stages reset synchronizer stages\
        (asynchronous clear)"
}

# Spare cells, and how many a metal change has taken
# A spare is free while every input sits on a tie cell's net.
array set spare_kinds {}
set spares_in_use 0
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} {
        continue
    }
    set master_name [[$inst getMaster] getName]
    incr spare_kinds([regsub {_ASAP7_75t_.*} $master_name {}])
    if {[string match TIE* $master_name]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set tied 0
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            foreach other [$net getITerms] {
                if {[$other isOutputSignal] && [string match TIE* [[[$other getInst] getMaster] getName]]} {
                    set tied 1
                }
            }
        }
        if {!$tied} {
            incr spares_in_use
            break
        }
    }
}
set kinds [join [lmap kind [lsort [array names spare_kinds]] {list $spare_kinds($kind) $kind}] ", "]
pass "spare cells: $kinds; $spares_in_use in use"

if {$failures} {
    puts "check_floorplan: $failures failed"
    exit 1
}
puts "check_floorplan: all passed"
exit 0
