Integration notes
=================

These notes are for the owner of the transmitter top, which places 32 copies
of ``awg_channel`` side by side, one per drive line. They say how a copy is
placed, supplied, clocked, reset and timed, and what each hand-off view holds.
The ports, registers and behaviour are specified in :doc:`interface`, and the
floorplan and clocking in :doc:`plan`. Every figure here comes from the
release 1.0 run named in the README (the clean ``make signoff`` at commit
1bb3551), unless the text says otherwise. Release 1.1 keeps the outline,
pins, supplies and clock tree. Its worst functional setup and hold slacks
differ from 1.0's by less than 0.6 ps, shift-mode setup keeps over 3.3 ns,
and its IR drop and power are the same (``runs/eco1.rst``). Its hand-off
views come from ``make eco1-handoff``.

Placement
---------

The block is a hard macro of 171.342 x 132.300 um (22,668.5 um2), class
BLOCK, with its origin at the lower left. Its east edge must abut the
converter interface: ``clk_dac``, ``dac_i``, ``dac_q`` and ``mon_data`` are on
that edge, with ``clk_dac`` at its middle (y = 66.15 um). All other signal
pins are on the west edge, between the two rows of amplitude banks, grouped
from north to south as trigger and sync, APB control and address, ``pwdata``,
read data, ``rst_n`` and scan.

A copy may be placed in R0 or MX. Both keep the converter pins on the east
edge and the supply bars at the same x positions; MX reverses the pin order
from north to south. MY and R180 put the converter pins on the west edge and
are not allowed. Copies should be stacked north to south at the block's height, so that every east edge lines up with
its converter.

Signal pins are on M4, 0.024 um wide, at the die edge. The abstract obstructs
M1 to M9 over the whole die except the pin shapes, so the top routes nothing
across the block and reaches it only at its pins. Tracks for the top's wires
into the west pins must come in on M4 or drop to M4 at the edge.

Supplies
--------

``VDD`` and ``VSS`` are eight vertical M9 bars each, 1.6 um wide, from
y = 1.071 to 131.229 um, on a 21.6 um pitch. Measured from the block's origin
the VDD bars start at x = 6.88 um and the VSS bars at x = 4.28 um. Inside, an
M8/M9 mesh feeds M7, M6 and M5 straps and the M1/M2 follow-pin rails, and the
M5 straps over the macros reach their M4 supply pins. The top should continue
its own M9 straps through the block at the same pitch and offsets, or land on
every bar from above, so that each bar is fed along its length.

The static drop inside the block, fed at these bars, is 0.53% of the
supply (3.7 mV) on the workload at 20.6 mW. The limit of 3% per rail is
shared between the levels, since their drops add, so the top's grid and bumps
have 2.47% (17.3 mV at 0.7 V) left for each copy. The workload and the feed
points are those of ``signoff/awg_channel.toml`` (``[power]``).

Clocks
------

``clk_dac`` is the only converter clock at the ports. clk_h and clk_q are made
inside the block by a two-bit divider on clk_dac and reach their registers
through their own trees from the centre of the block. The top therefore
balances each copy's ``clk_dac`` pin against its converter only, using the
insertion delay below, measured from the ``clk_dac`` pin to the registers
with the final parasitics:

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 42

   * - Clock
     - SS (ps)
     - TT (ps)
     - FF (ps)
     - Notes
   * - clk_dac
     - 268.8 / 301.0
     - 208.0 / 231.8
     - 175.5 / 194.4
     - From the ``clk_dac`` pin, mean / latest register
   * - clk_h
     - 279.2 / 301.4
     - 212.4 / 229.0
     - 175.8 / 189.2
     - Divided in the block, counted from the ``clk_dac`` pin
   * - clk_q
     - 273.4 / 344.2
     - 206.9 / 261.5
     - 171.1 / 217.2
     - The same; the latest sink is an SRAM clock pin, which the mean
       leaves out
   * - pclk
     - 202.6 / 217.7
     - 155.1 / 166.7
     - 129.6 / 139.3
     - From the ``pclk`` pin

