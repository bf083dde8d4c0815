module mbr_array_pipe (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // command and first entry, stage 2
  input  logic                  arr_cmd_valid,
  input  logic                  arr_cmd_write,
  input  logic                  entry_read,
  input  logic                  entry_conflict,
  input  logic [1:0]            entry_channel,
  input  logic [4:0]            entry_tag,

  // write staging read port
  output logic                  staging_read,
  output logic [6:0]            staging_address,
  input  logic [255:0]          staging_data,

  // array data
  output logic                  arr_wvalid,
  output logic [255:0]          arr_wdata,
  input  logic                  arr_rvalid,
  input  logic [255:0]          arr_rdata,

  // read alignment write port
  output logic                  alignment_write,
  output logic [6:0]            alignment_address,
  output logic [255:0]          alignment_data,

  // reads in their return slot, stage 12
  output logic                  return_valid,
  output logic [4:0]            return_tag,
  output logic [1:0]            return_status
);

  import mbr_pkg::*;

  localparam logic [1:0] STATUS_ARRAY_ERROR = 2'd2;

  // Stage n holds a request in the n-th cycle after its accept edge, and the command is on the array port in
  // stage 2. Channel and tag move down one shared chain, because a stage never holds a read and a write at once.
  // The return stage must be a multiple of four, the slot period, so that a read reaches the return path in its
  // own channel's slot. Stage 12 is.
  localparam int WORD_STAGE = 2 + ARRAY_WRITE_DELAY;
  localparam int CAPTURE_STAGE = 2 + ARRAY_READ_DELAY;
  localparam int ALIGN_STAGE = CAPTURE_STAGE + 1;
  localparam int RETURN_STAGE = CAPTURE_STAGE + 2;

  logic [ALIGN_STAGE:3][1:0]      channel;
  logic [ALIGN_STAGE:3][4:0]      tag;
  logic [RETURN_STAGE:3]          read_valid;
  logic [CAPTURE_STAGE:3]         read_conflict;
  logic [1:0]                     read_status;
  logic [WORD_STAGE-1:3]          write_valid;

  always_ff @(posedge clk) begin
    channel[3] <= entry_channel;
    tag[3] <= entry_tag;
    for (int stage = 4; stage <= ALIGN_STAGE; stage++) begin
      channel[stage] <= channel[stage-1];
      tag[stage] <= tag[stage-1];
    end
    return_tag <= tag[ALIGN_STAGE];
  end

  // The write-data pipe takes the core reset five cycles late, so a write already on the array port still gets
  // its word. The late copy is gated with the core reset itself, so that writes issued after the reset keep theirs.
  localparam int LATE_RESET_CYCLES = ARRAY_WRITE_DELAY + 1;

  logic [LATE_RESET_CYCLES:1] reset_history;
  logic                       pipe_rst_n;

  always_ff @(posedge clk) begin
    reset_history <= {reset_history[LATE_RESET_CYCLES-1:1], !rst_n};
  end

  assign pipe_rst_n = rst_n || !reset_history[LATE_RESET_CYCLES];

  // write data
  always_ff @(posedge clk) begin
    if (!pipe_rst_n) begin
      write_valid <= '0;
      arr_wvalid <= 1'b0;
    end else begin
      write_valid[3] <= arr_cmd_valid && arr_cmd_write;
      for (int stage = 4; stage < WORD_STAGE; stage++) begin
        write_valid[stage] <= write_valid[stage-1];
      end
      arr_wvalid <= write_valid[WORD_STAGE-1];
    end
  end

  // the staged word is read two cycles ahead, through the macro's output and the arr_wdata register
  assign staging_read = write_valid[WORD_STAGE-2];
  assign staging_address = {channel[WORD_STAGE-2], tag[WORD_STAGE-2]};

  // arr_wdata is zero while arr_wvalid is low
  logic word_load;
  logic word_clk;

  assign word_load = write_valid[WORD_STAGE-1] || arr_wvalid || !pipe_rst_n;

  mbr_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (word_load),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    if (!pipe_rst_n || !write_valid[WORD_STAGE-1]) begin
      arr_wdata <= '0;
    end else begin
      arr_wdata <= staging_data;
    end
  end

  // reads, with conflicts carried beside good ones
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= '0;
    end else begin
      read_valid[3] <= entry_read;
      for (int stage = 4; stage <= RETURN_STAGE; stage++) begin
        read_valid[stage] <= read_valid[stage-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    read_conflict[3] <= entry_conflict;
    for (int stage = 4; stage <= CAPTURE_STAGE; stage++) begin
      read_conflict[stage] <= read_conflict[stage-1];
    end
    return_status <= read_status;
  end

  // read word capture, in the cycle the array owes it
  logic capture;
  logic capture_clk;
  logic data_missing;

  assign capture = read_valid[CAPTURE_STAGE] && !read_conflict[CAPTURE_STAGE];
  assign data_missing = capture && !arr_rvalid;

  mbr_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    alignment_data <= arr_rdata;
  end

  always_ff @(posedge clk) begin
    if (read_conflict[CAPTURE_STAGE]) begin
      read_status <= STATUS_CONFLICT;
    end else if (data_missing) begin
      read_status <= STATUS_ARRAY_ERROR;
    end else begin
      read_status <= STATUS_OK;
    end
  end

  // read alignment write, good words only
  assign alignment_write = read_valid[ALIGN_STAGE] && read_status == STATUS_OK;
  assign alignment_address = {channel[ALIGN_STAGE], tag[ALIGN_STAGE]};

  assign return_valid = read_valid[RETURN_STAGE];

endmodule
