// clock set-up before the clocks start
task automatic test_setup();
  if (test_name == "phase") begin
    phase_ps[RX + 0] = even_ps(0.004);
    phase_ps[RX + 1] = even_ps(period_ns - 0.004);
    phase_ps[RX + 2] = even_ps(0.25 * period_ns);
    phase_ps[RX + 3] = even_ps(0.75 * period_ns);
    phase_ps[TX + 0] = even_ps(period_ns + 0.002);
    phase_ps[TX + 1] = even_ps(2.0 * period_ns - 0.002);
    phase_ps[TX + 2] = even_ps(period_ns);
    phase_ps[TX + 3] = even_ps(1.5 * period_ns);
    for (int c = 0; c < 4; c++) begin
      jitter_ps[RX + c] = 60;
      jitter_ps[TX + c] = 60;
    end
    jitter_ps[CORE] = 20;
    ctl_tolerance_ns = 0.045;
  end
  if (test_name == "saturation") begin
    watchdog_ps = 90000 * longint'(period_ps);
  end
  if (test_name == "saturation_long") begin
    watchdog_ps = 400000 * longint'(period_ps);
  end
  if (test_name == "event_timing") begin
    watchdog_ps = 200000 * longint'(period_ps);
  end
endtask

task automatic run_test();
  case (test_name)
    "workload": test_workload();
    "errors": test_errors();
    "reset_alone": test_reset_alone();
    "reset_min": test_reset_min();
    "tx_reset": test_tx_reset();
    "write_reset": test_write_reset();
    "handshake_reset": test_handshake_reset();
    "conflict_reuse": test_conflict_reuse();
    "phase": test_phase();
    "slot_phase": begin
      test_slot_phase();
      test_burst_phase();
    end
    "axil": begin
      test_axil();
      test_axil_reset();
    end
    "model": test_model();
    "saturation": test_saturation();
    "saturation_long": test_saturation_long();
    "event_timing": test_event_timing();
    default: fail($sformatf("unknown test %s", test_name));
  endcase
endtask

// helpers for directed frames
function automatic frame_t directed_frame(int c, bit write, int tag, int bank, int offset);
  return request_frame(write ? OP_WRITE : OP_READ, 5'(tag), 4'(bank), channel_address(c, offset), random256());
endfunction

function automatic frame_t recrc(frame_t frame);
  frame[3][15:0] = frame_crc(frame);
  return frame;
endfunction

