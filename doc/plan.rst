Digby-AWG drive channel
=======================

Digby-AWG is one drive channel of the transmitter ASIC of a quantum-control
console. It plays shaped pulses from its own memories, interpolates them by
four, mixes them up to an intermediate frequency (IF) with an NCO, and
pre-distorts the result so that the analog IQ mixer's image and LO leakage
cancel. A calibration loop reads the loopback monitor and steps the
correction taps of the frequency bin that plays. The chip places 32 copies
side by side, one per qubit drive line, so the outline, the clock insertion
delay and the clock phase after ``sync`` are the same in every copy.

The block is one flat level, ``awg_channel``, in ASAP7. Its clk_dac datapath
trades single-cycle paths with clk_h and clk_q in both directions, and a
partition boundary inside those paths would cost a register stage each way
that the loop latency can't spare. What is seen at the ports and registers is
specified in :doc:`interface`, and the review of this plan is in
:doc:`design_review`.

Data flow
---------

Data flows from west to east. The sequencer streams one complex amplitude
per clk_q cycle, two halfband stages raise the rate to clk_dac, and from there
on every unit takes one sample per clk_dac cycle.

.. list-table::
   :header-rows: 1
   :widths: 22 16 62

   * - Unit
     - Clock
     - Function
   * - ``control_registers``
     - pclk
     - APB completer, static and status registers
   * - ``apb_bridge``
     - pclk, clk_q
     - memory accesses to clk_q by a four-phase request, static configuration
       load
   * - ``sequencer``
     - clk_q
     - trigger entry, descriptor walk, amplitude fetch, segment markers
   * - ``halfband_q2h``
     - clk_q to clk_h
     - complex 2x halfband, 11 taps; branches at clk_q, output select at clk_h
   * - ``halfband_h2d``
     - clk_h to clk_dac
     - complex 2x halfband, 7 taps; branches at clk_h, output select at clk_dac
   * - ``nco``
     - clk_dac
     - 32-bit phase accumulator, segment phase offset, sine and cosine table
   * - ``complex_mixer``
     - clk_dac
     - complex upconversion, 4 real multipliers, 7/16 scale
   * - ``iq_corrector``
     - clk_dac
     - conjugate taps (4 real multipliers each), I and Q offsets, saturation
   * - ``sideband_correlator``
     - clk_dac
     - image reference, 2 real multipliers, two integrators, window and dump
   * - ``calibration_loop``
     - clk_q
     - tap stepping, write-back, working set and coefficient bus
   * - ``clock_divider``, resets
     - clk_dac
     - divider, sync restart, clock muxes, reset synchronizers

Number formats and headroom
---------------------------

Amplitudes, sine and cosine are 16-bit two's complement. A stored amplitude
has a magnitude of at most 32,767. The two interpolators are never saturated
and carry 18 bits: the composite 4x filter's worst absolute gain is 1.39 (the
sum of the magnitudes of the coefficients of its fourth phase), so
``|v| <= 45,568``. A short filter with negative outer taps overshoots a step
(17/16 of full scale for the 7-tap branch alone), and saturating ahead of the
mixer's scale would clip the pulse itself.

The mixer therefore scales by 7/16, which puts ``|e|`` at or under 19,936.
The corrector then adds ``sum |h_k| * |e|`` and an offset of at most 2,047, so
with the taps' magnitudes summing to at most 0.5 the output peaks at 31,951
and never clips. Taps are counted in units of 2\ :sup:`-17`: 18-bit taps reach
+-1 and 16-bit taps (three taps) +-0.25, which still covers the useful range.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 14 22 16 22 26

   * - Clock
     - Source
     - Period (ns)
     - Uncertainty setup / hold (ps)
     - Mode
   * - ``clk_dac``
     - port, east
     - 0.888889
     - 25 / 10
     - func
   * - ``clk_h``
     - divider, 2:1
     - 1.777778
     - 53.3 / 10
     - func
   * - ``clk_q``
     - divider, 4:1
     - 3.555556
     - 106.7 / 10
     - func
   * - ``pclk``
     - port, west
     - 10
     - 300 / 10
     - func
   * - ``scan_clk``
     - port, west
     - 10
     - 300 / 10
     - shift

The divider is a two-bit counter clocked by clk_dac ahead of the clk_dac scan
mux. clk_h and clk_q come from flops so that both rise on the clk_dac edge
where the count returns to zero. Each then passes one clock-mux wrapper, which
selects scan_clk in shift mode, and the generated clock is defined on that
mux's output pin. The divider's flops stay out of the scan chains because
their outputs are clocks. The clock spine (port buffers, divider, muxes and
trunks) is built from SLVT cells and clustered at the centre, with no clock
gate above a divided root. With RVT or LVT cells the fixed delay ahead of the
clk_q tree alone is 220 to 290 ps at SS, which leaves no room under the
420 ps insertion limit.

Sync registers ``sync`` at the west edge, pipelines it to the divider and holds
the count for ``(count - target) mod 4`` cycles, so clk_q rises
``SYNC_LATENCY`` = 8 clk_dac cycles after the sync edge in every channel and
no divided cycle is ever shorter than nominal.

In ``shift`` mode (``test_mode`` = 1, ``scan_en`` = 1) every root takes
scan_clk through its mux and the reset synchronizers' outputs are held
inactive. Both modes are timed at SS, TT and FF. Setup is judged at SS
(0.63 V, 100 C) with 5% OCV, hold at SS and FF.

Resets
------

``rst_n`` resets the converter domains and ``presetn`` the pclk domain. Each
domain has a synchronizer wrapper that asserts at once and releases after
three edges of its own clock, followed by two plain flops. The plain flops
make the assertion synchronous as well: an asynchronous assertion that reached
the address flops of a memory write before a clk_q edge and the write enable
after it would write a wrong word. All other registers use their domain's
reset synchronously, because ASAP7's scan flops have no asynchronous reset.

The divider keeps counting through ``rst_n``, so clk_h and clk_q run and
every converter domain is reset inside the ``rst_n`` pulse. It restarts only
when ``rst_n`` is released, and then holds both divided clocks low for four
clk_dac cycles before it counts, so no clk_q cycle is ever shortened while
memory inputs are timed for a full one.

Timing budgets
--------------

At SS a clk_dac stage has 888.9 ps, less 25 ps of uncertainty, 90 to 120 ps
of scan flop overhead (clock to output plus setup, LVT to RVT), about 25 ps of
derate on the uncommon clock path and the 5% data derate. That leaves about
650 ps of logic, so each 16 x 18 multiply takes two stages (partial products,
then the final add) and a 32-bit add fits in one. The NCO accumulator is a
one-cycle loop of a single 32-bit adder, and the phase offset is added in the
next stage.

Port paths count from the mean clock arrival at the registers. An output on
clk_dac has 888.9 - 400 - 25 = 464 ps from the register's clock to the pin,
and an input the same to its first register, so port registers sit against
their edge and have no logic between them and the pin. APB ports keep
10 - 4.5 - 0.3 = 5.2 ns.

Synchronous crossings among clk_dac, clk_h and clk_q are single-cycle and
timed on the worst edge pair. The divided clocks reach their leaves one
divider flop later than clk_dac, so their trees are kept short and the
clk_dac leaves at crossing registers are built late. A crossing's capture
register drives only another register, so a late leaf never launches into
logic, and port registers are never crossing registers. Insertion delay is at
most 350 ps on clk_dac and 420 ps on the divided clocks at every corner, and
skew at most 80 ps within each domain and between the two registers of every
crossing. The pclk and clk_q synchronizers are bounded by
``set_max_delay -ignore_clock_latency`` of one clk_q period with the hold
check removed.

The trigger slot is the one exception to the last rule. Its copy for clk_q
(``slot_full`` and ``slot_index``) loads from ``trig_valid`` and
``trig_index`` on the accepting edge, so those flops are the ports' capture
registers and the launch of the crossing to clk_q at once. The interface has
the first clk_q edge after the accepting edge take the trigger, and a port
register ahead of the copy would miss that edge when the trigger is accepted
on the clk_dac edge just before it. The layout meets both budgets with this
structure (see :doc:`design_review`, D1, for the figures).

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 18 22 8 52

   * - Memory
     - Macro
     - Count
     - Contents
   * - Amplitudes
     - ``fakeram_256x64``
     - 8
     - 4,096 complex samples, two per word, even sample in the low half
   * - Descriptors
     - ``fakeram_32x46``
     - 1
     - start, length minus one, bin, phase, last
   * - Calibration
     - ``fakeregfile_64x64``
     - 2
     - 64 bins of 128 bits; tap 0, offsets and step in the first macro, taps
       1 and 2 in the second

Every macro stands behind a wrapper that registers its read word in the cycle
after the read. The kit's fakeram models OR a write into the old word and
drive X after a cycle without ``ce_in``, and the fakeregfile's model has the
wrong ports, so the project has its own models in ``tb/models``. The kit's
fakeram Liberty is typical only, so SRAM timing at SS and FF carries a 10%
derate, and figures that rest on it are estimates.

