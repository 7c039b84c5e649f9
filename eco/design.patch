--- a/design.json
+++ b/design.json
@@ -1,31 +1,31 @@
 {
  "top": "awg_channel",
  "files": [
-  "rtl/awg_pkg.sv",
-  "rtl/amplitude_memory.sv",
-  "rtl/apb_bridge.sv",
-  "rtl/awg_channel.sv",
-  "rtl/calibration_loop.sv",
-  "rtl/calibration_memory.sv",
-  "rtl/clock_divider.sv",
-  "rtl/clock_gate.sv",
-  "rtl/clock_mux.sv",
-  "rtl/clock_phase.sv",
-  "rtl/complex_mixer.sv",
-  "rtl/control_registers.sv",
-  "rtl/descriptor_memory.sv",
-  "rtl/halfband_h2d.sv",
-  "rtl/halfband_q2h.sv",
-  "rtl/iq_corrector.sv",
-  "rtl/marker_delay.sv",
-  "rtl/nco.sv",
-  "rtl/release_synchronizer.sv",
-  "rtl/reset_synchronizer.sv",
-  "rtl/sequencer.sv",
-  "rtl/sideband_correlator.sv",
-  "rtl/sine_table.sv",
-  "rtl/synchronizer.sv",
-  "rtl/trigger_slot.sv"
+  "build/eco1/rtl/awg_pkg.sv",
+  "build/eco1/rtl/amplitude_memory.sv",
+  "build/eco1/rtl/apb_bridge.sv",
+  "build/eco1/rtl/awg_channel.sv",
+  "build/eco1/rtl/calibration_loop.sv",
+  "build/eco1/rtl/calibration_memory.sv",
+  "build/eco1/rtl/clock_divider.sv",
+  "build/eco1/rtl/clock_gate.sv",
+  "build/eco1/rtl/clock_mux.sv",
+  "build/eco1/rtl/clock_phase.sv",
+  "build/eco1/rtl/complex_mixer.sv",
+  "build/eco1/rtl/control_registers.sv",
+  "build/eco1/rtl/descriptor_memory.sv",
+  "build/eco1/rtl/halfband_h2d.sv",
+  "build/eco1/rtl/halfband_q2h.sv",
+  "build/eco1/rtl/iq_corrector.sv",
+  "build/eco1/rtl/marker_delay.sv",
+  "build/eco1/rtl/nco.sv",
+  "build/eco1/rtl/release_synchronizer.sv",
+  "build/eco1/rtl/reset_synchronizer.sv",
+  "build/eco1/rtl/sequencer.sv",
+  "build/eco1/rtl/sideband_correlator.sv",
+  "build/eco1/rtl/sine_table.sv",
+  "build/eco1/rtl/synchronizer.sv",
+  "build/eco1/rtl/trigger_slot.sv"
  ],
  "inc": [],
  "clocks": [
@@ -60,8 +60,8 @@
  "bench": {
   "top": "awg_channel_tb",
   "files": [
-   "tb/apb_requester.sv",
-   "tb/awg_channel_tb.sv"
+   "build/eco1/tb/apb_requester.sv",
+   "build/eco1/tb/awg_channel_tb.sv"
   ],
   "inc": [],
   "data": [
