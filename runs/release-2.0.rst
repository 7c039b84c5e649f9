Release 2.0
===========

Release 2.0 is commit a314256: the compact derivative, release 1.3's design
in a die of 153.36 x 117.99 um (``runs/compact.rst``). This record gives the
sign-off of its kept layout, its own checks and hand-off, the clean
``make signoff`` of all five levels and the ``--release`` run.

Sign-off of the kept layout
---------------------------

``signoff run signoff/awg_channel_compact.toml --record`` on the working
build of a314256, whose final DEF is the kept layout's (md5 dca4508b):

.. code-block:: text

   PASS  frozen       2 of 2 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        48 of 48 items passed
   PASS  lvs          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   PASS  power        5 of 5 items passed
   PASS  ir           2 of 2 items passed
   PASS  goals        7 of 7 items passed
   figures: ... die_area_um2=18095 core_area_um2=17513 cell_area_um2=6837.2 wire_length_um=2.6521e+05
            power_mw=18.683 period_ns=0.88889 setup_slack_ns=0.028529 hold_slack_ns=0.015439 ...
   SIGNOFF PASS awg_channel_compact: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 50 25

   * - Figure
     - Value
   * - Setup at SS, functional
     - +28.5 ps
   * - Hold at SS / FF, functional
     - +38.2 / +16.5 ps
   * - Setup at SS / hold at FF, shift
     - +3,318 / +15.4 ps
   * - Power on the workload at TT
     - 18.683 mW (macros 12.403, sequential 3.272, clock 1.827,
       combinational 1.181)
   * - Static IR drop
     - 0.83% (5.8 mV), each rail fed at its seven M9 bars
   * - Port registers against the clk_dac mean
     - 4.3 ps
   * - Coverage, lines / branches
     - 98.9% / 98.5%
   * - Mutants, all / control
     - 30 of 30 / 19 of 20 (survivor 110, mutant 109 of release 1.1)
   * - DRC
     - no violation in 39 of the die's 192 windows that the command samples

The frozen check held the layout's ports and their order along each edge to
release 1.0's final DEF. The outline and pin shapes are not in its ``keep``
list, since they change on purpose.

Own checks
----------

On the same build, each in its own folder under ``build/compact``:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result
   * - ``make compact-gate-units``
     - PASS, 44 clock gates, all in the corrector and mixer; the fault form
       failed on a sequencer gate
   * - ``make compact-spares``
     - PASS on 6 targets: 19 sets of 13 cells, 475 inputs tied, 228 outputs
       free, greatest distance 24.9 um (limit 30 um), mean 11.6 um over 7,156
       registers; ``compact-spares-fault``: every bad copy failed on its own
       target
   * - ``make check-floorplan`` (final database)
     - 6 PASS and the utilization recorded (74.42% routed, without fillers):
       core 151.20 x 115.83 um, 1.305:1; 8 chains of 889 and 890 flops, 59
       listed flops out, the 19 spare flops among them
   * - ``make measure-clocks``
     - 54 lines, none failed: at SS the latest clk_dac register at
       327.4 ps, clk_h 296.5 ps, clk_q 361.0 ps (an SRAM clock pin); skew
       18.0, 2.8 and 52.5 ps; crossing skew at most 21.6 ps
   * - ``make measure-cells``
     - PASS, SLVT 3.7% of 48,684 cells; row density 74.9% beside the macros
   * - ``make crossing-report``, hand-off
     - 1,109 paths at SS and FF, no multicycle path
       (``doc/crossing_report_compact.rst``)
   * - ``make compact-equiv``
     - EQUIVALENT, the placed netlist with the chains stitched against
       release 1.3's RTL; ``compact-equiv-fault`` found the changed gate
   * - ``make compact-early``
     - PARTIAL with lock, placement, sdc, constrained and exceptions passed
   * - ``make compact-sims``
     - four-state, sync-phase (24 syncs) and scan-shift (8 chains, 7,116
       flops, the 19 spare flops listed out) PASS on the final netlist, each
       fault form failing as expected
   * - ``make compact-handoff``
     - 35 PASS lines in ``check.txt``; ``compact-handoff-fault``: every bad
       input failed as expected
   * - Clock-gate enables (one-off probe)
     - In the layout tool at SS with the final SPEF, each of the 71 gates
       (27 of the RTL, 44 inferred) has a timed setup and hold check on its
       enable in both modes: worst +405.8 ps setup and +143.0 ps hold in
       functional mode, +8,435.7 ps and +143.0 ps in shift mode

Clean rebuild of all five levels
--------------------------------

``make signoff`` of a314256 in a fresh clone (``/work/clean20``, with an
empty ``build/`` and the lock beside it), started at 00:19 UTC and left to
run alone, ended with exit 0 after 9,870 s. Every one of its 65 steps passed
(``build/signoff/full_steps.txt``), each level's sign-off ended with
**SIGNOFF PASS**, the five final DEFs came out byte for byte, and the
checkout was left clean, the committed pictures included.

.. list-table::
   :header-rows: 1
   :widths: 22 12 12 12 16 26

   * - Level
     - Layout, s
     - Sign-off, s
     - All steps, s
     - Sign-off checks
     - Final DEF md5
   * - 1.0
     - 220
     - 1,542
     - 2,166
     - 29 passed
     - 2e7c2095
   * - 1.1 (ECO)
     - 172
     - 1,378
     - 1,846
     - 30 passed
     - 41bf0931
   * - 1.2 (1.25 GHz grade)
     - 196
     - 1,318
     - 1,891
     - 30 passed
     - 478b34d2
   * - 1.3 (low power)
     - 231
     - 1,308
     - 1,973
     - 30 passed
     - 6d114656
   * - 2.0 (compact)
     - 186
     - 1,424
     - 1,994
     - 30 passed
     - dca4508b

The layout column is each level's ``*-layout`` step (synthesis or its copy
through GDS); the rest of a level's time is its hand-off, own checks,
simulations and picture. The compact layout's sign-off in this run read the
same figures as the working build's (18.683 mW, setup +28.5 ps, hold at FF
+16.5 ps functional and +15.4 ps shift, IR 0.83%), and its ``record`` check
compared them with ``runs/signoff.csv``. Release 1.3's read 18.728 mW,
+39.8 ps, +14.3 and +16.6 ps and 0.48%, as released.

Release run
-----------

``signoff run signoff/awg_channel_compact.toml --release`` on the clean
build of the same clone, right after the ``make signoff`` above, ended with
exit 0 after 1,271 s:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  frozen       2 of 2 items passed, 215 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS awg_channel_compact: 30 passed; not applicable: antenna, rebuilt, levels, faults

Nothing stands in ``tb/pending`` or ``signoff/pending``.

CI dry run
----------

``.ci/run`` of b48831c in a fresh clone (``/var/cache/awg/ci20``), under
``env -i`` with an empty ``HOME``, alone on the machine, ended with exit 0
after 1,483 s. It ran the five levels' function checks side by side (lock,
design and bench everywhere, coverage and mutants for releases 1.0, 1.1 and
1.3, about ten minutes), then release 1.0's flow to global placement with its
checks and equivalence proof, the early sign-offs of release 1.0 and the
grade, the grade's equivalence proof, the low-power and compact layouts'
flows to global placement with their gate, floorplan and scan checks, early
sign-offs and equivalence proofs (each EQUIVALENT), the lockstep comparison,
the own simulations and the calibration stop. That is about five minutes
over the 20-minute aim. The four early sign-offs run one after another at
about four minutes each and are the part to overlap with the function runs
next.
