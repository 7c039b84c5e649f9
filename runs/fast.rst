The 1.25 GHz grade: first layouts
==================================

The grade is release 1.1's RTL synthesized and laid out anew for an 800 ps
clk_dac (``make fast-layout``, into ``build/fast``), with the release's stage
scripts and the settings in ``fast/settings.tcl``. Three layouts decided the
settings that the grade keeps. Each ran the whole flow from synthesis to GDS
in about five minutes on eight threads. Slack below is in ps, from the flow's
own reports at the final stage unless a line says sign-off.

Trial 1: the outline alone
--------------------------

The first layout took release 1.0's die (``released_die_um``) and let
``flow/pins.tcl`` spread the pins by interface as it does for the release.
Synthesis at 800 ps met its own estimate with 2 ps to spare (42,042 cells,
15.6% SLVT), and the layout routed with no overflow and no router violation,
at +8.1 ps of setup at SS and +11.3 ps of hold at FF in the flow's figures.
The whole sign-off run (``build/signoff/fast_trial1``) failed three checks::

   FAIL  frozen  fail pins: 85 changes: dac_i[0] (was M4 171.258 100.176 171.342 100.2,
                 is M4 171.258 79.344 171.342 79.368), ...
   FAIL  goals   fail hold_slack_func_FF_ns: 0.009376 (at least 0.01)
   ERROR record  runs/signoff.csv has no row for awg_channel_fast

The pin placer chooses each group's place within its region from the
netlist, so the same constraints put the east groups 20.8 um lower. The
grade now copies every signal pin from release 1.0's floorplan DEF at its
place and size (``FLOW_RELEASED_PINS``), and the floorplan fails if a port is
left without one.

Sign-off read setup at +18.3 ps, 10 ps better than the flow, but hold at FF
2.4 ps worse. Its worst hold paths were APB inputs into the bridge
(``pwdata[30]`` to ``access_data[62]`` at 9.4 ps, ``paddr[4]`` and
``paddr[2]`` at 10.0 and 10.1 ps), which have more than 4 ns of setup slack.
Everything else passed, the RTL comparison (1,111 of 22,490 compare points on
random cycles, as in release 1.x), gate-level simulation, DRC, LVS, IR drop
and power (22.9 mW) among them.

Trial 2: release 1.0's pins
---------------------------

With the pins copied, the layout came out within a few ps of trial 1:
+6.6 ps of setup at SS (``u_nco/table_phase[3]`` into the sine table) and
+11.3 ps of hold at FF (``pclk``), 0 overflow, 0 router violations.

The grade layout
----------------

For the layout that the grade keeps, hold repair aims 20 ps above each check
(``hold_repair_margin``), 5 ps more than the release, to cover the step
between the flow's hold figure and sign-off's. The APB inputs have the setup
to carry it. The two bridge request flops also joined the scan chains behind
scan muxes (``scan_muxed_flops``), which adds two AO22 cells.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Trial 1
     - Trial 2
     - Grade layout
   * - Setup at SS, flow (clk_dac)
     - +8.1
     - +6.6
     - +15.8
   * - Hold at FF, flow (worst clock)
     - +11.3
     - +11.3
     - +13.6
   * - Setup / hold at FF, sign-off
     - +18.3 / +9.4
     - not run
     - +16.2 / +14.0
   * - Cells, final
     - 47,651
     - 47,549
     - 49,123
   * - SLVT share, final
     - 5.4%
     - 4.6%
     - 4.7%
   * - Utilization, final (global placement)
     - 59.0% (57.5%)
     - 59.0% (57.3%)
     - 59.6% (57.3%)
   * - Overflow / router violations
     - 0 / 0
     - 0 / 0
     - 0 / 0

.. image:: fast-layout.png
   :width: 420

The picture is the grade layout drawn from its GDS
(``build/fast/flow/final/awg_channel.gds``) by ``make fast-layout-picture``,
in the same way and colours as release 1.0's in ``doc/layout.png``. The
outline, the macros and the pins are release 1.0's, and the wiring spreads
much as it does there, with horizontal M6 (violet) filling the band between
the bank rows and the long vertical M7 runs (yellow) over the west bank
channels and along the east edge.

Its five worst clk_dac paths at SS (``make worst-paths`` with the grade's
checks, ``build/fast/checks``) are a port path and the datapath's deepest
stages:

