{
  "top": "stromac",
  "files": [
    "build/q/rtl/clock_gate.sv",
    "build/q/rtl/sync_2ff.sv",
    "build/q/rtl/reset_sync.sv",
    "build/q/rtl/sram_512x32.sv",
    "build/q/rtl/cmd_intake.sv",
    "build/q/rtl/hazard_table.sv",
    "build/q/rtl/dispatch.sv",
    "build/q/rtl/cpl_arbiter.sv",
    "build/q/rtl/host_port.sv",
    "build/q/rtl/drd_port.sv",
    "build/q/rtl/dwr_port.sv",
    "build/q/rtl/rmw_slice.sv",
    "build/q/rtl/buffer_manager.sv",
    "build/q/rtl/ring_slave.sv",
    "build/q/rtl/ring_bridge.sv",
    "build/q/rtl/csr.sv",
    "build/q/rtl/stromac.sv"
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
      "build/q/tb/stromac_tb_pkg.sv",
      "build/q/tb/stromac_cmd_driver.sv",
      "build/q/tb/stromac_cpl_monitor.sv",
      "build/q/tb/stromac_host_dma.sv",
      "build/q/tb/stromac_drive_model.sv",
      "build/q/tb/stromac_ring_driver.sv",
      "build/q/tb/stromac_tb.sv"
    ],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=hazards +seed=2",
      "+test=ordering +seed=3",
      "+test=full +seed=4",
      "+test=errors+raid6_errors+raid6_stray_q +seed=5",
      "+test=ring +seed=6",
      "+test=resets +seed=7",
      "+test=commands +seed=8",
      "+test=random +seed=11",
      "+test=random +seed=12",
      "+test=vectors+murphi",
      "+test=raid6+raid6_release+raid6_neighbours+raid6_q_slot +seed=13"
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
