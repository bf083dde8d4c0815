// Survivor 97 of the top's mutants holds taken_valid at 1 in 'taken_valid && taken', the term of u_return.retire.
// The term equals taken alone in every state that a reset leads to, because taken is loaded from
// ret_valid & ret_ready and taken_valid from ret_valid at the same edge, and both are cleared by the reset. The
// return path's inputs are free here, and a reset of any length starts the trace.
module proof_retire;

  logic clk;
  logic rst_n_pin;
  logic started;
  logic rst_n;

  proof_clock #(
    .MIN_LOW (1)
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

  // inputs, free at every rising edge
  (* anyseq *) logic [1:0] free_slot;
  (* anyseq *) logic [3:0] free_slot_select;
  (* anyseq *) logic       free_return_valid;
  (* anyseq *) logic [4:0] free_return_tag;
  (* anyseq *) logic [1:0] free_return_status;
  (* anyseq *) logic [7:0] free_alignment_data;
  (* anyseq *) logic [3:0] free_tx_reset;
  (* anyseq *) logic [3:0] free_ret_ready;

  logic [1:0]   slot;
  logic [3:0]   slot_select;
  logic         return_valid;
  logic [4:0]   return_tag;
  logic [1:0]   return_status;
  logic [255:0] alignment_data;
  logic [3:0]   tx_reset;
  logic [3:0]   ret_ready;

  always_ff @(posedge clk) begin
    slot <= free_slot;
    slot_select <= free_slot_select;
    return_valid <= free_return_valid;
    return_tag <= free_return_tag;
    return_status <= free_return_status;
    alignment_data <= {32{free_alignment_data}};
    tx_reset <= free_tx_reset;
    ret_ready <= free_ret_ready;
  end

  logic            alignment_read;
  logic [6:0]      alignment_address;
  logic [3:0]      ret_valid;
  logic [1:0]      ret_status;
  logic [4:0]      ret_tag;
  logic [255:0]    ret_rdata;
  logic [3:0]      free_valid;
  logic [3:0][4:0] free_tag;
  logic [3:0]      discard;

  mbr_return u_return (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .slot              (slot),
    .slot_select       (slot_select),
    .return_valid      (return_valid),
    .return_tag        (return_tag),
    .return_status     (return_status),
    .alignment_read    (alignment_read),
    .alignment_address (alignment_address),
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

  // judged from the edge where the reset has acted
  always_comb begin
    if (reset_acted) begin
      assert (!u_return.taken || u_return.taken_valid);
      for (int channel = 0; channel < 4; channel++) begin
        assert (u_return.retire[channel] == (u_return.taken && u_return.taken_channel == 2'(channel)));
      end
      cover (u_return.retire != '0);
    end
  end

endmodule
