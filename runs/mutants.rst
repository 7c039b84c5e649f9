Mutants
=======

The first mutant check on the two-tap RTL caught 24 of 30 over all modules
(at least 26 needed) and passed the control draw. With three taps it caught 25
of 30 (``signoff run --only lock,design,bench,mutants``, 861 s). The survivors
pointed at behaviour that no run looked at:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Survivor
     - Check added
   * - ``sideband_correlator.sv:125``, bit 4 of the marker delay line
     - case ``calpairs`` (in ``test=calbins``): one-group windows on tap 2 at a
       loopback latency of 15 over bins 48/49 and 7/6
   * - ``calibration_loop.sv:491``, the history's bin compare
     - the same case, stepping neighbouring bins in turn
   * - ``sequencer.sv:450``, segment start stuck high
     - ``test=registers``: a static write during a pulse of short segments
       must first show on a segment's first sample
   * - ``apb_bridge.sv:443``, the bank an APB access waits on
     - ``test=memory``: APB writes and reads on the bank that plays, with the
       pulse unchanged
   * - ``apb_bridge.sv:294``, the reset value of the load request
     - ``test=resets``: ``rst_n`` released while ``presetn`` is low starts no
       load, and ``trig_ready`` stays 0 until a static write

Each new check was seen failing on its mutant, applied by hand in a scratch
copy, and passing on the RTL. The same draw then caught 30 of 30 over all
modules and 19 of 20 in control logic. We took the one control survivor left,
``access_target[1]`` stuck at 0 in the bridge, to be equivalent without a
proof. It is not, as the next section shows.

Survivor ``apb_bridge.sv:179``
------------------------------

The start of a memory access on pclk loads the fields that the bridge holds
for clk_q. A low-half write that starts while the converter domains are in
reset is refused, but its start still loads ``access_write`` and
``access_data``, and it keeps ``access_target`` and the address of the access
before it. The mutant clears bit 1 of the kept target there, which turns a
calibration target into an amplitude one. Every access that pclk sends on
loads its own target, so the mutant only shows when clk_q takes a request
that pclk has already ended.

That happens when clk_dac stops while a request is still in the clk_q
synchronizer. rst_n then ends the access on pclk at once with ``pslverr``,
and a low-half write after it is refused. The clk_q reset passes two plain
flops after its synchronizer, so the clk_q registers first see it on the
third clk_q edge after clk_dac runs again. Until then clk_q takes the old
request with the fields as they are by then, that is the address of the
ended access with the write flag and data of the refused write. With the mutant, an entry read of bin 21 ended
this way becomes a write of ``{0, data}`` to amplitude bank 0, row 21. On the
RTL it stays a calibration access, which the calibration loop drops if it
already sees its own reset and otherwise takes as a staged word.

``test=resets`` now ends with that sequence. clk_dac stops 1 to 12 clk_dac
edges into the access phase of a read of entry 21, word 0, so that the stop
falls on every step of the request through the synchronizer. rst_n follows,
then a low-half write in reset, then clk_dac runs for 40 cycles before rst_n
is released. As the Resets section of the interface specification requires,
both accesses must complete with ``pslverr``, the write within two wait
states, and amplitude word 21, descriptor 21 and entry 21 must read back as
they were written before. The run now simulates 28 us instead of 15 us
(0.18 s in Verilator).

With the mutant applied by hand to a scratch copy of ``apb_bridge.sv``
(``build/mutant/rtl_mutant``), the run fails in Verilator and in the
simulator, and on the RTL it passes::

   BENCH FAIL entry word 0 read of 0x0550, clk_dac stopped 3 edges into the access phase: 0x40a8 read 0x57000003, expected 0x2115a001

``signoff run signoff/awg_channel.toml --only
lock,design,bench,coverage,mutants --out build/signoff/mutant`` then gave::

   PASS  design       14 of 14 items passed, 39 s
   PASS  bench        17 of 17 items passed, 253 s
   PASS  coverage     3 of 3 items passed, 256 s
   PASS  mutants      2 of 2 items passed, 671 s
   all      100 % (at least 85), 30 of 30 caught (1 others proved equivalent)
   control  100 % (at least 70), 20 of 20 caught (1 others proved equivalent)
   110,control,caught,test=resets,"rtl/apb_bridge.sv:179: u_apb_bridge.access_target[1] stuck at 0 ..."

