# Placed design with a spare flop turned into a scan flop and a plain flop added outside the chains
source [file join [file dirname [info script]] .. .. .. flow settings.tcl]
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def [setting_from_environment SOURCE_DEF $placed_def]
set block [ord::get_db_block]
set db [ord::get_db]

# Lane path 3's first spare flop becomes a scan flop, still tied and in no chain
set spare [$block findInst spare_lane_path_3_8]
if {$spare eq "NULL"} {
    error "no spare flop spare_lane_path_3_8"
}
set location [$spare getLocation]
set low [[$spare findITerm CLK] getNet]
odb::dbInst_destroy $spare
set scan_spare [odb::dbInst_create $block [$db findMaster SDFHx1_ASAP7_75t_R] spare_lane_path_3_8]
foreach pin {CLK D SI} {
    [$scan_spare findITerm $pin] connect $low
}
[$scan_spare findITerm SE] connect [[$block findBTerm scan_en] getNet]
$scan_spare setLocation {*}$location
$scan_spare setPlacementStatus PLACED

# A plain flop on a register unit's clock, beside one of its scan flops
foreach inst [$block getInsts] {
    if {[string match u_core_registers.* [$inst getName]] && [$inst findITerm SI] ne "NULL"} {
        set neighbour $inst
        break
    }
}
set extra [odb::dbInst_create $block [$db findMaster DFFHQNx1_ASAP7_75t_R] u_core_registers.unstitched]
[$extra findITerm CLK] connect [[$neighbour findITerm CLK] getNet]
[$extra findITerm D] connect [[$neighbour findITerm D] getNet]
$extra setLocation {*}[$neighbour getLocation]
$extra setPlacementStatus PLACED

write_def $::env(DAMAGED_DEF)
