Functional repairs (release 2.2)
================================

Release 2.2 repairs five cases in which release 2.1 breaks the interface
(``doc/plan.rst``, Functional repairs) and lays the repaired RTL out anew
with release 2.0's compact flow. The RTL change is
``eco/functional_repairs.patch`` on release 2.1's patched RTL, made under
``build/compact_eco2`` by ``make compact-eco2-source``. Each layout below
ran the whole flow from synthesis to GDS on eight threads (``make
compact-eco2-layout``, about four minutes), and each was judged by the
locked bench and by a whole sign-off run. Slack is in ps at SS from the
flow's final report unless a line names sign-off, hold the worst at FF.

.. list-table::
   :header-rows: 1
   :widths: 6 40 10 10 10 10 14

   * - Layout
     - RTL
     - Setup, flow
     - Hold FF, flow
     - Cells
     - Util.
     - Verdict
   * - 1
     - pclk flag from one flop that ``rst_n`` clears and one plain flop;
       ``reset_seen`` gates ``trig_ready``
     - +26.3
     - +13.2
     - 49,455
     - 75.5%
     - bench FAIL (``test=resets``)
   * - 2
     - 1 with ``mem_cut``
     - +18.7
     - +15.8
     - 48,605
     - 75.1%
     - sign-off FAIL (crossings, frozen)
   * - 3
     - two-flop chain with ``held``; ``trig_ready`` gated by the clk_dac
       reset synchronizer's chain; pins copied from release 2.0
     - +21.4
     - +15.0
     - 48,835
     - 75.3%
     - sign-off PASS but record (kept)

Layout 1: the pclk flag retimed alone
-------------------------------------

The first form read ``rst_n`` on pclk through one flop that ``rst_n``
clears and one plain flop, and every pclk register read the plain flop.
The locked bench failed on it in ``test=resets``:

.. code-block:: text

   BENCH FAIL amplitude high-half write of 0x40ac, rst_n half a clk_dac cycle
   after edge G+24 of grant edge G: rst_n fell 6.544 ns before pready rose,
   and the access completed without pslverr

An access that clk_q completes in the pclk period after ``rst_n`` fell saw
the plain flop still high and completed normally, while the interface asks
for ``pslverr`` whenever ``rst_n`` falls before ``pready`` rises, and the
bench holds that to 0.1 ns. A register that decides the response must see
``rst_n`` at once. One flop, ``mem_cut``, now takes that decision from the
unretimed flag, and the completer applies it to ``pslverr`` and ``prdata``
in the cycle of ``pready``. With it, the locked bench passed 17 of 17.

Layout 2: crossings and pins
----------------------------

The whole sign-off of the second layout passed every check but two:

.. code-block:: text

   FAIL  crossings    6 of 7 items passed
     fail reset/rst_n: rst_n to u_apb_bridge.u_converter_release.released_now:
     stage 1 of 2 (...released_now) must feed one flip-flop of its own clock
     and nothing else, and feeds u_apb_bridge.mem_cut, ...released, rst_n to
     u_trigger_slot.reset_seen: stage 1 of 2 (u_trigger_slot.reset_seen) must
     feed one flip-flop of its own clock and nothing else, and feeds
     trig_ready, u_trigger_slot.pending, ...
   FAIL  frozen       3 of 4 items passed
     fail pins: 16 changes: dac_i[0] (was M4 153.276 85.872 153.36 85.896,
     is M4 153.276 73.008 153.36 73.032), ...

A flop that ``rst_n`` clears must feed only the next stage of its chain,
which neither the one-flop chain nor ``reset_seen`` did. The chain on pclk
now has two such flops, as release 2.1's, and its last stage feeds
``held`` and ``mem_cut``; the bridge's flag is the OR of the chain and
``held``, so it falls only on a pclk edge and still rises on the second
edge after the release. ``trig_ready`` is gated by the end of the clk_dac
reset synchronizer's release chain, which ``rst_n`` clears at once and
which rises two edges before the domain reset ends, so ``reset_seen`` is
gone. The pin placer had placed the ``dac_i`` group 12.864 um lower than in
release 2.0, since its choice inside a group's share follows the netlist.
The floorplan now copies every pin from release 2.0's floorplan, as the
1.25 GHz grade does from release 1.0's.

Layout 3: kept
--------------

The whole sign-off of the third layout (``signoff run
signoff/awg_channel_compact_eco2.toml``, working build, 918 s) passed 29
checks and failed only ``record``, since ``runs/signoff.csv`` had no row
for the level before a run with ``--record``: crossings 7 of 7, frozen 4
of 4, equiv 6 of 6, bench 17 of 17, gatesim, coverage 98.9% of lines and
98.6% of branches, slack 48 of 48, drc, lvs, routing, power and ir.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Figure (sign-off)
     - Release 2.1
     - Layout 3
   * - Setup at SS, func
     - +28.5 ps
     - +24.1 ps
   * - Hold at SS / FF, func
     - +38.3 / +16.5 ps
     - +41.8 / +16.9 ps
   * - Hold at SS / FF, shift
     - +46.4 / +15.5 ps
     - +40.5 / +15.1 ps
   * - Power on the workload at TT
     - 18.684 mW
     - 18.824 mW
   * - Static IR drop
     - 0.83% (5.84 mV)
     - 1.00% (7.02 mV)
   * - Port skew
     - 4.4 ps
     - 13.4 ps
   * - Cells at synthesis / placed
     - 39,592 / 48,684
     - 40,767 / 48,835
   * - Registers
     - 7,160
     - 7,334
   * - Mutants caught, all / control
     - 30 of 30 / 19 of 20
     - 28 of 30 / 19 of 20

Two mutants of the new logic survived, both in the logic of the history's
valid bits: 4, the reset term of ``history_valid``, and 27, the constant
that empties the stages above the entry point. The repairs' tests then
joined the sign-off bench's ``resets``, ``registers`` and ``entry`` runs
(the bench takes at most 12 runs; a first try with five runs more was
refused by the design check, ``bench/runs: 17 runs (at most 12)``), and
``latency_rise`` gained a check that tap 0 steps at ``CAL_LATENCY`` 15.
Chained so, ``test=resets`` first stopped at the bench's watchdog, since
the new tests set its deadline as an absolute time; they now count it from
their own start.
``signoff run ... --only lock,design,bench,mutants`` then still gave 28 of
30 and 19 of 20 with the same survivors. The plan's Verification section
gives the reason that 27 changes no output we could find; neither is
proved equivalent.

``rst_n`` reaches ``trig_ready`` in 425.9 ps at SS and 210.4 ps at FF
through the clear of the clk_dac release chain (``make
compact-eco2-reset-path``, which times the path with the clear arcs that
the timer otherwise leaves out).