Before is the last whole sign-off (see Final layout and the whole sign-off),
after is the run above.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Before
     - After
   * - Control mutants caught
     - 19 of 20 (1 proved equivalent)
     - 20 of 20 (1 proved equivalent)
   * - Mutants caught over all modules
     - 30 of 30
     - 30 of 30
   * - Line and branch coverage
     - 98.6 % and 98.4 %
     - 98.6 % and 98.4 %
   * - ``test=resets``, simulated time
     - 15 us
     - 28 us

Miss: refused writes land after a clk_dac stop
----------------------------------------------

The same sequence breaks the Resets section of the specification on the RTL
itself whenever the ended access goes to the amplitude or descriptor memory,
to word 3 of an entry, or is a write. The stale request then writes the data
of the refused low-half write into the word that the ended access addressed,
with an upper half of 0, or commits the entry. Neither access may have any
effect. An entry read of word 0 passes, which is why ``test=resets`` uses it
(words 1 and 2 take the same path in the calibration loop). It still is not
clean, since a probe that wrote only word 3 afterwards read the refused data
back as word 0 when the stop fell in the request's second clk_q cycle (stops
of 5 to 8 edges in that probe).

The other cases stay in a testbench run of their own, ``test=stopped``. It is
not a sign-off run, because it fails on the present bridge and design.json
already lists the twelve runs that the sign-off takes. ``make
stopped-access`` runs it in the simulator and fails::

   BENCH FAIL amplitude read of 0x40ac, clk_dac stopped 3 edges into the access phase: 0x40a8 read 0x57000003, expected 0x2115a001

The run stops at its first failure. Scratch copies with one case each gave
these first failing stops on the RTL.

.. list-table::
   :header-rows: 1
   :widths: 34 16 50

   * - Access ended by rst_n
     - First failing stop
     - What lands
   * - amplitude read, word 21
     - 3 edges
     - the refused data (0x5700_0003) in the low half of amplitude word 21,
       and 0 in its high half
   * - descriptor read, descriptor 21
     - 3 edges
     - the refused data in descriptor 21
   * - entry read, bin 21, word 3
     - 7 edges
     - entry 21 committed with the refused data as word 3
   * - amplitude write, word 21
     - 1 edge
     - the refused data (0x5700_0001) in the low half of amplitude word 21,
       and 0 in its high half

A scratch bridge whose request synchronizer is also cleared at once by rst_n
passed every read case of ``test=stopped`` and ``test=resets``, but still
failed the write case at a stop of 12 edges, where clk_q had already taken the
request and writes it once clk_dac runs again. The fix therefore has to stop
the clk_q side from acting on anything it holds once rst_n falls. With such a
fix the stale request never reaches clk_q, so survivor 110 is expected to
become equivalent (the scratch bridge with the mutant added passed
``test=resets``), and it would then need a proof.

With clk_dac running, a write pending when rst_n falls can also land up to
two clk_q edges after rst_n, after pclk has answered ``pslverr``. In a probe
with rst_n 5 ns after the request rose, the write landed 1.4 ns after the
``pslverr`` edge. Whether that counts as carried out before the reset reached
pclk is not settled by the specification. The new step was not run on a
netlist, since the sign-off's gate-level runs were not part of this run.

Release 1.1: the mutants on the patched RTL
-------------------------------------------

The first ECO (``runs/eco1.rst``) fixes the fault above: ``rst_n`` clears the
bridge's request flops at once, so a request that clk_q holds is never carried
out after the reset, whether ``clk_dac`` runs or is stopped. ``test=stopped``
now passes on the patched RTL and, inside the ECO's ``test=resets``, on its
netlists. The later correction of the 1.0 figures: with ``clk_dac`` running,
amplitude and descriptor writes landed at every ``rst_n`` position from 12
clk_dac edges ahead of their grant edge, which is up to the third clk_q edge
after ``rst_n``, not the second.

``make eco1-function`` (``signoff run signoff/awg_channel_eco1.toml --only
lock,design,bench,coverage,mutants``, 880 s on a loaded machine) gave::

   PASS  bench        17 of 17 items passed, 337 s
   PASS  coverage     3 of 3 items passed, 367 s
   PASS  mutants      2 of 2 items passed, 873 s
         note: survivor 109 (control): .../build/eco1/rtl/apb_bridge.sv:192: u_apb_bridge.access_target[1] stuck at 0 in 'access_data <= {32'd0, mem_write_data};', ...

