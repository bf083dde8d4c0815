module mbr_sram_128x256 (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         write_enable,
  input  logic [6:0]   write_address,
  input  logic [255:0] write_data,
  input  logic         read_enable,
  input  logic [6:0]   read_address,
  output logic [255:0] read_data
);

  // Each port's clock runs only in the cycles that the port is used: the macros' clock pins take most of the
  // top's power, and a macro that is not enabled does nothing at the edge.
  for (genvar slice = 0; slice < 4; slice++) begin : g_slice
    logic read_clk;
    logic write_clk;

    mbr_clock_gate u_read_gate (
      .clk         (clk),
      .enable      (read_enable),
      .test_enable (scan_en),
      .gated_clk   (read_clk)
    );

    mbr_clock_gate u_write_gate (
      .clk         (clk),
      .enable      (write_enable),
      .test_enable (scan_en),
      .gated_clk   (write_clk)
    );

    fakeregfile_128x64 u_macro (
      .rdata_out (read_data[64*slice +: 64]),
      .raddr_in  (read_address),
      .ren_in    (read_enable),
      .rclk      (read_clk),
      .waddr_in  (write_address),
      .wdata_in  (write_data[64*slice +: 64]),
      .wmask_in  ({64{1'b1}}),
      .wen_in    (write_enable),
      .wclk      (write_clk)
    );
  end

endmodule
