{
  "top": "rgc_lane",
  "files": ["rtl/rgc_pkg.sv", "rtl/rgc_clock_gate.sv", "rtl/rgc_sram_2p.sv", "rtl/rgc_lane_table.sv",
            "rtl/rgc_interp.sv", "rtl/rgc_cmul.sv", "rtl/rgc_lane_sum.sv", "rtl/rgc_mbist.sv", "rtl/rgc_lane.sv"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 7.324, "target_ns": 7.324}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {"top": "rgc_tb",
            "files": ["rtl/rgc_top_pkg.sv", "rtl/rgc_sync.sv", "rtl/rgc_reset_sync.sv", "rtl/rgc_magnitude.sv",
                      "rtl/rgc_align.sv", "rtl/rgc_reg_port.sv", "rtl/rgc_overrange.sv", "rtl/rgc_reg_file.sv", "rtl/rgc_lfsr.sv", "rtl/rgc_lms_context.sv",
                      "rtl/rgc_lms_delta.sv", "rtl/rgc_master_table.sv", "rtl/rgc_master.sv", "rtl/rgc_bist_seq.sv",
                      "rtl/rgc_tables.sv", "rtl/rgc_top.sv", "model/rgc_model.sv", "tb/rgc_tb.sv"],
            "inc": [], "data": [], "seconds": 40,
            "instance": "dut.u_lane0",
            "plusargs": ["+test=workload", "+test=lms", "+test=align", "+test=forward", "+test=bist",
                         "+test=bist_faults", "+test=tables"]},
  "spec": "doc/spec.rst",
  "model": "model/rgc_model.sv",
  "macros": ["RM_IHPSG13_2P_256x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/rgc_lane/config.mk",
           "sdc": ["constraints/rgc_lane.sdc", "constraints/rgc_lane_func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