The draw on the patched RTL caught 30 of 30 over all modules and 19 of 20 in
control logic (one more proved equivalent in each). The survivor, numbered
109 there, is the old survivor 110: the target bit kept by a refused low-half
write. As expected above, nothing that the ports can do reaches it any more.
A request is only taken by clk_q after pclk raised it for an access that
loaded its own target, and a request that ``rst_n`` ended is cleared before
clk_q can act on it and is followed by the domain reset.

We tried to prove it with the equivalence tool, and did not succeed. The
patched RTL and the same RTL with the mutation were lowered to gate cells and
compared in its sequential mode (``mode: reset``, registers free, ``rst_n``
and ``presetn`` held low for 64 ticks, ``scan_en`` and ``test_mode`` at 0),
once on the whole block and four times on a cut with the six datapath units
as black boxes (their outputs free, which covers more than the real units).
Every run that reached the search ended without an answer when its budget of
17 to 20 minutes ran out, and none found a difference at the ports. The
reset leaves 1,774 registers of the cut unset, the clk_q side among them,
and the search found no relation that ties the mutated bit to the request
handshake. The runs were made on the earlier form of the patch, which gated
the requests instead of clearing their flops; the reasoning above holds for
both. So survivor 109 is neither caught nor proved equivalent, and stays
open.

Mutant 109 on the bridge alone
------------------------------

We then tried the proof on ``apb_bridge`` alone, with its synchronizers, which
is far smaller than the block. ``make mutant-109-proof`` (rules in
``tools/mutant_proof.mk``) makes the mutated copy from the patched bridge with
sed, which adds ``access_target[1] <= 1'b0;`` after the staging statement and
stops the run unless exactly one line changed (seen on a scratch bridge without
that statement). Both bridges are synthesized to
cells and compared in the sequential mode from reset, with registers free,
``rst_n``, ``rst_p_n`` and ``rst_q_n`` low for 64 ticks, ``pclk`` and ``clk_q``
as clocks, 4 threads and a budget of 20 minutes. The tool's own lines are kept
in ``tools/mutant_109_proof.txt``.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * -
     - Patched bridge
     - Mutant
   * - Cells
     - 1,881
     - 1,846
   * - Registers
     - 574
     - 574
   * - Input and output bits
     - 306 and 308
     - 306 and 308

The run ended after 2.7 s with exit 1, a difference at ``bridge_request`` in
frame 148. That answer is weaker than it looks. The tool marks its trace as
incomplete, and the difference it found is in ``access_target[1]``, which it
could not pair between the two designs, not at a port. In a scratch replay of
the trace's inputs on the RTL of both bridges, four-state and with either order
of clock and data within a frame, all outputs agreed in every frame.

The bridge alone does differ at its ports, though. A scratch testbench of the
two bridges side by side, with ``cal_ack`` and ``bridge_grant`` at 0, showed it
with this sequence:

1. After the reset a calibration read of bin 21, word 0 starts, and the next
   pclk edge raises the request.
2. ``rst_n`` pulses low for 1 ns while ``rst_q_n`` stays high. Two clk_q edges
   follow, which carry the request through the clk_q synchronizer and release
   ``q_running`` again.
3. The next pclk edge still sees the converter in reset, so the read ends with
   an error and the request drops.
4. On the pclk edge after that, ``mem_start`` brings a low-half descriptor
   write. It is refused, since it starts in reset, but it loads the target,
   and the mutant clears bit 1 of it.
5. The third clk_q edge takes the request that the synchronizer still holds.
   The patched bridge raises ``cal_req``, the mutant ``bridge_request``.

Two of these inputs never come from the rest of the block. There ``u_reset_q``
pulls ``rst_q_n`` low on the second clk_q edge after ``rst_n`` falls, so in
step 5 the clk_q side is in reset and both request flops stay clear. With
``reset_synchronizer`` driving ``rst_q_n`` from ``rst_n`` in the same
testbench, the ports of the two bridges agreed. And the completer starts the next transfer two
pclk edges after ``mem_done`` at the earliest, not one. By our reading of the
RTL, that timing alone keeps ``q_running`` low at any take of a dropped request
that follows a refused write. The mutant can then only reach the ports through
a ``cal_ack`` or ``bridge_grant`` that comes while ``cal_req`` and
``bridge_request`` are low, and in the block both are combinational answers to
those requests. This part is reasoning and was not checked by a tool.

