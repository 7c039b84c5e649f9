Worst paths, port margins and routing congestion
================================================

These figures come from the clean ``make signoff`` of release 1.0 at commit
1bb3551 (see ``release-1.0.rst``), whose steps ``worst-paths`` and
``congestion-map`` ran on the final database with its SPEF and on the
clock-tree DEF of that build. Its layout is the one of commit d88ca90: the
synthesis netlist and the final DEF are byte for byte the same, and both
targets printed the same tables on either build. ``make worst-paths`` times the
database in four sessions of one corner each, setup at SS and hold at FF, in
functional and in shift mode (15 s on 4 threads). ``make congestion-map``
global-routes the clock-tree DEF in OpenROAD (59 s). Nothing in the design was
changed on account of these runs.

The script's figures agree with the route stage's own report of the same build
(``build/flow/final/figures.txt``): the worst setup by group is 25.3, 316.9,
527.7 and 4,277.9 ps and the worst hold at FF is 13.6, 13.8, 14.6 and 9.9 ps
for clk_dac, clk_h, clk_q and pclk there as well. The sign-off command on the
same layout, with its own extraction, reports +26.6 ps of setup at SS and
+12.1 ps of hold at FF. The 9.9 ps at ``pwdata[9]`` is therefore under the
10 ps that the block keeps at FF only in the flow's timing; sign-off's goal
on hold at FF reads its own figure and passes.

Reading the tables
------------------

Slack, data and skew are in ps. Data is the delay from the launching clock pin
to the end pin, clock-to-output included, and from the pin for an input port.
Cells counts every cell on that path, the launching register or macro among
them. Skew is the capture clock's latency less the launch clock's, each with
its own OCV derate and before the reconvergence credit, so a negative skew
costs setup. The largest contributions are single stages (a cell and the wire
into it) or a run of buffers counted as one. Every table keeps the script's
order and wording, and adds a short note on what bounds each path.

Setup at SS, functional mode
----------------------------

clk_dac (clk_dac to clk_dac):

.. list-table::
   :header-rows: 1
   :widths: 7 20 22 7 5 6 24 9

   * - Slack
     - Start
     - End
     - Data
     - Cells
     - Skew
     - Largest contributions
     - Bound
   * - 25.3
     - ``u_iq_corrector/taps[2]$_DFF_P_``
     - ``u_iq_corrector/a_q_high[0][22]$_DFF_P_/D``
     - 778.5
     - 22
     - -53.7
     - ``u_iq_corrector/_20333_ (OA222x2_ASAP7_75t_R) 73.2; u_iq_corrector/taps[2]$_DFF_P_ (SDFHx3_ASAP7_75t_SL) 68.2; u_iq_corrector/_20331_ (INVx1_ASAP7_75t_L) 45.7``
     - corrector products
   * - 25.6
     - ``trig_valid``
     - ``u_trigger_slot/slot_index[0]$_DFFE_PP_/D``
     - 378.2
     - 11
     - -
     - ``6 buffers (hold5163 to hold5167) 178.3; u_trigger_slot/_059_ (AO32x1_ASAP7_75t_R) 63.3; u_trigger_slot/_074_ (AO32x1_ASAP7_75t_R) 48.3``
     - port, buffer string
   * - 25.6
     - ``u_complex_mixer/out_i[6]$_DFF_P_``
     - ``u_iq_corrector/b_i_low[0][24]$_DFF_P_/D``
     - 785.9
     - 22
     - -43.5
     - ``u_complex_mixer/out_i[6]$_DFF_P_ (SDFHx1_ASAP7_75t_R) 118.6; u_iq_corrector/_16305_ (OA211x2_ASAP7_75t_L) 74.8; u_iq_corrector/_16316_ (FAx1_ASAP7_75t_L) 52.7``
     - corrector products
   * - 26.4
     - ``u_iq_corrector/history_i[2][4]$_DFF_P_``
     - ``u_iq_corrector/a_i_low[2][16]$_DFF_P_/D``
     - 799.2
     - 19
     - -41.1
     - ``u_iq_corrector/history_i[2][4]$_DFF_P_ (SDFHx1_ASAP7_75t_L) 96.5; u_iq_corrector/_15712_ (FAx1_ASAP7_75t_L) 94.0; u_iq_corrector/_15705_ (FAx1_ASAP7_75t_L) 55.9``
     - corrector products
   * - 27.2
     - ``u_iq_corrector/taps[54]$_DFF_P_``
     - ``u_iq_corrector/b_q_high[1][23]$_DFF_P_/D``
     - 786.6
     - 22
     - -47.5
     - ``u_iq_corrector/taps[54]$_DFF_P_ (SDFHx3_ASAP7_75t_SL) 100.0; u_iq_corrector/_17990_ (FAx1_ASAP7_75t_L) 62.8; u_iq_corrector/_17948_ (AND2x2_ASAP7_75t_L) 60.8``
     - corrector products

