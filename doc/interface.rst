Digby-AWG interface
===================

This is what an integrator, a driver writer or a testbench sees of one
``awg_channel``: its ports, its registers and memories, the samples it puts
out, and what happens when two requests meet on one resource. Every number
that a test needs is given here once. ``T`` stands for the elaboration
parameter ``CONJUGATE_TAPS`` (1 to 3) and ``W`` for the tap width, 18 bits
when ``T`` is 1 or 2 and 16 bits when ``T`` is 3.

Ports
-----

All signal pins sit on M4, on the east and west edges. Port delays are the
maximum budgets of the specification and count from the mean clock arrival at
the block's registers.

.. list-table::
   :header-rows: 1
   :widths: 18 6 10 12 54

   * - Port
     - Dir
     - Clock
     - Budget
     - Function
   * - ``clk_dac``
     - in
     -
     -
     - Converter clock, 1.125 GHz, east edge middle
   * - ``dac_i[15:0]``, ``dac_q[15:0]``
     - out
     - clk_dac
     - 400 ps out
     - Corrected sample, two's complement, one per cycle; zero outside a pulse
   * - ``mon_data[11:0]``
     - in
     - clk_dac
     - 400 ps in
     - Loopback monitor sample, two's complement
   * - ``sync``
     - in
     - clk_dac
     - 400 ps in
     - Divider phase restart, acts on a rising edge
   * - ``trig_valid``, ``trig_index[4:0]``
     - in
     - clk_dac
     - 400 ps in
     - Pulse trigger and first descriptor index
   * - ``trig_ready``
     - out
     - clk_dac
     - 400 ps out
     - The trigger slot is empty and the converter side is ready. It is 0
       while ``rst_n`` is low and falls asynchronously with it
   * - ``pclk``, ``presetn``
     - in
     -
     -
     - APB clock (100 MHz) and its active-low asynchronous reset
   * - ``paddr[15:0]``, ``psel``, ``penable``, ``pwrite``, ``pwdata[31:0]``, ``pstrb[3:0]``
     - in
     - pclk
     - 4.5 ns in
     - APB4 requester side
   * - ``prdata[31:0]``, ``pready``, ``pslverr``
     - out
     - pclk
     - 4.5 ns out
     - APB4 completer side
   * - ``rst_n``
     - in
     - async
     -
     - Active-low reset of the converter domains (clk_dac, clk_h, clk_q)
   * - ``scan_clk``, ``test_mode``, ``scan_en``, ``scan_in[7:0]``
     - in
     - scan_clk
     - 3 ns in (shift)
     - Scan shift; ``test_mode`` and ``scan_en`` are 0 in functional mode
   * - ``scan_out[7:0]``
     - out
     - scan_clk
     - 3 ns out (shift)
     - Scan chain outputs

Inputs are driven by a ``BUFx4_ASAP7_75t_R``. Outputs load 4 fF on the east
edge and 10 fF on the west edge.

Clocks and sync
---------------

clk_h and clk_q are divided from clk_dac by 2 and 4 inside the block. We call
the clk_dac edge at which clk_q rises *phase 0* and the next three edges
phases 1, 2 and 3.

``sync`` is sampled on every clk_dac edge. The first edge ``t0`` at which it
is sampled high after being sampled low starts a restart, and clk_q then rises
on edge ``t0 + SYNC_LATENCY`` with ``SYNC_LATENCY`` = 8, and every four
cycles after that, in every channel. clk_h rises on every clk_q edge and
halfway between. The divider only ever holds its count to move the phase, so
no clk_h or clk_q cycle is ever shorter than nominal. A sync that finds the
divider in phase changes nothing. Sync is meant to be given while no pulse
plays. During a pulse, the held clk_dac cycles repeat the interpolator's
output samples, and the samples on ``dac_i`` and ``dac_q`` from the hold to
the one that leaves on edge ``t0 + 19 + T`` are not specified. ``n`` counts
every clk_dac cycle, the held ones included, and later samples follow the
formulas of Output samples. The pulse is neither lost nor shortened.

Resets
------

``rst_n`` resets the three converter domains and ``presetn`` the APB domain.
Each domain has its own synchronizer that asserts at once and releases after
three edges of its own clock, followed by two plain flops, so that every
register of a domain sees the reset start and end on the same edge. The APB
side also reads ``rst_n`` itself, through a two-flop release chain that
``rst_n`` clears at once and a plain flop that holds the chain's last value
until the next pclk edge. Every pclk register that reads ``rst_n`` therefore
sees it fall on the first pclk edge after it falls and rise on the second
edge after it rises. Where ``rst_n`` falls within the plain flop's resolution
of a pclk edge, the fall is seen one edge later, and so is every outcome
below that counts pclk edges from it. Besides the plain flop, one register
reads the release chain itself: a memory access that clk_q completes on a pclk edge after ``rst_n``
has fallen, before the plain flop shows it, still ends with ``pslverr`` and
reads 0.

