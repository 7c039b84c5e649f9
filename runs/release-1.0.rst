Release 1.0: clean sign-off
===========================

Release 1.0 is commit 1bb3551. We cloned it afresh, pointed ``build/`` at an
empty folder and ran, as one command in the background::

   make signoff SIGNOFF_OPTIONS=--record

It rebuilt synthesis, the layout to GDS and the hand-off views, ran the whole
sign-off command and then every own check on the final database. It ended with
exit 0 after 2,284 s (38 minutes). The synthesis netlist and the final DEF
are byte for byte those of the build of commit d88ca90 that passed the whole
sign-off before (``final.rst``), so every figure is the same as there, and
``runs/signoff.csv`` came out unchanged.

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - Step
     - Time (s)
     - Result
   * - layout
     - 288
     - synthesis to GDS, 40,263 cells at synthesis, 45,380 placed
   * - handoff
     - 260
     - 35 PASS lines in ``build/handoff/check.txt``, no FAIL
   * - signoff
     - 1,596
     - SIGNOFF PASS
   * - check-floorplan
     - 1
     - 7 PASS
   * - measure-clocks
     - 26
     - 42 PASS, 12 INFO
   * - measure-cells
     - 2
     - PASS, SLVT 3.4%
   * - crossing-report
     - 14
     - written, ``doc/crossing_report.rst``
   * - worst-paths
     - 15
     - 14 sections, 50 paths, 16 port lines (``worst-paths.rst``)
   * - congestion-map
     - 59
     - no overflow, band 58.0% and east 50.1% of horizontal tracks
   * - layout-picture
     - 13
     - ``doc/layout.png``, the same picture as before
   * - sims
     - 9
     - xcheck, sync-phase and scan-shift with their faults, all PASS

The sign-off report's closing lines:

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 970 s
   PASS  drc          3 of 3 items passed, 1015 s
           note: the deck ran on 51 of the die's 252 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 1075 s
   PASS  power        5 of 5 items passed, 1149 s
   PASS  constrained  19 of 19 items passed, 1172 s
   PASS  clocks       13 of 13 items passed, 1172 s
   PASS  sdc          22 of 22 items passed, 1172 s
   PASS  exceptions   3 of 3 items passed, 1172 s
   PASS  ir           2 of 2 items passed, 1273 s
   PASS  rtl          7 of 7 items passed, 1579 s
           note: not a full proof: 1116 of 22475 compare points rest on 20000 random cycles
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_dac_samples_per_cycle=1 bench_cal_latency_q_cycles=4.25 synth_cells=40263
   die_area_um2=22669 core_area_um2=22017 cell_area_um2=6566.9 wire_length_um=2.75e+05
   power_mw=20.601 period_ns=0.88889 setup_slack_ns=0.026611 hold_slack_ns=0.012087
   SIGNOFF PASS awg_channel: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The goals were: die area 22,669 um2 (at most 22,700), hold at FF +12.1 ps in
functional and +13.3 ps in shift mode (at least 10 ps each), the bench's
samples per cycle 1 and loop latency 4.25 clk_q cycles. The lock check was
not applicable in the clone, which had no locked files beside it;
``signoff lock`` passes in the repository, and lock passed in the release
run below.

Some of the own checks' lines:

.. code-block:: text

   PASS utilization      56.53 % of the core, setting 0.56 (target 56 +- 1 %)
   PASS macro_placement  11 macros in R0 or MY, banks west in two rows of four, register files east
   PASS insertion       clk_dac  ss   301.0 ps at u_iq_corrector/taps[27], limit 350 ps
   PASS insertion       clk_q    ss   344.2 ps at u_amplitude_1/u_macro/clk, limit 420 ps
   PASS skew            clk_q    ss    53.3 ps over 3817 registers, late arrivals 290.9 to 344.2 ps, limit 80 ps
   PASS crossing skew   clk_dac>clk_q ss   +14.9 ps over 77 data paths, worst u_trigger_slot/slot_index[0] to u_sequencer/slot_index_capture[0], limit 80 ps
   PASS slvt_share      3.4 % of 45380 cells (R 35171, L 8653, SL 1556), limit 32 %
   PASS func arcs_ss                block/view in ps, within 3.0 ps: dac_i[0] from clk_dac: late 429.44/429.91
   PASS func driving_cell           awg_channel_func_ss.lib against a view written without set_driving_cell: 150 clock-to-output timing groups, largest difference 0.00 ps
   PASS sync_phase: every clk_q rise after each of 24 syncs lands 8 clk_dac edges after it, modulo 4
   PASS scan_shift: every chain shifts its pattern through all 7114 flops to its scan output

Release run
-----------

On the same build we then ran::

   signoff run signoff/awg_channel.toml --release --out build/signoff/release

It ended with exit 0 after 1,433 s. With the locked files beside the clone,
lock ran too, and record compared the figures with the ``runs/signoff.csv``
just written:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  gatesim      24 of 24 items passed, 873 s
   PASS  drc          3 of 3 items passed, 909 s
   PASS  mutants      2 of 2 items passed, 970 s
   PASS  power        5 of 5 items passed, 1063 s
   PASS  ir           2 of 2 items passed, 1193 s
   PASS  rtl          7 of 7 items passed, 1418 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS awg_channel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The report marks it as a release run (``"release": true`` in
``report.json``), with nothing open.

What changed since the last whole sign-off
------------------------------------------

The layout is unchanged. Between d88ca90 and 1bb3551 the locked limits gained
the outline goal, the project gained the two goals on hold at FF, the
``[[retimed]]`` list was narrowed from the whole calibration loop and the
correlator's marker line to the two delay lines that the RTL comparison reads
with reversed element numbers, the bench gained the clk_dac stop in
``test=resets`` that catches the last control mutant, and the hand-off gained
the stand-alone SDC files, the view checks and the crossing report.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - d88ca90 (``final.rst``)
     - 1bb3551
   * - Control mutants caught
     - 19 of 20
     - 20 of 20
   * - Registers exempt from the RTL comparison
     - calibration loop and marker line (87 registers)
     - ``lead_*`` and ``marker_*`` only
   * - Compare points on random runs alone
     - 1,113 of 22,525
     - 1,116 of 22,475
   * - Checks passed / goals
     - 28 / 2
     - 27 (lock N/A in the clone) / 5

The checks' own fault targets are not steps of ``make signoff``. On the same
build afterwards, ``make check-floorplan-fault``, ``make handoff-fault`` and
``make worst-paths-fault`` each printed that every bad input failed as
expected. Not run here: ``make stopped-access``, which fails on the present
RTL and is listed in ``mutants.rst`` and the README.
