Design review
=============

The plan was reviewed twice against the requirements by reviewers who had no
part in it, working concrete cases through it. Each row gives the failing
case, its severity, the fix taken into the plan and the specification, and
the test or run that covers it. Bench runs are named as in ``design.json``
(``test=NAME``).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - ``trig_ready`` came from clk_q and could only fall on a clk_q edge, so
       up to four triggers offered on consecutive clk_dac edges were all
       acknowledged and all but one lost.
     - high
     - A one-entry slot on clk_dac with ``trig_ready`` as its registered
       empty flag; clk_q takes the entry and returns a release.
     - ``test=queue``; the bench's handshake assertion
   * - R2
     - A window spanning a bin change stepped the new bin with the old bin's
       sum, and a same-bin segment reloaded its working set before the last
       write-back, losing steps.
     - high
     - Windows carry the bin seen at the monitor (markers delayed by the
       loopback latency), restart at a bin change or pulse start, and are
       discarded if they saw one. Same-bin segments keep the working set;
       every prefetch in flight is compared with each write.
     - ``test=calbins``, ``test=workload`` (final entries against the model)
   * - R3
     - The kit's fakeram models OR writes into the old word and drive X after
       a cycle without ``ce_in``.
     - high
     - Own models of all three macros; every read word registered in the
       cycle after the read.
     - ``test=memory``; the four-state reset simulation
   * - R4
     - With the divider held in reset, clk_q registers kept stale state,
       ``trig_ready`` showed a stale 1 and old samples leaked out.
     - high
     - The divider counts through ``rst_n``; ``trig_ready`` and the bridge
       stay closed until the clk_q reset shows released and the configuration
       is loaded again; outputs are zero until a pulse.
     - ``test=resets``
   * - R5
     - The fixed delay ahead of the clk_q tree in LVT or RVT put clk_q's
       insertion over 420 ps and crossing skew near 120 ps.
     - high
     - SLVT clock spine clustered at the centre, divider ahead of the clk_dac
       scan mux, no clock gate above a divided root, late clk_dac leaves at
       crossings.
     - Trial tree at the first placement; own insertion and skew scripts
   * - R6
     - The 730 ps logic budget ignored scan flop overhead, clock derate and
       late crossing leaves.
     - medium
     - Budget of 650 ps; LVT clk_dac flops; capture registers drive only
       registers.
     - Placed timing at SS; the crossing report
   * - R7
     - Tap 1's imaginary field spanned both calibration macros, so a prefetch
       between the two commits read a torn tap.
     - medium
     - No field crosses the macros; an entry is staged and both macros are
       written in one cycle.
     - ``test=entry``
   * - R8
     - Registers on clk_q could not be reached with clk_dac stopped or
       ``rst_n`` held.
     - medium
     - Registers on pclk; static fields reach clk_q by a qualified load.
     - ``test=registers``
   * - R9
     - A walk with no last bit wrapped forever and starved APB.
     - medium
     - The walk ends at descriptor 31 with ``WALK_ERROR``; ``ABORT``; a
       bridge access that waits 256 clk_q cycles ends with ``pslverr``.
     - ``test=walk``, ``test=abort``
   * - R10
     - A full-scale sample mixed at 45 degrees clipped, and the corrector
       overflowed with a small tap and offset.
     - medium
     - Magnitude at most 32,767, mixer scale 7/16, tap range stated
       (magnitudes summing to 0.5, any 12-bit offset).
     - ``test=fullscale``; the model's self-check
   * - R11
     - Rows of 6 um between facing banks got no taps but were to hold the
       bank inputs' hold buffers.
     - medium
     - Channels hard-blocked with buffers at their mouths, or at least 18 um
       wide.
     - Floorplan check script in CI; the tap rule of ``--early``
   * - R12
     - The unit estimates pointed to three taps, which no budget covered.
     - medium
     - The three-tap case is budgeted (16-bit taps, 96-bit bus); the first
       synthesis decides.
     - Cell count by unit in ``runs/``; placed timing at the chosen count

Second review
-------------