Four of the five are the first stage of the corrector's 16 x 18 products,
about 780 to 800 ps of partial products and adders in 19 to 22 cells. Their
launching taps registers sit on the latest clk_dac leaf (300.1 ps late arrival
at ``taps[2]``, against 287.6 ps at its capture register), and the rest of the
negative skew is the 5% OCV on both clock paths, of which the reconvergence
credit returns 25 ps. The next margin there would come from an earlier leaf
for the taps registers (about 12 ps) or from SLVT cells on the adder chain,
since SLVT cells are 3.4% of the cells against the project's limit of 32%. The
``trig_valid`` path is a port path whose six hold buffers take 178 ps. The
same path has 76.4 ps of hold slack at FF and the string drives no other
endpoint, so part of it could go and give that back to setup.

clk_h (clk_h to clk_h):

.. list-table::
   :header-rows: 1
   :widths: 7 20 22 7 5 6 24 9

   * - Slack
     - Start
     - End
     - Data
     - Cells
     - Skew
     - Largest contributions
     - Bound
   * - 316.9
     - ``u_halfband_h2d/history_q[2][0]$_DFF_P_``
     - ``u_halfband_h2d/filtered_q[17]$_DFF_P_/D``
     - 1366.9
     - 25
     - -41.1
     - ``u_halfband_h2d/_0939_ (FAx1_ASAP7_75t_R) 113.7; u_halfband_h2d/history_q[2][0]$_DFF_P_ (SDFHx1_ASAP7_75t_R) 106.7; u_halfband_h2d/_0860_ (FAx1_ASAP7_75t_R) 65.3``
     - halfband sum
   * - 321.9
     - ``u_halfband_h2d/history_q[2][0]$_DFF_P_``
     - ``u_halfband_h2d/filtered_q[15]$_DFF_P_/D``
     - 1357.3
     - 24
     - -41.2
     - ``u_halfband_h2d/_0939_ (FAx1_ASAP7_75t_R) 121.3; u_halfband_h2d/history_q[2][0]$_DFF_P_ (SDFHx1_ASAP7_75t_R) 106.7; u_halfband_h2d/_0860_ (FAx1_ASAP7_75t_R) 65.3``
     - halfband sum
   * - 327.0
     - ``u_halfband_h2d/history_q[2][0]$_DFF_P_``
     - ``u_halfband_h2d/filtered_q[16]$_DFF_P_/D``
     - 1358.1
     - 25
     - -41.1
     - ``u_halfband_h2d/_0939_ (FAx1_ASAP7_75t_R) 121.3; u_halfband_h2d/history_q[2][0]$_DFF_P_ (SDFHx1_ASAP7_75t_R) 106.7; u_halfband_h2d/_0860_ (FAx1_ASAP7_75t_R) 65.3``
     - halfband sum
   * - 336.0
     - ``u_halfband_h2d/history_i[3][3]$_DFF_P_``
     - ``u_halfband_h2d/filtered_i[16]$_DFF_P_/D``
     - 1346.5
     - 24
     - -42.3
     - ``u_halfband_h2d/_1108_ (FAx1_ASAP7_75t_R) 116.4; u_halfband_h2d/history_i[3][3]$_DFF_P_ (SDFHx1_ASAP7_75t_R) 106.7; u_halfband_h2d/_1014_ (FAx1_ASAP7_75t_R) 63.1``
     - halfband sum
   * - 355.3
     - ``u_halfband_h2d/history_i[3][3]$_DFF_P_``
     - ``u_halfband_h2d/filtered_i[15]$_DFF_P_/D``
     - 1337.0
     - 24
     - -42.3
     - ``u_halfband_h2d/_1108_ (FAx1_ASAP7_75t_R) 116.4; u_halfband_h2d/history_i[3][3]$_DFF_P_ (SDFHx1_ASAP7_75t_R) 106.7; u_halfband_h2d/_1014_ (FAx1_ASAP7_75t_R) 63.1``
     - halfband sum

The halfband_h2d output sums take about 1.35 ns of the 1.78 ns period. With
more than 300 ps left nothing needs doing. A full adder of 114 to 121 ps is
the first stage to look at if that changes.

clk_q (clk_dac to clk_q):

