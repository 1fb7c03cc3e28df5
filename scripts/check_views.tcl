# Hand-off views against the routed block

source [file join [file dirname [info script]] .. flow settings.tcl]
set handoff_dir [setting_from_environment HANDOFF_DIR $repo_dir/build/$product/handoff]
set view_check [setting_from_environment VIEW_CHECK slow]
set view_side [setting_from_environment VIEW_SIDE block]
set check_def [setting_from_environment CHECK_DEF $phys_dir/finish.def]
set check_spef [setting_from_environment CHECK_SPEF $phys_dir/finish.spef]
set mode_sdc [setting_from_environment CHECK_SDC $repo_dir/constraints/${design}_func.sdc]
set work_dir [setting_from_environment VIEW_WORK_DIR $handoff_dir/check]
set threads [setting_from_environment THREADS 4]
set_thread_count $threads
set abstract_lef $handoff_dir/$design.lef

# A model arc may differ from the block's own timing by this much, in ps
set tolerance 3.0

set failures 0
proc fail {text} {
    puts "FAIL $text"
    incr ::failures
}
proc pass {text} {
    puts "ok   $text"
}
proc give_up {text} {
    puts "FAIL $text"
    exit 1
}
proc finish {what} {
    if {$::failures} {
        puts "views check $what: $::failures failures"
        exit 1
    }
    puts "views check $what: passed"
    exit 0
}
proc need_files {files} {
    foreach file $files {
        if {![file readable $file]} {
            give_up "cannot read $file"
        }
    }
}

if {$view_check ni {layout slow fast}} {
    give_up "VIEW_CHECK is '$view_check', not layout, slow or fast"
}
if {$view_side ni {block model}} {
    give_up "VIEW_SIDE is '$view_side', not block or model"
}
file mkdir $work_dir

# Abstract LEF reader
# A line the reader does not know stops the check, so that no shape is
# skipped unseen. Coordinates are kept in database units.
proc read_abstract {path dbu} {
    set abstract [dict create macro "" size {} pins {}]
    set obstructions {}
    set handle [open $path]
    set number 0
    set context {}
    set pin ""
    set layer ""
    while {[gets $handle line] >= 0} {
        incr number
        set text [string trim [regsub {#.*$} $line ""]]
        if {$text eq ""} {
            continue
        }
        set where [lindex $context end]
        if {[regexp {^RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;$} $text -> x1 y1 x2 y2]
                && $where in {port obs} && $layer ne ""
                && [string is double -strict $x1] && [string is double -strict $y1]
                && [string is double -strict $x2] && [string is double -strict $y2]} {
            set rect [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $dbu)}}]
            if {$where eq "port"} {
                set shapes [dict get $abstract pins $pin shapes]
                lappend shapes [list $layer {*}$rect]
                dict set abstract pins $pin shapes $shapes
            } else {
                dict lappend obstructions $layer $rect
            }
        } elseif {[regexp {^LAYER\s+(\S+)\s*;$} $text -> name] && $where in {port obs}} {
            set layer $name
        } elseif {[regexp {^(VERSION|BUSBITCHARS|DIVIDERCHAR)\s.*;$} $text] && $where eq ""} {
        } elseif {$text eq "UNITS" && $where eq ""} {
            lappend context units
        } elseif {[regexp {^DATABASE MICRONS\s+(\d+)\s*;$} $text] && $where eq "units"} {
        } elseif {$text eq "END UNITS" && $where eq "units"} {
            set context [lrange $context 0 end-1]
        } elseif {[regexp {^MACRO\s+(\S+)$} $text -> name] && $where eq ""} {
            dict set abstract macro $name
            lappend context macro
        } elseif {[regexp {^(FOREIGN\s+\S+\s+0\s+0|CLASS BLOCK|SYMMETRY[\sXYR90]*)\s*;$} $text] && $where eq "macro"} {
        } elseif {[regexp {^ORIGIN\s+(\S+)\s+(\S+)\s*;$} $text -> x y] && $where eq "macro"} {
            if {$x != 0 || $y != 0} {
                error "$path line $number: origin $x $y, not 0 0"
            }
        } elseif {[regexp {^SIZE\s+(\S+)\s+BY\s+(\S+)\s*;$} $text -> width height] && $where eq "macro"
                && [string is double -strict $width] && [string is double -strict $height]} {
            dict set abstract size [list [expr {round($width * $dbu)}] [expr {round($height * $dbu)}]]
        } elseif {[regexp {^PIN\s+(\S+)$} $text -> name] && $where eq "macro"} {
            set pin $name
            if {[dict exists $abstract pins $pin]} {
                error "$path line $number: pin $pin given twice"
            }
            dict set abstract pins $pin [dict create direction "" use "" shapes {}]
            lappend context pin
        } elseif {[regexp {^DIRECTION\s+(INPUT|OUTPUT|INOUT)\s*;$} $text -> direction] && $where eq "pin"} {
            dict set abstract pins $pin direction $direction
        } elseif {[regexp {^USE\s+(SIGNAL|POWER|GROUND|CLOCK)\s*;$} $text -> use] && $where eq "pin"} {
            dict set abstract pins $pin use $use
        } elseif {[regexp {^(SHAPE\s+\S+|ANTENNA\S*\s.*)\s*;$} $text] && $where eq "pin"} {
        } elseif {$text eq "PORT" && $where eq "pin"} {
            set layer ""
            lappend context port
        } elseif {$text eq "OBS" && $where eq "macro"} {
            set layer ""
            lappend context obs
        } elseif {$text eq "END" && $where in {port obs}} {
            set context [lrange $context 0 end-1]
        } elseif {[regexp {^END\s+(\S+)$} $text -> name] && (($where eq "pin" && $name eq $pin)
                || ($where eq "macro" && $name eq [dict get $abstract macro]))} {
            set context [lrange $context 0 end-1]
        } elseif {$text eq "END LIBRARY" && $where eq ""} {
            set context end
        } else {
            close $handle
            error "$path line $number: cannot read '$text'"
        }
    }
    close $handle
    if {$context ne "end"} {
        error "$path ends inside [lindex $context end], before END LIBRARY"
    }
    dict set abstract obstructions $obstructions
    return $abstract
}

