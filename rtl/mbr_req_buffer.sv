module mbr_req_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // assembler
  input  logic         push,
  input  logic         push_write,
  input  logic [4:0]   push_tag,
  input  logic [3:0]   push_bank,
  input  logic [23:0]  push_addr,
  input  logic [255:0] push_wdata,
  output logic         full,

  // top
  output logic         req_valid,
  input  logic         req_ready,
  output logic         req_write,
  output logic [4:0]   req_tag,
  output logic [3:0]   req_bank,
  output logic [23:0]  req_addr,
  output logic [255:0] req_wdata
);

  // the head entry drives req_* directly, the spare entry sits behind it
  logic         ready_seen;
  logic         valid_shown;
  logic         pop;
  logic         spare_valid;
  logic [289:0] spare_word;
  logic [289:0] push_word;
  logic         head_from_spare;
  logic         head_from_push;
  logic         spare_load;

  assign push_word = {push_write, push_tag, push_bank, push_addr, push_wdata};

  // a take pairs req_ready with the req_valid of the same cycle, both seen one cycle late
  assign pop = ready_seen && valid_shown;

  assign head_from_spare = pop && spare_valid;
  assign head_from_push = push && (!req_valid || (pop && !spare_valid));
  assign spare_load = push && !head_from_push;
  assign full = req_valid && spare_valid && !pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_seen <= 1'b0;
      valid_shown <= 1'b0;
      req_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      ready_seen <= req_ready;
      valid_shown <= req_valid;
      req_valid <= head_from_spare || head_from_push || (req_valid && !pop);
      spare_valid <= spare_load || (spare_valid && !pop);
    end
  end

  // entries
  logic head_clk;
  logic spare_clk;

  mbr_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_from_spare || head_from_push),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  mbr_clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (spare_load),
    .test_enable (scan_en),
    .gated_clk   (spare_clk)
  );

  always_ff @(posedge head_clk) begin
    if (head_from_spare) begin
      {req_write, req_tag, req_bank, req_addr, req_wdata} <= spare_word;
    end else begin
      {req_write, req_tag, req_bank, req_addr, req_wdata} <= push_word;
    end
  end

  always_ff @(posedge spare_clk) begin
    spare_word <= push_word;
  end

endmodule
