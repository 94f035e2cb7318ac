{
  "top": "lea_lane",
  "files": [
    "rtl/lea_pkg.sv",
    "rtl/rs_pkg.sv",
    "rtl/capture.sv",
    "rtl/dec_8b10b.sv",
    "rtl/descramble.sv",
    "rtl/dword_class.sv",
    "rtl/elastic_buf.sv",
    "rtl/err_log.sv",
    "rtl/err_tag.sv",
    "rtl/lane_align.sv",
    "rtl/lane_counter.sv",
    "rtl/lane_in.sv",
    "rtl/lane_regs.sv",
    "rtl/lane_trig.sv",
    "rtl/lea_clk_gate.sv",
    "rtl/lea_lane.sv",
    "rtl/lea_sram_256x128.sv",
    "rtl/lea_sram_256x32.sv",
    "rtl/lea_sram_256x64.sv",
    "rtl/rs_chien.sv",
    "rtl/rs_dec.sv",
    "rtl/rs_forney.sv",
    "rtl/rs_key_equation.sv",
    "rtl/rs_syndrome.sv",
    "rtl/strip.sv"
  ],
  "inc": [],
  "spec": "doc/spec.rst",
  "model": "model/lane.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.8888,
      "target_ns": 0.8888
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "lea_tb",
    "files": [
      "rtl/cap_read.sv",
      "rtl/cap_stage.sv",
      "rtl/err_merge.sv",
      "rtl/err_node.sv",
      "rtl/event_counter.sv",
      "rtl/item_queue.sv",
      "rtl/lea_sync.sv",
      "rtl/lea_top.sv",
      "rtl/reg_port.sv",
      "rtl/rst_sync.sv",
      "rtl/ts_gen.sv",
      "rtl/xtrig.sv",
      "tb/lea_tb_pkg.sv",
      "tb/lea_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=xtrig +seed=1",
      "+test=prims +seed=1",
      "+test=errors +seed=1",
      "+test=burst +seed=1",
      "+test=merge +seed=1",
      "+test=boundary +seed=1",
      "+test=protect +seed=1",
      "+test=resets +seed=1",
      "+test=resets +seed=2",
      "+test=transfer +seed=1",
      "+test=registers +seed=1"
    ],
    "instance": "dut.u_lane0"
  },
  "flow": {
    "config": "flow/lea_lane/config.mk",
    "sdc": [
      "constraints/lea_lane.func.sdc"
    ]
  }
}