Release 2.2
===========

Release 2.2 is the new layout of release 2.1's RTL with
``eco/functional_repairs.patch`` (``runs/compact-eco2.rst``). The release is
commit 9529bab. Later commits change documents and ``runs/signoff.csv`` only.

Clean rebuild
-------------

``make signoff SIGNOFF_OPTIONS=--record`` of 9529bab ran in a fresh clone
with an empty ``build/`` and the lock beside it, under ``env -i`` with an
empty ``HOME``, alone on the machine. It ended with exit 0: all 85 steps
passed (7,486 s of step time), and each of the six levels that make signoff
builds ended its sign-off with **SIGNOFF PASS**, in 839 s (release 1.0),
834 s (1.1), 1,033 s (1.2), 851 s (1.3), 794 s (2.0) and 1,011 s (2.2).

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
   * - release 2.2
     - 1023f4fa
     - the same as the working build's

Release 2.2's sign-off, from ``build/signoff/compact_eco2_full.log``:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 112 s
   PASS  crossings    7 of 7 items passed, 119 s
   PASS  slack        48 of 48 items passed, 155 s
   PASS  equiv        6 of 6 items passed, 188 s
   PASS  bench        17 of 17 items passed, 340 s
   PASS  coverage     3 of 3 items passed, 393 s
   PASS  drc          3 of 3 items passed, 554 s
   PASS  power        5 of 5 items passed, 614 s
   PASS  ir           2 of 2 items passed, 657 s
   PASS  gatesim      24 of 24 items passed, 672 s
   PASS  mutants      2 of 2 items passed, 759 s
   PASS  rtl          7 of 7 items passed, 1000 s
   figures: synth_cells=40767 die_area_um2=18095 cell_area_um2=6992.1 power_mw=18.824
            setup_slack_ns=0.02412 hold_slack_ns=0.015074 timed_endpoints=31411
   SIGNOFF PASS awg_channel_compact_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The figures are those of the working build's run in ``runs/compact-eco2.rst``.
Every own check and simulation of release 2.2 passed in the same run: the
hand-off (LEF byte for byte release 2.0's), spares and their fault form,
gate units, floorplan and scan, clocks, cells, crossing report, worst
paths, reset path (425.9 ps at SS, 210.4 ps at FF), congestion map,
equivalence of the placed netlist, and the simulations (four-state,
sync-phase, scan-shift, walk edges, the repair tests and their misses on
release 2.1's RTL). Release 2.1's walk edges bad inputs and the walk error
miss on release 2.0's RTL passed as well. The checkout was left clean but
for ``runs/signoff.csv``, which the run renewed and which is committed.

Not run for this release: ``signoff run ... --release`` of the level.
Release 2.1's metal-only change is no longer part of make signoff; it runs
as released at commit fa17661.
