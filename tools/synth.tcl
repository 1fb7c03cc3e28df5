# Synthesis of hilo_fhm at the slow corner
lassign $argv out sdc
set sources [lrange $argv 2 end]
file mkdir $out

set_thread_count $::env(SYNTH_THREADS)

# Libraries at SS
set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [glob $nldm/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    }
}
read_liberty $nldm/fakeram_256x64.lib

# Cells kept from synthesis
# DFFHQx4 and DFFLQx4 have no scan twin. Scan flops, the larger clock gates and the platform's
# fractional-drive cells are left to the layout stages.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* SDF* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8* DHL* DLL*}

# Register names follow the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Lane receivers and elastic buffers keep their borders, each built where it
# stands, so that their cells carry the instance path in the flat netlist and
# the floorplan can find a lane's logic by name.
set_keep_hierarchy -in_place lane_rx elastic_buffer

read_rtl -top hilo_fhm $sources
link_design hilo_fhm
read_sdc -read_dir /opt/signoff $sdc

synthesize -stages $out/stages
write_netlist -flat -paths $out/hilo_fhm.v
report_cell_usage
report_checks -path_count 5
