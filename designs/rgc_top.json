{
  "top": "rgc_top",
  "files": ["rtl/rgc_pkg.sv", "rtl/rgc_top_pkg.sv", "rtl/rgc_clock_gate.sv", "rtl/rgc_sync.sv", "rtl/rgc_reset_sync.sv",
            "rtl/rgc_sram_2p.sv", "rtl/rgc_interp.sv", "rtl/rgc_cmul.sv", "rtl/rgc_lane_sum.sv", "rtl/rgc_lane_table.sv",
            "rtl/rgc_mbist.sv", "rtl/rgc_lane.sv", "rtl/rgc_magnitude.sv", "rtl/rgc_align.sv", "rtl/rgc_reg_port.sv",
            "rtl/rgc_overrange.sv", "rtl/rgc_reg_file.sv", "rtl/rgc_lfsr.sv", "rtl/rgc_lms_context.sv", "rtl/rgc_lms_delta.sv", "rtl/rgc_master_table.sv",
            "rtl/rgc_master.sv", "rtl/rgc_bist_seq.sv", "rtl/rgc_tables.sv", "rtl/rgc_top.sv"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 7.324, "target_ns": 7.324},
             {"port": "reg_clk", "period_ns": 20.0, "target_ns": 20.0}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "reg_rst_n", "active": "low", "sync": false}],
  "bench": {"top": "rgc_tb",
            "files": ["model/rgc_model.sv", "tb/rgc_tb.sv"],
            "inc": [], "data": [], "seconds": 40, "timescale": "1ns/1ps",
            "plusargs": ["+test=workload", "+test=lms", "+test=align", "+test=forward", "+test=core_reset",
                         "+test=reg_reset", "+test=bist", "+test=tables", "+test=random +seed=1",
                         "+test=random +seed=2", "+test=bist_faults", "+test=core_reset +seed=2"]},
  "spec": "doc/spec.rst",
  "model": "model/rgc_model.sv",
  "macros": ["RM_IHPSG13_2P_256x32_c2_bm_bist", "rgc_lane"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/rgc_top/config.mk",
           "sdc": ["constraints/rgc_top.sdc", "constraints/rgc_top_func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