These cases were found by reading the plan; nothing had been run.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - An APB write to the playing bin's entry reached memory but not the kept
       working set, and the next write-back of the first macro's word put the
       old offsets back.
     - high
     - An APB entry write is compared with the working set and every
       prefetch in flight; a match loads the new entry, and the next window
       of that bin and any pending step of it are discarded.
     - ``test=entry``
   * - C2
     - The image reference ignored the segment phase, so a window across a
       0 to 180 degree phase change summed to nearly zero or to the wrong
       sign.
     - medium
     - The segment phase travels with the bin marker and rotates the image
       reference from the segment's first monitored sample.
     - ``test=calbins`` (phases differ between segments of one bin)
   * - C3
     - An asynchronous reset assertion near a clk_q edge reached a memory's
       address flops and not its write enable, and a divider restart at
       assertion could cut a clk_q cycle to half.
     - high
     - Two plain flops after each reset synchronizer; the divider restarts
       only at release, with both divided clocks held low for four clk_dac
       cycles.
     - ``test=resets``; the sync phase simulation
   * - C4
     - After ``rst_n`` alone the converter side lost its configuration while
       the pclk registers still read back the programmed values.
     - high
     - An automatic static load after every ``rst_n`` release, with
       ``trig_ready`` held low until it is acknowledged.
     - ``test=resets``
   * - C5
     - The NCO's starting phase was undefined, so two channels could differ
       by a frequency word after reset.
     - medium
     - The accumulator clears on each pulse's first sample and runs across
       segments; the image reference clears on the first monitored sample.
     - Every model comparison (``test=workload``, ``test=segments``)
   * - C6
     - A full-amplitude step overshoots in the first halfband and was
       saturated ahead of the mixer's scale.
     - medium
     - The interpolators are not saturated and carry 18 bits; the headroom
       scale of 7/16 is applied in the mixer, sized from the filters' worst
       absolute gain of 1.39.
     - ``test=fullscale``

Departures in the implementation
--------------------------------

Where the layout departs from the plan, the table gives the reason and the
figures of the release run.

.. list-table::
   :header-rows: 1
   :widths: 5 33 30 32

   * - ID
     - Departure
     - Reason
     - Measured
   * - D1
     - The trigger slot's copy for clk_q (``slot_full``, ``slot_index``)
       captures ``trig_valid`` and ``trig_index`` and launches their
       crossing to clk_q, where the plan keeps port and crossing registers
       apart.
     - The first clk_q edge after the accepting edge must take the trigger.
       A port register ahead of the copy would miss that edge after an
       acceptance on the clk_dac edge before it.
     - Port registers within 5.5 ps of the clk_dac mean (limit 30). West
       inputs +25.6 ps of setup at SS (``trig_valid`` through the slot's
       enable logic and six hold buffers) and +20.8 ps of hold at FF
       (``trig_index[4]``). The crossing from ``slot_index`` to the
       sequencer's capture register has +14.9 ps of skew at SS (limit 80).


Review of the first ECO
-----------------------

Release 1.1 changes the APB bridge so that ``rst_n`` stops a memory request at
once, also with ``clk_dac`` stopped (``runs/eco1.rst``). The patch and the
Resets section of the interface were reviewed twice by reviewers who had no
part in them, the first time in an earlier form that gated the requests
instead of clearing their flops. Each row gives the failing case, the fix and
the run that covers it. The stopped cases run inside ``test=resets`` of the
ECO's bench.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - ``rst_n`` falls within a setup time of the clk_q edge that grants a
       write. The clear reaches the memory enables in mid-cycle, so the
       word can be left undefined, or an entry written into one of the two
       calibration macros only.
     - medium
     - None in the RTL: any asynchronous stop has this edge. The interface
       states it, and software writes a word that ``rst_n`` cut off again.
     - Not simulated: a zero-delay simulation cannot show it.
   * - E2
     - ``presetn`` alone while clk_q still carries an access (its memory
       busy, or ``clk_dac`` stopped). The next access took the old
       acknowledge and returned another word (4 of 16 reads in a probe).
     - high
     - ``access_held`` on clk_q, synchronized to pclk, holds a new request
       until clk_q has let go of the old one.
     - ``test=resets``, presetn cases with ``clk_dac`` stopped and with a
       pulse holding the bank
   * - E3
     - ``rst_n`` released while ``clk_dac`` is stopped: an access that starts
       then was served after the restart, where the interface said
       ``pslverr``.
     - low
     - The interface states both outcomes: ``pslverr`` and no effect, or
       served after the converter reset.
     - ``test=resets``, 15 rounds, both outcomes counted
   * - E4
     - A short ``rst_n`` pulse while an access waits behind the previous
       handshake: the access was served after the reset.
     - low
     - The interface states that it is either refused or served whole.
     - ``test=resets``, pulses of 0.5 and 2 ns at 2 ns steps
   * - E5
     - A calibration write-back held when ``clk_dac`` stopped is written on
       the first clk_q edge after the restart.
     - low
     - The interface limits the rule to APB accesses and states when the
       step lands, with and without ``rst_n`` during the stop.
     - ``make calibration-stop``: 162 stops around the window's end, three
       lengths, with and without ``rst_n`` (the second-edge cases under
       ``rst_n`` are printed and accepted either way, not timed)
   * - E6
     - ``pready`` can still rise on the first two pclk edges after
       ``presetn`` falls.
     - low
     - The interface states it; the bench's protocol assertions hold only
       while ``presetn`` is high.
     - ``test=resets``, ``presetn`` across a completing write
   * - E7
     - The acknowledge of access A is up and ``clk_dac`` stops: access B,
       started while the converter is in reset, waited with ``pready`` low
       until the clock ran again (300 pclk cycles and more in a probe).
     - medium
     - The bridge refuses a pending access in its return state too.
     - ``test=resets``, B started before and after ``rst_n``
   * - E8
     - The two request flops and the new synchronizer stages were in no
       scan chain and not listed, so the floorplan and scan check failed on
       the ECO's database.
     - low
     - ``scripts/scan_exclusions.txt`` lists them with their reasons.
     - ``make check-floorplan`` on the ECO's database
   * - E8 (grade)
     - In the 1.25 GHz grade the two request flops join the chains behind a
       scan mux, so they leave the exclusion list.
     - low
     - ``fast/scan_exclusions.txt`` is the grade's list, without them.
     - ``make check-floorplan`` and ``make scan-shift`` on the grade

