// The core clock, which changes at every solver step, and a core reset pin that changes between rising edges and,
// once low, stays low for at least MIN_LOW of them. The pin starts low, so every trace begins with a reset.
module proof_clock #(
  parameter int MIN_LOW = 10
) (
  output logic clk,
  output logic rst_n_pin,
  output logic started
);

  (* anyseq *) logic fall;
  (* anyseq *) logic rise;

  logic [4:0] low_edges = '0;

  initial begin
    rst_n_pin = 1'b0;
    started = 1'b0;
  end

  proof_global_clock u_clock (
    .clk (clk)
  );

  always_ff @(negedge clk) begin
    if (rst_n_pin) begin
      rst_n_pin <= !fall;
    end else begin
      rst_n_pin <= rise && low_edges >= 5'(MIN_LOW);
    end
  end

  // nothing has happened before the first rising edge
  always_comb begin
    if (!started) begin
      assert (!rst_n_pin && low_edges == '0);
    end
  end

  always_ff @(posedge clk) begin
    started <= 1'b1;
    if (rst_n_pin) begin
      low_edges <= '0;
    end else if (low_edges != '1) begin
      low_edges <= low_edges + 5'd1;
    end
  end

endmodule

// an empty frame for the SystemVerilog front end, filled by proof_global_clock.v
module proof_global_clock (
  output logic clk
);
endmodule
