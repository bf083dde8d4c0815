module mbr_tb;

  timeunit 1ps;
  timeprecision 1ps;

  import mbr_tb_pkg::*;
  import mbr_ref_pkg::*;

  // design ports
  logic         core_clk;
  // the resets start released and fall at the first bench event; each reset synchronizer
  // then clears at the second edge of its own clock, whatever state it powers up in
  logic         core_rst_n = 1'b1;
  logic         ctl_rst_n = 1'b1;
  logic [3:0]   rx_clk;
  logic [3:0]   rx_rst_n = 4'hf;
  wire  [3:0]   rx_valid;
  wire  [3:0]   rx_sof;
  wire  [127:0] rx_data [4];
  logic [3:0]   tx_clk;
  logic [3:0]   tx_rst_n = 4'hf;
  wire  [3:0]   tx_valid;
  wire  [3:0]   tx_sof;
  wire  [127:0] tx_data [4];

  wire          arr_cmd_valid;
  wire          arr_cmd_write;
  wire  [3:0]   arr_cmd_bank;
  wire  [23:0]  arr_cmd_addr;
  wire          arr_wvalid;
  wire  [255:0] arr_wdata;
  logic         arr_rvalid = 1'b0;
  logic [255:0] arr_rdata = '0;

  logic         axil_awvalid = 1'b0;
  wire          axil_awready;
  logic [11:0]  axil_awaddr = '0;
  logic         axil_wvalid = 1'b0;
  wire          axil_wready;
  logic [31:0]  axil_wdata = '0;
  logic [3:0]   axil_wstrb = '0;
  wire          axil_bvalid;
  logic         axil_bready = 1'b0;
  wire  [1:0]   axil_bresp;
  logic         axil_arvalid = 1'b0;
  wire          axil_arready;
  logic [11:0]  axil_araddr = '0;
  wire          axil_rvalid;
  logic         axil_rready = 1'b0;
  wire  [31:0]  axil_rdata;
  wire  [1:0]   axil_rresp;
  wire          ctl_irq;
  wire          ctl_clk_out;

  logic         scan_clk;
  logic         scan_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [19:0]  scan_in = '0;
  wire  [19:0]  scan_out;

  mbr_top dut (
    .rx_clk0(rx_clk[0]), .rx_rst_n0(rx_rst_n[0]), .rx_valid0(rx_valid[0]), .rx_sof0(rx_sof[0]), .rx_data0(rx_data[0]),
    .rx_clk1(rx_clk[1]), .rx_rst_n1(rx_rst_n[1]), .rx_valid1(rx_valid[1]), .rx_sof1(rx_sof[1]), .rx_data1(rx_data[1]),
    .rx_clk2(rx_clk[2]), .rx_rst_n2(rx_rst_n[2]), .rx_valid2(rx_valid[2]), .rx_sof2(rx_sof[2]), .rx_data2(rx_data[2]),
    .rx_clk3(rx_clk[3]), .rx_rst_n3(rx_rst_n[3]), .rx_valid3(rx_valid[3]), .rx_sof3(rx_sof[3]), .rx_data3(rx_data[3]),
    .tx_clk0(tx_clk[0]), .tx_rst_n0(tx_rst_n[0]), .tx_valid0(tx_valid[0]), .tx_sof0(tx_sof[0]), .tx_data0(tx_data[0]),
    .tx_clk1(tx_clk[1]), .tx_rst_n1(tx_rst_n[1]), .tx_valid1(tx_valid[1]), .tx_sof1(tx_sof[1]), .tx_data1(tx_data[1]),
    .tx_clk2(tx_clk[2]), .tx_rst_n2(tx_rst_n[2]), .tx_valid2(tx_valid[2]), .tx_sof2(tx_sof[2]), .tx_data2(tx_data[2]),
    .tx_clk3(tx_clk[3]), .tx_rst_n3(tx_rst_n[3]), .tx_valid3(tx_valid[3]), .tx_sof3(tx_sof[3]), .tx_data3(tx_data[3]),
    .arr_cmd_valid(arr_cmd_valid), .arr_cmd_write(arr_cmd_write), .arr_cmd_bank(arr_cmd_bank),
    .arr_cmd_addr(arr_cmd_addr),
    .arr_wvalid(arr_wvalid), .arr_wdata(arr_wdata), .arr_rvalid(arr_rvalid), .arr_rdata(arr_rdata),
    .axil_awvalid(axil_awvalid), .axil_awready(axil_awready), .axil_awaddr(axil_awaddr),
    .axil_wvalid(axil_wvalid), .axil_wready(axil_wready), .axil_wdata(axil_wdata), .axil_wstrb(axil_wstrb),
    .axil_bvalid(axil_bvalid), .axil_bready(axil_bready), .axil_bresp(axil_bresp),
    .axil_arvalid(axil_arvalid), .axil_arready(axil_arready), .axil_araddr(axil_araddr),
    .axil_rvalid(axil_rvalid), .axil_rready(axil_rready), .axil_rdata(axil_rdata), .axil_rresp(axil_rresp),
    .ctl_irq(ctl_irq), .ctl_clk_out(ctl_clk_out), .ctl_rst_n(ctl_rst_n),
    .core_clk(core_clk), .core_rst_n(core_rst_n),
    .scan_clk(scan_clk), .scan_mode(scan_mode), .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out)
  );

  // the bench program changes these inputs only through this process, so that every simulator
  // sees a driver for them
  logic         core_rst_n_drive = 1'b0;
  logic         ctl_rst_n_drive = 1'b0;
  logic [3:0]   rx_rst_n_drive = 4'h0;
  logic [3:0]   tx_rst_n_drive = 4'h0;
  logic         axil_awvalid_drive = 1'b0;
  logic [11:0]  axil_awaddr_drive = '0;
  logic         axil_wvalid_drive = 1'b0;
  logic [31:0]  axil_wdata_drive = '0;
  logic [3:0]   axil_wstrb_drive = '0;
  logic         axil_bready_drive = 1'b0;
  logic         axil_arvalid_drive = 1'b0;
  logic [11:0]  axil_araddr_drive = '0;
  logic         axil_rready_drive = 1'b0;
  event         inputs_changed;

  initial begin
    #1ps;
    -> inputs_changed;
  end

  always @(inputs_changed) begin
    core_rst_n = core_rst_n_drive;
    ctl_rst_n = ctl_rst_n_drive;
    rx_rst_n = rx_rst_n_drive;
    tx_rst_n = tx_rst_n_drive;
    axil_awvalid = axil_awvalid_drive;
    axil_awaddr = axil_awaddr_drive;
    axil_wvalid = axil_wvalid_drive;
    axil_wdata = axil_wdata_drive;
    axil_wstrb = axil_wstrb_drive;
    axil_bready = axil_bready_drive;
    axil_arvalid = axil_arvalid_drive;
    axil_araddr = axil_araddr_drive;
    axil_rready = axil_rready_drive;
  end

  // run settings
  string test_name = "workload";
  string later_tests [$];
  int    seed = 1;
  real   period_ns = 1.0;
  int    period_ps = 1000;
  int    launch_ps = 51;
  mbr_ref_model model;

  // clocks: 0 core, 1 to 4 rx, 5 to 8 tx, 9 scan; edges fall on even picoseconds
  // and bench events on odd ones, so no reset or launch ever meets a clock edge
  localparam int CORE = 0;
  localparam int RX = 1;
  localparam int TX = 5;
  localparam int SCAN = 9;

  logic clock_bit [10];
  int   half_ps [10] = '{default: 0};
  int   phase_ps [10] = '{default: 0};
  int   jitter_ps [10] = '{default: 0};
  int   shift_ps [10] = '{default: 0};
  bit   clock_stopped [10] = '{default: 0};
  bit   clocks_run = 0;

  assign core_clk = clock_bit[CORE];
  assign scan_clk = clock_bit[SCAN];

  wire rx_clock_0 = clock_bit[RX + 0];
  wire rx_clock_1 = clock_bit[RX + 1];
  wire rx_clock_2 = clock_bit[RX + 2];
  wire rx_clock_3 = clock_bit[RX + 3];
  wire tx_clock_0 = clock_bit[TX + 0];
  wire tx_clock_1 = clock_bit[TX + 1];
  wire tx_clock_2 = clock_bit[TX + 2];
  wire tx_clock_3 = clock_bit[TX + 3];

  for (genvar i = 0; i < 4; i++) begin : g_clock_ports
    assign rx_clk[i] = clock_bit[RX + i];
    assign tx_clk[i] = clock_bit[TX + i];
  end

  for (genvar i = 0; i < 10; i++) begin : g_clock
    initial begin
      int offset;
      int next_offset;
      offset = 0;
      clock_bit[i] = 1'b0;
      wait (clocks_run && half_ps[i] > 0);
      #(phase_ps[i]);
      // a stopped clock finishes its high phase and then stays low
      forever begin
        if (!(clock_stopped[i] && clock_bit[i] == 1'b0)) begin
          clock_bit[i] = ~clock_bit[i];
        end
        next_offset = jitter_ps[i] > 0 ? 2 * random_range(-jitter_ps[i] / 2, jitter_ps[i] / 2) : 0;
        #(half_ps[i] + shift_ps[i] + next_offset - offset);
        shift_ps[i] = 0;
        offset = next_offset;
      end
    end
  end

  function automatic int even_ps(real ns);
    return 2 * int'(ns * 500.0);
  endfunction

  // read the time through a variable: some simulators mis-scale $realtime inside arithmetic
  function automatic real now_ns();
    realtime now = $realtime;
    return now / 1000.0;
  endfunction

  // bench state shared by the checkers
  int  cycle = 0;
  bit  checks_on = 0;
  int  last_activity = 0;
  bit  core_reset_reported = 0;
  int  core_reset_edges = 0;
  int  core_launch_reset_edges = 0;
  int  ctl_irregular_at = -1;
  int  core_edges_since_ctl = 0;
  bit  ctl_stopped_reported = 0;
  logic [31:0] irq_enable_value = 0;

  // Strobes of the RTL's events, driven only where tb/mbr_tb_probe.sv is bound into the bench. The sign-off bench
  // leaves them undriven, because it may not reach inside dut.
  wire        probe_present;
  wire  [3:0] probe_crc_error;
  wire  [3:0] probe_frame_error;
  wire  [3:0] probe_overflow;
  wire  [3:0] probe_discard;
  int         probe_cycles [4][8][$];

  // array model
  typedef struct {
    int          id;
    logic [3:0]  bank;
    logic [23:0] address;
    bit          withhold;
  } array_access_t;

  array_access_t    write_due [int];
  array_access_t    read_due [int];
  logic [255:0] array_memory [logic [27:0]];
  bit           array_error_mode = 0;
  bit           array_noise = 0;
  int           access_from = -1;
  int           access_until = -1;
  int           access_count = 0;
  int           read_command_count [4] = '{default: 0};
  int           read_command_cycle [4] = '{default: 0};
  int           write_command_cycle [4] = '{default: 0};
  int           write_command_history [4][$];
  logic [23:0]  command_log [4][$];

  // Rising core_clk edges with core_rst_n low, this one included. The reset reaches the core logic through a
  // two-flop synchronizer, so the logic takes it at the third edge, and outputs launched at the first two edges
  // still come from the logic out of reset.
  always @(posedge core_clk) begin
    cycle = cycle + 1;
    if (error_count > 200) begin
      finish_run();
    end
    if (probe_present === 1'b1) begin
      record_probe();
    end
    core_launch_reset_edges = core_reset_edges;
    core_reset_edges = core_rst_n ? 0 : core_reset_edges + 1;
    core_edges_since_ctl++;
    if (checks_on && core_edges_since_ctl > 4 && !ctl_stopped_reported) begin
      fail($sformatf("ctl_clk_out stopped toggling, at %b", ctl_clk_out));
      ctl_stopped_reported = 1;
    end
    if (checks_on && core_reset_edges == 4 && ctl_clk_out !== 1'b0) begin
      fail($sformatf("ctl_clk_out is %b after the third core_clk edge of a core reset, where the divider is cleared",
                     ctl_clk_out));
    end
    array_step();
    if (core_reset_edges == 3 && !core_reset_reported) begin
      model.core_reset(cycle);
      core_reset_reported = 1;
    end else if (core_rst_n && core_reset_reported) begin
      model.core_release(cycle);
      core_reset_reported = 0;
    end
  end

  // each strobe sampled at this edge names the core cycle that the edge ends; the last 1,024 of each are kept
  function automatic void record_probe();
    for (int c = 0; c < 4; c++) begin
      for (int k = 0; k < 8; k++) begin
        if (probe_cycles[c][k].size() >= 1024) begin
          void'(probe_cycles[c][k].pop_front());
        end
      end
      if (probe_crc_error[c] === 1'b1) begin
        probe_cycles[c][COUNT_CRC].push_back(cycle);
      end
      if (probe_frame_error[c] === 1'b1) begin
        probe_cycles[c][COUNT_FRAME].push_back(cycle);
      end
      if (probe_overflow[c] === 1'b1) begin
        probe_cycles[c][COUNT_OVERFLOW].push_back(cycle);
      end
      if (probe_discard[c] === 1'b1) begin
        probe_cycles[c][COUNT_DISCARD].push_back(cycle);
      end
    end
  endfunction

  task automatic array_step();
    array_access_t access;
    logic [255:0] word;

    // outputs are judged only once the power-up reset has acted
    if (!checks_on) begin
      return;
    end

    // command sampled at this edge, launched at the previous one
    if (arr_cmd_valid === 1'b1) begin
      if ($isunknown({arr_cmd_write, arr_cmd_bank, arr_cmd_addr})) begin
        fail("array command fields unknown while arr_cmd_valid is high");
      end else begin
        if (core_launch_reset_edges >= 3) begin
          fail($sformatf("array command at cycle %0d, launched at core_clk edge %0d of a core reset", cycle,
                         core_launch_reset_edges));
        end else if (core_launch_reset_edges > 0) begin
          $display("array command at cycle %0d, launched at core_clk edge %0d of a core reset", cycle,
                   core_launch_reset_edges);
        end
        access.id = model.on_command(cycle, arr_cmd_write, arr_cmd_bank, arr_cmd_addr);
        access.bank = arr_cmd_bank;
        access.address = arr_cmd_addr;
        access.withhold = array_error_mode && arr_cmd_addr[20];
        last_activity = cycle;
        command_log[arr_cmd_addr[23:22]].push_back(arr_cmd_addr);
        if (command_log[arr_cmd_addr[23:22]].size() > 64) begin
          void'(command_log[arr_cmd_addr[23:22]].pop_front());
        end
        if (cycle >= access_from && cycle < access_until) begin
          access_count++;
        end
        if (arr_cmd_write) begin
          write_due[cycle + 4] = access;
          write_command_cycle[arr_cmd_addr[23:22]] = cycle;
          write_command_history[arr_cmd_addr[23:22]].push_back(cycle);
          if (write_command_history[arr_cmd_addr[23:22]].size() > 8) begin
            void'(write_command_history[arr_cmd_addr[23:22]].pop_front());
          end
        end else begin
          read_due[cycle + 7] = access;
          read_command_count[arr_cmd_addr[23:22]]++;
          read_command_cycle[arr_cmd_addr[23:22]] = cycle;
        end
      end
    end else begin
      if (arr_cmd_valid !== 1'b0) begin
        fail("arr_cmd_valid unknown");
      end else if (arr_cmd_write !== 1'b0 || arr_cmd_bank !== '0 || arr_cmd_addr !== '0) begin
        fail("array command fields not zero while arr_cmd_valid is low");
      end
    end

    // write word, four cycles after its command
    if (arr_wvalid === 1'b1) begin
      if (!write_due.exists(cycle)) begin
        fail($sformatf("arr_wvalid at cycle %0d without a write command four cycles earlier", cycle));
      end else begin
        access = write_due[cycle];
        array_memory[{access.bank, access.address}] = arr_wdata;
        if (access.id >= 0 && arr_wdata !== model.requests[access.id].wdata) begin
          fail($sformatf("write word for bank %0d address 0x%06h differs from the frame's", access.bank, access.address));
        end
      end
    end else begin
      if (write_due.exists(cycle)) begin
        fail($sformatf("write command of cycle %0d got no arr_wvalid four cycles later", cycle - 4));
      end
      if (arr_wvalid !== 1'b0 || arr_wdata !== '0) begin
        fail("arr_wvalid unknown, or arr_wdata not zero while arr_wvalid is low");
      end
    end
    write_due.delete(cycle);

    // read word, driven in the eighth cycle after its command
    if (read_due.exists(cycle)) begin
      access = read_due[cycle];
      word = array_memory.exists({access.bank, access.address}) ? array_memory[{access.bank, access.address}] :
             fill_word(access.bank, access.address);
      arr_rvalid <= !access.withhold;
      arr_rdata <= access.withhold ? (array_noise ? random256() : '0) : word;
      if (access.id >= 0) begin
        model.on_read_data(access.id, !access.withhold, word);
      end
      read_due.delete(cycle);
    end else begin
      arr_rvalid <= array_noise && random_range(0, 2) == 0;
      arr_rdata <= array_noise ? random256() : '0;
    end
  endtask

  // phy receive drivers
  typedef struct packed {
    logic         valid;
    logic         sof;
    logic [127:0] data;
  } rx_entry_t;

  rx_entry_t rx_queue [4][$];
  int        rx_ready_edges [4] = '{default: 0};
  bit        rx_early_flit [4] = '{default: 0};
  bit        rx_junk [4] = '{default: 0};
  int        rx_frames_done [4] = '{default: 0};

  for (genvar c = 0; c < 4; c++) begin : g_rx
    rx_entry_t on_pins = '0;
    bit        was_in_reset = 1;
    logic         valid_pin = 1'b0;
    logic         sof_pin = 1'b0;
    logic [127:0] data_pin = '0;

    assign rx_valid[c] = valid_pin;
    assign rx_sof[c] = sof_pin;
    assign rx_data[c] = data_pin;

    always @(posedge rx_clk[c]) begin
      bit in_reset;
      in_reset = !rx_rst_n[c] || !core_rst_n;
      if (in_reset) begin
        rx_ready_edges[c] = 0;
      end else if (rx_ready_edges[c] < 1000) begin
        rx_ready_edges[c]++;
      end

      // a flit is taken from the third rising edge after both resets are released
      if (on_pins.valid && rx_ready_edges[c] >= 3) begin
        model.rx_flit(c, on_pins.sof, on_pins.data, now_ns(), cycle, 1'b0);
        last_activity = cycle;
        if (on_pins.sof) begin
          rx_frames_done[c]++;
        end
      end

      // a frame cut by a reset is not resumed
      if (in_reset && !was_in_reset) begin
        while (rx_queue[c].size() > 0 && !(rx_queue[c][0].valid && rx_queue[c][0].sof)) begin
          void'(rx_queue[c].pop_front());
        end
      end
      was_in_reset = in_reset;

      if (rx_ready_edges[c] >= 2 && rx_queue[c].size() > 0) begin
        on_pins = rx_queue[c].pop_front();
      end else if (rx_ready_edges[c] == 1 && rx_early_flit[c]) begin
        on_pins = '{1'b1, 1'b1, random128()};
        rx_early_flit[c] = 0;
      end else begin
        on_pins = '{1'b0, 1'b0, rx_junk[c] ? random128() : 128'h0};
      end
      valid_pin <= on_pins.valid;
      sof_pin <= on_pins.sof;
      data_pin <= on_pins.data;
    end
  end

  // phy transmit monitors; the transmit side takes either reset through a two-flop synchronizer on tx_clk, so a flit
  // launched at the first two tx_clk edges of a reset may still be valid, and none from the third on
  int  tx_reset_edges [4] = '{default: 0};
  int  tx_core_reset_edges [4] = '{default: 0};
  int  tx_cut_window [4] = '{default: 0};
  int  tx_sof_count [4] = '{default: 0};

  for (genvar c = 0; c < 4; c++) begin : g_tx
    frame_t collected = '0;
    int     collected_count = 0;
    real    first_ns = 0.0;
    int     first_cycle = 0;

    always @(posedge tx_clk[c]) begin
      logic  valid;
      logic  sof;
      flit_t data;
      valid = tx_valid[c];
      sof = tx_sof[c];
      data = tx_data[c];
      tx_reset_edges[c] = tx_rst_n[c] ? 0 : tx_reset_edges[c] + 1;
      tx_core_reset_edges[c] = core_rst_n ? 0 : tx_core_reset_edges[c] + 1;
      if (!tx_rst_n[c] || !core_rst_n) begin
        tx_cut_window[c] = 8;
      end else if (tx_cut_window[c] > 0) begin
        tx_cut_window[c]--;
      end

      if (checks_on) begin
        if ($isunknown({valid, sof})) begin
          fail($sformatf("tx_valid%0d or tx_sof%0d unknown", c, c));
        end else if (valid) begin
          last_activity = cycle;
          if (tx_reset_edges[c] >= 4 || tx_core_reset_edges[c] >= 4) begin
            fail($sformatf("tx_valid%0d high while the transmit side is in reset", c));
          end else if (tx_reset_edges[c] >= 2 || tx_core_reset_edges[c] >= 2) begin
            $display("tx_valid%0d launched at tx_clk edge %0d of a reset", c,
                     tx_reset_edges[c] > tx_core_reset_edges[c] ? tx_reset_edges[c] - 1 : tx_core_reset_edges[c] - 1);
          end
          if (sof) begin
            if (collected_count != 0 && tx_cut_window[c] == 0) begin
              fail($sformatf("tx_sof%0d inside a return frame after %0d flits", c, collected_count));
            end
            collected[0] = data;
            collected_count = 1;
            first_ns = now_ns();
            first_cycle = cycle;
            tx_sof_count[c]++;
          end else if (collected_count == 0) begin
            if (tx_cut_window[c] == 0) begin
              fail($sformatf("tx_valid%0d flit without tx_sof outside a frame", c));
            end
          end else begin
            collected[collected_count] = data;
            collected_count++;
            if (collected_count == 4) begin
              collected_count = 0;
              check_return(c, collected, first_ns, first_cycle);
            end
          end
        end else begin
          if (sof !== 1'b0 || data !== '0) begin
            fail($sformatf("tx_sof%0d or tx_data%0d not zero while tx_valid%0d is low", c, c, c));
          end
          if (collected_count != 0) begin
            if (tx_cut_window[c] == 0) begin
              fail($sformatf("gap on tx_valid%0d inside a return frame after %0d flits", c, collected_count));
            end
            collected_count = 0;
          end
        end
      end
    end
  end

  function automatic void check_return(int c, frame_t frame, real first_ns, int first_cycle);
    frame_t clean = '0;
    clean[0][7:0] = frame[0][7:0];
    clean[0][12:8] = frame[0][12:8];
    clean[0][17:16] = frame[0][17:16];
    clean[3][15:0] = frame[3][15:0];
    if ($isunknown(frame)) begin
      fail($sformatf("return frame on channel %0d has unknown bits", c));
      return;
    end
    if (frame[0][7:0] != OP_RETURN) begin
      fail($sformatf("return frame on channel %0d has opcode 0x%02h", c, frame[0][7:0]));
    end
    if (frame[0] != clean[0] || frame[3] != clean[3]) begin
      fail($sformatf("return frame on channel %0d has non-zero reserved bits", c));
    end
    if (frame_crc(frame) != frame[3][15:0]) begin
      fail($sformatf("return frame on channel %0d has a bad CRC", c));
    end
    if (frame[0][17:16] == 2'd3) begin
      fail($sformatf("return frame on channel %0d has the unused status 3", c));
    end
    model.on_return(c, frame[0][12:8], frame[0][17:16], {frame[2], frame[1]}, first_ns, first_cycle, cycle);
  endfunction

  // scan mode stays off: outputs must be low and the chains unused
  always @(posedge core_clk) begin
    scan_in <= 20'(random32());
    if (checks_on && scan_out !== '0) begin
      fail("scan_out not low while scan_mode is 0");
    end
  end

  // AXI4-Lite manager, launching 51 ps after each ctl_clk_out edge
  typedef struct {
    bit          address_done;
    bit          data_done;
    bit          aborted;
    int          address_cycle;
    int          data_cycle;
    int          response_cycle;
    logic [1:0]  response;
    logic [31:0] data;
  } axil_result_t;

  // AXI4-Lite rules seen from the manager
  int   axil_aw_count = 0;
  int   axil_w_count = 0;
  int   axil_b_count = 0;
  int   axil_ar_count = 0;
  int   axil_r_count = 0;
  bit   axil_b_pending = 0;
  bit   axil_r_pending = 0;
  logic [1:0]  axil_bresp_held = '0;
  logic [1:0]  axil_rresp_held = '0;
  logic [31:0] axil_rdata_held = '0;
  bit   ctl_rst_prev = 0;
  int   ctl_reset_edges = 0;
  real  ctl_last_rise = -1.0;
  real  ctl_tolerance_ns = 0.003;

  // The ctl reset reaches the register file's ports through a two-flop synchronizer on ctl_clk, so outputs launched
  // at the first two ctl_clk edges of a reset still follow the protocol, and those from the third edge on are low.
  // The divider is cleared at the third core_clk edge of a core reset, so the one irregular period ends with the
  // rise at the fourth.
  always @(posedge ctl_clk_out) begin
    core_edges_since_ctl = 0;
    ctl_reset_edges = ctl_rst_n ? 0 : ctl_reset_edges + 1;
    if (checks_on) begin
      if (ctl_last_rise >= 0.0) begin
        real interval;
        interval = now_ns() - ctl_last_rise;
        if (interval < 2.0 * period_ns - ctl_tolerance_ns || interval > 2.0 * period_ns + ctl_tolerance_ns) begin
          if (cycle == ctl_irregular_at) begin
            ctl_irregular_at = -1;
          end else begin
            fail($sformatf("ctl_clk_out period %0.3f ns, expected %0.3f ns", interval, 2.0 * period_ns));
          end
        end
      end
      if ($isunknown({axil_awready, axil_wready, axil_arready, axil_bvalid, axil_rvalid, ctl_irq})) begin
        fail("AXI4-Lite ready, valid or ctl_irq unknown");
      end
      if (ctl_reset_edges >= 4) begin
        if ({axil_awready, axil_wready, axil_arready, axil_bvalid, axil_rvalid, ctl_irq} !== 6'b0) begin
          fail("AXI4-Lite ready or valid outputs, or ctl_irq, not low during ctl reset");
        end
      end
      if (axil_b_pending && (axil_bvalid !== 1'b1 || axil_bresp !== axil_bresp_held) && ctl_rst_n && ctl_rst_prev) begin
        fail("axil_bvalid or axil_bresp changed before axil_bready");
      end
      if (axil_r_pending && (axil_rvalid !== 1'b1 || axil_rresp !== axil_rresp_held || axil_rdata !== axil_rdata_held) &&
          ctl_rst_n && ctl_rst_prev) begin
        fail("axil_rvalid, axil_rdata or axil_rresp changed before axil_rready");
      end
      if (axil_bvalid === 1'b1 && (axil_aw_count <= axil_b_count || axil_w_count <= axil_b_count)) begin
        fail("axil_bvalid without a write waiting for its response");
      end
      if (axil_rvalid === 1'b1 && axil_ar_count <= axil_r_count) begin
        fail("axil_rvalid without a read waiting for its data");
      end
    end
    ctl_last_rise = now_ns();

    if (ctl_reset_edges >= 4) begin
      axil_aw_count = 0;
      axil_w_count = 0;
      axil_b_count = 0;
      axil_ar_count = 0;
      axil_r_count = 0;
      axil_b_pending = 0;
      axil_r_pending = 0;
    end else begin
      axil_aw_count += axil_awvalid && axil_awready === 1'b1;
      axil_w_count += axil_wvalid && axil_wready === 1'b1;
      axil_b_count += axil_bvalid === 1'b1 && axil_bready;
      axil_ar_count += axil_arvalid && axil_arready === 1'b1;
      axil_r_count += axil_rvalid === 1'b1 && axil_rready;
      axil_b_pending = axil_bvalid === 1'b1 && !axil_bready;
      axil_r_pending = axil_rvalid === 1'b1 && !axil_rready;
      axil_bresp_held = axil_bresp;
      axil_rresp_held = axil_rresp;
      axil_rdata_held = axil_rdata;
    end
    ctl_rst_prev = ctl_rst_n;
  end

  // traffic generators
  bit         gen_on [4] = '{default: 0};
  int         gen_read_percent [4] = '{default: 0};
  int         gen_serial [4] = '{default: 0};
  int         tag_serial [4] = '{default: 0};
  logic [23:0] bank_written [16][$];
  logic [23:0] recent_address [4][$];

  // the bench program; its tasks are class methods so that each compiles on its own
  int dut_count [4][8] = '{default: '{default: 0}};

  class mbr_tb_program;

    function automatic void send_flit(int c, bit valid, bit sof, flit_t data);
      rx_queue[c].push_back('{valid, sof, data});
    endfunction

    function automatic void send_frame(int c, frame_t frame, int gap = 0);
      for (int i = 0; i < 4; i++) begin
        send_flit(c, 1'b1, i == 0, frame[i]);
      end
      for (int i = 0; i < gap; i++) begin
        send_flit(c, 1'b0, 1'b0, '0);
      end
    endfunction

    function automatic void send_request(int c, bit write, int tag, int bank, logic [23:0] address,
                                         logic [255:0] wdata = random256());
      send_frame(c, request_frame(write ? OP_WRITE : OP_READ, 5'(tag), 4'(bank), address, wdata));
    endfunction

    function automatic logic [23:0] channel_address(int c, int offset);
      return {2'(c), 22'(offset)};
    endfunction

    function automatic int fresh_tag(int c);
      return tag_serial[c]++ % 32;
    endfunction

    function automatic void generate_request(int c);
      int          serial = gen_serial[c]++;
      bit          write = random_range(0, 99) >= gen_read_percent[c];
      int          bank = 4 * c + serial % 4;
      logic [23:0] address;
      // a request never repeats one of the last sixteen of its channel, so each command names its frame
      for (int attempt = 0; attempt < 8; attempt++) begin
        if (!write && bank_written[bank].size() > 0 && random_range(0, 3) != 0) begin
          address = bank_written[bank][random_range(0, bank_written[bank].size() - 1)];
        end else begin
          address = channel_address(c, 22'(random32()));
        end
        if (!(address inside {recent_address[c]})) begin
          break;
        end
      end
      recent_address[c].push_back(address);
      if (recent_address[c].size() > 16) begin
        void'(recent_address[c].pop_front());
      end
      if (write) begin
        bank_written[bank].push_back(address);
        if (bank_written[bank].size() > 16) begin
          void'(bank_written[bank].pop_front());
        end
      end
      send_request(c, write, fresh_tag(c), bank, address);
    endfunction

    task automatic axil_write_op(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                 input int address_wait, input int data_wait, input int response_wait,
                                 output axil_result_t result);
      int edges = 0;
      result = '{default: 0};
      @(posedge ctl_clk_out);
      #(launch_ps);
      while (!(result.address_done && result.data_done)) begin
        if (!result.address_done && edges >= address_wait) begin
          axil_awvalid_drive = 1'b1;
          -> inputs_changed;
          axil_awaddr_drive = address;
          -> inputs_changed;
        end
        if (!result.data_done && edges >= data_wait) begin
          axil_wvalid_drive = 1'b1;
          -> inputs_changed;
          axil_wdata_drive = data;
          -> inputs_changed;
          axil_wstrb_drive = strobe;
          -> inputs_changed;
        end
        @(posedge ctl_clk_out);
        edges++;
        if (axil_awvalid && axil_awready === 1'b1) begin
          result.address_done = 1;
          result.address_cycle = cycle;
        end
        if (axil_wvalid && axil_wready === 1'b1) begin
          result.data_done = 1;
          result.data_cycle = cycle;
        end
        #(launch_ps);
        if (result.address_done) begin
          axil_awvalid_drive = 1'b0;
          -> inputs_changed;
          axil_awaddr_drive = 12'(random32());
          -> inputs_changed;
        end
        if (result.data_done) begin
          axil_wvalid_drive = 1'b0;
          -> inputs_changed;
          axil_wdata_drive = random32();
          -> inputs_changed;
          axil_wstrb_drive = 4'(random32());
          -> inputs_changed;
        end
        if (!ctl_rst_n) begin
          axil_awvalid_drive = 1'b0;
          -> inputs_changed;
          axil_wvalid_drive = 1'b0;
          -> inputs_changed;
          result.aborted = 1;
          return;
        end
        if (edges > 100) begin
          fail($sformatf("AXI4-Lite write to 0x%03h not taken within 100 ctl_clk cycles", address));
          axil_awvalid_drive = 1'b0;
          -> inputs_changed;
          axil_wvalid_drive = 1'b0;
          -> inputs_changed;
          result.aborted = 1;
          return;
        end
      end

      edges = 0;
      forever begin
        axil_bready_drive = edges >= response_wait;
        -> inputs_changed;
        @(posedge ctl_clk_out);
        edges++;
        if (axil_bvalid === 1'b1 && axil_bready) begin
          result.response = axil_bresp;
          result.response_cycle = cycle;
          #(launch_ps);
          axil_bready_drive = 1'b0;
          -> inputs_changed;
          return;
        end
        #(launch_ps);
        if (!ctl_rst_n) begin
          axil_bready_drive = 1'b0;
          -> inputs_changed;
          result.aborted = 1;
          return;
        end
        if (edges > 100) begin
          fail($sformatf("AXI4-Lite write to 0x%03h got no response within 100 ctl_clk cycles", address));
          axil_bready_drive = 1'b0;
          -> inputs_changed;
          result.aborted = 1;
          return;
        end
      end
    endtask

    task automatic axil_read_op(input logic [11:0] address, input int response_wait, output axil_result_t result);
      int edges = 0;
      result = '{default: 0};
      @(posedge ctl_clk_out);
      #(launch_ps);
      axil_arvalid_drive = 1'b1;
      -> inputs_changed;
      axil_araddr_drive = address;
      -> inputs_changed;
      while (!result.address_done) begin
        @(posedge ctl_clk_out);
        edges++;
        if (axil_arready === 1'b1) begin
          result.address_done = 1;
          result.address_cycle = cycle;
        end
        #(launch_ps);
        if (result.address_done) begin
          axil_arvalid_drive = 1'b0;
          -> inputs_changed;
          axil_araddr_drive = 12'(random32());
          -> inputs_changed;
        end
        if (!ctl_rst_n) begin
          axil_arvalid_drive = 1'b0;
          -> inputs_changed;
          result.aborted = 1;
          return;
        end
        if (edges > 100) begin
          fail($sformatf("AXI4-Lite read of 0x%03h not taken within 100 ctl_clk cycles", address));
          axil_arvalid_drive = 1'b0;
          -> inputs_changed;
          result.aborted = 1;
          return;
        end
      end

      edges = 0;
      forever begin
        axil_rready_drive = edges >= response_wait;
        -> inputs_changed;
        @(posedge ctl_clk_out);
        edges++;
        if (axil_rvalid === 1'b1 && axil_rready) begin
          result.response = axil_rresp;
          result.data = axil_rdata;
          result.response_cycle = cycle;
          #(launch_ps);
          axil_rready_drive = 1'b0;
          -> inputs_changed;
          return;
        end
        #(launch_ps);
        if (!ctl_rst_n) begin
          axil_rready_drive = 1'b0;
          -> inputs_changed;
          result.aborted = 1;
          return;
        end
        if (edges > 100) begin
          fail($sformatf("AXI4-Lite read of 0x%03h got no data within 100 ctl_clk cycles", address));
          axil_rready_drive = 1'b0;
          -> inputs_changed;
          result.aborted = 1;
          return;
        end
      end
    endtask

    task automatic write_register(input logic [11:0] address, input logic [31:0] data,
                                  input logic [3:0] strobe = 4'hF, input logic [1:0] expected = RESP_OKAY);
      axil_result_t result;
      axil_write_op(address, data, strobe, 0, 0, 0, result);
      if (!result.aborted && result.response !== expected) begin
        fail($sformatf("write to 0x%03h answered %0d, expected %0d", address, result.response, expected));
      end
    endtask

    task automatic read_register(input logic [11:0] address, output logic [31:0] data,
                                 input logic [1:0] expected = RESP_OKAY);
      axil_result_t result;
      axil_read_op(address, 0, result);
      data = result.data;
      if (!result.aborted && result.response !== expected) begin
        fail($sformatf("read of 0x%03h answered %0d, expected %0d", address, result.response, expected));
      end
      if (!result.aborted && $isunknown(result.data)) begin
        fail($sformatf("read of 0x%03h returned unknown bits", address));
      end
    endtask

    task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input string what);
      logic [31:0] value;
      read_register(address, value);
      if (value !== expected) begin
        fail($sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h", what, address, value, expected));
      end
    endtask

    task automatic set_busy_time(int read_busy, int write_busy);
      write_register(REG_BUSY_TIME, {20'h0, 4'(write_busy), 4'h0, 4'(read_busy)});
      model.read_busy = read_busy;
      model.write_busy = write_busy;
    endtask

    // resets, asserted and released at odd picoseconds
    task automatic after_core_edge(int offset_ps = 151);
      @(posedge core_clk);
      #(offset_ps);
    endtask

    task automatic assert_resets(bit core, bit ctl, logic [3:0] rx, logic [3:0] tx);
      if (core) begin
        core_rst_n_drive = 1'b0;
        -> inputs_changed;
        ctl_irregular_at = cycle + 4;
      end
      if (ctl) begin
        ctl_rst_n_drive = 1'b0;
        -> inputs_changed;
        irq_enable_value = 0;
        model.read_busy = 4;
        model.write_busy = 4;
      end
      for (int c = 0; c < 4; c++) begin
        if (rx[c]) begin
          rx_rst_n_drive[c] = 1'b0;
          -> inputs_changed;
          model.rx_reset(c, now_ns());
        end
        if (tx[c]) begin
          tx_rst_n_drive[c] = 1'b0;
          -> inputs_changed;
          model.tx_reset_assert(c, cycle + 1);
        end
      end
    endtask

    task automatic release_resets(bit core, bit ctl, logic [3:0] rx, logic [3:0] tx);
      if (core) begin
        core_rst_n_drive = 1'b1;
        -> inputs_changed;
      end
      if (ctl) begin
        ctl_rst_n_drive = 1'b1;
        -> inputs_changed;
      end
      for (int c = 0; c < 4; c++) begin
        if (rx[c]) begin
          rx_rst_n_drive[c] = 1'b1;
          -> inputs_changed;
        end
        if (tx[c]) begin
          tx_rst_n_drive[c] = 1'b1;
          -> inputs_changed;
          model.tx_reset_release(c, cycle + 1, now_ns());
        end
      end
    endtask

    // hold resets for a number of core periods; starts just after a core edge
    task automatic reset_pulse(bit core, bit ctl, logic [3:0] rx, logic [3:0] tx, int periods, int offset_ps = 151);
      after_core_edge(offset_ps);
      assert_resets(core, ctl, rx, tx);
      #(periods * period_ps);
      release_resets(core, ctl, rx, tx);
    endtask

    task automatic traffic(bit on, int read_percent = 50);
      for (int c = 0; c < 4; c++) begin
        gen_on[c] = on;
        gen_read_percent[c] = read_percent;
      end
    endtask

    task automatic wait_cycles(int count);
      repeat (count) @(posedge core_clk);
    endtask

    task automatic wait_rx_empty(int c);
      int guard = 0;
      while (rx_queue[c].size() > 0 && guard < 5000) begin
        @(posedge core_clk);
        guard++;
      end
    endtask

    // stop the generators and wait until nothing moves, then decide every open request
    task automatic drain(int quiet_cycles = 60);
      int start = cycle;
      traffic(0);
      for (int c = 0; c < 4; c++) begin
        wait_rx_empty(c);
      end
      last_activity = cycle;
      while (cycle - last_activity < quiet_cycles) begin
        @(posedge core_clk);
        if (cycle - start > 20000) begin
          fail("traffic did not drain");
          break;
        end
      end
      model.settle(cycle);
    endtask

    // registers against the model
    task automatic check_registers(string where);
      logic [31:0] value;
      logic [31:0] expected_conflict = 0;
      logic [31:0] expected_error = 0;
      logic [31:0] mask_exact = 0;
      logic [31:0] status;
      int low;
      int high;

      for (int c = 0; c < 4; c++) begin
        for (int k = 0; k < 8; k++) begin
          read_register(counter_address(c, k), value);
          dut_count[c][k] = int'(value[15:0]);
          model.counter_range(c, k, low, high);
          if (value[31:16] !== 0 || int'(value[15:0]) < low || int'(value[15:0]) > high) begin
            if (low == high) begin
              fail($sformatf("%s: channel %0d %s reads %0d, expected %0d", where, c, counter_name(k), value, low));
            end else begin
              fail($sformatf("%s: channel %0d %s reads %0d, expected %0d to %0d", where, c, counter_name(k), value,
                             low, high));
            end
          end
        end
      end

      for (int c = 0; c < 4; c++) begin
        $display("%s: channel %0d reads %0d writes %0d conflicts %0d crc %0d frame %0d overflow %0d tag %0d discard %0d",
                 where, c, dut_count[c][0], dut_count[c][1], dut_count[c][2], dut_count[c][3], dut_count[c][4],
                 dut_count[c][5], dut_count[c][6], dut_count[c][7]);
      end
      for (int b = 0; b < 16; b++) begin
        expected_conflict[b] = model.bank_conflict[b];
      end
      read_register(REG_BANK_CONFLICT, value);
      if (value !== expected_conflict) begin
        fail($sformatf("%s: BANK_CONFLICT reads 0x%08h, expected 0x%08h", where, value, expected_conflict));
      end

      for (int c = 0; c < 4; c++) begin
        expected_error[8 * c + ERROR_CRC] = model.channel_error[c][ERROR_CRC];
        expected_error[8 * c + ERROR_FRAME] = model.channel_error[c][ERROR_FRAME];
        expected_error[8 * c + ERROR_TAG] = model.channel_error[c][ERROR_TAG];
        expected_error[8 * c + ERROR_OVERFLOW] = dut_count[c][COUNT_OVERFLOW] != 0;
        expected_error[8 * c + ERROR_DISCARD] = dut_count[c][COUNT_DISCARD] != 0;
      end
      read_register(REG_CHANNEL_ERROR, value);
      if (value !== expected_error) begin
        fail($sformatf("%s: CHANNEL_ERROR reads 0x%08h, expected 0x%08h", where, value, expected_error));
      end

      status = irq_status_of(expected_conflict, expected_error);
      expect_register(REG_IRQ_STATUS, status, where);
      @(posedge ctl_clk_out);
      @(posedge ctl_clk_out);
      if (ctl_irq !== |(status & irq_enable_value)) begin
        fail($sformatf("%s: ctl_irq is %b with IRQ_STATUS 0x%0h and IRQ_ENABLE 0x%0h", where, ctl_irq, status,
                       irq_enable_value));
      end
    endtask

    task automatic clear_registers();
      for (int c = 0; c < 4; c++) begin
        for (int k = 0; k < 8; k++) begin
          write_register(counter_address(c, k), random32(), 4'(random32()));
        end
      end
      write_register(REG_BANK_CONFLICT, 32'h0000_FFFF);
      write_register(REG_CHANNEL_ERROR, 32'h1F1F_1F1F);
      model.clear_all();
    endtask

    task automatic checkpoint(string where);
      drain();
      check_registers(where);
      clear_registers();
    endtask


    task automatic power_up();
      int periods = test_name == "reset_min" ? 10 : 16;
      #(periods * period_ps + 151);
      release_resets(1, 1, 4'hF, 4'hF);
      checks_on = 1;
      wait_cycles(16);
      if (core_edges_since_ctl > 4) begin
        finish_run();
      end
      expect_register(REG_ID, ID_VALUE, "ID after reset");
      expect_register(REG_BUSY_TIME, BUSY_TIME_RESET, "BUSY_TIME after reset");
      expect_register(REG_IRQ_ENABLE, 0, "IRQ_ENABLE after reset");
    endtask


    // tests
    `include "mbr_tb_tests.svh"

  endclass

  mbr_tb_program bench;

  for (genvar c = 0; c < 4; c++) begin : g_generator
    always @(posedge rx_clk[c]) begin
      if (gen_on[c] && rx_queue[c].size() < 6) begin
        bench.generate_request(c);
      end
    end
  end

  // watchdog
  longint watchdog_ps = 100000000;

  initial begin
    wait (clocks_run);
    #(watchdog_ps);
    fail($sformatf("watchdog: test %s still running after %0d ns", test_name, watchdog_ps / 1000));
    finish_run();
  end

  // +test= may name several tests, separated by commas, which run one after another; the first sets the clocks
  function automatic void split_tests();
    string names = test_name;
    int    start = 0;
    for (int i = 0; i <= names.len(); i++) begin
      if (i == names.len() || names[i] == ",") begin
        if (start == 0) begin
          test_name = names.substr(0, i - 1);
        end else begin
          later_tests.push_back(names.substr(start, i - 1));
        end
        start = i + 1;
      end
    end
  endfunction

  function automatic void finish_run();
    $display("FIGURE cycles %0d", cycle);
    if (model.checked_reads > 0) begin
      $display("FIGURE read_latency_cycles %0d", int'($ceil(model.worst_latency_ns / period_ns - 0.001)));
    end
    if (model.reset_returns > 0) begin
      $display("returns after a transmit reset: %0d, the latest %0.2f core cycles after the later of the last request flit and the rise of tx_rst_n",
               model.reset_returns, model.worst_reset_ns / period_ns);
    end
    $display("test %s: %0d commands, %0d returns, %0d reads timed", test_name, model.commands_seen,
             model.returns_seen, model.checked_reads);
    if (error_count > 0) begin
      $display("BENCH FAIL: %0d failed checks, the first: %s", error_count, first_error);
      $error("bench failed");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endfunction

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    split_tests();
    random_seed(seed, test_name);
    half_ps[CORE] = even_ps(period_ns / 2.0);
    period_ps = 2 * half_ps[CORE];
    period_ns = real'(period_ps) / 1000.0;
    watchdog_ps = 60000 * longint'(period_ps);
    model = new(period_ns);
    phase_ps[CORE] = even_ps(period_ns);
    for (int c = 0; c < 4; c++) begin
      half_ps[RX + c] = half_ps[CORE];
      half_ps[TX + c] = half_ps[CORE];
      phase_ps[RX + c] = even_ps(period_ns * real'(random_range(20, 980)) / 1000.0);
      phase_ps[TX + c] = even_ps(period_ns * real'(random_range(20, 980)) / 1000.0);
    end

    // scan_clk runs at its own 10 ns period although scan_mode stays 0, so that a clock root that lets
    // it through is seen
    half_ps[SCAN] = 5000;
    phase_ps[SCAN] = even_ps(real'(random_range(20, 9980)) / 1000.0);
    for (int c = 0; c < 4; c++) begin
      gen_read_percent[c] = 50;
    end

    if (crc16(384'h313233343536373839, 72) != 16'h29B1) begin
      fail("bench CRC model does not give 0x29B1 over \"123456789\"");
    end

    bench = new;
    bench.test_setup();
    clocks_run = 1;
    bench.power_up();
    bench.run_test();
    foreach (later_tests[i]) begin
      bench.checkpoint($sformatf("end of %s", test_name));
      test_name = later_tests[i];
      random_seed(seed, test_name);
      bench.run_test();
    end
    bench.drain();
    bench.check_registers("end of run");
    finish_run();
  end

endmodule