The divider keeps counting through ``rst_n``, so every converter domain is
clocked, and reset, while ``rst_n`` is low. On the fourth clk_dac edge after
``rst_n`` rises the divider drives clk_h and clk_q low. It holds them low for
four clk_dac cycles, and clk_q rises on the eighth edge (phase 0), one edge
later where ``rst_n`` rises within the synchronizer's resolution of a clk_dac
edge. A high phase can be cut short there, but no period from one rising edge
to the next is ever shortened. The three converter synchronizers take
``rst_n`` together with the divider's restart, so no converter domain leaves
reset before clk_h and clk_q run again. clk_dac leaves reset first and clk_q
last.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Event
     - Outcome
   * - ``rst_n`` low
     - Sequencer, trigger slot, interpolators, NCO, corrector, correlator and
       loop return to idle. ``dac_i`` and ``dac_q`` are 0 from the third
       clk_dac edge after ``rst_n`` falls (after clk_dac runs again, if it is
       stopped) until the first sample of the next pulse. ``trig_ready`` is 0
       as soon as ``rst_n`` is low, since the clk_dac reset synchronizer's
       release chain, which ``rst_n`` clears at once, gates it, whether
       clk_dac runs, is stopped or has just restarted. A trigger presented
       while ``trig_ready`` is 0 is not accepted. Memory contents and all APB
       registers are kept. A memory access pending over APB completes with
       ``pslverr``, as set out below. One that starts while ``rst_n`` is low
       completes within two wait states with ``pslverr`` and no effect, and
       low-half and entry staging writes count as such accesses.
   * - ``rst_n`` released
     - ``rst_n`` must be released at least eight pclk cycles after
       ``presetn`` rises. Once the clk_q reset, retimed to pclk, shows
       released, the APB side loads every static register into the converter
       side again. ``trig_ready`` stays 0 until the clk_dac domain has taken
       its reset and that load is acknowledged, so a pulse never plays with
       reset values that software did not write. If ``rst_n`` is released
       earlier, or while ``presetn`` is low, that load can fail to start, and
       ``trig_ready`` then stays 0 until software writes a static register.
   * - ``presetn`` low
     - APB registers return to their reset values, ``pready`` and
       ``pslverr`` are 0 and no transfer is accepted, from the third pclk
       edge after the pin falls. A memory access already running on clk_q
       finishes (its write lands), but its acknowledge is dropped, so the
       request handshake returns to idle. A memory write that ``presetn``
       cuts off may land or not, and software writes it again after the
       reset. A memory access that starts after ``presetn`` waits until clk_q
       has finished the old one, also while clk_dac is stopped. The converter
       side keeps its loaded configuration, and a pulse that plays continues.
   * - ``presetn`` released
     - The registers hold their reset values. No load is started, so the
       converter side keeps the last loaded values until software writes a
       static register.

A transfer in the first cycle after either reset ends is served normally.
``presetn`` must stay low across at least one rising edge of pclk, and
each pulse of ``rst_n`` must last at least 1 ns, so that every flop that it
clears at once takes it. After ``presetn`` the APB side leaves reset three
to five pclk edges after the pin, so a transfer that starts at once sees
``pready`` low until then and then completes. It is not lost. A memory access starts on the pclk edge that ends
its setup phase. One that starts after ``rst_n`` rises waits for the
converter side and completes normally, and one that starts where ``rst_n``
rises within the release chain's resolution of that edge is either served or
refused with ``pslverr``.

Memory accesses cut off by ``rst_n``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A memory access takes effect on the clk_q edge at which its memory grants it
(see Requests that meet), and the bridge acknowledges it to pclk after that.
``rst_n`` clears the bridge's requests to the memories at once, whether
clk_dac runs or not, and they stay clear until the clk_q domain has left
reset. After its reset the clk_q side takes no request until it has seen the
pclk side's request low, so a request left from before the reset is never
taken. An access that has been sent to clk_q when ``rst_n`` falls completes
on pclk with ``pslverr`` and reads 0, the next access is served normally, and
the effect of the one cut off is as follows.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Access
     - Effect
   * - Read of any memory or entry word
     - None. A read never writes.
   * - Amplitude or descriptor high-half write, entry word 0 to 3 write
     - The write has landed if it was granted on a clk_q edge before
       ``rst_n`` fell. Otherwise it never lands, so no write lands after
       ``rst_n`` falls or after its ``pslverr``.
   * - Amplitude or descriptor low-half write
     - None. It is held on pclk and completes at once while the converter
       domains are out of reset, so it is never pending when ``rst_n`` falls.

