# Layout with one Gray pointer bit and one reset state bit delayed by buffer chains
source [file join [file dirname [info script]] .. .. .. flow settings.tcl]
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(SOURCE_DEF)
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]

# DEF names keep the backslash before each bracket
proc delay_input {pattern count} {
    set flop ""
    foreach inst [$::block getInsts] {
        if {[regexp $pattern [$inst getName]]} {
            set flop $inst
        }
    }
    if {$flop eq ""} {
        puts "no flop matches $pattern"
        exit 1
    }
    set data_pin [$flop findITerm D]
    set net [$data_pin getNet]
    $data_pin disconnect
    for {set index 0} {$index < $count} {incr index} {
        set buffer [odb::dbInst_create $::block $::buffer_master damage_[$flop getId]_buffer_$index]
        $buffer setLocation {*}[$flop getLocation]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $net
        set net [odb::dbNet_create $::block damage_[$flop getId]_net_$index]
        [$buffer findITerm Y] connect $net
    }
    $data_pin connect $net
    puts "$count buffers before [$flop getName]"
}

# Lane 5 pointer bit 2 late against its bus, lane 1 reset state past 700 ps
delay_input {^u_elastic_buffer_5\.u_write_pointer_sync\.meta\\?\[2\\?\]} 16
delay_input {^u_elastic_buffer_1\.u_write_reset_sync\.meta} 64

write_def $::env(DAMAGED_DEF)
