[tasks]
prove
cover

[options]
prove: mode prove
prove: depth 20
cover: mode cover
cover: depth 60
multiclock on

[engines]
prove: abc pdr
cover: smtbmc yices

[script]
read_slang --empty-blackboxes proof_cells.sv proof_clock.sv mbr_pkg.sv mbr_reset_sync.sv mbr_clock_gate.sv mbr_crc16.sv mbr_rx_assembler.sv mbr_req_buffer.sv mbr_accept.sv proof_request_buffer.sv --top proof_request_buffer
read_verilog -formal -overwrite proof_global_clock.v
prep -top proof_request_buffer

[files]
proof_cells.sv
proof_global_clock.v
proof_clock.sv
proof_request_buffer.sv
mbr_pkg.sv
mbr_reset_sync.sv
mbr_clock_gate.sv
mbr_crc16.sv
mbr_rx_assembler.sv
mbr_req_buffer.sv
mbr_accept.sv
