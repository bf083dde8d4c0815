// The return path behind the read pipeline of survivor 92. proof_read_valid shows that the two pipelines agree
// outside the reset and always agree on the tag. Inside the reset the mutant's pipeline can still offer reads,
// so two return paths that start alike are given the same inputs, except that the read valid and status of the
// second are free once an edge has seen the reset. Their outputs then agree in every cycle outside the reset:
// such a read reaches only registers that the reset clears, the status of the first stage, which is loaded again
// before it is used, and entry 0 of channel 0's queue, which is written again before it is read. The read
// alignment words are one input of both, because the mutant's writes into that memory during a reset are
// rewritten before a return reads them (see the Testbench chapter). Data words are eight bits wide and repeated.
module proof_return_reset;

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

  // The synchronizer passes the reset on at its second edge and the logic takes it at the third, whatever state
  // the synchronizer powers up in.
  logic reset_acted = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_acted <= 1'b1;
    end
  end

  // the reset has been seen by an edge and is still held
  logic in_reset = 1'b0;
  logic apart;

  always_ff @(posedge clk) begin
    in_reset <= !rst_n;
  end

  assign apart = in_reset && !rst_n;

  // inputs, free at every rising edge
  (* anyseq *) logic [1:0] free_return_valid;
  (* anyseq *) logic [4:0] free_return_tag;
  (* anyseq *) logic [3:0] free_return_status;
  (* anyseq *) logic [7:0] free_alignment_data;
  (* anyseq *) logic [3:0] free_tx_reset;
  (* anyseq *) logic [3:0] free_ret_ready;

  logic [1:0]   read_valid;
  logic [4:0]   read_tag;
  logic [3:0]   read_status;
  logic         return_valid [2];
  logic [1:0]   return_status [2];
  logic [255:0] alignment_data;
  logic [3:0]   tx_reset;
  logic [3:0]   ret_ready;

  always_ff @(posedge clk) begin
    read_valid <= free_return_valid;
    read_tag <= free_return_tag;
    read_status <= free_return_status;
    alignment_data <= {32{free_alignment_data}};
    tx_reset <= free_tx_reset;
    ret_ready <= free_ret_ready;
  end

  assign return_valid[0] = read_valid[0];
  assign return_status[0] = read_status[1:0];
  assign return_valid[1] = apart ? read_valid[1] : read_valid[0];
  assign return_status[1] = apart || !read_valid[0] ? read_status[3:2] : read_status[1:0];

  // the copies have been given different reads
  logic differed = 1'b0;

  always_ff @(posedge clk) begin
    if (apart && return_valid[1] != return_valid[0]) begin
      differed <= 1'b1;
    end
  end

  // slot counter, as the accept stage runs it
  logic [1:0] slot;
  logic [3:0] slot_select;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot <= 2'd0;
      slot_select <= 4'b0001;
    end else begin
      slot <= slot + 2'd1;
      slot_select <= {slot_select[2:0], slot_select[3]};
    end
  end

  // what an edge inside the reset leaves
  always_comb begin
    assert (slot_select == 4'b0001 << slot);
    if (in_reset) begin
      assert (slot == 2'd0 && slot_select == 4'b0001);
      assert (g_return[0].u_return.discarding == '0 && !g_return[0].u_return.first_valid &&
              g_return[0].u_return.ret_valid == '0 && !g_return[0].u_return.taken_valid &&
              !g_return[0].u_return.taken);
      assert (g_return[0].u_return.g_channel[0].u_queue.head == '0 &&
              g_return[0].u_return.g_channel[0].u_queue.tail == '0);
      assert (g_return[0].u_return.g_channel[1].u_queue.head == '0 &&
              g_return[0].u_return.g_channel[1].u_queue.tail == '0);
      assert (g_return[0].u_return.g_channel[2].u_queue.head == '0 &&
              g_return[0].u_return.g_channel[2].u_queue.tail == '0);
      assert (g_return[0].u_return.g_channel[3].u_queue.head == '0 &&
              g_return[0].u_return.g_channel[3].u_queue.tail == '0);
    end
  end

  logic            alignment_read [2];
  logic [6:0]      alignment_address [2];
  logic [3:0]      ret_valid [2];
  logic [1:0]      ret_status [2];
  logic [4:0]      ret_tag [2];
  logic [255:0]    ret_rdata [2];
  logic [3:0]      free_valid [2];
  logic [3:0][4:0] free_tag [2];
  logic [3:0]      discard [2];

  for (genvar copy = 0; copy < 2; copy++) begin : g_return
    mbr_return u_return (
      .clk               (clk),
      .rst_n             (rst_n),
      .scan_en           (1'b0),
      .slot              (slot),
      .slot_select       (slot_select),
      .return_valid      (return_valid[copy]),
      .return_tag        (read_tag),
      .return_status     (return_status[copy]),
      .alignment_read    (alignment_read[copy]),
      .alignment_address (alignment_address[copy]),
      .alignment_data    (alignment_data),
      .tx_reset          (tx_reset),
      .ret_valid         (ret_valid[copy]),
      .ret_ready         (ret_ready),
      .ret_status        (ret_status[copy]),
      .ret_tag           (ret_tag[copy]),
      .ret_rdata         (ret_rdata[copy]),
      .free_valid        (free_valid[copy]),
      .free_tag          (free_tag[copy]),
      .discard           (discard[copy])
    );
  end

  // outputs, outside the reset, each word where its valid is high
  always_comb begin
    if (reset_acted && !apart) begin
      assert (alignment_read[1] == alignment_read[0]);
      assert (!alignment_read[0] || alignment_address[1] == alignment_address[0]);
      assert (ret_valid[1] == ret_valid[0]);
      assert (ret_valid[0] == '0 || (ret_status[1] == ret_status[0] && ret_tag[1] == ret_tag[0] &&
                                    ret_rdata[1] == ret_rdata[0]));
      assert (free_valid[1] == free_valid[0]);
      for (int channel = 0; channel < 4; channel++) begin
        assert (!free_valid[0][channel] || free_tag[1][channel] == free_tag[0][channel]);
      end
      assert (discard[1] == discard[0]);
    end
    if (started) begin
      cover (apart && return_valid[1] && !return_valid[0]);
      cover (!apart && differed && ret_valid[0] != '0);
    end
  end

  // The two copies start alike, as the mutant and the design do, and their registers stay alike, but for the
  // status of the first stage while it is not valid and for entry 0 of channel 0 while that queue has not been
  // written since the reset. The slot counter starts in one of its own states, because the reset reaches it only
  // at the third edge, and two channels in one slot would mix a free status into a valid offer before then.
  always_comb begin
    if (!started) begin
      assume (slot_select == 4'b0001 << slot);
      assume (g_return[1].u_return.first_status == g_return[0].u_return.first_status);
      assume (g_return[1].u_return.discarding == g_return[0].u_return.discarding);
      assume (g_return[1].u_return.first_valid == g_return[0].u_return.first_valid);
      assume (g_return[1].u_return.first_channel == g_return[0].u_return.first_channel);
      assume (g_return[1].u_return.first_tag == g_return[0].u_return.first_tag);
      assume (g_return[1].u_return.ret_valid == g_return[0].u_return.ret_valid);
      assume (g_return[1].u_return.ret_channel == g_return[0].u_return.ret_channel);
      assume (g_return[1].u_return.ret_tag == g_return[0].u_return.ret_tag);
      assume (g_return[1].u_return.ret_status == g_return[0].u_return.ret_status);
      assume (g_return[1].u_return.ret_rdata == g_return[0].u_return.ret_rdata);
      assume (g_return[1].u_return.taken_valid == g_return[0].u_return.taken_valid);
      assume (g_return[1].u_return.taken == g_return[0].u_return.taken);
      assume (g_return[1].u_return.taken_channel == g_return[0].u_return.taken_channel);
      assume (g_return[1].u_return.taken_tag == g_return[0].u_return.taken_tag);
    end
    if (reset_acted && g_return[0].u_return.first_valid) begin
      assert (g_return[1].u_return.first_status == g_return[0].u_return.first_status);
    end
    assert (g_return[1].u_return.discarding == g_return[0].u_return.discarding);
    assert (g_return[1].u_return.first_valid == g_return[0].u_return.first_valid);
    assert (g_return[1].u_return.first_channel == g_return[0].u_return.first_channel);
    assert (g_return[1].u_return.first_tag == g_return[0].u_return.first_tag);
    assert (g_return[1].u_return.ret_valid == g_return[0].u_return.ret_valid);
    assert (g_return[1].u_return.ret_channel == g_return[0].u_return.ret_channel);
    assert (g_return[1].u_return.ret_tag == g_return[0].u_return.ret_tag);
    assert (g_return[1].u_return.ret_status == g_return[0].u_return.ret_status);
    assert (g_return[1].u_return.ret_rdata == g_return[0].u_return.ret_rdata);
    assert (g_return[1].u_return.taken_valid == g_return[0].u_return.taken_valid);
    assert (g_return[1].u_return.taken == g_return[0].u_return.taken);
    assert (g_return[1].u_return.taken_channel == g_return[0].u_return.taken_channel);
    assert (g_return[1].u_return.taken_tag == g_return[0].u_return.taken_tag);
  end

  for (genvar channel = 0; channel < 4; channel++) begin : g_queue_check
    always_comb begin
      if (!started) begin
        assume (g_return[1].u_return.g_channel[channel].u_queue.head ==
                g_return[0].u_return.g_channel[channel].u_queue.head);
        assume (g_return[1].u_return.g_channel[channel].u_queue.tail ==
                g_return[0].u_return.g_channel[channel].u_queue.tail);
        assume (g_return[1].u_return.g_channel[channel].u_queue.entries ==
                g_return[0].u_return.g_channel[channel].u_queue.entries);
      end
      assert (g_return[1].u_return.g_channel[channel].u_queue.head ==
              g_return[0].u_return.g_channel[channel].u_queue.head);
      assert (g_return[1].u_return.g_channel[channel].u_queue.tail ==
              g_return[0].u_return.g_channel[channel].u_queue.tail);
      for (int index = 0; index < 32; index++) begin
        if (channel == 0 && index == 0) begin
          assert (g_return[1].u_return.g_channel[0].u_queue.entries[0] ==
                  g_return[0].u_return.g_channel[0].u_queue.entries[0] ||
                  (g_return[0].u_return.g_channel[0].u_queue.head == '0 &&
                   g_return[0].u_return.g_channel[0].u_queue.tail == '0));
        end else begin
          assert (g_return[1].u_return.g_channel[channel].u_queue.entries[index] ==
                  g_return[0].u_return.g_channel[channel].u_queue.entries[index]);
        end
      end
    end
  end

endmodule
