module mbr_rx_fifo #(
  parameter int DEPTH = 12
) (
  // receive side
  input  logic         rx_clk,
  input  logic         rx_rst_n,
  input  logic         rx_valid,
  input  logic         rx_sof,
  input  logic [127:0] rx_data,

  // core side
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         read_hold,
  output logic         flit_valid,
  output logic         flit_sof,
  output logic         flit_mark,
  output logic [127:0] flit_data,

  input  logic         scan_en
);

  // pointers count 2 * DEPTH positions ({wrap, index}) and cross as a cyclic gray code taken from
  // the middle of the 5-bit reflected code. its first and last codes differ in one bit for any
  // even DEPTH, which is why DEPTH must be even
  localparam int INDEX_BITS = (DEPTH > 8) ? 4 : 3;
  localparam logic [INDEX_BITS-1:0] LAST_INDEX = INDEX_BITS'(DEPTH - 1);

  function automatic logic [4:0] position_gray(logic wrap, logic [INDEX_BITS-1:0] index);
    logic [4:0] code_index;
    code_index = 5'(16 - DEPTH) + 5'(index);
    if (wrap) begin
      code_index = code_index + 5'(DEPTH);
    end
    return code_index ^ (code_index >> 1);
  endfunction

  logic [4:0] write_gray;
  logic [4:0] read_gray;
  logic [4:0] write_gray_seen;
  logic [4:0] read_gray_seen;

  // input register
  logic         in_valid;
  logic         in_sof;
  logic [127:0] in_data;

  always_ff @(posedge rx_clk) begin
    if (!rx_rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= rx_valid;
    end
  end

  // the flit is taken only with rx_valid, so the register and the entries behind it stay still
  // between flits
  logic input_clk;

  mbr_clock_gate u_input_gate (
    .clk         (rx_clk),
    .enable      (rx_valid),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    in_sof <= rx_sof;
    in_data <= rx_data;
  end

  // write pointer
  logic [INDEX_BITS-1:0] write_index;
  logic [INDEX_BITS-1:0] write_index_next;
  logic                  write_wrap;
  logic                  write_wrap_next;
  logic                  write_enable;
  logic                  full;
  logic                  lost;

  mbr_sync #(
    .WIDTH (5)
  ) u_read_sync (
    .clk (rx_clk),
    .d   (read_gray),
    .q   (read_gray_seen)
  );

  assign full = read_gray_seen == position_gray(!write_wrap, write_index);
  assign write_enable = in_valid && !full;
  assign write_index_next = (write_index == LAST_INDEX) ? '0 : write_index + 1'b1;
  assign write_wrap_next = (write_index == LAST_INDEX) ? !write_wrap : write_wrap;

  always_ff @(posedge rx_clk) begin
    if (!rx_rst_n) begin
      write_index <= '0;
      write_wrap <= 1'b0;
      write_gray <= position_gray(1'b0, '0);
    end else if (write_enable) begin
      write_index <= write_index_next;
      write_wrap <= write_wrap_next;
      write_gray <= position_gray(write_wrap_next, write_index_next);
    end
  end

  // a dropped flit marks the next one written
  always_ff @(posedge rx_clk) begin
    if (!rx_rst_n) begin
      lost <= 1'b0;
    end else if (in_valid) begin
      lost <= full;
    end
  end

  // storage, one gated clock per entry
  logic [129:0] entry_word [DEPTH];

  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_entry
    logic         entry_clk;
    logic [129:0] word;

    mbr_clock_gate u_gate (
      .clk         (rx_clk),
      .enable      (write_enable && write_index == INDEX_BITS'(slot)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= {lost, in_sof, in_data};
    end

    assign entry_word[slot] = word;
  end

  // read pointer, with a one-hot copy of the index that drives the read select directly
  logic [INDEX_BITS-1:0] read_index;
  logic [INDEX_BITS-1:0] read_index_next;
  logic [DEPTH-1:0]      read_select;
  logic                  read_wrap;
  logic                  read_wrap_next;
  logic                  read_enable;
  logic                  empty;

  mbr_sync #(
    .WIDTH (5)
  ) u_write_sync (
    .clk (core_clk),
    .d   (write_gray),
    .q   (write_gray_seen)
  );

  assign empty = write_gray_seen == read_gray;
  assign read_enable = !empty && !read_hold;
  assign read_index_next = (read_index == LAST_INDEX) ? '0 : read_index + 1'b1;
  assign read_wrap_next = (read_index == LAST_INDEX) ? !read_wrap : read_wrap;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      read_index <= '0;
      read_select <= DEPTH'(1);
      read_wrap <= 1'b0;
      read_gray <= position_gray(1'b0, '0);
    end else if (read_enable) begin
      read_index <= read_index_next;
      read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      read_wrap <= read_wrap_next;
      read_gray <= position_gray(read_wrap_next, read_index_next);
    end
  end

  // read register
  logic         read_clk;
  logic [129:0] read_word;

  always_comb begin
    read_word = '0;
    for (int slot = 0; slot < DEPTH; slot++) begin
      read_word = read_word | (entry_word[slot] & {130{read_select[slot]}});
    end
  end

  mbr_clock_gate u_read_gate (
    .clk         (core_clk),
    .enable      (read_enable),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      flit_valid <= 1'b0;
    end else begin
      flit_valid <= read_enable;
    end
  end

  always_ff @(posedge read_clk) begin
    {flit_mark, flit_sof, flit_data} <= read_word;
  end

endmodule
