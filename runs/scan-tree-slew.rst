Slew on the scan-enable trees
=============================

In the low-power layout, ``scan_en`` and ``test_mode`` each drive a buffer
tree across the die to the scan flops and clock muxes (371 nets on trial 6's
routed database). Both modes hold the two ports constant, so the flow's timer
gives these trees no slew and the repair of the clock tree and route stages
never sees them. The repair stage ``flow/eco_repair.tcl`` lifts the case
analysis and has repaired the trees with a 45% slew and capacitance margin,
taken from one net of trial 6: sign-off read 336 ps at SS on ``rebuffer173``
where the flow read 205 ps (``runs/lp.rst``). This record traces that ratio
back to its cause. All slews are at SS, in ps.

Cause
-----

The 205 ps figure is the tree without any wire. The stage extracts the routed
wires, but the layout tool's timer only takes an extraction through
``write_spef`` and ``read_spef``, and the stage never does that. After the
stage's extraction, ``report_net net173`` still shows 0.00 fF of wire beside
10.27 to 14.28 fF of pins. For the same reason the stage's own counts in
release 1.3's ``eco.txt`` (0 violations before and after) were read without
wires. The repair itself (``repair_design``) worked from placement estimates,
which read 374 ps on the same pin.

We measured each candidate on trial 6's routed database
(``build/lp/flow/route/route.odb``, whose final DEF is trial 6's ``8a7888ce``)
with a one-off probe in the layout tool that reads the database as the stage
does and reports the slew on every tree pin. The probe and its outputs are in
``/var/cache/awg/w20/slew/probe`` and are not part of the repository. Sign-off's
figures come from ``signoff run signoff/awg_channel_lp.toml -D
layout=/var/cache/awg/w20/slew/raw --only electrical --out
/var/cache/awg/w20/slew/raw/signoff_electrical`` on that layout, which failed
as trial 6 did::

   FAIL  electrical   11 of 13 items passed, 294 s
         fail slew/func/SS: 11 pins over; worst rebuffer178/A 0.335 ns (at most 0.32)
         fail slew/shift/SS: 11 pins over; worst rebuffer178/A 0.335 ns (at most 0.32)

.. list-table::
   :header-rows: 1
   :widths: 52 16 32

   * - Timer, parasitics and case analysis
     - ``rebuffer173/Y``
     - Worst tree pin
   * - Sign-off, its SS SPEF, case held (functional and shift alike)
     - 334.3
     - 335.0 (``rebuffer178/A``)
   * - Flow, no wires (the stage as it stands)
     - 205.3
     - 226.8 (``rebuffer135/Y``)
   * - Flow, placement estimate (what the repair used)
     - 373.9
     - 374.1 (``rebuffer178/A``)
   * - Flow, its own extraction read back
     - 346.6
     - 347.2 (``rebuffer178/A``)
   * - Flow, sign-off's SS SPEF
     - 336.3
     - 337.0 (``rebuffer178/A``)
   * - Flow, sign-off's SS SPEF, 80 ps transition at the port driver
     - 336.3
     - 337.0 (``rebuffer178/A``)
   * - Flow, sign-off's SS SPEF, case held
     - 0.0
     - 58.3 (a load of ``net9``)

With sign-off's parasitics, the flow's timer lands within 0.6% of sign-off on
every pin of ``net173``. The other candidates were ruled out as follows.

* Port driver. The SDC gives every input ``BUFx4_ASAP7_75t_R`` with no input
  transition, which is also what sign-off's effective SDC holds. The first
  tree buffer regenerates the edge: an 80 ps transition at the port moved the
  port's net from 15.2 to 17.5 ps and left ``rebuffer173`` unchanged.
* Extraction. For ``net173`` the flow's extraction gives 8.49 fF and
  2,174 ohm, against 7.80 fF and 2,202 ohm in sign-off's SPEF. The flow reads
  3 to 4% more slew than sign-off, so it errs on the safe side.
* Wire degradation. From the driver to the farthest load of ``net173`` the
  slew grows by 0.7 ps in both. The gap is at the driver, which sees 7.8 fF of
  wire on top of its pins.
* Corner and library. Both timers read the kit's SS NLDM libraries of the
  three thresholds, and sign-off's SS, TT and FF SPEFs are one set of RC.
  Given the same SPEF, the two timers agree to 0.6%.
* Case analysis. Sign-off reads the same 334.3 ps in functional mode
  (``scan_en`` at 0) and in shift mode (at 1), so it times the trees from the
  port's driver as if they were not held. The flow's timer gives a held net
  no slew, which is why the stage must go on lifting the case analysis.

The 1.64 ratio is therefore the ratio between one net with its wire and the
same net without it. It says nothing about the extraction, and the 45% margin
that was derived from it over-repairs.

Fix
---

When a layout's settings file has ``set scan_tree_repair cause``, the stage
writes its extraction to ``eco_check.spef`` and reads it back before both
violation counts. It then repairs every net in one pass, trees included, with
the ordinary 10% margins on the extracted wires, and writes the worst tree
slew before and after into ``eco.txt``. Without the setting the stage runs as
before (``margin``). No settings file in the repository sets the option yet.

To check that the default path is unchanged, we ran the stage with the
Makefile's eco environment (``lp/settings.tcl``, ``FLOW_CORNERS=ss``, four
threads) on ``build/lp/flow/route/route.odb`` in
``/var/cache/awg/w20/slew/margin/eco``. Its ``eco.def`` has md5
``dc11cdca6c9a70a9ae8233b7decefdf0``, the same as
``build/lp/flow/eco/eco.def``. ``eco.odb`` (``87f3291c``), ``eco.txt`` and
the two violation reports are identical as well.

