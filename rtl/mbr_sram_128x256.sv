module mbr_sram_128x256 (
  input  logic         clk,
  input  logic         write_enable,
  input  logic [6:0]   write_address,
  input  logic [255:0] write_data,
  input  logic         read_enable,
  input  logic [6:0]   read_address,
  output logic [255:0] read_data
);

  for (genvar slice = 0; slice < 4; slice++) begin : g_slice
    fakeregfile_128x64 u_macro (
      .rdata_out (read_data[64*slice +: 64]),
      .raddr_in  (read_address),
      .ren_in    (read_enable),
      .rclk      (clk),
      .waddr_in  (write_address),
      .wdata_in  (write_data[64*slice +: 64]),
      .wmask_in  ({64{1'b1}}),
      .wen_in    (write_enable),
      .wclk      (clk)
    );
  end

endmodule
