[tasks]
depth6 proof
depth12 proof

# Each fault task must fail the one check it keeps
in_order_fault fault rotate_back
write_gray_step_fault fault binary_write
read_gray_step_fault fault binary_read
fill_within_depth_fault fault stalled_reader
occupancy_within_depth_fault fault stalled_reader
no_overflow_fault fault stalled_reader
write_reset_sampled_fault fault reset_skipped
write_reset_held_fault fault reset_skipped
write_clearing_held_fault fault never_clears
write_count_matches_fault fault binary_write
read_count_matches_fault fault binary_read
read_count_delivered_fault fault valid_stuck
read_select_one_hot_fault fault two_hot_select
clearing_reported_fault fault late_flag
cleared_at_start_fault fault never_clears
occupancy_small_fault fault stalled_reader
write_address_follows_fault fault rotate_back

[options]
proof: mode prove
proof: depth 20
fault: mode bmc
fault: depth 120
fault: expect fail
multiclock on
timeout 300

[engines]
smtbmc yices

[script]
# The frontend cannot read the implications in the RTL's own assertions, so
# we read a copy without them. The Gray steps they check are checked here.
!perl -0pe 's/^\s*assert property\b.*?\);\n//gms' elastic_buffer.sv > elastic_buffer_read.sv

# Faults
rotate_back: !perl -pi -e "s/\{read_select\[EB_DEPTH-2:0\], read_select\[EB_DEPTH-1\]\}/{read_select[0], read_select[EB_DEPTH-1:1]}/" elastic_buffer_read.sv
binary_write: !perl -pi -e "s/gray_increment\(write_pointer\)/write_pointer + 4'd1/" elastic_buffer_read.sv
binary_read: !perl -pi -e "s/gray_increment\(read_pointer\)/read_pointer + 4'd1/" elastic_buffer_read.sv
stalled_reader: !perl -pi -e "s/assign read_enable = .*;/assign read_enable = 1'b0;/" elastic_buffer_read.sv
reset_skipped: !perl -pi -e "s/\{assert_stage\[0\], release_stage\[1\]\}/{assert_stage[0], 1'b1}/" reset_sync.sv
never_clears: !perl -pi -e "s/write_clearing <= !wr_rst_n;/write_clearing <= 1'b0;/" elastic_buffer_read.sv
late_flag: !perl -pi -e "s/write_resetting <= !wr_rst_n \|\| write_clearing;/write_resetting <= write_clearing;/" elastic_buffer_read.sv
valid_stuck: !perl -pi -e "s/rd_valid <= read_enable;/rd_valid <= 1'b0;/" elastic_buffer_read.sv
two_hot_select: !perl -pi -e "s/read_select  <= EB_DEPTH'\(1\);/read_select  <= EB_DEPTH'(3);/" elastic_buffer_read.sv

depth12: read_slang -G EB_DEPTH=12 --top elastic_buffer_props sync_2ff_settling.sv reset_sync.sv ICGx1_ASAP7_75t_R.sv clock_gate.sv elastic_buffer_read.sv elastic_buffer_props.sv
~depth12: read_slang -G EB_DEPTH=6 --top elastic_buffer_props sync_2ff_settling.sv reset_sync.sv ICGx1_ASAP7_75t_R.sv clock_gate.sv elastic_buffer_read.sv elastic_buffer_props.sv
prep -top elastic_buffer_props

# The clock generator runs on the solver's own step, so that no step is idle
# and a window of the induction always spans the same stretch of time.
formalff -clk2ff w:step_clock %x:+[CLK] w:step_clock %d

in_order_fault: chformal -assert -remove t:$check c:in_order %d
write_gray_step_fault: chformal -assert -remove t:$check c:write_gray_step %d
read_gray_step_fault: chformal -assert -remove t:$check c:read_gray_step %d
fill_within_depth_fault: chformal -assert -remove t:$check c:fill_within_depth %d
occupancy_within_depth_fault: chformal -assert -remove t:$check c:occupancy_within_depth %d
no_overflow_fault: chformal -assert -remove t:$check c:no_overflow %d
write_reset_sampled_fault: chformal -assert -remove t:$check c:write_reset_sampled %d
write_reset_held_fault: chformal -assert -remove t:$check c:write_reset_held %d
write_clearing_held_fault: chformal -assert -remove t:$check c:write_clearing_held %d
write_count_matches_fault: chformal -assert -remove t:$check c:write_count_matches %d
read_count_matches_fault: chformal -assert -remove t:$check c:read_count_matches %d
read_count_delivered_fault: chformal -assert -remove t:$check c:read_count_delivered %d
read_select_one_hot_fault: chformal -assert -remove t:$check c:read_select_one_hot %d
clearing_reported_fault: chformal -assert -remove t:$check c:clearing_reported %d
cleared_at_start_fault: chformal -assert -remove t:$check c:cleared_at_start %d
occupancy_small_fault: chformal -assert -remove t:$check c:occupancy_small %d
write_address_follows_fault: chformal -assert -remove t:$check c:write_address_follows %d

[files]
sync_2ff_settling.sv
../../rtl/reset_sync.sv
../../sim/ICGx1_ASAP7_75t_R.sv
../../rtl/clock_gate.sv
../../rtl/elastic_buffer.sv
elastic_buffer_props.sv
