{
  "top": "smap",
  "files": [
    "rtl/smap_pkg.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/coef_ram.sv",
    "rtl/dual_clock_ram.sv",
    "rtl/gray_pointer_sync.sv",
    "rtl/bfp_expander.sv",
    "rtl/staging_pair.sv",
    "rtl/ingress_unpack.sv",
    "rtl/layer_buffer.sv",
    "rtl/layer_reader.sv",
    "rtl/precoder_fifo.sv",
    "rtl/precoder_loader.sv",
    "rtl/slot_sequencer.sv",
    "rtl/complex_product.sv",
    "rtl/mac_lane.sv",
    "rtl/beam_tracker.sv",
    "rtl/chain_egress.sv",
    "rtl/revision_tie.sv",
    "rtl/ring_node.sv",
    "rtl/clock_regions.sv",
    "rtl/smap.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.626,
      "target_ns": 0.626
    },
    {
      "port": "fh_clk",
      "period_ns": 2.56,
      "target_ns": 2.56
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
      "port": "fh_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "smap_tb",
    "files": [
      "model/smap_model_pkg.sv",
      "tb/smap_tb_pkg.sv",
      "tb/smap_sender.sv",
      "tb/smap_ingress_monitor.sv",
      "tb/smap_egress_checker.sv",
      "tb/smap_ring_master.sv",
      "tb/smap_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=lead +seed=2",
      "+test=credit_loop +seed=3",
      "+test=config +seed=4",
      "+test=beams +seed=5",
      "+test=bursts +seed=6",
      "+test=immediate +seed=7",
      "+test=core_reset +seed=8 +restart_field=0",
      "+test=fh_reset +seed=9",
      "+test=ring_reset +seed=10",
      "+test=reset_sweep +seed=11",
      "+test=random_start +seed=12 +verilator+rand+reset+2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/smap_model_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/smap_func.sdc"
    ]
  },
  "goal": {
    "figure": "msc_per_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Mapping Array Communication onto FIFO Communication"
    ]
  }
}