Review of the 1.25 GHz grade
----------------------------

The plan's section on the 1.25 GHz grade was reviewed against the
requirements by a reviewer who had no part in it, who recomputed its budgets
for ports, crossings, hold at FF, the trees, the threshold-voltage share,
utilization and IR drop. No finding stops the grade from signing off as
planned. The figures under "Covered by" come from the grade's layout at the
commit that records it (``runs/fast.rst``).

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The plan cut three of the six hold buffers on ``trig_valid`` and sized
       the cut against release 1.0's 5.5 ps register offset. With the 30 ps
       offset that its own budget allows, setup would be +1.5 ps, under the
       10 ps repair margin, and a fourth buffer out would take hold at FF to
       about 11 ps.
     - medium
     - No hand cut. The string is left to synthesis at 800 ps and repair,
       and the plan judges the measured register offset and the paths.
     - ``make worst-paths`` on the grade: ``trig_valid`` +15.8 ps setup at
       SS, west inputs +25.8 ps hold at FF; sign-off ``clocks``
   * - G2
     - The buffer rule checked only functional hold at FF, gave no minimum
       input delay, and did not show ``sync`` or ``trig_index``.
     - medium
     - The plan states the 0 ps minimum delay from the mean arrival and
       judges all three inputs at SS and FF in both modes.
     - sign-off ``slack`` in both modes at SS and FF; the port table of
       ``make worst-paths``
   * - G3
     - The divider flops are clocked about 120 ps or more ahead of the other
       clk_dac leaves. The plan said insertion costs nothing within one
       clock, which fails for paths into and out of them, and left open
       whether skew figures count them.
     - medium
     - The plan names them, states that ``make measure-clocks`` lists them
       apart and that sign-off's skew figure counts them, and that their
       paths are timed with that skew in full.
     - ``make measure-clocks``: 14 registers 215.5 ps ahead of the tree at
       SS; ``sync_event`` into the trigger slot +22.4 ps at SS
   * - G4
     - Only the corrector had a budget. Every release 1.0 clk_dac path
       under 98.9 ps of slack would miss at 800 ps, among them the NCO sine
       table and the correlator products, which the trial synthesis named
       worst.
     - medium
     - The plan holds every clk_dac path to one budget and relies on
       synthesis at the new clock and repair over all endpoints, with the
       worst-path tables as the record.
     - ``make worst-paths``: the five worst clk_dac paths at +15.8 to
       +22.4 ps (port, mixer to corrector, corrector, divider)
   * - G5
     - "At most 16% SLVT" was not a bound: release 1.0's growth from
       synthesis to placement would take the grade to about 23.5%.
     - low
     - The plan gives the growth estimate against the 32% limit.
     - ``make measure-cells``: 4.7% of 49,123 cells
   * - G6
     - A BUFx2 at FF was put at "about half" of its SS delay; the kit gives
       0.55 to 0.57.
     - low
     - Corrected in the plan.
     - none needed

