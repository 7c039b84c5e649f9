Release 1.3
===========

Release 1.3 is the low-power layout at commit b5400d0: release 1.1's RTL with
``lp/datapath_enable.patch``, laid out anew under ``build/lp`` with clock
gates on the mixer's and corrector's pipeline stages and the repair stage on
the routed database (``runs/lp.rst``).

Sign-off of the layout
----------------------

The layout was built from b5400d0 in the working build (``make lp-layout``,
after release 1.0's floorplan), and ``signoff run signoff/awg_channel_lp.toml
--record`` on it ended::

   PASS  equiv        6 of 6 items passed, 410 s
   PASS  electrical   13 of 13 items passed
   PASS  slack        48 of 48 items passed
   PASS  power        5 of 5 items passed, 1923 s
   PASS  mutants      2 of 2 items passed, 1956 s
   PASS  rtl          7 of 7 items passed, 2257 s
   PASS  goals        6 of 6 items passed, 0 s
   figures: ... power_mw=18.728 period_ns=0.88889 setup_slack_ns=0.039794
            hold_slack_ns=0.014333 ...
   SIGNOFF PASS awg_channel_lp: 29 passed; not applicable: antenna, rebuilt,
   levels, faults, record

It wrote the layout's 15 figures to ``runs/signoff.csv``. The own checks and
simulations on the same layout (``make lp-checks``, ``make lp-sims``,
``make lp-gate-units``, ``make lp-equiv``, ``make congestion-map`` with the
layout's checks) all passed:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Check
     - Result
   * - Floorplan and scan
     - 6 PASS, utilization 56.31% of the released core, measured; 8 chains
       of 889 or 890 flops, ``scan_en`` to 7,185 SE pins
   * - Insertion at SS
     - clk_dac 304.0 ps, clk_h 300.4 ps, clk_q 342.2 ps (an SRAM clock pin)
   * - Skew at SS
     - 20.8 ps within clk_dac, 47.9 ps within clk_q with its SRAM pins, at
       most 14.7 ps at crossing registers
   * - SLVT share
     - 4.3% of 46,949 cells
   * - Clock gates
     - 44, all in the corrector and the mixer
   * - Own equivalence proof of the placed netlist
     - EQUIVALENT (exit 0)
   * - Scan shift, four-state and sync-phase simulations on the final
       netlist
     - PASS, each bad input failing; every chain shifts through all 7,116
       flops
   * - Routing congestion at the tree stage
     - band between the bank rows 58.2% of horizontal tracks, east region
       50.4%, no overflow

``make lp-handoff`` wrote the GDS, LEF, a Liberty view and a stand-alone SDC
for each mode and corner (each written in a session with one corner
loaded), the netlist, the SPEF and the crossing report, and read them back:
35 PASS lines in ``build/lp/handoff/check.txt``.
