`timescale 1ns / 1ps

module mbr_top_xcheck_tb;

  localparam int CONTROLS = 41;
  localparam int CYCLES_AFTER_RESET = 64;

  logic       core_clk;
  logic       scan_clk;
  logic [3:0] rx_clk;
  logic [3:0] tx_clk;
  logic       core_rst_n;
  logic       ctl_rst_n;
  logic [3:0] rx_rst_n;
  logic [3:0] tx_rst_n;
  logic [3:0] tx_valid;
  logic [3:0] tx_sof;
  logic       arr_cmd_valid;
  logic       arr_wvalid;
  logic       axil_awready;
  logic       axil_wready;
  logic       axil_bvalid;
  logic [1:0] axil_bresp;
  logic       axil_arready;
  logic       axil_rvalid;
  logic [1:0] axil_rresp;
  logic       ctl_irq;
  logic       ctl_clk_out;
  logic [19:0] scan_out;
  logic       axil_awvalid = 1'b0;
  logic       axil_wvalid = 1'b0;
  logic       axil_arvalid = 1'b0;
  logic [11:0] axil_awaddr = '0;
  logic [11:0] axil_araddr = '0;
  logic [31:0] axil_wdata = '0;
  logic [31:0] axil_rdata;

  logic [CONTROLS-1:0] controls;
  string names [CONTROLS];
  bit checking;
  int errors;

  // every clock runs from time 0: core_clk at 1 ns, the PHY clocks at 1 ns on other phases, scan_clk at 10 ns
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
    .tx_valid0     (tx_valid[0]),
    .tx_sof0       (tx_sof[0]),
    .tx_data0      (),
    .tx_clk1       (tx_clk[1]),
    .tx_rst_n1     (tx_rst_n[1]),
    .tx_valid1     (tx_valid[1]),
    .tx_sof1       (tx_sof[1]),
    .tx_data1      (),
    .tx_clk2       (tx_clk[2]),
    .tx_rst_n2     (tx_rst_n[2]),
    .tx_valid2     (tx_valid[2]),
    .tx_sof2       (tx_sof[2]),
    .tx_data2      (),
    .tx_clk3       (tx_clk[3]),
    .tx_rst_n3     (tx_rst_n[3]),
    .tx_valid3     (tx_valid[3]),
    .tx_sof3       (tx_sof[3]),
    .tx_data3      (),
    .arr_cmd_valid (arr_cmd_valid),
    .arr_cmd_write (),
    .arr_cmd_bank  (),
    .arr_cmd_addr  (),
    .arr_wvalid    (arr_wvalid),
    .arr_wdata     (),
    .arr_rvalid    (1'b0),
    .arr_rdata     ('0),
    .axil_awvalid  (axil_awvalid),
    .axil_awready  (axil_awready),
    .axil_awaddr   (axil_awaddr),
    .axil_wvalid   (axil_wvalid),
    .axil_wready   (axil_wready),
    .axil_wdata    (axil_wdata),
    .axil_wstrb    (4'hF),
    .axil_bvalid   (axil_bvalid),
    .axil_bready   (1'b1),
    .axil_bresp    (axil_bresp),
    .axil_arvalid  (axil_arvalid),
    .axil_arready  (axil_arready),
    .axil_araddr   (axil_araddr),
    .axil_rvalid   (axil_rvalid),
    .axil_rready   (1'b1),
    .axil_rdata    (axil_rdata),
    .axil_rresp    (axil_rresp),
    .ctl_irq       (ctl_irq),
    .ctl_clk_out   (ctl_clk_out),
    .ctl_rst_n     (ctl_rst_n),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .scan_clk      (scan_clk),
    .scan_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out)
  );

  assign controls = {tx_valid, tx_sof, arr_cmd_valid, arr_wvalid, axil_awready, axil_wready, axil_bvalid,
                     axil_bresp, axil_arready, axil_rvalid, axil_rresp, ctl_irq, ctl_clk_out, scan_out};

  function automatic void name_controls();
    string ordered [$];
    for (int i = 3; i >= 0; i--) begin
      ordered.push_back($sformatf("tx_valid%0d", i));
    end
    for (int i = 3; i >= 0; i--) begin
      ordered.push_back($sformatf("tx_sof%0d", i));
    end
    ordered.push_back("arr_cmd_valid");
    ordered.push_back("arr_wvalid");
    ordered.push_back("axil_awready");
    ordered.push_back("axil_wready");
    ordered.push_back("axil_bvalid");
    ordered.push_back("axil_bresp[1]");
    ordered.push_back("axil_bresp[0]");
    ordered.push_back("axil_arready");
    ordered.push_back("axil_rvalid");
    ordered.push_back("axil_rresp[1]");
    ordered.push_back("axil_rresp[0]");
    ordered.push_back("ctl_irq");
    ordered.push_back("ctl_clk_out");
    for (int i = 19; i >= 0; i--) begin
      ordered.push_back($sformatf("scan_out[%0d]", i));
    end
    foreach (ordered[i]) begin
      names[CONTROLS - 1 - i] = ordered[i];
    end
  endfunction

  // sampled every 100 ps from time 0 and judged once the last reset is released; a name is reported once, with the
  // time from which it has been unknown
  real unknown_from [CONTROLS];
  // with +core_reset, ctl_clk_out is judged from the third core_clk edge of the later core reset
  bit checking_ctl_clk;
  localparam int CTL_CLK_BIT = 20;

  initial begin
    bit reported [CONTROLS];
    forever begin
      #0.1;
      for (int bit_index = 0; bit_index < CONTROLS; bit_index++) begin
        if (!$isunknown(controls[bit_index])) begin
          unknown_from[bit_index] = -1.0;
        end else if (unknown_from[bit_index] < 0.0) begin
          unknown_from[bit_index] = $realtime;
        end
        if ((checking || (checking_ctl_clk && bit_index == CTL_CLK_BIT)) && $isunknown(controls[bit_index]) &&
            !reported[bit_index]) begin
          reported[bit_index] = 1;
          errors++;
          $display("XCHECK FAIL %s is %b at %0.1f ns, unknown from %0.1f ns", names[bit_index], controls[bit_index],
                   $realtime, unknown_from[bit_index]);
        end
      end
    end
  end

  // Each reset is low from time 0 and is released at the falling edge of its own clock after its minimum
  // length. A PHY reset also waits for its 10 core cycles, counted over the same time.
  task automatic release_core();
    repeat (10) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
  endtask

  // An unknown divider never gives ctl_clk_out an edge, so the ctl reset is then released after 16 core cycles,
  // where a running ctl_clk gives it four cycles in eight.
  task automatic release_ctl();
    fork
      begin
        repeat (4) @(posedge ctl_clk_out);
        @(negedge ctl_clk_out);
      end
      begin
        repeat (16) @(posedge core_clk);
        @(negedge core_clk);
        $display("XCHECK ctl_clk_out has not toggled in 16 core cycles; ctl_rst_n released without it");
      end
    join_any
    disable fork;
    ctl_rst_n = 1'b1;
  endtask

  task automatic release_rx(int channel);
    fork
      repeat (10) @(posedge core_clk);
      repeat (10) @(posedge rx_clk[channel]);
    join
    @(negedge rx_clk[channel]);
    rx_rst_n[channel] = 1'b1;
  endtask

  task automatic release_tx(int channel);
    fork
      repeat (10) @(posedge core_clk);
      repeat (10) @(posedge tx_clk[channel]);
    join
    @(negedge tx_clk[channel]);
    tx_rst_n[channel] = 1'b1;
  endtask

  initial begin
    core_rst_n = 1'b0;
    ctl_rst_n = 1'b0;
    rx_rst_n = '0;
    tx_rst_n = '0;
    name_controls();

    fork
      release_core();
      release_ctl();
    join_none
    for (int channel = 0; channel < 4; channel++) begin
      fork
        automatic int index = channel;
        release_rx(index);
        release_tx(index);
      join_none
    end
    wait fork;
    $display("XCHECK resets released by %0.1f ns", $realtime);
    if ($test$plusargs("core_reset")) begin
      core_reset_after_power_up();
      checking = 1;
      register_accesses();
    end else begin
      checking = 1;
    end

    repeat (CYCLES_AFTER_RESET) @(posedge core_clk);
    #0.5;
    for (int bit_index = 0; bit_index < CONTROLS; bit_index++) begin
      if ($isunknown(controls[bit_index])) begin
        $display("XCHECK FAIL %s still unknown at %0.1f ns, from %0.1f ns", names[bit_index], $realtime,
                 unknown_from[bit_index]);
      end
    end
    if (errors == 0) begin
      $display("XCHECK PASS %0d control outputs known for %0d core cycles after reset", CONTROLS, CYCLES_AFTER_RESET);
    end else begin
      $display("XCHECK FAIL %0d control outputs unknown after reset", errors);
      $error("control outputs unknown after reset");
    end
    $finish;
  end

  // +core_reset: 12 core cycles after the releases, core_rst_n is low for 16 core cycles, and ctl_rst_n from the
  // fourth core cycle of that reset until 12 core cycles after its end; ctl_clk_out is judged from the third core_clk
  // edge of that reset, and every control output from its end
  task automatic core_reset_after_power_up();
    real core_from;
    real ctl_from;
    repeat (12) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    core_from = $realtime;
    fork
      begin
        repeat (3) @(posedge core_clk);
        #0.05;
        checking_ctl_clk = 1;
      end
      begin
        repeat (3) @(posedge core_clk);
        @(negedge core_clk);
        ctl_rst_n = 1'b0;
        ctl_from = $realtime;
      end
    join
    while ($realtime < core_from + 16.0) begin
      @(negedge core_clk);
    end
    core_rst_n = 1'b1;
    $display("XCHECK core_rst_n low from %0.1f to %0.1f ns", core_from, $realtime);
    fork
      begin
        repeat (12) @(posedge core_clk);
        @(negedge core_clk);
        ctl_rst_n = 1'b1;
        $display("XCHECK ctl_rst_n low from %0.1f to %0.1f ns", ctl_from, $realtime);
      end
    join_none
  endtask

  // a write of IRQ_ENABLE and a read of ID once ctl_rst_n is high, on ctl_clk_out
  task automatic register_accesses();
    logic [31:0] data;
    wait (ctl_rst_n === 1'b1);
    repeat (2) @(posedge ctl_clk_out);
    @(negedge ctl_clk_out);
    axil_awaddr = 12'h008;
    axil_awvalid = 1'b1;
    axil_wdata = 32'h3;
    axil_wvalid = 1'b1;
    fork
      begin
        do @(posedge ctl_clk_out); while (axil_awready !== 1'b1);
        @(negedge ctl_clk_out);
        axil_awvalid = 1'b0;
      end
      begin
        do @(posedge ctl_clk_out); while (axil_wready !== 1'b1);
        @(negedge ctl_clk_out);
        axil_wvalid = 1'b0;
      end
    join
    do @(posedge ctl_clk_out); while (axil_bvalid !== 1'b1);
    @(negedge ctl_clk_out);
    axil_araddr = 12'h000;
    axil_arvalid = 1'b1;
    do @(posedge ctl_clk_out); while (axil_arready !== 1'b1);
    @(negedge ctl_clk_out);
    axil_arvalid = 1'b0;
    do @(posedge ctl_clk_out); while (axil_rvalid !== 1'b1);
    data = axil_rdata;
    $display("XCHECK read of ID gave %h at %0.1f ns", data, $realtime);
    if (data !== 32'h4D425202) begin
      errors++;
      $display("XCHECK FAIL read of ID gave %h", data);
    end
  endtask

  // the time from which axil_rdata, a data output, has been known
  real rdata_known_from = -1.0;
  always @(axil_rdata) begin
    if ($isunknown(axil_rdata)) begin
      rdata_known_from = -1.0;
    end else if (rdata_known_from < 0.0) begin
      rdata_known_from = $realtime;
    end
  end
  final begin
    if (rdata_known_from >= 0.0) begin
      $display("XCHECK axil_rdata known from %0.1f ns", rdata_known_from);
    end else begin
      $display("XCHECK axil_rdata unknown at the end");
    end
  end

  // a clock that never starts would leave a reset low for ever, and a register access could wait for ever
  initial begin
    #1000;
    $display("XCHECK FAIL run not finished within 1000 ns");
    $error("run not finished");
    $finish;
  end

endmodule
