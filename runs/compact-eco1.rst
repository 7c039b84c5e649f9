Metal-only change for a sticky walk error (release 2.1)
=======================================================

Release 2.1 makes ``STATUS.WALK_ERROR`` sticky (``doc/interface.rst``, Walk
errors) with release 2.0's spare cells and metal alone. The RTL change is
``eco/walk_error.patch`` and the mapping ``eco/walk_error_eco.tcl``; the plan
(``doc/plan.rst``, Metal-only change for a sticky walk error) derives both.
``flow/eco_spare.tcl`` starts from release 2.0's final database, whose DEF
rebuilds byte for byte (md5 dca4508b), and ``make compact-eco1-layout`` then
runs the flow's final stage, the GDS merge, the figures of each mode and
corner and the timing of the new paths. The whole change takes about a
minute on eight threads.

The stage
---------

1. It finds every net that the change reads by a pin on it, before anything
   changes.
2. Each used flop takes the clock leaf of its own tree nearest to it.
3. Each used spare pin leaves its set's tie net for its design net, and
   ``dont_touch`` is lifted for the change and set again after it.
4. Each used flop goes into a scan chain ahead of a chained register of its
   own leaf, and the stage writes the new chain record.
5. Global routing runs incrementally, only the touched nets lose their
   wires, and detailed routing routes them again.
6. It stops if any cell has changed master, place or orientation, or if a
   cell has come or gone. ``make compact-eco1-stage-fault`` moves one spare
   flop by its width and sees the stage stop on it.

The record (``build/compact_eco1/route/eco_spare.txt``):

.. list-table::
   :header-rows: 1
   :widths: 14 44 42

   * - Set
     - Cells used
     - Clock leaf and scan link
   * - spare_2_0
     - flop, nand2_0, nor2_0, nor2_1
     - ``clknet_leaf_12__1147_`` (clk_q), 1.2 um; ahead of
       ``u_sequencer/queue_tail[1]`` on chain 2
   * - spare_2_1
     - flop, inv_0, nand2_0, nand2_1, aoi22
     - ``clknet_leaf_42__1147_`` (clk_q), 3.2 um; ahead of
       ``u_sequencer/bridge_read_data[19]`` on chain 3
   * - spare_2_2
     - flop, nand2_0, nor2_0, aoi22
     - ``clknet_leaf_6__1157_`` (pclk), 0.7 um; ahead of
       ``u_control_registers/reg_image_step[28]`` on chain 3
   * - spare_2_3
     - flop, nand2_0, nand2_1, nor2_0, nor2_1, oai22, inv_0
     - ``clknet_leaf_18__1157_`` (pclk), 1.6 um; ahead of
       ``u_control_registers/reg_image_base[1]`` on chain 4

20 spare cells, 72 of their pins. The existing NOR2 ``u_apb_bridge/_2338_``
that formed the old STATUS bit has both inputs on the sticky flop's QN, and
``walk_error``'s D pin takes the new flag logic. 51 nets were routed again:
the four clock leaves, the nets of the change, the four sets' tie nets and
the design nets that gained or lost a pin (the sources that gained a load,
among them ``walk_error``'s QN, the scan links and enables, and the nets
that ``walk_error`` and ``_2338_`` left). Detailed
routing ended with 0 violations. The chains are 889 to 892 flops long,
against 889 to 890 in release 2.0.

Timing
------

Worst slack through the used cells of each set, in ps, from
``build/compact_eco1/final/paths.txt`` (``flow/eco_paths.tcl``, extracted
parasitics, one session per mode and corner):

.. list-table::
   :header-rows: 1
   :widths: 16 17 17 17 17 16

   * - Set
     - Setup SS, func
     - Hold SS, func
     - Hold FF, func
     - Setup SS, shift
     - Hold FF, shift
   * - spare_2_0
     - 2,611.7
     - 91.9
     - 37.0
     - 8,862.8
     - 37.0
   * - spare_2_1
     - 2,611.7
     - 70.7
     - 25.5
     - 8,862.8
     - 25.5
   * - spare_2_2
     - 9,206.0
     - 63.8
     - 22.4
     - 9,432.2
     - 22.4
   * - spare_2_3
     - 4,754.9
     - 67.2
     - 22.9
     - 9,216.9
     - 22.9

