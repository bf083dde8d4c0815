module mbr_tx_framer (
  input  logic         clk,
  input  logic         ready_rst_n,
  input  logic         rst_n,
  input  logic         scan_en,

  // top
  input  logic         ret_valid,
  output logic         ret_ready,
  input  logic [1:0]   ret_status,
  input  logic [4:0]   ret_tag,
  input  logic [255:0] ret_rdata,

  // transmit fifo
  input  logic         room,
  input  logic         slot_free,
  output logic         take,
  output logic         flit_write,
  output logic [1:0]   flit_index,
  output logic [127:0] flit_data
);

  import mbr_pkg::*;

  // A return taken while the framer still needs its return register waits in the hold register, and ret_ready
  // falls while the hold register is full. A loaded return starts its frame once the transmit FIFO has a free
  // slot. At one return every four cycles the framer is free at each take, so the hold register stays empty.
  logic       taken;
  logic       loaded;
  logic       start;
  logic       active;
  logic [1:0] phase;
  logic       framer_free;
  logic       held;
  logic       load;
  logic       hold_load;
  logic       held_next;

  assign taken = ret_valid && ret_ready;
  assign framer_free = !loaded && (!active || phase == 2'd3);
  assign load = framer_free && (held || taken);
  assign hold_load = taken && !framer_free;
  assign held_next = hold_load || (held && !framer_free);
  assign start = loaded && slot_free;
  assign take = start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loaded <= 1'b0;
      held <= 1'b0;
    end else begin
      loaded <= load || (loaded && !start);
      held <= held_next;
    end
  end

  // ret_ready has its own reset, which asserts one cycle ahead of the framer's, so that a return
  // is taken either before the framer enters reset or not at all
  always_ff @(posedge clk) begin
    if (!ready_rst_n) begin
      ret_ready <= 1'b0;
    end else begin
      ret_ready <= rst_n && room && !held_next;
    end
  end

  // Hold register. It is loaded only while it is empty, when the select below passes the return at the pins, so it
  // takes that select's output: the select, and the hold delay that its inputs need, serve both registers.
  (* keep *) logic [1:0]   load_status;
  (* keep *) logic [4:0]   load_tag;
  (* keep *) logic [255:0] load_rdata;
  logic         hold_clk;
  logic [1:0]   hold_status;
  logic [4:0]   hold_tag;
  logic [255:0] hold_rdata;

  mbr_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (hold_load),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  // The register's inputs pass the select's output only while a return is offered to a busy framer, the one case
  // in which the register loads, and are low otherwise: at one return every four cycles the framer takes each
  // return itself, and the register's 263 data inputs then stay still while the return port changes.
  logic hold_open;

  assign hold_open = ret_valid && !framer_free;

  always_ff @(posedge hold_clk) begin
    hold_status <= load_status & {2{hold_open}};
    hold_tag <= load_tag & {5{hold_open}};
    hold_rdata <= load_rdata & {256{hold_open}};
  end

  // return register; the low half takes the high half after flit 1 is written, so that both data
  // flits and their crc steps come from one register and no wide select sits before the crc
  logic         shift;
  logic         capture_clk;
  logic         low_clk;
  logic [1:0]   status;
  logic [4:0]   tag;
  logic         word_ok;
  logic [127:0] word_high;
  logic [127:0] word_low;

  assign load_status = held ? hold_status : ret_status;
  assign load_tag = held ? hold_tag : ret_tag;
  assign load_rdata = held ? hold_rdata : ret_rdata;

  mbr_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  mbr_clock_gate u_low_gate (
    .clk         (clk),
    .enable      (load || shift),
    .test_enable (scan_en),
    .gated_clk   (low_clk)
  );

  // The data halves' inputs carry the select's output only in a cycle that loads them, and are low otherwise (the
  // low half takes the high half in its shift cycle), so that these 256 inputs change once for each return and do
  // not follow the return port while the framer sends.
  always_ff @(posedge capture_clk) begin
    status <= load_status;
    tag <= load_tag;
    word_ok <= load_status == STATUS_OK;
    word_high <= load_rdata[255:128] & {128{load}};
  end

  always_ff @(posedge low_clk) begin
    if (shift) begin
      word_low <= word_high;
    end else begin
      word_low <= load_rdata[127:0] & {128{load}};
    end
  end

  // flit sequence: header in the start cycle, then the two halves and the crc
  logic [127:0] header;
  logic [15:0]  crc;

  // a start finds the framer idle, so the flit select needs only active and phase
  assign flit_write = start || active;
  assign flit_index = active ? phase : 2'd0;
  assign shift = active && phase == 2'd1;

  always_comb begin
    header = '0;
    header[OPCODE_LSB +: 8] = OP_RETURN;
    header[TAG_LSB +: 5] = tag;
    header[STATUS_LSB +: 2] = status;
  end

  always_comb begin
    flit_data = '0;
    if (!active) begin
      flit_data = header;
    end else if (phase == 2'd3) begin
      flit_data[15:0] = crc;
    end else if (word_ok) begin
      flit_data = word_low;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      phase <= 2'd0;
    end else if (start) begin
      active <= 1'b1;
      phase <= 2'd1;
    end else if (active) begin
      active <= phase != 2'd3;
      phase <= phase + 2'd1;
    end
  end

  // crc; the header has few variable bits, so its step is small and kept apart from the halves,
  // and a word that is not sent is dropped after the wide tree rather than before it
  logic [15:0] header_crc;
  logic [15:0] half_part;
  logic [15:0] state_part;

  mbr_crc16 u_header_crc (
    .crc_in  (CRC_INIT),
    .data    (header),
    .crc_out (header_crc)
  );

  mbr_crc16 u_half_crc (
    .crc_in  (16'h0000),
    .data    (word_low),
    .crc_out (half_part)
  );

  mbr_crc16 u_state_crc (
    .crc_in  (crc),
    .data    (128'd0),
    .crc_out (state_part)
  );

  always_ff @(posedge clk) begin
    if (start) begin
      crc <= header_crc;
    end else if (active && phase != 2'd3) begin
      crc <= state_part ^ (word_ok ? half_part : 16'h0000);
    end
  end

endmodule