.. list-table::
   :header-rows: 1
   :widths: 7 20 22 7 5 6 24 9

   * - Slack
     - Start
     - End
     - Data
     - Cells
     - Skew
     - Largest contributions
     - Bound
   * - 527.7
     - ``u_iq_corrector/base_i[1][8]$_DFF_P_``
     - ``u_calibration_loop/working[20]$_SDFFE_PP0P_/SI``
     - 208.8
     - 3
     - -27.7
     - ``u_iq_corrector/base_i[1][8]$_DFF_P_ (SDFHx1_ASAP7_75t_R) 121.4; 2 buffers (hold5394 to hold7537) 87.3``
     - crossing, SI link
   * - 532.5
     - ``u_sideband_correlator/dump_cq[17]$_DFF_P_``
     - ``u_calibration_loop/capture_cq[17]$_DFF_P_/D``
     - 178.6
     - 4
     - -45.1
     - ``u_sideband_correlator/dump_cq[17]$_DFF_P_ (SDFHx1_ASAP7_75t_R) 82.1; 2 buffers (hold6011 to hold6012) 80.4; u_sideband_correlator/_11607_ (INVx1_ASAP7_75t_R) 16.1``
     - crossing
   * - 533.4
     - ``u_iq_corrector/half_i[1][30]$_DFF_P_``
     - ``u_calibration_loop/working[17]$_SDFFE_PP0P_/SI``
     - 202.9
     - 3
     - -27.8
     - ``u_iq_corrector/half_i[1][30]$_DFF_P_ (SDFHx1_ASAP7_75t_R) 117.0; 2 buffers (hold5397 to hold7541) 85.9``
     - crossing, SI link
   * - 534.6
     - ``u_iq_corrector/half_i[1][23]$_DFF_P_``
     - ``u_calibration_loop/working[16]$_SDFFE_PP0P_/SI``
     - 200.3
     - 3
     - -29.3
     - ``u_iq_corrector/half_i[1][23]$_DFF_P_ (SDFHx1_ASAP7_75t_R) 115.3; 2 buffers (hold5395 to hold7542) 84.9``
     - crossing, SI link
   * - 535.2
     - ``u_iq_corrector/a_i_low[2][13]$_DFF_P_``
     - ``u_calibration_loop/working[11]$_SDFFE_PP0P_/SI``
     - 199.2
     - 3
     - -29.4
     - ``u_iq_corrector/a_i_low[2][13]$_DFF_P_ (SDFHx1_ASAP7_75t_R) 115.3; 2 buffers (hold6098 to hold7540) 83.8``
     - crossing, SI link

All five are clk_dac to clk_q crossings, which the timer judges over one
clk_dac period (launch at 2,666.7 ps, capture at 3,555.6 ps). Four end at the
scan input of the calibration working set, which the timer also checks in
functional mode, and one is the correlator's dump into the loop's capture
register. Two hold buffers of about 85 ps sit on each. The margin of 528 ps
needs nothing.

pclk (pclk to pclk):

.. list-table::
   :header-rows: 1
   :widths: 7 20 22 7 5 6 24 9

   * - Slack
     - Start
     - End
     - Data
     - Cells
     - Skew
     - Largest contributions
     - Bound
   * - 4277.9
     - ``paddr[14]``
     - ``u_apb_bridge/staged_low[11]$_DFFE_PP_/D``
     - 863.1
     - 14
     - -
     - ``u_apb_bridge/_2997_ (OR2x4_ASAP7_75t_R) 99.3; rebuffer1798 (BUFx4_ASAP7_75t_R) 96.7; u_apb_bridge/_2220_ (OR4x1_ASAP7_75t_R) 87.6``
     - APB port, decode
   * - 4280.3
     - ``paddr[14]``
     - ``u_apb_bridge/staged_low[12]$_DFFE_PP_/D``
     - 861.9
     - 14
     - -
     - ``u_apb_bridge/_2997_ (OR2x4_ASAP7_75t_R) 99.3; rebuffer1798 (BUFx4_ASAP7_75t_R) 96.7; u_apb_bridge/_2220_ (OR4x1_ASAP7_75t_R) 87.6``
     - APB port, decode
   * - 4281.3
     - ``paddr[14]``
     - ``u_apb_bridge/staged_low[26]$_DFFE_PP_/D``
     - 860.9
     - 14
     - -
     - ``u_apb_bridge/_2997_ (OR2x4_ASAP7_75t_R) 99.3; rebuffer1798 (BUFx4_ASAP7_75t_R) 96.7; u_apb_bridge/_2220_ (OR4x1_ASAP7_75t_R) 87.6``
     - APB port, decode
   * - 4296.0
     - ``paddr[14]``
     - ``u_apb_bridge/staged_low[6]$_DFFE_PP_/D``
     - 853.9
     - 14
     - -
     - ``u_apb_bridge/_2997_ (OR2x4_ASAP7_75t_R) 99.3; rebuffer1798 (BUFx4_ASAP7_75t_R) 96.7; u_apb_bridge/_2220_ (OR4x1_ASAP7_75t_R) 87.6``
     - APB port, decode
   * - 4297.6
     - ``paddr[14]``
     - ``u_apb_bridge/staged_low[5]$_DFFE_PP_/D``
     - 838.5
     - 13
     - -
     - ``u_apb_bridge/_2997_ (OR2x4_ASAP7_75t_R) 99.3; rebuffer1798 (BUFx4_ASAP7_75t_R) 96.7; u_apb_bridge/_2220_ (OR4x1_ASAP7_75t_R) 87.6``
     - APB port, decode