The words that an entry write stages (words 0 to 2) are kept through
``rst_n``, as the memories are. ``rst_n`` is asynchronous to clk_q. When it
falls within a setup time of the clk_q edge that grants a write, that write
may land, not land, or leave the addressed word undefined, and an entry
write may land in one of the two calibration macros only. After a write that
``rst_n`` cut off (``pslverr``), software writes the word or the whole entry
again once the reset has ended.

An access that starts in the last pclk cycles of the previous access's
handshake waits on pclk before it is sent to clk_q. If a short ``rst_n``
pulse begins and ends while it waits, the access is either refused with
``pslverr`` and no effect, or waits until the converter domains have left
reset and is then served normally. It is never carried out in part.

clk_dac may stop at any time, also while a memory access is pending. The
access then waits, with ``pready`` low, until clk_dac runs again or ``rst_n``
falls, and in the second case it completes with ``pslverr`` and no effect by
the third pclk edge after ``rst_n`` falls.
No APB access that clk_q held when its clock stopped is carried out later.
The requests are cleared as ``rst_n`` falls, and when clk_dac runs again the
clk_q domain takes its reset on its third edge, before they can be set again.
This holds whether ``rst_n`` is released before or after clk_dac runs again.
A calibration step that the loop held when clk_dac stopped is not an APB
access, and it is written back on the first clk_q edge after the restart,
also when ``rst_n`` fell during the stop. A window whose dump left the
correlator in the last two clk_dac cycles before the stop is stepped after the
restart and written back on the second clk_q edge, again also under
``rst_n``, since the clk_q domain takes its reset only on its third edge.
No other entry is written.

If ``rst_n`` is released while clk_dac is still stopped, the converter domains
take their reset only when clk_dac runs again. ``STATUS`` reads
``CONVERTER_RESET`` while ``rst_n`` is low and ``READY`` once it is released,
although the domains have not taken their reset yet. When clk_dac runs again,
``STATUS`` shows ``CONVERTER_RESET``, ``LOAD_PENDING`` and ``READY`` in turn,
as the domains take their reset, leave it and are loaded again. A memory
access that starts in between waits, but for a low-half write, which is
staged at once as usual. It then either completes with ``pslverr`` and no
effect, when it was sent to clk_q before the restart, or is served normally
once the converter domains have left reset, when clk_q still held the access
before it.

Release 1.0 does not meet this: a request held when ``rst_n`` fell could still
be carried out on the clk_q edges before the domain reset took hold, up to the
third edge after ``rst_n`` with clk_dac running, and on the first clk_q edges
after a restart with it stopped. The README lists it.

Registers
---------

Registers live on pclk and answer with no wait state (``pready`` high in the
access phase), also while the converter clocks are stopped or in reset.
``pstrb`` selects the bytes written. Offsets in 0x0000 to 0x00FF that are not
listed read 0 and ignore writes, with no error, and so do writes to ``ID`` and
``STATUS``, but for a 1 written to ``STATUS.WALK_ERROR``, which clears it.
Bits that no field uses read 0. ``paddr[1:0]`` is ignored.

.. list-table::
   :header-rows: 1
   :widths: 10 16 8 12 54

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``ID``
     - RO
     - 0x41574731
     - Block identifier
   * - 0x04
     - ``CONTROL``
     - RW
     - 0
     - [0] ``CAL_ENABLE``: the loop steps taps. [2:1] ``CAL_TAP``: the tap
       that the loop steps (a value of ``T`` or more steps none).
       [3] ``ABORT``: ends the playing pulse, empties the trigger slot and
       holds ``trig_ready`` at 0 while set.
   * - 0x08
     - ``STATUS``
     - RO, [3] W1C
     - 0x10
     - [0] ``READY``: converter side out of reset and configured, no load
       pending. [1] ``LOAD_PENDING``. [2] ``BUSY``: a pulse plays or a
       trigger waits. [3] ``WALK_ERROR``: a walk ran off descriptor 31 since
       the bit was last cleared (see Walk errors). [4] ``CONVERTER_RESET``:
       ``rst_n`` is low, or the converter domains have not yet left reset,
       as seen on pclk.
   * - 0x0C
     - ``FTW_BASE``
     - RW
     - 0
     - IF frequency word of bin 0
   * - 0x10
     - ``FTW_STEP``
     - RW
     - 0
     - IF frequency word step per bin
   * - 0x14
     - ``IMAGE_BASE``
     - RW
     - 0
     - Image reference frequency word of bin 0
   * - 0x18
     - ``IMAGE_STEP``
     - RW
     - 0
     - Image reference frequency word step per bin
   * - 0x1C
     - ``CAL_WINDOW``
     - RW
     - 63
     - [9:0] window length minus one, in clk_q cycles (1 to 1,024)
   * - 0x20
     - ``CAL_LATENCY``
     - RW
     - 0
     - [3:0] loopback latency ``L`` in clk_q cycles (0 to 15)

