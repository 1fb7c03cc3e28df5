# Placed design with one SRAM turned upright, another moved 3 um into its channel
# (narrower than either product's least), one pass-through pin moved, one bus
# pin put between two tracks, the VDD stacks near the core's west side taken
# out and one scan chain cut
source [file join [file dirname [info script]] .. .. .. flow settings.tcl]
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $placed_def
set block [ord::get_db_block]

# Lane 2's SRAM faces away from its channel
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master && [regexp {lane[^0-9]*2([^0-9]|$)} [$inst getName]]} {
        set location [$inst getLocation]
        $inst setPlacementStatus PLACED
        $inst setOrient R0
        $inst setLocation {*}$location
        $inst setPlacementStatus FIRM
    }
}

# Lane 7's SRAM 3 um west, into pair 3's channel
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master && [regexp {lane[^0-9]*7([^0-9]|$)} [$inst getName]]} {
        lassign [$inst getLocation] x y
        $inst setPlacementStatus PLACED
        $inst setLocation [expr {$x - 3 * [$block getDbUnitsPerMicron]}] $y
        $inst setPlacementStatus FIRM
    }
}

# pt_out[5] half a micron above pt_in[5]
foreach bpin [[$block findBTerm {pt_out[5]}] getBPins] {
    foreach box [$bpin getBoxes] {
        set shift [expr {[$block getDbUnitsPerMicron] / 2}]
        set layer [$box getTechLayer]
        set area [list [$box xMin] [expr {[$box yMin] + $shift}] [$box xMax] [expr {[$box yMax] + $shift}]]
    }
    odb::dbBPin_destroy $bpin
}
set bpin [odb::dbBPin_create [$block findBTerm {pt_out[5]}]]
odb::dbBox_create $bpin $layer {*}$area
$bpin setPlacementStatus FIRM

# hwrite half a track up, between two M4 tracks
foreach bpin [[$block findBTerm hwrite] getBPins] {
    foreach box [$bpin getBoxes] {
        set shift [expr {[$block getDbUnitsPerMicron] * 24 / 1000}]
        set layer [$box getTechLayer]
        set area [list [$box xMin] [expr {[$box yMin] + $shift}] [$box xMax] [expr {[$box yMax] + $shift}]]
    }
    odb::dbBPin_destroy $bpin
}
set bpin [odb::dbBPin_create [$block findBTerm hwrite]]
odb::dbBox_create $bpin $layer {*}$area
$bpin setPlacementStatus FIRM

# No VDD stack within 6 um of the core's west side
set west_limit [expr {[[$block getCoreArea] xMin] + 6 * [$block getDbUnitsPerMicron]}]
set removed_stacks 0
foreach swire [[$block findNet VDD] getSWires] {
    foreach sbox [$swire getWires] {
        if {[$sbox isVia] && [lindex [$sbox getViaXY] 0] < $west_limit} {
            odb::dbSBox_destroy $sbox
            incr removed_stacks
        }
    }
}
if {$removed_stacks == 0} {
    error "no VDD via near the core's west side to take out"
}

# Chain 5 skips a flop: the one at position 10 takes its scan input from position 12
set chain_list [open $scan_chain_file]
gets $chain_list
while {[gets $chain_list line] >= 0} {
    lassign [split $line \t] chain domain position name
    if {$chain == 5} {
        set chain_five($position) $name
    }
}
close $chain_list
proc flop {name} {
    return [$::block findInst [regsub -all {[][]} $name {\\&}]]
}
set scan_input [[flop $chain_five(10)] findITerm SI]
$scan_input disconnect
$scan_input connect [[[flop $chain_five(12)] findITerm QN] getNet]

write_def $::env(DAMAGED_DEF)