Floorplan
---------

The outline is a rectangle of 1.3:1, long side east-west, sized so that the
standard cells, taps and macros fill 56% of the core after the scan flop
swap. The macros take 6,154 um2 (eight banks of 16.72 x 42 um, two register
files of 8.36 x 28 um and the descriptor memory of 6.08 x 11.2 um).

* West, about 55% of the width: the eight amplitude banks in two rows of
  four, one flush with the north edge and one with the south edge. Banks pair
  up mirrored (MY beside R0) so that each pair's pins face a shared channel.
  A row shorter than 14 um beside a macro gets no tap, so each channel is
  either hard-blocked for routing, with the hold buffers of the bank inputs
  at its mouth, or at least 18 um wide. The descriptor memory, sequencer,
  bridge and control registers fill the band between the rows, and the APB,
  trigger, sync, reset and scan pins sit on the west edge grouped by
  interface.
* Centre: both halfband stages, the divider, the clock muxes and the clock
  roots.
* East, about 30%: NCO, mixer, corrector, correlator and calibration loop,
  with the two calibration register files against the north and south edges,
  pins facing west. The output and monitor registers line the east edge, with
  ``clk_dac`` at its middle.

Macros are placed in R0 or MY only, since their pins are on M4 at a vertical
edge, each with a 2 um halo. Power runs on M1 and M2 follow-pin rails, M5 and
M6 straps (M5 over the macros reaches their M4 supply pins) and an M8/M9
mesh with the block's supply pins on M9. Signals use M2 to M7.

Static IR drop
--------------

The limit is 3% of the supply on each rail, with the macros at 1.2 mW per
``fakeram_256x64``, 0.5 mW per ``fakeregfile_64x64`` and 0.3 mW for the
``fakeram_32x46``, 10.9 mW together. In the chip the top's grid adds its own
drop to the block's, so the block is fed at its M9 pins and is held to its
own 3% as the limit states; the top's share is the top's budget.

Sizing
------

``CONJUGATE_TAPS`` (1 to 3) moves the size most. The first synthesis counted
32,162 cells at one tap, 35,614 at two and 39,848 at three, macros included,
against the 50,000 first planned: the interpolators and the mixer came out far
smaller than their estimates. Three taps come nearest, so ``CONJUGATE_TAPS`` is
3 and the planned size is corrected to about 40,000 instances at synthesis and
about 45,000 once the tree, repair, taps and fill are in. Nothing is padded or
cut. With three taps the taps are 16 bits, the coefficient bus 96 bits and a
calibration entry uses 124 of its 128 bits. ``runs/first-synthesis.rst`` has
the counts by unit.

The outline follows from that count. Standard cells, taps and macros take
12,440 um2 after the scan swap, so 56% gives a core of 169.2 x 130.1 um and a
die of 171.3 x 132.3 um (22,669 um2), 1.3:1 with the long side east-west.

Latencies
---------

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Path
     - clk_dac cycles
     - Made of
   * - Trigger taken on clk_q to first output sample
     - 60
     - 7 clk_q cycles of walk and fetch, 8 of datapath
   * - Sequencer output register to output group
     - 32
     - ``OUT_DELAY_Q`` = 8 clk_q cycles, aligned to phase 0
   * - Window's last monitor sample to first output with the step
     - 17
     - dump at +4, capture on clk_q at +5, step, working set at +9, and the
       corrector's 8 cycles from the working set to the pin
   * - ``sync`` edge to clk_q rising edge
     - 8
     - port register, two pipeline stages, the hold decision and the divider

The loop latency of 17 clk_dac cycles is 4.25 clk_q cycles, against the
specification's 6.

Speed grade at 1.25 GHz
-----------------------

The 1.25 GHz grade is the same channel on an 800 ps clk_dac. It takes the RTL
and testbench of release 1.1 and is laid out anew in the outline of release
1.0 (171.342 x 132.300 um), with the same ports, pin shapes and pin order, so
that the top can place either grade in the same slot. clk_h and clk_q stay at
a half and a quarter of clk_dac (1.6 and 3.2 ns), pclk and scan_clk at 10 ns,
and every other target is the one of release 1.x. Latencies count in cycles,
so the latency table above holds unchanged.