``CONTROL`` and the registers from 0x0C to 0x20 are *static*. The converter
side uses a copy of them, which is loaded as one snapshot through a request
and a synchronized acknowledge. A load starts after every write to a static
register (after the running load, if one runs) and after every release of
``rst_n``. A load in progress when ``rst_n`` falls is cut off, and the load
that follows the release completes.

A static register write counts as a pending load from the pclk edge that ends
its access phase. A ``STATUS`` read whose setup phase ends on the next pclk
edge already returns ``LOAD_PENDING`` 1 and ``READY`` 0, and they stay so
until the load has landed and its handshake has closed. A load requested
while clk_dac is stopped stays pending until the clock runs again.
``CONVERTER_RESET`` is set from the first pclk edge after ``rst_n`` falls (see
Resets). The rest of ``STATUS`` comes back from the converter side through
synchronizers and lags it by a few pclk cycles.

A load that lands while a pulse plays takes effect at a clk_q edge that is
not specified (the IF frequency words at the next segment start), so static
registers should be written between pulses. Two fields have rules of their
own. A ``CAL_LATENCY`` load that lands while a pulse plays leaves free the
steps of the windows that it overlaps: each may move its tap by one step
either way, or not at all. A ``CAL_TAP`` load changes the tap that later
windows step, as set out in Calibration.

Memory map
----------

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - Byte address
     - Memory
     - Word
   * - 0x0000 to 0x00FF
     - registers
     - see above
   * - 0x0400 to 0x07FF
     - calibration
     - entry of bin ``paddr[9:4]``, 32-bit word ``paddr[3:2]``
   * - 0x0800 to 0x08FF
     - descriptors
     - descriptor ``paddr[7:3]``, low (``paddr[2]`` = 0) or high half
   * - 0x4000 to 0x7FFF
     - amplitudes
     - bank ``paddr[13:11]``, row ``paddr[10:3]``, low or high half

Any other address completes at once with ``pslverr``, reads 0 and writes
nothing.

Memory accesses travel through the bridge to clk_q and hold ``pready`` low
until they complete. An access completes with ``pslverr`` and no effect when
``rst_n`` is low as it starts or falls while it waits (see Resets), when a
write has ``pstrb`` other than 0xF, or when it has waited 256 clk_q cycles
for a free cycle of its memory.

Amplitudes and descriptors are 64-bit and 46-bit words. A write to a low half
is only staged in the bridge and completes at once. A write refused for its
``pstrb`` leaves the staged half unchanged, and the staged half is kept
through either reset until the next low-half write. A write to a high half
writes the word ``{high, staged low}`` into the addressed word, so software
writes the low half first. There is one staging register for both memories.
A read of either half reads the word from the memory and returns that half.
The upper 18 bits of a descriptor's high half read 0 and are ignored when
written.

A calibration entry is 128 bits in four words. Writes to words 0, 1 and 2 are
staged, and the write to word 3 writes the whole entry into both macros in
one clk_q cycle, so no reader ever sees half an entry. The staged words stay
after the commit, so a later write to word 3 alone commits them again with
its own word 3. There is one set of staged words for all 64 entries. A read
of any word reads the entry from the memory.

Amplitudes
  4,096 complex samples, two per word. Sample ``s`` is in word ``s >> 1``
  (bank ``s[11:9]``, row ``s[8:1]``), the even sample in bits [31:0] and the
  odd sample in [63:32]. Each sample is ``{Q[15:0], I[15:0]}`` in two's
  complement. A stored sample must have a magnitude of at most 32,767, that
  is ``I^2 + Q^2 <= 32767^2``.

Descriptors
  32 words: start sample [11:0], length minus one [23:12], bin [29:24],
  phase [44:30], last [45].

