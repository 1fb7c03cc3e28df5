# Share of SLVT cells among the standard cells

source [file join [file dirname [info script]] .. flow settings.tcl]
set check_def [setting_from_environment CHECK_DEF $phys_dir/finish.def]
set check_netlist [setting_from_environment CHECK_NETLIST ""]
set share_limit 25.0

proc give_up {text} {
    puts "FAIL $text"
    exit 1
}

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
if {$check_netlist ne ""} {
    if {![file readable $check_netlist]} {
        give_up "cannot read $check_netlist"
    }
    read_verilog $check_netlist
    link_design $design
    set source $check_netlist
} else {
    if {![file readable $check_def]} {
        give_up "cannot read $check_def"
    }
    read_def $check_def
    set source $check_def
}

# Count by threshold voltage
# Taps, fill and decap cells are left out of both counts, as they are of the
# design's cell count: they are added by area, not chosen for speed, and an
# SLVT filler would otherwise make the share depend on the free space.
set cells 0
set physical 0
set physical_slvt 0
array set by_vt {R 0 L 0 SL 0}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    if {![regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
        give_up "cannot tell the threshold voltage of [$master getName] ([$inst getName])"
    }
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
        incr physical
        if {$vt eq "SL"} {
            incr physical_slvt
        }
        continue
    }
    incr cells
    incr by_vt($vt)
}
if {$cells == 0} {
    give_up "$source holds no standard cells"
}

set share [expr {100.0 * $by_vt(SL) / $cells}]
puts "design $source"
puts [format "cells %d: RVT %d, LVT %d, SLVT %d" $cells $by_vt(R) $by_vt(L) $by_vt(SL)]
puts [format "taps, fill and decap left out: %d, of which SLVT %d" $physical $physical_slvt]
if {$share > $share_limit} {
    puts [format "FAIL SLVT share %.2f%%, limit %.0f%%" $share $share_limit]
    exit 1
}
puts [format "ok   SLVT share %.2f%%, limit %.0f%%" $share $share_limit]
