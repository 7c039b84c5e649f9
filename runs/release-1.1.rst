Release 1.1: clean sign-off of both levels
==========================================

Release 1.1 is commit f979634. We cloned it afresh, pointed ``build/`` at an
empty folder and ran, as one command in the background::

   make signoff SIGNOFF_OPTIONS=--record

It rebuilt release 1.0 (synthesis to GDS, hand-off views, the whole sign-off
and every own check), then the ECO from 1.0's final database and the
parasitics of that sign-off run, its hand-off views, its whole sign-off and
its own checks and simulations. It ended with exit 0 after 4,600 s (77
minutes). Release 1.0's synthesis netlist and
final DEF came out byte for byte as before, and so did the ECO's final DEF
against the trial build in the working repository.

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - Step
     - Time (s)
     - Result
   * - layout
     - 275
     - release 1.0, synthesis to GDS, 40,263 cells at synthesis
   * - handoff
     - 277
     - 35 PASS lines in ``build/handoff/check.txt``
   * - signoff
     - 1,884
     - SIGNOFF PASS, 27 checks
   * - check-floorplan to sims
     - 154
     - every own check and simulation of 1.0 PASS
   * - eco1-layout
     - 149
     - patched copy, synthesis, cones, ECO stage, final step, GDS
   * - eco1-handoff
     - 225
     - 35 PASS lines in ``build/eco1/handoff/check.txt``; the crossing
       report names checkout f979634
   * - eco1-signoff
     - 1,539
     - SIGNOFF PASS, 28 checks
   * - eco1-check-floorplan
     - 5
     - 6 PASS, utilization left out (the ECO keeps the released
       floorplan); 8 chains, 42 listed flops out
   * - eco1-measure-clocks, -cells, crossing-report, worst-paths
     - 70
     - PASS; SLVT 3.4% of 45,862 cells
   * - eco1-sims
     - 22
     - xcheck, sync-phase and scan-shift with their faults on the patched
       RTL and the ECO's netlist, and ``test=stopped`` (287 us simulated),
       all PASS

The ECO's sign-off closed with::

   PASS  mutants      2 of 2 items passed, 1179 s
           note: survivor 109 (control): .../build/eco1/rtl/apb_bridge.sv:192: u_apb_bridge.access_target[1] stuck at 0 ...
   PASS  goals        9 of 9 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS awg_channel_eco1: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

The rows that ``--record`` wrote for ``awg_channel_eco1`` are the ones in
``runs/signoff.csv``; those of ``awg_channel`` did not change. The checkout
was otherwise left as it was.

An earlier clean run of bc54821 had passed every step (both whole sign-offs
too, 27 and 28 checks) but ``eco1-sims``: the patched RTL's file list was read
when make started, before a clean build had written ``build/eco1/design.json``,
so the simulations had no RTL. The ECO's simulations now run in a make of
their own.

Release run
-----------

On the same build, with the locked files beside the clone, we then ran::

   signoff run signoff/awg_channel_eco1.toml --release --out build/signoff/eco1_release

It ended with exit 0 after 1,584 s, and record compared the ECO's figures with
the rows of ``runs/signoff.csv`` that the clean run had just written:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       7 of 7 items passed, 273 s
   PASS  gatesim      24 of 24 items passed, 974 s
   PASS  drc          3 of 3 items passed, 1056 s
           note: the deck ran on 51 of the die's 252 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 1227 s
   PASS  ir           2 of 2 items passed, 1302 s
   PASS  rtl          7 of 7 items passed, 1558 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS awg_channel_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The release run of 1.0 itself was not repeated, since its layout and figures
are byte for byte those of ``runs/release-1.0.rst``. An earlier ``--release``
run of the ECO on the build of bc54821 had given the same verdict (30 passed,
1,956 s).

Continuous integration
----------------------

``.ci/run`` in a fresh clone of 69f5821, with an empty ``HOME`` and a bare
environment, ended with exit 0 after 1,261 s. It now runs the function checks
with mutants twice, for release 1.0 (404 s of mutants) and for the ECO's
patched RTL (532 s), ahead of the flow through global placement, the
equivalence proof, the early sign-off and the own simulations. Its first ten
minutes ran beside the end of the release run above, so the figure is a little
high, but it is near the 20-minute aim rather than under it.