# Area of target {x1 y1 x2 y2} that no rectangle covers
proc uncovered_area {rects target} {
    lassign $target left bottom right top
    set clipped {}
    set edges [list $left $right]
    foreach rect $rects {
        lassign $rect x1 y1 x2 y2
        set x1 [expr {max($x1, $left)}]
        set x2 [expr {min($x2, $right)}]
        set y1 [expr {max($y1, $bottom)}]
        set y2 [expr {min($y2, $top)}]
        if {$x1 < $x2 && $y1 < $y2} {
            lappend clipped [list $x1 $y1 $x2 $y2]
            lappend edges $x1 $x2
        }
    }
    set edges [lsort -integer -unique $edges]
    set open 0
    foreach x1 [lrange $edges 0 end-1] x2 [lrange $edges 1 end] {
        set spans {}
        foreach rect $clipped {
            if {[lindex $rect 0] <= $x1 && [lindex $rect 2] >= $x2} {
                lappend spans [list [lindex $rect 1] [lindex $rect 3]]
            }
        }
        set reach $bottom
        set covered 0
        foreach span [lsort -integer -index 0 $spans] {
            lassign $span y1 y2
            if {$y2 > $reach} {
                incr covered [expr {$y2 - max($y1, $reach)}]
                set reach $y2
            }
        }
        incr open [expr {($x2 - $x1) * ($top - $bottom - $covered)}]
    }
    return $open
}

proc overlapping {rects target} {
    lassign $target left bottom right top
    set found {}
    foreach rect $rects {
        lassign $rect x1 y1 x2 y2
        if {$x1 < $right && $x2 > $left && $y1 < $top && $y2 > $bottom} {
            lappend found $rect
        }
    }
    return $found
}

