The compact derivative
======================

The compact derivative is release 1.3's design (the low-power layout's
synthesis netlist, copied from ``build/lp/flow/synth``) laid out at 1.125 GHz
in a die of 153.36 x 117.99 um, 18,095 um2, against 22,669 um2 for release
1.x. Each trial ran the whole flow from the floorplan to GDS on eight threads
in a folder of its own (``make compact-layout COMPACT_FLOW=build/compact/tN``,
about eight minutes) with the settings of ``compact/`` at the time, and was
judged at global placement and global route (placed slack at SS, the
congestion map of its tree database, ``make congestion-map``) before its
routed figures. Slack is in ps at SS from the flow's own reports, hold the
worst at FF, unless a line names sign-off.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 9 9 9 8 8 8

   * - Trial
     - Change
     - Overflow
     - Band gcells over 90%
     - Setup placed / routed
     - Hold FF routed
     - Cells routed
     - Util. routed
     - Spares
   * - 1
     - release 1.x's arrangement in the compact die, descriptor memory in
       the middle of the band
     - 4
     - 181
     - -1.7 / +17.3
     - +16.3
     - 47,464
     - 73.8%
     - clock pins untied
   * - 2
     - descriptor memory at the band's west end
     - 0
     - 98
     - +8.2 / +20.4
     - +16.1
     - 48,006
     - 74.1%
     - clock pins untied
   * - 3
     - 2 with every spare input tied and the repair stage reading its
       extracted wires
     - 0
     - 109
     - +8.2 / +23.2
     - +15.8
     - 47,650
     - 74.0%
     - pass
   * - 4
     - 3 with the spare sets kept off the clock spine
     - 0
     - 109
     - +8.2 / +21.0
     - +16.2
     - 48,683
     - 74.4%
     - pass
   * - 5
     - 4 with a hold stage on the routed database (kept)
     - 0
     - 109
     - +8.2 / +21.0
     - +15.8
     - 48,684
     - 74.4%
     - pass

Trial 1: the released arrangement
---------------------------------

The first trial kept release 1.x's arrangement and let ``flow/macros.tcl``
scale it to the new core: banks in two rows of four flush with the north and
south edges, the descriptor memory in the middle of the band 17 um from the
west edge, the register files in the east corners. The floorplan filled
69.9% of the core (66.1% of the rows beside the macros) and global placement
70.8%. Placed timing at SS was close to release 1.3's at the same stage
(clk_dac -1.7 ps against -5.8 ps, before repair).

Global routing ended with 4 gcells over capacity, all in the band on the
descriptor memory's east half (x 22.2 to 23.9 um, y 57.6 to 64.4 um):

.. code-block:: text

   violation type: Horizontal congestion
       srcs: net:_1143_ net:net3043 net:net3479 net:net3489 net:net3491 net:net3496 net:u_sequencer\/_0548_
       comment: capacity:6 usage:7 congestion:1
       bbox = (22.2300, 57.5700) - (22.8000, 58.1400) on Layer -

.. image:: compact-congestion-t1.png
   :width: 420

The band had 67.7% of its horizontal tracks in use (58.2% in release 1.3)
and 181 gcells over 90%, the worst at the descriptor's west edge. The nets
over capacity are the sequencer's. The sequencer filled the band's west half
(x 4 to 42 um), and the descriptor memory, 11.2 um tall in a band of 31.8 um,
split it into two slots of about 6 um, so its horizontal nets crossed the
macro on M6 alone. The router still finished with no violation, and sign-off's
slack and electrical checks on this layout passed (setup +23.9 ps, hold
+14.8 ps), but the rule is no overflow before detailed routing.

Fix: the descriptor memory moves to the band's west end, on the south bank
row's halo and 4 um from the west edge, a gap too narrow for a row where the
west pins' nets pass it. Its pins still face east, towards the sequencer.

Trial 2: descriptor memory at the band's west end
-------------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Figure
     - Trial 1
     - Trial 2
   * - Global-route overflow (gcells)
     - 4
     - 0
   * - Band, horizontal tracks in use
     - 67.7%
     - 67.3%
   * - Band gcells over 90%, horizontal
     - 181
     - 98
   * - Band's worst gcell
     - 100% at (18.0, 59.0) um
     - 97.2% at (4.8, 50.4) um
   * - Setup at SS, routed
     - +17.3 ps
     - +20.4 ps

The overflow went, and the band's worst gcell moved to the gap west of the
descriptor memory, where the west pins' nets turn. The spare-cell check on
the final DEF then failed:

.. code-block:: text

   FAIL inputs_tied      19 of 475 inputs not on their own set's tielo net alone; spare_0_4_flop/CLK input not tied; ...
   PASS distance         greatest 24.9 um (limit 25 um) at u_amplitude_4/read_data[53]$_DFFE_PP_ to spare_2_0

