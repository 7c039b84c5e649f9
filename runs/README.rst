Runs
====

Each row is a run of the flow that decided something. Slack is the worst at
SS (setup) and at SS and FF (hold), in ps, from the flow's own reports and,
for the final row, from the sign-off run; the
placed and trial-tree rows use parasitics estimated from the placement, the
routed rows extracted ones. Overflow is global routing's, DRC the router's
violations after detailed routing. SRAM timing rests on the typical-only
views with a 10% derate, so every slack that touches a macro is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 16 10 12 9 7 13 8 6 10 9

   * - Run
     - RTL
     - Stage reached
     - WNS
     - TNS
     - Hold SS / FF
     - Overflow
     - DRC
     - Cells
     - Util. %
   * - trial, two taps
     - 30fe060
     - trial tree
     - 0 (+8.7)
     - 0
     - not repaired (-66 at crossings)
     -
     -
     - 38,271
     - 57.0
   * - balanced trees, three taps
     - 2e9fc01
     - GDS
     - 0 (+20.4)
     - 0
     - +28 / +8.6
     - 0
     - 0
     - 45,200
     - 58.1
   * - reset release retimed
     - e979483
     - GDS, whole sign-off (FAIL: gatesim, rtl)
     - 0 (+18.4)
     - 0
     - +32.6 / +10.6
     - 0
     - 0
     - 45,534
     - 58.0
   * - final
     - d88ca90
     - GDS, whole sign-off (PASS)
     - 0 (+26.6)
     - 0
     - +33.2 / +12.1
     - 0
     - 0
     - 45,380
     - 58.0
   * - release 1.0, clean ``make signoff``
     - d88ca90 (at 1bb3551)
     - GDS, whole sign-off (PASS), ``--release`` (PASS)
     - 0 (+26.6)
     - 0
     - +33.2 / +12.1
     - 0
     - 0
     - 45,380
     - 58.0
   * - first ECO, probe against a whole resynthesis
     - ECO at 0be1503
     - GDS, sign-off probe (FAIL: equiv, frozen, crossings)
     - 0 (+25.3, flow)
     - 0
     - +33.9 / +13.6 (flow)
     - 0
     - 0
     - 45,639
     - 58.1
   * - first ECO, trial
     - ECO at 965b7f9
     - GDS, whole sign-off (FAIL: record only)
     - 0 (+26.7)
     - 0
     - +33.7 / +12.3
     - 0
     - 0
     - 45,862
     - 58.2
   * - release 1.1, first clean ``make signoff``
     - ECO at bc54821
     - GDS, whole sign-off of both levels (PASS), ``--release`` (PASS); own ECO simulations FAIL (no RTL listed)
     - 0 (+26.7)
     - 0
     - +33.7 / +12.3
     - 0
     - 0
     - 45,862
     - 58.2
   * - release 1.1, clean ``make signoff``
     - ECO at f979634
     - GDS, whole sign-off of both levels (PASS), ``--release`` (PASS)
     - 0 (+26.7)
     - 0
     - +33.7 / +12.3
     - 0
     - 0
     - 45,862
     - 58.2

   * - 1.25 GHz grade, trial 1 (derived pins)
     - ECO at 1f1e721
     - GDS, whole sign-off (FAIL: frozen pins, hold goal, record)
     - 0 (+8.1; sign-off +18.3)
     - 0
     - +29.7 / +11.3 (sign-off FF +9.4)
     - 0
     - 0
     - 47,651
     - 59.0
   * - 1.25 GHz grade, trial 2 (release 1.0's pins)
     - ECO at 1f1e721
     - GDS
     - 0 (+6.6)
     - 0
     - +32.2 / +11.3
     - 0
     - 0
     - 47,549
     - 59.0
   * - 1.25 GHz grade, hold repair at 20 ps
     - ECO at 4390459
     - GDS, whole sign-off (FAIL: record only), hand-off
     - 0 (+15.8; sign-off +16.2)
     - 0
     - +35.9 / +14.0 (sign-off)
     - 0
     - 0
     - 49,123
     - 59.6
   * - release 1.2, clean ``make signoff``
     - ECO at 4390459
     - GDS, whole sign-off of all three levels (PASS), ``--release`` of the
       grade (PASS)
     - 0 (+16.2)
     - 0
     - +35.9 / +14.0
     - 0
     - 0
     - 49,123
     - 59.6

   * - low power, trial 1 (gates on every enable, no RTL change)
     - ECO (release 1.1)
     - GDS, power check
     - 0 (+22.8)
     - 0
     - +38.6 / +17.3
     - not kept
     - not kept
     - 46,016
     - 58.3
   * - low power, trial 2 (datapath patch, gates everywhere)
     - ECO and lp patch (b61cf04)
     - GDS, power check
     - 0 (+30.7)
     - 0
     - +38.5 / +14.5
     - not kept
     - not kept
     - 46,097
     - 58.6
   * - low power, trial 3 (gates in corrector and mixer, 8 bits)
     - ECO and lp patch (b61cf04)
     - GDS, power check
     - 0 (+24.0)
     - 0
     - +38.7 / +14.9
     - 0
     - 0
     - 46,725
     - 58.8
   * - low power, trial 4 (32 bits, ceiling 345 ps)
     - ECO and lp patch (b61cf04)
     - GDS, power check
     - 0 (+17.8)
     - 0
     - +39.4 / +16.2
     - 0
     - 0
     - 47,379
     - 58.7
   * - low power, trial 5 (4 with clusters of 32)
     - ECO and lp patch (b61cf04)
     - GDS, power check
     - 0 (+21.8)
     - 0
     - +38.5 / +14.3
     - 0
     - 0
     - 46,846
     - 58.5
   * - low power, trial 6 (SLVT gate)
     - ECO and lp patch (b61cf04)
     - GDS, power check, whole sign-off (FAIL: electrical)
     - 0 (+29.1; sign-off +39.8)
     - 0
     - +36.9 / +15.0 (sign-off FF +14.2)
     - 0
     - 0
     - 46,931
     - 58.6
   * - low power, trial 7 (6 with clusters of 32)
     - ECO and lp patch (b61cf04)
     - GDS, power check
     - 0 (+25.8)
     - 0
     - +38.4 / +14.8
     - 0
     - 0
     - 46,395
     - 58.4
   * - release 1.3, trial 6 with the repair stage
     - ECO and lp patch, at b5400d0
     - GDS, whole sign-off (PASS), hand-off
     - 0 (+29.2; sign-off +39.8)
     - 0
     - +34.9 / +14.3 (sign-off)
     - 0
     - 0
     - 46,949
     - 58.6
   * - compact, trial 1 (release 1.x's arrangement)
     - release 1.3's netlist
     - GDS, sign-off slack and electrical (PASS)
     - 0 (+17.3; sign-off +23.9)
     - 0
     - +16.3 at FF
     - 4
     - 0
     - 47,464
     - 73.8
   * - compact, trial 2 (descriptor memory at the band's west end)
     - release 1.3's netlist
     - GDS
     - 0 (+20.4)
     - 0
     - +16.1 at FF
     - 0
     - 0
     - 48,006
     - 74.1
   * - compact, trial 3 (spares tied, repair from extracted wires)
     - release 1.3's netlist
     - GDS, whole sign-off (FAIL: record only)
     - 0 (+23.2; sign-off +29.3)
     - 0
     - +40.0 / +16.8 (sign-off)
     - 0
     - 0
     - 47,650
     - 74.0
   * - compact, trial 4 (spares off the clock spine)
     - release 1.3's netlist
     - GDS, whole sign-off (PASS)
     - 0 (+21.0; sign-off +28.5)
     - 0
     - +38.2 / +11.4 (sign-off)
     - 0
     - 0
     - 48,683
     - 74.4
   * - compact, trial 5 (hold stage), kept
     - release 1.3's netlist
     - GDS, whole sign-off, hand-off
     - 0 (+21.0)
     - 0
     - +15.8 at FF
     - 0
     - 0
     - 48,684
     - 74.4
   * - release 2.1, first form (6012d26), flag cut by ``rst_n``
     - release 1.3's with ``eco/walk_error.patch`` of 6012d26
     - GDS, whole sign-off, hand-off
     - 0 (+21.0)
     - 0
     - +15.6 at FF
     - 0
     - 0
     - 48,684 (20 spares used)
     - 74.4
   * - release 2.1, metal-only change on trial 5
     - release 1.3's with ``eco/walk_error.patch``
     - GDS, whole sign-off, hand-off, clean rebuild, ``--release``
     - 0 (+21.0)
     - 0
     - +15.7 at FF
     - 0
     - 0
     - 48,684 (20 spares used)
     - 74.4
   * - release 2.2, layout 1 (pclk flag retimed alone)
     - release 2.1's with ``eco/functional_repairs.patch``, first form
     - GDS, locked bench (FAIL: ``test=resets``)
     - 0 (+26.3)
     - 0
     - +13.2 at FF
     - 0
     - 0
     - 49,455
     - 75.5
   * - release 2.2, layout 2 (``mem_cut``)
     - second form
     - GDS, whole sign-off (FAIL: crossings, frozen)
     - 0 (+18.7)
     - 0
     - +15.8 at FF
     - 0
     - 0
     - 48,605
     - 75.1
   * - release 2.2, layout 3 (two-flop chain, pins copied), kept
     - final form
     - GDS, whole sign-off (PASS but record), hand-off
     - 0 (+24.1, sign-off)
     - 0
     - +16.9 / +15.1 at FF (func / shift, sign-off)
     - 0
     - 0
     - 48,835
     - 75.3
   * - release 2.3, layout 1, kept
     - release 2.2's with ``eco/window_discard.patch``
     - GDS, whole sign-off (PASS but record, then PASS with ``--record``),
       hand-off, clean rebuild, ``--release``
     - 0 (+27.2, sign-off)
     - 0
     - +15.5 / +17.7 at FF (func / shift, sign-off)
     - 0
     - 0
     - 50,059
     - 75.6

Records
-------

* ``first-synthesis.rst``: the cell count by unit and the tap count.
* ``trial-tree.rst``: crossing skew at the trial tree and the balanced trees.
* ``final.rst``: the whole sign-off run on the final layout.
* ``mutants.rst``: the mutant check and the bench checks that answered its
  survivors, and the bridge fault that the last one uncovered.
* ``release-1.0.rst``: the clean ``make signoff`` and the ``--release`` run
  of release 1.0, with the time of each step.
* ``worst-paths.rst``: the five worst paths of each clock, the port margins
  and the routing congestion of the release layout.
* ``eco1.rst``: the first functional ECO, its patch, cones, layout stage,
  bench and sign-off.
* ``release-1.1.rst``: the clean ``make signoff`` of both levels and the
  ``--release`` run of release 1.1.
* ``fast.rst``: the first layouts of the 1.25 GHz grade, the pins, the hold
  margin and the sign-off of the grade layout.
* ``release-1.2.rst``: the clean ``make signoff`` of all three levels and the
  ``--release`` run of the grade.
* ``lp.rst``: the trial layouts of the low-power layout, judged by the power
  check, the sign-off of the kept one and its repair stage.
* ``release-1.3.rst``: the sign-off, hand-off and ``--release`` runs of the
  low-power layout, and the clean ``make signoff`` of all four levels.
* ``scan-tree-slew.rst``: why the repair stage read less slew on the scan
  trees than sign-off, and the repair from the extracted wires.
* ``compact.rst``: the trial layouts of the compact derivative, the hold
  stage and the kept layout's picture.
* ``release-2.0.rst``: the sign-off, hand-off and ``--release`` runs of the
  compact layout, and the clean ``make signoff`` of all five levels.
* ``compact-eco1.rst``: the metal-only change of release 2.1, the cells used
  by set, the nets routed again, the timing of the new paths, and the first
  form's failure in ``test=walk_edges``.
* ``release-2.1.rst``: the sign-off, clean ``make signoff`` of all six levels
  and ``--release`` run of release 2.1.
* ``compact-eco2.rst``: the three layouts of release 2.2's repaired RTL,
  what failed in the first two, and the sign-off of the kept one.
* ``release-2.2.rst``: the clean ``make signoff`` of all six levels and the
  ``--release`` run of release 2.2.
* ``compact-eco3.rst``: release 2.3's layout, the defect as the new test
  shows it, the mutant that the first sign-off left and the figures against
  release 2.2.
* ``release-2.3.rst``: the clean ``make signoff`` of all six levels and the
  ``--release`` run of release 2.3.
