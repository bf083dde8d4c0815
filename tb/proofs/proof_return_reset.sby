[tasks]
prove
cover

[options]
prove: mode prove
prove: depth 12
cover: mode cover
cover: depth 60
multiclock on

[engines]
prove: smtbmc yices
cover: smtbmc yices

[script]
read_slang --empty-blackboxes proof_cells.sv proof_clock.sv mbr_pkg.sv mbr_reset_sync.sv mbr_clock_gate.sv mbr_return_queue.sv mbr_return.sv proof_return_reset.sv --top proof_return_reset
read_verilog -formal -overwrite proof_global_clock.v
prep -top proof_return_reset

[files]
proof_cells.sv
proof_global_clock.v
proof_clock.sv
proof_return_reset.sv
mbr_pkg.sv
mbr_reset_sync.sv
mbr_clock_gate.sv
mbr_return_queue.sv
mbr_return.sv
