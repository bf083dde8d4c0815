Repair buffers at the top by net class
======================================

The placed top of run 026 held 6,766 buffers and delay cells among 19,368 cells, and the routed top 12,115 among
24,721. The route stage's slew repair alone inserted 2,901 buffers in 2,838 nets, and the flow read setup +36.8 ps at SS
after routing, sign-off +24.2 ps. ``make repair-classes`` lists every buffer and delay cell with the class of the net
that it drives, traced back through buffers to the net's own driver (``scripts/repair_buffers.tcl``).

Causes
------

Two causes account for nearly all of them.

- The timing-driven global placement keeps the buffers of its own repair once overflow is low (its log: "repair_design
  delta area: 461.224 um^2 (+23.73%)", then iterations with "virtual: false"). That repair runs before the port
  buffers, the scan stitch and the project's repair options: 4,939 buffers stood in the stitched netlist before the
  placement stage began, 1,365 of them on the return broadcast and 968 on the buses up the west arm. This run had the
  placer weight nets by slack alone (``-keep_resize_below_overflow 0``). Most of that repair came from the second
  cause, and the placer keeps it again in the layout kept (see the end of this record).
- The layout tool's repair also sharpens the edges of nets that run into or over hardened blocks and cuts long wires,
  as cures against crosstalk. At global route it reported "Found 2323 net(s) into or over blocks that need sharper
  edges" and "Found 1533 long wires", which is where the route stage's 2,901 buffers went: 1,130 on the return
  broadcast, 671 on the west-arm buses, 580 in core logic and 310 in the PHY strip. No limit of the specification
  asks for these cures, and sign-off does not time crosstalk. They are turned off at the top by a hook of the layout
  tool (``tools/hooks.tcl``). Slew, capacitance and fanout are still repaired at every stage, and sign-off's electrical
  check passes.

With both changes the route stage's slew repair inserted 5 buffers in 4 nets. The buses up the west arm need 58 buffers
and the return broadcast 130, so no layer rule was added for the 256-bit buses: the router already takes M5 to M7 for
the long legs. The scan-mode chain of placement stays as it was, and scan_en is buffered at placement.

Figures
-------

Buffers and delay cells (``make repair-classes``) before (run 026 flow) and after (this run, same partition views):

.. code-block:: text

   class              placed   after tree   routed      placed   after tree   routed (ECO)
                      ---------- run 026 flow ------    ------------- this run ----------
   PHY strip            1094         1090     1400        1050         1050     1203
   west-arm buses        887          867     1538          49           50       58
   return broadcast     1551         1577     2707         128          128      130
   SRAM groups           668         1427     1601          33          387      489
   array port             313          823     1226         313          827      848
   scan and test        1061         1197     1609         215          468      508
   clock-gate enables      0            2        5           0            0        0
   core logic           1188         1320     1900         393          723     1161
   clock                   4          126      129           4          137      139
   all                  6766         8429    12115        2185         3770     4536
   area (um2)          631.3        757.7    985.6       184.8        325.2    382.9

The array-port class (``arr_rvalid`` and ``arr_rdata``, 257 inputs) is almost all delay cells (827 of 848): the
constraints give those inputs a minimum delay of 0 ns after the clock's mean arrival, and the registers behind them need
that much hold. The SRAM groups' 446 delay cells hold their inputs for the macros' 50 ps.

Setup at SS as the flow reads it (worst over all clocks, core_clk in brackets where it differs):

.. code-block:: text

   stage                    run 026 flow        this run
   placement (ideal)        -80.4 (rx_clk0)     -79.5 (rx_clk1; core_clk +140.0)
   clock trees              +62.5               +12.3
   global route             +48.5               +7.5
   routed, extracted        +24.1               +74.7 (core_clk +87.1)
   sign-off                 +24.2 (run 026)     +75.4 (this run)

The placement figure is on ideal clocks, against port budgets that count from a tree not yet built. After the clock
trees the worst path is the return queues' head pointer into the read-alignment SRAMs' address pins, at +12.3 ps on
placement estimates and +7.5 ps on global routes, and at +87 ps once extracted: the estimates are pessimistic there.
The routed top has 17,732 cells (24,721 in run 026), 2,399 um2 of cells (2,998), and draws 76.5 mW (95.6) at the
workload.

Sign-off
--------

``signoff run signoff/mbr_top.toml -j 6`` on this layout passed 28 checks, among them slack (setup +75.4 ps, hold
+12.6 ps), electrical, clocks, ir (1.497%), drc and lvs. It failed ``levels``, because the partition's run of the same
hour (run 027) was still running and had not yet judged the partition's new GDS, and ``record``, because the figures
moved (setup, cell area and power). Both are settled by the sequential run from an empty build folder (run 032).

Worst paths
-----------

``make worst-paths`` reads the 20 worst setup paths of each path group at SS, at the top on the partition's view and
across the hierarchy. Every group is limited either by a port budget or, for core_clk, by logic depth:

.. code-block:: text

   top, func at SS
   group          paths  worst ps  20th ps  limits (paths, stages, cell ps, wire ps)
   tx_clk1           20      75.1     80.8  output port budget 20 (2, 84, 3)
   core_clk          20      93.5    131.1  logic depth 20 (15, 692, 6)
   rx_clk0           20     144.3    160.7  input port budget 20 (1, 49, 5)
   ctl_clk           20     269.6    308.8  input port budget 19 (7, 462, 3); logic depth 1
   flat, func at SS
   tx_clk1           20      76.9     89.1  output port budget 20 (4, 176, 7)
   core_clk          20      93.5    131.1  logic depth 20 (15, 692, 6)
   rx_clk0           20     152.0    167.4  input port budget 20 (9, 677, 6)
   ctl_clk           20     269.6    308.8  input port budget 19 (7, 462, 3); logic depth 1

The tx_data outputs (+75 to +93 ps) spend the 350 ps output budget on the partition's transmit register, its output
buffer and the top's port buffer. The worst core_clk path runs from the core reset synchronizer through 15 cells to
the register of ``ctl_high`` in the control clock divider. The issue stage's read tags (+45.0 ps in run 026) and the
register file's read address (+31.5 ps) are no longer among the worst. Wire delay is a few ps on every one of these
paths, so none has a placement or routing cause left to fix.

Project checks on this layout, and the layout kept
--------------------------------------------------

``make signoff`` from an empty build folder on this flow (commit a775520, 38.8 minutes) gave SIGNOFF PASS at both
levels, but three project checks failed at the top: ``clock_insertion.ctl_clk`` 430.9 ps at SS (bar 420),
``clock_sram_skew`` 88.0 ps at SS (bar 80) and ``hold_share.mbr_top.final`` 8.30% (bar 8%). The tree had changed with the
placement. Variants from the same floorplan, each judged by the same checks on sign-off's extraction:

.. code-block:: text

   variant                                   setup (flow)  ctl_clk SS  SRAM skew SS  hold share  buffers routed
   placer keeps no repair, cures on               +18.3       374.0         76.8        7.11%        11,953
   placer keeps no repair, cures off (above)      +74.7       430.9         88.0        8.30%         4,536
   placer keeps its repair, cures off             +63.1       364.1         86.6        7.54%
   and SRAM clock buffers BUFx12                  +87.4       363.3         88.0        7.40%
   and SRAM clock buffers BUFx16f                 +81.5       362.8         85.5        6.92%
   placer keeps its repair, cures off, ECO
   delays early SRAM clocks (kept)                +83.9       364.1         58.8        8.13%
   the same with BUFx16f SRAM clock buffers       +84 (*)     362.8         40.9        8.05%

   (*) not read separately; the ECO stage reported no setup miss

With the noise cures off, the placer's kept repair is 80 um2 (+4.1% of area) instead of 461 um2 (+23.7%), and keeping
it brings the divider of ``ctl_clk`` and the tree back within their bars, so the placer keeps it again. The SRAM clock
skew comes from the SRAMs whose clock buffer hangs from a leaf high in the core tree: routed, they arrive up to 62 ps
ahead of the top's registers, while placement estimates put them level, so the ECO stage now delays, on extracted
wires, each SRAM clock buffer that is more than 30 ps early. That moves hold work onto the SRAMs' inputs, which need
50 ps of hold against their own clock. In that development run the hold share read 8.13%, over its bar: the delay
cells were about the same in area as in run 026 (197.0 um2 against 183.6 um2), but the cell area that the share is
taken of fell by a fifth with the noise-cure buffers. The run from an empty build folder on the committed flow (run
032), whose layout differs a little from the development run's, read 7.88%, within the bar by 0.12 points, and
every other project check passed. The margin on the hold share is small, and it is listed among the weak points in the
README.

Not done: the repair classes were not measured on the partition, whose flow keeps the placer's repair and its noise
cures (setup +157 ps at sign-off).
