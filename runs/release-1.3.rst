Release 1.3
===========

Release 1.3 is the low-power layout at commit b5400d0: release 1.1's RTL with
``lp/datapath_enable.patch``, laid out anew under ``build/lp`` with clock
gates on the mixer's and corrector's pipeline stages and the repair stage on
the routed database (``runs/lp.rst``).

Sign-off of the layout
----------------------

The layout was built from b5400d0 in the working build (``make lp-layout``,
after release 1.0's floorplan), and ``signoff run signoff/awg_channel_lp.toml
--record`` on it ended::

   PASS  equiv        6 of 6 items passed, 410 s
   PASS  electrical   13 of 13 items passed
   PASS  slack        48 of 48 items passed
   PASS  power        5 of 5 items passed, 1923 s
   PASS  mutants      2 of 2 items passed, 1956 s
   PASS  rtl          7 of 7 items passed, 2257 s
   PASS  goals        6 of 6 items passed, 0 s
   figures: ... power_mw=18.728 period_ns=0.88889 setup_slack_ns=0.039794
            hold_slack_ns=0.014333 ...
   SIGNOFF PASS awg_channel_lp: 29 passed; not applicable: antenna, rebuilt,
   levels, faults, record

It wrote the layout's 15 figures to ``runs/signoff.csv``. The own checks and
simulations on the same layout (``make lp-checks``, ``make lp-sims``,
``make lp-gate-units``, ``make lp-equiv``, ``make congestion-map`` with the
layout's checks) all passed:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Check
     - Result
   * - Floorplan and scan
     - 6 PASS, utilization 56.31% of the released core, measured; 8 chains
       of 889 or 890 flops, ``scan_en`` to 7,185 SE pins
   * - Insertion at SS
     - clk_dac 304.0 ps, clk_h 300.4 ps, clk_q 342.2 ps (an SRAM clock pin)
   * - Skew at SS
     - 20.8 ps within clk_dac, 47.9 ps within clk_q with its SRAM pins, at
       most 14.7 ps at crossing registers
   * - SLVT share
     - 4.3% of 46,949 cells
   * - Clock gates
     - 44, all in the corrector and the mixer
   * - Own equivalence proof of the placed netlist
     - EQUIVALENT (exit 0)
   * - Scan shift, four-state and sync-phase simulations on the final
       netlist
     - PASS, each bad input failing; every chain shifts through all 7,116
       flops
   * - Routing congestion at the tree stage
     - band between the bank rows 58.2% of horizontal tracks, east region
       50.4%, no overflow

``make lp-handoff`` wrote the GDS, LEF, a Liberty view and a stand-alone SDC
for each mode and corner (each written in a session with one corner
loaded), the netlist, the SPEF and the crossing report, and read them back:
35 PASS lines in ``build/lp/handoff/check.txt``.

Release run
-----------

``signoff run signoff/awg_channel_lp.toml --release`` on the same build ended
with exit 0 after 3,106 s, beside a CI dry run and the first half hour of a
clean ``make signoff``::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  frozen       4 of 4 items passed, 426 s
   PASS  electrical   13 of 13 items passed, 586 s
   PASS  slack        48 of 48 items passed, 625 s
   PASS  power        5 of 5 items passed, 2454 s
   PASS  rtl          7 of 7 items passed, 3072 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS awg_channel_lp: 30 passed; not applicable: antenna, rebuilt,
   levels, faults

CI
--

A dry run of CI at df1d79c (the CI that lands) in a fresh clone with empty
``build/`` and ``HOME`` ended with exit 0 after 3,060 s. It ran beside the
release run above and the start of the clean ``make signoff``, with the load
average between 20 and 48, so the time is far above what an idle machine
takes. The low-power layout's function checks (lock, design, bench, coverage
and mutants) ran side by side with the other three levels', its global
placement passed the gate-unit check and its bad input, the floorplan and
scan check, the early sign-off (4 checks passed) and the equivalence proof
(EQUIVALENT), and the lockstep comparison passed with its bad input failing.
The earlier CI took 1,214 s on an idle machine (``runs/release-1.2.rst``);
this one adds one function run beside the others and about five minutes of
serial steps, so we expect about 25 minutes on an idle machine, over the
20-minute aim. That was not measured.

Clean rebuild
-------------

A clean ``make signoff SIGNOFF_OPTIONS=--record`` was started in a fresh
clone of a76eb7f (b5400d0's code with later records), and a second fresh
clone of 7a8e450 (the same code) built release 1.0's layout and then the
low-power layout's steps of ``make signoff`` by hand. Both were cut off once
in mid-run: a first clean run ran out of memory beside two other sign-off
runs, and later both builds' processes were ended together while the ECO's
and the low-power layout's sign-off ran. The steps after the last finished
one were then resumed in the same builds, the main one with the rest of the
Makefile's ``signoff`` recipe (from ``eco1-signoff`` on) and the other with
the low-power steps. Every layout came out byte for byte as before: final
DEF md5 2e7c2095 (release 1.0), 41bf0931 (release 1.1) and 6d114656 (the
low-power layout, the same as the working build's).

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Level
     - Clean build
   * - Release 1.0
     - layout, hand-off, SIGNOFF PASS (2,448 s), every own check and
       simulation PASS
   * - Release 1.1 (ECO)
     - layout, hand-off, SIGNOFF PASS (28 checks, 2,268 s), power tables,
       every own check and simulation PASS
   * - 1.25 GHz grade
     - layout byte for byte as released (final DEF md5 478b34d2) and
       hand-off PASS; its sign-off, checks and simulations were not run in
       this build, since its sign-off would have run beside the low-power
       one and two sign-off runs had exhausted the memory
   * - Low-power layout
     - layout, hand-off (35 PASS lines), gate units, own checks, congestion
       map, equivalence proof (EQUIVALENT), simulations and lockstep
       comparison PASS; SIGNOFF PASS (28 checks, 2,013 s; lock and record not
       applicable in a clone), 18.728 mW