Review of the low-power layout
------------------------------

The plan's section on the low-power layout was reviewed against the
requirements by a reviewer who had no part in it, with the RTL patch, the
flow's gate handling and the testbench. The reviewer worked the patch through
pulse starts and ends, back-to-back pulses, resets and coefficient changes in
mid-pulse, the conjugate taps' history and unknowns at power-up, and
recomputed the gate delays, the gate power and the power sums. The figures
under "Covered by" come from the kept layout (``runs/lp.rst``).

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - The build's gating setting was not the plan's. ``lp/lp.mk`` asked for
       gates on every enable of 8 bits or more in every unit, which is the
       plan's rejected case with 83 ps of crossing skew, and put gates in
       front of the bridge's ``cfg_*`` registers, which capture the pclk
       load.
     - high
     - The setting names the cell, 32 bits and the two units, and
       ``make lp-gate-units`` fails on an inferred gate outside them (seen
       failing on a list with a sequencer gate added, and on the all-units
       trial).
     - ``make lp-gate-units``: 44 gates, all in the corrector and mixer
   * - L2
     - A mutant that holds a new enable at 1, or widens it, changes no
       output, so no output-based test catches it, and the plan gave no
       check that the patch keeps release 1.1's outputs.
     - high
     - Sign-off's mutant check proves such a mutant equivalent and replaces
       it, as it does a power-saving enable. The lockstep harness
       ``make datapath-enable`` compares release 1.1's mixer and corrector
       with the patched ones in every cycle, and fails with the tap sums
       moved to ``valid[1]``.
     - ``make lp-function`` (mutant 97, ``in_valid`` held at 1 in the mixer:
       equivalent; mutant 111, ``valid[0]`` held at 0: caught);
       ``make datapath-enable``
   * - L3
     - The gate cell ``ICGx1_ASAP7_75t_R`` is 14 to 20 ps slower at SS than
       the SLVT cell whose delay the plan assumed, and repair may not resize
       gates, so each gated branch lands that much later and the clk_dac
       chain stops at its ceiling.
     - medium
     - The inferred gates use ``ICGx1_ASAP7_75t_SL``.
     - trial layouts 4 and 6 in ``runs/lp.rst`` (crossing skew 32 ps with
       the RVT gate, 16 ps with the SLVT gate)
   * - L4
     - The plan did not give the crossing skew of the chosen setting, and the
       345 ps ceiling leaves 5 ps to the limit on estimated wires, resting on
       the routed arrivals coming in under the estimate.
     - medium
     - The trial figures are recorded, and the kept layout's insertion and
       skew are measured on the routed database at SS, TT and FF.
     - ``make measure-clocks`` on the kept layout: latest clk_dac register
       304.0 ps at SS, crossing skew 14.7 ps
   * - L5
     - The 32-channel saving holds only for a channel idle most of the
       time: the workload plays pulses for 32 us of its 221 us, and a
       channel playing back to back saves nothing.
     - low
     - The plan says so, and the README gives the figure as the workload's.
     - none needed
   * - L6
     - The corrector's first stage loses a few ps of setup to the derate on
       the clock path that the new gate leaves unshared.
     - low
     - The plan counts it.
     - sign-off ``slack``: +39.8 ps at SS
   * - L7
     - Gated registers can sit on scan links that cross between clock
       domains, so "no crossing" holds for data paths only.
     - low
     - The plan says so. The skew measurement counts every register at a
       crossing.
     - ``make measure-clocks``: 488 scan links across converter clocks,
       skew up to 15.8 ps at SS; the crossing report names gated registers
       only at SI pins

Review of the compact derivative
--------------------------------

