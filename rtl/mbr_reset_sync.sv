module mbr_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_n_out
);

  logic stage1;
  logic stage2;

  // Both edges of the reset are taken on clk, so that a reset falling inside a cycle never reaches the data input
  // of a flop whose fan-out lies outside that reset.
  always_ff @(posedge clk) begin
    stage1 <= rst_n_in;
    stage2 <= stage1;
  end

  // held inactive in scan mode, so that shift never sees a reset
  assign rst_n_out = stage2 | scan_mode;

endmodule
