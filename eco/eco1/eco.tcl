# Metal-only change eco1 on the routed base: spare cells take the patch plan

set repo_dir [file normalize [file join [file dirname [info script]] ../..]]
source [file join $repo_dir flow settings.tcl]
source [file join $repo_dir flow corners.tcl]
set_thread_count $thread_count

read_corner_libraries
read_db $::env(BASE_DB)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
    read_spef -corner $corner $::env(BASE_SPEF)
}

set block [ord::get_db_block]
set report [open $phys_dir/eco1_report.txt w]
proc report_line {text} {
    puts $text
    puts $::report $text
}

# Patch plan
set plan {}
set plan_file [open $::env(ECO_PLAN)]
foreach line [split [read $plan_file] \n] {
    if {$line eq "" || [string match #* $line]} {
        continue
    }
    lassign [split $line \t] kind region net inputs loads
    set choices [expr {$inputs eq "-" ? {{}} : [lmap choice [split $inputs |] {split $choice " "}]}]
    lappend plan [dict create kind $kind region $region net $net \
        inputs [lindex $choices 0] choices $choices \
        loads [expr {$loads eq "-" ? {} : [split $loads " "]}]]
}
close $plan_file

# Free spares by unit
# A spare is free while every input still sits on its group's tie net.
set region_units {
    decode {^spare_(scheduler|lane_path_[0-7])_[0-9]+$}
    id {^spare_ahb_regs_[0-9]+$}
}
set free_spares {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_(.+)_[0-9]+$} [$inst getName]]} {
        continue
    }
    set free 1
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && ([$iterm getNet] eq "NULL" || ![string match spare_*_low* [[$iterm getNet] getName]])} {
            set free 0
        }
    }
    if {$free} {
        lappend free_spares $inst
    }
}
report_line "free spare cells before the change: [llength $free_spares]"

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        error "the plan names net $name, which the base does not have"
    }
    return $net
}

proc find_pin {load} {
    regexp {^(.*)/([^/]+)$} $load -> inst_name pin_name
    set inst [$::block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "the plan names cell $inst_name, which the base does not have"
    }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} {
        error "$inst_name has no pin $pin_name"
    }
    return $iterm
}

# Moves a pin to another net; tie and other dont_touch nets stay so afterwards
proc move_pin {iterm net} {
    set nets [list $net]
    if {[$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
    }
    set held [lmap other $nets {expr {[$other isDoNotTouch] ? $other : [continue]}}]
    foreach other $held {
        $other setDoNotTouch false
    }
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
    foreach other $held {
        $other setDoNotTouch true
    }
}

# Where each patch cell is wanted
# Its loads and the drivers of its inputs, and the loads of the patch cells it
# feeds, since the address select has no load of its own.
proc anchor_points {item} {
    set points {}
    foreach load [dict get $item loads] {
        lappend points [center [[find_pin $load] getInst]]
    }
    foreach input [dict get $item inputs] {
        set name [lindex [split $input =] 1]
        if {[string match eco1_* $name]} {
            continue
        }
        foreach iterm [[find_net $name] getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend points [center [$iterm getInst]]
            }
        }
    }
    foreach other $::plan {
        foreach input [dict get $other inputs] {
            if {[lindex [split $input =] 1] eq [dict get $item net]} {
                foreach load [dict get $other loads] {
                    lappend points [center [[find_pin $load] getInst]]
                }
            }
        }
    }
    return $points
}

# Inputs of a patch cell
# Where the plan gives several pairs of decode nets that build the same
# function, we take the pair whose worst setup slack on the base is largest,
# since each input adds a load and some wire to a net that may be critical.
proc driver_slack {name} {
    if {[string match eco1_* $name]} {
        return 1e9
    }
    foreach iterm [[find_net $name] getITerms] {
        if {[$iterm isOutputSignal]} {
            set slack [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slack_max]
            return [expr {$slack eq "" || $slack eq "INF" ? 1e9 : $slack}]
        }
    }
    return 1e9
}
for {set index 0} {$index < [llength $plan]} {incr index} {
    set item [lindex $plan $index]
    if {[llength [dict get $item choices]] < 2} {
        continue
    }
    set best ""
    foreach choice [dict get $item choices] {
        set slack [tcl::mathfunc::min {*}[lmap input $choice {driver_slack [lindex [split $input =] 1]}]]
        if {$best eq "" || $slack > $best_slack} {
            set best $choice
            set best_slack $slack
        }
    }
    dict set item inputs $best
    lset plan $index $item
    report_line [format "%-22s inputs %s, worst base slack %.1f ps" [dict get $item net] $best $best_slack]
}

