module mbr_chan #(
  parameter int RX_FIFO_DEPTH = 12
) (
  // phy receive
  input  logic         rx_clk,
  input  logic         rx_rst_n,
  input  logic         rx_valid,
  input  logic         rx_sof,
  input  logic [127:0] rx_data,

  // phy transmit
  input  logic         tx_clk,
  input  logic         tx_rst_n,
  output logic         tx_valid,
  output logic         tx_sof,
  output logic [127:0] tx_data,

  // core side
  input  logic         core_clk,
  input  logic         core_rst_n,

  output logic         req_valid,
  input  logic         req_ready,
  output logic         req_write,
  output logic [4:0]   req_tag,
  output logic [3:0]   req_bank,
  output logic [23:0]  req_addr,
  output logic [255:0] req_wdata,

  input  logic         ret_valid,
  output logic         ret_ready,
  input  logic [1:0]   ret_status,
  input  logic [4:0]   ret_tag,
  input  logic [255:0] ret_rdata,

  output logic         evt_crc_error,
  output logic         evt_frame_error,
  output logic         evt_overflow,

  // test
  input  logic         scan_clk,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  // clock roots, scan_clk in scan mode
  logic rx_root_clk;
  logic core_root_clk;
  logic tx_root_clk;

  mbr_clock_mux u_rx_clock_mux (
    .functional_clk (rx_clk),
    .scan_clk       (scan_clk),
    .scan_mode      (scan_mode),
    .clk_out        (rx_root_clk)
  );

  mbr_clock_mux u_core_clock_mux (
    .functional_clk (core_clk),
    .scan_clk       (scan_clk),
    .scan_mode      (scan_mode),
    .clk_out        (core_root_clk)
  );

  mbr_clock_mux u_tx_clock_mux (
    .functional_clk (tx_clk),
    .scan_clk       (scan_clk),
    .scan_mode      (scan_mode),
    .clk_out        (tx_root_clk)
  );

  // resets, with each fifo side also held while the other side's reset is low
  logic rx_any_rst_n;
  logic tx_any_rst_n;
  logic rx_side_rst_n;
  logic rx_core_rst_n;
  logic core_side_rst_n;
  logic tx_core_rst_n;
  logic ret_ready_rst_n;
  logic framer_rst_n;
  logic tx_side_rst_n;

  assign rx_any_rst_n = rx_rst_n & core_rst_n;
  assign tx_any_rst_n = tx_rst_n & core_rst_n;

  mbr_reset_sync u_rx_side_reset (
    .clk       (rx_root_clk),
    .rst_n_in  (rx_any_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (rx_side_rst_n)
  );

  mbr_reset_sync u_rx_core_reset (
    .clk       (core_root_clk),
    .rst_n_in  (rx_any_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (rx_core_rst_n)
  );

  mbr_reset_sync u_core_reset (
    .clk       (core_root_clk),
    .rst_n_in  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_side_rst_n)
  );

  mbr_reset_sync u_tx_core_reset (
    .clk       (core_root_clk),
    .rst_n_in  (tx_any_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (tx_core_rst_n)
  );

  mbr_reset_sync u_tx_side_reset (
    .clk       (tx_root_clk),
    .rst_n_in  (tx_any_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (tx_side_rst_n)
  );

  // ret_ready falls on a resynchronized copy of the transmit reset, and the framer and the
  // transmit fifo's core side take the reset one cycle after it
  mbr_sync u_ret_ready_reset (
    .clk (core_root_clk),
    .d   (tx_core_rst_n),
    .q   (ret_ready_rst_n)
  );

  always_ff @(posedge core_root_clk) begin
    framer_rst_n <= ret_ready_rst_n;
  end

  // no return is taken into a framer that is in reset
  assert property (@(posedge core_root_clk) disable iff (scan_mode !== 1'b0 || core_rst_n !== 1'b1) ret_valid && ret_ready |-> framer_rst_n);

  // A frame starts only in an idle framer, nothing is taken while a return is held, and the transmit FIFO's
  // write pointer code moves in one bit at a time. The framer takes the transmit reset five cycles after the
  // pins, so the checks also wait while the reset is low at the pins, and never judge the state that a power-up
  // leaves before that reset arrives.
  assert property (@(posedge core_root_clk) disable iff (framer_rst_n !== 1'b1 || tx_any_rst_n !== 1'b1)
    1'b1 |=> !(u_framer.start && u_framer.active));
  assert property (@(posedge core_root_clk) disable iff (framer_rst_n !== 1'b1 || tx_any_rst_n !== 1'b1)
    1'b1 |=> !(ret_valid && ret_ready && u_framer.held));
  assert property (@(posedge core_root_clk) disable iff (framer_rst_n !== 1'b1 || tx_any_rst_n !== 1'b1)
    1'b1 |=> $onehot0(u_tx_fifo.write_gray ^ $past(u_tx_fifo.write_gray)));

  // The other FIFO pointer codes also move in one bit at a time. Each check waits while its reset is low at the
  // pins, because a reset synchronizer leaves its power-up state for two edges before the reset reaches the logic.
  assert property (@(posedge tx_root_clk) disable iff (tx_side_rst_n !== 1'b1 || tx_any_rst_n !== 1'b1)
    1'b1 |=> $onehot0(u_tx_fifo.read_gray ^ $past(u_tx_fifo.read_gray)));
  assert property (@(posedge rx_root_clk) disable iff (rx_side_rst_n !== 1'b1 || rx_any_rst_n !== 1'b1)
    1'b1 |=> $onehot0(u_rx_fifo.write_gray ^ $past(u_rx_fifo.write_gray)));
  assert property (@(posedge core_root_clk) disable iff (rx_core_rst_n !== 1'b1 || rx_any_rst_n !== 1'b1)
    1'b1 |=> $onehot0(u_rx_fifo.read_gray ^ $past(u_rx_fifo.read_gray)));

  // The assembler holds back a closing flit while both request entries stay full, and a request is still shown in
  // the cycle after its take, so req_ready must not be high then. Both checks wait while the core reset is low at
  // the pins.
  assert property (@(posedge core_root_clk) disable iff (core_side_rst_n !== 1'b1 || core_rst_n !== 1'b1)
    1'b1 |=> !(u_req_buffer.push && u_req_buffer.full));
  assert property (@(posedge core_root_clk) disable iff (core_side_rst_n !== 1'b1 || core_rst_n !== 1'b1)
    u_req_buffer.pop |=> !u_req_buffer.pop);

  // receive
  logic         flit_valid;
  logic         flit_sof;
  logic         flit_mark;
  logic [127:0] flit_data;
  logic         read_hold;

  mbr_rx_fifo #(
    .DEPTH (RX_FIFO_DEPTH)
  ) u_rx_fifo (
    .rx_clk     (rx_root_clk),
    .rx_rst_n   (rx_side_rst_n),
    .rx_valid   (rx_valid),
    .rx_sof     (rx_sof),
    .rx_data    (rx_data),
    .core_clk   (core_root_clk),
    .core_rst_n (rx_core_rst_n),
    .read_hold  (read_hold),
    .flit_valid (flit_valid),
    .flit_sof   (flit_sof),
    .flit_mark  (flit_mark),
    .flit_data  (flit_data),
    .scan_en    (scan_en)
  );

  // frame assembly and checks
  logic         buffer_full;
  logic         push;
  logic         push_write;
  logic [4:0]   push_tag;
  logic [3:0]   push_bank;
  logic [23:0]  push_addr;
  logic [255:0] push_wdata;

  mbr_rx_assembler u_assembler (
    .clk             (core_root_clk),
    .rst_n           (rx_core_rst_n),
    .scan_en         (scan_en),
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

  // request buffer and handshake
  mbr_req_buffer u_req_buffer (
    .clk        (core_root_clk),
    .rst_n      (core_side_rst_n),
    .scan_en    (scan_en),
    .push       (push),
    .push_write (push_write),
    .push_tag   (push_tag),
    .push_bank  (push_bank),
    .push_addr  (push_addr),
    .push_wdata (push_wdata),
    .full       (buffer_full),
    .req_valid  (req_valid),
    .req_ready  (req_ready),
    .req_write  (req_write),
    .req_tag    (req_tag),
    .req_bank   (req_bank),
    .req_addr   (req_addr),
    .req_wdata  (req_wdata)
  );

  // return framing
  logic         tx_room;
  logic         tx_slot_free;
  logic         ret_take;
  logic         flit_write;
  logic [1:0]   flit_index;
  logic [127:0] frame_flit;

  mbr_tx_framer u_framer (
    .clk         (core_root_clk),
    .ready_rst_n (ret_ready_rst_n),
    .rst_n       (framer_rst_n),
    .scan_en     (scan_en),
    .ret_valid   (ret_valid),
    .ret_ready   (ret_ready),
    .ret_status  (ret_status),
    .ret_tag     (ret_tag),
    .ret_rdata   (ret_rdata),
    .room        (tx_room),
    .slot_free   (tx_slot_free),
    .take        (ret_take),
    .flit_write  (flit_write),
    .flit_index  (flit_index),
    .flit_data   (frame_flit)
  );

  // transmit
  mbr_tx_fifo u_tx_fifo (
    .core_clk   (core_root_clk),
    .core_rst_n (framer_rst_n),
    .take       (ret_take),
    .flit_write (flit_write),
    .flit_index (flit_index),
    .flit_data  (frame_flit),
    .room       (tx_room),
    .slot_free  (tx_slot_free),
    .tx_clk     (tx_root_clk),
    .tx_rst_n   (tx_side_rst_n),
    .tx_valid   (tx_valid),
    .tx_sof     (tx_sof),
    .tx_data    (tx_data),
    .scan_en    (scan_en)
  );

  // scan chains are stitched after synthesis
  logic [3:0] unused_scan_in;

  assign unused_scan_in = scan_in;
  assign scan_out = '0;

endmodule
