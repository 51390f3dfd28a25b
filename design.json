{
  "top": "courser_chip",
  "files": [
    "rtl/courser_pkg.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_sp_512x32.sv",
    "rtl/sram_2p_512x32.sv",
    "rtl/sram_sp_256x64.sv",
    "rtl/mbist_collar.sv",
    "rtl/mbist_ctrl.sv",
    "rtl/jtag_tap.sv",
    "rtl/smp_link.sv",
    "rtl/cfg_decoder.sv",
    "rtl/chirp_gen.sv",
    "rtl/dechirp.sv",
    "rtl/table_mem.sv",
    "rtl/delay_line.sv",
    "rtl/hop_sched.sv",
    "rtl/bin_lane.sv",
    "rtl/bin_store.sv",
    "rtl/peak_detect.sv",
    "rtl/peak_refine.sv",
    "rtl/report_framer.sv",
    "rtl/courser_core.sv",
    "rtl/courser_chip.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 8.474, "target_ns": 8.474},
    {"port": "smp_clk", "period_ns": 25.0, "target_ns": 25.0},
    {"port": "tck", "period_ns": 100.0, "target_ns": 100.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "smp_rst_n", "active": "low", "sync": false},
    {"port": "trst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "courser_tb",
    "files": ["tb/courser_tb_pkg.sv", "tb/sample_host.sv", "tb/report_monitor.sv", "tb/jtag_host.sv",
              "tb/courser_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload", "+test=bist", "+test=bist_fault +bist_fault=5",
                 "+test=bist_fault +bist_fault_mask=7C0 +bist_port_a_fault_mask=15 +bist_port_b_fault_mask=2A +bist_probe_side=1",
                 "+test=config", "+test=resets +seed=1", "+test=resets +seed=2", "+test=lost_hops", "+test=restart_run", "+test=tones",
                 "+test=jtag"]
  },
  "spec": "doc/interface.rst",
  "model": "model/courser.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/courser_chip.sdc"]},
  "goal": {"figure": "bench_sample_rate_ksps", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
