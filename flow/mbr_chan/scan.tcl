set start_db 3_place_global.odb
source flow/mbr_chan/setup.tcl

# four chains, each starting on core_clk like the scan ports, two ending in the receive flops
# and two in the transmit flops
set plan {
  {scan_in[0] scan_out[0] {core_clk rx_clk}}
  {scan_in[1] scan_out[1] {core_clk rx_clk}}
  {scan_in[2] scan_out[2] {core_clk tx_clk}}
  {scan_in[3] scan_out[3] {core_clk tx_clk}}
}
set chains [scan_stitch $plan scan_mode]
global_connect
report_scan_chains $chains $reports/scan_chains.txt

save_stage 3_scan 3_scan.def
write_verilog $build/3_scan.v
