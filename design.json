{
  "top": "ldpc_pool",
  "files": [
    "rtl/ldpc_pkg.sv",
    "rtl/ldpc_code_pkg.sv",
    "rtl/bank_pair.sv",
    "rtl/check_arming.sv",
    "rtl/check_store.sv",
    "rtl/circulant_lookup.sv",
    "rtl/clock_gate.sv",
    "rtl/column_queue.sv",
    "rtl/decoder_control.sv",
    "rtl/decoder_lane.sv",
    "rtl/ldpc_decoder.sv",
    "rtl/ldpc_pool.sv",
    "rtl/out_unit.sv",
    "rtl/pool_sched.sv",
    "rtl/regfile.sv",
    "rtl/reset_sync.sv",
    "rtl/ring_node.sv",
    "rtl/soft_read.sv",
    "rtl/soft_read_entry.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x256.sv",
    "rtl/sram_64x256.sv",
    "rtl/sync_cell.sv",
    "rtl/xbar.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.7092,
      "target_ns": 0.7092
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ldpc_pool_tb",
    "files": [
      "tb/models/fakeram7_256x256.sv",
      "tb/models/fakeram7_64x256.sv",
      "tb/models/fakeram_256x128.sv",
      "tb/ldpc_pool_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=traffic",
      "+test=backpressure",
      "+test=slots",
      "+test=rereads",
      "+test=uncorrectable",
      "+test=config",
      "+test=core_reset +verilator+rand+reset+2 +verilator+seed+11",
      "+test=ring_reset +verilator+rand+reset+2 +verilator+seed+12",
      "+test=both_resets +verilator+rand+reset+2 +verilator+seed+13",
      "+test=stale +verilator+rand+reset+2 +verilator+seed+14",
      "+test=dr2",
      "+test=workload"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/ldpc_model.py",
  "macros": [
    "fakeram7_256x256",
    "fakeram_256x128",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "decoder_cycles_per_codeword",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