proc check_layout {} {
    global abstract_lef check_def design
    need_files [list $abstract_lef $check_def]
    read_lef $::tech_lef
    foreach lef [concat $::cell_lefs $::macro_lefs] {
        read_lef $lef
    }
    read_def $check_def
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    if {[catch {read_abstract $abstract_lef $dbu} abstract]} {
        give_up $abstract
    }
    puts "abstract $abstract_lef against $check_def"

    # Outline
    set die [$block getDieArea]
    set outline [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
    if {[dict get $abstract macro] ne $design} {
        fail "the abstract holds macro '[dict get $abstract macro]', not $design"
    }
    if {[lrange $outline 0 1] ne {0 0}} {
        fail "the die starts at [lrange $outline 0 1], not at the origin"
    }
    if {[dict get $abstract size] ne [lrange $outline 2 3]} {
        fail "abstract size [dict get $abstract size] against die [lrange $outline 2 3] (database units)"
    } else {
        pass [format "outline %.3f x %.3f um" [expr {double([lindex $outline 2]) / $dbu}] [expr {double([lindex $outline 3]) / $dbu}]]
    }
    lassign $outline left bottom right top

    # Pins
    set pins [dict get $abstract pins]
    set routed {}
    set misses 0
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        set shapes {}
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        dict set routed $name $shapes
        if {![dict exists $pins $name]} {
            incr misses
            fail "pin $name of the DEF is not in the abstract"
            continue
        }
        set abstract_shapes [lsort [dict get $pins $name shapes]]
        set shapes [lsort $shapes]
        if {$abstract_shapes ne $shapes} {
            incr misses
            set extra [lmap shape $abstract_shapes {if {$shape in $shapes} continue; set shape}]
            set lacking [lmap shape $shapes {if {$shape in $abstract_shapes} continue; set shape}]
            fail "pin $name: abstract [join [lrange $extra 0 1] {, }] against DEF [join [lrange $lacking 0 1] {, }]\
                ([llength $extra] of [llength $abstract_shapes] abstract and [llength $lacking] of [llength $shapes] DEF shapes unmatched)"
        }
        if {[dict get $pins $name direction] ne [$bterm getIoType]} {
            incr misses
            fail "pin $name: abstract direction [dict get $pins $name direction] against DEF [$bterm getIoType]"
        }
    }
    foreach name [dict keys $pins] {
        if {![dict exists $routed $name]} {
            incr misses
            fail "pin $name of the abstract is not in the DEF"
        }
    }
    if {!$misses} {
        pass "[dict size $routed] pins agree in name, direction, layer and rectangle"
    }

    # Signal pins on the outline, supply pins on M9
    set off_edge 0
    set supplies {}
    dict for {name pin} $pins {
        set use [dict get $pin use]
        if {$use in {POWER GROUND}} {
            dict set supplies $name $use
            foreach shape [dict get $pin shapes] {
                if {[lindex $shape 0] ne $::supply_top_layer} {
                    fail "supply pin $name has a shape on [lindex $shape 0], not $::supply_top_layer"
                }
            }
            continue
        }
        foreach shape [dict get $pin shapes] {
            lassign $shape layer x1 y1 x2 y2
            if {$x1 != $left && $y1 != $bottom && $x2 != $right && $y2 != $top} {
                incr off_edge
                fail "signal pin $name on $layer at $x1 $y1 $x2 $y2 does not touch the outline"
            }
        }
    }
    if {!$off_edge} {
        pass "every signal pin touches the outline"
    }
    foreach {name use} {VDD POWER VSS GROUND} {
        if {![dict exists $supplies $name] || [dict get $supplies $name] ne $use} {
            fail "no $name pin with USE $use"
        } elseif {![llength [dict get $pins $name shapes]]} {
            fail "$name pin has no shape"
        } else {
            pass "$name pin: [llength [dict get $pins $name shapes]] straps on $::supply_top_layer"
        }
    }

    # Obstructions
    set obstructions [dict get $abstract obstructions]
    set open_layers 0
    for {set level 1} {$level <= 7} {incr level} {
        set rects {}
        if {[dict exists $obstructions M$level]} {
            set rects [dict get $obstructions M$level]
        }
        set open [uncovered_area $rects $outline]
        if {$open > 0} {
            incr open_layers
            fail [format "obstructions leave %.3f um2 of M%d open" [expr {double($open) / $dbu / $dbu}] $level]
        }
    }
    if {!$open_layers} {
        pass "obstructions cover the die on M1 to M7"
    }

    # Supply straps above M7
    set straps 0
    set bare 0
    set m8_obstructions {}
    if {[dict exists $obstructions M8]} {
        set m8_obstructions [dict get $obstructions M8]
    }
    foreach net [$block getNets] {
        if {![$net isSpecial]} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne "M8"} {
                    continue
                }
                incr straps
                set shape [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                if {[uncovered_area [overlapping $m8_obstructions $shape] $shape] > 0} {
                    incr bare
                }
            }
        }
    }
    if {$bare} {
        fail "$bare of $straps M8 supply shapes lie outside the M8 obstructions"
    } else {
        pass "$straps M8 supply shapes lie under obstructions"
    }
    set blocked_pins 0
    if {[dict exists $obstructions $::supply_top_layer]} {
        dict for {name use} $supplies {
            foreach shape [dict get $pins $name shapes] {
                if {[llength [overlapping [dict get $obstructions $::supply_top_layer] [lrange $shape 1 4]]]} {
                    incr blocked_pins
                }
            }
        }
    }
    if {$blocked_pins} {
        fail "$blocked_pins supply pin shapes on $::supply_top_layer lie under obstructions"
    } else {
        pass "no obstruction on the supply pins"
    }
    finish layout
}

