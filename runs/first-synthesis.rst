First synthesis and the tap count
=================================

The first synthesis ran on the whole RTL with each tap count, at SS with LVT,
RVT and SLVT cells, the units kept as borders so that cells can be counted by
unit (``make synth``, ``build/flow/synth/cells_by_unit.txt``). Counts include
the 11 macros.

.. list-table::
   :header-rows: 1

   * - CONJUGATE_TAPS
     - Cells
     - Corrector cells
     - Flops
     - Worst slack, synthesis estimate (ps)
   * - 1
     - 32,162
     - 3,787 (unit run alone)
     -
     -
   * - 2
     - 35,614
     - 7,107
     - 6,738
     - -56
   * - 3
     - 39,848
     - 10,743
     - 7,149
     - -68

The plan expected about 50,000 instances at two taps, built from unit
estimates of 45,000. The interpolators (1,660 cells against 8,000 planned)
and the mixer came out far smaller, while the calibration loop came out larger
(5,967 against 2,500) because it keeps a 20-entry history of the entries that
played, so that a step never has to read the memory that the prefetch owns.
Three taps come nearest 50,000, so ``CONJUGATE_TAPS`` is 3, and the planned
size in ``doc/plan.rst`` is corrected to about 40,000 instances at synthesis
(45,200 after the tree, repair and fill).

At three taps the corrector's final sum of five terms was the deepest clk_dac
stage. It was split into two halves over the spare stage ahead of the port
register, so the latency did not change. The estimate of -68 ps is before any
repair and with ideal clocks; placement closed it (see ``trial-tree.rst``).
