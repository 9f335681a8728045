{
  "top": "demod_chip",
  "files": [
    "rtl/demod_pkg.sv",
    "rtl/bank_crossbar.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/deinterleaver.sv",
    "rtl/demapper.sv",
    "rtl/demod_chip.sv",
    "rtl/demod_core.sv",
    "rtl/demod_ctrl.sv",
    "rtl/equalizer.sv",
    "rtl/freq_interp.sv",
    "rtl/link_fifo.sv",
    "rtl/link_rx.sv",
    "rtl/llr_tx.sv",
    "rtl/mem_bist.sv",
    "rtl/output_fifo.sv",
    "rtl/pilot_estimator.sv",
    "rtl/reg_file.sv",
    "rtl/reset_sync.sv",
    "rtl/revision_straps.sv",
    "rtl/scan_mux.sv",
    "rtl/spi_slave.sv",
    "rtl/sram_1024x64.sv",
    "rtl/sram_2048x64.sv",
    "rtl/sram_512x64.sv",
    "rtl/sram_test_port.sv",
    "rtl/subcarrier_sorter.sv",
    "rtl/symbol_buffer.sv",
    "rtl/sync_2ff.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 11.76, "target_ns": 11.76},
    {"port": "link_clk", "period_ns": 10.0, "target_ns": 10.0},
    {"port": "spi_sclk", "period_ns": 100.0, "target_ns": 100.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [],
  "bench": {
    "top": "demod_tb",
    "files": ["tb/demod_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=modes", "+test=sequence", "+test=resets", "+test=datapath_reset",
                 "+test=spi +revision=03", "+test=test_mode", "+test=bist",
                 "+test=bist_stuck +stuck_memory=u_symbol_buf1 +stuck_bit=17 +stuck_value=1",
                 "+test=bist_reset +stuck_memory=u_pilot_hist0 +stuck_bit=40 +stuck_value=1",
                 "+test=bist_stuck +stuck_memory=u_dint_bank3 +stuck_bit=50 +stuck_value=0"]
  },
  "spec": "doc/specification.rst",
  "model": "model/demod_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "RM_IHPSG13_1P_2048x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {"config": null, "sdc": ["constraints/demod_func.sdc"]},
  "goal": {"figure": "bench_pairs_per_ms", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