# Interfaces
# A lane's clock follows the lane number in the port name
set interfaces {
    {lanes        input  {rx_data_*}  rx_clk_}
    {odu          output {odu_*}      core_clk}
    {pass-through input  {pt_in*}     core_clk}
    {pass-through output {pt_out*}    core_clk}
    {ahb          input  {h*}         hclk}
    {ahb          output {h* irq}     hclk}
}

proc interface_ports {direction patterns clock} {
    set ports {}
    foreach port [get_ports -quiet $patterns] {
        if {[get_property $port direction] ne $direction || [sta::is_clock_src [sta::get_port_pin $port]]} {
            continue
        }
        set name [get_full_name $port]
        set port_clock $clock
        if {$clock eq "rx_clk_"} {
            if {![regexp {^rx_data_([0-9]+)} $name -> lane]} {
                give_up "no lane number in $name"
            }
            set port_clock rx_clk_$lane
        }
        lappend ports [list $name $port_clock]
    }
    return $ports
}

# Bare port timing
# Port delays of zero against the port's own clock and no uncertainty, so that
# the slack at a port reads directly as the arc of the model
proc bare_port_timing {} {
    set_clock_uncertainty 0 [all_clocks]
    foreach interface $::interfaces {
        lassign $interface name direction patterns clock
        foreach entry [interface_ports $direction $patterns $clock] {
            lassign $entry port port_clock
            if {$direction eq "input"} {
                unset_input_delay [get_ports $port]
                set_input_delay 0 -clock $port_clock [get_ports $port]
            } else {
                unset_output_delay [get_ports $port]
                set_output_delay 0 -clock $port_clock [get_ports $port]
            }
        }
    }
}

# Arcs of one port, in ps
# Setup counts to the next rising edge of the port's clock and hold to the
# same edge, and an output is captured at the port on the edge itself. The
# timer gives a port that nothing drives or reads a slack of zero, so such a
# port is taken to have no arcs. A slack beyond a second means that no
# constrained path passes the port.
proc port_arcs {port clock direction} {
    set arcs {}
    if {$direction eq "input"} {
        set neighbours [get_fanout -from [get_ports $port] -flat -pin_levels 1]
    } else {
        set neighbours [get_fanin -to [get_ports $port] -flat -pin_levels 1]
    }
    if {[llength $neighbours] < 2} {
        return $arcs
    }
    set period [get_property [get_clocks $clock] period]
    foreach edge {rise fall} {
        set late [get_property [get_ports $port] slack_max_$edge]
        set early [get_property [get_ports $port] slack_min_$edge]
        if {![string is double -strict $late] || ![string is double -strict $early]} {
            give_up "no slack at $port: '$late', '$early'"
        }
        if {$direction eq "input"} {
            set names [list setup_$edge [expr {$period - $late}] hold_$edge [expr {-$early}]]
        } else {
            set names [list late_$edge [expr {$period - $late}] early_$edge $early]
        }
        foreach {arc value} $names slack [list $late $early] {
            if {abs($slack) < 1e12} {
                dict set arcs $arc $value
            }
        }
    }
    return $arcs
}

proc write_arcs {path} {
    set handle [open $path.partial w]
    foreach interface $::interfaces {
        lassign $interface name direction patterns clock
        foreach entry [interface_ports $direction $patterns $clock] {
            lassign $entry port port_clock
            dict for {arc value} [port_arcs $port $port_clock $direction] {
                puts $handle [format "%s\t%s\t%.3f" $port $arc $value]
            }
            puts $handle "$port\tdone\t0"
        }
    }
    close $handle
    file rename -force $path.partial $path
}

