{
  "top": "crd_channel",
  "files": [
    "rtl/crd_pkg.sv",
    "rtl/crd_accumulator.sv",
    "rtl/crd_channel.sv",
    "rtl/crd_channel_regs.sv",
    "rtl/crd_chunk_table.sv",
    "rtl/crd_clock_gate.sv",
    "rtl/crd_egress.sv",
    "rtl/crd_fp32_add.sv",
    "rtl/crd_header_skid.sv",
    "rtl/crd_hold_queue.sv",
    "rtl/crd_ring_node.sv",
    "rtl/crd_secded_dec.sv",
    "rtl/crd_secded_enc.sv",
    "rtl/crd_skid.sv",
    "rtl/crd_sram_acc.sv",
    "rtl/crd_sync.sv",
    "rtl/crd_xbar_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.952,
      "target_ns": 0.952
    },
    {
      "port": "clk_ring",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "crd_channel_tb",
    "files": [
      "rtl/crd_east_stations.sv",
      "rtl/crd_merge_point.sv",
      "rtl/crd_port_buffer.sv",
      "rtl/crd_request_gen.sv",
      "rtl/crd_reset_ctrl.sv",
      "rtl/crd_reset_sync.sv",
      "rtl/crd_rg_align.sv",
      "rtl/crd_rg_dispatch.sv",
      "rtl/crd_rg_host_queue.sv",
      "rtl/crd_rg_inflight.sv",
      "rtl/crd_rg_slots.sv",
      "rtl/crd_rg_translate.sv",
      "rtl/crd_sram_queue.sv",
      "rtl/crd_sram_window.sv",
      "rtl/crd_top_regs.sv",
      "rtl/crd_west_station.sv",
      "rtl/jamun_crd.sv",
      "models/fakeram_256x64.sv",
      "models/fakeram7_128x64.sv",
      "tb/crd_tb_pkg.sv",
      "tb/crd_tb_host.sv",
      "tb/crd_tb_east.sv",
      "tb/crd_tb_ring.sv",
      "tb/crd_tb.sv",
      "tb/crd_tb_channel.sv",
      "tb/crd_channel_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=reorder_split",
      "+test=distance",
      "+test=errors",
      "+test=faults",
      "+test=backpressure",
      "+test=backpressure +seed=2 +reorder",
      "+test=ring",
      "+test=resets",
      "+test=resets +seed=2",
      "+test=reset_sweep"
    ],
    "timescale": "1ns/1ps",
    "instance": "top_bench.dut.u_channel0"
  },
  "spec": "doc/plan.rst",
  "model": "model/crd_model.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/crd_channel.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_host_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
