{
  "top": "ids_top",
  "files": [
    "rtl/common/ids_sync.sv",
    "rtl/common/ids_reset_sync.sv",
    "rtl/common/ids_clock_gate.sv",
    "rtl/common/ids_clock_mux.sv",
    "rtl/common/ids_sram_128x64.sv",
    "rtl/common/ids_sram_256x64.sv",
    "rtl/common/ids_sram_64x28.sv",
    "rtl/common/ids_rf2_64x64.sv",
    "rtl/common/ids_rf2_128x64.sv",
    "rtl/lane/ids_lane_control.sv",
    "rtl/lane/ids_lane_dot_product.sv",
    "rtl/lane/ids_lane_field_fetch.sv",
    "rtl/lane/ids_lane_hfilter.sv",
    "rtl/lane/ids_lane_input_fifo.sv",
    "rtl/lane/ids_lane_input_formatter.sv",
    "rtl/lane/ids_lane_interpolator.sv",
    "rtl/lane/ids_lane_matcher.sv",
    "rtl/lane/ids_lane_matcher_reader.sv",
    "rtl/lane/ids_lane_matcher_unit.sv",
    "rtl/lane/ids_lane_median.sv",
    "rtl/lane/ids_lane_memctl.sv",
    "rtl/lane/ids_lane_rebuild.sv",
    "rtl/lane/ids_lane_regs.sv",
    "rtl/lane/ids_lane_search.sv",
    "rtl/lane/ids_lane_search_loader.sv",
    "rtl/lane/ids_lane_tile_writer.sv",
    "rtl/lane/ids_lane_vector_store.sv",
    "rtl/lane/ids_lane_vfilter.sv",
    "rtl/lane/ids_lane_window.sv",
    "rtl/lane/ids_lane_writer.sv",
    "rtl/lane/ids_lane.sv",
    "rtl/top/ids_top_apb.sv",
    "rtl/top/ids_top_arbiter.sv",
    "rtl/top/ids_top_axi.sv",
    "rtl/top/ids_top_completion.sv",
    "rtl/top/ids_top_csr.sv",
    "rtl/top/ids_top_event_crossing.sv",
    "rtl/top/ids_top_pointer_receive.sv",
    "rtl/top/ids_top_request_fifo.sv",
    "rtl/top/ids_top_return_buffer.sv",
    "rtl/top/ids_top_return_bus.sv",
    "rtl/top/ids_top_round_robin.sv",
    "rtl/top/ids_top_write_buffer.sv",
    "rtl/top/ids_top_write_bus.sv",
    "rtl/top/ids_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.6734,
      "target_ns": 0.6734
    },
    {
      "port": "clk_fab",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "vin0_clk",
      "period_ns": 13.468,
      "target_ns": 13.468
    },
    {
      "port": "vin1_clk",
      "period_ns": 13.468,
      "target_ns": 13.468
    },
    {
      "port": "vin2_clk",
      "period_ns": 13.468,
      "target_ns": 13.468
    },
    {
      "port": "vin3_clk",
      "period_ns": 13.468,
      "target_ns": 13.468
    },
    {
      "port": "vin4_clk",
      "period_ns": 13.468,
      "target_ns": 13.468
    },
    {
      "port": "vin5_clk",
      "period_ns": 13.468,
      "target_ns": 13.468
    },
    {
      "port": "vin6_clk",
      "period_ns": 13.468,
      "target_ns": 13.468
    },
    {
      "port": "vin7_clk",
      "period_ns": 13.468,
      "target_ns": 13.468
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fab_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_apb_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_vin0_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_vin1_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_vin2_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_vin3_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_vin4_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_vin5_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_vin6_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_vin7_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ids_top_tb",
    "files": [
      "tb/ids_tb_sdi_source.sv",
      "tb/ids_tb_case.sv",
      "tb/ids_tb_axi_memory.sv",
      "tb/ids_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +case=top +traffic=ff +fields=5 +w_ready_pct=30 +axi_write_latency=400 +error_lane=3 +read_error_lane=6 +exokay_lane=1",
      "+test=reset_core +case=top_edge +traffic=ff +fields=4 +vin_ns=2.6936 +vin_common +pclk_ns=2.5 +seed=11",
      "+test=reset_fab +case=top_wide +traffic=ff +fields=4 +vin_ns=3.3672 +seed=12",
      "+test=registers +case=top_poor +traffic=ff +fields=4 +vin_ns=2.6936 +vin_common +pclk_ns=2.5 +seed=14 +verilator+rand+reset+2 +verilator+seed+14",
      "+test=poll +case=top_poor +traffic=ff +fields=5 +vin_ns=2.6936 +vin_common +pclk_ns=2.5 +seed=15"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ids_model.py",
  "macros": [
    {
      "name": "ids_lane",
      "model": null
    },
    {
      "name": "fakeregfile_128x64",
      "model": "sim/macros/fakeregfile_128x64.v"
    },
    {
      "name": "fakeram7_128x64",
      "model": "sim/macros/fakeram7_128x64.v"
    },
    {
      "name": "fakeram_256x64",
      "model": "sim/macros/fakeram_256x64.v"
    },
    {
      "name": "fakeram7_64x28",
      "model": "sim/macros/fakeram7_64x28.v"
    },
    {
      "name": "fakeregfile_64x64",
      "model": "sim/macros/fakeregfile_64x64.v"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": []
  },
  "goal": {
    "figure": "search_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