These are the bridge's address decode from ``paddr[14]``, 13 to 14 cells,
behind the 4.5 ns input delay of the APB side.

Hold at FF, functional mode
---------------------------

clk_dac (clk_dac to clk_dac):

.. list-table::
   :header-rows: 1
   :widths: 7 20 22 7 5 6 24 9

   * - Slack
     - Start
     - End
     - Data
     - Cells
     - Skew
     - Largest contributions
     - Bound
   * - 13.6
     - ``u_complex_mixer/q_sin_high[8]$_DFF_P_``
     - ``u_complex_mixer/sample_q[13]$_DFF_P_/SI``
     - 44.6
     - 1
     - 30.8
     - ``u_complex_mixer/q_sin_high[8]$_DFF_P_ (SDFHx1_ASAP7_75t_R) 44.3; wire  0.4``
     - SI link
   * - 13.7
     - ``u_iq_corrector/taps[64]$_DFF_P_``
     - ``u_iq_corrector/history_q[2][3]$_DFF_P_/SI``
     - 34.6
     - 1
     - 22.5
     - ``u_iq_corrector/taps[64]$_DFF_P_ (SDFHx3_ASAP7_75t_SL) 34.4; wire  0.2``
     - SI link
   * - 13.7
     - ``u_sideband_correlator/sin_middle[13]$_DFF_P_``
     - ``u_sideband_correlator/sin_low[15]$_DFF_P_/SI``
     - 42.0
     - 1
     - 27.7
     - ``u_sideband_correlator/sin_middle[13]$_DFF_P_ (SDFHx1_ASAP7_75t_R) 41.6; wire  0.3``
     - SI link
   * - 14.0
     - ``u_nco/group_pulse_start$_SDFFE_PP0P_``
     - ``u_nco/capture_pulse_start$_SDFFE_PP0P_/SI``
     - 38.6
     - 1
     - 29.0
     - ``u_nco/group_pulse_start$_SDFFE_PP0P_ (SDFHx1_ASAP7_75t_R) 38.4; wire  0.2``
     - SI link
   * - 14.2
     - ``u_sideband_correlator/sum_q[12]$_DFF_P_``
     - ``u_sideband_correlator/cos_upper[16]$_DFF_P_/SI``
     - 42.1
     - 1
     - 27.5
     - ``u_sideband_correlator/sum_q[12]$_DFF_P_ (SDFHx1_ASAP7_75t_R) 41.6; wire  0.5``
     - SI link

Each is a scan link between neighbours with no logic: the launching flop's
35 to 45 ps clock-to-output against a capture clock 22 to 31 ps later and the
10 ps hold uncertainty. Repair aims at 15 ps of hold on global-route wires, and
extraction left 13.6 to 14.2 ps. A hold buffer on the SI link would add 10 to
20 ps.

clk_h (clk_q to clk_h):

