{
  "top": "rmc_slice",
  "files": [
    "rtl/rmc_pkg.sv",
    "rtl/rmc_icg.sv",
    "rtl/rmc_clock_mux.sv",
    "rtl/rmc_sync.sv",
    "rtl/rmc_reset_sync.sv",
    "rtl/rmc_clock_root.sv",
    "rtl/rmc_async_fifo.sv",
    "rtl/rmc_evict_buffer.sv",
    "rtl/rmc_host_link.sv",
    "rtl/rmc_revision.sv",
    "rtl/rmc_cfg_regs.sv",
    "rtl/rmc_sram_tag.sv",
    "rtl/rmc_sram_data.sv",
    "rtl/rmc_req_in.sv",
    "rtl/rmc_rsp_out.sv",
    "rtl/rmc_atomic.sv",
    "rtl/rmc_data_path.sv",
    "rtl/rmc_miss_file.sv",
    "rtl/rmc_lookup.sv",
    "rtl/rmc_pipe_arb.sv",
    "rtl/rmc_spare_group.sv",
    "rtl/rmc_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_host",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_scan",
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
      "port": "rst_host_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rmc_slice_tb",
    "files": [
      "tb/rmc_slice_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+period_ns=0.998 +test=workload",
      "+period_ns=0.998 +test=random +seed=1",
      "+period_ns=1.002 +test=random +seed=2",
      "+period_ns=1.002 +test=random +seed=3",
      "+period_ns=0.998 +test=directed",
      "+period_ns=0.998 +test=errors",
      "+period_ns=1.002 +test=errors",
      "+period_ns=1.002 +test=limits",
      "+period_ns=0.998 +test=resets +seed=1",
      "+period_ns=1.002 +test=resets +seed=2",
      "+period_ns=0.998 +test=cfg",
      "+period_ns=1.002 +test=link"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rmc_ref_pkg.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