proc read_arcs {path} {
    set arcs {}
    set handle [open $path]
    set number 0
    while {[gets $handle line] >= 0} {
        incr number
        set fields [split $line \t]
        if {[llength $fields] != 3 || ![string is double -strict [lindex $fields 2]]} {
            close $handle
            give_up "$path line $number: cannot read '$line'"
        }
        lassign $fields port arc value
        if {$arc eq "done"} {
            dict set arcs $port done 1
        } else {
            dict set arcs $port $arc $value
        }
    }
    close $handle
    return $arcs
}

# Model side
# The Liberty cell sits in a wrapper with the block's ports and is timed under
# the same constraints as the block. Its delay arcs thus take the same derates
# as the block's cells, while its checks already carry them.
proc time_model {corner} {
    global design work_dir handoff_dir
    set liberty $handoff_dir/${design}_$corner.lib
    need_files [list $liberty $::abstract_lef $::mode_sdc]
    sta::redirect_string_begin
    set failed [catch {read_liberty $liberty} error]
    set messages [sta::redirect_string_end]
    set complaints [regexp -all -line -inline {^.*(ERROR|Error|WARNING|Warning).*$} $messages]
    foreach line $complaints {
        puts "read_liberty: $line"
    }
    if {$failed || [llength $complaints]} {
        give_up "$liberty does not read into the timer cleanly: $error"
    }
    set cell [get_lib_cells -quiet ${design}_$corner/$design]
    if {[llength $cell] != 1} {
        give_up "$liberty has no cell ${design}_$corner/$design"
    }
    pass "$liberty reads into the timer"

    # Wrapper
    set names {}
    set declarations {}
    foreach port [get_lib_pins -of_objects $cell] {
        if {[$port is_bus_bit] || [$port is_pwr_gnd]} {
            continue
        }
        set name [get_name $port]
        set range ""
        if {[$port is_bus]} {
            set indices {}
            set members [$port member_iterator]
            while {[$members has_next]} {
                regexp {\[([0-9]+)\]$} [get_name [$members next]] -> index
                lappend indices $index
            }
            $members finish
            set range "\[[lindex $indices 0]:[lindex $indices end]\] "
        }
        lappend names $name
        lappend declarations "  [get_property $port direction] $range$name;"
    }
    set wrapper $work_dir/wrapper_$corner.v
    set handle [open $wrapper w]
    puts $handle "module ${design}_wrapper ([join $names {, }]);"
    puts $handle [join $declarations \n]
    puts $handle "  $design u_block ([join [lmap name $names {string cat .$name ($name)}] {, }]);"
    puts $handle "endmodule"
    close $handle
    read_lef $::tech_lef
    read_lef $::abstract_lef
    read_verilog $wrapper
    link_design ${design}_wrapper

    # The constraints derate the SRAM by its cell name, which must exist, or
    # the derate would match nothing.
    foreach library $::slow_libs {
        if {[string match *fakeram* $library]} {
            read_liberty $library
        }
    }
    set ::clock_tree_built 1
    set ::timing_view 1
    set here [pwd]
    cd $::repo_dir
    read_sdc $::mode_sdc
    cd $here
    set_propagated_clock [all_clocks]
    bare_port_timing
    write_arcs $work_dir/model_$corner.tsv
    exit 0
}

# Block side
proc time_block {corner} {
    global design work_dir handoff_dir threads
    need_files [list $::check_def $::check_spef $::mode_sdc $handoff_dir/${design}_$corner.lib $::abstract_lef]
    set libraries $::slow_libs
    if {$corner eq "fast"} {
        set libraries [string map {_SS_nldm_ _FF_nldm_} $::slow_libs]
    }
    foreach library $libraries {
        read_liberty $library
    }
    read_lef $::tech_lef
    foreach lef [concat $::cell_lefs $::macro_lefs] {
        read_lef $lef
    }
    read_def $::check_def
    set ::clock_tree_built 1
    set ::timing_view 1
    set here [pwd]
    cd $::repo_dir
    read_sdc $::mode_sdc
    cd $here
    set_propagated_clock [all_clocks]
    read_spef $::check_spef
    puts "block $::check_def with $::check_spef, $::mode_sdc without the driving cell, $corner corner"

    # Model in a session of its own, since the wrapper is a design of its own
    set log $work_dir/model_$corner.log
    file delete $work_dir/model_$corner.tsv
    set ::env(VIEW_SIDE) model
    set failed [catch {exec openroad -no_init -no_splash -threads $threads -exit [info script] > $log 2>@1}]
    set ::env(VIEW_SIDE) block
    if {$failed} {
        puts [exec tail -5 $log]
        give_up "the $corner model could not be timed, see $log"
    }
    puts [exec grep {^ok } $log]

    bare_port_timing
    write_arcs $work_dir/block_$corner.tsv
    compare_arcs $corner [read_arcs $work_dir/model_$corner.tsv] [read_arcs $work_dir/block_$corner.tsv]
    finish $corner
}

