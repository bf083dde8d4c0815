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
    "release_id": test_release_id();
    "irq_enable": test_irq_enable();
    "irq_status": test_irq_status();
    "discard_irq": test_discard_irq();
    "discard_clear": test_discard_clear();
    "tx_reset_queue": test_tx_reset_queue();
    "core_reset_edge": test_core_reset_edge();
    "ctl_reset_edge": test_ctl_reset_edge();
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
  expect_register(REG_IRQ_ENABLE, 32'h7, "IRQ_ENABLE after writing ones");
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

  // Core resets of the minimum length swept across a read of a non-zero counter, falling in either phase of ctl_clk.
  // The counters take the reset at the third core edge after the fall, so a read whose address is taken at the
  // second edge or before returns the count, and one taken at the third edge or later returns zero.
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
        wait_cycles(6 + trial % 2);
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
    $display("counter read taken %0d core cycles from the fall of core_rst_n returned %0d (count %0d)",
             result.address_cycle - fall_cycle, value, old_count);
    if (result.address_cycle <= fall_cycle + 2 && value !== 32'(old_count)) begin
      fail($sformatf("counter read taken at core edge %0d of a core reset returned %0d, expected %0d",
                     result.address_cycle - fall_cycle, value, old_count));
    end
    if (result.address_cycle >= fall_cycle + 3 && value !== 0) begin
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

// ctl_irq must be low once the sticky bits have been cleared by the core reset, while that reset is held. They are
// cleared at the third core edge after the fall, where the divider is also cleared, so the ctl_clk edges that follow
// fall on even core edges. The status block and the register file each add a ctl_clk cycle, and the edge at the
// eighth core edge is the first that finds ctl_irq low.
task automatic irq_low_during_core_reset(int fall_cycle, int held);
  int reported = 0;
  int last_high = -1;
  while (cycle < fall_cycle + held) begin
    @(posedge ctl_clk_out);
    if (core_rst_n === 1'b0 && ctl_irq === 1'b1) begin
      last_high = cycle - fall_cycle;
    end
    if (cycle >= fall_cycle + 8 && core_rst_n === 1'b0 && ctl_irq !== 1'b0 && reported == 0) begin
      fail($sformatf("ctl_irq high %0d cycles into a core reset", cycle - fall_cycle));
      reported = 1;
    end
  end
  $display("ctl_irq last seen high %0d core cycles into a core reset", last_high);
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

// Release 1.3: IRQ_ENABLE bit 2 and IRQ_STATUS bit 2 (DISCARD), with IRQ_STATUS bit 1 left to the other error bits
task automatic set_irq_enable(logic [31:0] value);
  write_register(REG_IRQ_ENABLE, value);
  irq_enable_value = value;
endtask

// ctl_irq as the next ctl_clk edge leaves it
task automatic irq_after_edge(output logic value);
  @(posedge ctl_clk_out);
  #(launch_ps);
  value = ctl_irq;
endtask

// the identifier of the metal revision, with the low address bits set and after each reset
task automatic test_release_id();
  for (int i = 0; i < 4; i++) begin
    expect_register(REG_ID | 12'(i), ID_VALUE, "ID with low address bits set");
  end
  write_register(REG_ID, ~ID_VALUE);
  expect_register(REG_ID, ID_VALUE, "ID after a write of its complement");
  reset_pulse(0, 1, 0, 0, 8);
  expect_register(REG_ID, ID_VALUE, "ID in the first access after a ctl reset");
  reset_pulse(1, 0, 0, 0, 10);
  expect_register(REG_ID, ID_VALUE, "ID in the first access after a core reset");
  reset_pulse(1, 1, 4'hF, 4'hF, 10);
  expect_register(REG_ID, ID_VALUE, "ID after every reset together");
endtask

// IRQ_ENABLE through every byte strobe pattern and each reset
task automatic test_irq_enable();
  logic [31:0] value = 0;
  logic [31:0] data;
  logic [3:0]  strobe;

  // each write tries to turn bit 2 over, so that only strobe 0 may change it
  set_irq_enable(0);
  for (int i = 0; i < 32; i++) begin
    strobe = 4'(i);
    data = random32();
    data[2] = !value[2];
    write_register(REG_IRQ_ENABLE, data, strobe);
    value = irq_enable_after(value, data, strobe);
    irq_enable_value = value;
    expect_register(REG_IRQ_ENABLE, value, $sformatf("IRQ_ENABLE after writing 0x%08h with strobes %b", data, strobe));
  end

  // a ctl reset clears the field, and the core, receive and transmit resets leave it
  set_irq_enable(32'h4);
  reset_pulse(1, 0, 0, 0, 10);
  expect_register(REG_IRQ_ENABLE, 32'h4, "IRQ_ENABLE in the first access after a core reset");
  reset_pulse(0, 0, 4'hF, 4'hF, 10);
  expect_register(REG_IRQ_ENABLE, 32'h4, "IRQ_ENABLE after receive and transmit resets");
  reset_pulse(0, 1, 0, 0, 8);
  expect_register(REG_IRQ_ENABLE, 0, "IRQ_ENABLE in the first access after a ctl reset");
  set_irq_enable(32'h7);
  reset_pulse(1, 1, 4'hF, 4'hF, 10);
  expect_register(REG_IRQ_ENABLE, 0, "IRQ_ENABLE after every reset together");

  // written and read while the core is in reset
  after_core_edge();
  assert_resets(1, 0, 0, 0);
  set_irq_enable(32'h4);
  expect_register(REG_IRQ_ENABLE, 32'h4, "IRQ_ENABLE written during a core reset");
  release_resets(1, 0, 0, 0);
  expect_register(REG_IRQ_ENABLE, 32'h4, "IRQ_ENABLE after the core reset it was written in");
  set_irq_enable(0);
endtask

// IRQ_STATUS against the sticky bits read just before it, and ctl_irq under every IRQ_ENABLE value
task automatic expect_irq_status(string where, logic [31:0] expected);
  logic [31:0] conflict;
  logic [31:0] error;
  logic [31:0] enable = irq_enable_value;
  logic        irq;

  read_register(REG_BANK_CONFLICT, conflict);
  read_register(REG_CHANNEL_ERROR, error);
  if (irq_status_of(conflict, error) !== expected) begin
    fail($sformatf("%s: BANK_CONFLICT 0x%08h and CHANNEL_ERROR 0x%08h give IRQ_STATUS 0x%0h, where the stimulus gives 0x%0h",
                   where, conflict, error, irq_status_of(conflict, error), expected));
  end
  expect_register(REG_IRQ_STATUS, expected, where);
  for (int value = 0; value < 8; value++) begin
    set_irq_enable(32'(value));
    irq_after_edge(irq);
    if (irq !== |(expected[2:0] & 3'(value))) begin
      fail($sformatf("%s: ctl_irq is %b with IRQ_STATUS 0x%0h and IRQ_ENABLE 0x%0h", where, irq, expected, value));
    end
  end
  set_irq_enable(enable);
endtask

// each set bit of CHANNEL_ERROR cleared alone, in random order, with IRQ_STATUS and ctl_irq after each clear
task automatic clear_one_by_one(logic [31:0] bits, logic [31:0] conflict, string where);
  logic [31:0] remaining = bits;
  logic [31:0] status;
  logic        irq;
  int          positions [$];
  int          position;

  for (int i = 0; i < 32; i++) begin
    if (bits[i]) begin
      positions.push_back(i);
    end
  end
  while (positions.size() > 0) begin
    position = positions[random_range(0, positions.size() - 1)];
    foreach (positions[i]) begin
      if (positions[i] == position) begin
        positions.delete(i);
        break;
      end
    end
    write_register(REG_CHANNEL_ERROR, 32'h1 << position);
    remaining[position] = 1'b0;
    model.channel_error[position / 8][position % 8] = 0;
    status = irq_status_of(conflict, remaining);
    expect_register(REG_CHANNEL_ERROR, remaining, $sformatf("CHANNEL_ERROR after clearing bit %0d (%s)", position, where));
    expect_register(REG_IRQ_STATUS, status, $sformatf("IRQ_STATUS after clearing CHANNEL_ERROR bit %0d (%s)", position,
                                                      where));
    irq_after_edge(irq);
    if (irq !== |(status[2:0] & irq_enable_value[2:0])) begin
      fail($sformatf("%s: ctl_irq is %b after clearing CHANNEL_ERROR bit %0d, with IRQ_STATUS 0x%0h and IRQ_ENABLE 0x%0h",
                     where, irq, position, status, irq_enable_value));
    end
  end
endtask

// one event of a CHANNEL_ERROR kind other than DISCARD; an overflow burst of stray flits also sets FRAME_ERROR
task automatic channel_error_event(int c, int error_bit);
  frame_t     frame;
  logic [4:0] tag;
  case (error_bit)
    ERROR_CRC: send_crc_error(c);
    ERROR_FRAME: begin
      frame = directed_frame(c, 1'b0, fresh_tag(c), 4 * c, random_range(0, 63));
      frame[0][7:0] = 8'h00;
      send_frame(c, recrc(frame));
    end
    ERROR_TAG: begin
      tag = 5'(fresh_tag(c));
      send_request(c, 1'b0, tag, 4 * c, channel_address(c, random_range(0, 63)));
      send_request(c, 1'b0, tag, 4 * c + 1, channel_address(c, random_range(64, 127)));
      send_request(c, 1'b0, fresh_tag(c), 4 * c + 2, channel_address(c, random_range(64, 127)));
    end
    default: begin
      half_ps[RX + c] = half_ps[CORE] / 2;
      model.overflow_episodes[c] = 4;
      model.latency_exempt[c] = 1;
      for (int i = 0; i < 48; i++) begin
        send_flit(c, 1'b1, 1'b0, random128());
      end
      drain();
      // a flit dropped at the end of the burst marks the next flit written
      send_flit(c, 1'b1, 1'b0, random128());
      drain();
      half_ps[RX + c] = half_ps[CORE];
      model.overflow_episodes[c] = 0;
      model.latency_exempt[c] = 0;
    end
  endcase
endtask

// one read on each channel of the mask, discarded while its transmit side is held in reset
task automatic discard_reads(logic [3:0] channels);
  after_core_edge();
  assert_resets(0, 0, 0, channels);
  for (int c = 0; c < 4; c++) begin
    model.tx_held[c] = channels[c];
  end
  wait_cycles(20);
  for (int c = 0; c < 4; c++) begin
    if (channels[c]) begin
      send_request(c, 1'b0, fresh_tag(c), 4 * c + 2, channel_address(c, random_range(128, 191)));
    end
  end
  wait_all_sent();
  wait_cycles(60);
  after_core_edge();
  release_resets(0, 0, 0, channels);
  drain();
endtask

// IRQ_STATUS bits 1 and 2 with only DISCARD bits set, only the other CHANNEL_ERROR bits, and both
task automatic test_irq_status();
  int          kinds [4] = '{ERROR_CRC, ERROR_FRAME, ERROR_OVERFLOW, ERROR_TAG};
  logic [31:0] error;
  logic [31:0] caused = 0;
  logic [31:0] discards = 0;
  logic [3:0]  discard_channels;
  int          first;
  int          conflict_bank;

  // the other error kinds, one on each channel
  for (int i = 3; i > 0; i--) begin
    int j = random_range(0, i);
    int keep = kinds[i];
    kinds[i] = kinds[j];
    kinds[j] = keep;
  end
  for (int c = 0; c < 4; c++) begin
    if (kinds[c] == ERROR_OVERFLOW) begin
      channel_error_event(c, ERROR_OVERFLOW);
    end
  end
  for (int c = 0; c < 4; c++) begin
    if (kinds[c] != ERROR_OVERFLOW) begin
      channel_error_event(c, kinds[c]);
    end
    caused[8 * c + kinds[c]] = 1'b1;
  end
  drain();
  read_register(REG_CHANNEL_ERROR, error);
  if ((error & caused) !== caused || (error & 32'h1010_1010) !== 0) begin
    fail($sformatf("CHANNEL_ERROR reads 0x%08h after error events that set 0x%08h and no discard", error, caused));
  end
  set_irq_enable(32'h2);
  expect_irq_status("IRQ_STATUS with error bits alone", 32'h2);
  clear_one_by_one(error, 0, "error bits alone");

  // discards alone, on every channel
  discard_reads(4'hF);
  discards = 32'h1010_1010;
  expect_register(REG_CHANNEL_ERROR, discards, "CHANNEL_ERROR after discards alone");
  set_irq_enable(32'h4);
  expect_irq_status("IRQ_STATUS with DISCARD bits alone", 32'h4);
  clear_one_by_one(discards, 0, "DISCARD bits alone");

  // both, on two channels each, with a bank conflict beside them
  first = random_range(0, 3);
  discard_channels = 4'(1 << first) | 4'(1 << ((first + random_range(1, 3)) % 4));
  caused = 0;
  discards = 0;
  for (int c = 0; c < 4; c++) begin
    if (discard_channels[c]) begin
      discards[8 * c + ERROR_DISCARD] = 1'b1;
    end else begin
      caused[8 * c + kinds[c]] = 1'b1;
      conflict_bank = 4 * c + 3;
    end
  end

  // the conflict goes first, so that the banks that the error events use are idle
  set_busy_time(15, 15);
  send_request(conflict_bank / 4, 1'b1, fresh_tag(conflict_bank / 4), conflict_bank,
               channel_address(conflict_bank / 4, 200));
  send_request(conflict_bank / 4, 1'b1, fresh_tag(conflict_bank / 4), conflict_bank,
               channel_address(conflict_bank / 4, 201));
  send_request(conflict_bank / 4, 1'b1, fresh_tag(conflict_bank / 4), conflict_bank - 1,
               channel_address(conflict_bank / 4, 202));
  drain();
  set_busy_time(4, 4);
  for (int c = 0; c < 4; c++) begin
    if (!discard_channels[c]) begin
      channel_error_event(c, kinds[c]);
    end
  end
  drain();
  discard_reads(discard_channels);
  read_register(REG_CHANNEL_ERROR, error);
  if ((error & caused) !== caused || (error & 32'h1010_1010) !== discards) begin
    fail($sformatf("CHANNEL_ERROR reads 0x%08h after error events that set 0x%08h and discards 0x%08h", error, caused,
                   discards));
  end
  set_irq_enable(32'h6);
  expect_irq_status("IRQ_STATUS with both kinds and a bank conflict", 32'h7);
  write_register(REG_BANK_CONFLICT, 32'h1 << conflict_bank);
  model.bank_conflict[conflict_bank] = 0;
  expect_irq_status("IRQ_STATUS with both kinds", 32'h6);
  clear_one_by_one(error, 0, "both kinds");

  clear_registers();
  set_irq_enable(0);
endtask

// ctl_irq seen after every ctl_clk edge while irq_watch_on is set
bit irq_watch_on = 0;
int irq_high_edges = 0;
int irq_first_high = -1;
int irq_falls = 0;

task automatic watch_irq();
  logic irq;
  logic previous = 1'b0;
  irq_high_edges = 0;
  irq_first_high = -1;
  irq_falls = 0;
  while (irq_watch_on) begin
    irq_after_edge(irq);
    if (irq === 1'b1) begin
      irq_high_edges++;
      if (irq_first_high < 0) begin
        irq_first_high = cycle;
      end
    end else if (previous === 1'b1) begin
      irq_falls++;
    end
    previous = irq;
  end
endtask

// core cycles from the write response of a clear to the first ctl_clk edge that leaves ctl_irq low
task automatic irq_fall_after_clear(logic [11:0] address, logic [31:0] data, string what, output int distance);
  axil_result_t result;
  logic         irq;
  int           fall = -1;

  distance = -1;
  irq_after_edge(irq);
  if (irq !== 1'b1) begin
    fail($sformatf("ctl_irq low before the clear of %s with IRQ_ENABLE 0x%0h", what, irq_enable_value));
    return;
  end
  fork
    axil_write_op(address, data, 4'hF, 0, 0, 0, result);
    for (int i = 0; i < 16 && fall < 0; i++) begin
      irq_after_edge(irq);
      if (irq === 1'b0) begin
        fall = cycle;
      end
    end
  join
  if (fall < 0) begin
    fail($sformatf("ctl_irq still high 16 ctl_clk cycles after the clear of %s", what));
  end else begin
    distance = fall - result.response_cycle;
  end
endtask

// DISCARD and DISCARD_COUNT of one channel cleared together, so that the register check finds them as the model does
task automatic clear_discards(int c);
  write_register(counter_address(c, COUNT_DISCARD), 0);
  write_register(REG_CHANNEL_ERROR, 32'h1 << (8 * c + ERROR_DISCARD));
  model.clear_counter(c, COUNT_DISCARD);
  model.channel_error[c][ERROR_DISCARD] = 0;
endtask

// ctl_irq around a transmit reset in mid-traffic, first with IRQ_ENABLE bit 2 off as release 1.2's software sets
// it, then with bit 2 alone
task automatic test_discard_irq();
  int          first = random_range(0, 3);
  int          second = (first + random_range(1, 3)) % 4;
  int          assert_cycle;
  int          distance [3];
  logic [31:0] value;
  logic        irq;

  set_irq_enable(32'h3);
  traffic(1, 100);
  wait_cycles(100);
  irq_watch_on = 1;
  fork
    watch_irq();
    begin
      reset_pulse(0, 0, 0, 4'(1 << first), random_range(10, 20), 151 + 2 * random_range(0, 300));
      wait_cycles(100);
      drain();
      irq_watch_on = 0;
    end
  join
  if (irq_high_edges != 0) begin
    fail($sformatf("ctl_irq high for %0d ctl_clk cycles around a transmit reset of channel %0d with IRQ_ENABLE 0x3",
                   irq_high_edges, first));
  end
  read_register(counter_address(first, COUNT_DISCARD), value);
  if (value == 0) begin
    fail($sformatf("bench: the transmit reset of channel %0d discarded no return", first));
  end
  expect_register(REG_IRQ_STATUS, 32'h4, "IRQ_STATUS after discards alone");

  // the new enable raises the interrupt at once, and the clear of DISCARD ends it
  set_irq_enable(32'h7);
  irq_after_edge(irq);
  if (irq !== 1'b1) begin
    fail($sformatf("ctl_irq low with channel %0d's DISCARD set and IRQ_ENABLE 0x7", first));
  end
  clear_discards(first);
  irq_after_edge(irq);
  if (irq !== 1'b0) begin
    fail("ctl_irq high after DISCARD was cleared, with no other sticky bit set");
  end

  // bit 2 alone: low until the reset, then high until the clear
  set_irq_enable(32'h4);
  traffic(1, 100);
  wait_cycles(100);
  irq_watch_on = 1;
  fork
    watch_irq();
    begin
      after_core_edge(151 + 2 * random_range(0, 300));
      assert_cycle = cycle;
      assert_resets(0, 0, 0, 4'(1 << second));
      #(random_range(10, 20) * period_ps);
      release_resets(0, 0, 0, 4'(1 << second));
      wait_cycles(100);
      drain();
      irq_watch_on = 0;
    end
  join
  if (irq_first_high < 0) begin
    fail($sformatf("ctl_irq stayed low around a transmit reset of channel %0d with IRQ_ENABLE 0x4", second));
  end else if (irq_first_high <= assert_cycle) begin
    fail($sformatf("ctl_irq rose %0d cycles before the transmit reset of channel %0d, with IRQ_ENABLE 0x4",
                   assert_cycle - irq_first_high, second));
  end
  if (irq_falls != 0) begin
    fail($sformatf("ctl_irq fell %0d times after the discards of channel %0d, before DISCARD was cleared", irq_falls,
                   second));
  end
  expect_register(REG_IRQ_STATUS, 32'h4, "IRQ_STATUS after discards alone");

  // a clear ends the interrupt as fast for DISCARD as for an error bit and a bank conflict
  irq_fall_after_clear(REG_CHANNEL_ERROR, 32'h1 << (8 * second + ERROR_DISCARD), "DISCARD", distance[2]);
  model.channel_error[second][ERROR_DISCARD] = 0;
  clear_discards(second);
  set_irq_enable(32'h2);
  send_crc_error(first);
  drain();
  irq_fall_after_clear(REG_CHANNEL_ERROR, 32'h1 << (8 * first + ERROR_CRC), "CRC_ERROR", distance[1]);
  model.channel_error[first][ERROR_CRC] = 0;
  set_irq_enable(32'h1);
  set_busy_time(15, 15);
  send_request(first, 1'b1, fresh_tag(first), 4 * first + 3, channel_address(first, 300));
  send_request(first, 1'b1, fresh_tag(first), 4 * first + 3, channel_address(first, 301));
  send_request(first, 1'b1, fresh_tag(first), 4 * first + 2, channel_address(first, 302));
  drain();
  irq_fall_after_clear(REG_BANK_CONFLICT, 32'h1 << (4 * first + 3), "BANK_CONFLICT", distance[0]);
  model.bank_conflict[4 * first + 3] = 0;
  set_busy_time(4, 4);
  $display("discard_irq: ctl_irq seen low %0d, %0d and %0d core cycles from the response of a clear of BANK_CONFLICT, an error bit and DISCARD",
           distance[0], distance[1], distance[2]);
  if (distance[1] != distance[0] || distance[2] != distance[0]) begin
    fail($sformatf("ctl_irq seen low %0d, %0d and %0d core cycles from the responses of clears of BANK_CONFLICT, an error bit and DISCARD",
                   distance[0], distance[1], distance[2]));
  end
  set_irq_enable(0);
endtask

// A clear of DISCARD on channels 0 and 1 swept across a discard on each. The discard comes a fixed number of cycles
// after its read command, so the outcome must depend only on the distance from the command to the clear's response,
// and the two channels' opposite slot parity gives every distance. DISCARD_COUNT, swept the same way, must change
// outcome at the same distance, because a counter keeps an event that meets its clear.
task automatic test_discard_clear();
  axil_result_t result [2];
  int           kept [int];
  int           counted [int];
  int           outcomes [int];
  int           last_set [2];
  int           first_clear [2];
  int           issued [2];
  int           distance;
  int           seen;
  logic [31:0]  value;
  logic [31:0]  status;
  logic         irq;
  string        names [2] = '{"DISCARD", "DISCARD_COUNT"};

  set_irq_enable(32'h4);
  after_core_edge();
  assert_resets(0, 0, 0, 4'h3);
  model.tx_held[0] = 1;
  model.tx_held[1] = 1;
  wait_cycles(20);

  for (int kind = 0; kind < 2; kind++) begin
    for (int k = 2; k < 18; k++) begin
      write_register(REG_CHANNEL_ERROR, 32'h0000_1010);
      for (int c = 0; c < 2; c++) begin
        write_register(counter_address(c, COUNT_DISCARD), 0);
        model.clear_counter(c, COUNT_DISCARD);
        model.channel_error[c][ERROR_DISCARD] = 0;
        issued[c] = read_command_count[c];
      end

      // every trial starts in the same slot phase, so that the commands keep their place and the clear alone moves
      do begin
        @(posedge ctl_clk_out);
      end while (model.slot_phase >= 0 && model.mod4(cycle - model.slot_phase) > 1);
      fork
        for (int c = 0; c < 2; c++) begin
          send_request(c, 1'b0, fresh_tag(c), 4 * c, channel_address(c, 800 + 24 * kind + k));
        end
        begin
          repeat (k) @(posedge ctl_clk_out);
          if (kind == 0) begin
            axil_write_op(REG_CHANNEL_ERROR, 32'h0000_1010, 4'hF, 0, 0, 0, result[0]);
            result[1] = result[0];
          end else begin
            for (int c = 0; c < 2; c++) begin
              axil_write_op(counter_address(c, COUNT_DISCARD), 0, 4'hF, 0, 0, 0, result[c]);
            end
          end
        end
      join
      wait_cycles(60);

      for (int c = 0; c < 2; c++) begin
        if (read_command_count[c] != issued[c] + 1) begin
          fail($sformatf("bench: channel %0d issued %0d reads in a trial of one", c, read_command_count[c] - issued[c]));
          continue;
        end
        if (kind == 0) begin
          read_register(REG_CHANNEL_ERROR, value);
          seen = int'(value[8 * c + ERROR_DISCARD]);
        end else begin
          read_register(counter_address(c, COUNT_DISCARD), value);
          seen = int'(value);
        end
        distance = result[c].response_cycle - read_command_cycle[c];
        outcomes = kind == 0 ? kept : counted;
        if (seen > 1) begin
          fail($sformatf("%s of channel %0d reads %0d after one discard", names[kind], c, seen));
        end else if (outcomes.exists(distance) && outcomes[distance] != seen) begin
          fail($sformatf("a clear of %s %0d cycles after the read command left %0d, and before that %0d",
                         names[kind], distance, seen, outcomes[distance]));
        end
        if (kind == 0) begin
          kept[distance] = seen;
        end else begin
          counted[distance] = seen;
        end
      end

      // IRQ_STATUS bit 2 and ctl_irq follow the bits left
      if (kind == 0) begin
        read_register(REG_CHANNEL_ERROR, value);
        status = irq_status_of(0, value);
        expect_register(REG_IRQ_STATUS, status, $sformatf("IRQ_STATUS after a DISCARD clear in trial %0d", k));
        irq_after_edge(irq);
        if (irq !== status[2]) begin
          fail($sformatf("ctl_irq is %b with CHANNEL_ERROR 0x%08h and IRQ_ENABLE 0x4", irq, value));
        end
      end
    end
  end

  // each sweep steps once from kept to cleared, with no distance left out, and both at the same distance
  for (int kind = 0; kind < 2; kind++) begin
    string trials = "";
    outcomes = kind == 0 ? kept : counted;
    last_set[kind] = -1000;
    first_clear[kind] = 1000;
    foreach (outcomes[d]) begin
      trials = {trials, $sformatf(" %0d%s", d, outcomes[d] ? "+" : "-")};
      if (outcomes[d] == 1 && d > last_set[kind]) begin
        last_set[kind] = d;
      end
      if (outcomes[d] == 0 && d < first_clear[kind]) begin
        first_clear[kind] = d;
      end
    end
    $display("discard_clear: %s by distance from the read command to the clear's response:%s", names[kind], trials);
    if (last_set[kind] == -1000 || first_clear[kind] == 1000) begin
      fail($sformatf("bench: the sweep of %s clears did not cross the discard", names[kind]));
    end else if (last_set[kind] > first_clear[kind]) begin
      fail($sformatf("a clear of %s %0d cycles after the read command cleared its discard, and one %0d cycles after kept it",
                     names[kind], first_clear[kind], last_set[kind]));
    end else if (first_clear[kind] != last_set[kind] + 1) begin
      fail($sformatf("bench: the sweep of %s clears left out distances %0d to %0d", names[kind], last_set[kind] + 1,
                     first_clear[kind] - 1));
    end
  end
  if (last_set[0] != last_set[1]) begin
    fail($sformatf("a discard is kept by a DISCARD clear up to %0d cycles after its read command, and by a DISCARD_COUNT clear up to %0d",
                   last_set[0], last_set[1]));
  end

  after_core_edge();
  release_resets(0, 0, 0, 4'h3);
  drain();
  clear_registers();
  set_irq_enable(0);
endtask

// Returns of channel 0 that the top holds in its queue when it sees a transmit reset. With tx_clk0 stopped the
// partition fills its transmit FIFO and the top queues every later return. Reads go on until all 32 tags are in
// flight, and then tx_clk0 runs again and a transmit reset of the minimum length follows. Every return that the top
// had queued must be discarded, counted once in DISCARD_COUNT and have its tag freed, and none may be sent. How many
// returns the partition held is measured afterwards at the pins.
//
// The case runs twice. With the reset 2 ns after the first edge of tx_clk0, a frame that leaves the transmit FIFO
// frees room before ret_ready falls at the fifth core edge of the reset, so the partition may still take the return
// that the top had out on the bus when it saw the reset, and that return is lost in the partition. With the reset
// just after the first edge, ret_ready falls first, and the count is exact.
task automatic test_tx_reset_queue();
  int          held;
  logic [31:0] discarded [2];

  tx_reset_queue_case(2001, discarded[0]);
  tx_reset_queue_case(1, discarded[1]);
  partition_share(held);
  if (discarded[0] !== 32'(32 - held) && discarded[0] !== 32'(31 - held)) begin
    fail($sformatf("DISCARD_COUNT of channel 0 reads %0d after a transmit reset 2 ns after tx_clk0 ran again, which found %0d returns waiting in the top, one of them perhaps on the bus",
                   discarded[0], 32 - held));
  end
  if (discarded[1] !== 32'(32 - held)) begin
    fail($sformatf("DISCARD_COUNT of channel 0 reads %0d after a transmit reset at the first edge of tx_clk0, which found %0d returns waiting in the top",
                   discarded[1], 32 - held));
  end
  $display("tx_reset_queue: DISCARD_COUNT %0d and %0d, with %0d returns held in the partition", discarded[0],
           discarded[1], held);
endtask

// one case, with the reset falling fall_ps after the first edge of tx_clk0 that follows its restart
task automatic tx_reset_queue_case(input int fall_ps, output logic [31:0] discarded);
  int  sent = 0;
  int  outstanding = 0;
  int  returned_at_start;
  int  stopped_frames;
  int  frames_at_release;
  int  release_cycle;
  int  reuse_cycle;
  int  commands;
  real start_ns = now_ns();
  real worst_before;
  real reuse_worst;

  // Reads back to back on banks that never conflict, each reusing a tag only once the first flit of its return has
  // arrived. About 60 ns after the first read tx_clk0 stops at the end of a frame, and the reads go on until all 32
  // tags are in flight.
  returned_at_start = tx_sof_count[0];
  fork
    begin
      while (outstanding < 32) begin
        wait_rx_edge(0);
        #1;
        outstanding = sent - (tx_sof_count[0] - returned_at_start);
        if (outstanding < 32 && rx_queue[0].size() <= 2) begin
          send_request(0, 1'b0, fresh_tag(0), sent % 4, channel_address(0, 3000 + sent));
          sent++;
          outstanding++;
        end
      end
    end
    begin
      int frames_before;
      wait_cycles(60);
      frames_before = tx_sof_count[0];
      do begin
        wait_tx_edge(0);
        #1;
      end while (tx_sof_count[0] == frames_before);
      repeat (3) wait_tx_edge(0);
      #1;
      clock_stopped[TX + 0] = 1;
      model.latency_exempt[0] = 1;
      stopped_frames = tx_sof_count[0];
      $display("tx_reset_queue: tx_clk0 stopped at %0.3f ns", now_ns());
    end
  join
  wait_rx_empty(0);
  $display("tx_reset_queue: %0d reads sent from %0.3f ns, %0d returned before tx_clk0 stopped, 32 in flight at %0.3f ns",
           sent, start_ns, stopped_frames - returned_at_start, now_ns());

  // about 100 cycles later tx_clk0 runs again, and the reset follows and lasts 10.5 ns
  wait_cycles(100);
  if (tx_sof_count[0] != stopped_frames) begin
    fail("bench: a return frame started while tx_clk0 was stopped");
  end
  clock_stopped[TX + 0] = 0;
  wait_tx_edge(0);
  #(fall_ps);
  assert_resets(0, 0, 0, 4'h1);
  #10500;
  release_resets(0, 0, 0, 4'h1);
  release_cycle = cycle;
  model.latency_exempt[0] = 0;
  frames_at_release = tx_sof_count[0];
  $display("tx_reset_queue: tx_rst_n0 fell %0d ps after the first edge of tx_clk0 and rose at %0.3f ns, %0d return frames started in between",
           fall_ps, now_ns(), frames_at_release - stopped_frames);

  // nothing is sent, and after the tag-reuse bound every tag is free
  wait_cycles(LATENCY_LIMIT);
  #1;
  if (tx_sof_count[0] != frames_at_release) begin
    fail($sformatf("%0d returns of channel 0 sent after a transmit reset that found them waiting in the top",
                   tx_sof_count[0] - frames_at_release));
  end
  read_register(counter_address(0, COUNT_DISCARD), discarded);
  model.tx_reset_settle(0, now_ns(), cycle);

  // every tag again, on addresses that no earlier read used, so that a stale return would carry the wrong word
  commands = read_command_count[0];
  reuse_cycle = cycle;
  worst_before = model.worst_latency_ns;
  model.worst_latency_ns = 0.0;
  for (int i = 0; i < 32; i++) begin
    send_request(0, 1'b0, fresh_tag(0), i % 4, channel_address(0, 3500 + i));
  end
  drain();
  reuse_worst = model.worst_latency_ns;
  if (worst_before > model.worst_latency_ns) begin
    model.worst_latency_ns = worst_before;
  end
  if (read_command_count[0] - commands != 32) begin
    fail($sformatf("%0d of 32 reads that reuse the tags of a transmit reset were issued",
                   read_command_count[0] - commands));
  end
  $display("tx_reset_queue: reads that reuse every tag from %0d cycles after the release return within %0.2f core cycles",
           reuse_cycle - release_cycle, reuse_worst / period_ns);
  checkpoint($sformatf("after the tag reuse of the reset %0d ps after tx_clk0 ran again", fall_ps));
endtask

// returns that the partition takes from the top while tx_clk0 is stopped
task automatic partition_share(output int held);
  logic [4:0] tags [8];
  bit         taken [8];
  int         issued;

  held = 0;
  model.latency_exempt[0] = 1;
  clock_stopped[TX + 0] = 1;
  wait_cycles(20);
  for (int i = 0; i < 8; i++) begin
    tags[i] = 5'(fresh_tag(0));
    send_request(0, 1'b0, tags[i], i % 4, channel_address(0, 2000 + i));
  end
  wait_rx_empty(0);
  wait_cycles(80);
  model.tag_probe[0] = 1;
  for (int i = 0; i < 8; i++) begin
    issued = read_command_count[0];
    send_request(0, 1'b0, tags[i], i % 4, channel_address(0, 2100 + i));
    wait_rx_empty(0);
    wait_cycles(40);
    taken[i] = read_command_count[0] != issued;
    if (taken[i]) begin
      held++;
    end
  end
  model.tag_probe[0] = 0;
  for (int i = 1; i < 8; i++) begin
    if (taken[i] && !taken[i - 1]) begin
      fail($sformatf("the partition took the return of read %0d of 8 with tx_clk0 stopped, but not that of read %0d",
                     i, i - 1));
    end
  end
  $display("tx_reset_queue: the partition takes %0d returns while tx_clk0 is stopped", held);
  if (held == 0 || held == 8) begin
    fail($sformatf("bench: the partition took %0d of 8 returns while tx_clk0 was stopped", held));
  end
  clock_stopped[TX + 0] = 0;
  drain();
  model.latency_exempt[0] = 0;
endtask

// The core reset reaches the core logic at the third rising core_clk edge after core_rst_n falls. A write that the
// slot rotation puts on the array port at the first or second edge is still issued and gets its word four cycles
// later, and none is issued at the third. Each channel sends writes back to back, and the reset falls so that the
// channel's next command would be launched at edge 1, 2 or 3 of the reset.
task automatic test_core_reset_edge();
  int launch;
  int fall;
  int seen;
  for (int c = 0; c < 4; c++) begin
    for (int edge_index = 1; edge_index <= 3; edge_index++) begin
      wait_cycles(40);
      for (int i = 0; i < 12; i++) begin
        send_request(c, 1'b1, fresh_tag(c), 4 * c + i % 4, channel_address(c, 4000 + 16 * edge_index + i));
      end

      // the channel's commands are four cycles apart once the writes flow
      seen = write_command_cycle[c];
      while (write_command_cycle[c] == seen) begin
        @(posedge core_clk);
        #101;
      end
      seen = write_command_cycle[c];
      while (write_command_cycle[c] == seen) begin
        @(posedge core_clk);
        #101;
      end
      if (write_command_cycle[c] != seen + 4) begin
        fail($sformatf("bench: channel %0d writes came %0d cycles apart", c, write_command_cycle[c] - seen));
      end
      launch = write_command_cycle[c] - 1 + 8;
      fall = launch - edge_index;
      while (cycle < fall) begin
        @(posedge core_clk);
        #1;
      end
      #(150 + 2 * random_range(0, 300));
      assert_resets(1, 0, 0, 0);
      for (int i = 0; i < 4; i++) begin
        rx_early_flit[i] = 1;
      end
      #(10 * period_ps);
      release_resets(1, 0, 0, 0);
      if (edge_index < 3 && !((launch + 1) inside {write_command_history[c]})) begin
        fail($sformatf("no write command of channel %0d launched at core_clk edge %0d of a core reset", c, edge_index));
      end else if (edge_index < 3) begin
        $display("core_reset_edge: a write of channel %0d launched at core_clk edge %0d of a core reset, its word sampled at cycle %0d",
                 c, edge_index, launch + 5);
      end
      if (edge_index == 3 && (launch + 1) inside {write_command_history[c]}) begin
        fail($sformatf("a write command of channel %0d launched at core_clk edge 3 of a core reset", c));
      end
      wait_rx_empty(c);
      wait_cycles(40);
    end
  end
  wait_cycles(40);
endtask

// The ctl reset reaches the register file's ports at the third rising ctl_clk edge after ctl_rst_n falls. The
// readies, bvalid, rvalid and ctl_irq keep their values after the first and second edges and are low after the third.
// The reset falls once with the port idle, where the readies are high, and once with a write response and a read
// response waiting, with ctl_irq high both times.
task automatic test_ctl_reset_edge();
  logic [5:0] at_fall;
  logic [5:0] after_edge [5];
  string      names = "awready, wready, arready, bvalid, rvalid and ctl_irq";

  for (int trial = 0; trial < 4; trial++) begin
    bit waiting = trial % 2 == 1;
    send_crc_error(trial);
    drain();
    set_irq_enable(32'h2);
    @(posedge ctl_clk_out);
    #(launch_ps);
    if (waiting) begin
      axil_awvalid_drive = 1'b1;
      axil_awaddr_drive = REG_IRQ_ENABLE;
      axil_wvalid_drive = 1'b1;
      axil_wdata_drive = 32'h2;
      axil_wstrb_drive = 4'hF;
      axil_arvalid_drive = 1'b1;
      axil_araddr_drive = REG_ID;
      -> inputs_changed;
      @(posedge ctl_clk_out);
      #(launch_ps);
      axil_awvalid_drive = 1'b0;
      axil_wvalid_drive = 1'b0;
      axil_arvalid_drive = 1'b0;
      -> inputs_changed;
      repeat (3) @(posedge ctl_clk_out);
    end else begin
      repeat (2) @(posedge ctl_clk_out);
    end
    #(launch_ps);
    at_fall = {axil_awready, axil_wready, axil_arready, axil_bvalid, axil_rvalid, ctl_irq};
    if (at_fall !== (waiting ? 6'b000111 : 6'b111001)) begin
      fail($sformatf("bench: %s are %b before the ctl reset of trial %0d", names, at_fall, trial));
    end

    // the fall between two edges, then the value after each of the next five
    #(250 + 2 * random_range(0, 300));
    assert_resets(0, 1, 0, 0);
    for (int k = 0; k < 5; k++) begin
      @(posedge ctl_clk_out);
      #(launch_ps);
      after_edge[k] = {axil_awready, axil_wready, axil_arready, axil_bvalid, axil_rvalid, ctl_irq};
    end
    $display("ctl_reset_edge: %s %b before the fall and %b, %b, %b, %b, %b after each ctl_clk edge", names, at_fall,
             after_edge[0], after_edge[1], after_edge[2], after_edge[3], after_edge[4]);
    for (int k = 0; k < 2; k++) begin
      if (after_edge[k] !== at_fall) begin
        fail($sformatf("%s are %b after ctl_clk edge %0d of a ctl reset, %b before it", names, after_edge[k], k + 1,
                       at_fall));
      end
    end
    for (int k = 2; k < 5; k++) begin
      if (after_edge[k] !== 6'b0) begin
        fail($sformatf("%s are %b after ctl_clk edge %0d of a ctl reset", names, after_edge[k], k + 1));
      end
    end
    #(8 * period_ps);
    release_resets(0, 1, 0, 0);
    wait_cycles(20);
    checkpoint($sformatf("ctl reset %0d", trial));
  end
endtask