Figures of release 1.0 come from its clean build (``runs/worst-paths.rst``,
``runs/release-1.0.rst`` and that build's stage reports). Figures of the
grade come from its trial synthesis and floorplan with its own constraints
and settings (``build/fast/flow/synth``, ``build/fast/flow/floorplan``).
Everything else here is an estimate.

Setup budgets
~~~~~~~~~~~~~

OCV is applied as derates of 1.05 late and 0.95 early on every cell and net
delay, on data and clock paths alike (1.10 and 0.90 on the SRAM macros). A
setup check takes the launch clock and the data late and the capture clock
early, and the common part of the two clock paths is credited back. The time
that a single-cycle path can spend at nominal delay is therefore the period
less the setup uncertainty, divided by 1.05.

.. csv-table::
   :header: "Clock", "Period (ps)", "Setup uncertainty (ps)", "Left (ps)", "Data time at nominal delay (ps)", "Release 1.x (ps)"
   :widths: 14 14 18 14 22 18

   "clk_dac", "800", "25", "775", "738.1", "822.8"
   "clk_h", "1,600", "48", "1,552", "1,478.1", "1,642.4"
   "clk_q", "3,200", "96", "3,104", "2,956.2", "3,284.6"
   "pclk", "10,000", "300", "9,700", "9,238.1", "9,238.1"

A clk_dac stage loses 88.9 ps of period, or 84.7 ps of nominal delay. After
90 to 120 ps of scan flop overhead and about 25 ps of derate on the uncommon
clock path, it keeps 600 to 630 ps of logic, against 685 to 715 ps at
888.9 ps. The trial synthesis met 800 ps by its own estimate of wires, tree
and port buffers, with 2 ps to spare and its latest path in the correlator's
products. The grade therefore keeps the pipeline of release 1.x, with two
stages for each product and the 32-bit NCO accumulator as a one-cycle loop.
Every clk_dac path is held to the same budget, not only the corrector's. In
release 1.0 the paths of the NCO's sine table, the correlator's products and
the trigger port lay within 60 ps of the worst, so the grade relies on
synthesis at 800 ps and on repair over all endpoints rather than on a list of
paths, and its worst-path tables are the record.

Port budgets
~~~~~~~~~~~~

Port delays count from the mean clock arrival at the registers
(``at_mean_arrival`` in the SDC). The converter-side ports and the west sync
and trigger ports keep 400 ps outside the block, so 800 - 400 - 25 = 375 ps
remain inside, against 464 ps in release 1.x. From that we take the offset of
the port register from the mean. The sign-off clock check holds port registers
within 5% of the period or 30 ps of the mean on ASAP7. We budget 30 ps, the
smaller of the two at 800 ps (5% is 40 ps), so the budget holds whichever
figure the check applies. Release 1.0 measured 5.5 ps.

The offset, the register's setup time and the clock derate do not depend on
the period. On ``trig_valid`` they came to 60 ps in release 1.0 (463.9 ps
less 378.2 ps of data and 25.6 ps of slack), so an input on clk_dac can spend
about 375 - 60 = 315 ps from the pin to its register, port buffer and wire
included. An offset that used the whole 30 ps would leave about 290 ps. With
the same layout the slack of every clk_dac port drops by 88.9 ps.

.. csv-table::
   :header: "Ports", "Inside the block (ps)", "Release 1.0 setup slack at SS (ps)", "Estimate at 800 ps (ps)"
   :widths: 34 18 24 24

   "``mon_data``", "375", "252.7", "163.8"
   "``dac_i``, ``dac_q``", "375", "293.7", "204.8"
   "``sync``, ``trig_valid``, ``trig_index``", "375", "25.6", "-63.3"
   "``trig_ready``", "375", "288.6", "199.7"
   "APB inputs", "5,200", "4,277.9", "4,277.9"
   "APB outputs", "5,200", "4,917.1", "4,917.1"

The APB ports keep 10,000 - 4,500 - 300 = 5,200 ps, as before. The bounds on
the pclk crossings, resets and functional-mode scan ports are one clk_q
period, now 3,200 ps. Release 1.0 had 3,146.6 ps of slack on the worst of
them at 3,555.6 ps, so about 2,790 ps remain.

Crossings
~~~~~~~~~

Paths among clk_dac, clk_h and clk_q are single-cycle on the worst edge pair.
Setup gets one period of the faster clock less the capture clock's setup
uncertainty, and hold falls on the edges where the clocks coincide. The
estimate moves the worst slack of each group in the crossing report of
release 1.0 by the change in period and uncertainty.

.. csv-table::
   :header: "Crossing", "Budget (ps)", "Release 1.0 at SS (ps)", "Estimate at 800 ps (ps)"
   :widths: 46 16 18 20

   "clk_q to clk_dac, coefficient bus into the corrector", "800 - 25", "518.2", "429.3"
   "clk_q to clk_dac, the other groups", "800 - 25", "543.4", "454.5"
   "clk_h to clk_dac, ``halfband_h2d`` branches", "800 - 25", "459.2", "370.3"
   "clk_dac to clk_q, correlator dump", "800 - 96", "532.5", "454.3"
   "clk_dac to clk_q, scan links and trigger slot", "800 - 96", "527.7", "449.5"
   "clk_dac to clk_h, scan links and reset release", "800 - 48", "615.9", "532.3"
   "clk_q to clk_h, ``halfband_q2h`` branches", "1,600 - 48", "1,408.2", "1,235.7"
   "clk_h to clk_q, scan links", "1,600 - 96", "1,438.4", "1,271.3"

Every crossing keeps more than 370 ps of setup, so the period does not limit
them. Skew does. Because the edges coincide, the skew between the two
registers of a crossing counts in full on both checks, and the limit is 80 ps.
The divided clocks start one divider flop and one clock mux after clk_dac, so
left alone their leaves land 115 to 125 ps after those of clk_dac
(``runs/trial-tree.rst``), and the insertion limits let them be 70 ps later
(420 against 350 ps). A late clk_q or clk_h leaf takes setup from the
crossings that it launches into clk_dac and hold from those that it captures
from clk_dac. We target at most 40 ps of crossing skew at SS, half the
limit, to leave room for the routed wires and the FF corner. Release 1.0
reached 18 ps (``make measure-clocks``).

Insertion delay and the clock trees
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The targets stay at 350 ps on clk_dac and 420 ps on the divided clocks, so
that every channel of the chip has the same insertion whichever grade it is.
``flow/cts.tcl`` builds each tree from SLVT buffers as early as it can, with
the divider flops and SRAM clock pins taken off while it does. Buffer chains
then set the arrivals. A chain behind the clk_dac, clk_h and pclk muxes gives
each tree the span from mux to registers of the clk_q tree, for shift mode,
and a second chain ahead of the clk_dac mux, on its functional input only,
brings the clk_dac mean to the clk_q mean while keeping the latest clk_dac
register at least 30 ps under 350 ps. The SDC is read again after the
chains, so that the port budgets count from the new mean.

Each of these steps matches arrivals or keeps an absolute limit, and the
repair margins that follow (10 ps on setup, 15 or 20 ps on hold) are absolute too,
so nothing in the stage depends on the period. We expect the trees of
release 1.0: at SS, 301 ps on clk_dac and clk_h, 344 ps on clk_q (at an SRAM
clock pin), 53 ps of skew within clk_q and 18 ps at crossing registers. The
insertion then takes 38% of the clk_dac period instead of 34%. On a path
within one clock that costs nothing, since the common part of the clock paths
is credited back and the derate on the rest stays about 25 ps.

The exception is the 14 divider flops. They hang on the clk_dac port buffer
ahead of the tree, about 215 ps before its earliest register at SS, so
``make measure-clocks`` lists them apart and sign-off's figure for clock skew
counts them, as in release 1.x. Their paths (the sync input into the restart
logic, the divider's own loop, and ``sync_event`` into the trigger slot) are
timed like any other, with that skew in full.

Hold at FF
~~~~~~~~~~

Every clock carries 10 ps of hold uncertainty. Above that the grade keeps
the goal of 10 ps of hold slack at FF in both modes, because flat timing
inside the top has read 4 to 6 ps worse than the block alone on this kit.
Repair aims at 15 ps on estimated wires to cover the step to extracted ones
in release 1.x, and at 20 ps in the grade (``fast/settings.tcl``), since the
sign-off run on the grade's first trial layout read the APB inputs' hold at FF
2.4 ps below the flow's own figure.
Hold depends on skew and minimum delays and not on the period, so the hold
buffers stand where release 1.0 has them. They sit at the SRAM inputs (at
the mouths of the hard-blocked channels between paired banks), on the
crossings (two of about 85 ps at SS on clk_dac to clk_q, one of about 20 ps
on clk_q to clk_h) and on the west trigger inputs, where the grade keeps
fewer. The crossings have the setup margin to carry them. At sign-off
release 1.0 read +12.1 ps at FF in functional mode and +13.3 ps in shift.

The corrector products and the trigger inputs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Four of the five worst clk_dac paths of release 1.0 are the first stage of
the corrector's 16 x 18 products, with 778.5 to 799.2 ps of data in 19 to 22
cells, mostly LVT and RVT, and 25.3 to 27.2 ps of slack. At 800 ps they would
miss by 62 to 64 ps. To keep the margin of release 1.0 they need 88.9 ps
less data, about 11% of 790 ps, and to reach the repair margin of 10 ps,
74 ps (9%). In the kit's SS Liberty (cell rise at 20 ps input slew and
5.76 fF), eight common cells (FAx1, MAJx2 and XOR2x1 among them) take 0.81 to
0.85 of their LVT delay in SLVT and 0.62 to 0.69 of their RVT delay. An LVT
cell turned SLVT gains about 18% and an RVT cell about 35%, so with about
680 ps of logic on such a path, half LVT and half RVT, SLVT on about half of
its cells gives the 89 ps.

``trig_valid`` reaches ``slot_index`` through the load enable of the slot (an
AND-OR gate) and a string of six hold buffers (BUFx2, 178.3 ps at SS), with
378.2 ps of data, 25.6 ps of setup at SS and 76.4 ps of hold at FF. Against
the 315 ps that the grade leaves for the path, the same string leaves it
63 ps short. The slot registers already sit within about 15 um of their
pins, so placing them closer gains little. Repair keeps one hold margin for
the whole block, so a smaller one for port paths would weaken every hold
path.

A cut by hand does not close it either. A BUFx2 takes about 30 ps at SS and
0.55 to 0.57 of that at FF. Taking three of the six out returns about 89 ps at
SS, which leaves only +1.5 ps of setup if the port register sits the full
30 ps early of the mean, and costs 49 ps of hold at FF, for +27.6 ps. A fourth
would take hold at FF to about 11 ps, under the repair margin. The grade
therefore leaves the string to synthesis at 800 ps and to repair, and judges
what they give: the port register's offset from the mean (held to 5% of the
period or 30 ps by sign-off's clock check) and the setup at SS and hold at FF
of ``sync``, ``trig_valid`` and ``trig_index`` in both modes. The SDC gives
these inputs a minimum delay of 0 ps from the mean arrival, so hold on them
is the register's offset, its hold time and 10 ps of uncertainty against the
port buffer, string and wire.

Threshold voltages
~~~~~~~~~~~~~~~~~~

SLVT goes to the clock spine, trees and delay chains as in release 1.x, to
the port buffers that repair sizes, and in the datapath to the paths that the
period binds: the corrector's first product stage, the mixer's products and
the NCO accumulator loop. Release 1.0 used 1,556 SLVT cells of 45,380 (3.4%),
about 880 in the corrector, mixer, correlator and NCO and about 640 in the
clock cells and port buffers (counted by instance name in its final netlist).

Synthesis at the new clock already puts SLVT on the products. The trial
synthesis chose 6,564 SLVT cells (15.6%), 4,144 of them in the corrector and
1,745 in the mixer, against 3,729 (9.3%), 2,277 and 1,038 for release 1.0 at
888.9 ps. Repair (``repair_both_modes`` in ``flow/common.tcl``) then fixes
setup with SLVT barred, which also turns SLVT cells back to RVT or LVT
wherever a path has room, and allows SLVT again only if the worst slack is
still under 10 ps. Hold repair never takes SLVT. In release 1.0 that first
pass took SLVT from 14.0% after placement to 3.5% at the clock tree, with
clk_dac at +28.6 ps, so the SLVT pass never ran.

Layout added 5,106 cells to the synthesis of release 1.0, so we expect about
47,100 instances for the grade. In release 1.0 the SLVT share grew by a factor
of 1.5 from synthesis to placement, which would take the grade's 15.6% to
about 23.5% (11,000 cells) before the first repair pass. That is still under
the 32% limit, and repair then gives SLVT back wherever paths have room, so
the final share is expected far lower. ``make measure-cells`` holds the final
layout to the limit.

Utilization
~~~~~~~~~~~

.. csv-table::
   :header: "Figure", "Release 1.0", "Grade"
   :widths: 50 25 25

   "Cells at synthesis", "40,274", "42,042"
   "Area at synthesis with macros (um2)", "11,591.7", "11,759.2"
   "Standard cells after the scan swap (um2)", "6,086.1", "6,253.6"
   "Macros (um2)", "6,154.2", "6,154.2"
   "Utilization of the 169.182 x 130.140 um core at the floorplan", "55.85%", "56.61%"

The grade adds 167.5 um2 of standard cells (2.8%), almost all in the
corrector (126.7 um2) and the mixer (36.0 um2). The per-unit tables of the two
synthesis runs measure cells from another source and count 130 um2 more
(11,721.7 and 11,889.1 um2), with the same difference. Utilization counts the
taps as placed, about 56 um2 in both, while the 90 um2 of taps in
``outline.txt`` is the estimate that sizes a new outline. The grade starts
0.76 points above release 1.0, inside the 56 +- 1% of the floorplan check.
Release 1.0 ended at 58.0% after the tree, repair and hold buffers, and with
more setup repair we expect about 59% (estimate).

The tighter routing region of release 1.0 was the band between the bank rows,
with 58.0% of its horizontal tracks in use and its worst gcell at 97.2%,
against 50.1% in the east region. The band holds the sequencer, bridge,
control registers and descriptor memory, which the grade leaves as they are,
so its load should not change. The growth lands in the east region, about
1.5% of its area, which keeps it below the band. The NCO hot spot near
(105, 79) um, the tightest area that the router named in release 1.0, is the
place to watch.

Static IR drop at 1.25 GHz
~~~~~~~~~~~~~~~~~~~~~~~~~~

The limit stays at 3% per rail, with the block fed at its M9 pins. Release
1.0 read 0.53% (3.7 mV of 0.7 V) at 20.6 mW on the workload at TT, of which
8.2 mW was logic and 12.4 mW macros (the specification's 10.9 mW added to the
macros' own Liberty power). The grade's limits add 1.34, 0.56 and 0.34 mW per
macro, 12.18 mW together, the specification's figures scaled by 10/9 and
rounded up. Logic power scales with the clock too, to about 9.1 mW (leakage
slightly over-counted), for about 23 mW in all. On a fixed grid the static
drop is linear in the currents, so it grows at most by the largest ratio
among the sources (0.34 / 0.3 = 1.13), to about 0.60% or 4.2 mV, and a
little more for the added cells. That is a fifth of the 3%
limit (21 mV), so the grid of release 1.0 serves the grade unchanged.

Low-power layout at 1.125 GHz
-----------------------------

Release 1.3 is release 1.1's design laid out anew at the release clock, with
the same margins, port delays and targets, in release 1.0's outline with its
ports, pin shapes and pin order. Its one new target is power: at most
19.6 mW on the workload at TT (``test=workload`` of the testbench), against
20.6 mW for release 1.x, or 627 mW instead of 659 mW for the chip's 32
channels.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

The figures below are sign-off's power check on release 1.1's final layout
(``signoff run signoff/awg_channel_eco1.toml --only power``), split by
``scripts/power_domains.tcl`` and ``scripts/power_tables.py``
(``make lp-power-tables``). The workload runs 221 us with clk_dac at
1.125 GHz. The macros' 10.9 mW is the specification's fixed figure, and their
Liberty power (1.50 mW, 1.42 mW of it leakage) comes on top. Neither moves
with the layout, so the cells' 8.20 mW is what can be saved.

.. list-table::
   :header-rows: 1
   :widths: 40 20

   * - Class
     - mW
   * - Macros, specification's figure
     - 10.900
   * - Macros, Liberty
     - 1.503
   * - Sequential cells
     - 4.798
   * - Clock tree and clock gates
     - 2.239
   * - Combinational cells
     - 1.167
   * - Total
     - 20.608

By clock domain, the registers and the tree cells above them:

.. list-table::
   :header-rows: 1
   :widths: 16 16 16 16 16 20

   * - Clock
     - Free registers
     - mW
     - Gated registers
     - mW
     - Tree and gates, mW
   * - clk_dac
     - 2,108
     - 3.178
     - 536
     - 0.153
     - 1.565
   * - clk_h
     - 226
     - 0.162
     - 0
     - 0
     - 0.083
   * - clk_q
     - 3,699
     - 1.248
     - 110
     - 0.000
     - 0.564
   * - pclk
     - 477
     - 0.057
     - 0
     - 0
     - 0.027

A free clk_dac register takes 1.51 uW whether it loads new data or not, and
one behind a clock gate 0.29 uW. By unit, the corrector takes 2.34 mW, the
clock tree 2.24 mW, the correlator 0.96 mW, the mixer 0.80 mW and the
calibration loop 0.51 mW. Everything else is under 0.25 mW a unit.

Registers that are clocked while they hold
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The activity that sign-off writes gives each register's data input toggles
per cycle. The converter outputs toggle in about 7% of clk_dac cycles, and
the mixer's and corrector's ``valid`` is high in 14.3% of them, so most of
the datapath is clocked between pulses with nothing to do.

.. list-table::
   :header-rows: 1
   :widths: 34 10 10 14 32

   * - Register group
     - Bits
     - mW
     - Toggles per cycle
     - Enable in the RTL
   * - corrector products, tap sums, half sums, ``base``
     - 1,010
     - 1.491
     - 0.05 to 0.07
     - none, every stage loads in every cycle
   * - mixer operands, products, ``mixed``
     - 322
     - 0.491
     - 0.04 to 0.07
     - none
   * - calibration ``history`` (clk_q)
     - 840
     - 0.283
     - 0.0002
     - row writes
   * - correlator ``line_phase`` (clk_q)
     - 240
     - 0.082
     - 0.0000
     - load on a window start
   * - sequencer ``queue`` (clk_q)
     - 188
     - 0.063
     - 0.0000
     - queue writes

Synthesis can gate a register only where the RTL gives it an enable, and
the two datapath groups, by far the largest, have none. They are the case
for an RTL enable.

Measures
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 14 52

   * - Measure
     - Saving, mW (estimate)
     - Cost
   * - Load enables on the corrector's and mixer's pipeline stages
       (``lp/datapath_enable.patch``), with the clock gates that synthesis
       builds on them, 32 bits or more a gate, in SLVT
     - 1.7
     - 44 gates, one gate delay more on 1,332 clk_dac registers
   * - Clock gates on every other enable of 8 bits or more
     - 0.4
     - clk_q tree about 50 ps deeper, crossing skew 59 to 83 ps
   * - Clock tree for power (fewer leaf buffers)
     - 0.1 to 0.2
     - slew and skew margin
   * - Downsizing where paths have room
     - under 0.1
     - setup margin at SS

The enables follow each sample's ``valid`` down the pipeline. In the mixer
the operand registers load when ``in_valid`` is high, the products when
``valid[0]`` is, and ``mixed`` when ``valid[1]`` is. In the corrector the
products and ``base[0]`` load on ``in_valid``, the tap sums and ``base[1]`` on
``valid[0]`` and the half sums on ``valid[1]``. Both units already zero their
output register when ``valid[2]`` is low, so what a stage holds outside a valid
sample is never read, and every output bit and every latency stays as it was.
The sample history of the corrector and the output registers keep loading in
every cycle, since the conjugate taps read the samples before a pulse and the
outputs must return to zero after it. ``make datapath-enable`` runs release
1.1's two units and the patched ones side by side on random bursts, gaps,
coefficient changes and resets, and compares every output in every cycle.

The 1,332 registers take 1.98 mW in release 1.1. Loading in 14.3% of cycles,
they should take about 0.28 mW, and the leaf buffers below their gates run as
seldom. The saving belongs to the workload, whose pulses fill 32 us of its
221 us while the rest is register setup over APB. A channel that plays back
to back at the sustained rate keeps every gate open and saves nothing, and
its gates and their buffers then cost a little more than release 1.1.

Synthesis turns the enables into clock gates. A gate on clk_dac costs about
1.1 uW in every cycle (its clock pin alone takes 2.2 fF), so the gate count
matters. At 8 bits a gate synthesis builds 168 gates for these registers,
0.15 mW of gate power in the trial layout, and at 32 bits 44 gates with about
30 registers each, 0.05 mW, which the tree builder then buffers below each
gate. We take 32. The gate cell is ``ICGx1_ASAP7_75t_SL``, as for the RTL's
own gates, since the RVT cell is 14 to 20 ps slower at SS and the gated
branches would land that much later than the free ones.

The clk_q groups above have enables of their own, and synthesis gates them
once it may gate every unit (1,222 bits in 156 gates at 8 bits). That saves
about 0.4 mW, but the gated branches make the whole clk_q tree deeper, since
the chains balance the other trees to the clk_q mean, and the chain that
brings clk_dac there stops at the clk_dac insertion ceiling. The crossing
skew then rises from 17 ps in release 1.x to 59 ps, and to 83 ps with the
datapath gates too, over the 80 ps limit. So only the corrector and the mixer
get gates, and ``make lp-gate-units`` fails on an inferred gate anywhere else.

The instantiated gates stay as they are. The eleven SRAM gates already stand
at the macros' clock pins, and the others drive small register groups near
their units, so neither moving nor splitting one removes a tree buffer.

Costs
~~~~~

Timing. Each gate's enable is a single register output (``in_valid`` is the
mixer's ``out_valid``), so the gate's setup check has most of a cycle at SS.
Hold at the gate is checked like any other, at SS and FF in both modes. The
corrector's first stage, which had 25 ps of setup slack in release 1.0, now
ends at gated registers whose clock path parts from the launch's one gate
earlier, so the 5% derate on the unshared part costs it a few ps.

Skew, insertion and crossings. A gated register's clock passes one gate more
than a free one. The clk_dac span from mux to registers grows, and the chain
ahead of the clk_dac mux has less room under its ceiling. Routed clk_dac
arrivals came 30 to 33 ps under the tree stage's estimate in release 1.0 and
the first trial layouts, so the low-power layout lets the latest clk_dac
register be estimated at up to 345 ps instead of 320 ps
(``clk_dac_ceiling_ps`` in ``lp/settings.tcl``), which still leaves about
30 ps to the 350 ps limit when routed. The gated stages take their data from
clk_dac registers (the sample history and the working tap set) and from each
other, so they launch and capture no crossing on a data path. Scan links do
cross between domains, as in release 1.x, and the skew measurement counts
every register at a crossing, gated or not.

Area. 44 gates and the buffers below them, about 1% of the cells.

Scan. Synthesis ties each new gate's test enable low, and the floorplan
stage connects it to ``scan_en``, as the RTL's gates are. In shift mode every
gate is held open and every flop shifts. In capture the gates follow their
enables, which come from scan flops, so the enable logic is tested too.

Equivalence and mutants. The own proof of the placed netlist against the
patched RTL (``make lp-equiv``) takes synthesis's hints for the gates, and
sign-off's comparisons prove gates as enables. A mutant that holds a new
enable at 1 changes no output, and sign-off's mutant check proves it
equivalent and replaces it. One that holds it at 0 or moves it by a stage
changes the outputs of a valid sample, which the testbench compares.

Compact derivative
------------------

Release 2.0 is release 1.3's design (release 1.1's RTL with
``lp/datapath_enable.patch`` and its clock gates on the corrector and mixer)
in a die a fifth smaller, at most 18,100 um2, still 1.3:1 with the long side
east-west. Clocks, margins, port delays and targets stay as in release 1.x,
with at most 19.6 mW on the workload. Every port stays on its edge and in its
order along it, so the converter interface still abuts the east edge in the
same order, but the outline and the pin positions change. It is also the
first layout meant as a tape-out base, so it carries spare cells for a later
metal-only change. It is built by ``make compact-layout`` under
``build/compact`` with the settings in ``compact/``.

Figures of release 1.3 come from its working build and sign-off run
(``runs/release-1.3.rst``), measured again with ``make measure-cells`` on its
floorplan, placed and routed databases. Figures marked as the first trial
come from ``runs/compact.rst``.

Outline and density
~~~~~~~~~~~~~~~~~~~

Of release 1.3's core, the macros take 6,154 um2, their halos and pin
channels 2,150 um2, and the rows beside them 13,714 um2, of which the cells
and taps filled 44% at the floorplan and 49% once routed. The die that the
specification allows is 18,100 um2. We take the largest outline of 1.3:1 on
the kit's grid under it: a core of 2,800 sites by 429 rows (151.200 x
115.830 um) inside the same 1.08 um margin, for a die of 153.360 x
117.990 um, 18,095 um2 (1.300:1, core 1.305:1).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Figure
     - Release 1.3
     - Compact
   * - Die, um2
     - 22,668.5
     - 18,094.9
   * - Core, um2
     - 22,017.3
     - 17,513.5
   * - Rows beside the macros, um2
     - 13,713.6
     - 9,185.9
   * - Cells and taps at the floorplan, um2
     - 6,094.9
     - 6,082.1
   * - Utilization at the floorplan
     - 55.6%
     - 69.9%
   * - Row density at the floorplan
     - 44.4%
     - 66.2%
   * - Cells and taps routed, um2
     - 6,750.9
     - about 6,780 (estimate)
   * - Utilization routed
     - 58.6%
     - about 73.8% (estimate)
   * - Row density routed
     - 49.2%
     - about 73.6% (estimate)

