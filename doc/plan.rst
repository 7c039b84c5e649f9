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