.. list-table::
   :header-rows: 1
   :widths: 7 20 22 7 5 6 24 9

   * - Slack
     - Start
     - End
     - Data
     - Cells
     - Skew
     - Largest contributions
     - Bound
   * - 13.8
     - ``u_halfband_q2h/filtered_i[17]$_DFF_P_``
     - ``u_halfband_q2h/out_i[9]$_DFF_P_/SI``
     - 58.1
     - 2
     - 29.2
     - ``u_halfband_q2h/filtered_i[17]$_DFF_P_ (SDFHx1_ASAP7_75t_R) 38.1; hold5983 (BUFx4_ASAP7_75t_R) 20.0``
     - crossing, SI link
   * - 14.2
     - ``u_halfband_q2h/filtered_i[13]$_DFF_P_``
     - ``u_halfband_q2h/out_i[13]$_DFF_P_/D``
     - 55.3
     - 3
     - 28.9
     - ``u_halfband_q2h/filtered_i[13]$_DFF_P_ (SDFHx1_ASAP7_75t_R) 38.3; u_halfband_q2h/_1935_ (OA222x2_ASAP7_75t_R) 9.3; u_halfband_q2h/_1934_ (INVx1_ASAP7_75t_R) 7.6``
     - crossing
   * - 15.1
     - ``u_halfband_q2h/history[2][28]$_DFF_P_``
     - ``u_halfband_q2h/out_q[4]$_DFF_P_/SI``
     - 57.9
     - 2
     - 27.7
     - ``u_halfband_q2h/history[2][28]$_DFF_P_ (SDFHx1_ASAP7_75t_R) 38.0; hold6035 (BUFx4_ASAP7_75t_R) 19.8``
     - crossing, SI link
   * - 15.1
     - ``u_nco/u_marker_delay/out_ftw[28]$_DFF_P_``
     - ``u_halfband_q2h/u_phase/toggle_capture$_DFF_P_/SI``
     - 60.7
     - 2
     - 30.6
     - ``u_nco/u_marker_delay/out_ftw[28]$_DFF_P_ (SDFHx1_ASAP7_75t_R) 39.7; hold6022 (BUFx4_ASAP7_75t_R) 21.0``
     - crossing, SI link
   * - 15.8
     - ``u_halfband_q2h/filtered_q[17]$_DFF_P_``
     - ``u_halfband_q2h/out_i[1]$_DFF_P_/SI``
     - 58.6
     - 2
     - 27.7
     - ``u_halfband_q2h/filtered_q[17]$_DFF_P_ (SDFHx1_ASAP7_75t_R) 38.6; hold6024 (BUFx4_ASAP7_75t_R) 19.9``
     - crossing, SI link

These are the clk_q to clk_h crossings of the first interpolator, one of them
into its phase capture, each with one hold buffer of about 20 ps (or one
AND-OR gate). A second hold buffer would give the next margin.

clk_q (clk_q to clk_q):

.. list-table::
   :header-rows: 1
   :widths: 7 20 22 7 5 6 24 9

   * - Slack
     - Start
     - End
     - Data
     - Cells
     - Skew
     - Largest contributions
     - Bound
   * - 14.6
     - ``u_nco/u_marker_delay/g_stage[2].phase[9]$_DFF_P_``
     - ``u_nco/u_marker_delay/g_stage[1].phase[9]$_DFF_P_/SI``
     - 37.1
     - 1
     - 29.5
     - ``u_nco/u_marker_delay/g_stage[2].phase[9]$_DFF_P_ (SDFHx1_ASAP7_75t_R) 37.0; wire  0.1``
     - SI link
   * - 14.6
     - ``u_nco/u_marker_delay/g_stage[2].phase[10]$_DFF_P_``
     - ``u_nco/u_marker_delay/g_stage[1].phase[10]$_DFF_P_/SI``
     - 37.3
     - 1
     - 29.6
     - ``u_nco/u_marker_delay/g_stage[2].phase[10]$_DFF_P_ (SDFHx1_ASAP7_75t_R) 37.2; wire  0.1``
     - SI link
   * - 14.7
     - ``u_nco/u_marker_delay/g_stage[0].phase[0]$_DFF_P_``
     - ``u_nco/u_marker_delay/g_stage[1].bin[2]$_DFF_P_/SI``
     - 36.4
     - 1
     - 28.2
     - ``u_nco/u_marker_delay/g_stage[0].phase[0]$_DFF_P_ (SDFHx1_ASAP7_75t_R) 36.3; wire  0.1``
     - SI link
   * - 14.8
     - ``u_calibration_loop/history[18][9]$_DFF_P_``
     - ``u_calibration_loop/history[14][9]$_DFF_P_/SI``
     - 39.9
     - 1
     - 26.5
     - ``u_calibration_loop/history[18][9]$_DFF_P_ (SDFHx1_ASAP7_75t_R) 39.7; wire  0.2``
     - SI link
   * - 14.8
     - ``u_nco/u_marker_delay/g_stage[2].phase[11]$_DFF_P_``
     - ``u_nco/u_marker_delay/g_stage[1].phase[5]$_DFF_P_/SI``
     - 37.0
     - 1
     - 29.2
     - ``u_nco/u_marker_delay/g_stage[2].phase[11]$_DFF_P_ (SDFHx1_ASAP7_75t_R) 36.9; wire  0.1``
     - SI link

Scan links of the NCO's marker delay line and of the calibration history, the
same case as clk_dac.

pclk (pclk to pclk):

