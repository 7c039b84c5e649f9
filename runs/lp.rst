The low-power layout
====================

The low-power layout is release 1.1's RTL with ``lp/datapath_enable.patch``,
synthesized with clock gates on register enables and laid out anew at
1.125 GHz in release 1.0's outline and pins (``make lp-layout``, into
``build/lp``). Each trial ran the whole flow from synthesis to GDS in four to
five minutes on eight threads, in a folder of its own
(``make lp-layout LP_FLOW=build/lp/tN`` with the trial's gating setting and
settings file), and was judged by sign-off's power check on the workload
(``make lp-power LP_TRIAL=build/lp/tN``) beside the flow's own figures at the
final stage. Power is in mW at TT, slack and skew in ps at SS. The tables by
class and clock domain come from ``make power-tables`` on each power run.

Release 1.1
-----------

Sign-off's power check on release 1.1's final layout
(``signoff run signoff/awg_channel_eco1.toml --only power``, this commit's
build) read 20.608 mW: 10.900 for the macros' fixed figure, 1.503 of macro
Liberty power, 4.798 sequential, 2.239 in the clock tree and 1.167
combinational. The 2,108 free clk_dac registers take 3.178 mW at 1.51 uW
each. Among them, the corrector's and mixer's pipeline stages (1,332
registers, 1.98 mW) load new data in 4 to 7% of cycles, and their units'
``valid`` is high in 14.3% of cycles. ``doc/plan.rst`` has the tables.

