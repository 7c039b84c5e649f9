First functional ECO (release 1.1)
==================================

Release 1.0 shipped with a fault that its own bench found: a memory access
cut off by a ``clk_dac`` stop and ``rst_n`` was answered with ``pslverr``, and
once ``clk_dac`` ran again the clk_q side still carried it out. A read wrote the
data of a later refused write into the addressed word, an entry read
committed a corrupted entry, and a write landed after its error. With
``clk_dac`` running, a write could land up to the third clk_q edge after
``rst_n``, after ``pslverr``. The cause is that the clk_q registers see
``rst_n`` only through the domain's reset synchronizer, two plain flops
after its release chain, so they act on what they hold for two more edges,
and with the clock stopped those edges come after the restart.

We fixed it as an ECO on the routed database of release 1.0, so that 1.0
stays exactly buildable: ``make signoff`` still rebuilds its layout byte for
byte, and the ECO is a patch and a layout stage of its own.

The patch
---------

``eco/bridge.patch`` changes only ``rtl/apb_bridge.sv``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Registers
     - Change and reason
   * - ``u_q_release.chain[1:0]`` (new)
     - A release synchronizer on clk_q, cleared by ``rst_n`` at once.
   * - ``bridge_request``, ``cal_req``
     - Cleared asynchronously by ``u_q_release``, so ``rst_n`` stops a request
       at once, also with ``clk_dac`` stopped. They stay clear for two clk_q
       edges after ``rst_n`` is released or the clock runs again, and by then
       the domain reset holds them. They leave the scan chains, since no scan
       flop of the kit has an asynchronous clear. Their next-state logic is
       unchanged, in an always block of its own.
   * - ``access_held`` and ``u_held_sync`` (new)
     - Set from the take of a request to the return to idle, and seen on
       pclk. pclk starts no request while it is set, so an access that
       ``presetn`` ended on pclk while clk_q carried it on never answers the
       next one (review finding E2).
   * - ``access_pending``, ``reset_wait``, and the completer's ``pready``,
       ``pslverr``, ``prdata``
     - An access that waits behind a held acknowledge is refused when the
       converter is in reset, as in the idle state (review finding E7).

A first form of the patch gated the two requests with the release
synchronizer at the bridge's outputs. Every register and macro pin that the
requests feed then changed its logic, and the cones reached 1,428 endpoints
and 4,235 cells, so we clear the request flops instead, which leaves their
readers as they were. The first review saw that form.

The patch also moves the held access's declarations ahead of their first
reader. ``eco/design.patch`` points the ECO's ``design.json`` at the patched
copies, and ``eco/bench.patch`` extends the bench (see below). ``make
eco1-source`` applies all three to a copy under ``build/eco1``; ``rtl/``,
``tb/`` and the 1.0 flow are unchanged.

The ECO on the database
-----------------------

``flow/eco_cones.py`` compares the patched RTL's synthesis, run with the
release's script and constraints, with the released netlists. Registers pair
by their RTL name. A register with no partner is new; one whose cell kind
changed is replaced. The endpoints that change are those that the new
registers reach, the inputs of added and replaced registers, and every
register, macro or port input whose values differ when both synthesis
netlists run the same 1,024 random patterns from sources of the same name.
The last step found 39 endpoints, among them all of the return-state
refusal, which reaching from new registers alone had missed. The cones to copy are the
whole fan-in of these endpoints in the new synthesis.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Cones of the patch (``build/eco1/cones/cones.txt``)
     - Count
   * - Registers added / replaced
     - 5 / 2
   * - Changed endpoints
     - 40
   * - Logic cells in the cones
     - 694
   * - Cells the patch needs (cone cells and registers)
     - 701
   * - Nets the patch needs (cone nets, 418 source nets, 2 outputs)
     - 1,120

``flow/eco1.tcl`` then works on release 1.0's final database, with the
parasitics of its whole sign-off run read for both corners:

1. It resolves every source in the database (register and macro outputs by
   instance and pin, ports behind their input buffers), then removes the
   fillers.
2. It replaces the two request flops, handing each one's scan input to its
   chain neighbour, creates the new flops (the flow's swap rule makes
   ``access_held`` and ``u_held_sync.q`` scan flops; the synchronizer's first
   stage and the release chain stay plain), copies the cone cells under new
   names and moves the changed endpoints onto them.
3. It sweeps, gate by gate, the logic left without a load.
4. It places the new cells where their pins are and legalizes them with
   every released cell locked, then puts each new scan flop into the chain
   after its nearest chained flop.
5. It checks hold at FF in both modes on every pin that it connected anew,
   and puts a buffer in front of any with less than 20 ps.
6. It routes the changed nets alone: global routing incrementally, with the
   old wires of every touched net destroyed, then detailed routing, which
   keeps every other wire.

The flow's final step (``flow/final.tcl``) then fills the rows and writes
DEF, netlist and SPEF, and the GDS is merged as for the release. A whole
synthesis builds every unit anew, and in a probe run the sign-off's register
comparison left 85 of the mixer's product registers undecided against it.
So the netlist that the ECO's sign-off compares the layout with
(``files.synth``) is the released synthesis netlist with the same cones
copied in and the same sweep, which ``flow/eco_cones.py`` writes as
``build/eco1/synth/awg_channel_patched.v``.

The bench
---------

