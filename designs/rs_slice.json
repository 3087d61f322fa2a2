{
 "top": "rs_slice",
 "files": [
  "rtl/rs_slice.v",
  "rtl/rs_slice_lanes.v",
  "rtl/rs_gf_mul.v",
  "rtl/rs_north_queue.v",
  "rtl/rs_south_buffer.v",
  "rtl/rs_gated_register.v",
  "rtl/stripe_ram.v",
  "rtl/cell_clock_gate.v"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 1.0,
   "target_ns": 1.0
  }
 ],
 "reset": {
  "port": "reset",
  "active": "high",
  "sync": true
 },
 "bench": {
  "top": "rs_engine_tb",
  "files": [
   "rtl/cell_and4.v",
   "rtl/cell_and5.v",
   "rtl/cell_or_and2.v",
   "rtl/cell_or_and3.v",
   "rtl/cell_sync.v",
   "rtl/rs_array_scheduler.v",
   "rtl/rs_command.v",
   "rtl/rs_done.v",
   "rtl/rs_engine.v",
   "rtl/rs_lowest_one.v",
   "rtl/rs_north_tracker.v",
   "rtl/rs_one_hot.v",
   "rtl/rs_pattern_table.v",
   "rtl/rs_regfile.v",
   "rtl/rs_register_copy.v",
   "rtl/rs_reply_decode.v",
   "rtl/rs_reply_parser.v",
   "rtl/rs_request_queue.v",
   "rtl/rs_reset.v",
   "rtl/rs_ring_bridge.v",
   "rtl/rs_ring_node.v",
   "rtl/rs_scoreboard.v",
   "rtl/rs_slice_reset.v",
   "rtl/rs_slot_table.v",
   "rtl/rs_south_output.v",
   "rtl/rs_spine.v",
   "rtl/rs_tag_store.v",
   "rtl/rs_tag_table.v",
   "rtl/rs_write_sequencer.v",
   "tb/rs_engine_tb.v"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "instance": "dut.u_slice0",
  "plusargs": [
   "+test=write +seed=11 +ring_phase_ps=1313",
   "+test=read +seed=12 +ring_phase_ps=1771",
   "+test=drop +seed=13 +ring_phase_ps=2389",
   "+test=accumulate +seed=14 +ring_phase_ps=3107",
   "+test=stall +seed=15 +ring_phase_ps=877 +verilator+rand+reset+2 +verilator+seed+15",
   "+test=scoreboard +seed=16 +ring_phase_ps=2953",
   "+test=ring +seed=17 +ring_phase_ps=1049",
   "+test=cancel +seed=18 +ring_phase_ps=3691",
   "+test=order +seed=19 +ring_phase_ps=2203",
   "+test=reset +seed=20 +ring_phase_ps=3329 +verilator+rand+reset+2 +verilator+seed+20",
   "+test=workload +seed=21 +ring_phase_ps=1613",
   "+test=mixed +seed=22 +ring_phase_ps=617 +verilator+rand+reset+2 +verilator+seed+22"
  ]
 },
 "spec": "doc/plan.rst",
 "model": "model/rs_model.py",
 "macros": [
  "fakeregfile_64x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/rs_slice/config.mk",
  "sdc": [
   "constraints/rs_slice.func.sdc"
  ]
 },
 "goal": null,
 "lineage": {
  "kind": "own",
  "documents": []
 }
}