Trials
------

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 9 9 9 9 9 10

   * - Trial
     - Change
     - Power
     - Seq.
     - Clock
     - Setup clk_dac
     - Crossing skew
     - Cells
     - Gates added
   * - 1.1
     - release 1.1 (ECO on release 1.0's layout)
     - 20.608
     - 4.798
     - 2.239
     - +25.3
     - 17.2
     - 45,380
     - 0
   * - 1
     - gates on every enable of 8 bits or more, RTL of release 1.1, RVT gate
     - 20.180
     - 4.400
     - 2.203
     - +22.8
     - 58.7
     - 46,016
     - 156
   * - 2
     - 1 with the datapath patch
     - 18.810
     - 2.919
     - 2.308
     - +30.7
     - 83.3
     - 46,097
     - 324
   * - 3
     - patch, gates in the corrector and mixer alone, 8 bits
     - 19.249
     - 3.280
     - 2.374
     - +24.0
     - 57.0
     - 46,725
     - 168
   * - 4
     - 3 with 32 bits a gate and the clk_dac ceiling at 345 ps
     - 18.716
     - 3.268
     - 1.854
     - +17.8
     - 32.2
     - 47,379
     - 44
   * - 5
     - 4 with leaf clusters of 32
     - 18.667
     - 3.273
     - 1.815
     - +21.8
     - 22.5
     - 46,846
     - 44
   * - 6
     - 4 with the SLVT gate (kept)
     - 18.728
     - 3.282
     - 1.883
     - +29.1
     - 15.7
     - 46,931
     - 44
   * - 7
     - 6 with leaf clusters of 32
     - 18.618
     - 3.279
     - 1.784
     - +25.8
     - 27.7
     - 46,395
     - 44

By unit, in mW (``make power-tables`` on each trial's power run):

.. list-table::
   :header-rows: 1
   :widths: 10 18 18 18 18 18

   * - Trial
     - Corrector
     - Mixer
     - Clock tree and gates
     - Sequencer
     - Bridge
   * - 1.1
     - 2.340
     - 0.796
     - 2.239
     - 0.183
     - 0.146
   * - 1
     - 2.322
     - 0.759
     - 2.202
     - 0.074
     - 0.129
   * - 2
     - 1.215
     - 0.395
     - 2.307
     - 0.074
     - 0.129
   * - 3
     - 1.215
     - 0.398
     - 2.374
     - 0.183
     - 0.147
   * - 4
     - 1.184
     - 0.389
     - 1.854
     - 0.183
     - 0.147
   * - 5
     - 1.201
     - 0.397
     - 1.815
     - 0.183
     - 0.146
   * - 6
     - 1.196
     - 0.395
     - 1.883
     - 0.183
     - 0.147
   * - 7
     - 1.194
     - 0.394
     - 1.783
     - 0.183
     - 0.147

The other units stayed within 0.02 mW of release 1.1 in every trial, but for
the calibration loop in trials 1 and 2 (0.456 against 0.511 mW), whose
history rows got gates there.

Setup, crossing skew (the larger of clk_q to clk_dac and back, over the
registers at crossings) and cells are the flow's figures at the final stage;
release 1.1's are release 1.0's, whose layout the ECO keeps. The smallest
hold slack in the flow's figures (SS and FF, both modes) stayed between
+14.3 and +17.3 ps in every trial.

Trial 1 let synthesis gate every enable of 8 bits or more, with no RTL
change. It gated 1,222 bits in 156 gates, nearly all on clk_q (the sequencer
queue, the bridge snapshot, the memories' read data), and saved 0.43 mW,
0.36 of it in the clk_q registers. The gated clk_q branches came one gate
later, the chains balance the other trees to the clk_q mean, and the
clk_dac chain stopped at its ceiling::

   delay chain clk_dac input: 1 buffers, tree_mean 310.9 ps against 313.7 ps

so the crossing skew went from 17 ps to 59 ps. Trial 2 added the datapath
patch, which gave synthesis enables on the corrector's and mixer's stages
(2,554 bits in 324 gates). Power fell to 18.81 mW, but the clk_q mean rose to
351 ps against 280 ps for clk_dac and the crossing skew reached 83.3 ps, over
the 80 ps limit, between the bridge's gated ``cfg_ftw_base`` and
``sync_event``. The clk_q gates were the cause, so trial 3 gated the two
datapath units alone. It met the goal (19.25 mW) with 57 ps of crossing
skew.

Trial 3's tables showed where it fell short of the estimate. Its 168 gates,
each driving 8 registers, took 0.148 mW of gate power (0.9 uW each) on top of
0.40 mW for the buffers below them. The clk_dac span from mux to registers
also grew, and the clk_dac chain stopped 12 ps short of the clk_q mean
against its ceiling. Trial 4 took 32 bits a gate (44 gates, 0.050 mW) and
raised the ceiling for the estimated latest clk_dac register from 320 to
345 ps, since routed clk_dac arrivals had come 30 to 33 ps under the tree
stage's estimate in release 1.0 and trials 1 to 3. Power fell another
0.53 mW, mostly in the tree (1.854 against 2.374 mW), and the crossing skew
to 32 ps.

Trial 6 changed the gate from ``ICGx1_ASAP7_75t_R`` to the SLVT cell that the
RTL's own gates use, which is 14 to 20 ps faster at SS. Power stayed within
0.02 mW of trial 4, while the clk_dac chain took three buffers instead of one
and reached the clk_q mean, so the crossing skew fell to 15.7 ps, under
release 1.x's 17.2 ps, and the worst clk_dac setup rose to +29.1 ps.
Trials 5 and 7 tried the tree for power, with leaf clusters of 32 registers
instead of 24. They saved 0.05 and 0.11 mW in the tree, and trial 7 cost
12 ps of crossing skew against trial 6. With 0.87 mW under the goal, the
layout keeps trial 6's settings, which are the committed ones. Downsizing by
slack was not tried: combinational power is 1.16 mW, and the estimate of its
saving was under 0.1 mW.

Trial 6 and the kept layout
---------------------------

``make lp-layout`` with the committed settings rebuilt trial 6 byte for byte
(final DEF md5 8a7888ce). The power tables of that layout against release
1.1, in mW:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Part
     - Release 1.1
     - Low-power layout
   * - Macros, fixed and Liberty
     - 12.403
     - 12.403
   * - clk_dac registers, free
     - 3.178 (2,108)
     - 1.192 (776)
   * - clk_dac registers, gated
     - 0.153 (536)
     - 0.621 (1,868)
   * - clk_dac tree above the gates, and gates
     - 1.565
     - 0.884
   * - clk_dac tree below the gates
     - 0
     - 0.323
   * - clk_q, clk_h and pclk registers
     - 1.467
     - 1.467
   * - clk_q, clk_h and pclk trees and gates
     - 0.674
     - 0.676
   * - Combinational
     - 1.167
     - 1.160
   * - Total
     - 20.608
     - 18.728

By unit, the corrector fell from 2.340 to 1.196 mW, the mixer from 0.796 to
0.395 mW and the clock tree from 2.239 to 1.883 mW. Everything else stayed
within 0.02 mW.

The picture is the kept layout drawn from its GDS by
``make lp-layout-picture``. Outline, macros and pins are release 1.0's.

.. image:: lp-layout.png
   :width: 420

Sign-off of trial 6 and the repair stage
----------------------------------------

The whole sign-off of trial 6's layout (``signoff run
signoff/awg_channel_lp.toml --record``) passed 28 checks and failed one,
electrical, on the slew limit at SS::

   FAIL  electrical   11 of 13 items passed, 397 s
   rebuffer173/Y      0.320000    0.334296   -0.014296 (VIOLATED)

Power read 18.728 mW with the goal met, setup +39.8 ps, hold at FF +14.2 ps,
and the RTL comparison, equivalence, gate-level simulation, DRC, LVS, IR
drop and mutants all passed. ``rebuffer173`` is an ``INVx1`` in the buffer
tree of ``scan_en`` that drives ten inverters. Both modes hold ``scan_en``
constant, so the flow's timer gave that tree no slew and its repair never saw
the net. With the case analysis lifted, the flow's own extraction reads
205 ps there and sign-off's SS parasitics 336 ps, as the tree's nets are long.

The fix is a scripted repair stage on the routed database,
``flow/eco_repair.tcl``, which the low-power layout runs between routing and
the final stage (``ROUTE_ECO``). It lifts the case analysis on ``scan_en`` and
``test_mode``, repairs their buffer trees alone with a 45% slew margin, which
covers the ratio above, and then every net with 10%, with every untouched
cell locked. Only the nets on changed cells are routed again. On trial 6 it
resized 26 cells and added 18 buffers, 44 cells in all, on 55 nets:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (sign-off)
     - Trial 6
     - Trial 6 repaired
   * - Electrical items
     - 11 of 13
     - 13 of 13
   * - Setup at SS
     - +39.8 ps
     - +39.8 ps
   * - Hold at FF
     - +14.2 ps
     - +14.3 ps
   * - Final DEF md5
     - 8a7888ce
     - 6d114656

The repaired layout was checked with ``--only electrical,slack,routing``
before the whole sign-off ran again on it.

The enable checks of the clock gates were read in both modes on the kept
layout, at SS with its SPEF, in a one-off probe of the layout tool: every one
of the 71 gates (the 27 of the RTL and the 44 inferred) has a timed setup and
hold check on its enable. The worst in functional mode are +425.0 ps of
setup (``u_iq_corrector/clockgate$_2``) and +138.0 ps of hold, so the gates'
enables are far from binding.
