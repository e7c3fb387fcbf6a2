{
  "top": "fiddlehead_bmp",
  "files": [
    "rtl/fiddlehead_bmp.v",
    "rtl/reg_port.v",
    "rtl/reg_file.v",
    "rtl/fill_watermark.v",
    "rtl/deskew_control.v",
    "rtl/source_member.v",
    "rtl/mrx_input.v",
    "rtl/src_fifo.v",
    "rtl/src_rate_loop.v",
    "rtl/odu_mapper.v",
    "rtl/nco48.v",
    "rtl/sink_member.v",
    "rtl/sink_front.v",
    "rtl/odu_framer.v",
    "rtl/bip_check.v",
    "rtl/payload_extract.v",
    "rtl/block_lock.v",
    "rtl/am_detect.v",
    "rtl/skew_buffer.v",
    "rtl/sink_rate_loop.v",
    "rtl/sram_sp_256x256.v",
    "rtl/sram_2p_64x64.v",
    "rtl/clock_gate.v",
    "rtl/sync_bit.v",
    "rtl/reset_sync.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.941176,
      "target_ns": 0.941176
    },
    {
      "port": "mrx_clk0",
      "period_ns": 1.241088,
      "target_ns": 1.241088
    },
    {
      "port": "mrx_clk1",
      "period_ns": 1.241088,
      "target_ns": 1.241088
    },
    {
      "port": "mrx_clk2",
      "period_ns": 1.241088,
      "target_ns": 1.241088
    },
    {
      "port": "mrx_clk3",
      "period_ns": 1.241088,
      "target_ns": 1.241088
    },
    {
      "port": "reg_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "mrx_rst_n0",
      "active": "low",
      "sync": false
    },
    {
      "port": "mrx_rst_n1",
      "active": "low",
      "sync": false
    },
    {
      "port": "mrx_rst_n2",
      "active": "low",
      "sync": false
    },
    {
      "port": "mrx_rst_n3",
      "active": "low",
      "sync": false
    },
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fiddlehead_bmp_tb",
    "files": [
      "tb/fiddlehead_bmp_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=ppm_plus +seed=2",
      "+test=ppm_minus +seed=3",
      "+test=split_ppm +seed=4",
      "+test=reset_each +seed=5",
      "+test=reset_all +seed=6 +verilator+rand+reset+2 +verilator+seed+6",
      "+test=member_reset +seed=7",
      "+test=line_faults +seed=8",
      "+test=join +seed=9",
      "+test=registers +seed=10",
      "+test=lockstep +seed=11",
      "+test=delay_step_after_release +seed=14"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/fiddlehead_model.py",
  "macros": [
    "fakeram7_256x256",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/fiddlehead_bmp.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_odu_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
