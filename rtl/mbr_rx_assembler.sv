module mbr_rx_assembler (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // receive fifo read register
  input  logic         flit_valid,
  input  logic         flit_sof,
  input  logic         flit_mark,
  input  logic [127:0] flit_data,
  output logic         read_hold,

  // request buffer
  input  logic         buffer_full,
  output logic         push,
  output logic         push_write,
  output logic [4:0]   push_tag,
  output logic [3:0]   push_bank,
  output logic [23:0]  push_addr,
  output logic [255:0] push_wdata,

  output logic         evt_crc_error,
  output logic         evt_frame_error,
  output logic         evt_overflow
);

  import mbr_pkg::*;

  // flits of the open frame taken so far, 0 while no frame is open
  logic [1:0]  count;
  logic [1:0]  count_next;
  logic        quiet;
  logic        quiet_next;
  logic [15:0] crc;
  logic [15:0] crc_base;
  logic [15:0] crc_pending;
  logic        header_bad;

  // flit classes
  logic start;
  logic body;
  logic stray;
  logic broken;
  logic last;

  assign start = flit_valid && flit_sof;
  assign body = flit_valid && !flit_sof && !flit_mark && count != 2'd0;
  assign stray = flit_valid && !flit_sof && (flit_mark || count == 2'd0);
  assign broken = flit_valid && flit_sof && !flit_mark && count != 2'd0;
  assign last = body && count == 2'd3;

  // checks
  logic [7:0] opcode;
  logic       opcode_bad;
  logic       header_reserved;
  logic       crc_ok;
  logic       frame_bad;

  assign opcode = flit_data[OPCODE_LSB +: 8];
  assign opcode_bad = opcode != OP_READ && opcode != OP_WRITE;
  assign header_reserved = |{flit_data[127:56], flit_data[31:20], flit_data[15:13]};
  assign crc_ok = crc == flit_data[15:0];
  assign frame_bad = header_bad || (|flit_data[127:16]);
  assign push = last && crc_ok && !frame_bad;

  always_comb begin
    count_next = count;
    quiet_next = quiet;
    if (start) begin
      count_next = 2'd1;
      quiet_next = 1'b0;
    end else if (body) begin
      count_next = count + 2'd1;
      if (last) begin
        quiet_next = 1'b0;
      end
    end else if (stray) begin
      count_next = 2'd0;
      quiet_next = 1'b1;
    end
  end

  // the flit that would close the next frame waits until the buffer has room for it
  assign read_hold = count_next == 2'd3 && buffer_full;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 2'd0;
      quiet <= 1'b0;
      evt_crc_error <= 1'b0;
      evt_frame_error <= 1'b0;
      evt_overflow <= 1'b0;
    end else begin
      count <= count_next;
      quiet <= quiet_next;
      evt_crc_error <= last && !crc_ok;
      evt_frame_error <= broken || (stray && !flit_mark && !quiet) || (last && crc_ok && frame_bad);
      evt_overflow <= flit_valid && flit_mark;
    end
  end

  // running crc over flits 0 to 2, held in two parts: the crc before the last flit taken and that
  // flit's own term. the wide parity tree then runs straight from the read register, and the two
  // parts are combined in the next flit's cycle
  logic [15:0] flit_part;
  logic [15:0] base_part;

  mbr_crc16 u_flit_crc (
    .crc_in  (16'h0000),
    .data    (flit_data),
    .crc_out (flit_part)
  );

  mbr_crc16 u_base_crc (
    .crc_in  (crc_base),
    .data    (128'd0),
    .crc_out (base_part)
  );

  assign crc = crc_pending ^ base_part;

  always_ff @(posedge clk) begin
    if (start) begin
      crc_base <= CRC_INIT;
      crc_pending <= flit_part;
    end else if (body && count != 2'd3) begin
      crc_base <= crc;
      crc_pending <= flit_part;
    end
  end

  // assembly registers
  logic header_clk;
  logic low_clk;
  logic high_clk;

  mbr_clock_gate u_header_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (header_clk)
  );

  mbr_clock_gate u_low_gate (
    .clk         (clk),
    .enable      (body && count == 2'd1),
    .test_enable (scan_en),
    .gated_clk   (low_clk)
  );

  mbr_clock_gate u_high_gate (
    .clk         (clk),
    .enable      (body && count == 2'd2),
    .test_enable (scan_en),
    .gated_clk   (high_clk)
  );

  always_ff @(posedge header_clk) begin
    header_bad <= opcode_bad || header_reserved;
    push_write <= opcode == OP_WRITE;
    push_tag <= flit_data[TAG_LSB +: 5];
    push_bank <= flit_data[BANK_LSB +: 4];
    push_addr <= flit_data[ADDR_LSB +: 24];
  end

  logic [127:0] word_low;
  logic [127:0] word_high;

  always_ff @(posedge low_clk) begin
    word_low <= flit_data;
  end

  always_ff @(posedge high_clk) begin
    word_high <= flit_data;
  end

  assign push_wdata = {word_high, word_low};

endmodule
