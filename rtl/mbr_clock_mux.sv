module mbr_clock_mux (
  input  logic functional_clk,
  input  logic scan_clk,
  input  logic scan_mode,
  output logic clk_out
);

  logic scan_mode_n;

  // the kit has no multiplexer cell
  INVx1_ASAP7_75t_R u_select_inv (
    .Y (scan_mode_n),
    .A (scan_mode)
  );

  AO22x1_ASAP7_75t_R u_select (
    .Y  (clk_out),
    .A1 (functional_clk),
    .A2 (scan_mode_n),
    .B1 (scan_clk),
    .B2 (scan_mode)
  );

endmodule
