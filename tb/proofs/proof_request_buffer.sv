// Survivor 21 of the top's mutants holds spare_valid at 1 in u_chan0.u_req_buffer.full. The proof shows that full
// never rises in the bridge, so the assembler never holds a flit back for a full buffer: the assembler completes
// a frame at most once every four cycles, the accept stage raises req_ready for channel 0 once every four cycles,
// and the buffer frees the head in the cycle after a take. The spare entry does fill, in the slot phase that
// waits longest, and then only for the one cycle in which the head is taken. The flits come free from the FIFO
// read register, and the frames of the other channels do not matter. The receive reset and the core reset pins
// fall and rise freely, each through its own synchronizer, as in the partition.
module proof_request_buffer;

  logic clk;
  logic core_rst_n_pin;
  logic started;

  proof_clock #(
    .MIN_LOW (1)
  ) u_clock (
    .clk       (clk),
    .rst_n_pin (core_rst_n_pin),
    .started   (started)
  );

  // the receive reset, changing between rising edges
  (* anyseq *) logic free_rx_rst_n;
  logic rx_rst_n_pin = 1'b0;

  always_ff @(negedge clk) begin
    rx_rst_n_pin <= free_rx_rst_n;
  end

  // The top's core reset and the partition's are two equal synchronizers on one pin and one clock. Both pass the
  // power-up reset on at their second edge, whatever state they power up in, and the logic takes it at the third.
  logic core_side_rst_n;
  logic rx_core_rst_n;
  logic reset_acted = 1'b0;

  always_ff @(posedge clk) begin
    if (!core_side_rst_n) begin
      reset_acted <= 1'b1;
    end
  end

  mbr_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (core_rst_n_pin),
    .scan_mode (1'b0),
    .rst_n_out (core_side_rst_n)
  );

  mbr_reset_sync u_rx_core_reset (
    .clk       (clk),
    .rst_n_in  (rx_rst_n_pin && core_rst_n_pin),
    .scan_mode (1'b0),
    .rst_n_out (rx_core_rst_n)
  );

  // flits from the FIFO's read register, free at every rising edge
  (* anyseq *) logic         free_flit_valid;
  (* anyseq *) logic         free_flit_sof;
  (* anyseq *) logic         free_flit_mark;
  (* anyseq *) logic [127:0] free_flit_data;
  (* anyseq *) logic [3:0]   free_req_valid;

  logic         flit_valid;
  logic         flit_sof;
  logic         flit_mark;
  logic [127:0] flit_data;
  logic [3:1]   other_req_valid;

  always_ff @(posedge clk) begin
    flit_valid <= free_flit_valid;
    flit_sof <= free_flit_sof;
    flit_mark <= free_flit_mark;
    flit_data <= free_flit_data;
    other_req_valid <= free_req_valid[3:1];
  end

  logic         read_hold;
  logic         buffer_full;
  logic         push;
  logic         push_write;
  logic [4:0]   push_tag;
  logic [3:0]   push_bank;
  logic [23:0]  push_addr;
  logic [255:0] push_wdata;
  logic         evt_crc_error;
  logic         evt_frame_error;
  logic         evt_overflow;

  mbr_rx_assembler u_assembler (
    .clk             (clk),
    .rst_n           (rx_core_rst_n),
    .scan_en         (1'b0),
    .flit_valid      (flit_valid),
    .flit_sof        (flit_sof),
    .flit_mark       (flit_mark),
    .flit_data       (flit_data),
    .read_hold       (read_hold),
    .buffer_full     (buffer_full),
    .push            (push),
    .push_write      (push_write),
    .push_tag        (push_tag),
    .push_bank       (push_bank),
    .push_addr       (push_addr),
    .push_wdata      (push_wdata),
    .evt_crc_error   (evt_crc_error),
    .evt_frame_error (evt_frame_error),
    .evt_overflow    (evt_overflow)
  );

  logic         req_valid;
  logic         req_write;
  logic [4:0]   req_tag;
  logic [3:0]   req_bank;
  logic [23:0]  req_addr;
  logic [255:0] req_wdata;
  logic [3:0]   req_ready;

  mbr_req_buffer u_buffer (
    .clk        (clk),
    .rst_n      (core_side_rst_n),
    .scan_en    (1'b0),
    .push       (push),
    .push_write (push_write),
    .push_tag   (push_tag),
    .push_bank  (push_bank),
    .push_addr  (push_addr),
    .push_wdata (push_wdata),
    .full       (buffer_full),
    .req_valid  (req_valid),
    .req_ready  (req_ready[0]),
    .req_write  (req_write),
    .req_tag    (req_tag),
    .req_bank   (req_bank),
    .req_addr   (req_addr),
    .req_wdata  (req_wdata)
  );

  // the top's accept stage, with channel 0 at the buffer
  logic [1:0]   slot;
  logic [3:0]   slot_select;
  logic         accept_valid;
  logic [1:0]   accept_channel;
  logic [3:0]   accept_channel_select;
  logic         accept_write;
  logic [4:0]   accept_tag;
  logic [31:0]  accept_tag_select;
  logic [3:0]   accept_bank;
  logic [15:0]  accept_bank_select;
  logic [23:0]  accept_addr;
  logic [255:0] accept_wdata;

  mbr_accept u_accept (
    .clk                   (clk),
    .rst_n                 (core_side_rst_n),
    .scan_en               (1'b0),
    .req_valid             ({other_req_valid, req_valid}),
    .req_ready             (req_ready),
    .req_write             ({3'b000, req_write}),
    .req_tag               ({15'd0, req_tag}),
    .req_bank              ({12'd0, req_bank}),
    .req_addr              ({72'd0, req_addr}),
    .req_wdata             ({768'd0, req_wdata}),
    .slot                  (slot),
    .slot_select           (slot_select),
    .accept_valid          (accept_valid),
    .accept_channel        (accept_channel),
    .accept_channel_select (accept_channel_select),
    .accept_write          (accept_write),
    .accept_tag            (accept_tag),
    .accept_tag_select     (accept_tag_select),
    .accept_bank           (accept_bank),
    .accept_bank_select    (accept_bank_select),
    .accept_addr           (accept_addr),
    .accept_wdata          (accept_wdata)
  );

  // judged from the edge where the resets have acted
  always_comb begin
    if (reset_acted) begin
      assert (!buffer_full);
      assert (!read_hold);
      assert (!u_buffer.spare_valid || u_buffer.pop);
      cover (u_buffer.spare_valid);
    end
  end

endmodule
