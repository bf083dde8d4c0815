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
read_slang --empty-blackboxes proof_cells.sv proof_clock.sv mbr_pkg.sv mbr_reset_sync.sv mbr_clock_gate.sv mbr_issue.sv mbr_array_pipe.sv mbr_array_pipe_mutant.sv proof_read_valid.sv --top proof_read_valid
read_verilog -formal -overwrite proof_global_clock.v
prep -top proof_read_valid

[files]
proof_cells.sv
proof_global_clock.v
proof_clock.sv
proof_read_valid.sv
mbr_pkg.sv
mbr_reset_sync.sv
mbr_clock_gate.sv
mbr_issue.sv
mbr_array_pipe.sv
mbr_array_pipe_mutant.sv
