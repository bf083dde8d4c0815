// Prints the times that bound the workload run's steady full-rate window: the core clock edges at which the bench's
// access-rate window opens (cycle == access_from) and closes (cycle == access_until). Bound into a build of the bench
// of its own, never into the sign-off bench; it reads the bench's own variables and changes nothing.
module mbr_power_window;

  always @(posedge mbr_tb.core_clk) begin
    if (mbr_tb.access_from >= 0 && mbr_tb.cycle == mbr_tb.access_from) begin
      $display("WINDOW from_ns %0.3f cycle %0d", $realtime, mbr_tb.cycle);
    end
    if (mbr_tb.access_until >= 0 && mbr_tb.cycle == mbr_tb.access_until) begin
      $display("WINDOW to_ns %0.3f cycle %0d", $realtime, mbr_tb.cycle);
    end
  end

endmodule

bind mbr_tb mbr_power_window u_power_window ();