.. list-table::
   :header-rows: 1
   :widths: 7 20 22 7 5 6 24 9

   * - Slack
     - Start
     - End
     - Data
     - Cells
     - Skew
     - Largest contributions
     - Bound
   * - 9.9
     - ``pwdata[9]``
     - ``u_apb_bridge/staged_low[9]$_DFFE_PP_/D``
     - 45.7
     - 2
     - -
     - ``u_apb_bridge/_3018_ (AO331x1_ASAP7_75t_R) 32.2; input3368 (BUFx3_ASAP7_75t_SL) 13.5``
     - APB port
   * - 11.4
     - ``pwdata[13]``
     - ``u_apb_bridge/staged_low[13]$_DFFE_PP_/D``
     - 47.6
     - 2
     - -
     - ``u_apb_bridge/_3026_ (AO331x1_ASAP7_75t_R) 33.9; input3341 (BUFx3_ASAP7_75t_SL) 13.7``
     - APB port
   * - 12.8
     - ``pwdata[6]``
     - ``u_apb_bridge/access_data[38]$_DFFE_PP_/D``
     - 49.7
     - 2
     - -
     - ``u_apb_bridge/_2969_ (AO32x1_ASAP7_75t_R) 35.9; input3365 (BUFx3_ASAP7_75t_SL) 13.7``
     - APB port
   * - 13.9
     - ``pwdata[5]``
     - ``u_apb_bridge/access_data[37]$_DFFE_PP_/D``
     - 52.8
     - 2
     - -
     - ``u_apb_bridge/_2968_ (AO32x1_ASAP7_75t_R) 38.8; input3364 (BUFx3_ASAP7_75t_SL) 14.0``
     - APB port
   * - 14.2
     - ``pwdata[7]``
     - ``u_apb_bridge/access_data[39]$_DFFE_PP_/D``
     - 51.2
     - 2
     - -
     - ``u_apb_bridge/_2970_ (AO32x1_ASAP7_75t_R) 38.8; input3366 (BUFx3_ASAP7_75t_SL) 12.3``
     - APB port

The APB write data go from the port through an input buffer and one AND-OR
gate into the bridge, 46 to 53 ps. The input delay counts from the pclk
arrival at a reference register, which the hold check takes early (116.9 ps),
while it takes the capture register's clock late (136.2 ps), and no
reconvergence credit applies to the pair:

.. code-block:: text

   116.88  116.88   clock network delay (propagated)
     0.00  116.88 v input external delay
    13.50  131.00 v input3368/Y (BUFx3_ASAP7_75t_SL)
    32.22  163.22 v u_apb_bridge/_3018_/Y (AO331x1_ASAP7_75t_R)
   136.19  136.19   clock network delay (propagated)
    10.00  146.19   clock uncertainty
     7.14  153.33   library hold time
             9.93   slack (MET)

A hold buffer on ``pwdata[9]`` and ``pwdata[13]`` would restore the 10 ps that
the project's goal keeps for flat timing in the top. That goal reads the
sign-off figure, which is +12.1 ps, so it passes, but the flow's own reading
is 0.1 ps short of it.

Shift mode
----------

Setup at SS, scan_clk (scan_clk to scan_clk):

.. list-table::
   :header-rows: 1
   :widths: 7 20 22 7 5 6 24 9

   * - Slack
     - Start
     - End
     - Data
     - Cells
     - Skew
     - Largest contributions
     - Bound
   * - 6429.0
     - ``u_halfband_h2d/history_q[0][3]$_DFF_P_``
     - ``scan_out[0]``
     - 244.5
     - 4
     - -
     - ``3 buffers (rebuffer4752 to output3452) 157.7; u_halfband_h2d/history_q[0][3]$_DFF_P_ (SDFHx1_ASAP7_75t_R) 85.8; wire  1.0``
     - scan_out port
   * - 6461.1
     - ``u_sideband_correlator/capture_step[17]$_DFF_P_``
     - ``scan_out[6]``
     - 219.3
     - 3
     - -
     - ``2 buffers (load_slew3474 to output3458) 111.9; u_sideband_correlator/capture_step[17]$_DFF_P_ (SDFHx1_ASAP7_75t_R) 106.4; wire  1.1``
     - scan_out port
   * - 6478.8
     - ``scan_in[2]``
     - ``u_trigger_slot/slot_index[3]$_DFFE_PP_/SI``
     - 176.8
     - 5
     - -
     - ``5 buffers (input3373 to hold8095) 176.8; wire  0.1``
     - scan_in port
   * - 6485.4
     - ``scan_in[4]``
     - ``u_sequencer/queue[3][12]$_DFFE_PP_/SI``
     - 172.3
     - 5
     - -
     - ``5 buffers (input3375 to hold8020) 172.3``
     - scan_in port
   * - 6493.3
     - ``scan_in[0]``
     - ``u_complex_mixer/i_cos_low[5]$_DFF_P_/SI``
     - 157.1
     - 3
     - -
     - ``3 buffers (input3371 to hold7992) 157.1``
     - scan_in port

