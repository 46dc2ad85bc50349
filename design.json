{
  "top": "dace_csg",
  "files": [
    "rtl/sync_2ff.v",
    "rtl/clock_gate.v",
    "rtl/sram_256x128.v",
    "rtl/sram_256x64.v",
    "rtl/rf_64x64_2p.v",
    "rtl/slice_hash.v",
    "rtl/tag_crc.v",
    "rtl/hash_solver.v",
    "rtl/stream_engine.v",
    "rtl/req_arbiter.v",
    "rtl/flag_copy.v",
    "rtl/plru_tree.v",
    "rtl/shadow_model.v",
    "rtl/pred_queue.v",
    "rtl/req_port.v",
    "rtl/record_checker.v",
    "rtl/event_counters.v",
    "rtl/mismatch_log.v",
    "rtl/csr_bank.v",
    "rtl/ring_node.v",
    "rtl/ring_bridge.v",
    "rtl/dace_csg.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 1.111, "target_ns": 1.111},
    {"port": "clk_ring", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_ring_n", "active": "low", "sync": false}],
  "bench": {
    "top": "dace_csg_tb",
    "files": ["tb/csg_reference.sv", "tb/csg_cluster.sv", "tb/dace_csg_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload", "+test=evict", "+test=sameset", "+test=faults", "+test=ids", "+test=stall",
                 "+test=window", "+test=ring", "+test=reset_core", "+test=reset_ring", "+test=reset_step",
                 "+test=engines"]
  },
  "spec": "doc/interface.rst",
  "model": "tb/csg_reference.sv",
  "macros": ["fakeram_256x128", "fakeram_256x64", "fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "flow/flow.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_model_maccess_per_s", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
