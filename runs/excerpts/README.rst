Report excerpts
===============

Copies of the reports that decided the last runs, kept because the build folder is not part of the repository. They
were copied unchanged from the build of run 032 (``make signoff`` from an empty build folder at commit 4d5d7ea): the
check tables that ``signoff run signoff/mbr_chan.toml --record`` and ``signoff run signoff/mbr_top.toml --record``
printed, the reports that ``make check-flat``, ``make check-clocks`` and ``make check-cells`` wrote under
``build/checks`` (flat timing and clock trees at SS), ``make repair-classes``, ``make worst-paths`` and ``make
ir-sweep``. The DRC window reports are the heads of ``make drc-draws-mbr_chan`` (run 030, on the partition's layout
of runs 027 to 032), of ``make drc-draws-mbr_top`` on the top's layout of run 028 (run 030) and on that of run 032.
``make signoff`` writes all but the DRC window reports again.

The files named ``034-*`` come from the release build (run 034, ``make release`` on a clean clone of commit 2cc3f8e):
the check tables of ``signoff run --release`` at each level, without the lock's line, and the table of boundary slacks
at SS that ``make handoff-check`` wrote. The layouts of run 034 are those of run 032, so the other excerpts hold for it.

``035-drc_windows.mbr_top.txt`` is the head of the window count after twelve further draws of sign-off's DRC windows on
the release layout (run 035).

``036-xtalk_timing.txt`` holds the verdicts and tables of ``make check-xtalk`` on the layouts and sign-off parasitics of
release 1.0 (run 036), which is the baseline of the crosstalk work.

``037-xtalk_timing.txt`` holds the verdicts and flat tables of ``make check-xtalk`` on two development builds of run 037
(build F, the flow of commit 05e12be, and build G, the same with the top's noise cures on), each read on the sign-off
outputs of ``signoff run --only slack,electrical`` of that build, and the top's buffers by net class from ``make
repair-classes`` on each build's final layout.

The files named ``038-*`` come from the release build of release 1.1 (run 038, ``make release`` on a clean clone of
commit 05e12be): the check tables of ``signoff run --release`` at each level without the lock's line, the verdicts and
flat tables of ``make check-xtalk``, the reports of ``make check-cells``, of ``make check-clocks`` and ``make check-flat``
at SS, the static drop at moved bump maps (``make ir-sweep``), the boundary slacks at SS of ``make handoff-check``, and the
head of the window count of four further DRC draws on the same layout.

The files named ``042-*`` come from the release build of release 1.2 (run 042, ``make release`` on a clean clone of
commit 473ee06): the check tables of ``signoff run --release`` at each level without the lock's line, the verdicts and
flat tables of ``make check-xtalk``, the reports of ``make check-cells``, of ``make check-clocks`` and ``make
check-flat`` at SS, every position of the drop sweep over both bump maps (``make ir-sweep``) with the bump and strap
currents (``make ir-currents``), and the boundary slacks at SS of ``make handoff-check``.

``043-drc_windows.mbr_chan.txt`` and ``043-drc_windows.mbr_top.txt`` are the heads of the window counts of further DRC
draws on the layouts of release 1.2 (run 043): all 55 of the partition's windows, and at least 208 of the top's.
``044-drc_windows.mbr_top.txt`` is the head of the count after twelve more draws on the top's layout of release 1.2
(run 044): at least 353 of its 572 windows; ``044-spare_windows.mbr_top.txt`` gives the windows of each spare-cell group,
all judged (``make spare-windows``).

The files ``045-*`` come from release 1.3's change on release 1.2's top in the working build (run 045): the verdict
lines of the change's sign-off run (``045-mbr_top_eco-signoff.txt``), the mask layers compared with release 1.2's
(``045-gds_layers.txt``), the windows whose shapes differ with the draws that judged them
(``045-changed_windows.txt``), the drop sweep over both bump maps read from its cases' reports (``045-ir_sweep.txt``), the release-bar sign-off runs of both levels (``045-mbr_top_eco-release.txt``,
``045-mbr_chan-release.txt``), the nets routed beyond the change's list (``045-rerouted_nets.txt``), the spare cells
used (``045-spares_used.txt``), the CHECK lines of flat timing, crosstalk and clocks (``045-project_checks.txt``), the
scan, floorplan, cell, spare-list and four-state checks (``045-change_checks.txt``), the change's checks on bad inputs
(``045-test_checks.txt``), and the patched bench: every run on the patched copies (``045-eco-bench.txt``), the new
tests on release 1.2's RTL (``045-eco-bench-on-1.2.txt``) and sign-off's lock, design, bench, mutant and coverage
checks of the change's configuration (``045-eco-signoff-bench.txt``).

The files ``046-*`` come from the release build of release 1.3 (run 046, ``make release`` on a clean clone of commit
1aa54e9): the release-bar sign-off runs of both levels without the lock's line (``046-mbr_chan-release.txt``,
``046-mbr_top_eco-release.txt``), the lock check of the same commit in a second clone beside the locked limits
(``046-lock.txt``), the verdict lines of the project's checks on the changed top (``046-release_checks.txt``), the drop
sweep as its script wrote it, with the bump and strap currents (``046-ir_sweep.txt``), and the hand-off check's lines at
SS with its tests (``046-handoff_check.txt``). ``046-bench-1.3.txt`` is the output of the bench's runs outside
sign-off, its deliberate faults, the proofs and the hand mutants on release 1.3's sources, on a clean clone of commit
7fd2f62.

The files ``047-*`` to ``050-*`` come from the measurements of release 1.4's power changes, each named in its record.

The files ``051-*`` come from the release build of release 1.4 (run 051, ``make release`` on a clean clone of commit
5e00e38), unless a line at a file's head names the first release build (commit d93d708): the sign-off runs of both
levels with ``--record`` and with ``--release``, with the lock's line, which compared the clone with the locked limits beside it (``051-mbr_chan-signoff.txt``,
``051-mbr_top-signoff.txt``, ``051-mbr_chan-release.txt``, ``051-mbr_top-release.txt``), the CHECK lines of the project's
checks (``051-project_checks.txt``), the power splits over the window and the whole run
(``051-power_split.mbr_chan.txt``, ``051-power_split.mbr_top.txt``), the drop sweep with the bump and strap currents
(``051-ir_sweep.txt``), the hand-off check's lines at SS with its tests (``051-handoff_check.txt``), and the first
release build's crosstalk table and cell shares (``051-first_build.txt``). ``051-drc_windows.mbr_chan.txt`` and
``051-drc_windows.mbr_top.txt`` count the DRC windows judged on release 1.4's layouts by a working tree's sign-off runs
of the same GDS and further draws (``make drc-draws-mbr_chan``, seeds 1 and 2; ``make drc-draws-mbr_top``, seed 1).

``doc/spare_cells.txt`` is the list of the top's spare cells that ``make spare-cells`` wrote in the release build.
