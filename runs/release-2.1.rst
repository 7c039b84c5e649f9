Release 2.1
===========

Release 2.1 is the metal-only change of ``runs/compact-eco1.rst`` on release
2.0's routed database, which makes ``STATUS.WALK_ERROR`` sticky. The release
is commit 60d4cbe. Later commits change documents, ``tools/README.rst`` and
``runs/signoff.csv`` only.

The first form of the change
----------------------------

The first layout of the change (commit 6012d26, final DEF 2853ea46) masked
the flag's delay stages with the clk_q copy of ``rst_n`` alone. Its whole
sign-off on the working build ended with SIGNOFF PASS (29 checks), and its
CI passed in 1,175 s. A clean ``make signoff`` of 6012d26 was started at
17:34 UTC and passed its first 24 steps (release 1.0's and 1.1's layouts,
hand-offs, sign-offs in 898 and 925 s, own checks and simulations, and the
grade's layout and hand-off). It was stopped at 18:25 UTC, when
``test=walk_edges``, a bench run written from the interface apart from the
RTL, failed on the patched RTL in each of its 20 runs, on case (c) alone:
``rst_n`` falling up to 4 ns after the edge that issues a walk's last sample
cut the flag to one or two clk_q cycles, and pclk lost the error where no
edge fell inside it. Neither sign-off's bench nor its equivalence check,
whose reference is the patched RTL, could see it. The fix (review row R10)
gates the delays by ``q_running`` or the flag itself, with spare_2_1's
second NAND2 in place of its second inverter. ``runs/compact-eco1.rst``
gives the failing lines.

Working build
-------------

On the working build of 60d4cbe (final DEF md5 8be135ee), each PASS:

* ``make compact-eco1-walk-edges``: 20 runs of ``test=walk_edges``, ten
  power-up cases each from unknowns and from random register values, each
  ending ``BENCH PASS``.
* ``make compact-eco1-walk-edges-fault``: the copies without the arming
  after ``presetn``, without the delay mask, and with the first form's
  mask each fail on their own case.
* ``make compact-eco1-walk-status``, ``compact-eco1-sims`` (four-state,
  sync-phase with 24 syncs, scan-shift of 8 chains and 7,120 flops against
  the stage's chain record), ``compact-eco1-spares`` and its fault form,
  and ``compact-eco1-handoff`` (35 checks).

``signoff run signoff/awg_channel_compact_eco1.toml`` on that build ended
with exit 0 after 803 s:

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 86 s
   PASS  slack        48 of 48 items passed, 123 s
   PASS  lvs          7 of 7 items passed, 141 s
   PASS  routing      6 of 6 items passed, 264 s
   PASS  coverage     3 of 3 items passed, 316 s
   PASS  bench        17 of 17 items passed, 357 s
   PASS  equiv        6 of 6 items passed, 420 s
   PASS  drc          3 of 3 items passed, 526 s
   PASS  gatesim      24 of 24 items passed, 579 s
   PASS  power        5 of 5 items passed, 662 s
   PASS  mutants      2 of 2 items passed, 668 s
   PASS  ir           2 of 2 items passed, 707 s
   PASS  rtl          7 of 7 items passed, 803 s
   figures: synth_cells=39592 die_area_um2=18095 cell_area_um2=6837.2 power_mw=18.684
            setup_slack_ns=0.028529 hold_slack_ns=0.015493 timed_endpoints=30715
   SIGNOFF PASS awg_channel_compact_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 2.0
     - 2.1, first form (6012d26)
     - Release 2.1 (60d4cbe)
   * - Setup at SS, functional
     - +28.5 ps
     - +28.5 ps
     - +28.5 ps
   * - Hold at SS / FF, functional
     - +38.2 / +16.5 ps
     - +38.2 / +16.5 ps
     - +38.3 / +16.5 ps
   * - Setup at SS / hold at FF, shift
     - +3,318 / +15.4 ps
     - +3,316 / +15.3 ps
     - +3,318 / +15.5 ps
   * - Power on the workload at TT
     - 18.683 mW
     - 18.684 mW
     - 18.684 mW
   * - Static IR drop
     - 0.83%
     - 0.83% (5.84 mV)
     - 0.83% (5.84 mV)
   * - Port registers against the clk_dac mean
     - 4.3 ps
     - 4.4 ps
     - 4.4 ps
   * - Mutants, all / control
     - 30 of 30 / 19 of 20
     - 30 of 30 / 19 of 20
     - 30 of 30 / 19 of 20
   * - Cells moved, resized, added, removed
     -
     - 0, 0, 0, 0
     - 0, 0, 0, 0

Clean rebuild
-------------

``make signoff SIGNOFF_OPTIONS=--record`` of 60d4cbe in a fresh clone, with
an empty ``build/`` and the lock beside it, started at 18:59 UTC under
``env -i`` with an empty ``HOME``, alone on the machine, and ended with exit
0 after 7,169 s. All 81 steps passed (``build/signoff/full_steps.txt``).
Step times in s:

.. list-table::
   :header-rows: 1
   :widths: 22 10 10 10 12 36

   * - Level
     - Layout
     - Hand-off
     - Sign-off
     - All steps
     - Result
   * - 1.0
     - 134
     - 137
     - 786
     - 1,127
     - SIGNOFF PASS (28 checks), DEF 2e7c2095
   * - 1.1 (ECO)
     - 72
     - 119
     - 763
     - 1,003
     - SIGNOFF PASS (29 checks), DEF 41bf0931
   * - 1.2 (1.25 GHz grade)
     - 126
     - 129
     - 908
     - 1,244
     - SIGNOFF PASS (29 checks), DEF 478b34d2
   * - 1.3 (low power)
     - 113
     - 118
     - 779
     - 1,106
     - SIGNOFF PASS (29 checks), DEF 6d114656
   * - 2.0 (compact)
     - 107
     - 136
     - 1,089
     - 1,465
     - SIGNOFF PASS (29 checks), DEF dca4508b
   * - 2.1 (metal-only)
     - 87
     - 158
     - 860
     - 1,224
     - SIGNOFF PASS (29 checks), DEF 8be135ee

Every own check and simulation of each level passed, among them release
2.1's spare-cell check and its fault form, gate units, floorplan and scan
check, clocks, cells, crossing report, worst paths, the four-state,
sync-phase, scan-shift, walk status and walk edges simulations with the
walk edges' three bad inputs, the miss on release 2.0's RTL, the lockstep
comparison and the layout picture. The first five DEFs are those of the
released levels, byte for byte, and release 2.1's is the working build's.
Release 2.1's hand-off LEF is byte for byte release 2.0's. ``lock`` passed in
each sign-off and ``record`` was not applicable, as the run wrote the
figures. The checkout was left clean but for ``runs/signoff.csv``, whose
renewed release 2.1 rows are committed (hold 0.015493 ns, synthesis cells
39,592, wire 265,566 um).

Release run
-----------

``signoff run signoff/awg_channel_compact_eco1.toml --release`` on that clean
build, started at 21:01 UTC alone on the machine, ended with exit 0 after
908 s:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  frozen       5 of 5 items passed, 98 s
   PASS  bench        17 of 17 items passed, 461 s
   PASS  drc          3 of 3 items passed, 517 s
   PASS  gatesim      24 of 24 items passed, 576 s
   PASS  power        5 of 5 items passed, 616 s
   PASS  ir           2 of 2 items passed, 667 s
   PASS  mutants      2 of 2 items passed, 721 s
   PASS  rtl          7 of 7 items passed, 897 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS awg_channel_compact_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Nothing stands in ``tb/pending`` or ``signoff/pending``.

CI
--

The CI run on landing of 6012d26, the first form, passed in 1,175 s. A dry
run of ``.ci/run`` of d16309f, whose CI is the release's with the walk
edges runs and their bad inputs added, in a fresh clone with the lock
beside it, under ``env -i`` with an empty ``HOME`` and alone on the
machine, started at 21:18 UTC and ended with exit 0 after 701 s. The five
lines of its log that start with FAIL are the expected verdicts of the
gate-unit and spare-cell checks on their bad inputs, after which each
fault form reports that the bad input failed as expected. The sign-off runs here took 763 to 1,089 s a level,
against 1,488 to 1,775 s in the last record, so the machine was faster this
time, and the 701 s is no promise for a slower one.

What was not checked
--------------------

* ``test=walk_edges`` runs on the RTL in zero-delay simulation, where a
  synchronizer's capture window has no width; no netlist runs it.
* No ATPG tool is installed, so the stuck-at coverage of the stitched flops
  and their logic is not measured.