For the new path, the stage and then ``flow/final.tcl`` ran on the same
database with ``lp/settings.tcl`` plus the setting, in
``/var/cache/awg/w20/slew/cause``. ``eco.txt`` read::

   violations_before 20
   scan_tree_worst_slew_before_ps 347.2
   cells_changed 5
   nets_rerouted 10
   violations_after 0
   scan_tree_worst_slew_after_ps 265.9

The router ended with no violations. Sign-off's electrical check on that
layout (``--out /var/cache/awg/w20/slew/cause/signoff_electrical``) passed::

   PASS  electrical   13 of 13 items passed, 265 s
   slew/func/SS | 0 pins over; worst rebuffer248/A 0.261 ns (at most 0.32)

.. list-table::
   :header-rows: 1
   :widths: 37 21 21 21

   * - Figure
     - Trial 6, no repair
     - Release 1.3 (margin)
     - Cause
   * - Sign-off electrical items
     - 11 of 13
     - 13 of 13
     - 13 of 13
   * - Sign-off worst slew at SS
     - 335.0 (``rebuffer178/A``)
     - 242.0 (``hold4635/Y``)
     - 261 (``rebuffer248/A``)
   * - Worst tree slew, flow's timer on sign-off's SPEF
     - 337.0
     - 172.3
     - 260.8
   * - Flow's violations, before and after repair
     - none
     - 0 and 0, read without wires
     - 20 and 0
   * - Cells changed
     - none
     - 44 (26 resized, 18 buffers)
     - 5 (resized)
   * - Nets routed again
     - none
     - 55
     - 10
   * - Final DEF md5
     - ``8a7888ce``
     - ``6d114656``
     - ``0a23235d``

The release 1.3 column is taken from ``build/lp/flow/eco/eco.txt`` and from
sign-off's run in ``build/signoff/lp_full``. Its tree figure comes from the
probe on ``build/lp/flow/final/final.odb`` with that run's SS SPEF. The cause
path changed these cells:

.. list-table::
   :header-rows: 1
   :widths: 20 45 35

   * - Cell
     - Master
     - Output net (flow, before)
   * - ``rebuffer173``
     - ``INVx1_ASAP7_75t_R`` to ``_SL``
     - ``net173`` (346.6)
   * - ``rebuffer196``
     - ``INVx1_ASAP7_75t_R`` to ``_SL``
     - ``net196`` (320.5)
   * - ``rebuffer135``
     - ``INVx1_ASAP7_75t_R`` to ``_SL``
     - ``net135`` (319.7)
   * - ``rebuffer57``
     - ``BUFx2_ASAP7_75t_R`` to ``_SL``
     - ``net57`` (299.8)
   * - ``hold4636``
     - ``BUFx2_ASAP7_75t_R`` to ``_L``
     - ``net4308``, not in a tree

Not checked
-----------

* On the cause layout only the electrical check ran. Slack, routing,
  antennas, DRC, LVS, power and the remaining checks were not run. Both paths
  speed up ``hold4636``, a hold buffer, so hold at FF needs the slack check
  before a layout takes the setting.
* The cause path turns four tree cells into SLVT cells. We did not measure
  the SLVT share of that layout.
* The stages ran by hand with the Makefile's stage environment on four
  threads, where the Makefile uses eight. ``make lp-layout`` was not run with
  the setting, and the default path's final stage was not run again.
* We also tried an ideal port driver (``set_drive 0`` on the two ports). It
  changed no figure, not even on the port's net, so it did not test what it
  was meant to. The 80 ps transition probe covers the driver instead.
* The 0.6% that remains between the flow's timer on sign-off's SPEF and
  sign-off's own figure was not traced.
* The scratch layouts have no GDS. The electrical check ran without one.
