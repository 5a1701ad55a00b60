{
  "top": "ids_lane",
  "files": [
    "rtl/common/ids_sync.sv",
    "rtl/common/ids_reset_sync.sv",
    "rtl/common/ids_clock_gate.sv",
    "rtl/common/ids_clock_mux.sv",
    "rtl/common/ids_sram_128x64.sv",
    "rtl/common/ids_sram_256x64.sv",
    "rtl/common/ids_sram_64x28.sv",
    "rtl/common/ids_rf2_64x64.sv",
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
    "rtl/lane/ids_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.6734,
      "target_ns": 0.6734
    },
    {
      "port": "vin_clk",
      "period_ns": 13.468,
      "target_ns": 13.468
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_vin_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ids_lane_tb",
    "files": [
      "tb/ids_tb_sdi_source.sv",
      "tb/ids_tb_case.sv",
      "tb/ids_tb_lane_memory.sv",
      "tb/ids_lane_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +case=smooth",
      "+test=case +case=extreme +read_latency=100",
      "+test=case +case=threshold +seed=4",
      "+test=case +case=filter +seed=5",
      "+test=case +case=texture +seed=2 +slow_memory",
      "+test=case +case=stripes",
      "+test=reset_vin +case=tie +seed=6",
      "+test=reset_core +case=tie +seed=7 +full_fifo_points=3",
      "+test=flush +case=tie +seed=8",
      "+test=commit +case=tie +seed=9",
      "+test=csr +case=tie +seed=10",
      "+test=reset_min +case=tie +vin_ns=2.6936 +seed=3 +verilator+rand+reset+2 +verilator+seed+3"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ids_model.py",
  "macros": [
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
