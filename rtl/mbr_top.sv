module mbr_top (
  // phy receive
  input  logic         rx_clk0,
  input  logic         rx_rst_n0,
  input  logic         rx_valid0,
  input  logic         rx_sof0,
  input  logic [127:0] rx_data0,
  input  logic         rx_clk1,
  input  logic         rx_rst_n1,
  input  logic         rx_valid1,
  input  logic         rx_sof1,
  input  logic [127:0] rx_data1,
  input  logic         rx_clk2,
  input  logic         rx_rst_n2,
  input  logic         rx_valid2,
  input  logic         rx_sof2,
  input  logic [127:0] rx_data2,
  input  logic         rx_clk3,
  input  logic         rx_rst_n3,
  input  logic         rx_valid3,
  input  logic         rx_sof3,
  input  logic [127:0] rx_data3,

  // phy transmit
  input  logic         tx_clk0,
  input  logic         tx_rst_n0,
  output logic         tx_valid0,
  output logic         tx_sof0,
  output logic [127:0] tx_data0,
  input  logic         tx_clk1,
  input  logic         tx_rst_n1,
  output logic         tx_valid1,
  output logic         tx_sof1,
  output logic [127:0] tx_data1,
  input  logic         tx_clk2,
  input  logic         tx_rst_n2,
  output logic         tx_valid2,
  output logic         tx_sof2,
  output logic [127:0] tx_data2,
  input  logic         tx_clk3,
  input  logic         tx_rst_n3,
  output logic         tx_valid3,
  output logic         tx_sof3,
  output logic [127:0] tx_data3,

  // array command
  output logic         arr_cmd_valid,
  output logic         arr_cmd_write,
  output logic [3:0]   arr_cmd_bank,
  output logic [23:0]  arr_cmd_addr,

  // array data
  output logic         arr_wvalid,
  output logic [255:0] arr_wdata,
  input  logic         arr_rvalid,
  input  logic [255:0] arr_rdata,

  // manager
  input  logic         axil_awvalid,
  output logic         axil_awready,
  input  logic [11:0]  axil_awaddr,
  input  logic         axil_wvalid,
  output logic         axil_wready,
  input  logic [31:0]  axil_wdata,
  input  logic [3:0]   axil_wstrb,
  output logic         axil_bvalid,
  input  logic         axil_bready,
  output logic [1:0]   axil_bresp,
  input  logic         axil_arvalid,
  output logic         axil_arready,
  input  logic [11:0]  axil_araddr,
  output logic         axil_rvalid,
  input  logic         axil_rready,
  output logic [31:0]  axil_rdata,
  output logic [1:0]   axil_rresp,
  output logic         ctl_irq,
  output logic         ctl_clk_out,
  input  logic         ctl_rst_n,

  // clock and reset
  input  logic         core_clk,
  input  logic         core_rst_n,

  // test
  input  logic         scan_clk,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [19:0]  scan_in,
  output logic [19:0]  scan_out
);

endmodule
