{
  "top": "stromac",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_512x32.sv",
    "rtl/cmd_intake.sv",
    "rtl/hazard_table.sv",
    "rtl/dispatch.sv",
    "rtl/cpl_arbiter.sv",
    "rtl/host_port.sv",
    "rtl/drd_port.sv",
    "rtl/dwr_port.sv",
    "rtl/rmw_slice.sv",
    "rtl/buffer_manager.sv",
    "rtl/ring_slave.sv",
    "rtl/ring_bridge.sv",
    "rtl/csr.sv",
    "rtl/stromac.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 10, "target_ns": 10},
    {"port": "ring_clk", "period_ns": 40, "target_ns": 40}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "stromac_tb",
    "files": [
      "tb/stromac_tb_pkg.sv",
      "tb/stromac_cmd_driver.sv",
      "tb/stromac_cpl_monitor.sv",
      "tb/stromac_host_dma.sv",
      "tb/stromac_drive_model.sv",
      "tb/stromac_ring_driver.sv",
      "tb/stromac_tb.sv"
    ],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=hazards +seed=2",
      "+test=ordering +seed=3",
      "+test=full +seed=4",
      "+test=errors +seed=5",
      "+test=ring +seed=6",
      "+test=resets +seed=7",
      "+test=commands +seed=8",
      "+test=random +seed=11",
      "+test=random +seed=12",
      "+test=vectors",
      "+test=murphi"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/stromac_model.py",
  "macros": ["sky130_sram_2kbyte_1rw1r_32x512_8"],
  "platform": "sky130hd",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_update_interval_cycles", "claimed": 512},
  "lineage": {"kind": "own", "documents": []}
}
