module mbr_ctl_clock (
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic scan_clk,
  input  logic scan_mode,
  output logic ctl_clk,
  output logic ctl_clk_out,
  output logic ctl_high
);

  logic reset_seen;
  logic divider;
  logic divided_clk;

  // first cycle of a core reset
  always_ff @(posedge core_clk) begin
    reset_seen <= !core_rst_n;
  end

  // cleared in the first cycle of a core reset only, so that ctl_clk runs on through the reset and the register
  // file can take its own reset at the same time
  always_ff @(posedge core_clk) begin
    if (!core_rst_n && !reset_seen) begin
      divider <= 1'b0;
    end else begin
      divider <= !divider;
    end
  end

  // Copy of the divider for core logic, high in the first core cycle of each ctl_clk cycle. It is loaded from the
  // divider itself, so the two agree even when reset_seen powers up set and the first clear is skipped.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n && !reset_seen) begin
      ctl_high <= 1'b0;
    end else begin
      ctl_high <= !divider;
    end
  end

  // ctl_clk root, where the generated clock is defined
  BUFx4_ASAP7_75t_R u_ctl_root (
    .Y (divided_clk),
    .A (divider)
  );

  mbr_clock_mux u_ctl_mux (
    .functional_clk (divided_clk),
    .scan_clk       (scan_clk),
    .scan_mode      (scan_mode),
    .clk_out        (ctl_clk)
  );

  // forwarded clock
  BUFx4_ASAP7_75t_R u_ctl_out (
    .Y (ctl_clk_out),
    .A (ctl_clk)
  );

endmodule
