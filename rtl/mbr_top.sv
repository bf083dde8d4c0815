module mbr_top (
  // phy receive
  input  logic         rx_clk0,
  input  logic         rx_rst_n0,
  input  logic         rx_valid0,
  input  logic         rx_sof0,
  input  logic [127:0] rx_data0,
  input  logic         rx_clk1,
  input  logic         rx_rst_n1,
  input  logic         rx_valid1,
  input  logic         rx_sof1,
  input  logic [127:0] rx_data1,
  input  logic         rx_clk2,
  input  logic         rx_rst_n2,
  input  logic         rx_valid2,
  input  logic         rx_sof2,
  input  logic [127:0] rx_data2,
  input  logic         rx_clk3,
  input  logic         rx_rst_n3,
  input  logic         rx_valid3,
  input  logic         rx_sof3,
  input  logic [127:0] rx_data3,

  // phy transmit
  input  logic         tx_clk0,
  input  logic         tx_rst_n0,
  output logic         tx_valid0,
  output logic         tx_sof0,
  output logic [127:0] tx_data0,
  input  logic         tx_clk1,
  input  logic         tx_rst_n1,
  output logic         tx_valid1,
  output logic         tx_sof1,
  output logic [127:0] tx_data1,
  input  logic         tx_clk2,
  input  logic         tx_rst_n2,
  output logic         tx_valid2,
  output logic         tx_sof2,
  output logic [127:0] tx_data2,
  input  logic         tx_clk3,
  input  logic         tx_rst_n3,
  output logic         tx_valid3,
  output logic         tx_sof3,
  output logic [127:0] tx_data3,

  // array command
  output logic         arr_cmd_valid,
  output logic         arr_cmd_write,
  output logic [3:0]   arr_cmd_bank,
  output logic [23:0]  arr_cmd_addr,

  // array data
  output logic         arr_wvalid,
  output logic [255:0] arr_wdata,
  input  logic         arr_rvalid,
  input  logic [255:0] arr_rdata,

  // manager
  input  logic         axil_awvalid,
  output logic         axil_awready,
  input  logic [11:0]  axil_awaddr,
  input  logic         axil_wvalid,
  output logic         axil_wready,
  input  logic [31:0]  axil_wdata,
  input  logic [3:0]   axil_wstrb,
  output logic         axil_bvalid,
  input  logic         axil_bready,
  output logic [1:0]   axil_bresp,
  input  logic         axil_arvalid,
  output logic         axil_arready,
  input  logic [11:0]  axil_araddr,
  output logic         axil_rvalid,
  input  logic         axil_rready,
  output logic [31:0]  axil_rdata,
  output logic [1:0]   axil_rresp,
  output logic         ctl_irq,
  output logic         ctl_clk_out,
  input  logic         ctl_rst_n,

  // clock and reset
  input  logic         core_clk,
  input  logic         core_rst_n,

  // test
  input  logic         scan_clk,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [19:0]  scan_in,
  output logic [19:0]  scan_out
);

  // clock roots
  logic core_root_clk;
  logic ctl_clk;
  logic ctl_high;

  mbr_clock_mux u_core_clock_mux (
    .functional_clk (core_clk),
    .scan_clk       (scan_clk),
    .scan_mode      (scan_mode),
    .clk_out        (core_root_clk)
  );

  // resets
  logic       core_sync_rst_n;
  logic       ctl_sync_rst_n;
  logic [3:0] tx_rst_seen_n;
  logic [3:0] tx_reset;

  mbr_reset_sync u_core_reset (
    .clk       (core_root_clk),
    .rst_n_in  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_sync_rst_n)
  );

  mbr_ctl_clock u_ctl_clock (
    .core_clk    (core_root_clk),
    .core_rst_n  (core_sync_rst_n),
    .scan_clk    (scan_clk),
    .scan_mode   (scan_mode),
    .ctl_clk     (ctl_clk),
    .ctl_clk_out (ctl_clk_out),
    .ctl_high    (ctl_high)
  );

  mbr_reset_sync u_ctl_reset (
    .clk       (ctl_clk),
    .rst_n_in  (ctl_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (ctl_sync_rst_n)
  );

  mbr_sync #(
    .WIDTH (4)
  ) u_tx_reset_sync (
    .clk (core_root_clk),
    .d   ({tx_rst_n3, tx_rst_n2, tx_rst_n1, tx_rst_n0}),
    .q   (tx_rst_seen_n)
  );

  assign tx_reset = ~tx_rst_seen_n;

  // partitions
  logic [3:0]        req_valid;
  logic [3:0]        req_ready;
  logic [3:0]        req_write;
  logic [3:0][4:0]   req_tag;
  logic [3:0][3:0]   req_bank;
  logic [3:0][23:0]  req_addr;
  logic [3:0][255:0] req_wdata;
  logic [3:0]        ret_valid;
  logic [3:0]        ret_ready;
  logic [1:0]        ret_status;
  logic [4:0]        ret_tag;
  logic [255:0]      ret_rdata;
  logic [3:0]        crc_error;
  logic [3:0]        frame_error;
  logic [3:0]        overflow;

  mbr_chan u_chan0 (
    .rx_clk          (rx_clk0),
    .rx_rst_n        (rx_rst_n0),
    .rx_valid        (rx_valid0),
    .rx_sof          (rx_sof0),
    .rx_data         (rx_data0),
    .tx_clk          (tx_clk0),
    .tx_rst_n        (tx_rst_n0),
    .tx_valid        (tx_valid0),
    .tx_sof          (tx_sof0),
    .tx_data         (tx_data0),
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .req_valid       (req_valid[0]),
    .req_ready       (req_ready[0]),
    .req_write       (req_write[0]),
    .req_tag         (req_tag[0]),
    .req_bank        (req_bank[0]),
    .req_addr        (req_addr[0]),
    .req_wdata       (req_wdata[0]),
    .ret_valid       (ret_valid[0]),
    .ret_ready       (ret_ready[0]),
    .ret_status      (ret_status),
    .ret_tag         (ret_tag),
    .ret_rdata       (ret_rdata),
    .evt_crc_error   (crc_error[0]),
    .evt_frame_error (frame_error[0]),
    .evt_overflow    (overflow[0]),
    .scan_clk        (scan_clk),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[7:4]),
    .scan_out        (scan_out[7:4])
  );

  mbr_chan u_chan1 (
    .rx_clk          (rx_clk1),
    .rx_rst_n        (rx_rst_n1),
    .rx_valid        (rx_valid1),
    .rx_sof          (rx_sof1),
    .rx_data         (rx_data1),
    .tx_clk          (tx_clk1),
    .tx_rst_n        (tx_rst_n1),
    .tx_valid        (tx_valid1),
    .tx_sof          (tx_sof1),
    .tx_data         (tx_data1),
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .req_valid       (req_valid[1]),
    .req_ready       (req_ready[1]),
    .req_write       (req_write[1]),
    .req_tag         (req_tag[1]),
    .req_bank        (req_bank[1]),
    .req_addr        (req_addr[1]),
    .req_wdata       (req_wdata[1]),
    .ret_valid       (ret_valid[1]),
    .ret_ready       (ret_ready[1]),
    .ret_status      (ret_status),
    .ret_tag         (ret_tag),
    .ret_rdata       (ret_rdata),
    .evt_crc_error   (crc_error[1]),
    .evt_frame_error (frame_error[1]),
    .evt_overflow    (overflow[1]),
    .scan_clk        (scan_clk),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[11:8]),
    .scan_out        (scan_out[11:8])
  );

  mbr_chan u_chan2 (
    .rx_clk          (rx_clk2),
    .rx_rst_n        (rx_rst_n2),
    .rx_valid        (rx_valid2),
    .rx_sof          (rx_sof2),
    .rx_data         (rx_data2),
    .tx_clk          (tx_clk2),
    .tx_rst_n        (tx_rst_n2),
    .tx_valid        (tx_valid2),
    .tx_sof          (tx_sof2),
    .tx_data         (tx_data2),
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .req_valid       (req_valid[2]),
    .req_ready       (req_ready[2]),
    .req_write       (req_write[2]),
    .req_tag         (req_tag[2]),
    .req_bank        (req_bank[2]),
    .req_addr        (req_addr[2]),
    .req_wdata       (req_wdata[2]),
    .ret_valid       (ret_valid[2]),
    .ret_ready       (ret_ready[2]),
    .ret_status      (ret_status),
    .ret_tag         (ret_tag),
    .ret_rdata       (ret_rdata),
    .evt_crc_error   (crc_error[2]),
    .evt_frame_error (frame_error[2]),
    .evt_overflow    (overflow[2]),
    .scan_clk        (scan_clk),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[15:12]),
    .scan_out        (scan_out[15:12])
  );

  mbr_chan u_chan3 (
    .rx_clk          (rx_clk3),
    .rx_rst_n        (rx_rst_n3),
    .rx_valid        (rx_valid3),
    .rx_sof          (rx_sof3),
    .rx_data         (rx_data3),
    .tx_clk          (tx_clk3),
    .tx_rst_n        (tx_rst_n3),
    .tx_valid        (tx_valid3),
    .tx_sof          (tx_sof3),
    .tx_data         (tx_data3),
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .req_valid       (req_valid[3]),
    .req_ready       (req_ready[3]),
    .req_write       (req_write[3]),
    .req_tag         (req_tag[3]),
    .req_bank        (req_bank[3]),
    .req_addr        (req_addr[3]),
    .req_wdata       (req_wdata[3]),
    .ret_valid       (ret_valid[3]),
    .ret_ready       (ret_ready[3]),
    .ret_status      (ret_status),
    .ret_tag         (ret_tag),
    .ret_rdata       (ret_rdata),
    .evt_crc_error   (crc_error[3]),
    .evt_frame_error (frame_error[3]),
    .evt_overflow    (overflow[3]),
    .scan_clk        (scan_clk),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[19:16]),
    .scan_out        (scan_out[19:16])
  );

  // the top's own chains are stitched after placement
  logic [3:0] unused_scan_in;

  assign unused_scan_in = scan_in[3:0];
  assign scan_out[3:0] = '0;

  // accept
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
    .clk                   (core_root_clk),
    .rst_n                 (core_sync_rst_n),
    .scan_en               (scan_en),
    .req_valid             (req_valid),
    .req_ready             (req_ready),
    .req_write             (req_write),
    .req_tag               (req_tag),
    .req_bank              (req_bank),
    .req_addr              (req_addr),
    .req_wdata             (req_wdata),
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

  // tag and bank checks, issue
  logic [3:0]      read_busy;
  logic [3:0]      write_busy;
  logic [3:0]      free_valid;
  logic [3:0][4:0] free_tag;
  logic            staging_write;
  logic [6:0]      staging_write_address;
  logic            entry_read;
  logic            entry_conflict;
  logic [1:0]      entry_channel;
  logic [4:0]      entry_tag;
  logic            passed_valid;
  logic            conflict_valid;
  logic            tag_error_valid;

  mbr_issue u_issue (
    .clk                   (core_root_clk),
    .rst_n                 (core_sync_rst_n),
    .accept_valid          (accept_valid),
    .accept_channel        (accept_channel),
    .accept_channel_select (accept_channel_select),
    .accept_write          (accept_write),
    .accept_tag            (accept_tag),
    .accept_tag_select     (accept_tag_select),
    .accept_bank           (accept_bank),
    .accept_bank_select    (accept_bank_select),
    .accept_addr           (accept_addr),
    .read_busy             (read_busy),
    .write_busy            (write_busy),
    .free_valid            (free_valid),
    .free_tag              (free_tag),
    .staging_write         (staging_write),
    .staging_address       (staging_write_address),
    .arr_cmd_valid         (arr_cmd_valid),
    .arr_cmd_write         (arr_cmd_write),
    .arr_cmd_bank          (arr_cmd_bank),
    .arr_cmd_addr          (arr_cmd_addr),
    .entry_read            (entry_read),
    .entry_conflict        (entry_conflict),
    .entry_channel         (entry_channel),
    .entry_tag             (entry_tag),
    .passed_valid          (passed_valid),
    .conflict_valid        (conflict_valid),
    .tag_error_valid       (tag_error_valid)
  );

  // write staging and read alignment
  logic         staging_read;
  logic [6:0]   staging_read_address;
  logic [255:0] staging_data;
  logic         alignment_write;
  logic [6:0]   alignment_write_address;
  logic [255:0] alignment_write_data;
  logic         alignment_read;
  logic [6:0]   alignment_read_address;
  logic [255:0] alignment_data;

  mbr_sram_128x256 u_ws (
    .clk           (core_root_clk),
    .scan_en       (scan_en),
    .write_enable  (staging_write),
    .write_address (staging_write_address),
    .write_data    (accept_wdata),
    .read_enable   (staging_read),
    .read_address  (staging_read_address),
    .read_data     (staging_data)
  );

  mbr_sram_128x256 u_ra (
    .clk           (core_root_clk),
    .scan_en       (scan_en),
    .write_enable  (alignment_write),
    .write_address (alignment_write_address),
    .write_data    (alignment_write_data),
    .read_enable   (alignment_read),
    .read_address  (alignment_read_address),
    .read_data     (alignment_data)
  );

  // array data
  logic       return_valid;
  logic [4:0] return_tag;
  logic [1:0] return_status;

  mbr_array_pipe u_array_pipe (
    .clk               (core_root_clk),
    .rst_n             (core_sync_rst_n),
    .scan_en           (scan_en),
    .arr_cmd_valid     (arr_cmd_valid),
    .arr_cmd_write     (arr_cmd_write),
    .entry_read        (entry_read),
    .entry_conflict    (entry_conflict),
    .entry_channel     (entry_channel),
    .entry_tag         (entry_tag),
    .staging_read      (staging_read),
    .staging_address   (staging_read_address),
    .staging_data      (staging_data),
    .arr_wvalid        (arr_wvalid),
    .arr_wdata         (arr_wdata),
    .arr_rvalid        (arr_rvalid),
    .arr_rdata         (arr_rdata),
    .alignment_write   (alignment_write),
    .alignment_address (alignment_write_address),
    .alignment_data    (alignment_write_data),
    .return_valid      (return_valid),
    .return_tag        (return_tag),
    .return_status     (return_status)
  );

  // returns
  logic [3:0] discard;

  mbr_return u_return (
    .clk               (core_root_clk),
    .rst_n             (core_sync_rst_n),
    .scan_en           (scan_en),
    .slot              (slot),
    .slot_select       (slot_select),
    .return_valid      (return_valid),
    .return_tag        (return_tag),
    .return_status     (return_status),
    .alignment_read    (alignment_read),
    .alignment_address (alignment_read_address),
    .alignment_data    (alignment_data),
    .tx_reset          (tx_reset),
    .ret_valid         (ret_valid),
    .ret_ready         (ret_ready),
    .ret_status        (ret_status),
    .ret_tag           (ret_tag),
    .ret_rdata         (ret_rdata),
    .free_valid        (free_valid),
    .free_tag          (free_tag),
    .discard           (discard)
  );


  // Every waiting return holds its own tag, so no queue overflows, and none is popped empty. The checks wait while
  // the core reset is low at the pins.
  for (genvar channel = 0; channel < 4; channel++) begin : g_queue_check
    assert property (@(posedge core_root_clk) disable iff (core_sync_rst_n !== 1'b1 || core_rst_n !== 1'b1)
      1'b1 |=> !(u_return.g_channel[channel].u_queue.push && !u_return.g_channel[channel].u_queue.empty &&
                 u_return.g_channel[channel].u_queue.head[4:0] == u_return.g_channel[channel].u_queue.tail[4:0]));
    assert property (@(posedge core_root_clk) disable iff (core_sync_rst_n !== 1'b1 || core_rst_n !== 1'b1)
      1'b1 |=> !(u_return.g_channel[channel].u_queue.pop && u_return.g_channel[channel].u_queue.empty));
  end

  // counters and sticky bits
  logic [9:0]            status_read_address;
  logic [19:0]           status_read_data;
  logic [2:0]            irq_status;
  logic                  clear_valid;
  logic                  clear_counter;
  logic [4:0]            clear_counter_index;
  logic [15:0]           clear_bank_conflict;
  logic [3:0][4:0]       clear_channel_error;

  mbr_status u_status (
    .core_clk            (core_root_clk),
    .core_rst_n          (core_sync_rst_n),
    .scan_en             (scan_en),
    .ctl_high            (ctl_high),
    .accept_valid        (passed_valid),
    .accept_write        (accept_write),
    .accept_channel      (accept_channel),
    .conflict_valid      (conflict_valid),
    .conflict_channel    (accept_channel),
    .conflict_bank       (accept_bank),
    .tag_error_valid     (tag_error_valid),
    .tag_error_channel   (accept_channel),
    .discard             (discard),
    .crc_error           (crc_error),
    .frame_error         (frame_error),
    .overflow            (overflow),
    .clear_valid         (clear_valid),
    .clear_counter       (clear_counter),
    .clear_counter_index (clear_counter_index),
    .clear_bank_conflict (clear_bank_conflict),
    .clear_channel_error (clear_channel_error),
    .read_address        (status_read_address),
    .read_data           (status_read_data),
    .irq_status          (irq_status)
  );

  // register file
  logic [1:0] unused_axil_address;

  assign unused_axil_address = axil_awaddr[1:0] | axil_araddr[1:0];

  mbr_regfile u_regfile (
    .ctl_clk             (ctl_clk),
    .ctl_rst_n           (ctl_sync_rst_n),
    .axil_awvalid        (axil_awvalid),
    .axil_awready        (axil_awready),
    .axil_awaddr         (axil_awaddr[11:2]),
    .axil_wvalid         (axil_wvalid),
    .axil_wready         (axil_wready),
    .axil_wdata          (axil_wdata),
    .axil_wstrb          (axil_wstrb),
    .axil_bvalid         (axil_bvalid),
    .axil_bready         (axil_bready),
    .axil_bresp          (axil_bresp),
    .axil_arvalid        (axil_arvalid),
    .axil_arready        (axil_arready),
    .axil_araddr         (axil_araddr[11:2]),
    .axil_rvalid         (axil_rvalid),
    .axil_rready         (axil_rready),
    .axil_rdata          (axil_rdata),
    .axil_rresp          (axil_rresp),
    .ctl_irq             (ctl_irq),
    .read_busy           (read_busy),
    .write_busy          (write_busy),
    .clear_valid         (clear_valid),
    .clear_counter       (clear_counter),
    .clear_counter_index (clear_counter_index),
    .clear_bank_conflict (clear_bank_conflict),
    .clear_channel_error (clear_channel_error),
    .read_address        (status_read_address),
    .read_data           (status_read_data),
    .irq_status          (irq_status)
  );

endmodule