``eco/bench.patch`` adds the stopped cases to the bench, and the ECO's
``test=resets`` runs them after its own checks, so that the ECO keeps the
release's twelve sign-off runs; ``make eco1-stopped-access`` runs them alone
in the simulator. They check, at the ports only:

* ``clk_dac`` stopped 1 to 12 edges into the access phase, then ``rst_n``, for
  amplitude and descriptor reads and writes and entry reads and writes of
  words 0 and 3: ``pslverr``, read data 0, and no memory word or staging
  register changed;
* ``clk_dac`` running, ``rst_n`` half a clk_dac cycle after each clk_q edge
  from 12 edges before the grant edge to 3 after it, and further out to 40:
  a write has landed exactly when ``rst_n`` fell on or after its grant edge;
* ``rst_n`` released while ``clk_dac`` is stopped, then a new access: either
  ``pslverr`` and no effect, or served after the converter reset (11 and 4 of
  15 rounds);
* ``presetn`` alone while clk_q carries an access, with ``clk_dac`` stopped
  and with a pulse holding the bank: the next access returns its own word;
* short ``rst_n`` pulses behind a handshake, ``presetn`` across a completing
  write, and an access behind an acknowledge that a stopped ``clk_dac`` holds
  up;
* an access in the first cycle after ``rst_n``, ``presetn`` and both end.

The stopped part simulates 287 us, and the whole resets run takes about 2 s
of Verilator. On release 1.0's RTL the groups fail with their own messages,
for example::

   BENCH FAIL amplitude high-half write of 0x40ac, rst_n half a clk_dac cycle after edge G-12 of grant edge G, where the write never lands: 0x40a8 read 0x4a000001, expected 0x2115a001
   BENCH FAIL read of descriptor 21 high after presetn, clk_dac stopped 13 edges into an amplitude write gave 0x2115e001 error 0 (expected 0x000002b1)
   BENCH FAIL amplitude high-half write of 0x40ac started after rst_n fell, clk_dac stopped as pready of an amplitude read rose: still waiting after 2 wait states

The bench also confirmed the grant edge that the interface now gives: in all
66 positions no write landed with ``rst_n`` one clk_q edge before it, and
every write had landed with ``rst_n`` at it.

Results
-------

The ECO stage ran in about a minute on eight threads. From its record
(``build/eco1/route/eco1.txt``) and the sign-off run:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Setup at SS, func
     - +26.6 ps
     - +26.7 ps
   * - Hold at SS / FF, func
     - +33.2 / +12.1 ps
     - +33.7 / +12.3 ps
   * - Hold at FF, shift
     - +13.3 ps
     - +13.3 ps
   * - Removal at FF (the flow's timer)
     - +29.7 ps
     - +14.6 ps
   * - Cells at synthesis / placed
     - 40,263 / 45,380
     - 40,761 / 45,862
   * - Cells added / removed / moved / resized
     -
     - 706 / 224 / 0 / 0
   * - Nets rerouted
     -
     - 1,659
   * - Router violations, DRC, LVS
     - 0, 0, clean
     - 0, 0, clean
   * - IR drop, power at TT
     - 0.53%, 20.6 mW
     - 0.53%, 20.6 mW
   * - Coverage, lines / branches
     - 98.6% / 98.4%
     - 98.9% / 98.5%
   * - Mutants caught, all / control
     - 30 of 30 / 20 of 20
     - 30 of 30 / 19 of 20

The hold buffers of the stage went in front of the new scan links and the
new synchronizer's first stage, which read 5.7 ps in shift mode before its
buffer. Removal falls to +14.6 ps because the new clear path runs from
``u_q_release`` to the two request flops with little logic between. The 224
removed cells are the two replaced flops and the gates and repair buffers
that only their old cones and the old refusal logic used; ``cells_added``
counts the 694 cone cells, 7 flops and 5 hold buffers.

The ECO's whole sign-off, ``signoff run signoff/awg_channel_eco1.toml``,
passed in the clean ``make signoff`` of f979634 (``runs/release-1.1.rst``).
Some of its lines:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 248 s
   PASS  frozen       7 of 7 items passed, 273 s
   PASS  slack        48 of 48 items passed, 274 s
   PASS  bench        17 of 17 items passed, 330 s
   PASS  gatesim      24 of 24 items passed, 964 s
   PASS  mutants      2 of 2 items passed, 1179 s
   PASS  rtl          7 of 7 items passed, 1516 s
           note: not a full proof: 1115 of 22490 compare points rest on 20000 random cycles (u_complex_mixer.i_cos_high[10], ...)
   PASS  goals        9 of 9 items passed, 0 s
   SIGNOFF PASS awg_channel_eco1: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

``frozen`` held ports, pins, pin order, outline, clock tree and placement to
release 1.0's final DEF with the 233 listed exceptions (224 removed cells,
among them the two replaced flops, and 7 new flops) and measured 706 cells
added, 224 removed, none moved or resized and 1,659 nets rerouted. ``rtl``
compares the layout with the patched RTL and ``equiv`` with the patched
synthesis netlist; ``gatesim`` ran every bench run, ``test=resets`` with the
stopped cases among them, on both netlists from four start states.

What was not run
----------------

The edge at which ``rst_n`` meets a granting clk_q edge (E1) is not simulated,
since a zero-delay simulation cannot show it. The calibration write-back held
across a stop (E5) is not tested. The equivalence tool's proof of mutant 109
ended without an answer. The ECO was not timed flat inside a top.