The insertion script tied the input pins of type signal, and the spare
flop's clock pin is of type clock (review finding C1). It now ties both. The
greatest distance from a register to a set came within 0.1 um of the plan's
25 um, at the mouth of the first south channel, because the band's west set
moves north of the descriptor's halo (finding C3), so the limit became 30 um.

Trial 3: every spare input tied, repair from the extracted wires
----------------------------------------------------------------

Trial 3 took the fixed spare cells and the repair stage's new path
(``set scan_tree_repair cause``, ``runs/scan-tree-slew.rst``), which hands
the stage's extraction to the timer through a SPEF and repairs with the
ordinary 10% margin. On this smaller die the trees needed nothing: the
stage read 0 violations and a worst tree slew of 228 ps with the wires, and
changed no cell. The whole sign-off of this layout
(``signoff run signoff/awg_channel_compact.toml -D layout=build/compact/t3``)
passed 29 checks and failed only ``record``, since the configuration had no
row in ``runs/signoff.csv`` yet: setup +29.3 ps at SS, hold +16.8 ps at FF in
both modes, 18.682 mW on the workload, IR drop 0.94%. ``make measure-clocks``
read the latest clk_dac register at 299.4 ps and the latest clk_q sink at
341.3 ps (an SRAM clock pin) at SS, and 20.0 ps of crossing skew.

Trial 4: spare sets off the clock spine
---------------------------------------

The review found that a spare set had landed on the clock spine, a row of
fixed cells at the core's centre, and that legalization had spread it over
three rows (finding C4). Trial 4 counts the spine's cells as keep-outs for
the sets. Nothing else changed, but the placement around the spine moved, and
the tree builder then grew the clk_q tree one level deeper (6 against 5),
so the chain ahead of the clk_dac mux took 4 buffers instead of 3 to bring
clk_dac to the clk_q mean:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Figure (SS, routed)
     - Trial 3
     - Trial 4
   * - clk_q tree levels, buffers
     - 5, 180
     - 6, 204
   * - Latest clk_dac register
     - 299.4 ps
     - 327.4 ps
   * - Latest clk_q sink (SRAM clock pin)
     - 341.3 ps
     - 361.0 ps
   * - Crossing skew
     - 20.0 ps
     - 21.6 ps
   * - Hold buffers
     - 5,284
     - 6,052

Both stay inside the limits (350 ps on clk_dac, 420 ps on the divided clocks,
80 ps of skew), and we went on with trial 4, whose settings are the committed
ones, rather than revert a review fix for a tree that happened to come out
shorter. The cause of the extra level was not traced further than the moved
placement. The whole sign-off of trial 4 (``--record``) ended with
**SIGNOFF PASS** (29 checks): setup +28.5 ps at SS, hold +16.5 ps at FF in
functional mode and +11.4 ps in shift mode, 18.683 mW, IR drop 0.83%.

The flow's own port table (``make worst-paths``) read less hold than that on
one path, at FF in shift mode:

.. code-block:: text

   port  scan_inputs  7.8  scan_in[1]  u_nco/capture_ftw[22]$_DFF_P_  scan_clk  scan_clk

Chain 1 starts at the NCO, about 110 um from its pin, and its first flop's
scan_clk leaf is among the latest. The placement stages repair hold with
20 ps on estimated wires, and the routed wires took 12 ps of it here (16.6 ps
on the same path in trial 3). Sign-off read 11.4 ps, 1.4 ps over the goal,
so the margin rested on the step between the two extractions.

Trial 5: hold stage on the routed database (kept)
--------------------------------------------------

The fix is a scripted stage on the routed database, ``flow/eco_hold.tcl``,
which the compact layout runs after the electrical repair
(``ROUTE_HOLD_ECO``). It reads SS and FF with the extracted wires, finds the
endpoints under 15 ps in functional mode and then in shift mode, puts one
buffer in front of each, legalizes the new cell with every other cell
locked, and routes only the nets that it touches. Repair's own hold pass was
tried first on trial 4's database: it reported no violation in functional
mode and one in shift mode, yet padded every endpoint that meets hold
narrowly and inserted 1,282 buffers and resized 186 cells, rerouting 2,804
nets, so it is not used.

.. code-block:: text

   hold_shift_before_ps 8.8
   short shift u_nco/capture_ftw[22]$_DFF_P_/SI 8.8
   hold_shift_after_ps 15.8
   buffers_inserted 1
   nets_rerouted 2

Everything before the hold stage is trial 4 byte for byte. The flow's final
reports read +15.8 ps on that path at FF and +21.0 ps of setup at SS, and the
router ended with no violation. The kept layout's picture:

.. image:: compact-layout.png
   :width: 420

Its sign-off and own checks are in ``runs/release-2.0.rst``.
