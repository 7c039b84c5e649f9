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
modules and 19 of 20 in control logic. The one control survivor left,
``apb_bridge.sv:184`` (``access_target[1]`` stuck at 0), changes a register
that only a low-half write made during a converter reset loads, and every
access that reaches clk_q rewrites it first; it is taken to be equivalent but
was not proved.