The flag's crossing from ``u_sequencer/walk_error`` to
``u_apb_bridge/u_status_sync/meta[0]`` has 3,263.5 ps of its maximum delay
to spare at SS and 3,425.0 ps at FF. No hold buffer was needed.

The flow's figures of the whole layout against release 2.0's
(``build/compact/flow/final/figures.txt`` and
``build/compact_eco1/final/figures.txt``):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 2.0
     - Release 2.1
   * - Setup clk_dac, SS
     - +21.0 ps
     - +21.0 ps
   * - Hold clk_q / pclk, FF
     - +17.8 / +16.2 ps
     - +17.8 / +16.6 ps
   * - Hold scan_clk, FF
     - +15.8 ps
     - +15.7 ps
   * - Removal (hold, asynchronous), SS
     - +77.2 ps
     - +109.4 ps
   * - clk_q registers, mean / latest insertion, SS
     - 3,809, 317.0 / 320.5 ps
     - 3,811, 317.1 / 320.6 ps
   * - pclk registers, mean / latest insertion, SS
     - 477, 210.4 / 213.1 ps
     - 479, 210.6 / 213.2 ps

The removal figure moved with the rerouted nets; the path behind it was not
traced. The picture (``runs/compact-eco1-layout.png``, ``make
compact-eco1-layout-picture``) marks the four used sets in the band.

Sign-off
--------

See the README for the whole sign-off of this layout and the run that made
its figures.

The first form of the change
----------------------------

The first layout of the change (final DEF 2853ea46, whole sign-off PASS)
masked the delay stages with ``q_running`` alone. A second bench run
written from the interface, ``test=walk_edges`` (``make
compact-eco1-walk-edges``), then failed in every one of its 20 runs, on
case (c) alone: with ``rst_n`` falling 0.05 to 4 ns after the clk_q edge
that issues a walk's last sample, the flag stood one clk_q cycle (3.556 ns)
or two, and where no pclk edge fell inside it the error was lost, although
the interface says a counted error's flag stands its three cycles::

   BENCH FAIL walk_edges: (c) rst_n fell 0.05 ns from the issuing edge at 33938.020 ns,
     0.650 ns after a pclk edge, with WALK_ERROR 0 before: the counted error's flag
     stood 3.556 ns, from 33938.020 to 33941.576 ns, not three clk_q cycles

``q_running`` clears at once as ``rst_n`` falls, so it cut the flag short.
The mask now passes while the flag itself is up (``q_running | walk_error``),
which a NAND2 of ``q_stopped`` and the flag's QN gives in place of the
second inverter of spare_2_1, so the cell count stays at 20. The delay
stages still cannot raise a flag at power-up or after a restart, since the
flag is then low and ``q_running`` rises only once they are flushed. With
the change, all 20 runs of ``test=walk_edges`` pass, and ``make
compact-eco1-walk-edges-fault`` sees the first form's mask (and two other
bad inputs) fail.

What was not checked
--------------------

* ``test=walk_edges`` sweeps the windows in zero-delay RTL simulation, where
  the synchronizers' capture window has no width, so the outcomes inside a
  window come only from the order of events in one time step. It runs pclk
  at 10 ns only, starts no APB access as ``rst_n`` falls, and does not vary
  the APB side's own reset retiming. No netlist runs it.
* No ATPG tool is installed, so the stuck-at coverage of the stitched flops
  and their logic is not measured.
* The mapping finds its source nets by generated cell names of release
  2.0, which rebuilds byte for byte. The stage checks that each exists, and
  sign-off's equivalence check compares the result with the patched RTL.