The plan's section on the compact derivative was reviewed against the
requirements by a reviewer who had no part in it, with the layout scripts,
the floorplan and scan check and the databases of release 1.3 and of the
first compact trial. The reviewer counted the pins on each edge against the
pin placer's spacing, rebuilt the spare-cell grid, ran the spare-cell check
and the floorplan and scan check on the trial's final database, and
recomputed the static drop. The figures under "Covered by" come from the
kept layout (``runs/compact.rst``).

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The spare cells' insertion tied only pins of type signal, so the
       spare flop's clock pin, of type clock, was left floating in all 19
       sets (``FAIL inputs_tied 19 of 475 inputs``).
     - high
     - Every input pin, signal or clock, goes to the set's tie-low net.
     - ``make compact-spares``: 475 inputs tied
   * - C2
     - The floorplan and scan check ran only on the global placement, before
       the spares exist, and on a database with spares it failed every spare
       flop's SE as off the ``scan_en`` tree, so the plan's claim that the
       spares stay out of the chains was never checked.
     - high
     - The check passes a listed flop's SE off the tree, and the compact
       layout's check reads its final database. Fillers no longer count
       towards the utilization that it records.
     - ``make check-floorplan`` on the final database: 8 chains, 59 listed
       flops out
   * - C3
     - The descriptor memory's halo pushes the west set of the band north,
       and a register at the mouth of the first south channel can then be
       25.5 um from a set, over the plan's 25 um.
     - low
     - The plan gives the measured worst case, and the limit is 30 um.
     - ``make compact-spares``: greatest distance on the kept layout
   * - C4
     - The clock spine is a row of fixed cells, not a point, and a spare set
       landed on it and was legalized over three rows.
     - low
     - The spine's cells are keep-outs for the spare sets, and the plan
       describes the spine as a row.
     - ``compact/spare_cells.tcl``
   * - C5
     - The static drop estimate scaled by the core area (1.26), but the
       cells' current flows in the rows, which shrink by 1.49.
     - low
     - The plan scales by the rows and marks the figure as an estimate.
     - sign-off ``ir``
   * - C6
     - Some figures were wrong: 278 signal pins to a pair's channel, four
       channel mouths, a set of 5.40 um, release 1.x's west band of 40.1 um,
       and pins packed two tracks apart within their group's share.
     - low
     - Corrected in the plan.
     - none needed

Review of the sticky walk error (release 2.1)
---------------------------------------------