Calibration entries
  64 entries, one for each bin. Words 0 and 1 form the first macro's word,
  words 2 and 3 the second's. All taps are two's complement in units of
  2\ :sup:`-17`.

  .. list-table::
     :header-rows: 1
     :widths: 26 37 37

     * - Field
       - W = 18 (T = 1, 2)
       - W = 16 (T = 3)
     * - tap 0 real, imaginary
       - [17:0], [35:18]
       - [15:0], [31:16]
     * - offset I, offset Q (12-bit)
       - [47:36], [59:48]
       - [43:32], [55:44]
     * - step shift (4-bit)
       - [63:60]
       - [59:56]
     * - tap 1 real, imaginary
       - [81:64], [99:82]
       - [79:64], [95:80]
     * - tap 2 real, imaginary
       - unused (T = 2)
       - [111:96], [127:112]

  Bits that no field uses read 0. Taps above ``T - 1`` are stored but not
  used.

Pulses
------

A trigger is accepted on a clk_dac edge where ``trig_valid`` and
``trig_ready`` are both 1, and the clk_q edge that takes it is the first
clk_q edge after the accepting edge. The sequencer walks descriptors from
``trig_index`` upwards. For each descriptor it streams samples ``start``,
``start + 1``, up to ``start + length - 1`` (modulo 4,096), one per clk_q
cycle, and continues with the next descriptor with no gap. The pulse ends
after a descriptor with its last bit. A walk that finishes descriptor 31
without a last bit ends there and sets ``WALK_ERROR``, as the next section
sets out.

A sample is issued on the clk_q edge two cycles before it enters the stream
``s[m]`` (see Output samples). A pulse started from idle issues its first
sample five clk_q cycles after the edge that takes its trigger, and its first
output sample leaves on ``dac_i`` and ``dac_q`` ``TRIGGER_LATENCY`` clk_dac
cycles after that edge (see Fixed latencies).

``trig_ready`` is the registered empty flag of a one-entry slot. It is 0 from
the cycle after an acceptance until the third clk_dac edge after the clk_q
edge that issues the first sample of that trigger's pulse, also when that
pulse starts from idle. It is also 0 while ``ABORT`` is set, and from the
fall of ``rst_n`` until the converter side has been configured again (see
Resets). One trigger can therefore wait while a pulse plays.

A trigger that waits when the walk ends starts its pulse in the next clk_q
cycle, so queued pulses also play with no gap. A trigger accepted while a
pulse plays is released back to the slot when its own pulse issues its first
sample, so at most one trigger waits. The next pulse's first sample enters
the stream at the later of the cycle after the previous pulse's last sample
and seven clk_q cycles after the edge that took its trigger. When ``ABORT`` is
loaded, the sequencer issues no further sample, and samples already issued
play out.

Walk errors
-----------

``STATUS.WALK_ERROR`` is sticky. Every walk that finishes descriptor 31
without a last bit sets it, also one that a waiting trigger follows in the
next clk_q cycle, and it stays set until software writes a 1 to it (a write
to ``STATUS`` with ``pstrb[0]`` and ``pwdata[3]`` set) or ``presetn`` resets
the APB side. ``rst_n`` does not clear it. The bit does not count errors: a
second error before the clearing write changes nothing.

The sequencer shows each error to the APB side as a flag that rises at the
clk_q edge that issues the walk's last sample and stands for three clk_q
cycles (10.7 ns) after the last error of a burst. With pclk at its 10 ns
period that leaves 0.67 ns for the synchronizer's capture window and pclk's
jitter, so pclk samples the flag at least once. pclk must therefore run at
100 MHz or faster, since with a longer period a single error can fall
between two pclk edges and be missed. The flag passes a two-flop synchronizer, and the
bit is set at the next pclk edge. A read whose setup phase ends on the fourth
pclk edge after the issuing clk_q edge, or later, returns the bit set; where
that clk_q edge falls within the synchronizer's resolution of a pclk edge, it
is one pclk edge later. An error counts only if its last sample issues while
the converter side is out of reset as seen on clk_q. The flag alone reads
the clk_q copy of ``rst_n``, which clears as ``rst_n`` falls, also with
clk_dac stopped, and is released two clk_q edges after ``rst_n`` is released
and clk_dac runs. A flag that is up when ``rst_n`` falls still stands its
three cycles. The flag's two delay stages have no reset and start at power-up
with any value. They only hold up a flag that is already up and never raise
one. After power-up with ``rst_n`` and ``presetn`` asserted, the bit
therefore reads 0 until a walk error, whatever order the clocks and resets
start in.