The chain ends reach ``scan_out`` through output buffers, and ``scan_in``
reaches the first flops through input and hold buffers. Both keep more than
6.4 ns after the 3 ns port delays.

Hold at FF, scan_clk (scan_clk to scan_clk):

.. list-table::
   :header-rows: 1
   :widths: 7 20 22 7 5 6 24 9

   * - Slack
     - Start
     - End
     - Data
     - Cells
     - Skew
     - Largest contributions
     - Bound
   * - 13.6
     - ``u_complex_mixer/q_sin_high[8]$_DFF_P_``
     - ``u_complex_mixer/sample_q[13]$_DFF_P_/SI``
     - 44.6
     - 1
     - 25.1
     - ``u_complex_mixer/q_sin_high[8]$_DFF_P_ (SDFHx1_ASAP7_75t_R) 44.3; wire  0.4``
     - SI link
   * - 13.7
     - ``u_iq_corrector/taps[64]$_DFF_P_``
     - ``u_iq_corrector/history_q[2][3]$_DFF_P_/SI``
     - 34.6
     - 1
     - 16.8
     - ``u_iq_corrector/taps[64]$_DFF_P_ (SDFHx3_ASAP7_75t_SL) 34.4; wire  0.2``
     - SI link
   * - 13.7
     - ``u_sideband_correlator/sin_middle[13]$_DFF_P_``
     - ``u_sideband_correlator/sin_low[15]$_DFF_P_/SI``
     - 42.0
     - 1
     - 22.1
     - ``u_sideband_correlator/sin_middle[13]$_DFF_P_ (SDFHx1_ASAP7_75t_R) 41.6; wire  0.3``
     - SI link
   * - 14.0
     - ``u_nco/group_pulse_start$_SDFFE_PP0P_``
     - ``u_nco/capture_pulse_start$_SDFFE_PP0P_/SI``
     - 38.6
     - 1
     - 23.4
     - ``u_nco/group_pulse_start$_SDFFE_PP0P_ (SDFHx1_ASAP7_75t_R) 38.4; wire  0.2``
     - SI link
   * - 14.2
     - ``u_sideband_correlator/sum_q[12]$_DFF_P_``
     - ``u_sideband_correlator/cos_upper[16]$_DFF_P_/SI``
     - 42.1
     - 1
     - 21.9
     - ``u_sideband_correlator/sum_q[12]$_DFF_P_ (SDFHx1_ASAP7_75t_R) 41.6; wire  0.5``
     - SI link

The same scan links as clk_dac in functional mode, with the same slack. Only
the skew column differs, since the clock now enters through scan_clk.

Port margins
------------

Worst setup slack at SS and hold slack at FF over every path group that the
ports reach, in ps. The scan ports are timed in shift mode and all others in
functional mode.

.. list-table::
   :header-rows: 1
   :widths: 18 26 14 14 14 14

   * - Group
     - Ports
     - Setup
     - Worst setup port
     - Hold
     - Worst hold port
   * - east inputs
     - ``mon_data``
     - 252.7
     - ``mon_data[3]``
     - 17.2
     - ``mon_data[7]``
   * - east outputs
     - ``dac_i``, ``dac_q``
     - 293.7
     - ``dac_i[14]``
     - 41.3
     - ``dac_i[0]``
   * - west inputs
     - ``sync``, ``trig_valid``, ``trig_index``
     - 25.6
     - ``trig_valid``
     - 20.8
     - ``trig_index[4]``
   * - west outputs
     - ``trig_ready``
     - 288.6
     - ``trig_ready``
     - 53.0
     - ``trig_ready``
   * - APB inputs
     - ``paddr``, ``psel``, ``penable``, ``pwrite``, ``pwdata``, ``pstrb``
     - 4277.9
     - ``paddr[14]``
     - 9.9
     - ``pwdata[9]``
   * - APB outputs
     - ``prdata``, ``pready``, ``pslverr``
     - 4917.1
     - ``prdata[3]``
     - 77.5
     - ``prdata[25]``
   * - scan inputs (shift)
     - ``scan_in``
     - 6478.8
     - ``scan_in[2]``
     - 21.8
     - ``scan_in[7]``
   * - scan outputs (shift)
     - ``scan_out``
     - 6429.0
     - ``scan_out[0]``
     - 42.9
     - ``scan_out[5]``

Every port group meets both checks. The west inputs have the least setup
margin of any port, 25.6 ps through the ``trig_valid`` buffer string above,
and the APB inputs the least hold margin, 9.9 ps at ``pwdata[9]``, with
``mon_data`` next at 17.2 ps. Note that ``trig_valid`` reaches ``slot_index``
through the AND-OR gates of the flop's enable, so that port register does have
logic between it and the pin.

