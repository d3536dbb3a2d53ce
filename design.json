{
  "top": "photon_compressor",
  "files": [
    "rtl/sync_bit.sv",
    "rtl/reset_sync.sv",
    "rtl/cdc_handshake.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_512x32.sv",
    "rtl/photon_round.sv",
    "rtl/pixel_ingest.sv",
    "rtl/stripe_buffer.sv",
    "rtl/context_window.sv",
    "rtl/mq_state_table.sv",
    "rtl/mq_coder.sv",
    "rtl/coder_lane.sv",
    "rtl/segment_buffer.sv",
    "rtl/stripe_packer.sv",
    "rtl/control_regs.sv",
    "rtl/photon_compressor.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 13.333, "target_ns": 13.333},
    {"port": "ctl_clk", "period_ns": 40, "target_ns": 40}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "ctl_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "photon_compressor_tb",
    "files": ["tb/photon_compressor_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "timescale": "1ns/1ps",
    "seconds": 12,
    "plusargs": [
      "+test=workload",
      "+test=gaps +seed=3",
      "+test=registers +seed=5",
      "+test=resets +seed=7",
      "+test=malformed +seed=11 +pix_gap=20 +out_gap=20",
      "+test=noisy +seed=13 +out_gap=10 +test_mode=1",
      "+test=empty +seed=17 +pix_gap=10 +out_gap=30",
      "+test=frame",
      "+test=r1",
      "+test=r2",
      "+test=r4",
      "+test=r8 +seed=23"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/photon_model.py",
  "macros": ["sky130_sram_1kbyte_1rw1r_32x256_8", "sky130_sram_2kbyte_1rw1r_32x512_8"],
  "platform": "sky130hd",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "sustained_throughput_ratio", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
