module mbr_return_queue (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,

  input  logic       push,
  input  logic [4:0] push_tag,
  input  logic [1:0] push_status,
  input  logic       pop,

  output logic       empty,
  output logic [4:0] head_tag,
  output logic [1:0] head_status
);

  // Every waiting return holds its own tag, so 32 entries never overflow.
  logic [31:0][6:0] entries;
  logic [5:0]       head;
  logic [5:0]       tail;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
    end else begin
      if (push) begin
        tail <= tail + 6'd1;
      end
      if (pop) begin
        head <= head + 6'd1;
      end
    end
  end

  // the entries take a clock only in the cycles of a push
  logic entry_clk;

  mbr_clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (push),
    .test_enable (scan_en),
    .gated_clk   (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    for (int index = 0; index < 32; index++) begin
      if (push && tail[4:0] == 5'(index)) begin
        entries[index] <= {push_tag, push_status};
      end
    end
  end

  assign empty = head == tail;
  assign {head_tag, head_status} = entries[head[4:0]];

endmodule