function automatic void send_crc_error(int c);
  frame_t frame = directed_frame(c, 1'b1, fresh_tag(c), 4 * c, random_range(0, 63));
  int     position = random_range(0, 127);
  frame[1][position] ^= 1'b1;
  send_frame(c, frame);
endfunction

task automatic wait_rx_edge(int c);
  case (c)
    0: @(posedge rx_clock_0);
    1: @(posedge rx_clock_1);
    2: @(posedge rx_clock_2);
    default: @(posedge rx_clock_3);
  endcase
endtask

task automatic wait_tx_edge(int c);
  case (c)
    0: @(posedge tx_clock_0);
    1: @(posedge tx_clock_1);
    2: @(posedge tx_clock_2);
    default: @(posedge tx_clock_3);
  endcase
endtask

task automatic wait_all_sent();
  for (int c = 0; c < 4; c++) begin
    wait_rx_empty(c);
  end
endtask

task automatic wait_read_command(int c);
  int previous = read_command_count[c];
  int guard = 0;
  while (read_command_count[c] == previous && guard < 400) begin
    @(posedge core_clk);
    #101;
    guard++;
  end
  if (guard >= 400) begin
    fail($sformatf("bench: no read command of channel %0d appeared", c));
  end
endtask

task automatic wait_frame_start(int c);
  int previous = rx_frames_done[c];
  int guard = 0;
  while (rx_frames_done[c] == previous && guard < 400) begin
    @(posedge core_clk);
    guard++;
  end
endtask

// run 1: all four channels at full rate without conflicts or tag reuse
task automatic test_workload();
  int window = 2000;
  traffic(1, 50);
  wait_cycles(200);
  access_from = cycle + 2;
  access_until = access_from + window;
  wait_cycles(window + 40);
  drain();
  $display("FIGURE access_rate_pct %0d", (100 * access_count) / window);
endtask

// run 2: frame errors, conflicts, tag reuse, array errors, counters, clears and overflow
task automatic test_errors();
  frame_t frame;
  int     serial [4];
  int     tag;
  int     bank;
  int     opcodes [4] = '{8'h00, 8'h03, 8'h81, 8'hFF};
  int     flit0_bits [7] = '{13, 15, 20, 31, 56, 100, 127};
  int     flit3_bits [3] = '{16, 64, 127};
  int     step;
  int     sticky_step;
  int     step_odd;
  int     step_even;

  // frame checks, in the order the specification gives them
  array_noise = 1;
  for (int c = 0; c < 4; c++) begin
    rx_junk[c] = 1;
    send_request(c, 1'b0, fresh_tag(c), 4 * c + 0, channel_address(c, 1));
    send_request(c, 1'b1, fresh_tag(c), 4 * c + 1, channel_address(c, 2));
    send_crc_error(c);
    frame = directed_frame(c, 1'b0, fresh_tag(c), 4 * c + 2, 3);
    frame[3][0] ^= 1'b1;
    send_frame(c, frame);
    frame = directed_frame(c, 1'b0, fresh_tag(c), 4 * c + 2, 3);
    frame[0][7:0] = 8'h00;
    send_frame(c, frame);
    foreach (opcodes[i]) begin
      frame = directed_frame(c, 1'b0, fresh_tag(c), 4 * c + 3, 4);
      frame[0][7:0] = 8'(opcodes[i]);
      send_frame(c, recrc(frame), i % 2);
    end
    foreach (flit0_bits[i]) begin
      frame = directed_frame(c, 1'b1, fresh_tag(c), 4 * c + 3, 5);
      frame[0][flit0_bits[i]] = 1'b1;
      send_frame(c, recrc(frame));
    end
    foreach (flit3_bits[i]) begin
      frame = directed_frame(c, 1'b0, fresh_tag(c), 4 * c + 3, 6);
      frame[3][flit3_bits[i]] = 1'b1;
      send_frame(c, frame);
    end
    send_request(c, 1'b0, fresh_tag(c), 4 * c + 0, channel_address(c, 2));

    // broken sof sequences
    send_flit(c, 1'b1, 1'b1, random128());
    send_flit(c, 1'b1, 1'b0, random128());
    send_request(c, 1'b1, fresh_tag(c), 4 * c + 1, channel_address(c, 7));
    send_flit(c, 1'b1, 1'b1, random128());
    send_flit(c, 1'b1, 1'b1, random128());
    send_flit(c, 1'b1, 1'b1, random128());
    send_request(c, 1'b0, fresh_tag(c), 4 * c + 2, channel_address(c, 7));
    send_flit(c, 1'b1, 1'b0, random128());
    send_flit(c, 1'b0, 1'b0, random128());
    send_flit(c, 1'b1, 1'b0, random128());
    send_flit(c, 1'b1, 1'b0, random128());
    frame = directed_frame(c, 1'b0, fresh_tag(c), 4 * c + 3, 2);
    send_flit(c, 1'b1, 1'b1, frame[0]);
    send_flit(c, 1'b0, 1'b0, '0);
    send_flit(c, 1'b1, 1'b0, frame[1]);
    send_flit(c, 1'b0, 1'b0, '0);
    send_flit(c, 1'b0, 1'b0, '0);
    send_flit(c, 1'b1, 1'b0, frame[2]);
    send_flit(c, 1'b1, 1'b0, frame[3]);
    send_flit(c, 1'b1, 1'b0, random128());
    send_request(c, 1'b0, fresh_tag(c), 4 * c + 0, channel_address(c, 7));
    frame = directed_frame(c, 1'b1, fresh_tag(c), 4 * c + 1, 8);
    send_flit(c, 1'b1, 1'b1, frame[0]);
    send_flit(c, 1'b1, 1'b0, frame[1]);
    send_flit(c, 1'b1, 1'b0, frame[2]);
    send_frame(c, directed_frame(c, 1'b1, fresh_tag(c), 4 * c + 2, 8));
  end
  wait_all_sent();
  wait_cycles(80);

  // conflicts on one channel: read busy 9, write busy 13, and a conflict does not extend the busy time
  set_busy_time(9, 13);
  for (int c = 0; c < 4; c++) begin
    for (int i = 0; i < 4; i++) begin
      send_request(c, 1'b0, fresh_tag(c), 4 * c, channel_address(c, 1 + i));
    end
    send_request(c, 1'b1, fresh_tag(c), 4 * c + 1, channel_address(c, 9));
    send_request(c, 1'b1, fresh_tag(c), 4 * c + 2, channel_address(c, 10));
    send_request(c, 1'b0, fresh_tag(c), 4 * c + 2, channel_address(c, 11));
    send_request(c, 1'b0, fresh_tag(c), 4 * c + 2, channel_address(c, 12));
    send_request(c, 1'b1, fresh_tag(c), 4 * c + 2, channel_address(c, 13));
    send_request(c, 1'b0, fresh_tag(c), 4 * c + 2, channel_address(c, 10));
    send_request(c, 1'b1, fresh_tag(c), 4 * c + 3, channel_address(c, 14));
  end
  wait_all_sent();
  wait_cycles(60);

  // the busy window ends exactly N cycles after the command: a request N cycles later conflicts, N + 1 does not
  for (int n = 7; n <= 8; n++) begin
    set_busy_time(n, n + 4);
    for (int c = 0; c < 4; c++) begin
      send_request(c, 1'b0, fresh_tag(c), 4 * c, channel_address(c, 20));
      send_request(c, 1'b1, fresh_tag(c), 4 * c + 1, channel_address(c, 21));
      send_request(c, 1'b0, fresh_tag(c), 4 * c, channel_address(c, 22));
      send_request(c, 1'b0, fresh_tag(c), 4 * c + 2, channel_address(c, 23));
      send_request(c, 1'b0, fresh_tag(c), 4 * c + 1, channel_address(c, 24));
      send_request(c, 1'b0, fresh_tag(c), 4 * c + 3, channel_address(c, 25));
    end
    wait_all_sent();
    wait_cycles(60);
  end

  // conflicts between channels: channel g goes first on bank 4g+3, the others follow two frames later
  set_busy_time(15, 15);
  for (int g = 0; g < 4; g++) begin
    for (int c = 0; c < 4; c++) begin
      if (c == g) begin
        send_request(c, g % 2 == 1, fresh_tag(c), 4 * g + 3, channel_address(c, 20 + g));
        send_request(c, 1'b1, fresh_tag(c), 4 * c + 2, channel_address(c, 30));
      end else begin
        send_request(c, 1'b1, fresh_tag(c), 4 * c + 0, channel_address(c, 31));
        send_request(c, 1'b0, fresh_tag(c), 4 * c + 1, channel_address(c, 31));
        send_request(c, (c + g) % 2 == 1, fresh_tag(c), 4 * g + 3, channel_address(c, 20 + g));
        send_request(c, 1'b0, fresh_tag(c), 4 * c + 2, channel_address(c, 30));
      end
    end
    wait_all_sent();
    wait_cycles(40);
  end
  set_busy_time(4, 4);

  // tag reuse: a read holds its tag, a write does not, and a held tag wins over a busy bank
  for (int c = 0; c < 4; c++) begin
    tag = fresh_tag(c);
    send_request(c, 1'b0, tag, 4 * c + 0, channel_address(c, 40));
    send_request(c, 1'b0, tag, 4 * c + 1, channel_address(c, 41));
    send_request(c, 1'b1, tag, 4 * c + 2, channel_address(c, 40));
    send_request(c, 1'b0, fresh_tag(c), 4 * c + 3, channel_address(c, 42));
    tag = fresh_tag(c);
    send_request(c, 1'b1, tag, 4 * c + 0, channel_address(c, 43));
    send_request(c, 1'b0, tag, 4 * c + 1, channel_address(c, 43));
    tag = fresh_tag(c);
    send_request(c, 1'b1, tag, 4 * c + 2, channel_address(c, 44));
    send_request(c, 1'b1, tag, 4 * c + 3, channel_address(c, 45));
    tag = fresh_tag(c);
    send_request(c, 1'b0, tag, 4 * c + 0, channel_address(c, 46));
    send_request(c, 1'b0, tag, 4 * c + 0, channel_address(c, 47));
    send_request(c, 1'b0, fresh_tag(c), 4 * c + 1, channel_address(c, 40));
  end
  wait_all_sent();
  wait_cycles(80);
  for (int c = 0; c < 4; c++) begin
    send_request(c, 1'b0, tag_serial[c] - 1, 4 * c + 2, channel_address(c, 40));
  end
  wait_all_sent();
  wait_cycles(60);

  // array errors: reads with address bit 20 get no arr_rvalid
  array_error_mode = 1;
  for (int c = 0; c < 4; c++) begin
    for (int i = 0; i < 6; i++) begin
      send_request(c, 1'b0, fresh_tag(c), 4 * c + i % 4, channel_address(c, i % 2 == 0 ? 24'h10_0001 + i : 40 + i));
    end
  end
  wait_all_sent();
  wait_cycles(60);
  array_error_mode = 0;
  array_noise = 0;
  for (int c = 0; c < 4; c++) begin
    rx_junk[c] = 0;
  end
  checkpoint("errors");

  // a clear that meets new events; core resets of odd and even length put ctl_clk differently against the
  // release, and the counter sweep must step at the same trial after both
  clear_sweep(1'b0, 1, step);
  clear_sweep(1'b1, 3, sticky_step);
  reset_pulse(1, 0, 0, 0, 11);
  wait_cycles(20);
  clear_sweep(1'b0, 1, step_odd);
  reset_pulse(1, 0, 0, 0, 12);
  wait_cycles(20);
  clear_sweep(1'b0, 1, step_even);
  if (step_odd != step || step_even != step) begin
    fail($sformatf("clear sweep steps at trial %0d, then %0d after an odd and %0d after an even core reset", step,
                   step_odd, step_even));
  end

  // overflow: each channel in turn runs 4% fast at full rate, so that its fifo overflows and drops single flits at
  // every fifo position
  for (int c = 0; c < 4; c++) begin
    model.overflow_episodes[c] = 1;
    model.latency_exempt[c] = 1;
    half_ps[RX + c] = even_ps(0.48 * period_ns);
    traffic(1, 50);
    wait_cycles(1500);
    traffic(0);
    wait_rx_empty(c);
    half_ps[RX + c] = half_ps[CORE];
    drain();
    model.overflow_episodes[c] = 0;
    model.latency_exempt[c] = 0;
  end
  checkpoint("overflow");

  // bursts at four times the rate: the write side then sees every read soon enough to fill the fifo up to the
  // entry that the core side reads next, and the flits that it drops must leave that entry alone
  set_busy_time(0, 0);
  for (int c = 0; c < 4; c++) begin
    send_request(c, 1'b0, fresh_tag(c), 4 * c, channel_address(c, 1));
  end
  drain();
  for (int c = 0; c < 4; c++) begin
    model.overflow_episodes[c] = 4;
    model.latency_exempt[c] = 1;
    half_ps[RX + c] = even_ps(0.125 * period_ns);
    for (int burst = 0; burst < 8; burst++) begin
      for (int i = 0; i < 16; i++) begin
        send_request(c, i % 2 == 1, fresh_tag(c), 4 * c + i % 4, channel_address(c, 600 + 16 * burst + i));
      end
      wait_rx_empty(c);
      wait_cycles(60);
    end
    half_ps[RX + c] = half_ps[CORE];
    drain();
    model.overflow_episodes[c] = 0;
    model.latency_exempt[c] = 0;
  end
  set_busy_time(4, 4);
endtask

// event pairs swept across a register clear; the value read must step 0, 1, 2 with a single 1
task automatic clear_sweep(input bit sticky, input int c, output int step);
  int          values [$];
  int          first_two = -1;
  int          ones = 0;
  logic [31:0] value;
  logic [11:0] address = sticky ? REG_CHANNEL_ERROR : counter_address(c, COUNT_FRAME);
  logic [31:0] clear_data = sticky ? 32'h1 << (8 * c + ERROR_FRAME) : 32'h0;
  string       register_name = "FRAME_ERROR_COUNT";

  for (int d = 0; d < 24; d++) begin
    @(posedge ctl_clk_out);
    fork
      begin
        wait_cycles(d);
        send_flit(c, 1'b1, 1'b1, random128());
        send_flit(c, 1'b1, 1'b1, random128());
        send_request(c, 1'b1, fresh_tag(c), 4 * c + d % 4, channel_address(c, d));
      end
      begin
        repeat (6) @(posedge ctl_clk_out);
        write_register(address, clear_data);
      end
    join
    wait_cycles(40);
    read_register(address, value);
    values.push_back(sticky ? int'(value[8 * c + ERROR_FRAME]) : int'(value));
    write_register(address, clear_data);
    if (sticky) begin
      write_register(counter_address(c, COUNT_FRAME), 0);
    end else begin
      write_register(REG_CHANNEL_ERROR, 32'h1 << (8 * c + ERROR_FRAME));
    end
  end
  model.clear_counter(c, COUNT_FRAME);
  model.channel_error[c][ERROR_FRAME] = 0;

  if (sticky) begin
    register_name = "CHANNEL_ERROR";
  end
  $display("clear sweep on channel %0d %s: %p", c, register_name, values);
  foreach (values[i]) begin
    if (i > 0 && values[i] < values[i - 1]) begin
      fail($sformatf("clear sweep on %s: value falls from %0d to %0d as the events move later",
                     register_name, values[i - 1], values[i]));
    end
    if (values[i] == 1) begin
      ones++;
    end
    if (values[i] == (sticky ? 1 : 2) && first_two < 0) begin
      first_two = i;
    end
  end
  if (values[0] != 0 || first_two < 0) begin
    fail($sformatf("bench: clear sweep on channel %0d did not cross the clear (%p)", c, values));
  end else if (!sticky && ones != 1) begin
    fail($sformatf("clear sweep: %0d trials read 1, so an event next to the clear was lost or counted twice (%p)",
                   ones, values));
  end
  step = first_two;
endtask

// run 3: each reset alone in mid-traffic, with an access in the first cycle after it
task automatic test_reset_alone();
  int order [10];
  axil_result_t result;
  for (int i = 0; i < 10; i++) begin
    order[i] = i;
  end
  for (int i = 9; i > 0; i--) begin
    int j = random_range(0, i);
    int keep = order[i];
    order[i] = order[j];
    order[j] = keep;
  end

  traffic(1, 60);
  wait_cycles(100);
  foreach (order[i]) begin
    int kind = order[i];
    int length = random_range(10, 20);
    if (kind == 0) begin
      for (int c = 0; c < 4; c++) begin
        rx_early_flit[c] = 1;
      end
      reset_pulse(1, 0, 0, 0, length);
    end else if (kind == 1) begin
      write_register(REG_IRQ_ENABLE, 32'h3);
      irq_enable_value = 32'h3;
      fork
        axil_read_op(REG_BUSY_TIME, 2, result);
        begin
          repeat (2) @(posedge ctl_clk_out);
          #301;
          assert_resets(0, 1, 0, 0);
          #(2 * random_range(4, 8) * period_ps);
          release_resets(0, 1, 0, 0);
        end
      join
      expect_register(REG_BUSY_TIME, BUSY_TIME_RESET, "BUSY_TIME read in the first cycle after ctl reset");
      expect_register(REG_IRQ_ENABLE, 0, "IRQ_ENABLE after ctl reset");
    end else if (kind < 6) begin
      rx_early_flit[kind - 2] = 1;
      reset_pulse(0, 0, 4'(1 << (kind - 2)), 0, length);
    end else begin
      reset_pulse(0, 0, 0, 4'(1 << (kind - 6)), length);
    end
    wait_cycles(120);
  end
endtask

// run 4: every reset at its minimum length, alone and together, swept over a crossing
task automatic test_reset_min();
  int c;
  traffic(1, 60);
  wait_cycles(60);

  for (int d = 0; d < 8; d++) begin
    c = d % 4;
    wait_frame_start(c);
    wait_cycles(d);
    rx_early_flit[c] = 1;
    reset_pulse(0, 0, 4'(1 << c), 0, 10, 151 + 2 * random_range(0, 400));
    wait_cycles(30);
  end

  for (int d = 0; d < 12; d++) begin
    c = d % 4;
    wait_read_command(c);
    wait_cycles(d + 2);
    reset_pulse(0, 0, 0, 4'(1 << c), 10, 151 + 2 * random_range(0, 400));
    wait_cycles(30);
  end

  for (int d = 0; d < 8; d++) begin
    wait_frame_start(d % 4);
    wait_cycles(d);
    for (int i = 0; i < 4; i++) begin
      rx_early_flit[i] = 1;
    end
    reset_pulse(1, 0, 0, 0, 10, 151 + 2 * random_range(0, 400));
    wait_cycles(50);
  end

  for (int d = 0; d < 4; d++) begin
    write_register(REG_IRQ_ENABLE, 32'(d % 3 + 1));
    irq_enable_value = 32'(d % 3 + 1);
    set_busy_time(3, 3);
    wait_frame_start(d);
    wait_cycles(d);
    reset_pulse(1, 1, 4'hF, 4'hF, 10, 151 + 2 * random_range(0, 400));
    expect_register(REG_IRQ_ENABLE, 0, "IRQ_ENABLE after every reset at minimum length");
    expect_register(REG_BUSY_TIME, BUSY_TIME_RESET, "BUSY_TIME after every reset at minimum length");
    wait_cycles(50);
    reset_pulse(1, 0, 4'(1 << d), 0, 10, 151 + 2 * random_range(0, 400));
    wait_cycles(50);
    wait_read_command(d);
    wait_cycles(d + 4);
    reset_pulse(1, 0, 0, 4'(1 << d), 10, 151 + 2 * random_range(0, 400));
    wait_cycles(50);
  end
endtask

// run 5: transmit reset alone at full read rate, released in each phase of the slot counter
task automatic test_tx_reset();
  traffic(1, 100);
  wait_cycles(100);
  for (int c = 0; c < 4; c++) begin
    for (int p = 0; p < 4; p++) begin
      int length = p == 3 ? 40 : 10 + p;
      wait_cycles(random_range(40, 60));
      after_core_edge(151 + 2 * random_range(0, 300));
      assert_resets(0, 0, 0, 4'(1 << c));
      wait_cycles(length);
      forever begin
        @(posedge core_clk);
        #101;
        if (model.slot_phase < 0 || model.mod4(cycle - c - model.slot_phase) == p) begin
          break;
        end
      end
      #(50 + 2 * random_range(0, 300));
      release_resets(0, 0, 0, 4'(1 << c));
    end
  end
  wait_cycles(100);
endtask

// run 6: core reset in each cycle between a write command and its data
task automatic test_write_reset();
  traffic(1, 50);
  for (int trial = 0; trial < 10; trial++) begin
    int c = trial % 4;
    int offset = trial % 5;
    int seen;
    gen_read_percent[c] = 0;
    wait_cycles(80);
    seen = write_command_cycle[c];
    while (write_command_cycle[c] == seen) begin
      @(posedge core_clk);
      #101;
    end
    seen = write_command_cycle[c];
    repeat (3 + offset) @(posedge core_clk);
    #(151 + 2 * random_range(0, 300));
    assert_resets(1, 0, 0, 0);
    for (int i = 0; i < 4; i++) begin
      rx_early_flit[i] = 1;
    end
    #(random_range(10, 12) * period_ps);
    release_resets(1, 0, 0, 0);
    if (!((seen + 4) inside {write_command_history[c]})) begin
      fail($sformatf("bench: the write of channel %0d expected at cycle %0d did not appear", c, seen + 4));
    end
    gen_read_percent[c] = 50;
  end
  wait_cycles(80);
endtask

// run 7: resets around transfers at the request, return and AXI4-Lite ports
task automatic test_handshake_reset();
  axil_result_t result;
  logic [31:0]  value;
  int           latency;
  int           base;

  // request transfer: rx reset on channels 0 and 2, core reset on channels 1 and 3
  for (int c = 0; c < 4; c++) begin
    send_request(c, 1'b0, fresh_tag(c), 4 * c, channel_address(c, 1));
    wait_read_command(c);
    wait_cycles(40);
  end
  for (int trial = 0; trial < 32; trial++) begin
    int c = trial % 4;
    int d = trial / 4 - 7;
    latency = model.min_latency[c];
    send_request(c, 1'b0, fresh_tag(c), 4 * c + trial % 4, channel_address(c, trial));
    wait_frame_start(c);
    base = cycle;
    while (cycle < base + 3 + latency + d) begin
      @(posedge core_clk);
    end
    if (c % 2 == 0) begin
      rx_early_flit[c] = 1;
      reset_pulse(0, 0, 4'(1 << c), 0, 10, 151 + 2 * random_range(0, 400));
    end else begin
      reset_pulse(1, 0, 0, 0, 10, 151 + 2 * random_range(0, 400));
    end
    wait_cycles(4);
    send_request(c, 1'b0, fresh_tag(c), 4 * c + (trial + 1) % 4, channel_address(c, 100 + trial));
    wait_cycles(60);
  end

  // return transfer: tx reset or core reset around the cycle the partition takes the return
  for (int trial = 0; trial < 24; trial++) begin
    int c = trial % 4;
    int d = 6 + trial / 2;
    send_request(c, 1'b0, fresh_tag(c), 4 * c + trial % 4, channel_address(c, 200 + trial));
    wait_read_command(c);
    wait_cycles(d);
    if (trial % 2 == 0) begin
      reset_pulse(0, 0, 0, 4'(1 << c), 10, 151 + 2 * random_range(0, 400));
    end else begin
      reset_pulse(1, 0, 0, 0, 10, 151 + 2 * random_range(0, 400));
    end
    wait_cycles(60);
  end
  drain();

  // AXI4-Lite transfer: a counter clear is taken exactly when its handshakes completed
  for (int d = 0; d < 6; d++) begin
    for (int i = 0; i < 3; i++) begin
      send_crc_error(0);
    end
    wait_all_sent();
    wait_cycles(40);
    fork
      axil_write_op(counter_address(0, COUNT_CRC), 0, 4'hF, d % 2, (d + 1) % 2, 0, result);
      begin
        @(posedge ctl_clk_out);
        repeat (d / 2) @(posedge ctl_clk_out);
        #(301 + 2 * random_range(0, 200));
        assert_resets(0, 1, 0, 0);
        #(8 * period_ps);
        release_resets(0, 1, 0, 0);
      end
    join
    wait_cycles(20);
    read_register(counter_address(0, COUNT_CRC), value);
    if (result.address_done && result.data_done) begin
      if (value != 0) begin
        fail($sformatf("counter clear taken before ctl reset (trial %0d) did not take effect: %0d", d, value));
      end
    end else if (value != model.count[0][COUNT_CRC]) begin
      fail($sformatf("counter clear not taken before ctl reset (trial %0d) still acted: %0d, expected %0d", d,
                     value, model.count[0][COUNT_CRC]));
    end
    if (value == 0) begin
      model.clear_counter(0, COUNT_CRC);
    end
    fork
      axil_read_op(REG_ID, d % 3, result);
      begin
        @(posedge ctl_clk_out);
        repeat (d / 2) @(posedge ctl_clk_out);
        #301;
        assert_resets(0, 1, 0, 0);
        #(8 * period_ps);
        release_resets(0, 1, 0, 0);
      end
    join
    if (!result.aborted && result.data !== ID_VALUE) begin
      fail($sformatf("read of ID completed around a ctl reset returned 0x%08h", result.data));
    end
    expect_register(REG_ID, ID_VALUE, "ID read after ctl reset");
  end
endtask

// run 8: a conflicting read on a reused tag while the channel cannot take returns
task automatic test_conflict_reuse();
  logic [4:0] reused;
  set_busy_time(15, 15);
  for (int c = 0; c < 4; c++) begin
    reused = 5'(fresh_tag(c));
    send_request(c, 1'b1, fresh_tag(c), 4 * c, channel_address(c, 5));
    wait_cycles(20);
    send_request(c, 1'b0, reused, 4 * c, channel_address(c, 5));
    wait_cycles(80);

    // a slow transmit clock fills the transmit fifo, so ret_ready falls and the top queues returns
    model.latency_exempt[c] = 1;
    half_ps[TX + c] = even_ps(0.9 * period_ns);
    for (int i = 0; i < 12; i++) begin
      send_request(c, 1'b0, fresh_tag(c), 4 * c + i % 4, channel_address(c, 5 + i % 3));
    end
    send_request(c, 1'b0, fresh_tag(c), 4 * c, channel_address(c, 5));
    send_request(c, 1'b0, reused, 4 * c, channel_address(c, 5));
    send_request(c, 1'b0, fresh_tag(c), 4 * c + 1, channel_address(c, 6));
    wait_rx_empty(c);
    wait_cycles(60);
    half_ps[TX + c] = half_ps[CORE];
    drain();
    model.latency_exempt[c] = 0;

    // the same case with the transmit side held in reset: returns are discarded and tags freed
    reused = 5'(fresh_tag(c));
    send_request(c, 1'b0, reused, 4 * c + 1, channel_address(c, 6));
    wait_cycles(60);
    after_core_edge();
    assert_resets(0, 0, 0, 4'(1 << c));
    send_request(c, 1'b0, fresh_tag(c), 4 * c + 2, channel_address(c, 5));
    send_request(c, 1'b0, reused, 4 * c + 2, channel_address(c, 6));
    send_request(c, 1'b0, fresh_tag(c), 4 * c + 3, channel_address(c, 5));
    wait_rx_empty(c);
    wait_cycles(30);
    release_resets(0, 0, 0, 4'(1 << c));
    wait_cycles(40);
    send_request(c, 1'b0, fresh_tag(c), 4 * c, channel_address(c, 6));
    wait_cycles(60);
    send_request(c, 1'b0, reused, 4 * c + 1, channel_address(c, 6));
    wait_cycles(60);
  end
  set_busy_time(4, 4);

  // deep return queues, drained in order and then three times discarded by a transmit reset; the reads in
  // between move the queue positions on, so that the rounds pass every entry
  for (int round = 0; round < 4; round++) begin
    deep_queues(30, round > 0);
    for (int c = 0; c < 4; c++) begin
      for (int i = 0; i < 16; i++) begin
        send_request(c, 1'b0, fresh_tag(c), 4 * c + i % 4, channel_address(c, 400 + i));
      end
    end
    drain();
  end
endtask

// a transmit clock ten times slow on every channel holds the returns back, so that the top queues them
task automatic deep_queues(int reads, bit discard);
  for (int c = 0; c < 4; c++) begin
    model.latency_exempt[c] = 1;
    half_ps[TX + c] = 10 * half_ps[CORE];
    for (int i = 0; i < reads; i++) begin
      send_request(c, 1'b0, fresh_tag(c), 4 * c + i % 4, channel_address(c, 300 + i));
    end
  end
  wait_all_sent();
  wait_cycles(40);
  // the reset meets full queues, and the transmit clocks return to speed inside it
  if (discard) begin
    after_core_edge(151 + 2 * random_range(0, 400));
    assert_resets(0, 0, 0, 4'hF);
    for (int c = 0; c < 4; c++) begin
      half_ps[TX + c] = half_ps[CORE];
    end
    #(random_range(30, 40) * period_ps);
    release_resets(0, 0, 0, 4'hF);
  end else begin
    for (int c = 0; c < 4; c++) begin
      half_ps[TX + c] = half_ps[CORE];
    end
  end
  drain();
  for (int c = 0; c < 4; c++) begin
    model.latency_exempt[c] = 0;
  end
  // every tag of a discarded return must be free again
  if (discard) begin
    for (int c = 0; c < 4; c++) begin
      for (int i = 0; i < 32; i++) begin
        send_request(c, 1'b0, fresh_tag(c), 4 * c + i % 4, channel_address(c, 500 + i));
      end
    end
    drain();
  end
endtask

// run 9: transmit and receive clocks near the core edges, with jitter
task automatic test_phase();
  traffic(1, 80);
  wait_cycles(1500);
  drain();
  for (int c = 0; c < 4; c++) begin
    shift_ps[TX + c] = even_ps(period_ns * real'(random_range(0, 999)) / 1000.0);
    shift_ps[RX + c] = even_ps(period_ns * real'(random_range(0, 999)) / 1000.0);
    jitter_ps[TX + c] = 100;
    jitter_ps[RX + c] = 100;
  end
  wait_cycles(20);
  traffic(1, 80);
  wait_cycles(1000);

  // Each rx_clk at a quarter of the core rate and each tx_clk at twice it. The side that reads a FIFO then
  // samples the write pointer within a fraction of the writer's cycle, so a word written after its pointer has
  // moved is read before it is there.
  drain();
  for (int c = 0; c < 4; c++) begin
    jitter_ps[RX + c] = 0;
    jitter_ps[TX + c] = 0;
    half_ps[RX + c] = 4 * half_ps[CORE];
    half_ps[TX + c] = half_ps[CORE] / 2;
    model.latency_exempt[c] = 1;
  end
  wait_cycles(20);
  traffic(1, 80);
  wait_cycles(800);
  drain();
  for (int c = 0; c < 4; c++) begin
    half_ps[RX + c] = half_ps[CORE];
    half_ps[TX + c] = half_ps[CORE];
    model.latency_exempt[c] = 0;
  end
endtask

// run 10: a frame after an idle period, in each of the four slot phases and on each channel
task automatic test_slot_phase();
  for (int c = 0; c < 4; c++) begin
    for (int p = 0; p < 8; p++) begin
      wait_cycles(24);
      repeat (p) wait_rx_edge(c);
      send_request(c, p % 2 == 1, fresh_tag(c), 4 * c + p % 4, channel_address(c, p));
      wait_cycles(random_range(1, 12));
      send_request(c, 1'b0, fresh_tag(c), 4 * c + (p + 1) % 4, channel_address(c, p));
    end
  end
  for (int trial = 0; trial < 16; trial++) begin
    wait_cycles(24);
    for (int c = 0; c < 4; c++) begin
      for (int i = 0; i < random_range(0, 3); i++) begin
        send_flit(c, 1'b0, 1'b0, '0);
      end
      send_request(c, trial % 2 == 1, fresh_tag(c), 4 * c + trial % 4, channel_address(c, trial));
    end
  end
  wait_cycles(60);
endtask

// run 11: register rules, and the ctl reset taken with the core reset
task automatic test_axil();
  logic [31:0]  value;
  axil_result_t write_result;
  axil_result_t read_result;
  logic [11:0]  unmapped [7] = '{12'h018, 12'h01C, 12'h0FC, 12'h180, 12'h200, 12'h7FC, 12'hFFC};

  // identifier and low address bits
  for (int i = 0; i < 4; i++) begin
    expect_register(REG_ID | 12'(i), ID_VALUE, "ID with low address bits set");
  end
  write_register(REG_ID, 32'h1234_5678);
  expect_register(REG_ID, ID_VALUE, "ID after a write");

  // read-write fields and byte strobes
  write_register(REG_BUSY_TIME, 32'hFFFF_FFFF);
  expect_register(REG_BUSY_TIME, 32'h0000_0F0F, "BUSY_TIME after writing ones");
  write_register(REG_BUSY_TIME, 32'h0000_0305, 4'h1);
  expect_register(REG_BUSY_TIME, 32'h0000_0F05, "BUSY_TIME after a write of byte 0");
  write_register(REG_BUSY_TIME | 12'h2, 32'h0000_0305, 4'h2);
  expect_register(REG_BUSY_TIME, 32'h0000_0305, "BUSY_TIME after a write of byte 1");
  write_register(REG_BUSY_TIME, 32'h0000_0000, 4'hC);
  write_register(REG_BUSY_TIME, 32'h0000_0000, 4'h0);
  expect_register(REG_BUSY_TIME, 32'h0000_0305, "BUSY_TIME after writes with no strobe on its fields");
  set_busy_time(4, 4);
  write_register(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 4'h0);
  expect_register(REG_IRQ_ENABLE, 0, "IRQ_ENABLE after a write with no strobes");
  write_register(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
  expect_register(REG_IRQ_ENABLE, 32'h3, "IRQ_ENABLE after writing ones");
  write_register(REG_IRQ_ENABLE, 0);
  write_register(REG_IRQ_STATUS, 32'hFFFF_FFFF);
  expect_register(REG_IRQ_STATUS, 0, "IRQ_STATUS after a write");

  // unmapped addresses
  foreach (unmapped[i]) begin
    read_register(unmapped[i], value, RESP_SLVERR);
    if (value !== 0) begin
      fail($sformatf("unmapped 0x%03h reads 0x%08h", unmapped[i], value));
    end
    write_register(unmapped[i], 32'hFFFF_FFFF, 4'hF, RESP_SLVERR);
  end
  expect_register(REG_BUSY_TIME, BUSY_TIME_RESET, "BUSY_TIME after unmapped writes");
  expect_register(REG_IRQ_ENABLE, 0, "IRQ_ENABLE after unmapped writes");

  // events for the sticky bits and counters: conflicts on banks 3 and 9, errors on channels 1 and 2
  send_request(0, 1'b0, fresh_tag(0), 0, channel_address(0, 1));
  send_request(0, 1'b0, fresh_tag(0), 3, channel_address(0, 1));
  send_request(0, 1'b0, fresh_tag(0), 3, channel_address(0, 2));
  send_request(0, 1'b0, fresh_tag(0), 1, channel_address(0, 1));
  send_request(2, 1'b1, fresh_tag(2), 8, channel_address(2, 1));
  send_request(2, 1'b1, fresh_tag(2), 9, channel_address(2, 1));
  send_request(2, 1'b1, fresh_tag(2), 9, channel_address(2, 2));
  send_request(2, 1'b1, fresh_tag(2), 10, channel_address(2, 1));
  send_crc_error(2);
  send_request(1, 1'b0, fresh_tag(1), 4, channel_address(1, 1));
  send_flit(1, 1'b1, 1'b0, random128());
  send_request(1, 1'b0, fresh_tag(1), 5, channel_address(1, 1));
  drain();
  check_registers("after events");

  // interrupt
  write_register(REG_IRQ_ENABLE, 32'h1);
  irq_enable_value = 32'h1;
  check_registers("interrupt on bank conflicts");
  write_register(REG_IRQ_ENABLE, 32'h2);
  irq_enable_value = 32'h2;
  check_registers("interrupt on channel errors");

  // write-one-to-clear with strobes
  write_register(REG_BANK_CONFLICT, 32'h0000_0208, 4'h1);
  model.bank_conflict[3] = 0;
  check_registers("BANK_CONFLICT after clearing byte 0");
  write_register(REG_BANK_CONFLICT, 32'h0000_0200, 4'hD);
  check_registers("BANK_CONFLICT after a write without byte 1");
  write_register(REG_BANK_CONFLICT, 32'h0000_0200, 4'h2);
  model.bank_conflict[9] = 0;
  write_register(REG_CHANNEL_ERROR, 32'hFFFF_FFFF, 4'h2);
  model.channel_error[1][ERROR_FRAME] = 0;
  check_registers("CHANNEL_ERROR after clearing byte 1");
  write_register(REG_CHANNEL_ERROR, 32'h0000_0100 | 32'h0001_0000);
  model.channel_error[2][ERROR_CRC] = 0;
  check_registers("CHANNEL_ERROR after clearing byte 2");

  // read-to-clear counters ignore data and strobes, and reads do not clear
  write_register(counter_address(2, COUNT_CRC), 32'hFFFF_FFFF, 4'h0);
  model.clear_counter(2, COUNT_CRC);
  write_register(counter_address(0, COUNT_CONFLICT), 0, 4'h0);
  model.clear_counter(0, COUNT_CONFLICT);
  check_registers("counters after writes with no strobes");
  write_register(REG_IRQ_ENABLE, 0);
  irq_enable_value = 0;

  // a read and a write of one register in the same cycle
  for (int i = 0; i < 4; i++) begin
    logic [31:0] previous;
    logic [31:0] after;
    logic [11:0] address = i < 2 ? REG_BUSY_TIME : counter_address(0, COUNT_READ);
    read_register(address, previous);
    after = i < 2 ? 32'h0000_0A00 | 32'(i + 1) : 0;
    fork
      axil_write_op(address, after, 4'hF, 0, 0, i % 2, write_result);
      axil_read_op(address, 0, read_result);
    join
    if (read_result.address_cycle <= write_result.address_cycle && read_result.address_cycle <= write_result.data_cycle) begin
      if (read_result.data !== previous) begin
        fail($sformatf("read taken with the write of 0x%03h returned 0x%08h, not the old 0x%08h", address,
                       read_result.data, previous));
      end
    end else if (read_result.address_cycle > write_result.response_cycle && read_result.data !== after) begin
      fail($sformatf("read taken after the write of 0x%03h returned 0x%08h", address, read_result.data));
    end
    if (i < 2) begin
      model.read_busy = i + 1;
      model.write_busy = 10;
    end else begin
      model.clear_counter(0, COUNT_READ);
    end
  end
  set_busy_time(4, 4);

  // address before data, data before address, and a slow manager
  axil_write_op(REG_IRQ_ENABLE, 32'h1, 4'hF, 3, 0, 5, write_result);
  axil_write_op(REG_IRQ_ENABLE, 32'h2, 4'hF, 0, 3, 0, write_result);
  axil_read_op(REG_IRQ_ENABLE, 4, read_result);
  if (read_result.data !== 32'h2) begin
    fail($sformatf("IRQ_ENABLE reads 0x%08h after writes with address and data apart", read_result.data));
  end
  irq_enable_value = 2;
  set_busy_time(6, 7);

  // core reset alone: counters and sticky bits clear, the ctl registers and ctl_clk_out keep going
  send_crc_error(3);
  send_request(1, 1'b0, fresh_tag(1), 5, channel_address(1, 2));
  send_request(1, 1'b0, fresh_tag(1), 5, channel_address(1, 3));
  send_request(1, 1'b0, fresh_tag(1), 6, channel_address(1, 4));
  drain();
  check_registers("before a core reset");
  reset_pulse(1, 0, 0, 0, 12);
  wait_cycles(20);
  expect_register(REG_BUSY_TIME, 32'h0000_0706, "BUSY_TIME after a core reset");
  expect_register(REG_IRQ_ENABLE, 32'h2, "IRQ_ENABLE after a core reset");
  check_registers("after a core reset");

  // ctl reset together with the core reset
  send_crc_error(3);
  drain();
  reset_pulse(1, 1, 0, 0, 12);
  expect_register(REG_BUSY_TIME, BUSY_TIME_RESET, "BUSY_TIME after ctl and core reset");
  expect_register(REG_IRQ_ENABLE, 0, "IRQ_ENABLE after ctl and core reset");
  check_registers("after ctl and core reset");

  // ctl reset alone keeps the counters
  send_crc_error(3);
  drain();
  reset_pulse(0, 1, 0, 0, 8);
  check_registers("after a ctl reset");
endtask

// run 12: ordering cases, reads across a transmit reset and tag reuse at the edge of the rule
task automatic test_model();
  logic [4:0] tag;
  int         frames;

  // a tag reused as soon as the first flit of its return arrives
  for (int c = 0; c < 4; c++) begin
    tag = 5'(fresh_tag(c));
    frames = tx_sof_count[c];
    send_request(c, 1'b0, tag, 4 * c, channel_address(c, 3));
    while (tx_sof_count[c] == frames) begin
      wait_tx_edge(c);
    end
    send_request(c, 1'b0, tag, 4 * c + 1, channel_address(c, 4));
    wait_cycles(60);
  end

  // a write dropped for a held tag leaves the array word as it was
  for (int c = 0; c < 4; c++) begin
    tag = 5'(fresh_tag(c));
    send_request(c, 1'b1, fresh_tag(c), 4 * c + 2, channel_address(c, 9));
    send_request(c, 1'b0, tag, 4 * c + 3, channel_address(c, 8));
    send_request(c, 1'b1, tag, 4 * c + 2, channel_address(c, 9));
    send_request(c, 1'b0, fresh_tag(c), 4 * c + 2, channel_address(c, 9));
  end
  wait_all_sent();
  wait_cycles(60);

  // a conflicting read holds its tag like any read
  set_busy_time(8, 8);
  for (int c = 0; c < 4; c++) begin
    tag = 5'(fresh_tag(c));
    send_request(c, 1'b0, fresh_tag(c), 4 * c, channel_address(c, 1));
    send_request(c, 1'b0, tag, 4 * c, channel_address(c, 2));
    send_request(c, 1'b0, tag, 4 * c + 1, channel_address(c, 3));
    send_request(c, 1'b0, fresh_tag(c), 4 * c + 2, channel_address(c, 3));
  end
  wait_all_sent();
  wait_cycles(60);
  set_busy_time(4, 4);

  // R1: channel 0 at full read rate with its transmit reset held 10 to 12 cycles
  gen_read_percent[0] = 100;
  gen_on[0] = 1;
  for (int length = 10; length <= 12; length++) begin
    wait_cycles(80);
    reset_pulse(0, 0, 0, 4'h1, length, 151 + 2 * random_range(0, 400));
  end
  wait_cycles(150);
  gen_on[0] = 0;
  drain();
endtask

// run 11, second part: register accesses while the core is in reset, and the four-cycle rule for reads after events
task automatic test_axil_reset();
  logic [31:0]  value;
  axil_result_t result;
  int           fall_cycle;
  int           c;
  int           old_count;

  // conflicts on banks 3 and 9 and errors on channels 1 and 2 set counters and sticky bits, and both interrupts
  // are enabled
  write_register(REG_IRQ_ENABLE, 32'h3);
  irq_enable_value = 32'h3;
  set_busy_time(6, 9);
  send_request(0, 1'b0, fresh_tag(0), 0, channel_address(0, 1));
  send_request(0, 1'b0, fresh_tag(0), 3, channel_address(0, 1));
  send_request(0, 1'b0, fresh_tag(0), 3, channel_address(0, 2));
  send_request(0, 1'b0, fresh_tag(0), 1, channel_address(0, 1));
  send_request(2, 1'b1, fresh_tag(2), 8, channel_address(2, 1));
  send_request(2, 1'b1, fresh_tag(2), 9, channel_address(2, 1));
  send_request(2, 1'b1, fresh_tag(2), 9, channel_address(2, 2));
  send_request(2, 1'b1, fresh_tag(2), 10, channel_address(2, 1));
  send_crc_error(2);
  send_request(1, 1'b0, fresh_tag(1), 4, channel_address(1, 1));
  send_flit(1, 1'b1, 1'b0, random128());
  send_request(1, 1'b0, fresh_tag(1), 5, channel_address(1, 1));
  drain();
  check_registers("before a long core reset");

  // a long core reset: every register read and written while it is held
  after_core_edge(151 + 2 * random_range(0, 400));
  fall_cycle = cycle;
  assert_resets(1, 0, 0, 0);
  irq_low_during_core_reset(fall_cycle, 40);
  expect_register(REG_ID, ID_VALUE, "ID during a core reset");
  expect_register(REG_BUSY_TIME, 32'h0000_0906, "BUSY_TIME during a core reset");
  expect_register(REG_IRQ_ENABLE, 32'h3, "IRQ_ENABLE during a core reset");
  check_registers("during a core reset");
  read_register(12'h0FC, value, RESP_SLVERR);
  if (value !== 0) begin
    fail($sformatf("unmapped 0x0FC reads 0x%08h during a core reset", value));
  end
  write_register(REG_BUSY_TIME, 32'h0000_0A03);
  model.read_busy = 3;
  model.write_busy = 10;
  write_register(REG_IRQ_ENABLE, 32'h1);
  irq_enable_value = 32'h1;
  write_register(REG_BANK_CONFLICT, 32'h0000_FFFF);
  write_register(REG_CHANNEL_ERROR, 32'h1F1F_1F1F);
  write_register(counter_address(2, COUNT_CRC), 0);
  write_register(12'h7FC, 32'hFFFF_FFFF, 4'hF, RESP_SLVERR);
  expect_register(REG_BUSY_TIME, 32'h0000_0A03, "BUSY_TIME written during a core reset");
  expect_register(REG_IRQ_ENABLE, 32'h1, "IRQ_ENABLE written during a core reset");
  check_registers("during a core reset, after writes");
  release_resets(1, 0, 0, 0);
  expect_register(REG_BUSY_TIME, 32'h0000_0A03, "BUSY_TIME in the first cycle after a core reset");
  check_registers("after a long core reset");

  // Core resets of the minimum length swept across a read of a non-zero counter. A read whose address is taken
  // before the reset falls returns the count, and one taken at the fifth core edge after the fall or later returns
  // zero.
  write_register(REG_IRQ_ENABLE, 32'h2);
  irq_enable_value = 32'h2;
  set_busy_time(4, 4);
  for (int trial = 0; trial < 16; trial++) begin
    c = trial % 4;
    send_crc_error(c);
    send_crc_error(c);
    drain();
    old_count = model.count[c][COUNT_CRC];

    // the register file last read this counter, so a read that returned a stale value would show the count
    expect_register(counter_address(c, COUNT_CRC), 32'(old_count), "CRC_ERROR_COUNT before a core reset");
    @(posedge ctl_clk_out);
    fork
      begin
        wait_cycles(trial);
        axil_read_op(counter_address(c, COUNT_CRC), trial % 2, result);
      end
      begin
        wait_cycles(6);
        #(151 + 2 * random_range(0, 300));
        fall_cycle = cycle;
        assert_resets(1, 0, 0, 0);
        fork
          irq_low_during_core_reset(fall_cycle, 10);
        join_none
        #(10 * period_ps);
        release_resets(1, 0, 0, 0);
      end
    join
    wait fork;
    value = result.data;
    if (result.address_cycle <= fall_cycle && value !== 32'(old_count)) begin
      fail($sformatf("counter read taken %0d cycles before a core reset returned %0d, expected %0d",
                     fall_cycle - result.address_cycle, value, old_count));
    end
    if (result.address_cycle >= fall_cycle + 5 && value !== 0) begin
      fail($sformatf("counter read taken %0d cycles into a core reset returned %0d, expected 0",
                     result.address_cycle - fall_cycle, value));
    end
    wait_cycles(20);
    if (trial % 4 == 3) begin
      check_registers($sformatf("after core reset %0d of the sweep", trial));
    end
  end

  // events swept across a read: one taken four or more cycles after the event includes it
  event_read_sweep(1'b0);
  event_read_sweep(1'b1);
endtask

// ctl_irq must be low once the sticky bits have been cleared by the core reset, while that reset is held
task automatic irq_low_during_core_reset(int fall_cycle, int held);
  int reported = 0;
  while (cycle < fall_cycle + held) begin
    @(posedge ctl_clk_out);
    if (cycle >= fall_cycle + 8 && core_rst_n === 1'b0 && ctl_irq !== 1'b0 && reported == 0) begin
      fail($sformatf("ctl_irq high %0d cycles into a core reset", cycle - fall_cycle));
      reported = 1;
    end
  end
endtask

// A read command on the array port in cycle t passed its tag check in cycle t - 1, the event that READ_COUNT
// counts. A second read to the same bank one rotation later, with a read busy time of 8, conflicts in its own tag
// check four cycles after that, the event that sets BANK_CONFLICT. A read of the register is swept across the
// event, and one whose address is taken four or more cycles after it must include it.
task automatic event_read_sweep(bit sticky);
  axil_result_t result;
  logic [11:0]  address = sticky ? REG_BANK_CONFLICT : counter_address(0, COUNT_READ);
  logic [31:0]  expected = sticky ? 32'h4 : 32'h1;
  int           event_cycle = 0;
  int           command_cycle = 0;
  int           base = 0;
  int           distance = 0;
  int           included = 0;
  int           missed = 0;
  set_busy_time(8, 4);
  for (int trial = 0; trial < 16; trial++) begin
    write_register(counter_address(0, COUNT_READ), 0);
    write_register(REG_BANK_CONFLICT, 32'h0000_FFFF);
    model.clear_counter(0, COUNT_READ);
    for (int b = 0; b < 16; b++) begin
      model.bank_conflict[b] = 0;
    end
    wait_cycles(4);
    send_request(0, 1'b0, fresh_tag(0), 2, channel_address(0, 700 + 2 * trial));
    if (sticky) begin
      send_request(0, 1'b0, fresh_tag(0), 2, channel_address(0, 701 + 2 * trial));
      send_request(0, 1'b0, fresh_tag(0), 3, channel_address(0, 701 + 2 * trial));
    end
    wait_frame_start(0);
    base = cycle;
    fork
      begin
        wait_cycles((model.min_latency[0] > 0 ? model.min_latency[0] : 20) + trial - 6 + (sticky ? 4 : 0));
        axil_read_op(address, 0, result);
      end
      // taken at once, because the third read's command moves read_command_cycle on
      begin
        wait_read_command(0);
        command_cycle = read_command_cycle[0];
      end
    join
    event_cycle = command_cycle - 1 + (sticky ? 4 : 0);
    distance = result.address_cycle - event_cycle;
    if (distance >= 4 && result.data !== expected) begin
      fail($sformatf("%s read %0d cycles after its event returned 0x%0h, expected 0x%0h",
                     sticky ? "BANK_CONFLICT" : "READ_COUNT", distance, result.data, expected));
    end
    if (result.data === expected) begin
      included++;
    end else begin
      missed++;
    end
    drain();
  end
  $display("event read sweep on %s: the event was included in %0d reads and not yet in %0d",
           sticky ? "BANK_CONFLICT" : "READ_COUNT", included, missed);
  if (included == 0 || missed == 0) begin
    fail($sformatf("bench: the read sweep on %s did not cross its event", sticky ? "BANK_CONFLICT" : "READ_COUNT"));
  end
  set_busy_time(4, 4);
endtask

// run 10, second part: bursts at twice the flit rate overflow a receive FIFO while the request buffer takes one
// frame every four cycles. The assembler reads one flit a cycle whatever the slot phase, because the top takes each
// request within one rotation, so the same burst started in each of the four slot phases must lose the same flits.
task automatic test_burst_phase();
  int          issued [4][$];
  int          overflows [4];
  logic [31:0] value;

  set_busy_time(0, 0);
  for (int c = 0; c < 4; c++) begin
    send_request(c, 1'b0, fresh_tag(c), 4 * c, channel_address(c, 1));
  end
  drain();
  for (int c = 0; c < 4; c++) begin
    model.overflow_episodes[c] = 4;
    model.latency_exempt[c] = 1;
    half_ps[RX + c] = half_ps[CORE] / 2;
    wait_cycles(20);
    for (int k = 0; k < 4; k++) begin
      issued[k].delete();
      command_log[c].delete();

      // start the burst just after the edge of the chosen slot phase
      do begin
        @(posedge core_clk);
      end while (model.mod4(cycle - c - model.slot_phase) != k);
      #101;
      for (int i = 0; i < 12; i++) begin
        send_request(c, 1'b1, fresh_tag(c), 4 * c + i % 4, channel_address(c, 1000 + i));
      end
      wait_rx_empty(c);
      wait_cycles(40);

      // a last frame takes the mark of any flit dropped at the end of the burst
      send_request(c, 1'b1, fresh_tag(c), 4 * c, channel_address(c, 1100 + k));
      drain();
      foreach (command_log[c][i]) begin
        if (command_log[c][i][21:0] >= 1000 && command_log[c][i][21:0] < 1012) begin
          issued[k].push_back(int'(command_log[c][i][21:0]) - 1000);
        end
      end
      read_register(counter_address(c, COUNT_OVERFLOW), value);
      overflows[k] = int'(value);
      check_registers($sformatf("burst on channel %0d in slot phase %0d", c, k));
      write_register(counter_address(c, COUNT_OVERFLOW), 0);
      model.clear_counter(c, COUNT_OVERFLOW);
      write_register(REG_CHANNEL_ERROR, 32'h1F << (8 * c));
      model.channel_error[c][ERROR_OVERFLOW] = 0;
      $display("burst on channel %0d in slot phase %0d: %0d overflow episodes, frames issued %p", c, k, overflows[k],
               issued[k]);
    end
    for (int k = 1; k < 4; k++) begin
      if (issued[k] != issued[0] || overflows[k] != overflows[0]) begin
        fail($sformatf("channel %0d: a burst in slot phase %0d lost other frames (%p, %0d overflows) than in %s",
                       c, k, issued[k], overflows[k], $sformatf("phase 0 (%p, %0d)", issued[0], overflows[0])));
      end
    end
    if (overflows[0] == 0 || issued[0].size() == 12) begin
      fail($sformatf("bench: the bursts on channel %0d did not overflow the receive FIFO", c));
    end
    half_ps[RX + c] = half_ps[CORE];
    wait_cycles(20);
    model.overflow_episodes[c] = 0;
    model.latency_exempt[c] = 0;
  end
  set_busy_time(4, 4);
endtask

// run 13: FRAME_ERROR_COUNT on channels 0 and 2 and OVERFLOW_COUNT on channels 1 and 3 saturate at 0xFFFF
task automatic test_saturation();
  logic [31:0] value;
  int          batch;

  // Channels 0 and 2 take a flit with rx_sof in every cycle, each of which ends the frame that the previous one
  // opened. Channels 1 and 3 send stray flits at twice the rate, so that their FIFOs overflow in every cycle and
  // every flit written carries the mark.
  for (int c = 1; c < 4; c += 2) begin
    half_ps[RX + c] = half_ps[CORE] / 2;
  end
  for (int sent = 0; sent < 65535 + 400; sent += batch) begin
    batch = 512;
    for (int i = 0; i < batch; i++) begin
      if (sent + i < 65535) begin
        send_flit(0, 1'b1, 1'b1, random128());
        send_flit(2, 1'b1, 1'b1, random128());
      end
      if (sent + i < 65535 + 400) begin
        for (int c = 1; c < 4; c += 2) begin
          send_flit(c, 1'b1, 1'b0, random128());
          send_flit(c, 1'b1, 1'b0, random128());
        end
      end
    end
    while (rx_queue[1].size() > 128) begin
      @(posedge core_clk);
    end
  end
  wait_rx_empty(0);
  wait_rx_empty(2);
  wait_cycles(40);

  // one below the top, then at the top, and no further
  for (int c = 0; c < 4; c += 2) begin
    read_register(counter_address(c, COUNT_FRAME), value);
    if (value !== 32'd65534) begin
      fail($sformatf("channel %0d FRAME_ERROR_COUNT reads %0d after 65534 frame errors", c, value));
    end
  end
  for (int step = 0; step < 2; step++) begin
    for (int i = 0; i < 1 + 7 * step; i++) begin
      send_flit(0, 1'b1, 1'b1, random128());
      send_flit(2, 1'b1, 1'b1, random128());
    end
    wait_rx_empty(0);
    wait_rx_empty(2);
    wait_cycles(40);
    for (int c = 0; c < 4; c += 2) begin
      read_register(counter_address(c, COUNT_FRAME), value);
      if (value !== 32'h0000_FFFF) begin
        fail($sformatf("channel %0d FRAME_ERROR_COUNT reads 0x%08h after %0d frame errors", c, value,
                       step == 0 ? 65535 : 65542));
      end
    end
  end
  for (int c = 1; c < 4; c += 2) begin
    wait_rx_empty(c);
    read_register(counter_address(c, COUNT_OVERFLOW), value);
    if (value !== 32'h0000_FFFF) begin
      fail($sformatf("channel %0d OVERFLOW_COUNT reads 0x%08h after an overflow in every cycle for 65,535 cycles",
                     c, value));
    end
    model.count[c][COUNT_OVERFLOW] = 16'hFFFF;
    half_ps[RX + c] = half_ps[CORE];
  end
  check_registers("saturated");

  // a clear starts every counter again from zero
  for (int c = 0; c < 4; c++) begin
    write_register(counter_address(c, c % 2 == 0 ? COUNT_FRAME : COUNT_OVERFLOW), 0);
    model.clear_counter(c, c % 2 == 0 ? COUNT_FRAME : COUNT_OVERFLOW);
  end
  write_register(REG_CHANNEL_ERROR, 32'h0400_0400);
  for (int c = 0; c < 4; c += 2) begin
    send_flit(c, 1'b1, 1'b1, random128());
    send_request(c, 1'b0, fresh_tag(c), 4 * c, channel_address(c, 1));
  end
  drain();
  check_registers("after the clears");
endtask

// run 14: READ_COUNT, WRITE_COUNT, CONFLICT_COUNT, CRC_ERROR_COUNT, TAG_ERROR_COUNT and DISCARD_COUNT saturate in one
// run, one channel each at full rate. Channel 0 reads bank 0 with its transmit side held in reset, so that every read
// is counted and discarded, and with a read busy time of 15 it keeps bank 0 busy in every slot of channel 1. Channel
// 1 writes to bank 0, with a write to bank 5 after every seven whose command places the conflicts before it. Channel
// 2 sends CRC errors. Channel 3 stops its transmit clock, so that the return of its read with tag 19 waits in the top
// and holds the tag, and reuses that tag seven times in eight.
int saturation_plan [4][$];
int saturation_serial [4] = '{default: 0};

localparam int SATURATION_READ = 0;
localparam int SATURATION_LAST_READ = 1;
localparam int SATURATION_WRITE = 2;
localparam int SATURATION_CONFLICT = 3;
localparam int SATURATION_CRC = 4;
localparam int SATURATION_TAG = 5;
localparam int SATURATION_TAG_WRITE = 6;
localparam int HELD_TAG = 19;

function automatic void send_saturation_frame(int c, int kind);
  int serial = saturation_serial[c]++;
  case (kind)
    SATURATION_READ: send_request(c, 1'b0, fresh_tag(c), 0, channel_address(c, serial));
    SATURATION_LAST_READ: send_request(c, 1'b0, fresh_tag(c), 1, channel_address(c, serial));
    SATURATION_WRITE: send_request(c, 1'b1, fresh_tag(c), 5, channel_address(c, serial));
    SATURATION_CONFLICT: send_request(c, 1'b1, fresh_tag(c), 0, channel_address(c, serial));
    SATURATION_CRC: send_crc_error(c);
    SATURATION_TAG: send_request(c, serial % 2 == 1, HELD_TAG, 12 + serial % 4, channel_address(c, serial));
    default: send_request(c, 1'b1, 20 + serial % 12, 13, channel_address(c, serial));
  endcase
endfunction

// reads of bank 0, the last one of bank 1, whose command places the conflicts before it
function automatic void plan_reads(int frames);
  for (int i = 0; i < frames; i++) begin
    saturation_plan[0].push_back(i == frames - 1 ? SATURATION_LAST_READ : SATURATION_READ);
  end
endfunction

// conflicting writes between four writes of bank 5 on each side, so that they all meet the busy bank, and further
// writes of bank 5 at the end
function automatic void plan_writes(int conflicts, int extra);
  for (int i = 0; i < (conflicts > 0 ? 4 : 0); i++) begin
    saturation_plan[1].push_back(SATURATION_WRITE);
  end
  for (int i = 1; i <= conflicts; i++) begin
    saturation_plan[1].push_back(SATURATION_CONFLICT);
    if (i % 7 == 0) begin
      saturation_plan[1].push_back(SATURATION_WRITE);
    end
  end
  for (int i = 0; i < (conflicts > 0 ? 4 : 0) + extra; i++) begin
    saturation_plan[1].push_back(SATURATION_WRITE);
  end
endfunction

function automatic void plan_crc_errors(int frames);
  for (int i = 0; i < frames; i++) begin
    saturation_plan[2].push_back(SATURATION_CRC);
  end
endfunction

function automatic void plan_tag_errors(int errors);
  for (int i = 1; i <= errors; i++) begin
    saturation_plan[3].push_back(SATURATION_TAG);
    if (i % 7 == 0 || i == errors) begin
      saturation_plan[3].push_back(SATURATION_TAG_WRITE);
    end
  end
endfunction

// all four plans in step, a batch at a time so that the driver queues never run dry
task automatic run_saturation_plans(string where);
  int longest = 0;
  for (int c = 0; c < 4; c++) begin
    if (saturation_plan[c].size() > longest) begin
      longest = saturation_plan[c].size();
    end
  end
  while (saturation_plan[0].size() + saturation_plan[1].size() + saturation_plan[2].size() +
         saturation_plan[3].size() > 0) begin
    for (int c = 0; c < 4; c++) begin
      for (int i = 0; i < 64 && saturation_plan[c].size() > 0; i++) begin
        send_saturation_frame(c, saturation_plan[c].pop_front());
      end
    end
    while (rx_queue[0].size() > 128 || rx_queue[1].size() > 128 || rx_queue[2].size() > 128 ||
           rx_queue[3].size() > 128) begin
      @(posedge core_clk);
    end
  end
  wait_all_sent();
  wait_cycles(80);
  for (int c = 0; c < 4; c++) begin
    if (model.pending[c].size() > 0) begin
      fail($sformatf("bench: %0d requests of channel %0d still undecided %s", model.pending[c].size(), c, where));
    end
  end
  $display("saturation_long: %0d frames a channel %s, cycle %0d", longest, where, cycle);
endtask

// the figure that the model expects, which the stimulus was planned to reach
task automatic expect_planned(int c, int counter, int value, string where);
  int low;
  int high;
  model.counter_range(c, counter, low, high);
  if (low != value || high != value) begin
    fail($sformatf("bench: channel %0d %s is %0d to %0d in the model %s, planned %0d", c, counter_name(counter), low,
                   high, where, value));
  end
endtask

task automatic test_saturation_long();
  int conflicts;
  int tags;
  int keeper;
  int issued;

  set_busy_time(15, 3);

  // a stopped transmit clock fills the partition's transmit FIFO, so that the returns of the later reads wait in
  // the top, each holding its tag
  model.latency_exempt[3] = 1;
  clock_stopped[TX + 3] = 1;
  wait_cycles(8);
  issued = read_command_count[3];
  for (int i = 0; i <= HELD_TAG; i++) begin
    send_request(3, 1'b0, i, 12 + i % 4, channel_address(3, 1 << 20 | i));
  end
  wait_rx_empty(3);
  wait_cycles(60);
  if (read_command_count[3] - issued != HELD_TAG + 1) begin
    fail($sformatf("bench: %0d of the %0d reads of channel 3 were issued", read_command_count[3] - issued,
                   HELD_TAG + 1));
  end
  model.extend_hold(3, HELD_TAG, 1 << 30);

  after_core_edge();
  assert_resets(0, 0, 0, 4'h1);
  model.tx_held[0] = 1;
  wait_cycles(20);

  // one below the top for READ_COUNT, DISCARD_COUNT, WRITE_COUNT and CRC_ERROR_COUNT
  conflicts = (65534 - 8) * 7 / 8;
  plan_reads(65534);
  plan_writes(conflicts, 65534 - 8 - conflicts - conflicts / 7);
  plan_crc_errors(65534);
  plan_tag_errors(conflicts);
  run_saturation_plans("to 65,534");
  expect_planned(0, COUNT_READ, 65534, "at 65,534");
  expect_planned(0, COUNT_DISCARD, 65534, "at 65,534");
  expect_planned(1, COUNT_WRITE, 65534, "at 65,534");
  expect_planned(2, COUNT_CRC, 65534, "at 65,534");
  check_registers("saturation_long at 65,534");

  // one more of each reaches the top
  plan_reads(1);
  plan_writes(0, 1);
  plan_crc_errors(1);
  run_saturation_plans("to 65,535");
  expect_planned(0, COUNT_READ, 65535, "at 65,535");
  expect_planned(0, COUNT_DISCARD, 65535, "at 65,535");
  expect_planned(1, COUNT_WRITE, 65535, "at 65,535");
  expect_planned(2, COUNT_CRC, 65535, "at 65,535");
  check_registers("saturation_long at 65,535");

  // CONFLICT_COUNT and TAG_ERROR_COUNT one below the top, while the others stay there
  conflicts = 65534 - model.count[1][COUNT_CONFLICT];
  tags = 65534 - model.count[3][COUNT_TAG];
  plan_writes(conflicts, 0);
  plan_tag_errors(tags);
  keeper = saturation_plan[1].size() + 8;
  plan_reads(keeper);
  plan_crc_errors(keeper);
  run_saturation_plans("to 65,534 conflicts and tag errors");
  expect_planned(1, COUNT_CONFLICT, 65534, "at 65,534");
  expect_planned(3, COUNT_TAG, 65534, "at 65,534");
  check_registers("saturation_long at 65,534 conflicts and tag errors");

  // one more, then a thousand more of every kind
  for (int step = 0; step < 2; step++) begin
    plan_writes(step == 0 ? 1 : 1000, 0);
    plan_tag_errors(step == 0 ? 1 : 1000);
    keeper = saturation_plan[1].size() + 8;
    plan_reads(keeper);
    plan_crc_errors(keeper);
    run_saturation_plans(step == 0 ? "to 65,535 conflicts and tag errors" : "a thousand more");
    expect_planned(1, COUNT_CONFLICT, 65535, "at the top");
    expect_planned(3, COUNT_TAG, 65535, "at the top");
    check_registers(step == 0 ? "saturation_long at 65,535 conflicts and tag errors" :
                    "saturation_long after a thousand more");
  end

  // a clear starts each again from zero
  write_register(counter_address(0, COUNT_READ), 0);
  write_register(counter_address(0, COUNT_DISCARD), 0);
  write_register(counter_address(1, COUNT_WRITE), 0);
  write_register(counter_address(1, COUNT_CONFLICT), 0);
  write_register(counter_address(2, COUNT_CRC), 0);
  write_register(counter_address(3, COUNT_TAG), 0);
  model.clear_counter(0, COUNT_READ);
  model.clear_counter(0, COUNT_DISCARD);
  model.clear_counter(1, COUNT_WRITE);
  model.clear_counter(1, COUNT_CONFLICT);
  model.clear_counter(2, COUNT_CRC);
  model.clear_counter(3, COUNT_TAG);
  plan_writes(14, 0);
  plan_tag_errors(14);
  keeper = saturation_plan[1].size() + 8;
  plan_reads(keeper);
  plan_crc_errors(keeper);
  run_saturation_plans("after the clears");
  check_registers("saturation_long after the clears");

  // the waiting returns leave, and channel 0 leaves its reset
  clock_stopped[TX + 3] = 0;
  model.extend_hold(3, HELD_TAG, cycle);
  wait_cycles(40);
  after_core_edge();
  release_resets(0, 0, 0, 4'h1);
  drain();
  model.latency_exempt[3] = 0;
  set_busy_time(4, 4);
endtask

// run 15: the four-cycle rule for CRC_ERROR, FRAME_ERROR, OVERFLOW and DISCARD, on every channel, for each counter and
// its CHANNEL_ERROR bit. The event probe gives each event's cycle, and a read whose address is taken four or more
// cycles after an event must include it.
function automatic int error_bit_of(int counter);
  case (counter)
    COUNT_CRC: return ERROR_CRC;
    COUNT_FRAME: return ERROR_FRAME;
    COUNT_OVERFLOW: return ERROR_OVERFLOW;
    default: return ERROR_DISCARD;
  endcase
endfunction

// One event, or for OVERFLOW a burst of stray flits at twice the flit rate that overflows the receive FIFO a few
// times. FRAME_ERROR comes from a bad opcode, so that it ends a whole frame as a CRC error does.
function automatic void send_event(int c, int counter);
  frame_t frame;
  case (counter)
    COUNT_CRC: send_crc_error(c);
    COUNT_FRAME: begin
      frame = directed_frame(c, 1'b0, fresh_tag(c), 4 * c, random_range(0, 63));
      frame[0][7:0] = 8'h00;
      send_frame(c, recrc(frame));
    end
    COUNT_OVERFLOW: begin
      for (int i = 0; i < 48; i++) begin
        send_flit(c, 1'b1, 1'b0, random128());
      end
    end
    default: send_request(c, 1'b0, fresh_tag(c), 4 * c, channel_address(c, random_range(0, 1023)));
  endcase
endfunction

// Trial -1 measures where the event and the read fall. The partitions' events then move one core cycle later in
// each trial against a fixed read, and a discard, which falls in its channel's slot, stays where it is while the
// read moves. Against ctl_clk a discard keeps the same parity, so only two channels can meet a distance of exactly 4.
task automatic timing_sweep(input int c, input int counter, input bit sticky, inout int tight);
  axil_result_t result;
  logic [11:0]  address = sticky ? REG_CHANNEL_ERROR : counter_address(c, counter);
  int           error_bit = error_bit_of(counter);
  bit           move_event = counter != COUNT_DISCARD;
  int           edges_per_cycle = counter == COUNT_OVERFLOW ? 2 : 1;
  int           event_offset = 0;
  int           read_offset = 0;
  int           base_shift = 0;
  int           base_delay = 0;
  int           included = 0;
  int           missed = 0;
  string        name = sticky ? $sformatf("CHANNEL_ERROR bit %0d", 8 * c + error_bit) : counter_name(counter);
  string        trials = "";

  for (int trial = -1; trial < 16; trial++) begin
    int shift = trial < 0 ? 0 : base_shift + (move_event ? trial : 0);
    int delay = trial < 0 ? 0 : base_delay + (move_event ? 0 : trial);
    int reference;
    int first;
    int distance;
    int required = 0;
    int value;

    write_register(counter_address(c, counter), 0);
    write_register(REG_CHANNEL_ERROR, 32'h1 << (8 * c + error_bit));
    model.clear_counter(c, counter);
    model.channel_error[c][error_bit] = 0;
    wait_cycles(8);
    probe_cycles[c][counter].delete();

    @(posedge ctl_clk_out);
    reference = cycle;
    fork
      begin
        repeat (shift * edges_per_cycle) wait_rx_edge(c);
        #101;
        send_event(c, counter);
      end
      begin
        wait_cycles(delay);
        axil_read_op(address, 0, result);
      end
    join
    drain();

    // a flit dropped at the end of the burst marks the next flit written, which would start the next burst
    if (counter == COUNT_OVERFLOW) begin
      send_flit(c, 1'b1, 1'b0, random128());
      drain();
    end

    if (probe_cycles[c][counter].size() == 0) begin
      fail($sformatf("bench: no %s event on channel %0d in trial %0d", counter_name(counter), c, trial));
      continue;
    end
    first = probe_cycles[c][counter][0];
    if (trial < 0) begin
      event_offset = first - reference;
      read_offset = result.address_cycle - reference;
      if (move_event) begin
        base_delay = event_offset - read_offset + 10;
        if (base_delay < 0) begin
          base_shift = -base_delay;
          base_delay = 0;
        end
      end else begin
        base_delay = event_offset - read_offset - 6;
      end
    end

    // the rule, and no more events than there were
    foreach (probe_cycles[c][counter][i]) begin
      if (probe_cycles[c][counter][i] <= result.address_cycle - 4) begin
        required++;
      end
      if (probe_cycles[c][counter][i] == result.address_cycle - 4 && (!sticky || i == 0)) begin
        tight++;
      end
    end
    value = sticky ? int'(result.data[8 * c + error_bit]) : int'(result.data[15:0]);
    distance = result.address_cycle - first;
    if (sticky && required > 0 && value != 1) begin
      fail($sformatf("channel %0d %s read %0d cycles after its event is clear", c, name, distance));
    end
    if (!sticky && value < required) begin
      fail($sformatf("channel %0d %s read %0d cycles after the first event returned %0d, expected at least %0d", c,
                     name, distance, value, required));
    end
    if (!sticky && value > probe_cycles[c][counter].size()) begin
      fail($sformatf("channel %0d %s returned %0d after %0d events", c, name, value,
                     probe_cycles[c][counter].size()));
    end
    if (value > 0) begin
      included++;
    end else begin
      missed++;
    end
    trials = {trials, $sformatf(" %0d%s", distance, value > 0 ? "+" : "-")};
  end

  write_register(counter_address(c, counter), 0);
  write_register(REG_CHANNEL_ERROR, 32'h1 << (8 * c + error_bit));
  model.clear_counter(c, counter);
  model.channel_error[c][error_bit] = 0;
  $display("event timing on channel %0d %s, distance of the read from the first event:%s", c, name, trials);
  if (included == 0 || missed == 0) begin
    fail($sformatf("bench: the timing sweep of channel %0d %s did not cross its event", c, name));
  end
endtask

task automatic test_event_timing();
  int    counters [4] = '{COUNT_CRC, COUNT_FRAME, COUNT_OVERFLOW, COUNT_DISCARD};
  string bits [4] = '{"CRC_ERROR", "FRAME_ERROR", "OVERFLOW", "DISCARD"};
  int    tight [4][2] = '{default: '{default: 0}};
  string name;

  if (probe_present !== 1'b1) begin
    fail("bench: event_timing needs the event probe of tb/mbr_tb_probe.sv, which this build does not have");
    return;
  end
  for (int c = 0; c < 4; c++) begin
    for (int k = 0; k < 4; k++) begin
      if (counters[k] == COUNT_OVERFLOW) begin
        half_ps[RX + c] = half_ps[CORE] / 2;
        model.overflow_episodes[c] = 4;
        model.latency_exempt[c] = 1;
      end
      if (counters[k] == COUNT_DISCARD) begin
        after_core_edge();
        assert_resets(0, 0, 0, 4'(1 << c));
        wait_cycles(20);
      end
      for (int sticky = 0; sticky < 2; sticky++) begin
        timing_sweep(c, counters[k], sticky, tight[k][sticky]);
      end
      if (counters[k] == COUNT_OVERFLOW) begin
        half_ps[RX + c] = half_ps[CORE];
        model.overflow_episodes[c] = 0;
        model.latency_exempt[c] = 0;
      end
      if (counters[k] == COUNT_DISCARD) begin
        after_core_edge();
        release_resets(0, 0, 0, 4'(1 << c));
        wait_cycles(40);
      end
    end
  end
  for (int k = 0; k < 4; k++) begin
    for (int sticky = 0; sticky < 2; sticky++) begin
      name = sticky ? $sformatf("the %s bits of CHANNEL_ERROR", bits[k]) : counter_name(counters[k]);
      $display("event timing: %0d reads of %s came exactly four cycles after an event", tight[k][sticky], name);
      if (tight[k][sticky] == 0) begin
        fail($sformatf("bench: no read of %s came exactly four cycles after an event", name));
      end
    end
  end
endtask
