[tasks]
prove
cover

[options]
prove: mode prove
prove: depth 20
cover: mode cover
cover: depth 40
multiclock on

[engines]
smtbmc yices

[script]
read_slang --empty-blackboxes proof_cells.sv proof_clock.sv mbr_pkg.sv mbr_reset_sync.sv mbr_clock_gate.sv mbr_return_queue.sv mbr_return.sv proof_retire.sv --top proof_retire
read_verilog -formal -overwrite proof_global_clock.v
prep -top proof_retire

[files]
proof_cells.sv
proof_global_clock.v
proof_clock.sv
proof_retire.sv
mbr_pkg.sv
mbr_reset_sync.sv
mbr_clock_gate.sv
mbr_return_queue.sv
mbr_return.sv