Mean is the mean arrival over the clock's registers, which is where the port
budgets are counted from (sign-off's figure), and latest is the latest sink of
the tree (``make measure-clocks``). The 14 divider flops are clocked ahead of
the tree by design and are left out of both.

``pclk`` has its own tree from the west edge. The APB side is asynchronous to
the converter clocks, and all crossings are synchronized inside the block, so
the top only has to meet the APB budgets against ``pclk``.

Sync
----

``sync`` is a clk_dac input. The first clk_dac edge that samples it high
after low restarts the divider, and clk_q rises 8 clk_dac cycles later in
every channel (see :doc:`interface`). For all 32 channels to divide in phase,
the top must deliver ``sync`` so that every copy samples its rising edge on
the same clk_dac edge. It is timed like any other clk_dac input: at most
400 ps from the mean clock arrival (setup) and at least 0 ps (hold) at every
copy, with the top's own skew between the copies' ``clk_dac`` pins counted.
In practice ``sync`` should leave one register on the top's clk_dac tree and
reach the 32 pins through a balanced tree.

There is no synchronizer on ``sync``. A copy whose ``sync`` arrives late
samples it one edge later than the others, and its clk_q phase then differs by
one clk_dac cycle from its neighbours until the next sync; nothing else goes
wrong, and a second, well-timed sync puts it back in phase. A sync that lands
inside the setup or hold window can make the port register metastable, so
the window must be met. Sync is meant to be given while no pulse plays.

Reset and start-up
------------------

``rst_n`` resets the three converter domains and ``presetn`` the APB domain.
Both assert asynchronously and release through synchronizers inside the
block, so the top needs no timing on either beyond the bound of one clk_q
period to reach the synchronizers. It must still meet the limits that
:doc:`interface` (Resets) sets on the width of a ``presetn`` pulse and on the
order of the two releases. The divider keeps counting while ``rst_n`` is low,
so ``clk_dac`` must run during the reset.

``trig_ready`` is gated by the release chain of the clk_dac reset
synchronizer, which ``rst_n`` clears at once, so it falls asynchronously as
``rst_n`` falls, wherever that lands in a clk_dac cycle, and rises only on a
clk_dac edge. The trigger source samples it on clk_dac as usual. A trigger
that the source hands over as ``rst_n`` falls is lost whether or not the
block took it, since the reset empties the trigger slot.

The usual sequence is:

1. Hold both resets low with ``clk_dac`` and ``pclk`` running.
2. Release ``presetn``. The APB side leaves reset three to five ``pclk``
   edges later; a transfer in that time waits with ``pready`` low.
3. Release ``rst_n`` at least eight ``pclk`` cycles after ``presetn`` rises.
   The divider holds clk_h and clk_q low for four clk_dac cycles and then
   starts at phase 0. Once the clk_q reset shows released at the APB side,
   the block loads every static register into the converter side by itself,
   and ``trig_ready`` stays 0 until that load is acknowledged.
4. Give ``sync`` to align the channels, then program the memories and
   registers and trigger pulses.

If ``rst_n`` is released earlier, or while ``presetn`` is low, the load after
the release can fail to start, and ``trig_ready`` then stays 0 until software
writes a static register. Register accesses are served in the first cycle
after either reset ends. Memory accesses wait for the converter side and complete normally, and
one that meets a converter reset completes with ``pslverr``.

From release 1.1 on, ``clk_dac`` may stop at any time, also while an APB memory
access is pending. The access waits until the clock runs again or ``rst_n``
falls, and an access that ``rst_n`` cuts off never lands afterwards
(``doc/interface.rst``, Memory accesses cut off by ``rst_n``). Because
``rst_n`` is asynchronous, a write granted on the clk_q edge at which it falls
may be left undefined, so after a reset that ended a memory write with
``pslverr`` software writes that word, or the whole entry, again.

Release 1.0 must not have ``clk_dac`` stopped while an APB memory access is
pending: its clk_q side sees ``rst_n`` only on the third clk_q edge after its
clock runs again, and carries out a request that was still crossing when the
clock stopped, after the access has already ended with ``pslverr``.

APB
---

The block is an APB4 completer on ``pclk`` (100 MHz). Inputs and outputs have
4.5 ns each from the mean ``pclk`` arrival inside the block, which leaves the
top 5.2 ns of the 10 ns period after 0.3 ns of uncertainty. Register accesses
have no wait state; memory accesses hold ``pready`` low while they travel to
clk_q and back. ``paddr[1:0]`` is not read.

Port margins
------------

Worst slack at each group of ports in functional mode, setup at SS and hold
at FF, from ``make worst-paths`` on the release layout (ps):

.. list-table::
   :header-rows: 1
   :widths: 24 38 19 19

   * - Group
     - Ports
     - Setup at SS
     - Hold at FF
   * - East inputs
     - ``mon_data``
     - +252.7
     - +17.2
   * - East outputs
     - ``dac_i``, ``dac_q``
     - +293.7
     - +41.3
   * - West inputs
     - ``sync``, ``trig_valid``, ``trig_index``
     - +25.6
     - +20.8
   * - West outputs
     - ``trig_ready``
     - +288.6
     - +53.0
   * - APB inputs
     - ``paddr``, ``psel``, ``penable``, ``pwrite``, ``pwdata``, ``pstrb``
     - +4,277.9
     - +9.9
   * - APB outputs
     - ``prdata``, ``pready``, ``pslverr``
     - +4,917.1
     - +77.5
   * - Scan inputs (shift)
     - ``scan_in``
     - +6,478.8
     - +21.8
   * - Scan outputs (shift)
     - ``scan_out``
     - +6,429.0
     - +42.9

The west inputs have the least setup margin: ``trig_valid`` reaches the
trigger slot through its enable logic and a string of hold buffers (see
:doc:`design_review`, D1). Hold at the ports is the margin inside which the
top's own clock skew between its registers and the copies must stay. These
figures are the layout tool's timing with the flow's parasitics; sign-off's
timing, with its own extraction, reads the block's worst hold at FF as
+12.1 ps, and the 9.9 ps at ``pwdata[9]`` above is the only port figure
under 10 ps. Flat timing of a block inside its top has read 4 to 6 ps worse
than the block alone on this kit.

Views
-----

``make handoff`` writes these into ``build/handoff`` and lists their
checksums in ``sha256.txt``:

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - File
     - Contents
   * - ``awg_channel.gds``
     - Layout with the kit's cells merged in. The kit's SRAM macros have a
       LEF view and no layout, so their cells hold what the LEF draws: pins
       and obstructions. The top must put the memories' own layout in.
   * - ``awg_channel.lef``
     - Abstract: size, pins on M4 and M9, obstructions M1 to M9 over the
       die.
   * - ``awg_channel.v``
     - Final netlist, with the scan chains stitched and the supply pins
       left out.
   * - ``awg_channel.spef``
     - Parasitics of the final layout, one set for every corner.
   * - ``awg_channel_MODE_CORNER.sdc``
     - Constraints of one mode at one corner in plain SDC, to time the block
       alone on its netlist and SPEF. The port budgets count from a named
       register clock pin, the one nearest the mean arrival of that clock's
       registers at that corner, so the file differs by corner.
   * - ``awg_channel_MODE_CORNER.lib``
     - Timing view of one mode (func or shift) at one corner (ss, tt or ff),
       each written in a session of its own.
   * - ``crossing_report.rst``
     - Every path among clk_dac, clk_h and clk_q with its slack, made from
       the layout that the views come from and naming its commit.

The timing views give clock-to-output arcs at nominal cell and wire delay,
and setup and hold arcs that already hold the block's 5% OCV and the SRAMs'
10%. The top applies its own cell derate (0.95 early, 1.05 late) to the
``awg_channel`` cell as to any other cell and leaves its check derate at 1.0,
so nothing is derated twice. Read that way, the arcs of ``dac_i[0]``,
``mon_data[0]``, ``prdata[0]`` and the scan ports agreed with the block's own
flat timing within 0.5 ps at SS and FF, and every delayed port within 3 ps
(``make handoff``, ``check.txt``). A derate of 1.0 on the block's cell would
move the late arrival of ``dac_i[0]`` about 20 ps earlier and the early one
about 19 ps later at SS, which is optimistic for both setup and hold.

Each arc is indexed by the transition at its pin, so the top's own drivers
set it, and no driving cell of the block's constraints is inside the arcs: a
view written from constraints without ``set_driving_cell`` was identical.
Time each mode and corner with its own view; the one SPEF serves every
corner. With the views, the clock latency is already inside the arcs, so the
top times its paths to the pins and needs no reference pin.

What was not checked
--------------------

* The SRAM macros have a typical Liberty view only. They are timed with it
  at every corner with a derate of 10%, so the figures at their pins are
  estimates.
* The SRAMs are black boxes in DRC and LVS: the kit ships their abstracts
  only, and the checks stop at their pins.
* DRC was run on 51 of the die's 252 windows of 10 um, as the sign-off
  command samples a block of this size, with no violation in them.
* One set of extraction rules serves every corner, so RC does not vary with
  the corner.

The 1.25 GHz grade
------------------

The grade (``awg_channel_fast`` in the sign-off configuration) is release
1.1's design laid out anew for a 1.25 GHz ``clk_dac``. To the top it is the
same block as release 1.x in every respect but timing: the same module name,
ports, registers and behaviour, the same 171.342 x 132.300 um outline, the
same pin shapes and pin order (sign-off holds them to release 1.0's final
DEF), and the same supply bars. Either grade drops into the same place, and
the rules above on placement, orientation, supplies, sync, resets and APB
hold for it unchanged. Its figures come from the run that the README names
for the grade, and its views from ``make fast-handoff`` in
``build/fast/handoff``.

What differs:

* ``clk_dac`` runs at 1.25 GHz, so clk_h and clk_q run at 625 and
  312.5 MHz. The converter-side and west clk_dac ports keep 400 ps of
  external delay, which leaves the top the same 400 ps as before out of a
  shorter period. ``pclk`` and ``scan_clk`` are unchanged.
* Insertion delay from the ``clk_dac`` pin is a little longer on the divided
  clocks than in release 1.x. The top balances against these figures
  (mean / latest register, ps, from the grade's final stage report and
  ``make measure-clocks``):

  .. list-table::
     :header-rows: 1
     :widths: 16 20 20 20 24

     * - Clock
       - SS
       - TT
       - FF
       - Notes
     * - clk_dac
       - 274.1 / 280.5
       - 210.9 / 215.4
       - 176.8 / 180.8
       - From the ``clk_dac`` pin
     * - clk_h
       - 316.9 / 317.7
       - 240.9 / 241.7
       - 199.2 / 200.1
       - Counted from the ``clk_dac`` pin
     * - clk_q
       - 313.4 / 357.5
       - 236.4 / 271.1
       - 194.7 / 225.0
       - The latest sink is an SRAM clock pin
     * - pclk
       - 217.1 / 218.8
       - 165.9 / 167.5
       - 138.2 / 139.9
       - From the ``pclk`` pin

* The timing views, stand-alone SDC, SPEF and netlist are the grade's own
  and must not be mixed with release 1.x's. The SDC's clock periods come from
  ``constraints/awg_channel_fast_periods.sdc`` and are written out as numbers
  in the hand-off files.
* Power on the workload at TT rises with the clock, and the macros' power
  with it by 10/9; the static drop inside the block stays far under the
  3% limit (figures in the README).
* The two request flops of the APB bridge are on the scan chains, behind a
  scan mux. Their asynchronous clear comes from ``rst_n`` through a clk_q
  release synchronizer, which ``test_mode`` does not override, so the test
  program must hold ``rst_n`` high in test mode from at least two
  ``scan_clk`` rises before the first shift. A pulse of ``rst_n`` during
  capture clears both flops, and their two captured bits are then lost.

Port margins of the grade, from ``make worst-paths`` on its layout, setup at
SS and hold at FF (ps):

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Group
     - Setup at SS
     - Hold at FF
   * - East inputs (``mon_data``)
     - +166.1
     - +19.4
   * - East outputs (``dac_i``, ``dac_q``)
     - +198.8
     - +40.2
   * - West inputs (``sync``, ``trig_valid``, ``trig_index``)
     - +15.8
     - +25.8
   * - West outputs (``trig_ready``)
     - +231.7
     - +37.5
   * - APB inputs
     - +4,288.7
     - +13.6
   * - APB outputs
     - +4,917.4
     - +78.9
   * - Scan inputs (shift)
     - +6,485.5
     - +20.8
   * - Scan outputs (shift)
     - +6,395.9
     - +41.7

The west inputs again have the least setup margin. As for release 1.x, these
are the layout tool's figures with the flow's parasitics, and flat timing of
the block inside the top has read 4 to 6 ps worse than the block alone.

The low-power layout
--------------------

The low-power layout (``awg_channel_lp`` in the sign-off configuration,
release 1.3) is release 1.1's design at 1.125 GHz, laid out anew with clock
gates on the mixer's and corrector's pipeline stages, which load only for
valid samples. To the top it is release 1.x: the same module name, ports,
registers and behaviour (every output bit and latency as in release 1.1),
the same outline, pin shapes and pin order (sign-off holds them to release
1.0's final DEF), the same supply bars, and the same clocks, periods and port
budgets. The rules above hold for it unchanged. Its figures come from the run
that the README names for it, and its views from ``make lp-handoff`` in
``build/lp/handoff``.

What differs:

* Power on the workload at TT is 18.7 mW against 20.6 mW. The saving comes
  from the time between pulses. A channel that plays back to back keeps its
  gates open and takes about release 1.x's power, so the chip's budget
  should use release 1.x's figure for channels that run continuously.
* Insertion delay from the clock pins (mean / latest register, ps, from the
  layout's final stage report and ``make measure-clocks``):

  .. list-table::
     :header-rows: 1
     :widths: 16 20 20 20 24

     * - Clock
       - SS
       - TT
       - FF
       - Notes
     * - clk_dac
       - 294.9 / 304.0
       - 226.4 / 233.7
       - 189.4 / 196.1
       - From the ``clk_dac`` pin
     * - clk_h
       - 298.7 / 300.4
       - 226.9 / 228.2
       - 187.4 / 188.6
       - Counted from the ``clk_dac`` pin
     * - clk_q
       - 299.5 / 342.2
       - 225.0 / 259.8
       - 184.6 / 215.4
       - The latest sink is an SRAM clock pin
     * - pclk
       - 213.0 / 214.7
       - 162.5 / 164.0
       - 135.3 / 136.7
       - From the ``pclk`` pin

* The timing views, stand-alone SDC, SPEF and netlist are the layout's own
  and must not be mixed with release 1.x's. The constraints are release
  1.x's.
* The 44 clock gates that synthesis added take ``scan_en`` as their test
  enable, as the RTL's gates do, so the scan rules are release 1.x's. The
  bridge's two request flops are on the chains behind a scan mux, as in the
  grade, with the same rule on ``rst_n`` in test mode.

Port margins of the low-power layout, from ``make worst-paths`` on its
layout, setup at SS and hold at FF (ps):

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Group
     - Setup at SS
     - Hold at FF
   * - East inputs (``mon_data``)
     - +248.4
     - +22.3
   * - East outputs (``dac_i``, ``dac_q``)
     - +300.3
     - +36.3
   * - West inputs (``sync``, ``trig_valid``, ``trig_index``)
     - +35.1
     - +30.4
   * - West outputs (``trig_ready``)
     - +295.9
     - +39.7
   * - APB inputs
     - +4,394.8
     - +15.0
   * - APB outputs
     - +4,904.4
     - +78.8
   * - Scan inputs (shift)
     - +6,447.3
     - +21.0
   * - Scan outputs (shift)
     - +6,417.1
     - +43.6

The compact derivative
----------------------

The compact derivative (``awg_channel_compact`` in the sign-off
configuration, release 2.0) is release 1.3's design in a smaller die. To the
top it is the same block as release 1.3 in ports, registers, behaviour,
clocks and constraints, and every rule above on orientation, supplies, sync,
resets and APB holds for it. Its figures come from the run that the README
names for it, and its views from ``make compact-handoff`` in
``build/compact/handoff``.

What differs:

* The outline is 153.360 x 117.990 um (18,094.9 um2) instead of 171.342 x
  132.300 um. The converter pins are still on the east edge and the rest on
  the west edge, each on M4 and in release 1.x's order along its edge, so the
  converter interface abuts the east edge as before. Their positions move,
  since the band between the bank rows is shorter:

  .. list-table::
     :header-rows: 1
     :widths: 10 40 8 21 21

     * - Edge
       - Pins
       - Count
       - Release 1.x, y in um
       - Compact, y in um
     * - west
       - ``sync``, ``trig_valid``, ``trig_index``, ``trig_ready``
       - 8
       - 83.580 to 84.252
       - 70.236 to 70.908
     * - west
       - ``pclk``, ``presetn``, ``psel``, ``penable``, ``pwrite``,
         ``pstrb``, ``paddr``
       - 25
       - 75.132 to 77.436
       - 64.764 to 67.068
     * - west
       - ``pwdata``
       - 32
       - 64.380 to 67.356
       - 57.852 to 60.828
     * - west
       - ``prdata``, ``pready``, ``pslverr``
       - 34
       - 57.756 to 60.924
       - 54.588 to 57.756
     * - west
       - ``rst_n``
       - 1
       - 52.764
       - 50.364
     * - west
       - ``scan_clk``, ``test_mode``, ``scan_en``, ``scan_in``,
         ``scan_out``
       - 19
       - 50.748 to 52.476
       - 48.444 to 50.172
     * - east
       - ``dac_i``
       - 16
       - 98.748 to 100.188
       - 84.444 to 85.884
     * - east
       - ``clk_dac``
       - 1
       - 66.156
       - 59.004
     * - east
       - ``dac_q``
       - 16
       - 63.228 to 64.668
       - 56.508 to 57.948
     * - east
       - ``mon_data``
       - 12
       - 32.124 to 33.180
       - 32.124 to 33.180

  The LEF of the hand-off gives each pin's exact shape. The supply bars are
  on M9 as before, seven for each net across the smaller die.
* Insertion delay from the ``clk_dac`` pin, mean and latest register in ps,
  from the layout's final stage report (``make measure-clocks`` gives the
  same latest figures; the latest clk_q sink is an SRAM clock pin, at
  361.0 ps at SS, 273.0 ps at TT and 225.8 ps at FF):

  .. list-table::
     :header-rows: 1
     :widths: 16 28 28 28

     * - Clock
       - SS
       - TT
       - FF
     * - clk_dac
       - 318.9 / 327.4
       - 244.2 / 251.0
       - 203.6 / 209.7
     * - clk_h
       - 295.4 / 296.5
       - 223.5 / 224.6
       - 184.0 / 185.1
     * - clk_q
       - 317.0 / 320.5
       - 238.5 / 241.7
       - 195.8 / 199.5
     * - pclk
       - 210.4 / 213.1
       - 160.1 / 162.6
       - 133.0 / 135.3

  clk_dac's mean is 24 ps later than release 1.3's at SS (318.9 against
  294.9 ps), because the chain ahead of the clk_dac mux brings clk_dac to the
  clk_q mean, which came out 17.5 ps later (317.0 against 299.5 ps).
* Power on the workload and the static drop inside the block are in the
  README. The drop is higher than in release 1.x, since the same power flows
  in a smaller grid fed at fewer M9 bars, and stays far under the 3% limit.
* The layout carries 19 sets of spare cells for a later metal-only change.
  Each set is two INVx2, a BUFx2, two NAND2x1, two NOR2x1, an AOI22x1, an
  OAI22x1, an XOR2x1, an SDFHx1 scan flop, a TIELOx1 and a TIEHIx1 (RVT),
  side by side in one or two rows, named ``spare_ROW_COLUMN_KIND``. Every
  input, the flop's clock included, is on the set's tie-low net
  (``spare_ROW_COLUMN_low``), and every output is free. The sets stand on a
  grid of 21.6 by 23.2 um over the standard-cell area, at these places
  (lower-left corner, um): row 0 at y 12 (x 95.5, 117.3, 135.1), row 1 at
  y 35 (x 96.2, 117.0, 139.0), row 2 at y 58 to 60 (x 8.7, 30.7, 52.3, 73.9,
  95.4, 117.1, 138.6), row 3 at y 82 (x 95.6, 117.2, 139.1) and row 4 at
  y 105 (x 95.5, 117.1, 136.0). No register is farther than 24.9 um
  (Manhattan) from a set.

Release 2.1
-----------

Release 2.1 (``awg_channel_compact_eco1``) is release 2.0's layout with a
metal-only change that makes ``STATUS.WALK_ERROR`` sticky. To the top it is
the same block as release 2.0 in outline, pins, supplies, clocks, resets and
constraints, and every note above for the compact derivative holds. Its
views come from ``make compact-eco1-handoff`` in
``build/compact_eco1/handoff``.

What differs:

* ``STATUS`` bit 3 is now write-1-to-clear. It is set by every walk that
  runs off descriptor 31, also one that a waiting trigger follows at once,
  and it stays set until software writes 0x8 to ``STATUS`` (``pstrb[0]``
  high) or ``presetn`` resets the APB side. ``rst_n`` leaves it, and an
  error whose last sample issues just before ``rst_n`` falls still sets
  it. A read
  returns it set from the fourth pclk edge after the error. Software reads
  ``STATUS`` after a pulse or batch and, if bit 3 is set, writes 0x8. An
  error between that read and the write is cleared with it, so a driver
  that must tie every error to its batch clears the bit only while
  ``STATUS.BUSY`` reads 0. Release 2.0's bit was a short copy of the
  sequencer's flag that software polling mostly missed. The other
  ``STATUS`` bits still ignore writes.
* pclk must run at 100 MHz or faster. The flag that carries an error to
  pclk stands three clk_q cycles (10.7 ns), and a slower pclk can miss a
  single error.
* The LEF is byte for byte release 2.0's: same outline, pin shapes, pin
  order and obstructions, since only metal inside the block changed. The
  GDS, netlist, SPEF and Liberty views differ. The clock insertion figures
  of release 2.0 above move by at most 0.2 ps, and the port arcs in the
  Liberty views by rounding.
* Four of the 19 spare sets are used (spare_2_0 to spare_2_3, in the band),
  with 20 of their cells. The other 15 sets and the unused cells of the four
  are tied as before. The four used flops are on scan chains 2, 3 and 4,
  which are now 889 to 892 flops long, so a scan pattern takes up to two
  more shift cycles than on release 2.0.

Release 2.2
-----------

Release 2.2 (``awg_channel_compact_eco2``) is a new layout of the repaired
RTL by release 2.0's flow, in release 2.0's outline, with every pin copied
from release 2.0's floorplan. To the top it is the same block as release
2.1 in outline, pins, supplies, clocks and constraints, and every note
above for the compact derivative and release 2.1 holds but where this
section says otherwise. Its views come from ``make compact-eco2-handoff``
in ``build/compact_eco2/handoff``.

What differs:

* ``trig_ready`` is 0 from the fall of ``rst_n``, also with ``clk_dac``
  stopped, until the converter side has been configured after the reset
  (see Reset and start-up). The fall reaches the pin 425.9 ps after
  ``rst_n`` at SS and 210.4 ps at FF (``make compact-eco2-reset-path``).
  The Liberty views carry no arc from ``rst_n`` to ``trig_ready``, since the
  timer leaves the clear arc of a flop out, and the constraints bound the
  path to one clk_q period from the reset ports.
* ``STATUS`` reads ``LOAD_PENDING`` and not ``READY`` in the first read
  after a static write, so a driver that polls ``READY`` after writing a
  frequency word waits for the load. ``rst_n`` near a pclk edge no longer
  hangs a memory access or a load, and ``CAL_TAP`` and ``CAL_LATENCY``
  loads during a pulse follow the interface's Calibration rules.
* The LEF is byte for byte release 2.0's (and 2.1's): same outline, pin
  shapes, pin order and obstructions. The cells, wires, clock trees and
  spare cells are new. The 19 spare sets
  stand on release 2.0's grid, placed by the same script, no register
  farther than 24.1 um from one (``make compact-eco2-spares``), and none is
  used.
* Insertion delay from the ``clk_dac`` pin, mean and latest register in ps,
  from the layout's final stage report (``make measure-clocks`` gives the
  same latest figures; the latest clk_q sink is an SRAM clock pin, at
  337.3 ps at SS, 256.4 ps at TT and 212.9 ps at FF):

  .. list-table::
     :header-rows: 1
     :widths: 16 28 28 28

     * - Clock
       - SS
       - TT
       - FF
     * - clk_dac
       - 291.6 / 300.4
       - 223.3 / 231.2
       - 186.7 / 194.3
     * - clk_h
       - 292.1 / 293.1
       - 221.1 / 222.0
       - 182.3 / 183.2
     * - clk_q
       - 293.0 / 296.9
       - 220.1 / 223.5
       - 180.4 / 184.3
     * - pclk
       - 209.2 / 212.5
       - 159.3 / 162.5
       - 132.5 / 135.8

  The trees are 20 to 30 ps shorter than release 2.0's at SS, so a top
  balanced to release 2.0's views must take this release's.
