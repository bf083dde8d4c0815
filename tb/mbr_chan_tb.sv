module mbr_chan_tb #(
  parameter int RX_FIFO_DEPTH = 12
);

  timeunit 1ps;
  timeprecision 1ps;

  localparam logic [7:0] OP_RETURN = 8'h81;
  localparam logic [1:0] STATUS_OK = 2'd0;
  localparam logic [1:0] STATUS_CONFLICT = 2'd1;
  localparam logic [1:0] STATUS_ARRAY_ERROR = 2'd2;

  // Clock edges fall on even picoseconds and every input change on an odd one, 51 ps after a core_clk edge, so
  // that no input ever meets an edge.
  localparam int CORE_PERIOD_PS = 1000;
  localparam int LAUNCH_PS = 51;

  // partition ports
  logic         rx_clk = 1'b0;
  logic         rx_rst_n = 1'b1;
  logic         rx_valid = 1'b0;
  logic         rx_sof = 1'b0;
  logic [127:0] rx_data = '0;
  logic         tx_clk = 1'b0;
  logic         tx_rst_n = 1'b1;
  wire          tx_valid;
  wire          tx_sof;
  wire  [127:0] tx_data;
  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b1;
  wire          req_valid;
  logic         req_ready = 1'b0;
  wire          req_write;
  wire  [4:0]   req_tag;
  wire  [3:0]   req_bank;
  wire  [23:0]  req_addr;
  wire  [255:0] req_wdata;
  logic         ret_valid = 1'b0;
  wire          ret_ready;
  logic [1:0]   ret_status = '0;
  logic [4:0]   ret_tag = '0;
  logic [255:0] ret_rdata = '0;
  wire          evt_crc_error;
  wire          evt_frame_error;
  wire          evt_overflow;
  logic         scan_clk = 1'b0;
  logic         scan_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [3:0]   scan_in = '0;
  wire  [3:0]   scan_out;

  mbr_chan #(
    .RX_FIFO_DEPTH (RX_FIFO_DEPTH)
  ) dut (
    .rx_clk          (rx_clk),
    .rx_rst_n        (rx_rst_n),
    .rx_valid        (rx_valid),
    .rx_sof          (rx_sof),
    .rx_data         (rx_data),
    .tx_clk          (tx_clk),
    .tx_rst_n        (tx_rst_n),
    .tx_valid        (tx_valid),
    .tx_sof          (tx_sof),
    .tx_data         (tx_data),
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .req_valid       (req_valid),
    .req_ready       (req_ready),
    .req_write       (req_write),
    .req_tag         (req_tag),
    .req_bank        (req_bank),
    .req_addr        (req_addr),
    .req_wdata       (req_wdata),
    .ret_valid       (ret_valid),
    .ret_ready       (ret_ready),
    .ret_status      (ret_status),
    .ret_tag         (ret_tag),
    .ret_rdata       (ret_rdata),
    .evt_crc_error   (evt_crc_error),
    .evt_frame_error (evt_frame_error),
    .evt_overflow    (evt_overflow),
    .scan_clk        (scan_clk),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // failures
  int    error_count = 0;
  string first_error = "";

  function automatic void fail(string message);
    realtime now;
    now = $realtime;
    error_count++;
    if (error_count == 1) begin
      first_error = message;
    end
    if (error_count <= 30) begin
      $display("BENCH FAIL at %0.3f ns: %s", now / 1000.0, message);
    end
  endfunction

  // random numbers, the same in every simulator
  logic [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic logic [31:0] random32();
    random_state ^= random_state >> 12;
    random_state ^= random_state << 25;
    random_state ^= random_state >> 27;
    return 32'((random_state * 64'h2545_F491_4F6C_DD1D) >> 32);
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % 32'(high - low + 1));
  endfunction

  function automatic logic [255:0] random256();
    logic [255:0] word;
    for (int i = 0; i < 8; i++) begin
      word[32 * i +: 32] = random32();
    end
    return word;
  endfunction

  // crc-16, polynomial 0x1021, preset 0xffff, message from its top bit down
  function automatic logic [15:0] crc_step(logic [15:0] crc, logic message_bit);
    if (crc[15] ^ message_bit) begin
      return {crc[14:0], 1'b0} ^ 16'h1021;
    end
    return {crc[14:0], 1'b0};
  endfunction

  function automatic logic [15:0] frame_crc(logic [127:0] flit0, logic [127:0] flit1, logic [127:0] flit2);
    logic [383:0] message;
    logic [15:0]  crc;
    message = {flit0, flit1, flit2};
    crc = 16'hFFFF;
    for (int position = 383; position >= 0; position--) begin
      crc = crc_step(crc, message[position]);
    end
    return crc;
  endfunction

  function automatic logic [15:0] text_crc(string text);
    logic [15:0] crc;
    byte         character;
    crc = 16'hFFFF;
    foreach (text[i]) begin
      character = text[i];
      for (int position = 7; position >= 0; position--) begin
        crc = crc_step(crc, character[position]);
      end
    end
    return crc;
  endfunction

  // Clocks. tx_clk rises on the grid of tx_phase_ps and tx_period_ps, moved by the jitter. A stopped tx_clk
  // finishes its high phase and stays low.
  int tx_period_ps = CORE_PERIOD_PS;
  int tx_phase_ps = 0;
  int tx_jitter_ps = 0;
  bit tx_stopped = 0;
  int rx_phase_ps = 0;
  int scan_phase_ps = 0;

  function automatic int jitter();
    if (tx_jitter_ps == 0) begin
      return 0;
    end
    return 2 * random_range(-tx_jitter_ps / 2, tx_jitter_ps / 2);
  endfunction

  function automatic longint tx_grid_after(longint time_ps);
    longint steps;
    steps = (time_ps - tx_phase_ps + tx_period_ps - 1) / tx_period_ps;
    if (steps < 0) begin
      steps = 0;
    end
    return tx_phase_ps + steps * tx_period_ps;
  endfunction

  initial begin
    forever begin
      #(CORE_PERIOD_PS / 2);
      core_clk = ~core_clk;
    end
  end

  initial begin
    longint now;
    longint rise;
    #2;
    forever begin
      do begin
        now = $time;
        rise = tx_grid_after(now + tx_period_ps / 4) + jitter();
        #(rise - now);
      end while (tx_stopped);
      tx_clk = 1'b1;
      #(tx_period_ps / 2 + jitter());
      tx_clk = 1'b0;
    end
  end

  initial begin
    #2;
    #(rx_phase_ps);
    forever begin
      rx_clk = ~rx_clk;
      #(CORE_PERIOD_PS / 2);
    end
  end

  // scan_clk runs although scan_mode stays 0, so that a clock root that lets it through is seen
  initial begin
    #2;
    #(scan_phase_ps);
    forever begin
      scan_clk = ~scan_clk;
      #5000;
    end
  end

  // Takes at the return port. ret_ready changes only at core_clk edges and the inputs 51 ps after them, so the
  // values at the falling edge are those that the next rising edge samples.
  typedef struct {
    int           number;
    int           cycle;
    logic [4:0]   tag;
    logic [1:0]   status;
    logic [255:0] rdata;
  } return_t;

  return_t expected [$];
  bit      checks_on = 0;
  bit      steady = 0;
  int      core_cycle = 0;
  int      take_count = 0;
  int      frame_count = 0;
  int      refused_count = 0;
  int      steady_low = 0;
  int      steady_first_low = 0;
  int      ready_falls = 0;
  int      ready_low_cycles = 0;
  bit      ready_before = 0;

  always @(negedge core_clk) begin
    core_cycle++;
    if (checks_on) begin
      if (ret_ready !== 1'b0 && ret_ready !== 1'b1) begin
        fail("ret_ready unknown");
      end
      if (ret_ready === 1'b1 && ret_valid) begin
        expected.push_back('{take_count, core_cycle, ret_tag, ret_status, ret_rdata});
        take_count++;
      end
      if (ret_valid && ret_ready !== 1'b1) begin
        refused_count++;
      end
      if (ret_ready !== 1'b1) begin
        ready_low_cycles++;
        if (ready_before) begin
          ready_falls++;
        end
      end
      if (steady && ret_ready !== 1'b1) begin
        if (steady_low == 0) begin
          steady_first_low = core_cycle;
        end
        steady_low++;
      end
      ready_before = ret_ready === 1'b1;

      // the receive side stays idle
      if (req_valid !== 1'b0 || evt_crc_error !== 1'b0 || evt_frame_error !== 1'b0 || evt_overflow !== 1'b0) begin
        fail($sformatf("req_valid or an event output is %b%b%b%b with the receive side idle", req_valid,
                       evt_crc_error, evt_frame_error, evt_overflow));
      end
      if (scan_out !== 4'b0000) begin
        fail($sformatf("scan_out is %b with scan_mode low", scan_out));
      end
    end
  end

  // return frames at the transmit pins, sampled at the falling edge of tx_clk
  logic [127:0] flits [4];
  int           flit_count = 0;

  function automatic void check_frame();
    return_t      due;
    logic [127:0] header;
    logic [255:0] word;
    logic [15:0]  crc;

    frame_count++;
    if (expected.size() == 0) begin
      fail($sformatf("a frame with tag %0d left, but every return taken has already left", flits[0][12:8]));
      return;
    end
    due = expected.pop_front();

    header = '0;
    header[7:0] = OP_RETURN;
    header[12:8] = due.tag;
    header[17:16] = due.status;
    word = due.status == STATUS_OK ? due.rdata : '0;
    crc = frame_crc(flits[0], flits[1], flits[2]);

    if (flits[0] !== header) begin
      fail($sformatf("return %0d (taken in cycle %0d): header 0x%032h where 0x%032h is due", due.number, due.cycle,
                     flits[0], header));
    end
    if (flits[1] !== word[127:0] || flits[2] !== word[255:128]) begin
      fail($sformatf("return %0d (tag %0d, status %0d): data flits 0x%032h 0x%032h where 0x%032h 0x%032h are due",
                     due.number, due.tag, due.status, flits[1], flits[2], word[127:0], word[255:128]));
    end
    if (flits[3][127:16] !== '0) begin
      fail($sformatf("return %0d: flit 3 bits 127:16 not zero", due.number));
    end
    if (flits[3][15:0] !== crc) begin
      fail($sformatf("return %0d (tag %0d): CRC 0x%04h where 0x%04h is due for its flits", due.number, due.tag,
                     flits[3][15:0], crc));
    end
  endfunction

  always @(negedge tx_clk) begin
    if (checks_on) begin
      if (tx_valid !== 1'b0 && tx_valid !== 1'b1) begin
        fail("tx_valid unknown");
      end else if (!tx_valid) begin
        if (tx_sof !== 1'b0 || tx_data !== '0) begin
          fail("tx_sof or tx_data not zero while tx_valid is low");
        end
        if (flit_count != 0) begin
          fail($sformatf("a frame stops after %0d flits", flit_count));
          flit_count = 0;
        end
      end else if (tx_sof === 1'b1) begin
        if (flit_count != 0) begin
          fail($sformatf("tx_sof after %0d flits of a frame", flit_count));
        end
        flits[0] = tx_data;
        flit_count = 1;
      end else if (tx_sof !== 1'b0) begin
        fail("tx_sof unknown while tx_valid is high");
      end else if (flit_count == 0) begin
        fail("a flit without tx_sof outside a frame");
      end else begin
        flits[flit_count] = tx_data;
        flit_count++;
        if (flit_count == 4) begin
          check_frame();
          flit_count = 0;
        end
      end
    end
  end

  // the return offered to the partition until it is taken
  bit           pending = 0;
  logic [1:0]   pending_status;
  logic [255:0] pending_rdata;
  logic [4:0]   next_tag = '0;
  int           ok_percent = 100;

  task automatic drive(logic valid, logic [4:0] tag, logic [1:0] status, logic [255:0] rdata);
    ret_valid = valid;
    ret_tag = tag;
    ret_status = status;
    ret_rdata = rdata;
  endtask

  // One core cycle, with the pending return offered or ret_valid low. A return offered while ret_ready is low
  // is not taken and is offered again at the next offer. In half of those cycles the fields carry another
  // return, which must never leave.
  task automatic cycle_step(bit offer, output bit taken);
    int draw;
    @(posedge core_clk);
    #(LAUNCH_PS);
    taken = 0;
    if (!offer) begin
      drive(1'b0, 5'(random32()), 2'(random_range(0, 2)), random256());
      return;
    end
    if (!pending) begin
      draw = random_range(0, 99);
      if (draw < ok_percent) begin
        pending_status = STATUS_OK;
      end else if (draw < ok_percent + (100 - ok_percent) / 2) begin
        pending_status = STATUS_CONFLICT;
      end else begin
        pending_status = STATUS_ARRAY_ERROR;
      end
      pending_rdata = random256();
      pending = 1;
    end
    if (ret_ready === 1'b1) begin
      drive(1'b1, next_tag, pending_status, pending_rdata);
      next_tag++;
      pending = 0;
      taken = 1;
    end else if (random_range(0, 1) == 0) begin
      drive(1'b1, next_tag, pending_status, pending_rdata);
    end else begin
      drive(1'b1, 5'(random32()), 2'(random_range(0, 2)), random256());
    end
  endtask

  task automatic idle(int cycles);
    bit taken;
    repeat (cycles) begin
      cycle_step(0, taken);
    end
  endtask

  task automatic offer(output bit taken);
    cycle_step(1, taken);
  endtask

  // Wait with ret_valid low until every return taken has left and ret_ready is high. Returns that never leave
  // are dropped from the expected list. A ret_ready that stays low would refuse every later return, so the run
  // then ends.
  task automatic drain(string where, int limit);
    int waited;
    waited = 0;
    while ((expected.size() != 0 || flit_count != 0 || ret_ready !== 1'b1) && waited < limit) begin
      idle(1);
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("%s: %0d returns taken but not sent, and ret_ready %b, after %0d cycles", where,
                     expected.size(), ret_ready, limit));
      if (ret_ready !== 1'b1) begin
        finish_run();
      end
      expected.delete();
      flit_count = 0;
    end
    idle(8);
  endtask

  // a new tx_clk phase, in picoseconds after the core_clk rising edge
  task automatic tx_phase(int offset_ps);
    tx_phase_ps = (CORE_PERIOD_PS / 2 + offset_ps) % tx_period_ps;
  endtask

  // two or more returns a few cycles apart from an idle partition, then ret_valid low
  task automatic returns_apart(int count, int gap);
    bit taken;
    int refused;
    refused = 0;
    drain("before a directed case", 400);
    for (int i = 0; i < count; i++) begin
      do begin
        offer(taken);
        if (!taken) begin
          refused++;
        end
        if (gap > 1) begin
          idle(gap - 1);
        end
      end while (!taken);
    end
    $display("%0d returns %0d cycles apart: %0d offers refused", count, gap, refused);
    drain($sformatf("%0d returns %0d cycles apart", count, gap), 400);
  endtask

  task automatic directed();
    ok_percent = 100;
    returns_apart(2, 1);
    returns_apart(2, 2);
    returns_apart(2, 3);
    returns_apart(3, 1);
    returns_apart(3, 2);
    returns_apart(6, 1);
    ok_percent = 0;
    returns_apart(2, 1);
    returns_apart(3, 2);
    ok_percent = 50;
    returns_apart(8, 1);
  endtask

  // returns exactly four cycles apart from an idle partition: every one is taken and ret_ready stays high
  task automatic four_apart(int offset_ps, int jitter_ps, int count);
    bit taken;
    int refused;
    tx_phase(offset_ps);
    tx_jitter_ps = jitter_ps;
    drain("before a stretch at one return every four cycles", 400);
    steady_low = 0;
    refused = 0;
    steady = 1;
    for (int i = 0; i < count; i++) begin
      offer(taken);
      if (!taken) begin
        refused++;
      end
      idle(3);
    end
    steady = 0;
    if (steady_low > 0) begin
      fail({$sformatf("ret_ready low in %0d of %0d cycles at one return every four cycles, first in cycle %0d, ",
                      steady_low, 4 * count, steady_first_low),
            $sformatf("%0d returns refused, tx_clk %0d ps after core_clk with up to %0d ps of jitter", refused,
                      offset_ps, jitter_ps)});
    end
    drain("a stretch at one return every four cycles", 400);
    tx_jitter_ps = 0;
  endtask

  // Segments of random traffic, each with its own tx_clk setting: a new phase with or without jitter, stopped,
  // slow, half rate or twice the rate. Offers come in runs 1, 2 or 3 cycles apart, in bursts of one a cycle, at
  // random gaps, or not at all.
  int segments_stopped = 0;

  task automatic random_traffic(int segments);
    int  length;
    int  tx_mode;
    int  traffic;
    int  gap;
    int  countdown;
    int  falls_before;
    bit  taken;
    for (int segment = 0; segment < segments; segment++) begin
      length = random_range(60, 400);
      tx_mode = random_range(0, 9);
      traffic = random_range(0, 9);
      tx_stopped = 0;
      tx_jitter_ps = 0;
      tx_period_ps = CORE_PERIOD_PS;
      if (tx_mode < 4) begin
        tx_jitter_ps = tx_mode < 2 ? 0 : 2 * random_range(1, 20);
      end else if (tx_mode < 6) begin
        tx_stopped = 1;
        length = random_range(120, 400);
        traffic = random_range(0, 3);
      end else if (tx_mode == 6) begin
        tx_period_ps = 1200;
      end else if (tx_mode == 7) begin
        tx_period_ps = 2000;
      end else begin
        tx_period_ps = 500;
      end
      tx_phase(2 * random_range(0, tx_period_ps / 2 - 1));

      falls_before = ready_falls;
      countdown = 0;
      for (int cycle = 0; cycle < length; cycle++) begin
        if (traffic < 4) begin
          gap = traffic == 0 ? random_range(1, 3) : traffic;
        end else if (traffic < 6) begin
          gap = 1;
        end else if (traffic < 9) begin
          gap = random_range(1, 8);
        end else begin
          gap = 0;
        end
        if (gap > 0 && countdown == 0) begin
          offer(taken);
          countdown = gap - 1;
        end else begin
          idle(1);
          if (countdown > 0) begin
            countdown--;
          end
        end
      end
      if (tx_stopped) begin
        segments_stopped++;
        if (ready_falls == falls_before && ret_ready === 1'b1) begin
          fail($sformatf("ret_ready stayed high through %0d cycles with tx_clk stopped", length));
        end
      end
    end
    tx_stopped = 0;
    tx_jitter_ps = 0;
    tx_period_ps = CORE_PERIOD_PS;
  endtask

  function automatic void finish_run();
    $display("%0d returns taken, %0d frames sent, %0d offers refused, ret_ready fell %0d times (%0d cycles low)",
             take_count, frame_count, refused_count, ready_falls, ready_low_cycles);
    $display("%0d core cycles", core_cycle);
    if (error_count > 0) begin
      $display("BENCH FAIL: %0d failed checks, the first: %s", error_count, first_error);
      $error("bench failed");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endfunction

  int seed = 1;

  initial begin
    #(400_000_000);
    fail("watchdog: the run did not end in 400 us");
    finish_run();
  end

  initial begin
    int waited;
    void'($value$plusargs("seed=%d", seed));
    random_state = random_state ^ {32'(seed), 32'(seed) * 32'h85EB_CA6B};
    for (int i = 0; i < 4; i++) begin
      void'(random32());
    end
    if (text_crc("123456789") !== 16'h29B1) begin
      fail("the bench's CRC does not give 0x29B1 over \"123456789\"");
    end
    tx_phase(2 * random_range(1, 499));
    rx_phase_ps = 2 * random_range(0, 499);
    scan_phase_ps = 2 * random_range(0, 4999);
    $display("RX_FIFO_DEPTH %0d, seed %0d, tx_clk %0d ps after core_clk", RX_FIFO_DEPTH, seed,
             (tx_phase_ps + CORE_PERIOD_PS / 2) % CORE_PERIOD_PS);

    // Every reset falls at the first bench event and is held 30 cycles of each clock. The resets start released,
    // so that each reset synchronizer sees an edge whatever state it powers up in.
    #1;
    rx_rst_n = 1'b0;
    tx_rst_n = 1'b0;
    core_rst_n = 1'b0;
    scan_in = 4'(random32());
    repeat (30) @(posedge core_clk);
    #(LAUNCH_PS);
    rx_rst_n = 1'b1;
    tx_rst_n = 1'b1;
    core_rst_n = 1'b1;
    waited = 0;
    while (ret_ready !== 1'b1 && waited < 100) begin
      idle(1);
      waited++;
    end
    if (ret_ready !== 1'b1) begin
      fail("ret_ready not high 100 cycles after the resets");
      finish_run();
    end
    checks_on = 1;

    // the first case starts from power-up, with tags 0 and 1
    directed();

    four_apart(2, 0, 60);
    four_apart(CORE_PERIOD_PS - 2, 0, 60);
    four_apart(CORE_PERIOD_PS / 2, 0, 60);
    four_apart(2, 40, 120);
    four_apart(2 * random_range(1, 499), 0, 60);

    ok_percent = 70;
    random_traffic(40);
    if (segments_stopped == 0) begin
      fail("no segment stopped tx_clk");
    end
    drain("end of run", 2000);
    if (take_count != frame_count) begin
      fail($sformatf("%0d returns taken and %0d frames sent", take_count, frame_count));
    end
    finish_run();
  end

endmodule
