Release 1.2: the 1.25 GHz grade, clean sign-off of all three levels
====================================================================

Release 1.2 is commit 4390459. We cloned it afresh, pointed ``build/`` at an
empty folder, put the locked files beside the clone and ran, as one command
in the background::

   make signoff SIGNOFF_OPTIONS=--record

It rebuilt release 1.0 and its ECO as before, then the grade: synthesis at
800 ps to GDS in ``build/fast/flow``, its hand-off views, its whole sign-off
and its own checks and simulations. It ended with exit 0 after 7,056 s (118
minutes), its first half beside a CI dry run. Release 1.0's final DEF (md5
``2e7c2095``) and the ECO's (``41bf0931``) came out byte for byte as released,
and the grade's final DEF byte for byte as the grade layout of
``runs/fast.rst``.

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - Step
     - Time (s)
     - Result
   * - layout, handoff, signoff
     - 2,074
     - release 1.0 rebuilt, SIGNOFF PASS
   * - check-floorplan to sims
     - 156
     - every own check and simulation of 1.0 PASS
   * - eco1-layout to eco1-sims
     - 2,367
     - the ECO rebuilt, SIGNOFF PASS, its own checks and simulations PASS
   * - fast-layout
     - 287
     - the grade, synthesis to GDS, 42,031 cells at synthesis
   * - fast-handoff
     - 257
     - 35 PASS lines in ``build/fast/handoff/check.txt``; the crossing
       report names checkout 4390459
   * - fast-signoff
     - 1,744
     - SIGNOFF PASS, 29 checks
   * - fast-check-floorplan
     - 1
     - 6 PASS; utilization measured at 57.32% of the released core and
       recorded, not held to 56%; 8 chains of 889 or 890, with the two
       bridge request flops behind scan muxes, 40 listed flops out
   * - fast-measure-clocks, -cells
     - 30
     - 42 PASS lines; SLVT 4.7% of 49,123 cells
   * - fast-crossing-report, -worst-paths, -congestion-map
     - 117
     - PASS; 944 paths among the three converter clocks, none multicycle
   * - fast-sims
     - 23
     - xcheck, sync-phase and scan-shift with their bad inputs, on the ECO's
       RTL and the grade's final netlist, PASS

The grade's sign-off closed with::

   PASS  frozen       4 of 4 items passed, 288 s
   PASS  slack        48 of 48 items passed, 312 s
   PASS  drc          3 of 3 items passed, 1162 s
   PASS  gatesim      24 of 24 items passed, 1220 s
   PASS  power        5 of 5 items passed, 1227 s
   PASS  ir           2 of 2 items passed, 1388 s
   PASS  rtl          7 of 7 items passed, 1723 s
         note: not a full proof: 1113 of 22490 compare points rest on 20000 random cycles
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS awg_channel_fast: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its main figures: setup +16.2 ps at SS in functional mode (``trig_valid`` into
the trigger slot), hold +14.0 ps at FF in functional mode and +15.0 ps in
shift, power 22.9 mW on the workload at TT (13.7 mW of it in the macros,
against 20.6 and 12.4 mW for release 1.x), static drop 0.57% (4.0 mV), port
registers within 6.2 ps of the clk_dac mean. The rows that ``--record`` wrote
for ``awg_channel_fast`` are the ones in ``runs/signoff.csv``, committed as
622acbb; those of the other two levels did not change.

The bench at 0.8 ns passed on the grade's RTL before this run too: ``make
fast-function`` (lock, design, bench) gave 17 of 17 bench items.

Release run
-----------

On the same build, with the locked files beside the clone and the clone
moved on to 622acbb (which commits the rows just written), we then ran::

   signoff run signoff/awg_channel_fast.toml --release --out build/signoff/fast_release

It ended with exit 0 after 2,066 s, its second half beside a CI dry run, and
record compared the grade's figures with the rows of ``runs/signoff.csv``:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  frozen       4 of 4 items passed, 320 s
   PASS  slack        48 of 48 items passed, 360 s
   PASS  bench        17 of 17 items passed, 1011 s
   PASS  gatesim      24 of 24 items passed, 1447 s
   PASS  drc          3 of 3 items passed, 1512 s
           note: the deck ran on 51 of the die's 252 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 1678 s
   PASS  ir           2 of 2 items passed, 1681 s
   PASS  rtl          7 of 7 items passed, 2046 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS awg_channel_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults

The release runs of 1.0 and the ECO were not repeated, since their layouts
and figures are byte for byte those of ``runs/release-1.0.rst`` and
``runs/release-1.1.rst``.

Continuous integration
----------------------

``.ci/run`` in a fresh clone of e7650ed, with an empty ``HOME`` and a bare
environment, ended with exit 0 after 1,381 s. It runs the function checks of
the three levels side by side (mutants of release 1.0 in 824 s and of the ECO
in 718 s, the grade's lock, design and bench in 232 s), then the flow of
release 1.0 through global placement with its checks, the equivalence proof,
the early sign-off on that DEF, the grade's flow through global placement
and its early sign-off (5 checks passed), and the own simulations. The whole
run went beside the first hour of the clean run above, so the time is high.
A second dry run, of fd23b4f (the same CI with the grade's crossing report
added to doc/), went beside the release run and ended with exit 0 after
1,545 s. A third, of 3df6c32 (this record's first form), ran alone on the
idle machine and ended with exit 0 after 1,105 s, under the 20-minute aim:
the function checks took about 11 minutes side by side (the mutants of 1.0
in 643 s, of the ECO in 559 s), the rest about 7.
A fourth, of 10e272b (this CI with ``make calibration-stop`` added), ran in a
fresh clone with empty ``build/`` and ``HOME`` on a newly started, idle
machine, and ended with exit 0 after 1,184 s: the equivalence proof
EQUIVALENT, every early sign-off PASS on what it ran, 51 PASS lines, and the
calibration stop PASS with 162 cases.
The grade's coverage and mutants are left out, since its RTL and bench are
release 1.1's, whose run has them.

What was not run for the release: the grade's own equivalence proof (``make
equiv`` covered release 1.0's placed netlist only), and ``make
mutant-109-proof``, which is run by hand. ``make calibration-stop`` was run
by hand for this release and joined CI after it.

The grade's own equivalence proof
---------------------------------

After the release, ``make fast-equiv`` runs the project's equivalence proof
on the grade's placed netlist (global placement, chains stitched, scan held
off) against release 1.1's RTL, the rule that ``make equiv`` applies to
release 1.0. We ran it in the build of the dry run of 10e272b above, with the
new rule's two make files copied in. Its first run rebuilt the grade's
floorplan and global placement, since the inputs' stamps had changed, then
ended::

   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of
   mode replace, with registers free (not paired one to one), assuming inputs
   held at constants: scan_en=0

in 60 s. ``make fast-equiv-fault`` then changed one gate of the sequencer
(``u_sequencer/_4066_``, XOR2x2 to XNOR2x2) in a copy of the netlist, and the
same job ended ``Verdict: NOT-EQUIVALENT (exit 1)`` at
``u_amplitude_0.u_macro.ce_in``, as it must. ``make fast-equiv`` joined CI
after this run. It proves the netlist before the tree and repair; the final
netlist still rests on the sign-off command's ``equiv`` and ``rtl`` checks.

A dry run of CI at 184fcef, which adds ``make fast-equiv``, in a fresh clone
with empty ``build/`` and ``HOME`` on the idle machine, ended with exit 0
after 1,214 s: both equivalence proofs EQUIVALENT, 51 PASS lines, the
calibration stop PASS with 162 cases.