# Spares for the plan, each the nearest free one of its kind and region
set touched {}
set used {}
global_route -start_incremental
foreach item $plan {
    set kind [dict get $item kind]
    if {$kind eq "wire"} {
        set target [find_net [dict get $item net]]
    } else {
        set points [anchor_points $item]
        set x [expr {([::tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]]) / [llength $points]}]
        set y [expr {([::tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]]) / [llength $points]}]
        set pattern [dict get $region_units [dict get $item region]]
        set best ""
        foreach spare $free_spares {
            if {![regexp $pattern [$spare getName]] || [[$spare getMaster] getName] ne "${kind}x1_ASAP7_75t_R"} {
                continue
            }
            lassign [center $spare] spare_x spare_y
            set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $spare
                set best_distance $distance
            }
        }
        if {$best eq ""} {
            error "no free $kind spare left in the [dict get $item region] region"
        }
        set free_spares [lsearch -all -inline -not -exact $free_spares $best]
        lappend used [list $best [dict get $item net] [ord::dbu_to_microns $best_distance]]

        # Spares stay dont_touch once connected
        $best setDoNotTouch false
        foreach input [dict get $item inputs] {
            lassign [split $input =] pin_name net_name
            set iterm [$best findITerm $pin_name]
            lappend touched [$iterm getNet] [find_net $net_name]
            move_pin $iterm [find_net $net_name]
        }
        set target [odb::dbNet_create $block [dict get $item net]]
        foreach iterm [$best getITerms] {
            if {[$iterm isOutputSignal]} {
                move_pin $iterm $target
            }
        }
        $best setDoNotTouch true
    }
    lappend touched $target
    foreach load [dict get $item loads] {
        set iterm [find_pin $load]
        lappend touched [$iterm getNet]
        move_pin $iterm $target
    }
}
set touched [lsort -unique $touched]

report_line "spare cells used: [llength $used]"
foreach entry $used {
    lassign $entry spare net distance
    report_line [format "  %-24s %-14s %-20s %6.1f um from its loads' center" [$spare getName] \
        [[$spare getMaster] getName] $net $distance]
}

# Route the touched nets alone
# The deck wants 30 nm between the corners of two V1 cuts and the router keeps
# only the 18 nm of the technology file, so the grid's V1 cuts get a keep-out
# of 12 nm for the router's own cuts, as in the base's routing.
set cut_layer [[ord::get_db_tech] findLayer V1]
set cut_margin [ord::microns_to_dbu 0.012]
set keepouts {}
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
            lassign [$sbox getViaXY] x y
            foreach box [$via getBoxes] {
                if {[$box getTechLayer] eq $cut_layer} {
                    lappend keepouts [odb::dbObstruction_create $block $cut_layer \
                        [expr {$x + [$box xMin] - $cut_margin}] [expr {$y + [$box yMin] - $cut_margin}] \
                        [expr {$x + [$box xMax] + $cut_margin}] [expr {$y + [$box yMax] + $cut_margin}]]
                }
            }
        }
    }
}
set rerouted_file [open $phys_dir/eco1_nets.txt w]
foreach net $touched {
    puts $rerouted_file [$net getName]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
close $rerouted_file
report_line "nets rerouted: [llength $touched]"
set_routing_layers -signal $signal_layers -clock M6-M7
global_route -end_incremental
detailed_route -output_drc $phys_dir/eco1_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
foreach keepout $keepouts {
    odb::dbObstruction_destroy $keepout
}

# Checks
check_placement -verbose
set antenna_count [check_antennas]
drt::check_drc -output_file $phys_dir/eco1_check_drc.rpt
set drc_file [open $phys_dir/eco1_check_drc.rpt]
set drc_count [llength [regexp -all -inline -line {^\s*violation type} [read $drc_file]]]
close $drc_file
report_line "router violations $drc_count, antenna violations $antenna_count"
if {$drc_count > 0 || $antenna_count > 0} {
    close $report
    error "the changed layout breaks the rules, see $phys_dir/eco1_check_drc.rpt"
}

# Layout for sign-off
write_db $phys_dir/finish.odb
write_def $phys_dir/finish.def
set physical_masters {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
        lappend physical_masters [$master getName]
    }
}
write_verilog -remove_cells [lsort -unique $physical_masters] $phys_dir/finish.v