A driver reads ``STATUS`` after each pulse or batch of pulses and, when
``WALK_ERROR`` is set, writes 0x8 to ``STATUS`` to clear it. The bit tells
that at least one walk error happened since the last clear. An error that
falls between the read and the clearing write is cleared with the first
one, which matters when more triggers are already waiting. A driver that
must tie every error to its batch clears the bit only while ``STATUS.BUSY``
reads 0 (no pulse plays and no trigger waits), then reads ``STATUS`` again
after the batch.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Outcome
   * - Error in a pulse that a waiting trigger follows at once
     - The bit is set and stays set, although the next pulse starts in the
       next clk_q cycle.
   * - Two errors one or two clk_q cycles apart (a one-sample walk from
       descriptor 31 queued behind a pulse that ends in an error)
     - One burst: the flag stands until three clk_q cycles after the second
       error, and the bit is set once.
   * - Error and the clearing write's pclk edge (the edge that ends its
       access phase)
     - The bit is set at every pclk edge at which the synchronized flag is
       up, and a set wins over the clear on the same edge. An error issued
       less than three pclk cycles before that edge, or after it, leaves the
       bit set. One issued more than four pclk cycles before it is cleared,
       and one in between may leave the bit either way.
   * - ``rst_n`` alone, clk_dac running, mid-walk
     - The walk ends without its last sample, so no error is counted, and
       the bit keeps its value.
   * - ``rst_n`` alone, clk_dac running, at a walk's last sample
     - The error is counted if ``rst_n`` falls after the clk_q edge that
       issues the last sample, and not if it falls before; within that
       edge's setup and hold window either may happen. A counted error's
       flag stands its three cycles, since the domain reset takes hold only
       on the third clk_q edge after ``rst_n`` falls.
   * - ``rst_n`` alone, clk_dac stopped, mid-walk or at a walk's last sample
     - No error is counted from the walk that ``rst_n`` ended, although the
       first clk_q edges after the restart run on stale state and may issue
       its last sample. An error whose flag is still up when the clock stops
       (issued less than three clk_q cycles before the stop) keeps it up
       while the clock is stopped, so the bit is set and a clearing write
       cannot clear it until clk_dac has run for three clk_q cycles and the
       synchronizer has passed the flag's fall, two pclk edges later.
   * - ``presetn`` alone after a cleared error
     - The bit reads 0 after the reset and stays 0 until a new error, also
       when clk_dac is stopped with the old error's flag still up.
   * - Error near ``presetn``
     - After ``presetn`` the flag counts only once it has been seen low, from
       the fourth pclk edge after the APB side leaves reset. An error issued
       while ``presetn`` is low, or in the first four pclk cycles after it
       rises, is not counted. One issued eight or more pclk cycles after
       ``presetn`` rises is counted (nine where ``presetn`` rises within
       the reset synchronizer's capture window), and one in between may or
       may not be.
   * - Power-up, ``rst_n`` and ``presetn`` asserted, clocks starting in
       any order
     - The bit reads 0 once ``presetn`` is released and stays 0 until a
       walk error, although the flag's delay stages and the converter
       domains' reset retiming start with any value.
   * - Read in the first pclk cycle after a reset ends
     - After ``presetn`` the bit reads 0. After ``rst_n`` it reads what it
       read before ``rst_n`` fell, with any error counted as set out above.

Releases 1.0 to 2.0 show instead the synchronized copy of the sequencer's own
flag, which is set with the last sample of a walk that ran off descriptor 31
and cleared when the next pulse issues its first sample, and mask it while
the converter side is in reset. With a waiting trigger that flag stands
for one clk_q cycle (3.6 ns), so pclk samples it in about one case of three
and shows it for one pclk cycle, and software polling ``STATUS`` misses the
error. The README lists this as a known weakness of those releases.

Output samples
--------------

The output is defined on two streams. ``s[m]`` is the sequencer's stream at
clk_q, one complex sample a cycle, equal to 0 outside a pulse, with markers:
valid, first of pulse, first of segment, bin and phase. ``n`` counts clk_dac
cycles. Output sample ``n`` belongs to *group* ``g = floor(n / 4)``, and
group ``g`` carries the markers of ``s[g - 3]``. The first sample of each
group leaves at phase 0. A sample is *valid* when its group's marker is.

Interpolation, both parts alike, with ``>>>`` an arithmetic shift (rounding
half up after the added constant):

* ``z1[2m] = s[m]``, ``z1[2m+1] = 0``, and
  ``u[j] = (sum over i = 0..10 of h1[i] * z1[j-i] + 128) >>> 8`` with
  ``h1 = (3, 0, -25, 0, 150, 256, 150, 0, -25, 0, 3)``.
* ``z2[2j] = u[j]``, ``z2[2j+1] = 0``, and
  ``v[n] = (sum over i = 0..6 of h2[i] * z2[n-i] + 8) >>> 4`` with
  ``h2 = (-1, 0, 9, 16, 9, 0, -1)``.

So ``s[m]`` itself appears as ``v[4m + 13]``, the second sample of group
``m + 3``. ``u`` and ``v`` are never saturated: they stay within 18 bits.

NCO, for valid ``n``: ``acc[n] = 0`` on the first sample of a pulse and
``acc[n-1] + ftw(n)`` (modulo 2\ :sup:`32`) otherwise, with
``ftw = FTW_BASE + bin * FTW_STEP``. The phase is
``theta[n] = acc[n] + (phase << 17)``. The table index is
``p = theta[31:20]``; with quadrant ``p[11:10]`` and ``k = p[9:0]``,
``Q(k) = round(32767 * sin(2 pi (k + 0.5) / 4096))`` and:

.. list-table::
   :header-rows: 1

   * - quadrant
     - 0
     - 1
     - 2
     - 3
   * - ``SIN(p)``
     - ``Q(k)``
     - ``Q(1023-k)``
     - ``-Q(k)``
     - ``-Q(1023-k)``
   * - ``COS(p)``
     - ``Q(1023-k)``
     - ``-Q(k)``
     - ``-Q(1023-k)``
     - ``Q(k)``

Mixer: with ``x = v`` (0 when not valid), ``C = COS(p)``, ``S = SIN(p)``,
``mi = xi*C - xq*S`` and ``mq = xi*S + xq*C``, the mixer output is
``e = sat16((7 * m + 2^18) >>> 19)``, a scale of 7/16 that leaves room for the
conjugate term and the offsets.

Corrector, for valid ``n`` with taps ``hk = ak + j bk`` and offsets of the
entry in effect for sample ``n`` (next section), and ``e`` of earlier samples
taken as they were, 0 where not valid:

* ``dac_i = sat16(ei[n] + off_i + ((sum over k < T of ak*ei[n-k] + bk*eq[n-k]) + 2^16) >>> 17)``
* ``dac_q = sat16(eq[n] + off_q + ((sum over k < T of bk*ei[n-k] - ak*eq[n-k]) + 2^16) >>> 17)``

and ``dac_i = dac_q = 0`` when ``n`` is not valid. The worst absolute gain of
the two interpolators is 1.39 (phase 3 of four), so ``|e|`` stays at or
under 19,936. With the sum of the taps' magnitudes at most 0.5 and any 12-bit
offset, no output saturates at full amplitude (19,936 x 1.5 + 2,047 =
31,951).

Calibration
-----------

Monitor sample ``k`` is the one captured on the clk_dac edge that launches
output sample ``k``, and belongs to group ``floor(k / 4)``. Monitor group
``G`` carries the markers of output group ``G - L`` (``L`` =
``CAL_LATENCY``). The image reference is
``r[k] = img[k] - (phase << 17)``, with ``img[k] = 0`` on the first monitor
sample of a pulse and ``img[k-1] + IMAGE_BASE + bin * IMAGE_STEP`` otherwise.
Each sample adds ``(mon * COS(r[31:20])) >>> 12`` to a sum ``ci`` and
``(mon * SIN(r[31:20])) >>> 12`` to ``cq``.

Windows are whole groups, ``CAL_WINDOW + 1`` of them. A window ends at the
first group at which it holds at least ``CAL_WINDOW + 1`` groups, with the
``CAL_WINDOW`` in effect at that group. Groups are taken in order: a group
that is not valid ends the window in progress, which is discarded. A valid
group starts a new window when none is in progress, when its bin differs
from the window's, or when it is the first group of a pulse, and a window in
progress is then discarded. A window that reaches its length is dumped with
its bin ``b``, and the next valid group starts a new one.

The correlator's loopback delay line, and the loop's history of the working
set that matches it, take each group in at the stage that ``CAL_LATENCY``
selects, and the stages above that one are kept empty. While nothing plays,
no window opens and no entry changes, whatever ``CAL_LATENCY`` loads came
before. After a load that raises ``CAL_LATENCY`` while a pulse plays, the
window logic sees as many groups that are not valid as the increase, and the
first of them ends the window in progress. A load that lowers it drops the
groups in flight above the new entry stage.

When ``CAL_ENABLE`` is set, each dump steps tap ``t`` of entry ``b`` by the
entry's step shift ``sh``, where ``t`` is the value of ``CAL_TAP`` that the
loop recorded as the window's last group played:
``at = sat(at - sgn(ci) * 2^sh)`` and ``bt = sat(bt + sgn(cq) * 2^sh)``,
saturated to ``W`` bits, with ``sgn(0) = 0``. The signs differ because
``ci - j cq``, not ``ci + j cq``, follows the image that the taps add to: the
step moves the tap against the measured image. The step is written to entry
``b`` in memory, and takes effect on every output sample of bin ``b`` from
``n = k_last + CAL_LATENCY_DAC`` on, where ``k_last`` is the window's last
monitor sample. Samples of bin ``b`` before that use the entry before the
step. A window ends on the last sample of a group and the corrector changes
coefficients on the first sample of a group, so ``CAL_LATENCY_DAC`` is one
more than a multiple of four. The loop latency in clk_q cycles is
``CAL_LATENCY_DAC / 4``, at most 6 by the specification. Each step builds on
the entry left by every earlier step, however close they are.

A step is computed from the stored value of its own tap and is written to
that tap alone, so a step to one tap never changes another, and every tap
moves from its stored value by whole steps only. A window whose ``t`` is
``T`` or more steps nothing. After a ``CAL_TAP`` load while a pulse plays,
the windows that end before a point that is not specified step the old tap,
and the later ones the new tap.

Output samples of a segment use the entry of the segment's bin, as stepped,
from the first sample of the segment. A segment with the same bin as the one
before keeps the working set, and every prefetch in flight is compared with
each write, so no step is lost at a segment boundary.

Fixed latencies
---------------

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - Name
     - clk_dac cycles
     - From, to
   * - ``SYNC_LATENCY``
     - 8
     - first edge that samples ``sync`` high, to the clk_q rising edge
   * - ``TRIGGER_LATENCY``
     - 60
     - clk_q edge that takes a trigger, to the first output sample of its pulse
   * - ``CAL_LATENCY_DAC``
     - 17
     - window's last monitor sample, to the first output sample with its step

A memory access over APB whose memory is free is granted on the fourth clk_q
rising edge after the pclk edge that ends the first cycle of its access
phase, and takes effect there. Where a clk_q edge falls within the
synchronizer's resolution of that pclk edge, the grant can come one clk_q
edge later.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - Bridge and sequencer on one amplitude bank or on the descriptor memory
     - The sequencer has priority. The bridge access takes the first clk_q
       cycle in which the sequencer does not use that memory, or completes
       with ``pslverr`` and no effect after 256 cycles. A word read for a
       segment that plays is the word as stored when the sequencer read it.
   * - APB entry write (word 3) against the prefetch of the same bin
     - The prefetch returns the new entry when the write lands in the same
       cycle or earlier, and the old one otherwise; never a mix.
   * - APB entry write against the playing bin's working set
     - The working set takes the new entry. The window of that bin that is
       open when the write lands runs to its length and its dump is dropped,
       because it was measured with the old taps. Where that window ends
       short instead (see Calibration), it is discarded and nothing else is
       dropped. Dumps that reach clk_q within one cycle of the write are
       dropped too. The next window of that bin is stepped from the new
       entry.
   * - APB entry write against a loop write-back of the same bin
     - The APB entry wins, and the step is dropped. For different bins the
       step goes first and the APB entry lands in the first clk_q cycle in
       which the loop writes nothing. With ``CAL_WINDOW`` 0 the loop can
       write in every cycle while a bin plays, and the entry write then ends
       with ``pslverr`` after 256 cycles.
   * - Loop write-back against the prefetch of the same bin
     - As for an APB write: the prefetch never returns an entry older than a
       write that has landed.
   * - APB read of an entry while the loop writes it
     - Each word read returns the entry before or after the step; which one
       is not specified.
   * - Trigger while a pulse plays
     - Accepted into the slot if it is empty; the pulse starts when the one
       playing ends, with no gap.
   * - ``sync`` during a pulse
     - See Clocks and sync.
   * - ``ABORT`` during a pulse
     - The pulse ends; the trigger slot is emptied.
   * - Walk error against a clearing write of ``STATUS.WALK_ERROR``, or
       against either reset
     - See Walk errors.
   * - Reset of one domain alone
     - See Resets. No port accepts a transfer while the logic behind it is in
       reset: ``trig_ready`` is 0, APB memory accesses end with ``pslverr``,
       and during ``presetn`` the APB does not respond.
