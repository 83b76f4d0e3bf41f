{
  "top": "sambre_snc",
  "files": [
    "rtl/bch_pkg.sv",
    "rtl/ahb_slave.sv",
    "rtl/array_if.sv",
    "rtl/async_fifo.sv",
    "rtl/bad_block_table.sv",
    "rtl/bbt_remap.sv",
    "rtl/bch_encoder.sv",
    "rtl/buffer_port.sv",
    "rtl/clock_gate.sv",
    "rtl/cs_reset_delay.sv",
    "rtl/ecc_chien.sv",
    "rtl/ecc_fix_queue.sv",
    "rtl/ecc_lane.sv",
    "rtl/ecc_solver.sv",
    "rtl/ecc_syndrome.sv",
    "rtl/fill_path.sv",
    "rtl/fix_arbiter.sv",
    "rtl/gf_mul.sv",
    "rtl/gray_count_sync.sv",
    "rtl/host_cmd_decoder.sv",
    "rtl/host_if.sv",
    "rtl/host_read_path.sv",
    "rtl/page_ctrl.sv",
    "rtl/program_path.sv",
    "rtl/reset_sync.sv",
    "rtl/sambre_snc.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_512x32.sv",
    "rtl/status_bridge.sv",
    "rtl/sync_2ff.sv",
    "rtl/sync_3ff.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "hclk",
      "period_ns": 20,
      "target_ns": 20
    },
    {
      "port": "host_sck",
      "period_ns": 20,
      "target_ns": 20
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hrst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "host_cs_n",
      "active": "high",
      "sync": false
    }
  ],
  "bench": {
    "top": "sambre_snc_tb",
    "files": [
      "tb/sambre_snc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=program",
      "+test=page_read",
      "+test=erased",
      "+test=dummy",
      "+test=ahb_remap",
      "+test=reset_core",
      "+test=reset_fabric",
      "+test=reset_host",
      "+test=reset_all +seed=3",
      "+test=crossings +seed=5",
      "+test=review"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/bch.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/sambre_snc.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_lane_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}