.. list-table::
   :header-rows: 1
   :widths: 8 34 40 9 9

   * - Slack
     - Start
     - End
     - Data
     - Cells
   * - 15.8
     - ``trig_valid``
     - ``u_trigger_slot/slot_index[4]``
     - 298.3
     - 9
   * - 18.0
     - ``u_complex_mixer/out_i[11]``
     - ``u_iq_corrector/b_i_high[0][17]``
     - 730.7
     - 18
   * - 19.9
     - ``u_iq_corrector/a_i_low[2][23]``
     - ``u_iq_corrector/tap_i[2][34]``
     - 704.0
     - 14
   * - 19.9
     - ``u_iq_corrector/a_i_low[2][23]``
     - ``u_iq_corrector/tap_i[2][33]``
     - 704.0
     - 14
   * - 22.4
     - ``u_clock_divider/sync_event[3]``
     - ``u_trigger_slot/release_capture``
     - 718.1
     - 16

The string of six hold buffers that release 1.0 had on ``trig_valid`` is
gone: synthesis at 800 ps built the slot's enable differently, and the path
now has 298 ps of data in nine cells. The west inputs keep +25.8 ps of hold
at FF. SLVT ends at 4.7%, since repair's first pass, with SLVT barred, turns
the synthesis SLVT cells back wherever paths have room and its second pass
was not needed.

The grade's own checks on this layout (``make fast-checks``) passed: the
floorplan and scan check with the utilization recorded (57.32% at global
placement), insertion delay at SS of 280.5 ps on clk_dac, 317.7 ps on clk_h
and 357.5 ps on clk_q (an SRAM clock pin), skew within a domain of at most
51.2 ps (clk_q with the SRAM pins) and at crossing registers of at most
47.1 ps, against 80.

The whole sign-off run on this layout (``build/signoff/fast_full``, at commit
4390459's flow) passed every check but ``record``, which needs the grade's row
in ``runs/signoff.csv`` and is renewed by the clean run
(``runs/release-1.2.rst``)::

   PASS  slack        48 of 48 items passed, 364 s
   PASS  frozen       4 of 4 items passed, 379 s
   PASS  rtl          7 of 7 items passed, 1607 s
         note: not a full proof: 1113 of 22490 compare points rest on 20000 random cycles
   PASS  goals        5 of 5 items passed, 0 s
   figures: ... power_mw=22.876 period_ns=0.8 setup_slack_ns=0.016241 hold_slack_ns=0.014049 ...
   SIGNOFF FAIL awg_channel_fast (not signed off): 29 passed; failed: record

Sign-off read hold at FF as +14.0 ps in functional mode and +15.0 ps in shift,
against the flow's +13.6 and +16.8, so the higher repair margin gave the goal
of 10 ps about 4 ps of room.

The crossing skew of 47.1 ps at SS (``u_halfband_h2d/u_phase/toggle``, clk_h
into clk_dac) is within the 80 ps limit but over the 40 ps that the plan
aimed at. A probe that reran the clock-tree stage from the grade's placed
database with the arrivals printed between its steps found the cause. The
chain ahead of the clk_dac mux stops where the latest clk_dac register would
come within 30 ps of the 350 ps limit, 320 ps on the stage's estimated wires,
which put the clk_dac mean at 305.5 ps. The clk_q tree came out later than in
release 1.0, its mux output at 191.9 ps and its span to the registers
155.6 ps, against about 170 and 140.8 ps, so its mean stood at 347.4 ps from
the moment the tree was built. Legalization, reading the constraints again
and repair moved neither mean by more than 1 ps, and one or two corners
loaded gave the same figures. Routing then brought both down by 32 to 34 ps,
and the gap stayed. We did not find why the clk_q tree is slower, and left
it, since every limit holds with 33 ps to spare. Two fixes are open: a faster
clk_q tree, or a ceiling taken from routed wires (the routed clk_dac tree
ends at 280.5 ps, 70 ps under its limit).

Global routing of the grade's clock-tree DEF (``make congestion-map`` with the
grade's files) used 58.8% of the horizontal tracks in the band between the
bank rows (release 1.0: 58.0%) and 50.3% in the east region, with no gcell
over 100%. The own simulations on the grade's final netlist (``make
fast-sims``) passed: no unknown control output after any reset, clk_q in phase
after each of 24 syncs on the RTL and the netlist, and every chain shifting
through all 7,116 flops, with each bad input failing.

What was not run on these layouts: no scripted ECO stage was needed, since
the flow closed every check; the hand-off and the simulations ran only on the
grade layout.

The slower clk_q tree
---------------------