The compact floorplan figures are measured on the floorplan of the kept
arrangement. The routed estimate adds release 1.3's growth from floorplan to
route (656 um2 of tree, repair and hold buffers) and the spare cells
(28 um2). The kept layout routed at 74.4% of the core and 74.9% of the rows,
with 6,880 um2 of cells and taps (``runs/compact.rst``). The
56% starting utilization of the specification belongs to release 1.0's
outline, so the compact layout's utilization is measured and recorded, not
held to it. A row density near 74% is within what the kit's six signal
layers route (release 1.3 used 5 to 18% of the raw track length on each of
M2 to M7), but it leaves the placer little room to spread a hot spot, so
global routing decides each floorplan.

Floorplan
~~~~~~~~~

The data flow is release 1.x's and so is the arrangement. Samples leave the
banks at the west, the sequencer streams them east through the band between
the bank rows, and the interpolator, NCO, mixer and corrector run east to
the converter pins. Only the distances change.

* Banks. The eight banks (16.72 x 42 um) stand in two rows of four, flush
  with the north and south edges, paired mirrored (MY beside R0) so that each
  pair's 278 signal pins face one channel. They take the west 82.9 um, 55% of the
  core's width. A channel is 6 um: 2 um of halo on each side leaves a 2 um
  row, which the 14 um rule removes, so the channel holds no cells and its
  routes climb from M4 to M5 and M7 over the banks, as in release 1.x. The
  backs of neighbouring pairs stand two halos apart (4 um), so no row is left
  between them either.
