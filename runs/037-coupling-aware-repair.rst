Coupling-aware repair, hold where it misses, and the SRAMs' clocks
=================================================================

Run 036 found five of the twelve crosstalk verdicts failing on the release 1.0 layouts: the return broadcast and the
``tx_data`` outputs lost up to 190 ps of setup with the layout tool's coupling terms, and the write store's SRAM inputs
up to 14.5 ps of hold at FF. Nothing in the flow timed coupling, so the repairs never saw these nets. The top's hold
share was 7.88%. This record covers the flow changes of commits 70c52d0 (hooks) and 05e12be (flow) and the two
development builds that decided them, E and F, each both levels from synthesis to GDS, then
``signoff run --only slack,electrical`` at both levels and ``make check-xtalk check-cells check-clocks check-flat`` on
those sign-off outputs. Build F is the flow of commit 05e12be; the release build of that commit is run 038.

What changed
------------

- **Repairs time with coupling.** The placement, clock tree, route and ECO stages of both levels switch on the layout
  tool's coupling terms (the ``coupling_terms`` hook of ``tools/hooks.tcl``), so setup and hold repair see the same
  estimate of crosstalk that ``make check-xtalk`` reads. The tool keeps the setting in its database, so each stage
  switches it off before it writes one (``save_stage``): the views, the extraction and sign-off read plain databases.
- **Hold repair pads only the ends that miss.** By default the layout tool's hold repair also pads ends that meet the
  margin, to keep slack in hand; the hooks now give every hold repair the option that stops this
  (``tools/README.rst``). The top's hold repair on global routes is gone: on extracted wires it was about a thousand
  delay cells that were not needed.
- **Delay cells that extraction no longer needs are taken out** (``recover_hold_cells`` in ``flow/common/hold.tcl``): at
  the top's ECO stage, a delay cell goes where the worst hold path through it keeps 17 ps without it in every mode and
  corner, judged one cell at a time on the timing as it stands.
- **Margin for what the flat reading adds.** The top's ECO hold repair aims at 15 ps, and 20 ps at the SRAMs' clock
  pins (5 ps more hold uncertainty on those pins while it runs). See "Build E" for why.
- **The SRAMs' clocks against the registers.** Four to six of the eight SRAMs read 23 to 38 ps after the registers'
  mean arrival once routed, which costs hold at their inputs and setup on their read data. The ECO stage now gives a
  late SRAM a stronger clock buffer, one size at a time, until it is within 10 ps (the old rule only delayed early
  ones). An SRAM still more than 15 ps late may move one tree level up where that leaves it no more than 30 ps early.
- **Transmit outputs with margin in the partition.** ``tx_valid``, ``tx_sof`` and ``tx_data`` keep 130 ps more than
  their 350 ps budget during the partition's layout (480 ps), for the top's clock root and port buffers (about 90 ps)
  and for crosstalk on the lanes beside the return broadcast. Sign-off and the views keep the budget.
- **Top ECO setup** keeps 15 ps in hand.

The blanket noise cures stay off at the top; see "Noise cures at the top".

Figures
-------

Worst slack in ps over all clocks and both modes, plain and with coupling (``make check-xtalk``), with the release 1.0
baseline of run 036:

.. code-block:: text

                             run 036          build E          build F
   level       check       plain coupled    plain coupled    plain coupled
   partition   setup SS    156.5   55.3     118.5   41.8     118.5   41.8
               hold SS      45.3   13.2      35.4   19.7      35.4   19.7
               hold FF      13.4   -3.1      10.7    3.3      10.7    3.3
   top (views) setup SS     96.6 -101.3     108.1   74.9     103.1   69.0
               hold SS      23.5   20.9      33.0   21.8      36.2   34.8
               hold FF      12.0   -0.2      11.2    6.8      15.4   14.1
   flat        setup SS     96.6 -190.1     108.1   34.4     103.1   32.8
               hold SS      23.5   -5.4      33.0    9.7      35.4   13.0
               hold TT      23.5    2.4      22.7    6.7      22.7    9.1
               hold FF      11.6  -14.5      10.7   -7.2      10.7    1.8

.. code-block:: text

                                      run 034/036   build E   build F
   sign-off slack, partition setup       157.0       119.0     119.0
   sign-off slack, partition hold         11.6        10.7      10.7
   sign-off slack, top setup              62.7       108.1     103.3
   sign-off slack, top hold               12.0        11.3      14.0
   hold buffers, partition (um2, %)   112.2  3.82   106.9 3.62  106.9 3.62
   hold buffers, top (um2, %)         189.7  7.88   142.4 5.97  150.2 6.27
   SRAM clock pins with the registers     58.8        66.4      50.1   (ps at SS, bar 80)

