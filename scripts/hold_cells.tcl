# Hold cells in the routed layout, by the stage that added them

source [file join [file dirname [info script]] .. flow settings.tcl]
set check_def [setting_from_environment CHECK_DEF $phys_dir/finish.def]
set count_limit 3600

proc give_up {text} {
    puts "FAIL $text"
    exit 1
}

if {![file readable $check_def]} {
    give_up "cannot read $check_def"
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $check_def
set block [ord::get_db_block]
if {[llength [$block getInsts]] == 0} {
    give_up "$check_def holds no cells"
}

# Hold repair names its cells hold<N>, and it may also turn an input buffer
# into a delay cell, which keeps its own name. Both count.
set by_master [dict create]
set hold_cells 0
set other_delay_cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[regexp {^hold[0-9]+$} $name]} {
        incr hold_cells
        dict incr by_master $master
    } elseif {[string match HB* $master]} {
        lappend other_delay_cells $name
    }
}

puts "design $check_def"
dict for {master count} [lsort -stride 2 -index 0 $by_master] {
    puts [format "  %-26s %6d" $master $count]
}
puts [format "  %-26s %6d" "other delay cells" [llength $other_delay_cells]]
set hold_cells [expr {$hold_cells + [llength $other_delay_cells]}]
if {$hold_cells > $count_limit} {
    puts [format "FAIL hold cells %d, limit %d" $hold_cells $count_limit]
    exit 1
}
puts [format "ok   hold cells %d, limit %d" $hold_cells $count_limit]
