Release 2.1
===========

Release 2.1 is the metal-only change of ``runs/compact-eco1.rst`` on release
2.0's routed database, which makes ``STATUS.WALK_ERROR`` sticky. This record
gives the runs made for it and what is still open. Every source of the
level was final at 1b5d7f5; the later commits change documents and
``tools/README.rst`` only.

Function runs
-------------

``signoff run signoff/awg_channel_compact_eco1.toml --only
lock,design,bench,coverage,mutants`` on the working build:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 35 s
   PASS  bench        17 of 17 items passed, 182 s
   PASS  coverage     3 of 3 items passed, 190 s
   PASS  mutants      2 of 2 items passed, 587 s
           note: survivor 110 (control): apb_bridge.sv:194: u_apb_bridge.access_target[1] stuck at 0 ...

Mutants: 30 of 30 over all modules and 19 of 20 in control logic. One of the
draw fell in the new logic (``walk_error_sticky`` inverted) and was caught by
``test=registers``. The survivor is release 1.1's mutant 109 under another
number.

``make compact-eco1-walk-status`` passed, and ``make walk-error-miss-shown``
passed with the first failing line on release 2.0's RTL::

   BENCH FAIL walk_status: WALK_ERROR not set after a walk error that a waiting trigger followed at once (STATUS 0x00000001)

Own checks
----------

On the working build, final DEF md5 2853ea46, each PASS: ``compact-eco1-spares``
and ``-spares-fault``, ``compact-eco1-stage-fault``, ``compact-eco1-checks``
(floorplan and scan, with chains of 889 to 892 flops and the four used
flops on chains; clocks; cells; crossing report; worst paths),
``compact-eco1-gate-units``, ``compact-eco1-sims`` (four-state, sync-phase
with 24 syncs, scan-shift of 8 chains and 7,120 flops against the stage's
chain record, walk status), ``compact-eco1-handoff`` (its crossing report is
``doc/crossing_report_compact_eco1.rst``) and ``datapath-enable``. The layout
picture is ``runs/compact-eco1-layout.png``.

Whole sign-off
--------------

``signoff run signoff/awg_channel_compact_eco1.toml --record`` on the working
build (final DEF md5 2853ea46), started at 14:03 UTC, ended with exit 0:

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 234 s
   PASS  slack        48 of 48 items passed, 281 s
   PASS  lvs          7 of 7 items passed, 334 s
   PASS  routing      6 of 6 items passed, 684 s
   PASS  bench        17 of 17 items passed, 733 s
   PASS  equiv        6 of 6 items passed, 858 s
   PASS  gatesim      24 of 24 items passed, 1002 s
   PASS  drc          3 of 3 items passed, 1016 s
   PASS  power        5 of 5 items passed, 1170 s
   PASS  mutants      2 of 2 items passed, 1240 s
   PASS  ir           2 of 2 items passed, 1252 s
   PASS  goals        7 of 7 items passed, 0 s
   figures: synth_cells=39236 die_area_um2=18095 cell_area_um2=6837.2 power_mw=18.684
            setup_slack_ns=0.028529 hold_slack_ns=0.015271 timed_endpoints=30715
   SIGNOFF PASS awg_channel_compact_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Release 2.0
     - Release 2.1
   * - Setup at SS, functional
     - +28.5 ps
     - +28.5 ps
   * - Hold at SS / FF, functional
     - +38.2 / +16.5 ps
     - +38.2 / +16.5 ps
   * - Setup at SS / hold at FF, shift
     - +3,318 / +15.4 ps
     - +3,316 / +15.3 ps
   * - Power on the workload at TT
     - 18.683 mW
     - 18.684 mW (sequential 3.273, clock 1.827, combinational 1.181)
   * - Static IR drop
     - 0.83%
     - 0.83% (5.84 mV)
   * - Port registers against the clk_dac mean
     - 4.3 ps
     - 4.4 ps
   * - Cells moved, resized, added, removed
     -
     - 0, 0, 0, 0

The frozen check held every cell of release 2.0's final DEF, fill
included, to its master and place, and the ports, pin shapes, pin order and
outline. The equivalence check compared the layout with the synthesis of
the patched RTL (``build/compact_eco1/flow/synth``). ``runs/signoff.csv``
holds the run's figures.

Clean rebuild
-------------

``make signoff SIGNOFF_OPTIONS=--record`` of f09549c in a fresh clone, with
an empty ``build/`` and the lock beside it, started at 11:47 UTC under
``env -i`` with an empty ``HOME``. It shared the machine with a CI dry run
for its first 17 minutes. Step times in s, from ``full_steps.txt``:

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 14 34

   * - Level
     - Layout
     - Hand-off
     - Sign-off
     - Result
   * - 1.0
     - 255
     - 317
     - 1,775
     - SIGNOFF PASS (28 checks), DEF 2e7c2095, own checks PASS
   * - 1.1 (ECO)
     - 166
     - 259
     - 1,488
     - SIGNOFF PASS (29 checks), DEF 41bf0931, own checks PASS
   * - 1.2 (1.25 GHz grade)
     - 240
     - 255
     - 1,486
     - SIGNOFF PASS (29 checks), DEF 478b34d2, own checks PASS
   * - 1.3 (low power)
     - 241
     - 213
     - stopped
     - DEF 6d114656, hand-off PASS

The sign-offs took 1,488 to 1,775 s, against 808 to 916 s in the run of
a2f91ed. The run was stopped at 14:03 UTC, 1,020 s into release 1.3's
sign-off, because the session had no time left for the rest (release 1.3's
and 2.0's sign-offs and all of release 2.1), so it is no record of a whole
``make signoff``. ``record`` was not applicable in these sign-offs, as each
wrote its figures.

Not run
-------

* ``signoff run signoff/awg_channel_compact_eco1.toml --release`` on a clean
  build.
* A full dry run of ``.ci/run`` at the final commit. The dry run of 7d70d5a
  in a fresh clone under ``env -i`` with an empty ``HOME``, alone on the
  machine, ran the sources, the function lane and the layout lane (early
  sign-offs side by side, release 2.0's layout and the change) in 814 s and
  stopped on the old bench's ``test=walk``, which failed on the patched RTL
  as expected at that commit. The dry run of f09549c was stopped after about
  ten minutes, when it and the clean ``make signoff`` together left under
  3 GB free.
