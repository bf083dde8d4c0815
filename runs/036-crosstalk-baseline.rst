Crosstalk on the release 1.0 layouts
====================================

Sign-off times setup and hold on extracted parasitics with coupling capacitance grounded, so nothing in release 1.0
says what switching neighbours do to its long buses. ``make check-xtalk`` (``scripts/xtalk_timing.tcl``) reads each
level's sign-off netlist and parasitics, one corner per session, and times them twice: on the plain tables, as sign-off
does, and with the layout tool's coupling terms switched on by its hook (``tools/README.rst``). Only the coupling terms
differ between the two readings. The late edges of a net then come later by its share of coupled wire and by the
neighbours whose timing windows meet it, and early edges come sooner. The figures are the layout tool's estimate, not
a sign-off result. The check covers the partition alone, the top on the partition's timing views (as sign-off times
it), and the top read flat with its four partitions. Setup is judged at SS and hold at SS, TT and FF, in both modes.
It also lists the nets whose stage delay changes most over the 20 worst paths of each clock.

This run is the check on the layouts and sign-off parasitics of release 1.0 (run 034, commit 2cc3f8e).

Figures
-------

Worst slack in ps, plain and with coupling, over all clocks (functional mode; shift mode was never worse than these):

.. code-block:: text

   level                 check        plain   coupled
   partition             setup SS     156.5      55.3
                         hold SS       45.3      13.2
                         hold FF       13.4      -3.1
   top on partition      setup SS      96.6    -101.3
   views                 hold SS       23.5      20.9
                         hold FF       12.0      -0.2
   flat                  setup SS      96.6    -190.1
                         hold SS       23.5      -5.4
                         hold TT       23.5       2.4
                         hold FF       11.6     -14.5

Five of the twelve verdicts fail. At SS, 173 core_clk endpoints and about 390 tx_data outputs miss setup in the flat
reading. ``runs/excerpts/036-xtalk_timing.txt`` has the verdicts, the flat tables at SS and FF and the nets that lose
most.

Causes
------

- The return broadcast. Each bit of ``ret_rdata`` leaves its register through an inverter (INVx2) and a chain of
  repair buffers that drive the long legs to all four partitions on M5 to M7, side by side with the other 255 bits,
  which switch in the same window. Each stage loses 90 to 100 ps with coupling (``_13901_``, ``rebuffer396``,
  ``rebuffer377``). The worst flat path, from ``u_return.ret_rdata[95]`` to ``u_chan0/u_framer.word_low[95]``, goes
  from +184 ps plain to -190 ps. The nets have slow edges (slews of 90 to 150 ps at SS) because nothing in the flow
  times coupling, and the noise cures are off at the top.
- The transmit outputs. The top's hold repair left a delay cell (HB1xp67) driving several of the ``tx_data`` ports.
  Its slow edge into the port load costs 147 ps with coupling against 92 ps plain. Inside the partition, the inverters
  ahead of the ``tx_data`` output buffers lose 30 to 35 ps each.
- Hold at FF. The early edges into the write store's SRAM data and address pins (``u_accept.accept_wdata`` and
  ``accept_tag`` to ``u_ws``) come 10 to 15 ps sooner, so 107 of these endpoints miss by up to 14.5 ps. Inside the
  partition, 2 endpoints of the receive FIFO miss by up to 3.1 ps.

The fixes are in the records that follow: the layout tool's repairs time with its coupling terms at every stage of
both levels, so that the cures that go by timing windows treat these nets.
