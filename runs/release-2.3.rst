Release 2.3
===========

Release 2.3 is the new layout of release 2.2's RTL with
``eco/window_discard.patch`` (``runs/compact-eco3.rst``). The release is
commit ea87123. Later commits change documents only.

Clean rebuild
-------------

``make signoff SIGNOFF_OPTIONS=--record`` of ea87123 ran in a fresh clone
with an empty ``build/`` and the lock beside it, under ``env -i`` with an
empty ``HOME``, alone on the machine. It ended with exit 0 after 7,816 s: all
85 steps passed, and each of the six levels that make signoff builds ended
its sign-off with **SIGNOFF PASS**, in 852 s (release 1.0), 915 s (1.1),
959 s (1.2), 964 s (1.3), 785 s (2.0) and 997 s (2.3).

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Level
     - Final DEF md5
     - As released
   * - release 1.0
     - 2e7c2095
     - byte for byte
   * - release 1.1
     - 41bf0931
     - byte for byte
   * - release 1.2
     - 478b34d2
     - byte for byte
   * - release 1.3
     - 6d114656
     - byte for byte
   * - release 2.0
     - dca4508b
     - byte for byte
   * - release 2.3
     - bc2caee0
     - the same as the working build's

Release 2.3's sign-off, from ``build/signoff/compact_eco3_full.log``:

.. code-block:: text

   PASS  crossings    7 of 7 items passed, 108 s
   PASS  frozen       4 of 4 items passed, 154 s
   PASS  slack        48 of 48 items passed, 173 s
   PASS  equiv        6 of 6 items passed, 269 s
   PASS  coverage     3 of 3 items passed, 505 s
   PASS  bench        17 of 17 items passed, 524 s
   PASS  drc          3 of 3 items passed, 585 s
   PASS  gatesim      24 of 24 items passed, 767 s
   PASS  power        5 of 5 items passed, 801 s
   PASS  ir           2 of 2 items passed, 842 s
   PASS  mutants      2 of 2 items passed, 899 s
   PASS  rtl          7 of 7 items passed, 981 s
   figures: synth_cells=41158 die_area_um2=18095 cell_area_um2=7033.9 power_mw=18.714
            setup_slack_ns=0.027217 hold_slack_ns=0.015455 timed_endpoints=31171
   SIGNOFF PASS awg_channel_compact_eco3: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The figures are those of the working build's run in ``runs/compact-eco3.rst``,
and ``runs/signoff.csv`` came out unchanged. Every own check and simulation
of release 2.3 passed in the same run: the hand-off (LEF byte for byte
release 2.0's, md5 f3edbd49), spares and their fault form, gate units,
floorplan and scan, clocks, cells, crossing report, worst paths, reset path
(454.4 ps at SS, 223.8 ps at FF), congestion map, equivalence of the placed
netlist, and the simulations (four-state, sync-phase, scan-shift, walk
edges, window end and its three misses on release 2.2's RTL, release 2.2's
repair tests and their misses on release 2.1's RTL). Release 2.1's walk
edges bad inputs and the walk error miss on release 2.0's RTL passed as
well. The checkout was left clean.

Release run
-----------

``signoff run signoff/awg_channel_compact_eco3.toml --release`` on the same
build, under ``env -i`` with an empty ``HOME``, ended with exit 0 after
1,089 s:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  frozen       4 of 4 items passed, 108 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS awg_channel_compact_eco3: 30 passed; not applicable: antenna,
   rebuilt, levels, faults

Release 2.2's layout is no longer part of make signoff; it runs as
released at commit 89f309f.
