set start_db 3_place_global.odb
source flow/mbr_top/setup.tcl

# the top's own four chains, on core_clk like the scan ports, the last ending in the register
# file's ctl_clk flops; chains 4 to 19 pass through the partitions as the RTL wires them
set plan {
  {scan_in[0] scan_out[0] {core_clk}}
  {scan_in[1] scan_out[1] {core_clk}}
  {scan_in[2] scan_out[2] {core_clk}}
  {scan_in[3] scan_out[3] {core_clk ctl_clk}}
}
set chains [scan_stitch $plan scan_mode]
global_connect
report_scan_chains $chains $reports/scan_chains.txt

save_stage 3_scan
write_verilog $build/3_scan.v