* Power on the workload and the static drop inside the block are in the
  README (18.8 mW and 1.0%, against 18.7 mW and 0.83%).
* The scan chains are 911 and 912 flops long, against 889 to 892 in release
  2.1, so a scan pattern takes up to 20 more shift cycles.

Release 2.3
-----------

Release 2.3 (``awg_channel_compact_eco3``) is a new layout of release 2.2's
RTL with the window discard mended, by release 2.0's flow, in release 2.0's
outline, with every pin copied from release 2.0's floorplan. To the top it
is the same block as release 2.2 in outline, pins, supplies, clocks and
constraints, and every note above for the compact derivative and releases
2.1 and 2.2 holds but where this section says otherwise. Its views come
from ``make compact-eco3-handoff`` in ``build/compact_eco3/handoff``.

What differs:

* An entry commit that meets a window of its bin drops that window's dump
  only. When the window ends short, no later window of that bin loses its
  step (see the interface's Calibration and Requests that meet). Nothing
  else at the ports or registers changes.
* ``trig_ready`` falls 454.4 ps after ``rst_n`` at SS and 223.8 ps at FF
  (``make compact-eco3-reset-path``).
* The LEF is byte for byte release 2.0's. The cells, wires, clock trees and
  spare cells are new. The 19 spare sets stand on release 2.0's grid, no
  register farther than 24.6 um from one (``make compact-eco3-spares``),
  and none is used.
* Insertion delay from the ``clk_dac`` pin, mean and latest register in ps,
  from the layout's final stage report (the latest clk_q sink is an SRAM
  clock pin, at 332.9 ps at SS, 252.2 ps at TT and 209.0 ps at FF):

  .. list-table::
     :header-rows: 1
     :widths: 16 28 28 28

     * - Clock
       - SS
       - TT
       - FF
     * - clk_dac
       - 283.1 / 291.8
       - 216.8 / 223.5
       - 181.7 / 188.2
     * - clk_h
       - 288.4 / 289.6
       - 218.2 / 219.3
       - 180.0 / 181.1
     * - clk_q
       - 289.1 / 293.0
       - 217.4 / 220.9
       - 178.5 / 182.0
     * - pclk
       - 210.5 / 211.8
       - 160.2 / 162.6
       - 133.1 / 136.5

  A top balanced to release 2.2's views must take this release's.
* The scan chains are 904 and 905 flops long, against 911 and 912 in
  release 2.2.
