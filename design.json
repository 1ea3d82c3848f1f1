{
  "top": "bbrx",
  "files": [
    "rtl/axi_master.sv",
    "rtl/axi_slice.sv",
    "rtl/bbrx.sv",
    "rtl/cfg_link_rx.sv",
    "rtl/cfg_rx_dsp.sv",
    "rtl/cfg_rx_fec.sv",
    "rtl/cfg_tx.sv",
    "rtl/chest.sv",
    "rtl/chest_bin_buffer.sv",
    "rtl/chest_cmul.sv",
    "rtl/chest_interp.sv",
    "rtl/chest_packer.sv",
    "rtl/chest_quant.sv",
    "rtl/chest_reader.sv",
    "rtl/chest_smoother.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/combine.sv",
    "rtl/deint.sv",
    "rtl/fec_front.sv",
    "rtl/fft.sv",
    "rtl/fft_address.sv",
    "rtl/fft_butterfly.sv",
    "rtl/fft_engine.sv",
    "rtl/fft_twiddle.sv",
    "rtl/frame_slots.sv",
    "rtl/framer.sv",
    "rtl/framer_derotator.sv",
    "rtl/framer_nco.sv",
    "rtl/mbist_compare.sv",
    "rtl/mbist_controller.sv",
    "rtl/mbist_lock.sv",
    "rtl/occ.sv",
    "rtl/outstream.sv",
    "rtl/regs.sv",
    "rtl/reset_edge_sync.sv",
    "rtl/reset_sync.sv",
    "rtl/ring_node.sv",
    "rtl/ring_top.sv",
    "rtl/slot_address.sv",
    "rtl/sram_2p_512x32.sv",
    "rtl/sram_sp_256x64.sv",
    "rtl/sram_sp_512x64.sv",
    "rtl/sram_sp_64x64.sv",
    "rtl/status_tx.sv",
    "rtl/sync_2ff.sv",
    "rtl/viterbi.sv",
    "rtl/viterbi_acs.sv",
    "rtl/viterbi_branch_metric.sv",
    "rtl/viterbi_pm_array.sv",
    "rtl/viterbi_reorder.sv",
    "rtl/viterbi_traceback.sv",
    "rtl/xfifo.sv",
    "rtl/gen/chest_weight_rom.sv",
    "rtl/gen/deint_tables.sv",
    "rtl/gen/fft_twiddle_rom.sv",
    "rtl/gen/framer_sine_rom.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_dsp",
      "period_ns": 8.398,
      "target_ns": 8.398
    },
    {
      "port": "clk_fec",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "clk_ring",
      "period_ns": 40.0,
      "target_ns": 40.0
    },
    {
      "port": "scan_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_dsp_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fec_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bbrx_tb",
    "files": [
      "tb/tb_dram.sv",
      "tb/tb_handshake.sv",
      "tb/tb_ring.sv",
      "tb/tb_samples.sv",
      "tb/tb_stream.sv",
      "tb/bbrx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=dsp",
      "+test=reset_dsp",
      "+test=reset_fec +then=reset_fec_short",
      "+test=reset_ring +then=ring_reset_packet",
      "+test=stalls +seed=3",
      "+test=overflow",
      "+test=ring +then=write_outstanding +seed=3",
      "+test=failed_writes",
      "+test=mark_clear",
      "+test=mbist +then=fec_enable_hold",
      "+test=mbist_resets +then=fec_enable_cut"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/bbrx_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_frame_decode_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