# Extracted timing
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $phys_dir/finish.spef
foreach corner {slow fast} {
    read_spef -corner $corner $phys_dir/finish.spef
}
report_clock_arrivals {core_clk rx_clk_0 rx_clk_1 rx_clk_2 rx_clk_3 rx_clk_4 rx_clk_5 rx_clk_6 rx_clk_7 hclk} $report
report_stage_summary $report
report_checks -scene slow -path_delay max -group_path_count 5 -format full_clock_expanded > $phys_dir/eco1_setup.rpt
report_checks -scene fast -path_delay min -group_path_count 5 -format full_clock_expanded > $phys_dir/eco1_hold.rpt

# Paths through the patch
# A hold miss here would take a spare buffer on the miss's load pin; none has
# come near one, so the script stops rather than guess.
set misses 0
foreach entry $used {
    lassign $entry spare net
    foreach scene {slow fast} side {max min} {
        set paths [find_timing_paths -through [get_pins [$spare getName]/*] -path_delay $side -scenes $scene]
        if {[llength $paths] > 0} {
            set slack [expr {[[lindex $paths 0] slack] * 1e12}]
            report_line [format "  %-24s %s %s slack %.1f ps" [$spare getName] $scene $side $slack]
            if {$slack < 0} {
                incr misses
            }
        }
    }
}
close $report
if {$misses > 0} {
    error "$misses paths through the patch miss their timing, see $phys_dir/eco1_report.txt"
}

# GDS
set gds_files [lmap vt {R L SL} {file join $platform_dir gds asap7sc7p5t_28_${vt}_220121a.gds}]
exec klayout -b -r [file join $repo_dir flow merge_gds.py] \
    -rd tech_file=$platform_dir/KLayout/asap7.lyt \
    -rd lef_files=[join [concat [list $tech_lef] $cell_lefs $macro_lefs] " "] \
    -rd def_file=$phys_dir/finish.def \
    -rd gds_files=[join $gds_files " "] \
    -rd design=$design \
    -rd allow_empty=$sram_master \
    -rd gds_file=$phys_dir/$design.gds >@ stdout 2>@ stderr

# V1 spacing on the whole layout
# The base's ECO stage wrote the kit deck's V1 rules for this check; a new
# cut beside a rail stack is the one fault here that the router cannot see.
set marker_file [file normalize $phys_dir/eco1_v1.lyrdb]
exec klayout -b -r $::env(V1_DECK) -rd in_gds=[file normalize $phys_dir/$design.gds] \
    -rd report_file=$marker_file >@ stdout 2>@ stderr
set file [open $marker_file]
set text [read $file]
close $file
set v1_markers 0
foreach item [regexp -all -inline {<item>.*?</item>} $text] {
    if {![regexp {<category>'?([^<']+)'?</category>} $item -> rule]} {
        error "unparsed marker in $marker_file"
    }
    if {[string match V1.S.* $rule] && [regexp "<cell>$design</cell>" $item]} {
        incr v1_markers
    }
}
set report [open $phys_dir/eco1_report.txt a]
report_line "V1 spacing markers of the block: $v1_markers"
close $report
if {$v1_markers > 0} {
    error "the changed layout has $v1_markers V1 spacing markers, see $marker_file"
}