# Comparison
# Worst values over every port and data edge, and the largest difference at
# any one port. An arc on one side only is a miss.
set arc_kinds {
    input  {{setup max "setup"} {hold max "hold"}}
    output {{late max "clock-to-output, late"} {early min "clock-to-output, early"}}
}

proc compare_arcs {corner model block} {
    global tolerance
    puts ""
    puts [format "Views against the block, %s corner, tolerance %.1f ps" $corner $tolerance]
    set known {}
    foreach interface $::interfaces {
        foreach entry [interface_ports {*}[lrange $interface 1 3]] {
            dict set known [lindex $entry 0] 1
        }
    }
    foreach port [dict keys $model] {
        if {![dict exists $known $port]} {
            fail "$corner $port is an interface port of the model only"
        }
    }
    foreach interface $::interfaces {
        lassign $interface name direction patterns clock
        set ports [interface_ports $direction $patterns $clock]
        puts ""
        puts [format "%s %ss (%s), %d ports, clock %s" $name $direction [join $patterns " "] [llength $ports] [string map {rx_clk_ rx_clk_*} $clock]]
        puts [format "  %-24s %9s %9s %9s  %-28s %s" arc "model ps" "block ps" "diff ps" "largest difference at" verdict]
        foreach kind [dict get $::arc_kinds $direction] {
            lassign $kind arc worst label
            set model_worst ""
            set block_worst ""
            set largest ""
            set largest_at "-"
            set misses {}
            foreach entry $ports {
                set port [lindex $entry 0]
                if {![dict exists $model $port done]} {
                    lappend misses "$port is not in the model"
                    continue
                }
                foreach edge {rise fall} {
                    set key ${arc}_$edge
                    set in_model [dict exists $model $port $key]
                    set in_block [dict exists $block $port $key]
                    if {!$in_model && !$in_block} {
                        continue
                    }
                    if {$in_model != $in_block} {
                        lappend misses "$port $edge: $label arc in the [expr {$in_model ? {model} : {block}}] only"
                        continue
                    }
                    set model_value [dict get $model $port $key]
                    set block_value [dict get $block $port $key]
                    set model_worst [expr {$model_worst eq "" ? $model_value : [tcl::mathfunc::$worst $model_worst $model_value]}]
                    set block_worst [expr {$block_worst eq "" ? $block_value : [tcl::mathfunc::$worst $block_worst $block_value]}]
                    set difference [expr {$model_value - $block_value}]
                    if {$largest eq "" || abs($difference) > abs($largest)} {
                        set largest $difference
                        set largest_at "$port $edge"
                    }
                    if {abs($difference) > $tolerance} {
                        lappend misses [format "%s %s: %s %.2f ps in the model, %.2f ps in the block" $port $edge $label $model_value $block_value]
                    }
                }
            }
            if {$model_worst eq ""} {
                set verdict [expr {[llength $misses] ? "FAIL" : "ok (no arcs)"}]
                puts [format "  %-24s %9s %9s %9s  %-28s %s" $label - - - - $verdict]
            } else {
                set verdict [expr {[llength $misses] ? "FAIL" : "ok"}]
                puts [format "  %-24s %9.1f %9.1f %+9.1f  %-28s %s" $label $model_worst $block_worst $largest $largest_at $verdict]
            }
            foreach miss [lrange $misses 0 9] {
                fail "$corner $name $miss"
            }
            if {[llength $misses] > 10} {
                fail "$corner $name $label: [expr {[llength $misses] - 10}] more misses"
            }
        }
    }
    puts ""
}

# Layout, or one corner's timing
if {$view_check eq "layout"} {
    check_layout
} elseif {$view_side eq "model"} {
    time_model $view_check
} else {
    time_block $view_check
}
