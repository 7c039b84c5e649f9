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
The last step found the 39 endpoints of the return-state refusal, which
reaching from new registers alone had missed. The cones to copy are the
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

@results@
