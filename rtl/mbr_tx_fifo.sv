module mbr_tx_fifo (
  // core side
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         take,
  input  logic         flit_write,
  input  logic [1:0]   flit_index,
  input  logic [127:0] flit_data,
  output logic         room,
  output logic         slot_free,

  // transmit side
  input  logic         tx_clk,
  input  logic         tx_rst_n,
  output logic         tx_valid,
  output logic         tx_sof,
  output logic [127:0] tx_data,

  input  logic         scan_en
);

  // four frame slots of four flits; both pointers count whole frames, {wrap, slot}, and cross
  // as 3-bit gray codes, so the transmit side sees a frame only once all of its flits are written
  function automatic logic [2:0] gray(logic [2:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [2:0] binary(logic [2:0] code);
    return {code[2], code[2] ^ code[1], code[2] ^ code[1] ^ code[0]};
  endfunction

  logic [2:0] write_gray;
  logic [2:0] read_gray;
  logic [2:0] write_gray_seen;
  logic [2:0] read_gray_seen;

  // frames reserved by takes and frames written
  logic [2:0] reserved_frames;
  logic [2:0] write_frame;
  logic [2:0] frames_in_use;
  logic       frame_done;

  mbr_sync #(
    .WIDTH (3)
  ) u_read_sync (
    .clk (core_clk),
    .d   (read_gray),
    .q   (read_gray_seen)
  );

  assign frames_in_use = reserved_frames + {2'b00, take} - binary(read_gray_seen);
  assign room = frames_in_use < 3'd4;
  assign slot_free = reserved_frames - binary(read_gray_seen) < 3'd4;
  assign frame_done = flit_write && flit_index == 2'd3;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      reserved_frames <= 3'd0;
    end else if (take) begin
      reserved_frames <= reserved_frames + 3'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      write_frame <= 3'd0;
      write_gray <= 3'd0;
    end else if (frame_done) begin
      write_frame <= write_frame + 3'd1;
      write_gray <= gray(write_frame + 3'd1);
    end
  end

  // storage, one gated clock per flit
  logic [127:0] entry_word [16];

  for (genvar entry = 0; entry < 16; entry++) begin : g_entry
    logic         entry_clk;
    logic [127:0] word;

    mbr_clock_gate u_gate (
      .clk         (core_clk),
      .enable      (flit_write && {write_frame[1:0], flit_index} == 4'(entry)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= flit_data;
    end

    assign entry_word[entry] = word;
  end

  // transmit side: four flits on consecutive cycles once a whole frame is visible; one-hot slot
  // and flit selects drive the read select directly, and the flit select rests on flit 0
  logic [2:0]   read_frame;
  logic [3:0]   slot_select;
  logic [3:0]   flit_select;
  logic         available;
  logic         start;
  logic         load;
  logic [127:0] read_word;

  mbr_sync #(
    .WIDTH (3)
  ) u_write_sync (
    .clk (tx_clk),
    .d   (write_gray),
    .q   (write_gray_seen)
  );

  assign available = write_gray_seen != read_gray;
  assign start = flit_select[0] && available;
  assign load = !flit_select[0] || start;

  always_comb begin
    read_word = '0;
    for (int entry = 0; entry < 16; entry++) begin
      read_word = read_word | (entry_word[entry] & {128{slot_select[entry / 4] && flit_select[entry % 4]}});
    end
  end

  always_ff @(posedge tx_clk) begin
    if (!tx_rst_n) begin
      flit_select <= 4'b0001;
      slot_select <= 4'b0001;
      read_frame <= 3'd0;
      read_gray <= 3'd0;
    end else if (load) begin
      flit_select <= {flit_select[2:0], flit_select[3]};
      if (flit_select[3]) begin
        slot_select <= {slot_select[2:0], slot_select[3]};
        read_frame <= read_frame + 3'd1;
        read_gray <= gray(read_frame + 3'd1);
      end
    end
  end

  // output register, data zero while tx_valid is low; the data is clocked only to load a flit,
  // to clear the one after it and in reset
  logic output_clk;

  mbr_clock_gate u_output_gate (
    .clk         (tx_clk),
    .enable      (load || tx_valid || !tx_rst_n),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge tx_clk) begin
    if (!tx_rst_n || !load) begin
      tx_valid <= 1'b0;
    end else begin
      tx_valid <= 1'b1;
    end
  end

  always_ff @(posedge output_clk) begin
    if (!tx_rst_n || !load) begin
      tx_sof <= 1'b0;
      tx_data <= '0;
    end else begin
      tx_sof <= start;
      tx_data <= read_word;
    end
  end

endmodule
