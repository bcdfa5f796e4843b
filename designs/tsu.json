{
  "top": "tsu",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/sync_cell.sv",
    "rtl/round_robin_arbiter.sv",
    "rtl/node_input.sv",
    "rtl/sort_network.sv",
    "rtl/lane_rotator.sv",
    "rtl/ray_stack.sv",
    "rtl/ray_state.sv",
    "rtl/pop_cull.sv",
    "rtl/spill_engine.sv",
    "rtl/ring_slave.sv",
    "rtl/tsu_tile.sv",
    "rtl/node_retime.sv",
    "rtl/request_skid.sv",
    "rtl/retire_merge.sv",
    "rtl/request_merge.sv",
    "rtl/hit_broadcast.sv",
    "rtl/spill_chain_stage.sv",
    "rtl/spill_link_end.sv",
    "rtl/fill_link_end.sv",
    "rtl/link_relay.sv",
    "rtl/spill_arbiter.sv",
    "rtl/ring_master.sv",
    "rtl/shift_phase.sv",
    "rtl/reset_sync.sv",
    "rtl/tsu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    },
    {
      "port": "test_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_n",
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
    "top": "tsu_tb",
    "files": [
      "tb/tsu_tb_pkg.sv",
      "tb/tsu_model.sv",
      "tb/tsu_node_fetch.sv",
      "tb/tsu_l1_model.sv",
      "tb/tsu_ring_master.sv",
      "tb/tsu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=directed +seed=1",
      "+test=throughput +seed=1",
      "+test=virus +seed=1",
      "+test=spill +seed=2",
      "+test=spill_share +seed=8",
      "+test=backpressure +seed=3",
      "+test=ring +seed=4",
      "+test=reset +seed=5",
      "+test=shift +seed=6",
      "+test=shift_power +seed=7"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/tsu_model.sv",
  "macros": [
    "tsu_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/tsu/config.mk",
    "sdc": [
      "constraints/tsu/func.sdc"
    ]
  },
  "goal": {
    "figure": "node_rate_per_ray",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