The plan's own review found M1 to M3 while the logic was being chosen, and
the plan was changed before the RTL was written. A second review, with the
requirements, the plan's section, the interface, the RTL patch and the
mapping but no part in writing them, found R1 to R9. R10 came later from a
bench run written from the interface apart from the RTL. It traced each gate of
the mapping against the patch and proved the six changed functions equal
with a SAT check, and simulated the patched RTL at zero delay. It did not
read the bench patch, which came later, and checked no metastability,
DRC, LVS or ATPG coverage.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - One toggle per error carries only the parity of the errors, so two
       errors less than a pclk period apart cancel, and both are lost in
       about two cases of three.
     - high
     - No toggle. The clk_q flag stands three cycles (10.7 ns) after the
       last error of a burst, longer than a pclk period plus the
       synchronizer's window, and the sticky bit is set from that level.
     - bench ``test=walk`` and ``test=walk_status``: two errors one clk_q
       cycle apart (a one-sample walk from descriptor 31 behind a pulse
       that ends in an error, and two such walks back to back)
   * - M2
     - After ``presetn`` alone the status synchronizer restarts from 0, and
       an edge detector at pclk counts its first value as an event, so a
       cleared bit comes back with no new error.
     - high
     - No edge detector. The sticky bit counts the flag only once it has
       been seen low after the reset, from the edge where the bridge's
       ``primed`` count reaches 3, so an old error held by a stopped
       clk_dac does not come back either.
     - bench ``test=walk`` and ``test=walk_status``: ``presetn`` alone
       after a cleared error, with clk_dac running, and a read in the first
       cycle after it; ``test=walk_edges`` (d): ``presetn`` with clk_dac
       stopped and the old flag still up.
   * - M3
     - After ``rst_n`` pulses while clk_dac is stopped, the first clk_q
       edges after the restart run on stale state and can issue the last
       sample of a walk that ``rst_n`` ended.
     - high
     - The error event is gated by ``q_running``, release 1.1's clk_q copy
       of ``rst_n``, which clears at once as ``rst_n`` falls.
     - bench ``test=walk`` and ``test=walk_status``: ``rst_n`` alone with
       clk_dac stopped mid-walk, released before the clock runs again;
       ``test=walk_edges`` (c) for ``rst_n`` around a walk's last sample
       with clk_dac running (see R10).
   * - R1
     - The two delay flops have no reset and the clk_q reset retiming
       starts with any value, so at the first clk_q edges after power-up
       (``rst_n`` low, ``presetn`` released, clk_dac starting later) the
       flag could pulse from the delays' random state and set the sticky
       bit with no walk. Release 2.0 masked the bit while the converter
       side was in reset.
     - high
     - The OR of the delays is gated by ``q_running`` too, which is
       cleared by ``rst_n`` and rises only on the second clk_q edge, when
       the delays are flushed. The mapping takes spare_2_1's AOI22 and a
       second gate for it (20 cells instead of 19), since R10 a NAND2.
     - bench ``test=walk_status``: the bit reads 0 after power-up and
       both resets; the four-state simulation on the final netlist;
       ``test=walk_edges`` (e): ten power-up cases of delay and retiming
       states and clock orders, each from unknowns and from random
       register values.
   * - R2
     - The interface's driver sequence (clear before queuing more
       triggers) loses an error of an already waiting pulse that lands
       between the read and the clearing write.
     - medium
     - The interface says the bit means at least one error since the
       last clear, and that a driver which must tie errors to batches
       clears only while ``STATUS.BUSY`` reads 0.
     - documentation
   * - R3
     - The flag's 10.67 ns covers a single error only for a pclk period of
       10 ns or less. A slower pclk can miss it.
     - medium
     - The interface states that pclk must run at 100 MHz or faster, and
       the margin of 0.67 ns.
     - documentation; no bench run with another pclk period
   * - R4
     - The bench cases named as covering M1 to M3 did not exist yet, and
       the old ``test=walk`` expected the flag to clear at the next pulse.
     - high
     - ``eco/walk_error_bench.patch`` adds ``test=walk_status``, which
       ``test=walk`` runs as well, and makes the old case sticky.
     - sign-off bench of the level, ``make compact-eco1-walk-status``,
       ``make walk-error-miss-shown``
   * - R5
     - The plan said a chain through a used flop needed a cell, but each
       spare flop is a scan flop, so stitching is metal-only. Left out of
       scan, the new flops were uninitialised in capture and their logic
       unobservable.
     - medium
     - The four flops are stitched ahead of chained registers on their
       own clock leaves (chains 2, 3 and 4), the stage writes the new
       chain record, and the scan exclusions no longer list them.
     - scan-shift simulation on the final netlist against the new record,
       the floorplan and scan check, hold of the new links at FF
   * - R6
     - What the equivalence check leaves unproved was not written down.
     - low
     - The plan lists it (test mode, power-up, the flag's width and
       metastability, the patch against the interface) with the runs
       that stand in.
     - documentation
   * - R7
     - The plan's gate counts did not add up (four NAND2 and five NOR2,
       53 pins).
     - low
     - Recounted from the mapping: five NAND2, five NOR2, three
       inverters, two AOI22 and an OAI22, 71 spare pins. Since R10, six
       NAND2 and two inverters, 72 pins.
     - documentation
   * - R8
     - The boundaries near ``presetn`` and after a clearing write with
       clk_dac stopped missed a synchronizer edge.
     - low
     - The interface gives eight pclk cycles (nine within the reset
       synchronizer's window) and the two pclk edges after the flag falls.
     - documentation; ``test=walk_edges`` (a) and (b) sweep the
       clearing write's and ``presetn``'s windows in RTL simulation
   * - R9
     - The mapping finds its source nets by generated cell names, so a
       rebuilt release 2.0 with other names could map onto wrong nets
       while the stage checks only that the names exist.
     - low
     - Not changed. The start database is release 2.0's, which rebuilds
       byte for byte, and sign-off's equivalence and rtl checks compare
       the result with the patched RTL.
     - sign-off ``equiv`` and ``rtl`` checks
   * - R10
     - ``q_running`` clears at once as ``rst_n`` falls, so masking the
       delays with it alone cut a counted error's flag to one or two clk_q
       cycles when ``rst_n`` fell within two cycles after the walk's last
       sample, and pclk could miss the error. Found by ``test=walk_edges``,
       a bench run written from the interface apart from the RTL, on the
       first layout of the change.
     - high
     - The delays are gated by ``q_running`` or the flag itself, so a flag
       that is up runs its three cycles, while at power-up and after a
       restart the flag is low until the delays are flushed. spare_2_1's
       second NAND2 (``q_stopped`` with the flag's QN) replaces its second
       inverter.
     - ``make compact-eco1-walk-edges`` (20 runs),
       ``make compact-eco1-walk-edges-fault`` (the first form fails on
       case (c)), sign-off ``equiv`` against the patched RTL

Review of the functional repairs (release 2.2)
----------------------------------------------

A review with the requirements, the plan and the interface, but no part in
writing them and without the RTL or the tests, worked the release 2.2
section through cases of resets against each clock, stopped clocks,
back-to-back transfers and loads during a pulse, and found F1 to F10. F11
and F12 came from the first sign-off runs of the repaired layout. The review
ran nothing, and checked no layout figure.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - With the clk_q request synchronizer no longer reset, a request that
       pclk raises while clk_dac is stopped after ``rst_n`` was released
       meets a drain state that waits for it to fall, while pclk waits for
       an acknowledge, so both would wait for ever unless pclk drops the
       request. The plan did not say that it does.
     - high
     - No change to the logic. Every release of ``rst_n`` restarts the
       divider, whose ready flag holds the converter domains in reset and
       stays low for at least four clk_q rises (14.2 ns), longer than a
       pclk period, so pclk always sees the converter side in reset, drops
       the request and ends the access with ``pslverr``. The load after the
       restart takes the written values. The plan now says so.
     - reasoning in the plan; the bench's stopped-clock runs
       (``test=resets``), which cut accesses with clk_dac stopped; no test
       raises a request between a release with the clock stopped and the
       restart
   * - F2
     - The delay from ``rst_n`` to ``trig_ready`` was given no figure, only
       the reset ports' bound of one clk_q period, and the outcome for a
       trigger on the edge at the fall was not stated.
     - medium
     - The integration notes give the path's delay from the final layout,
       that the Liberty views carry no arc for it, and the outcome at the
       fall: the trigger is lost either way, since the reset empties the
       slot. No bound tighter than the reset ports' was added, since the
       constraints are shared with the released levels.
     - ``make compact-eco2-reset-path`` (425.9 ps at SS, 210.4 ps at FF);
       sign-off does not time the path, whose clear arc its timer leaves out
   * - F3
     - A separate flop that ``rst_n`` cleared (``reset_seen``) and that set
       only once the domain reset was seen could be cleared by a pulse too
       short to reach the domain reset, and ``trig_ready`` then stayed 0
       until the next ``rst_n``.
     - medium
     - The gate is the end of the clk_dac reset synchronizer's own release
       chain, which the domain reset follows, so no extra flop can
       disagree with it. The interface asks for ``rst_n`` pulses of at
       least 1 ns.
     - ``make compact-eco2-repairs`` (the ``trig_ready`` test), sign-off
       ``crossings``
   * - F4
     - The frozen pin shapes rested on the pin placer placing a changed
       netlist's pins exactly as before.
     - medium
     - The floorplan copies every pin from release 2.0's floorplan. The
       first layout without the copy moved the 16 ``dac_i`` pins by 12.9
       um, which the frozen check caught (F11).
     - sign-off ``frozen`` (ports, pins, pin order, outline)
   * - F5
     - make signoff no longer builds release 2.1's metal-only change, while
       the requirements ask it to rebuild every level.
     - medium
     - Not changed. Release 2.2 is a new layout level with its own
       configuration and frozen table and replaces release 2.1 on the
       compact line. The change's scripts and configuration stay in the
       tree and run as released at commit fa17661, as the README says.
     - README
   * - F6
     - A commit of an entry that lands while its prefetch is in flight, with
       a step already in one of the prefetch's tap slots, could come back
       with that one tap taken from the old entry.
     - low
     - No change. A commit that lands on a prefetch in flight marks it
       whole and clears every tap slot, and one that lands after the load
       goes into the working set, so the segment never plays a mix.
     - the bench's calibration runs (``test=entry``, ``test=calbins``); no
       test of a commit one, two and three cycles after the read with a
       step in a slot
   * - F7
     - New flops with an asynchronous clear lay outside a wrapper and the
       scan exclusions, and a flop read the chain's first stage.
     - low
     - ``reset_seen`` is gone (F3). The chain on pclk is in the
       ``release_retime`` wrapper and under release 2.0's scan exclusion
       for ``u_converter_release``, and ``held`` and ``mem_cut``, plain
       flops, are on the chains. Both read the chain's last stage (F12).
     - sign-off ``crossings``, the floorplan and scan check, the scan-shift
       simulation
   * - F8
     - The flop count left the step's tap unaccounted for, and the change
       was said to span two units.
     - low
     - The step's tap is combinational from the history's last entry, and
       the plan names the units.
     - documentation
   * - F9
     - No density estimate for 174 flops and about 1,300 gates more in the
       compact die.
     - low
     - The plan gives the layout's figures (utilization, congestion).
     - ``make compact-eco2-layout``, ``make congestion-map``
   * - F10
     - Two claims failed at the edge of their window: a walk error flag
       raised at the edge where ``rst_n`` falls can stand two cycles, and
       the two readers of the release chain can disagree.
     - low
     - Both sentences corrected. The interface leaves both outcomes free.
     - documentation
   * - F11
     - The first layout's frozen check failed on 16 pins (F4).
     - medium
     - Pins copied from release 2.0's floorplan.
     - sign-off ``frozen``
   * - F12
     - The crossing check found the first flop of a one-stage chain feeding
       ``mem_cut`` as well as its plain flop, and ``reset_seen`` feeding the
       trigger slot's logic.
     - medium
     - The chain has two flops that ``rst_n`` clears, and its last stage
       feeds ``held`` and ``mem_cut``. The trigger slot's gate is the
       clk_dac reset synchronizer's release chain (F3).
     - sign-off ``crossings``

Review of the window discard (release 2.3)
------------------------------------------

A review with the requirements and the plan's release 2.3 section, its
latencies and the interface's Calibration, Fixed latencies and Requests
that meet sections, but without the RTL, the tests or the runs, worked the
section through commits at the start, middle and end of a window, windows
cut by each cause, one- and two-group windows, other bins, resets and the
mark's crossings, and found W1 to W9. The review ran nothing.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - W1
     - A commit in the cycle before a window starts (bin change, a pulse
       queued behind the last, the first valid group after a
       ``CAL_LATENCY`` rise): the plan did not say which window the commit
       is matched with, nor whether the start's clear or the mark wins, and
       two of the readings mark the wrong window.
     - high
     - The plan now says that the match uses the window state that the last
       group taken left, as in release 2.2, and that a group that starts a
       window clears the flag, so the new window is the next one and is not
       marked.
     - ``window_end`` (b), commits in groups of both parities, and (c)
   * - W2
     - The documents give no cycle for "open when the write lands" nor the
       depth from the window logic to the dump's capture, so which dumps
       ``recent_commit`` and the mark cover cannot be worked out from them.
     - medium
     - None in this release: the interface's rule is release 2.2's and the
       change keeps its match and ``recent_commit``. Listed in the README.
     - ``window_end`` bounds each grant with margins
   * - W3
     - With ``CAL_WINDOW`` 0 and ``CAL_LATENCY`` 4, the windows of groups
       C + 1 to C + 5 after a commit in clk_q cycle C also measured the old
       taps, yet the interface steps them from the new entry, against the
       reason it gives.
     - medium
     - None: the rule is the interface's and unchanged. Listed in the
       README.
     - none
   * - W4
     - A commit to a bin whose segment has just ended matches a window of
       that bin still in the correlator, L groups behind the output, while
       the interface's row names the playing bin only, and the plan did not
       say whether ``recent_commit`` compares bins.
     - medium
     - The plan now says that ``recent_commit`` compares the dump's bin
       with the commit's. The match against the correlator's window is
       release 2.2's. The interface row is unchanged (listed).
     - ``window_end`` (b), commits that meet the other bin's window
   * - W5
     - The cell count rose by 402 for a change that removes about 300
       cells.
     - medium
     - The plan gives the counts by unit: the loop fell by 122 cells and
       the correlator rose by 62, and synthesis mapped the untouched
       corrector into 408 more cells, while the total area fell.
     - ``make compact-eco3-synth``
   * - W6
     - The example's pulse of 224 samples was read as 56 groups, less than
       one window.
     - low
     - Not a fault: a descriptor sample is one clk_q sample, one group. The
       plan now says so.
     - ``window_end`` (a)
   * - W7
     - The plan named no configuration, frozen table or crossing for the
       new flags, nor the clock of ``window_stale``.
     - medium
     - The plan names the configuration and the frozen check, gives each
       flag's clock and says that the mark takes the dump's crossings. The
       crossing report lists the new paths.
     - sign-off ``crossings``, ``frozen``; ``doc/crossing_report_compact_eco3.rst``
   * - W8
     - ``window_end`` tests no one-group window, no ``CAL_LATENCY`` rise
       during a window and no commit in a window's last cycle.
     - medium
     - Listed in the README. The plan's claim that every other run keeps
       release 2.2's outputs was taken out, since no run shows it.
     - none
   * - W9
     - Wording: the flag's copies were called copies "on the way back",
       and the 66 flops were called the old flag.
     - low
     - Reworded.
     - documentation
