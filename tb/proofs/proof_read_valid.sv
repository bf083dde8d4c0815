// Survivor 92 of the top's mutants holds rst_n at 1 as the condition of 'read_valid <= '0;' in
// u_array_pipe, so that the read pipeline is never cleared. mbr_array_pipe_mutant is that mutant, made from the
// RTL by the makefile. Both pipelines run from one issue stage, whose entry_read a reset clears at its first edge,
// so the mutant's pipeline empties itself within ten cycles. With the core reset pin held low for the
// specification's 10 cycles, and released through the reset synchronizer, the two pipelines hold the same reads
// and give the same outputs in every cycle outside the reset. proof_return_reset covers the return path behind
// them. Data words are eight bits wide and repeated.
module proof_read_valid;

  logic clk;
  logic rst_n_pin;
  logic started;
  logic rst_n;

  proof_clock #(
    .MIN_LOW (10)
  ) u_clock (
    .clk       (clk),
    .rst_n_pin (rst_n_pin),
    .started   (started)
  );

  mbr_reset_sync u_reset (
    .clk       (clk),
    .rst_n_in  (rst_n_pin),
    .scan_mode (1'b0),
    .rst_n_out (rst_n)
  );

  // inputs, free at every rising edge
  (* anyseq *) logic        free_accept_valid;
  (* anyseq *) logic [1:0]  free_accept_channel;
  (* anyseq *) logic        free_accept_write;
  (* anyseq *) logic [4:0]  free_accept_tag;
  (* anyseq *) logic [3:0]  free_accept_bank;
  (* anyseq *) logic [23:0] free_accept_addr;
  (* anyseq *) logic [3:0]  free_read_busy;
  (* anyseq *) logic [3:0]  free_write_busy;
  (* anyseq *) logic [7:0]  free_staging_data;
  (* anyseq *) logic        free_arr_rvalid;
  (* anyseq *) logic [7:0]  free_arr_rdata;
  (* anyseq *) logic [3:0]  free_free_valid;
  (* anyseq *) logic [19:0] free_free_tag;

  logic         accept_valid;
  logic [1:0]   accept_channel;
  logic         accept_write;
  logic [4:0]   accept_tag;
  logic [3:0]   accept_bank;
  logic [23:0]  accept_addr;
  logic [3:0]   read_busy;
  logic [3:0]   write_busy;
  logic [255:0] staging_data;
  logic         arr_rvalid;
  logic [255:0] arr_rdata;
  logic [3:0]      free_valid;
  logic [3:0][4:0] free_tag;

  always_ff @(posedge clk) begin
    accept_valid <= free_accept_valid;
    accept_channel <= free_accept_channel;
    accept_write <= free_accept_write;
    accept_tag <= free_accept_tag;
    accept_bank <= free_accept_bank;
    accept_addr <= free_accept_addr;
    read_busy <= free_read_busy;
    write_busy <= free_write_busy;
    staging_data <= {32{free_staging_data}};
    arr_rvalid <= free_arr_rvalid;
    arr_rdata <= {32{free_arr_rdata}};
    free_valid <= free_free_valid;
    free_tag <= free_free_tag;
  end

  // one issue stage, with the return path's freed tags free
  logic            arr_cmd_valid;
  logic            arr_cmd_write;
  logic [3:0]      arr_cmd_bank;
  logic [23:0]     arr_cmd_addr;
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
    .clk                   (clk),
    .rst_n                 (rst_n),
    .accept_valid          (accept_valid),
    .accept_channel        (accept_channel),
    .accept_channel_select (4'b0001 << accept_channel),
    .accept_write          (accept_write),
    .accept_tag            (accept_tag),
    .accept_tag_select     (32'd1 << accept_tag),
    .accept_bank           (accept_bank),
    .accept_bank_select    (16'd1 << accept_bank),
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

  // copy 0 as designed, copy 1 the mutant
  logic            staging_read [2];
  logic [6:0]      staging_address [2];
  logic            arr_wvalid [2];
  logic [255:0]    arr_wdata [2];
  logic            alignment_write [2];
  logic [6:0]      alignment_write_address [2];
  logic [255:0]    alignment_write_data [2];
  logic            return_valid [2];
  logic [4:0]      return_tag [2];
  logic [1:0]      return_status [2];

  mbr_array_pipe u_pipe (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .arr_cmd_valid     (arr_cmd_valid),
    .arr_cmd_write     (arr_cmd_write),
    .entry_read        (entry_read),
    .entry_conflict    (entry_conflict),
    .entry_channel     (entry_channel),
    .entry_tag         (entry_tag),
    .staging_read      (staging_read[0]),
    .staging_address   (staging_address[0]),
    .staging_data      (staging_data),
    .arr_wvalid        (arr_wvalid[0]),
    .arr_wdata         (arr_wdata[0]),
    .arr_rvalid        (arr_rvalid),
    .arr_rdata         (arr_rdata),
    .alignment_write   (alignment_write[0]),
    .alignment_address (alignment_write_address[0]),
    .alignment_data    (alignment_write_data[0]),
    .return_valid      (return_valid[0]),
    .return_tag        (return_tag[0]),
    .return_status     (return_status[0])
  );

  mbr_array_pipe_mutant u_mutant (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .arr_cmd_valid     (arr_cmd_valid),
    .arr_cmd_write     (arr_cmd_write),
    .entry_read        (entry_read),
    .entry_conflict    (entry_conflict),
    .entry_channel     (entry_channel),
    .entry_tag         (entry_tag),
    .staging_read      (staging_read[1]),
    .staging_address   (staging_address[1]),
    .staging_data      (staging_data),
    .arr_wvalid        (arr_wvalid[1]),
    .arr_wdata         (arr_wdata[1]),
    .arr_rvalid        (arr_rvalid),
    .arr_rdata         (arr_rdata),
    .alignment_write   (alignment_write[1]),
    .alignment_address (alignment_write_address[1]),
    .alignment_data    (alignment_write_data[1]),
    .return_valid      (return_valid[1]),
    .return_tag        (return_tag[1]),
    .return_status     (return_status[1])
  );

  // The write data outputs agree in every cycle once the first reset has reached the write data pipe, which
  // takes it five cycles late, and the channel and tag pipelines once it has flushed them. Outside the reset, so
  // do the read pipelines themselves and every other output, each word where its valid is high. The reset reaches
  // the logic through the synchronizer two edges after the pin, so its edges are counted at the synchronizer's
  // output, and the cycles in which the pin has fallen but the logic has not yet taken the reset count as outside.
  logic       settled = 1'b0;
  logic       flushed = 1'b0;
  logic       in_reset = 1'b1;
  logic [4:0] reset_edges = '0;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      reset_edges <= '0;
    end else if (reset_edges != '1) begin
      reset_edges <= reset_edges + 5'd1;
    end
    if (reset_edges >= 5'd6) begin
      settled <= 1'b1;
    end
    if (reset_edges >= 5'd10) begin
      flushed <= 1'b1;
    end
    in_reset <= !rst_n;
  end

  always_comb begin
    if (flushed) begin
      assert (u_mutant.channel == u_pipe.channel);
      assert (u_mutant.tag == u_pipe.tag);
      assert (u_mutant.read_conflict == u_pipe.read_conflict);
      assert (return_tag[1] == return_tag[0]);
    end
    if (settled) begin
      assert (arr_wvalid[1] == arr_wvalid[0]);
      assert (arr_wdata[1] == arr_wdata[0]);
      assert (staging_read[1] == staging_read[0]);
      assert (!staging_read[0] || staging_address[1] == staging_address[0]);
      if (rst_n || !in_reset) begin
        assert (u_mutant.read_valid == u_pipe.read_valid);
        assert (alignment_write[1] == alignment_write[0]);
        assert (!alignment_write[0] || alignment_write_address[1] == alignment_write_address[0]);
        assert (!alignment_write[0] || alignment_write_data[1] == alignment_write_data[0]);
        assert (return_valid[1] == return_valid[0]);
        assert (!return_valid[0] || (return_tag[1] == return_tag[0] && return_status[1] == return_status[0]));
      end
      cover (!rst_n && u_mutant.read_valid[12]);
      cover (rst_n && return_valid[0] && u_clock.low_edges == '0);
    end
  end

endmodule
