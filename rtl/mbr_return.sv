module mbr_return (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic [1:0]            slot,
  input  logic [3:0]            slot_select,

  // reads in their return slot
  input  logic                  return_valid,
  input  logic [4:0]            return_tag,
  input  logic [1:0]            return_status,

  // read alignment read port
  output logic                  alignment_read,
  output logic [6:0]            alignment_address,
  input  logic [255:0]          alignment_data,

  // transmit resets seen in core_clk, active high
  input  logic [3:0]            tx_reset,

  // partitions
  output logic [3:0]            ret_valid,
  input  logic [3:0]            ret_ready,
  output logic [1:0]            ret_status,
  output logic [4:0]            ret_tag,
  output logic [255:0]          ret_rdata,

  // tags freed and returns discarded
  output logic [3:0]            free_valid,
  output logic [3:0][4:0]       free_tag,
  output logic [3:0]            discard
);

  import mbr_pkg::*;

  // return in its first cycle after the slot, while the read alignment word is read
  logic       offer_valid;
  logic [4:0] offer_tag;
  logic [1:0] offer_status;
  logic       first_valid;
  logic [1:0] first_channel;
  logic [4:0] first_tag;
  logic [1:0] first_status;

  // return register on the bus
  logic [1:0] ret_channel;

  // return whose take is known
  logic       taken_valid;
  logic       taken;
  logic [1:0] taken_channel;
  logic [4:0] taken_tag;

  // per-channel queues and discard
  logic [3:0]      in_slot;
  logic [3:0]      discarding;
  logic [3:0]      returning;
  logic [3:0]      push;
  logic [3:0]      pop;
  logic [3:0]      retire;
  logic [3:0]      discard_new;
  logic [3:0]      discard_head;
  logic [3:0]      offer;
  logic [3:0]      empty;
  logic [3:0][4:0] head_tag;
  logic [3:0][1:0] head_status;

  for (genvar channel = 0; channel < 4; channel++) begin : g_channel
    assign in_slot[channel] = slot_select[channel];

    // From the tx reset until ret_ready is seen high after its release with the queue empty, every return of the
    // channel is dropped, so that no return queued before the reset outlives it.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        discarding[channel] <= 1'b0;
      end else begin
        discarding[channel] <= tx_reset[channel] || (discarding[channel] && (!ret_ready[channel] || !empty[channel]));
      end
    end

    assign returning[channel] = (first_valid && first_channel == 2'(channel)) || ret_valid[channel] ||
                                (taken_valid && taken_channel == 2'(channel));

    assign retire[channel] = taken_valid && taken && taken_channel == 2'(channel);
    assign push[channel] = in_slot[channel] && return_valid && !discarding[channel];
    assign offer[channel] = in_slot[channel] && !discarding[channel] && (return_valid || !empty[channel]);

    // One return is discarded per cycle, so the head waits while a new return is dropped in the slot. The head
    // also waits while it is out on the bus, where the partition may still take it.
    assign discard_new[channel] = in_slot[channel] && return_valid && discarding[channel];
    assign discard_head[channel] = discarding[channel] && !empty[channel] && !returning[channel] &&
                                   !discard_new[channel];

    assign pop[channel] = retire[channel] || discard_head[channel];
    assign discard[channel] = discard_new[channel] || discard_head[channel];
    assign free_valid[channel] = retire[channel] || discard[channel];

    always_comb begin
      if (discard_new[channel]) begin
        free_tag[channel] = return_tag;
      end else if (discard_head[channel]) begin
        free_tag[channel] = head_tag[channel];
      end else begin
        free_tag[channel] = taken_tag;
      end
    end

    mbr_return_queue u_queue (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .push        (push[channel]),
      .push_tag    (return_tag),
      .push_status (return_status),
      .pop         (pop[channel]),
      .empty       (empty[channel]),
      .head_tag    (head_tag[channel]),
      .head_status (head_status[channel])
    );
  end

  // The oldest waiting return goes out in the slot. An empty queue passes the new return straight through,
  // which is also its head once pushed.
  assign offer_valid = |offer;

  always_comb begin
    offer_tag = '0;
    offer_status = '0;
    for (int channel = 0; channel < 4; channel++) begin
      if (in_slot[channel]) begin
        offer_tag = offer_tag | (empty[channel] ? return_tag : head_tag[channel]);
        offer_status = offer_status | (empty[channel] ? return_status : head_status[channel]);
      end
    end
  end

  assign alignment_read = offer_valid;
  assign alignment_address = {slot, offer_tag};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_valid <= 1'b0;
    end else begin
      first_valid <= offer_valid;
    end
  end

  always_ff @(posedge clk) begin
    first_channel <= slot;
    first_tag <= offer_tag;
    first_status <= offer_status;
  end

  // return register, data zero unless the status is OK
  logic return_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ret_valid <= '0;
    end else begin
      ret_valid <= {3'b000, first_valid} << first_channel;
    end
  end

  mbr_clock_gate u_return_gate (
    .clk         (clk),
    .enable      (first_valid),
    .test_enable (scan_en),
    .gated_clk   (return_clk)
  );

  always_ff @(posedge return_clk) begin
    ret_channel <= first_channel;
    ret_tag <= first_tag;
    ret_status <= first_status;
    if (first_status == STATUS_OK) begin
      ret_rdata <= alignment_data;
    end else begin
      ret_rdata <= '0;
    end
  end

  // take, pairing ret_valid with ret_ready of the same cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken_valid <= 1'b0;
      taken <= 1'b0;
    end else begin
      taken_valid <= |ret_valid;
      taken <= |(ret_valid & ret_ready);
    end
  end

  always_ff @(posedge clk) begin
    taken_channel <= ret_channel;
    taken_tag <= ret_tag;
  end

endmodule
