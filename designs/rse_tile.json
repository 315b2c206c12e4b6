{
  "top": "rse_tile",
  "files": [
    "rtl/common/rse_pkg.sv",
    "rtl/common/rse_clock_gate.sv",
    "rtl/tile/rse_delay.sv",
    "rtl/tile/rse_distance.sv",
    "rtl/tile/rse_divide.sv",
    "rtl/tile/rse_erfc.sv",
    "rtl/tile/rse_exp.sv",
    "rtl/tile/rse_force_scale.sv",
    "rtl/tile/rse_force_update.sv",
    "rtl/tile/rse_home_rf.sv",
    "rtl/tile/rse_pair_fifo.sv",
    "rtl/tile/rse_pair_issue.sv",
    "rtl/tile/rse_pair_pipe.sv",
    "rtl/tile/rse_record_queue.sv",
    "rtl/tile/rse_return_fifo.sv",
    "rtl/tile/rse_rsqrt.sv",
    "rtl/tile/rse_scaled_distance.sv",
    "rtl/tile/rse_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.709,
      "target_ns": 0.709
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "rse_tb",
    "files": [
      "rtl/common/rse_reset_sync.sv",
      "rtl/common/rse_sram_256x128.sv",
      "rtl/top/rse_atom_bus.sv",
      "rtl/top/rse_atom_network.sv",
      "rtl/top/rse_axi_regs.sv",
      "rtl/top/rse_bank_queue.sv",
      "rtl/top/rse_cell_planner.sv",
      "rtl/top/rse_cell_scan.sv",
      "rtl/top/rse_core_ctrl.sv",
      "rtl/top/rse_fifo.sv",
      "rtl/top/rse_force_bank.sv",
      "rtl/top/rse_interconnect.sv",
      "rtl/top/rse_load.sv",
      "rtl/top/rse_return_bus.sv",
      "rtl/top/rse_return_network.sv",
      "rtl/top/rse_round_robin.sv",
      "rtl/top/rse_sequencer.sv",
      "rtl/top/rse_tile_walker.sv",
      "rtl/top/rse_unload.sv",
      "rtl/top/rse_skid_buffer.sv",
      "rtl/top/rse_top.sv",
      "tb/rse_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 26,
    "timescale": "1ns/1ps",
    "instance": "dut.g_tile[0].u_tile",
    "plusargs": [
      "+test=arith",
      "+test=stalls +case=random +seed=1",
      "+test=stalls +case=sparse +seed=2",
      "+test=sizes",
      "+test=tail",
      "+test=hotspot",
      "+test=resets +seed=3",
      "+test=crossing",
      "+test=axi +seed=4",
      "+test=collisions",
      "+test=stalls +case=rows",
      "+test=workload"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rse_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/tile/config.mk",
    "sdc": [
      "constraints/rse_tile_func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
