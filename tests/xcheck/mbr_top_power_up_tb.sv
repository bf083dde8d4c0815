`timescale 1ns / 1ps

// The ctl_clk divider from a power-up state that skips its clear: reset_seen set, the core reset synchronizer
// already low, and the divider as +divider= gives it. Every reset is low from time 0. The divider is cleared at the
// third rising core_clk edge of a core reset, so ctl_clk_out must be low after that edge whatever the divider
// powered up as.
module mbr_top_power_up_tb;

  logic       core_clk;
  logic       scan_clk;
  logic [3:0] rx_clk;
  logic [3:0] tx_clk;
  logic       core_rst_n = 1'b0;
  logic       ctl_rst_n = 1'b0;
  logic [3:0] rx_rst_n = '0;
  logic [3:0] tx_rst_n = '0;
  logic       ctl_clk_out;
  int         divider = 1;

  initial begin
    core_clk = 1'b0;
    forever #0.5 core_clk = ~core_clk;
  end

  initial begin
    scan_clk = 1'b0;
    forever #5 scan_clk = ~scan_clk;
  end

  for (genvar i = 0; i < 4; i++) begin : g_phy_clock
    initial begin
      rx_clk[i] = 1'b0;
      #(0.11 + 0.2 * i);
      forever #0.5 rx_clk[i] = ~rx_clk[i];
    end

    initial begin
      tx_clk[i] = 1'b0;
      #(0.17 + 0.2 * i);
      forever #0.5 tx_clk[i] = ~tx_clk[i];
    end
  end

  mbr_top u_top (
    .rx_clk0       (rx_clk[0]),
    .rx_rst_n0     (rx_rst_n[0]),
    .rx_valid0     (1'b0),
    .rx_sof0       (1'b0),
    .rx_data0      ('0),
    .rx_clk1       (rx_clk[1]),
    .rx_rst_n1     (rx_rst_n[1]),
    .rx_valid1     (1'b0),
    .rx_sof1       (1'b0),
    .rx_data1      ('0),
    .rx_clk2       (rx_clk[2]),
    .rx_rst_n2     (rx_rst_n[2]),
    .rx_valid2     (1'b0),
    .rx_sof2       (1'b0),
    .rx_data2      ('0),
    .rx_clk3       (rx_clk[3]),
    .rx_rst_n3     (rx_rst_n[3]),
    .rx_valid3     (1'b0),
    .rx_sof3       (1'b0),
    .rx_data3      ('0),
    .tx_clk0       (tx_clk[0]),
    .tx_rst_n0     (tx_rst_n[0]),
    .tx_valid0     (),
    .tx_sof0       (),
    .tx_data0      (),
    .tx_clk1       (tx_clk[1]),
    .tx_rst_n1     (tx_rst_n[1]),
    .tx_valid1     (),
    .tx_sof1       (),
    .tx_data1      (),
    .tx_clk2       (tx_clk[2]),
    .tx_rst_n2     (tx_rst_n[2]),
    .tx_valid2     (),
    .tx_sof2       (),
    .tx_data2      (),
    .tx_clk3       (tx_clk[3]),
    .tx_rst_n3     (tx_rst_n[3]),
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
    .axil_bready   (1'b1),
    .axil_bresp    (),
    .axil_arvalid  (1'b0),
    .axil_arready  (),
    .axil_araddr   ('0),
    .axil_rvalid   (),
    .axil_rready   (1'b1),
    .axil_rdata    (),
    .axil_rresp    (),
    .ctl_irq       (),
    .ctl_clk_out   (ctl_clk_out),
    .ctl_rst_n     (ctl_rst_n),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .scan_clk      (scan_clk),
    .scan_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       ('0),
    .scan_out      ()
  );

  // the power-up state, held until just before the first core_clk edge
  initial begin
    void'($value$plusargs("divider=%d", divider));
    force u_top.u_ctl_clock.reset_seen = 1'b1;
    force u_top.u_ctl_clock.divider = divider[0];
    force u_top.u_ctl_clock.ctl_high = !divider[0];
    force u_top.u_core_reset.stage1 = 1'b0;
    force u_top.u_core_reset.stage2 = 1'b0;
    #0.25;
    release u_top.u_ctl_clock.reset_seen;
    release u_top.u_ctl_clock.divider;
    release u_top.u_ctl_clock.ctl_high;
    release u_top.u_core_reset.stage1;
    release u_top.u_core_reset.stage2;
  end

  initial begin
    logic seen [6];
    for (int k = 0; k < 6; k++) begin
      @(posedge core_clk);
      #0.25;
      seen[k] = ctl_clk_out;
    end
    $display("POWER-UP divider %0d at power-up: ctl_clk_out %b %b %b %b %b %b after core_clk edges 1 to 6", divider[0],
             seen[0], seen[1], seen[2], seen[3], seen[4], seen[5]);
    if (seen[2] !== 1'b0) begin
      $display("POWER-UP FAIL ctl_clk_out is %b after the third core_clk edge of the power-up reset", seen[2]);
      $error("divider not cleared by the power-up reset");
    end else begin
      $display("POWER-UP PASS ctl_clk_out low after the third core_clk edge of the power-up reset");
    end
    $finish;
  end

endmodule
