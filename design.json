{
  "top": "puv_top",
  "files": [
    "rtl/puv_pair_pkg.sv",
    "rtl/puv_bist_pkg.sv",
    "rtl/puv_clock_gate.sv",
    "rtl/puv_sync.sv",
    "rtl/puv_reset_sync.sv",
    "rtl/puv_sram.sv",
    "rtl/link_rx.sv",
    "rtl/align_bank.sv",
    "rtl/bist_slice.sv",
    "rtl/hit_buffer.sv",
    "rtl/mask_unit.sv",
    "rtl/coinc_matrix.sv",
    "rtl/puv_quadrant.sv",
    "rtl/xing_seq.sv",
    "rtl/hist_pair.sv",
    "rtl/hist_sum.sv",
    "rtl/peak_find.sv",
    "rtl/veto_out.sv",
    "rtl/reg_if.sv",
    "rtl/mbist_ctrl.sv",
    "rtl/puv_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.3167,
      "target_ns": 8.3167
    },
    {
      "port": "reg_clk",
      "period_ns": 25.0,
      "target_ns": 25.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "puv_tb",
    "files": [
      "tb/puv_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "model/pair_table_w12.txt",
      "tests/cases/events.hex",
      "tests/cases/peaks_w12.hex",
      "tests/cases/schedule_full.hex",
      "tests/cases/schedule_partial.hex",
      "tests/cases/schedule_idle.hex",
      "tests/cases/probes_w12.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=partial",
      "+test=idle",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=link_errors",
      "+test=reg_hazards",
      "+test=mbist",
      "+test=mbist_fault +fault_macro=u_quad0.u_bank_a.u_ram0 +fault_kind=readB_stuck0_bit12 +fault_macro2=u_quad1.u_bank_a.u_ram1 +fault_kind2=stuck1_bit7 +fault_macro3=u_quad2.u_bank_b.u_ram0 +fault_kind3=short_bits4_5 +fault_macro4=u_quad3.u_bank_b.u_ram1 +fault_kind4=readA_stuck1_bit25",
      "+test=mbist_traffic",
      "+test=resync",
      "+test=sparse_quadrants"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/puv_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "puv_quadrant"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/puv_top/config.mk",
    "sdc": [
      "constraints/puv_top/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
