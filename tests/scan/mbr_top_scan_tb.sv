`timescale 1ns / 1ps

module mbr_top_scan_tb;

  `include "chains.svh"

  logic        scan_clk;
  logic        scan_mode;
  logic        scan_en;
  logic [19:0] scan_in;
  logic [19:0] scan_out;

  // functional clocks held low, resets released, every other input at 0
  mbr_top u_top (
    .rx_clk0       (1'b0),
    .rx_rst_n0     (1'b1),
    .rx_valid0     (1'b0),
    .rx_sof0       (1'b0),
    .rx_data0      ('0),
    .rx_clk1       (1'b0),
    .rx_rst_n1     (1'b1),
    .rx_valid1     (1'b0),
    .rx_sof1       (1'b0),
    .rx_data1      ('0),
    .rx_clk2       (1'b0),
    .rx_rst_n2     (1'b1),
    .rx_valid2     (1'b0),
    .rx_sof2       (1'b0),
    .rx_data2      ('0),
    .rx_clk3       (1'b0),
    .rx_rst_n3     (1'b1),
    .rx_valid3     (1'b0),
    .rx_sof3       (1'b0),
    .rx_data3      ('0),
    .tx_clk0       (1'b0),
    .tx_rst_n0     (1'b1),
    .tx_valid0     (),
    .tx_sof0       (),
    .tx_data0      (),
    .tx_clk1       (1'b0),
    .tx_rst_n1     (1'b1),
    .tx_valid1     (),
    .tx_sof1       (),
    .tx_data1      (),
    .tx_clk2       (1'b0),
    .tx_rst_n2     (1'b1),
    .tx_valid2     (),
    .tx_sof2       (),
    .tx_data2      (),
    .tx_clk3       (1'b0),
    .tx_rst_n3     (1'b1),
    .tx_valid3     (),
    .tx_sof3       (),
    .tx_data3      (),
    .arr_cmd_valid (),
    .arr_cmd_write (),
    .arr_cmd_bank  (),
    .arr_cmd_addr  (),
    .arr_wvalid    (),
    .arr_wdata     (),
    .arr_rvalid    (1'b0),
    .arr_rdata     ('0),
    .axil_awvalid  (1'b0),
    .axil_awready  (),
    .axil_awaddr   ('0),
    .axil_wvalid   (1'b0),
    .axil_wready   (),
    .axil_wdata    ('0),
    .axil_wstrb    ('0),
    .axil_bvalid   (),
    .axil_bready   (1'b0),
    .axil_bresp    (),
    .axil_arvalid  (1'b0),
    .axil_arready  (),
    .axil_araddr   ('0),
    .axil_rvalid   (),
    .axil_rready   (1'b0),
    .axil_rdata    (),
    .axil_rresp    (),
    .ctl_irq       (),
    .ctl_clk_out   (),
    .ctl_rst_n     (1'b1),
    .core_clk      (1'b0),
    .core_rst_n    (1'b1),
    .scan_clk      (scan_clk),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  scan_shift_check #(
    .CHAINS        (CHAINS),
    .CHAIN_FLOPS   (CHAIN_FLOPS),
    .CHAIN_INVERTS (CHAIN_INVERTS)
  ) u_check (
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

endmodule