So the bridge alone cannot settle survivor 109. It differs from the mutant at
its own ports, and what keeps the mutant away from the block's ports lies in
``u_reset_q``, the completer, the sequencer and the calibration loop. The
equivalence tool can hold an input constant but takes no relation between
inputs, so we ran no constrained job. Holding ``cal_ack`` and ``bridge_grant``
at 0 would not help, since the sequence above has both at 0. Survivor 109 stays
open. A proof would need the bridge together with those neighbours, or models
of them, which we have not tried.

Mutant 109 with the clk_q reset and the completer
-------------------------------------------------

Next we gave the bridge the neighbour that ties ``rst_q_n`` to ``rst_n``.
``make mutant-109-proof-reset`` compares the two bridges inside a wrapper,
``tools/apb_bridge_with_reset.sv``, that adds ``u_reset_q`` as ``awg_channel``
wires it. Its reset input is ``rst_n`` gated by the clocks-ready flag, and its
output drives the bridge's ``rst_q_n``. The flag's clk_dac retiming flop is
left out, so the flag is a free input. The job is the one above, except that
only ``rst_n`` and ``rst_p_n`` are held low for the 64 ticks and ``test_mode``
is held at 0.

The APB rule could not be added as an assumption. The equivalence tool can
hold an input constant but takes no other restriction of its inputs, so the
spacing of ``mem_start`` cannot be stated. To apply the rule anyway,
``make mutant-109-proof-completer`` also puts ``u_control_registers`` in front
of the bridge (``tools/apb_bridge_with_completer.sv``). Outside its own reset,
its busy flag starts a memory access two pclk edges after ``mem_done`` at the
earliest, whatever its APB inputs do, so the rule holds by construction.

.. list-table::
   :header-rows: 1
   :widths: 28 18 12 42

   * - Run
     - Cells (patched, mutant)
     - Registers
     - Result
   * - ``mutant-109-proof``, repeated
     - 1,881 and 1,846
     - 574
     - exit 1 after 4.1 s, trace incomplete, difference in frame 140
   * - ``mutant-109-proof-reset``
     - 1,857 and 1,853
     - 579
     - exit 1 after 18.3 s, no port difference in its 3,966 frames
   * - ``mutant-109-proof-completer``
     - 2,616 and 2,601
     - 762
     - exit 1 after 23.1 s, no port difference in its 150 frames

Neither new run is a proof. In both the tool pairs ``access_target[1]`` of the
two designs, finds its data different in a state reached from reset, and ends
with exit 1 while noting that no port showed the difference in its runs. We
replayed the inputs of both traces on the RTL of both wrappers in the
simulator (a scratch testbench, four-state, with the data applied before and
after the clock edges of each frame). All ports agreed in every frame, and in
the last frames ``access_target`` held 2 (calibration) in the patched bridge
and 0 in the mutant. The tool's lines and the replay are kept in
``tools/mutant_109_proof.txt``.

The trace of the first run ends like this:

1. A calibration read has raised its request, and ``rst_n`` is low for one
   pclk edge.
2. On that edge the read ends with an error, and a low-half amplitude write
   starts on the same edge. It is refused since it starts in reset, and the
   mutant clears bit 1 of the target.
3. The next clk_q edge takes the request that the synchronizer still holds,
   with ``q_running`` low, so both request flops stay clear.
4. The same edge brings ``rst_q_n`` low through ``u_reset_q``, so the next
   clk_q edge returns the clk_q side to its drain state.

So ``u_reset_q`` alone is not enough for the tool. Its trace still starts an
access on the edge that ends the one before, and holds ``mem_start`` high
while an access is outstanding, which the completer never does. The second run
shows that the rule is not enough either. With the completer in front, the
trace keeps that spacing. It ends with a calibration access followed by a
low-half descriptor write that starts while ``rst_n`` is low. The write never
raises a request, but it loads the target, and from then on the mutant's
target is 0 and the patched bridge's is 2. The block reaches the same state
with a calibration access followed by a low-half write refused in reset. By
our reading of the RTL, clk_q reads the target only on a take, every access
that raises a request loads the whole target first, and a dropped request that
clk_q takes late finds ``q_running`` low or ``rst_q_n`` asserted, so neither
request flop is set. Both runs ended on the differing register instead of
following it to the ports. Since legal traffic reaches that state, we expect
the same answer from any wrapper of the bridge, with or without an assumption
on ``mem_start``. Note that the earlier runs on the whole block ended without
an answer instead. We tried no other settings of the tool.

The wrappers leave ``rst_p_n``, ``cal_ack`` and ``bridge_grant`` free, and the
replay ran on the RTL, not on the two netlists. Survivor 109 stays open,
neither caught nor proved equivalent.