Routing congestion
------------------

OpenROAD's global router ran on ``build/flow/cts/cts.def`` with the kit's and
the macros' LEFs, the route stage's layers (signals on M2 to M7, the 467
clock nets that the functional constraints name on M4 to M7) and its
adjustment of 25% on M2 to M7, which the script reads from the route stage
itself. It ended with no overflow and 18.15% of the derated resources used.
The layout tool's router, which routed the layout, reported 17.82% and no
overflow on the same database (``build/flow/route/route.log``).

The regions come from the macro placement. The band spans the bank columns
between the top of the south row and the bottom of the north row. The east
region runs from the east edge of the bank rows to the core edge over the full
core height, so it holds the east units and part of the centre ones
(halfband_h2d and the NCO). Gcells whose centre lies on a macro are left out.
Usage is the share of a gcell's tracks that are taken, where the router counts
its 25% reserve, the power straps and other blockages as taken, so 100% is
where overflow starts.

.. list-table::
   :header-rows: 1
   :widths: 10 26 12 10 10 18 8 8

   * - Region
     - Extent (um)
     - Direction
     - Gcells
     - Used %
     - Worst gcell % (at um)
     - >= 90%
     - > 100%
   * - band
     - x 1.08 to 83.96, y 43.10 to 89.18
     - horizontal
     - 11,400
     - 58.0
     - 97.2 (18.0, 61.3)
     - 7
     - 0
   * - band
     - x 1.08 to 83.96, y 43.10 to 89.18
     - vertical
     - 11,400
     - 44.8
     - 83.8 (33.9, 69.3)
     - 0
     - 0
   * - east
     - x 83.96 to 170.26, y 1.08 to 131.22
     - horizontal
     - 33,186
     - 50.1
     - 94.4 (158.2, 50.4)
     - 9
     - 0
   * - east
     - x 83.96 to 170.26, y 1.08 to 131.22
     - vertical
     - 33,186
     - 45.1
     - 86.5 (161.6, 103.5)
     - 0
     - 0
   * - whole core
     - x 1.08 to 170.26, y 1.08 to 131.22
     - horizontal
     - 48,878
     - 50.7
     - 100.0 (23.7, 18.0)
     - 72
     - 0
   * - whole core
     - x 1.08 to 170.26, y 1.08 to 131.22
     - vertical
     - 48,878
     - 45.2
     - 86.5 (23.7, 41.3)
     - 0
     - 0

The band is the tighter of the two regions. It uses 58.0% of its horizontal
tracks against 50.1% in the east region, its worst gcell reaches 97.2% against
94.4%, and 7 of its 11,400 gcells stand at 90% or more against 9 of 33,186.
Vertical usage is the same in both. That worst gcell lies against the
descriptor memory's edge at x = 18.08 um. The east region has two round hot
spots rather than a general load, on the NCO near (105, 79) um and on the
correlator near (110, 15) um, and the layout tool's router named the NCO spot
as its tightest area ("(104.9, 78.7) (107.2, 80.9) um: 84% of what detailed
routing can fill"). The layout picture (``doc/layout.png``) shows the same:
the band is filled edge to edge with horizontal wiring between the bank rows,
while the east region has lightly wired patches in its north-east and south-
east parts.

The worst gcell of the whole core (100.0%, at (23.7, 18.0) um) lies in the
narrow channel between two paired banks, which is blocked for routing, and no
gcell anywhere is over 100%.

.. image:: ../doc/congestion.png
   :width: 500

``doc/congestion.png`` is ``build/checks/congestion/congestion.png`` from
``make congestion-map`` (294 kB, 0.45 um a pixel), copied unchanged. It is
the GUI's routing congestion map over all signal layers. The macros show fully
red because their blockages count as taken.

Not checked
-----------

* TT is not part of these tables, and hold at SS is in the route stage's own
  report only.
* The bounded crossings and reset paths (the path_delay and asynchronous
  groups) are not in the per-clock tables.
* Every slack that touches an SRAM macro rests on its typical view with the
  10% derate and is an estimate. None of the fifty paths starts or ends at a
  macro pin.
* The congestion map is OpenROAD's global route of the clock-tree DEF. It does
  not see the repair cells that the route stage added after its own global
  route, and it spreads the wiring differently from the layout tool's router
  (M2 and M3 at 33.5% and 35.9% of their derated resources here, against
  13.3% and 22.4% there).
* ``make worst-paths-fault`` shows the timing script failing on functional
  constraints without clk_h, with no table written. The congestion target
  was seen to fail once, by hand, on the floorplan DEF, whose cells are not
  placed (``[ERROR GRT-0010] Instance ... is not placed``). No target repeats
  that run.
