# A copy of the layout with 3,601 more hold cells, unconnected
source [file join [file dirname [info script]] .. .. .. flow settings.tcl]
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(SOURCE_DEF)
set block [ord::get_db_block]
set master [[ord::get_db] findMaster HB1xp67_ASAP7_75t_R]
for {set index 0} {$index < 3601} {incr index} {
    odb::dbInst_create $block $master hold[expr {900000 + $index}]
}
write_def $::env(DAMAGED_DEF)
