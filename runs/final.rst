Final layout and the whole sign-off
===================================

The layout of commit d88ca90 (three taps; ``make final gds``, 3 minutes on 8
threads) went through ``signoff run signoff/awg_channel.toml --record`` in
about 28 minutes. Two earlier whole runs on the layouts of e979483 and
8866dfb had failed; the fixes between them are below.

.. code-block:: text

   PASS  placement    4 of 4 items passed
   PASS  structure    7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  crossings    7 of 7 items passed
   PASS  slack        48 of 48 items passed
   PASS  lvs          7 of 7 items passed
   PASS  coverage     3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  clocks       13 of 13 items passed
   PASS  mutants      2 of 2 items passed
   PASS  ir           2 of 2 items passed
   PASS  rtl          7 of 7 items passed
   figures: setup_slack_ns=0.026611 hold_slack_ns=0.012087 power_mw=20.601
   SIGNOFF PASS awg_channel: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Run
     - Failed
     - Cause and fix
   * - first whole run (8866dfb)
     - structure (``paddr[1:0]`` unread); gatesim, every run; rtl, 63
       registers of the calibration loop
     - The byte offset is ignored by specification and is now allowed with
       that reason. The bench judged ``pready`` from the first pclk edge,
       before presetn had reached a netlist that starts from random values;
       it now judges it after three edges of presetn. The loop's prefetch
       schedule is rebuilt by synthesis, which ``make equiv`` proves at the
       outputs, so it is listed as restructured. (That cause was wrong; see
       the note below.)
   * - second run (e979483)
     - gatesim, ``test=registers`` from random and all-ones starts; rtl, 24
       registers of the correlator's marker line
     - STATUS read 0x1c and 0x01 with clk_dac stopped and rst_n low, because
       the clk_q registers behind BUSY, WALK_ERROR and READY never take
       their reset without a clock. Those bits now count only while the pclk
       copy of rst_n shows the converter released. Synthesis numbers the
       marker line's stages one apart from the RTL, so that line joins the
       restructured registers. (Also wrong; see the note below.)
   * - third run (d88ca90)
     - nothing
     - SIGNOFF PASS

The own clock measurement on the second run's layout failed the reset release
from the divider's ready flag into the clk_h and clk_q synchronizers (188 ps
apart at TT, limit 80): the divider's flops run ahead of the clk_dac tree by
design. The flag is now retimed by one clk_dac tree register, and the same
measurement passes all 54 lines. Not checked by the command and noted by it:
the DRC deck ran on 51 of 252 windows, the SRAM macros are black boxes in DRC
and LVS, their timing rests on typical-only views with a 10% derate, and the
one RC rule set serves every corner.

Note on the register comparison
-------------------------------

The causes given above for the rtl failures were wrong. Synthesis keeps every
register of the calibration loop and of the marker line under its source name
(its register record lists them as kept). A run of the rtl check without any
``[[retimed]]`` entry on this layout reported the readers of two delay lines
as different, and the comparison's own reading of the RTL numbers those
unpacked arrays in reverse (element 0, a wire, becomes the highest bit), so
their register names pair different stages. ``release-1.0.rst`` has the
narrowed entries.

