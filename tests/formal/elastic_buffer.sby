[tasks]
depth8
depth6
depth12
bounded8 depth8

[options]
~bounded8: mode prove
bounded8: mode bmc
bounded8: depth 120
multiclock on

[engines]
~bounded8: abc pdr
bounded8: smtbmc yices

[script]
depth6: read_slang -G EB_DEPTH=6 --top elastic_buffer_props sync_2ff_settling.sv reset_sync.sv elastic_buffer.sv elastic_buffer_props.sv
depth8: read_slang -G EB_DEPTH=8 --top elastic_buffer_props sync_2ff_settling.sv reset_sync.sv elastic_buffer.sv elastic_buffer_props.sv
depth12: read_slang -G EB_DEPTH=12 --top elastic_buffer_props sync_2ff_settling.sv reset_sync.sv elastic_buffer.sv elastic_buffer_props.sv
chformal -remove a:src=*elastic_buffer.sv:*
prep -top elastic_buffer_props

[files]
sync_2ff_settling.sv
../../rtl/reset_sync.sv
../../rtl/elastic_buffer.sv
elastic_buffer_props.sv