We went back to the clk_q tree with a one-off probe script, kept outside the
repository, on the two clock-tree databases: ``build/flow/cts/cts.odb``
(release 1.0, 1.125 GHz) and ``build/fast/flow/cts/cts.odb`` (the grade,
800 ps). The probe reads each database as the stages do, at SS alone
(``FLOW_CORNERS=ss``) with estimated placement parasitics, with
``constraints/awg_channel_func.sdc`` for release 1.0 and
``constraints/awg_channel_fast_func.sdc`` and ``fast/settings.tcl`` for the
grade. It walks each tree from its mux (``u_clock_divider/u_mux_q/u_cell``
for clk_q) to the registers and prints the cells and wire of each level and
the late arrivals, derate included. Arrivals are in ps, and the staged ones
are means over the registers four buffers below the mux. The wire of a level
is the half-perimeter of the nets that feed it.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - clk_q
     - Release 1.0
     - Grade
   * - Mux input / output arrival
     - 157.3 / 189.4
     - 157.0 / 191.9
   * - Delay-chain buffers at the mux
     - none
     - none
   * - Cell levels to the registers (registers)
     - 4 (3,696), 5 with a clock gate (110)
     - 4 (3,699), 5 or 6 with a clock gate (63, 47)
   * - Root buffer, wire from the mux
     - BUFx12f, 21.1 um
     - BUFx12f, 27.7 um
   * - Level 2
     - 2 BUFx12f, 96.5 um
     - 2 BUFx12f, 118.5 um
   * - Level 3
     - 10 BUFx12f, 1 BUFx6f, 1 clock gate, 193.8 um
     - 7 BUFx12f, 3 BUFx6f, 184.9 um
   * - Level 4
     - 213 BUFx4, 4 larger buffers, 5 clock gates, 607.9 um
     - 176 BUFx4, 2 BUFx8, 6 clock gates, 651.2 um
   * - Leaf nets, mean loads, wire
     - 222, 16.7, 2,064 um
     - 184, 20.2, 2,021 um
   * - Leaf buffers, tree wire (tree builder)
     - 227, 5,062 um
     - 191, 5,328 um
   * - Register clock pins, y extent
     - 16.3 to 104.4 um
     - 8.8 to 113.5 um
   * - Arrival at the outputs of levels 1 to 4
     - 215.6, 249.4, 285.7, 329.7
     - 219.3, 256.8, 295.7, 346.9
   * - Register mean, span from the mux
     - 330.2, 140.8
     - 347.5, 155.6
   * - clk_dac chain ahead / behind (BUFx4), mux output, mean
     - 3 / 1, 169.6, 320.6
     - 2 / 1, 147.5, 306.3
   * - clk_h chain behind (BUFx4), mux output, mean
     - 3, 178.9, 321.9
     - 4, 178.5, 341.3

The figures do not bear out the 37 ps that the crossing-skew paragraph above
implies (a clk_q mean of 347.4 ps against about 311 ps). Release 1.0's clk_q
mux output is at 189.4 ps and its mean at 330.2 ps, not about 170 and 311 ps.
The 310.9 ps that release 1.0's clk_dac chain printed as its target was that
chain's ceiling (320 ps less the 9 ps from the clk_dac mean to its latest
register), not the clk_q mean. The grade's clk_q tree is 17.3 ps slower on
estimated wires, 15.4 ps in the routed mean (298.0 against 313.4 ps in each
final stage's figures) and 13.3 ps at the latest SRAM clock pin that ``make
measure-clocks`` reads (344.2 against 357.5 ps).

Nothing ahead of the tree differs. The divider flops, their inverters and the
muxes stand at the same places on the clock spine, the mux input arrives at
157 ps in both, no delay chain sits at the clk_q mux, which the others are
balanced to, and both trees have a BUFx12f root and four buffer levels to
nearly every register. The 17 ps is in the tree that the builder grew on the
grade's placement. The grade's clk_q registers spread over a taller area, so
the root stands farther from the mux and the first split drives 22 um more
wire, and the grade is 7.4 ps later by the output of level 2 (2.5 ps of it at
the mux, which drives the longer wire to the root). With the same clustering
settings the builder then made 191 leaf buffers instead of 227, its leaf nets
carry 20.2 pins on average against 16.7, and the leaf stage (its input wire
and the BUFx4) takes 51.2 ps against 44.0 ps. The probe does not show why the
builder filled its clusters further on this placement.

The slower tree is only part of what separates clk_q from clk_dac in the
grade. The clk_dac chain ahead of the mux moves in steps of about 22 ps. In
release 1.0 its third buffer took the clk_dac mean 8.8 ps past the ceiling
(319.7 ps against 310.9 ps in the stage's log), while in the grade it stopped
10.3 ps under it with two (305.5 ps against 315.8 ps). In the databases the
gap between the clk_q and clk_dac means is 9.6 ps in release 1.0 and 41.2 ps
in the grade. Of the 31.6 ps by which it grew, 17.3 ps is the clk_q tree and
14.3 ps the lower clk_dac mean, which is one chain buffer fewer (22.1 ps at
the mux output) less a clk_dac span 7.8 ps longer. A smaller cluster size
for the grade's clk_q tree, or a finer last step in the clk_dac chain, would
be the next trials. Neither was run, since every limit holds.
