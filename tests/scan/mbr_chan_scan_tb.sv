`timescale 1ns / 1ps

module mbr_chan_scan_tb;

  `include "chains.svh"

  logic       scan_clk;
  logic       scan_mode;
  logic       scan_en;
  logic [3:0] scan_in;
  logic [3:0] scan_out;

  // functional clocks held low, resets released, every other input at 0
  mbr_chan u_chan (
    .rx_clk          (1'b0),
    .rx_rst_n        (1'b1),
    .rx_valid        (1'b0),
    .rx_sof          (1'b0),
    .rx_data         ('0),
    .tx_clk          (1'b0),
    .tx_rst_n        (1'b1),
    .tx_valid        (),
    .tx_sof          (),
    .tx_data         (),
    .core_clk        (1'b0),
    .core_rst_n      (1'b1),
    .req_valid       (),
    .req_ready       (1'b0),
    .req_write       (),
    .req_tag         (),
    .req_bank        (),
    .req_addr        (),
    .req_wdata       (),
    .ret_valid       (1'b0),
    .ret_ready       (),
    .ret_status      ('0),
    .ret_tag         ('0),
    .ret_rdata       ('0),
    .evt_crc_error   (),
    .evt_frame_error (),
    .evt_overflow    (),
    .scan_clk        (scan_clk),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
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
