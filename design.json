{
  "top": "evp",
  "files": ["rtl/evp_pkg.sv", "rtl/evp_reset_sync.sv", "rtl/evp_clock_gate.sv",
            "rtl/evp_sram_256x48.sv", "rtl/evp_sram_256x64.sv", "rtl/evp_sram_2p_256x32.sv",
            "rtl/evp_slice.sv", "rtl/evp_peak_search.sv", "rtl/evp_dispatch.sv",
            "rtl/evp_gather.sv", "rtl/evp_engine.sv", "rtl/evp_arbiter.sv",
            "rtl/evp_correction.sv", "rtl/evp_event_fifo.sv", "rtl/evp_axis_out.sv",
            "rtl/evp_regs.sv", "rtl/evp_mbist.sv", "rtl/evp.sv"],
  "inc": [],
  "clocks": [{"port": "core_clk", "period_ns": 6.25, "target_ns": 6.25},
             {"port": "fabric_clk", "period_ns": 12.5, "target_ns": 12.5}],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "fabric_rst_n", "active": "low", "sync": false}],
  "bench": {"top": "evp_tb", "files": ["tb/evp_tb.sv"], "inc": [], "seconds": 40,
            "data": ["tests/cases/bench/workload.hex",
                     "tests/cases/bench/idle.hex",
                     "tests/cases/bench/partial.hex",
                     "tests/cases/bench/edges.hex",
                     "tests/cases/bench/correction.hex",
                     "tests/cases/bench/pileup.hex",
                     "tests/cases/bench/lost.hex",
                     "tests/cases/bench/deadtime.hex",
                     "tests/cases/bench/fifo.hex",
                     "tests/cases/bench/tables.hex",
                     "tests/cases/bench/baseline.hex",
                     "tests/cases/bench/reach.hex",
                     "tests/cases/bench/freeze.hex",
                     "tests/cases/bench/flush.hex",
                     "tests/cases/bench/resets.hex"],
            "plusargs": ["+test=workload",
                         "+test=idle",
                         "+test=partial",
                         "+test=edges",
                         "+test=correction",
                         "+test=pileup",
                         "+test=lost",
                         "+test=deadtime",
                         "+test=fifo",
                         "+test=tables",
                         "+test=baseline",
                         "+test=resets"]},
  "spec": "doc/specification.rst",
  "model": "model/evp_model.py",
  "macros": ["RM_IHPSG13_1P_256x48_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist",
             "RM_IHPSG13_2P_256x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/evp_func.sdc"]},
  "goal": {"figure": "bench_events_per_mcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
