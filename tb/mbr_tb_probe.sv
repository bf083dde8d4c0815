// Event strobes taken from inside the bridge for event_timing, whose events are not seen at the pins. Only the
// event's cycle comes from here. What is judged is still the value that a register read returns.
module mbr_tb_probe (
  output logic       present,
  output logic [3:0] crc_error,
  output logic [3:0] frame_error,
  output logic [3:0] overflow,
  output logic [3:0] discard
);

  assign present = 1'b1;

  // the partitions' event outputs
  assign crc_error = {mbr_tb.dut.u_chan3.evt_crc_error, mbr_tb.dut.u_chan2.evt_crc_error,
                      mbr_tb.dut.u_chan1.evt_crc_error, mbr_tb.dut.u_chan0.evt_crc_error};
  assign frame_error = {mbr_tb.dut.u_chan3.evt_frame_error, mbr_tb.dut.u_chan2.evt_frame_error,
                        mbr_tb.dut.u_chan1.evt_frame_error, mbr_tb.dut.u_chan0.evt_frame_error};
  assign overflow = {mbr_tb.dut.u_chan3.evt_overflow, mbr_tb.dut.u_chan2.evt_overflow,
                     mbr_tb.dut.u_chan1.evt_overflow, mbr_tb.dut.u_chan0.evt_overflow};

  // returns dropped by the return stage
  assign discard = mbr_tb.dut.u_return.discard;

endmodule

bind mbr_tb mbr_tb_probe u_probe (
  .present     (probe_present),
  .crc_error   (probe_crc_error),
  .frame_error (probe_frame_error),
  .overflow    (probe_overflow),
  .discard     (probe_discard)
);