The partition's plain setup slack fell from 157 to 119 ps: its repairs now spend slack on coupling, and its transmit
outputs carry the extra 130 ps during layout. Its hold share fell from 3.82 to 3.62%. The top's plain setup slack rose
from 62.7 to 103 ps, because the return broadcast and the transmit lanes now have sharp edges. Every verdict of
``make check-xtalk`` passes in build F; its thinnest margins are flat hold at FF (+1.8 ps, a scan input of a return
queue register, and +1.9 ps inside the partitions' receive FIFOs) and partition hold at FF (+3.3 ps).

Build E
-------

Build E had the flow of F but hold repair at 10 ps and recovery at 12 ps at the top, no margin at the SRAMs and the
old SRAM clock rule. All verdicts passed but flat hold at FF, -7.2 ps over 15 endpoints, all SRAM inputs
(``u_accept.accept_tag[3]`` to ``u_ws.g_slice[2].u_macro/waddr_in[3]``, among others). The path reads +8.2 ps with
coupling when the top is timed on its partitions' views, and -7.2 ps when the hierarchy is read flat: the data arrive
at the same time in both readings, but the flat reading takes 65.4 ps of library hold at the SRAM's pin against the
model's 50.0 ps. The repair at the top sees only the first reading. Registers' scan inputs read about 10 ps worse flat
for the same reason. The SRAM behind that path was also 25 ps late, and the old rule could only move it one whole tree
level (about 80 ps at SS), which it refused. Build F sized the late SRAMs' clock buffers (three to BUFx12f, four to
BUFx24; the latest now 18.6 ps after the mean) and gave the repair the margins above: flat hold at FF went from -7.2 to
+1.8 ps, and the SRAM skew from 66.4 to 50.1 ps, for 7.8 um2 more delay cells.

Earlier development builds
--------------------------

Four earlier development builds of the same ideas ran on a machine that has since been replaced; their outputs were
not kept, so only their figures are given here. With coupling at every stage but the old hold policy the top's hold
share was 10.79%; padding only the ends that miss brought it to 8.06%, and taking out unneeded delay cells after
extraction to 5.51%, where the SRAM skew passed only after the ECO stage predicted the SRAMs' moves. Recovery in the
partition too cost 4.9 ps of coupled hold at FF in its receive FIFO, so the partition has none.

Noise cures at the top
----------------------

The layout tool's blanket noise cures (sharper edges into and over hardened blocks, long wires cut) have been off at
the top since run 028. With the repairs now timing coupling, build G repeated build F with the cures on at the top
(``set_signoff_parts -noise_cures 1`` in the top's hook; the setting lives in the database, so the top was rebuilt
from its floorplan). The cures treated the long buses above all. Buffers of the top's final layout by net class
(``make repair-classes``), cells and um2:

.. code-block:: text

   class               build F (cures off)   build G (cures on)
   return_broadcast       166    16.6          2773   271.5
   west_arm_bus           109    12.1          1598   130.2
   core_logic             561    44.8          1832   161.9
   scan_test              434    36.1          1979   159.4
   sram_group             874    75.6          1630   139.9
   phy_strip             1050    76.7          1192    99.0
   all classes           4068   353.0         11992  1063.5

With coupling, build G gained setup where the top is timed on its partitions' views (+99.7 ps against +69.0) but lost
it where the hierarchy is read flat (+3.0 ps against +32.8 overall; the transmit outputs at +3.0 ps against +34.8
on ``tx_data3``, and the receive lanes into the partitions' FIFOs at +24.7 ps against +41.0): the buffers that the cures put on the partitions' inputs and outputs
are timed by the partitions' views at the top but add to the lanes' paths inside the flat hierarchy. Hold was the same
within 1 ps at every corner (flat FF +1.9 ps). The top's standard-cell area grew from 2,395 to 3,074 um2 (7,200 more
cells). The nets that the cures treated are those that the coupling-aware repairs already keep above 0 ps in every
reading, with more setup margin across the hierarchy without the cures than with them, so the cures stay off at the
top. The partition keeps its cures.

Hold share
----------

The top's hold share is 6.27% in build F (7.88% in release 1.0), under the 7% that Release 1.1 asks, at the first
attempt: padding ends that meet hold and padding on global routes were most of the delay cells that record 028 counted.
The partition's is 3.62% (3.82% before).
