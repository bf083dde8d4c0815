module mbr_chan #(
  parameter int RX_FIFO_DEPTH = 12
) (
  // phy receive
  input  logic         rx_clk,
  input  logic         rx_rst_n,
  input  logic         rx_valid,
  input  logic         rx_sof,
  input  logic [127:0] rx_data,

  // phy transmit
  input  logic         tx_clk,
  input  logic         tx_rst_n,
  output logic         tx_valid,
  output logic         tx_sof,
  output logic [127:0] tx_data,

  // core side
  input  logic         core_clk,
  input  logic         core_rst_n,

  output logic         req_valid,
  input  logic         req_ready,
  output logic         req_write,
  output logic [4:0]   req_tag,
  output logic [3:0]   req_bank,
  output logic [23:0]  req_addr,
  output logic [255:0] req_wdata,

  input  logic         ret_valid,
  output logic         ret_ready,
  input  logic [1:0]   ret_status,
  input  logic [4:0]   ret_tag,
  input  logic [255:0] ret_rdata,

  output logic         evt_crc_error,
  output logic         evt_frame_error,
  output logic         evt_overflow,

  // test
  input  logic         scan_clk,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

endmodule
