Top placement on the partition's placed views
=============================================

``make mbr_top-place`` at commit 1425f1b built the partition's abstract and SS, TT and FF timing views from its placed
database (one corner per session, from its func SDC without driving cells), synthesized the top against them, and took
it through the L-shaped floorplan, macro and pin placement, power grid, scan swap, global placement, scan stitching and
detailed placement with repair in 45 s on four threads.

The die is 210.006 x 250.020 um with the notch from x 126.036 and up to y 112.050, blocked for placement and for routing on
M1 to M9. The partitions stand at a 59.4 um pitch (11 M6 strap pitches) from y 10.8, leaving 10.8 um channels, and the
corridor between the partition column and the notch is 25.272 um wide. WS and RA each stand above the notch as two
columns of two macros facing a 20.765 um pin channel.

.. code-block:: text

   mode   corner clock       setup_worst    setup_tns   hold_worst     hold_tns
   func   ss     core_clk          172.2          0.0         18.1          0.0
   func   ss     ctl_clk           375.5          0.0         42.7          0.0
   func   ss     ctl_clk_out       686.3          0.0        120.2          0.0
   func   ss     tx_clk0           327.8          0.0        112.0          0.0
   func   ff     core_clk          430.0          0.0          1.5          0.0

The top's own logic is 12,115 cells (3,171 registers) and 2,555.5 um2 of standard cells, 11.9% of the core area that the
partitions, SRAMs and notch leave. Placement gave 96 SRAM input nets one HB4xp67 delay cell each, 9.8 um2 or 0.38% of the
top's cell area. Clocks are ideal, so hold and the hold-buffer share must be measured again after the clock tree.

``signoff --early`` on the placed DEF passed lock, placement (taps), sdc, constrained and exceptions in both modes. It
noted that the sixteen partition ``scan_out`` pins have no driver in the views, because the func SDC holds ``scan_mode``
at 0 when they are written, so shift-mode paths through the partitions are not timed at the top yet. The floorplan check
passed on this database (pin sides on the notch edges, SRAM orientation and keep-outs, M7, four chains of 787 or 788
flops).