* Band. Between the bank rows 31.8 um remain (46.1 um in release 1.x), 27.8 um
  of rows after the halos. It holds the sequencer, the bridge and the control
  registers, and at the four channel mouths the hold buffers of the bank
  inputs.
* Descriptor memory (6.08 x 11.2 um). In the first trial it stood in the
  middle of the band, as in release 1.x, where it split the sequencer and the
  only global-routing overflow of that trial lay on its sides. It moves to
  the band's west end, on the south bank row's halo, 4 um from the west edge
  so that the west pins beside it can pass it in a gap that holds no row. Its
  pins face east, towards the sequencer.
* East, 66.3 um by the core's height: NCO and halfband stages towards the
  north, the correlator south, the calibration loop and the corrector in the
  middle and the mixer in the north-east, as the first trial placed them. The
  two calibration register files (8.36 x 28 um) stand in the north-east and
  south-east corners, pins facing west.
* Clock roots. The clock spine (clock muxes, divider flops and their
  inverters) is a row of fixed cells from the core's centre, (76.7, 59.0) um,
  eastwards to about 95 um, across the band's east mouth at 84 um, between
  the sequencer and the east datapath.

The pins follow ``flow/pins.tcl`` of release 1.0, which groups them by
interface and gives each group, in order, its share of an edge, where the
placer packs its pins two M4 tracks (0.096 um) apart. On the west, the 119
pins share the band between the bank halos (46.1 to 71.9 um, 25.8 um against
40.1 um in release 1.x), 0.22 um a pin on average, so every group fits with
room to spare. About 65 of them stand beside the descriptor memory, and their
nets turn around it in the 5 um gap west of it, which holds about 105 M5
tracks. On the east, ``clk_dac`` stands at the middle, the I outputs
above it and the Q outputs and the monitor below, between the register files
(32.1 to 85.9 um). The same script and netlist give the same order along each
edge as release 1.0's pins, which sign-off's frozen check compares.

Power grid and static drop
~~~~~~~~~~~~~~~~~~~~~~~~~~

