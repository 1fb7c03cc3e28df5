# Layout with one core_clk register clocked through sixteen extra buffers
source [file join [file dirname [info script]] .. .. .. flow settings.tcl]
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(SOURCE_DEF)
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]

# Second stage of lane 3's pointer synchronizer
set register ""
foreach inst [$block getInsts] {
    # DEF names keep the backslash before each bracket
    if {[regexp {^u_elastic_buffer_3\.u_write_pointer_sync\.q\\?\[0\\?\]} [$inst getName]]} {
        set register $inst
    }
}
if {$register eq ""} {
    puts "no register to damage"
    exit 1
}
set clock_pin [$register findITerm CLK]
set net [$clock_pin getNet]
$clock_pin disconnect
for {set index 0} {$index < 16} {incr index} {
    set buffer [odb::dbInst_create $block $buffer_master damage_clock_buffer_$index]
    $buffer setLocation {*}[$register getLocation]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block damage_clock_net_$index]
    [$buffer findITerm Y] connect $net
}
$clock_pin connect $net
puts "late clock at [$register getName]"

write_def $::env(DAMAGED_DEF)
