Trial clock tree: crossing skew
===============================

The first placed run (two taps, 16:55 UTC, ``make cts``) met setup at SS on
every clock, with clk_dac at +19.6 ps after placement and +8.7 ps after the
trial tree. The trial tree met the plan's insertion gate (clk_q 331 ps,
clk_dac 216 ps, against 400 and 330), but ``make measure-clocks`` failed 13
of its 54 lines, every one a skew between domains:

.. code-block:: text

   crossing clk_h  to clk_dac  skew -140.4 ps at SS   FAIL (limit 80)
   crossing clk_q  to clk_dac  skew -125.5 ps at SS   FAIL
   crossing clk_dac to clk_q   skew +125.7 ps at SS   FAIL
   scan_clk (shift)            skew   84.8 ps at SS   FAIL

The divided clocks pass one divider flop and their own mux before their
trees, so their leaves came 115 to 125 ps after the clk_dac leaves, and the
correlator dump and trigger slot showed hold slack of -66 ps at SS.

The fix balanced the domains instead of bending single leaves: the trees are
built without balancing, and SLVT buffer chains beside the muxes give the
clk_dac, clk_h and pclk trees the same mux-to-register delay as clk_q, with a
functional-only chain ahead of the clk_dac mux that brings clk_dac to the
clk_q mean while keeping its latest register at least 30 ps under 350 ps.
The SRAM clock pins are taken off before the tree and hung on their own clock
gates after it.

.. list-table::
   :header-rows: 1

   * - Figure (SS)
     - Trial tree
     - Final (three taps, 317ca00)
   * - clk_dac insertion, min to max (ps)
     - 47 to 216
     - 287 to 300
   * - clk_h insertion (ps)
     - 293 to 340
     - 294 to 296
   * - clk_q insertion (ps)
     - 274 to 331
     - 302 to 313
   * - worst crossing skew (ps)
     - 140
     - 25
   * - scan_clk skew, shift (ps)
     - 85
     - 22
   * - worst hold at SS (ps)
     - -66
     - +28
