Window discard (release 2.3)
============================

Release 2.3 mends the discard of a step after an entry commit
(``doc/plan.rst``, Window discard) and lays the patched RTL out anew with
release 2.0's compact flow. The RTL change is ``eco/window_discard.patch`` on
release 2.2's patched RTL, made under ``build/compact_eco3`` by ``make
compact-eco3-source``. One layout was made (``make compact-eco3-layout``,
about four minutes on eight threads) and kept.

The defect
----------

Release 2.2's calibration loop set ``discard[bin]`` when a commit met an
open window of that bin and cleared it only when a dump of that bin was
captured. A window that ended short produced no dump, so the flag stayed set
and dropped the next dump of the bin, from whichever window or pulse it came.
The new test shows it on release 2.2's RTL (``make
compact-eco3-window-end-miss``):

.. code-block:: text

   BENCH FAIL window_end: (a) pulse end: sample 280 of the long pulse is
   0xf2410e5a, expected 0xf2390e38 from the committed entry after 1 step
   (0xf2410e5a with one step fewer)

The entry read back after the second pulse held three steps of tap 1 where
the rule gives four. The queued pulse (c) fails on the same sample and the
bin change case (b) on the entry of bin 12, eight steps expected and seven
found. On release 2.3 all four cases pass.

The layout
----------

Slack in ps from the whole sign-off runs, hold at FF. Cells are placed
instances, spares included.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22

   * - Figure
     - Release 2.2
     - Release 2.3
   * - Setup at SS (func)
     - +24.1
     - +27.2
   * - Hold at SS / FF (func)
     - +41.8 / +16.9
     - +36.5 / +15.5
   * - Hold at SS / FF (shift)
     - +40.5 / +15.1
     - +44.9 / +17.7
   * - Synthesis cells (sign-off's count), flops
     - 40,767, 7,334
     - 41,158, 7,274
   * - Placed cells, utilization
     - 48,835, 75.3%
     - 50,059, 75.6%
   * - Power on the workload at TT
     - 18.824 mW
     - 18.714 mW
   * - Static IR drop
     - 1.00% (7.02 mV)
     - 0.74% (5.15 mV)
   * - Band horizontal tracks at global route, gcells over 90%
     - 67%, 78
     - 67.8%, 104
   * - rst_n to trig_ready, SS / FF
     - 425.9 / 210.4 ps
     - 454.4 / 223.8 ps
   * - Mutants caught, all / control
     - 28 of 30, 19 of 20
     - 28 of 30, 20 of 20

Global routing had no overflow and the router left no violation. The
flow's final report read +16.8 ps of setup at SS on clk_dac and +16.8 ps
of hold at FF, and sign-off's slack read +27.2 ps and +15.5 ps. The 1,224
more placed cells follow the synthesis, which mapped the corrector into 408
more cells, and the repair stages after it. They were not traced further.

The first whole sign-off of the layout ran before the new test was in the
bench. It passed every check but ``record`` (no row for the new level yet),
and its mutant check left a control mutant alive:

.. code-block:: text

   note: survivor 108 (control): sideband_correlator.sv:241:
   u_sideband_correlator.capture_stale stuck at 0

That is the mark's clk_dac copy, which release 2.2's bench never needs.
With ``window_end`` in the ``entry`` run, the second whole sign-off
(``--record``) caught it and gave **SIGNOFF PASS**, 29 checks. The two
survivors left are release 2.2's mutants 4 and 27 in the history's valid
bits.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 844 s
   PASS  crossings    7 of 7 items passed
   PASS  frozen       4 of 4 items passed
   SIGNOFF PASS awg_channel_compact_eco3: 29 passed; not applicable: antenna,
   rebuilt, levels, faults, record

The crossing report lists the new paths, ``window_stale`` to
``capture_stale`` (clk_q to clk_dac, +571.9 ps setup and +140.3 ps hold at
SS) and ``dump_stale`` to the loop's ``capture_stale`` (clk_dac to clk_q,
+552.8 ps and +75.8 ps). The own checks on the final database all passed:
gate units, spares (greatest distance 24.6 um) and their bad inputs,
floorplan and scan (8 chains of 904 or 905 flops), clocks, cells (SLVT 3.4%),
the reset path, equivalence of the placed netlist, and the simulations
(unknowns, sync phase, scan shift, window end and its miss, release 2.2's
repairs and misses, release 2.1's walk edges). The picture is
``runs/compact-eco3-layout.png``.

Not checked: a timing simulation of the new flag's crossings (sign-off's
gate-level runs are without delays), and the cases listed in the README's
weaknesses.
