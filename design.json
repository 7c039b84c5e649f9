{
 "top": "awg_channel",
 "files": [
  "rtl/awg_pkg.sv",
  "rtl/amplitude_memory.sv",
  "rtl/apb_bridge.sv",
  "rtl/awg_channel.sv",
  "rtl/calibration_loop.sv",
  "rtl/calibration_memory.sv",
  "rtl/clock_divider.sv",
  "rtl/clock_gate.sv",
  "rtl/clock_mux.sv",
  "rtl/clock_phase.sv",
  "rtl/complex_mixer.sv",
  "rtl/control_registers.sv",
  "rtl/descriptor_memory.sv",
  "rtl/halfband_h2d.sv",
  "rtl/halfband_q2h.sv",
  "rtl/iq_corrector.sv",
  "rtl/marker_delay.sv",
  "rtl/nco.sv",
  "rtl/release_synchronizer.sv",
  "rtl/reset_synchronizer.sv",
  "rtl/sequencer.sv",
  "rtl/sideband_correlator.sv",
  "rtl/sine_table.sv",
  "rtl/synchronizer.sv",
  "rtl/trigger_slot.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk_dac",
   "period_ns": 0.888889,
   "target_ns": 0.888889
  },
  {
   "port": "pclk",
   "period_ns": 10,
   "target_ns": 10
  },
  {
   "port": "scan_clk",
   "period_ns": 10,
   "target_ns": 10
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "presetn",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "awg_channel_tb",
  "files": [
   "tb/apb_requester.sv",
   "tb/awg_channel_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "timescale": "1ns/1ps",
  "seconds": 8,
  "plusargs": [
   "+test=workload",
   "+test=segments",
   "+test=queue",
   "+test=calbins",
   "+test=fullscale",
   "+test=memory",
   "+test=resets",
   "+test=registers",
   "+test=entry",
   "+test=walk",
   "+test=sync",
   "+test=abort"
  ]
 },
 "spec": "doc/interface.rst",
 "model": "model/awg_model.py",
 "macros": [
  "fakeram_256x64",
  "fakeram_32x46",
  "fakeregfile_64x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/awg_channel_func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_min_dac_samples_per_cycle",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}