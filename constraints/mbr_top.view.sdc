# Added to the functional constraints, less their drivers and their case analysis, when the
# top's timing views are written: with scan_mode and scan_en free and scan_clk defined, the
# views carry the scan arcs as well. Times in ps.
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 30 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]