The grid of release 1.x is drawn by pitch and offset from the core's edge,
so ``flow/power_grid.tcl`` serves unchanged: M1 and M2 rails, M5 and M6
straps every 5.4 um, M7, M8 and M9 every 21.6 um, pins on M9. The smaller
core gets 7 M9 straps a net across where release 1.x had 8. Release 1.3's
sign-off read 0.48% (3.3 mV) of static drop. The macro power stays (10.9 mW
by the specification's figures), and the cells' current now flows in rows of
9,186 um2 instead of 13,714 um2, so the current per strap and per rail
segment rises by at most 13,714 / 9,186 = 1.49. We expect at most about 0.72%
(estimate), a quarter of the 3% limit. Sign-off read 0.83% on the kept
layout: the smaller die feeds each rail at seven M9 bars instead of eight,
which the estimate left out.

Routing demand
~~~~~~~~~~~~~~

Release 1.3 routed 282 mm of signal wire (sign-off's figures by layer). The
same cells in a region 0.82 times as wide and tall should need about 0.82
times the wire. ``scripts/wire_by_layer.py`` counts each layer's wire in a
DEF against its track length over the die, with M1 to M4 taken out over the
macros.

.. list-table::
   :header-rows: 1
   :widths: 12 18 18 18 18

   * - Layer
     - Release 1.3, mm
     - Use of tracks
     - Compact estimate, mm
     - Use of tracks
   * - M2
     - 43.6
     - 9.5%
     - 35.7
     - 10.8%
   * - M3
     - 81.5
     - 17.8%
     - 66.9
     - 20.2%
   * - M4
     - 54.9
     - 15.9%
     - 45.0
     - 18.1%
   * - M5
     - 51.4
     - 10.9%
     - 42.2
     - 11.2%
   * - M6
     - 32.3
     - 9.1%
     - 26.5
     - 9.4%
   * - M7
     - 18.0
     - 5.1%
     - 14.7
     - 5.2%

The averages stay low, so congestion is local. In release 1.x the band was
the tighter region (58% of its horizontal tracks used at global route), and
its traffic does not shrink with the die: the sequencer's read data from four
channel mouths, the APB bus from the west pins and the sample stream to the
east all cross it. The band is the region to watch, then the corners of the
east region beside the bank rows, where the correlator and the NCO sit.

Where timing will bind
~~~~~~~~~~~~~~~~~~~~~~

* The corrector's first product stage, +39.8 ps at SS in release 1.3. Its
  cells sit closer, which helps, and a denser placement legalizes with larger
  moves, which does not.
* Hold buffers at the bank inputs and the west inputs. They stand at the
  channel mouths and near the trigger pins, both in the band, which is the
  densest region.
* The clk_q tree to the SRAM clock pins. The banks are closer to the clock
  spine (their farthest clock pin is 10 to 15 um nearer), which shortens the
  clk_q tree, and the chain ahead of the clk_dac mux brings clk_dac to the new
  clk_q mean, under its ceiling of 345 ps.
* Crossing registers. Crossing skew was 14.7 ps in release 1.3. The trees get
  shorter together, so we expect the same order.

The kept layout bore this out except in one place: the routed wires took
12 ps of hold at FF in shift mode from a scan input whose chain starts far
from its pin (``scan_in[1]`` to the NCO, 7.8 ps in the flow's table). A hold
stage on the routed database buffers each endpoint under 15 ps on the
extracted wires, which took that path to 15.8 ps (``flow/eco_hold.tcl``).

Spare cells
~~~~~~~~~~~

A metal-only change can only rewire cells that are already placed, so the
layout carries sets of spare cells over the whole standard-cell area. Each
set holds the common gates and a flop: two INVx2, a BUFx2, two NAND2x1, two
NOR2x1, an AOI22x1, an OAI22x1, an XOR2x1 and an SDFHx1, with a TIELOx1 and a
TIEHIx1, all RVT (5.40 um of row, 1.46 um2). The flop is a scan flop so that
a change that uses it can also put it on a chain.

The sets stand at the centres of a grid of 7 columns by 5 rows over the core
(21.6 um by 23.2 um). Where a centre falls on a macro, its halo, a pin
channel or the clock spine, the set moves to the nearest free point within
6 um, and a grid cell without one gets no set: 19 sets, 247 cells, 27.7 um2.
A register can then be at most about 10.8 + 11.6 = 22.4 um (Manhattan) from
the nearest set where the grid is whole. At the band's west end the set
moves north of the descriptor's halo, and the registers at the mouth of the
first south channel come to about 25 um from it. We hold the greatest
distance to 30 um.

* Tie-off. Every input of a set, the flop's clock, D, SE and SI included, is
  on the set's own tie-low net, and every output is left free. The tie-high
  cell is there for a change that needs a constant one.
* Insertion. ``compact/spare_cells.tcl`` adds the sets at the start of the
  placement stage, after global placement, so that legalization and repair
  place the design's cells around them. The gates are marked do-not-touch, so
  repair neither sizes nor removes them. The flop is left free, because the
  tree builder stops on a flop that it may not touch.
* Scan. The spare flop is outside the chains (``compact/scan_exclusions.txt``),
  so the chains and their lengths are those of the design.
* Clocking. The flop's clock is tied low, so it is on no clock net, and the
  tree builder and the skew figures never see it.
* Power. No input ever switches, the flop's clock included, so a set takes
  leakage only.
* Checks. ``make compact-spares`` checks the final DEF: the count and kinds
  of the sets, every input on its set's tie net, every output free, and the
  greatest distance from a register to a set. It is seen to fail on copies
  of the DEF with one input moved, one set removed and one output used.

Checks of the compact layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The floorplan and scan check holds this outline to 1.3:1 and its macros to
the arrangement above (banks in the west 55%, register files in the east
30%, the descriptor memory in the band), and records the utilization. It
reads the final database, where the spare flops stand outside the chains
with their SE tied, so the check passes a listed flop's SE off the scan_en
tree; CI runs it on the global placement. The
other own checks run as for release 1.3: insertion delay and skew, SLVT
share, the gate units, the crossing report at SS and FF, the scan-shift,
four-state and sync-phase simulations on the final netlist, the own
equivalence proof of the placed netlist and the lockstep comparison of the
patched datapath.

Metal-only change for a sticky walk error (release 2.1)
-------------------------------------------------------

Release 2.1 makes ``STATUS.WALK_ERROR`` sticky, as the interface sets out
under Walk errors, and does it on release 2.0's routed database with its
spare cells and metal alone. The RTL change is ``eco/walk_error.patch`` on
release 1.3's patched RTL, and every other output bit and latency stays.

The logic
~~~~~~~~~

Today the sequencer's ``walk_error`` flop is set with the last sample of a
walk that ran off descriptor 31 and cleared when the next pulse issues its
first sample, so with a waiting trigger it stands one clk_q cycle (3.6 ns)
and pclk, at 10 ns, mostly misses it. The change keeps that flop and the
status synchronizer and gives them new meanings.

* clk_q. The error event is the old set term (issue, segment end and walk
  error tag), counted only while ``q_running``, release 1.1's clk_q copy of
  ``rst_n``, is released. Two new flops delay the event by one and two
  cycles, and ``walk_error`` becomes the OR of the event and both delays,
  so it stands three clk_q cycles (10.7 ns) after the last error of a
  burst. That is 0.67 ns longer than the 10 ns pclk period, which covers
  the synchronizer's capture window and pclk's jitter, so every burst is
  sampled at least once (the interface asks for pclk at 100 MHz or
  faster). The delay flops have no reset, so their OR is gated by
  ``q_running`` or the flag itself. At power-up and after ``rst_n`` they
  hold any value until two clk_q edges have flushed them, while the flag
  is low and ``q_running`` rises only on the second edge. A flag that is
  up as ``rst_n`` falls keeps its three cycles, which ``q_running`` alone
  would cut short, since it clears at once.
* pclk. ``walk_error_sticky`` is set while the synchronized flag is high
  and cleared by a write of 1 to bit 3, the set winning on the same edge.
  ``walk_error_armed`` lets the flag count after ``presetn`` only once it
  has been seen low, from the edge where the bridge's ``primed`` count
  reaches 3.
* Read. STATUS bit 3 is the sticky bit, no longer masked while the
  converter side is in reset.

The three faults that the plan's own review found are covered as follows.
A toggle per error (M1) is not used: the flag is a level that stands three
cycles, so two errors one or two cycles apart merge into one burst and
neither is lost. The sticky bit is set from that level and not from an edge,
and after ``presetn`` it counts only once the flag has been seen low (M2),
because the synchronizer restarts from 0 and, with clk_dac stopped, the
flag can still hold an old error. The event is gated by ``q_running`` (M3),
so the stale clk_q edges after a restart never count a walk that ``rst_n``
ended. A level set, rather than an edge, also keeps the bit set through a
long run of errors that spans a clearing write.

The cost
~~~~~~~~

A synthesis of the patched RTL with release 1.3's script and setting
(``make compact-eco1-synth``) has 7,160 flops against release 1.3's 7,156:
the two delay flops, ``walk_error_armed`` and ``walk_error_sticky``.
``scripts/cone_cells.py`` counts the cells that serve only the D inputs of
the five registers of the change: 9 in the patched synthesis (four
inverters, an AND3, an AND4, an AO32, an OA331 and an OA33), against one (the AO33 of ``walk_error``) in release 1.3's. The read
of STATUS bit 3 loses an AND.

Mapped onto the spares' kinds, the change takes 4 flops and 16 gates: six
NAND2, five NOR2, two inverters, two AOI22 and an OAI22 in the cones, and
the existing NOR2 that formed the old STATUS bit is rewired to invert the
sticky flop's output. The 20 spare cells use 72 pins: 52 on the gates, and
on each flop its clock, D, QN, scan input and scan enable. Flops are the scarce kind. Only four sets stand in the band,
where the sequencer, the bridge and the register file sit, one flop each,
and the change needs all four.

.. list-table::
   :header-rows: 1
   :widths: 12 22 40 26

   * - Set
     - Cells
     - Function
     - Distance to the logic joined
   * - spare_2_0 (11.5, 61.0)
     - flop, nand2_0, nor2_0, nor2_1
     - event, first delay, the flag's next state
     - 4.6 um to ``walk_error``
   * - spare_2_1 (32.9, 58.8)
     - flop, inv_0, nand2_0, nand2_1, aoi22
     - second delay, OR of the event and the gated delays
     - 27 um to ``walk_error``
   * - spare_2_2 (54.4, 58.9)
     - flop, nor2_0, nand2_0, aoi22
     - ``primed`` = 3, ``walk_error_armed``
     - 5.7 um to the status synchronizer
   * - spare_2_3 (76.0, 57.7)
     - flop, nand2_0, nand2_1, nor2_0, oai22, inv_0, nor2_1
     - the clearing write's decode, ``walk_error_sticky``
     - 3.0 um to the register write decode

Coordinates are the sets' centres in um. The mapping is ``eco/walk_error_eco.tcl``:
the nets of release 2.0 that the change reads, each found by a pin on it,
and the pins of the spare cells that join them.

Clocks, scan and equivalence
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each used flop takes the clock leaf of its own domain that lies nearest
to it: the two clk_q flops join leaves of ``walk_error``'s tree and the two
pclk flops leaves of the status synchronizer's. That adds one load to each
of four leaf nets, which moves no insertion figure by more than 0.2 ps in
the flow's report.

Every used flop joins a scan chain by metal alone, since each spare flop is
a scan flop with its own mux. It goes in ahead of a chained register on the
same clock leaf, a few um away: it takes that register's scan input net and
its scan enable net, and its QN, which already drives the change's logic,
becomes the register's scan input. The four flops go ahead of
``queue_tail[1]`` (chain 2) and ``bridge_read_data[19]`` (chain 3) in the
sequencer, and ``reg_image_step[28]`` (chain 3) and ``reg_image_base[1]``
(chain 4) in the register file, so the chains grow from 889 to 890 flops in
release 2.0 to 889 to 892, and the shift length by two cycles. The stage
writes the new chain record, and the scan-shift simulation traces the final
netlist against it. With the flops scanned, the new logic is controlled and
observed as any other, so no coverage is lost to the change beyond what
release 2.0 already had. No ATPG tool is installed here, so the coverage
itself has not been measured.

Sign-off's equivalence check compares the layout with a synthesis of the
patched RTL rather than with release 2.0's netlist plus the change. The
synthesis is made apart from the ECO's own mapping, so a mistake in the
hand mapping cannot hide in both sides. The check proves the mapping in
functional mode from matched states. It does not prove test mode (it
compares with ``scan_en`` and ``test_mode`` at 0), power-up from random
states, the flag's width against pclk or metastability, or that the
patched RTL meets the interface, since the RTL is the reference on both
sides. Those rest on the bench's walk cases, the scan-shift, four-state
and sync-phase simulations of the final netlist, and the interface's
derivation above. Its frozen check starts from release 2.0's final DEF and
keeps the base layers (every cell, fill included, of the same master in
the same place), ports, pin shapes, pin order and outline.

Timing of the new paths
~~~~~~~~~~~~~~~~~~~~~~~

``flow/eco_paths.tcl`` times every path through each used spare cell (for a
flop: into D, into SI and from its clock) in each mode at SS and FF on the
final database with its extracted parasitics. The worst of each set, in ps:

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

The clk_q paths have a 3.56 ns period and the pclk paths 10 ns, so setup is
far from binding. Hold at FF stays over the 10 ps goal on every new path
without a hold buffer, because each new link joins cells on one clock leaf.
The flag's crossing to the status synchronizer is timed under the
constraints' maximum delay of one clk_q period: 3,263.5 ps to spare at SS
and 3,425.0 ps at FF. These figures come from ``make compact-eco1-layout``
(``build/compact_eco1/final/paths.txt``).

Why 19 sets
~~~~~~~~~~~

The compact plan asked for spares of about 1 to 2% of the cells and
release 2.0 carries 247 of 48,684 (0.5%). A change of this size, four
registers and a dozen gates across two clock domains, took every flop in
reach and 16 of the 40 gates of the four sets it used, and left no flop
within 25 um of the sequencer or the bridge. Gates are plentiful and flops
are not, so the next die should keep the count of sets but carry two or
three flops in each set of the band, about 0.6% of the cells, rather than
more sets. The die's area goal left no room for 1 to 2% of the cells in
spares, which is why release 2.0 stopped at one set per grid cell.

Functional repairs (release 2.2)
--------------------------------

Release 2.2 repairs five cases in which release 2.1 breaks the interface,
and lays the repaired RTL out anew in release 2.0's compact floorplan. The
change is ``eco/functional_repairs.patch`` on release 2.1's patched RTL. No
feature is added, and every latency and output of a run that does not meet
one of the five cases stays as it was.

The repairs
~~~~~~~~~~~

rst_n on pclk. The bridge's pclk copy of the converter reset cleared at
once as ``rst_n`` fell and fed the next state of 17 pclk registers (about
156 flop bits) as ordinary data, so a fall a few tens of ps before an edge
could reach some of them before the edge and others after it. With
``access_state`` and ``access_request`` split that way, the request stayed
high with nothing to clear it, because it was cleared only in its request
state, and the clk_q side took it as a new one after its reset, since its
request synchronizer came out of reset at 0 and the drain state saw no
request. The handshake then hung until ``presetn``. The repair removes
each of those causes.

* ``release_retime`` wraps the two-flop release chain on pclk, which
  ``rst_n`` clears at once, and a plain flop, ``held``, that takes the
  chain's end on every edge. The bridge's flag is the OR of the two. It
  falls only when ``held`` falls, on the first pclk edge after ``rst_n``
  falls, and rises with the chain, on the second edge after ``rst_n``
  rises, as before. Every register that reads it therefore sees one edge,
  and an access in the first cycle after the release is still served. A
  second plain flop, as in the domain resets, would move the release one
  edge later as well, so that first access would be refused. ``held`` has
  the rest of a 10 ns period to resolve.
* The interface says that an access sent to clk_q when ``rst_n`` falls
  completes with ``pslverr``, and the bench holds that to 0.1 ns. With the
  retimed flag alone, an access that clk_q completes in the pclk period
  after the fall would complete normally, so one more flop, ``mem_cut``,
  takes that decision from the chain's end, and the completer ORs it into
  ``pslverr`` and zeroes ``prdata`` in the cycle of ``pready``. ``held``
  and ``mem_cut`` are the only registers that read the chain. Where
  ``rst_n`` falls within their spread of one edge they can disagree, and
  either outcome is one the interface allows: the access completes with or
  without ``pslverr``, and the handshake is closed either way.
* ``access_request`` and ``load_request`` are cleared in every state but
  their own request states.
* The request synchronizer on clk_q is no longer reset, so after a clk_q
  reset the drain states see the real level of each request and wait for
  it to fall.
* On clk_q, ``q_running`` still clears the two memory request flops
  asynchronously, its proper use. In the walk error logic only the flag
  reads it now: the two delay stages take the issue itself and only hold up
  a flag that is already up, so a fall of ``rst_n`` at any point of the
  cycle either raises the flag or not, and a flag raised before the fall
  stands its three cycles. Where ``rst_n`` falls within the spread of the
  issuing edge itself, the flag can rise while the domain reset's
  retiming takes the fall on the same edge, and it then stands two cycles
  and pclk may miss it; the interface leaves an error at that edge free.
* The clk_q side waits in its drain states for the request to fall, and
  the pclk side drops a request whenever it sees the converter side in
  reset. That is always seen after a reset: every release of ``rst_n``
  restarts the divider, whose ready flag then stays low for at least four
  clk_q rises (14.2 ns), longer than a pclk period, and the flag holds the
  three converter domains in reset and reaches pclk through the status
  synchronizer. A request raised while clk_dac is stopped after ``rst_n``
  was released is therefore dropped when the clock runs again, and the load
  that follows the divider's restart takes it.

trig_ready in reset. ``trig_ready`` was a register with a synchronous reset
from the clk_dac domain reset, which takes hold on the third clk_dac edge
after ``rst_n`` falls and never while clk_dac is stopped. The clk_dac reset
synchronizer now also gives out the end of its release chain, which
``rst_n`` clears at once and which rises on the third clk_dac edge after the
release, two edges before the domain reset ends, and ``trig_ready`` is the
old register ANDed with it. The output is therefore 0 from the fall of
``rst_n``, whether clk_dac runs or not, and stays 0 until the domain reset
has emptied the slot and the converter side has been configured again. With
clk_dac stopped through the whole pulse, the chain rises on the third edge
after the restart, and the domain reset, which the retiming flops take on
the first two, has cleared the register by then. A trigger presented in that
time is not accepted, because the slot takes a trigger only with
``trig_ready`` high. The path from ``rst_n`` to ``trig_ready`` falls under the
constraints' bound on the reset ports (one clk_q period), and ``make
compact-eco2-reset-path`` measures it on the final layout, since the timer
leaves the clear arc out unless asked.

STATUS after a static write. ``LOAD_PENDING`` counted from ``load_wanted``,
which is set one pclk edge after ``static_written``. It now counts
``static_written`` too, so a ``STATUS`` read whose setup phase ends on the
next edge reads ``LOAD_PENDING`` 1 and ``READY`` 0.

CAL_TAP during a pulse. A history entry kept the re and im of the tap that
``CAL_TAP`` chose as it was made, and its step went to the tap chosen when
the step was written, so after a ``CAL_TAP`` load the first steps wrote one
tap's value into another. Each history entry, and each step, now carries
its tap (two bits), and a commit refreshes an entry from the tap that the
entry carries. The prefetch in flight keeps one slot per tap for the steps
that land beside it, since with ``CAL_WINDOW`` 0 two steps of one bin can
land in consecutive cycles on different taps. The working set takes each
step into the tap it names.

CAL_LATENCY rising. The correlator's latency line and the loop's history
take a group at the stage that ``CAL_LATENCY`` selects and shift it down,
and the stages above kept shifting copies of whatever the top stage had
taken when it was last the entry point. A later increase of
``CAL_LATENCY`` shifted those copies out as valid groups. The valid bits of
the stages above the entry point are now cleared, in both lines.

The cost
~~~~~~~~

A synthesis of the patched RTL with release 1.3's script and setting
(``make compact-eco2-synth``) has 40,767 cells in sign-off's count and
7,334 flops, against 39,592 cells and 7,160 flops for release 2.1. The prefetch's per-tap slots take 132 of the
174 new flops (two stages of three taps of 33 bits, against one of 33) and
the tap fields of the history's 20 entries 40, and the calibration loop
grows from 5,961 to 7,253 cells. A step's tap is combinational from the
history's last entry to the write, so it takes no flop. The bridge gains
``mem_cut`` and ``held``.

Layout
~~~~~~

The change needs 174 flops and about 1,300 gates, most of them in the
calibration loop, and release 2.0 carries 19 spare flops, so a metal-only
change is out of reach.
An all-layer functional ECO on release 2.1's routed database would move
most of the calibration loop's cells. The compact flow, on the other hand,
takes the whole design from synthesis to GDS in a few minutes on eight
threads, and it builds the floorplan, macros, pins, power grid, spares and
clock spine from the same scripts and settings. Release 2.2 is therefore a
new layout of the patched RTL by release 2.0's flow (``make
compact-eco2-layout``). Its frozen check starts from release 2.0's final
DEF and keeps the ports, pin shapes, pin order and outline, so the block's
LEF for the chip does not change. The floorplan copies every pin from
release 2.0's floorplan, since the pin placer's choice inside a group's
share of an edge follows the netlist: a first layout without the copy moved
the 16 ``dac_i`` pins by 12.9 um.

The 174 flops and the loop's gates add about 150 um2 of cells, so the
kept layout fills 75.3% of the core with cells and taps, against 74.4% for
release 2.0, and 76.6% of the rows beside the macros. Its tree database's
global route (``make congestion-map``) uses 67% of the band's horizontal
tracks on average, with 78 gcells over 90% (release 2.0: 109) and none over
100%, and the east region, where the calibration loop and corrector sit,
58%. Setup at SS is +24.1 ps and hold at FF +16.9 ps functional and +15.1
ps shift in its sign-off (``runs/compact-eco2.rst``). The cells, wires and
spare cells are new. The metal-only change of release 2.1 and its scripts
stay in the tree (``eco/compact_eco1.mk``, ``eco/walk_error_eco.tcl``), but
make signoff and CI no longer build them.

Verification
~~~~~~~~~~~~

Each case has a test of its own, written from the interface on a copy of
release 2.1's bench (``eco/functional_repairs_bench.patch``), and each is
run on release 2.1's RTL, where it must fail on its own line, and on the
repaired RTL, where it must pass (``make compact-eco2-repairs`` and
``make compact-eco2-repairs-miss``). Zero-delay simulation cannot split one
capture, so the test of the first case runs on a copy of the bridge in
which the reset copy reaches one register 60 ps after the others. The
sign-off bench takes at most 12 runs, so its ``resets``, ``registers`` and
``entry`` runs also run the five tests, and its coverage, mutants and
netlist runs take them. Release 2.1's walk edges runs and the project's own
simulations run on the repaired RTL and layout. Equivalence proves the
layout against the repaired RTL, not the RTL against the interface.

Two mutants of the sign-off draw fall in the logic of the history's valid
bits and survive. A history valid bit matters only at a dump, and a dump
comes only from a window of valid groups in the correlator, whose latency
line runs stage for stage beside the history. A valid bit that a stage
above the entry point keeps therefore reaches the step only in a cycle in
which the correlator dumps nothing, which is why mutant 27, which keeps
those stages valid, changes no output that we could find. Mutant 4 inverts
the reset term in the same logic. Neither was caught by the check written
for them (``latency_rise`` also requires tap 0 to step at ``CAL_LATENCY``
15, where the entry point is the history's last stage), and neither is
proved equivalent.

Window discard (release 2.3)
----------------------------

Release 2.3 ties the drop of a step after an entry commit to the window that
the commit met, and lays the RTL out anew in release 2.0's compact
floorplan. The change is ``eco/window_discard.patch`` on release 2.2's
patched RTL. No feature is added.

The window mark
~~~~~~~~~~~~~~~

An APB commit to the bin of the window in progress must drop that window's
dump, since the window was measured with the old taps. Only the correlator
knows when a window ends, and a window can end in two ways: it reaches its
length and is dumped, or it is discarded, because a group is not valid, the
bin changes or a pulse starts. The loop therefore keeps no flag of its own
for each bin. In the clk_q cycle in which a commit lands, it raises
``window_commit`` when the correlator's window state, as the last group
taken left it, is open and has the commit's bin. That is the same match as
release 2.2 made, so the same window is met. On the next edge the
correlator ORs the match into ``window_stale`` if that edge's group carries
the window on, and clears the flag instead if the group starts a new window
or is not valid. A window that starts on that edge is therefore the next
window of the bin and is not marked, and a window of one group
(``CAL_WINDOW`` 0) is never open, as in release 2.2.

The flag is a clk_q register beside ``window_dump``. It crosses to clk_dac
with the dump (``capture_stale``), follows it through the two group stages
(``group_stale``, ``ending_stale``) and the dump register (``dump_stale``),
and the loop captures it on clk_q with the dump's bin, so it takes the same
single-cycle crossings as ``window_dump`` and the bin. The loop steps nothing
for a marked dump. A window that ends without a dump takes its mark with it,
so no later window of that bin loses its step.

For example, with ``CAL_WINDOW`` 63 a window is 64 groups, and a pulse of
224 samples (one group each) of bin 6 gives three whole windows and 32
groups of a fourth. A commit to bin 6 that lands during the fourth window
marks it, the end of the pulse discards it with its mark, and the first
window of the next pulse of bin 6 is dumped unmarked and steps the
committed entry. Release 2.2 kept its flag for bin 6 set and dropped that
step.

The rule for dumps that reach clk_q in the two cycles after a commit
(``recent_commit``, which compares their bin with the commit's) is
unchanged, as is the rest of the loop.

The cost
~~~~~~~~

The loop loses the 64 flags, their decoder and their 64-way select, and the
two delay flops of the window match. The correlator gains the flag and its
four copies, and the loop one capture flop. In a synthesis of the patched
RTL with release 1.3's script and setting (``make compact-eco3-synth``) the
loop has 7,131 cells and 1,627 flops (release 2.2: 7,253 and 1,692) and the
correlator 6,550 cells and 1,146 flops (6,488 and 1,141). The whole design
has 41,169 cells, 7,274 flops and 11,873.7 um2, against 40,778 cells, 7,334
flops and 11,888.2 um2 for release 2.2. The count rises although the area
falls, because synthesis mapped the corrector, which the patch does not
touch, into 408 more cells of 22 um2 more area.

Layout
~~~~~~

The change needs six new flops, four of them on the correlator's gated
clk_dac clocks in the band, and it rewires the loop's step condition.
Release 2.2 carries 19 spare flops with their clocks tied low, so a
metal-only change would have to join four of them to the gated clocks' nets
within the crossing skew, leave the 66 flops of the old logic in place,
driven and unread, and need a mapping of spares with its own scan
stitching, as release 2.1's did. The compact flow takes the design from
synthesis to GDS in a few minutes, so release 2.3 is a new layout of the
patched RTL by release 2.0's flow (``make compact-eco3-layout``), with every
pin copied from release 2.0's floorplan. Its configuration
(``signoff/awg_channel_compact_eco3.toml``) includes release 2.0's limits,
and its frozen check starts from release 2.0's final DEF and keeps the
ports, pin shapes, pin order and outline, so the block's LEF for the chip
does not change.

Verification
~~~~~~~~~~~~

The test ``window_end`` (``eco/window_discard_bench.patch`` on a copy of
release 2.2's bench, written from the interface) fails on release 2.2's RTL
(``make compact-eco3-window-end-miss``) and passes on the patched RTL
(``make compact-eco3-window-end``). The sign-off bench takes at most 12
runs, so its ``entry`` run also runs ``window_end``, and its coverage,
mutants and netlist runs take it. Release 2.2's repair tests and release
2.1's walk edges runs run on the patched RTL.
