{
  "top": "mansoura_ae",
  "files": [
    "rtl/mae_action_mem.v",
    "rtl/mae_alu_slot.v",
    "rtl/mae_bundle_mem.v",
    "rtl/mae_clock_gate.v",
    "rtl/mae_decode.v",
    "rtl/mae_execute.v",
    "rtl/mae_hdr_in.v",
    "rtl/mae_hdr_out.v",
    "rtl/mae_payload.v",
    "rtl/mae_realign.v",
    "rtl/mae_reg_port.v",
    "rtl/mae_reset_sync.v",
    "rtl/mae_sequencer.v",
    "rtl/mae_sram_256x128.v",
    "rtl/mae_sram_256x256.v",
    "rtl/mae_sram_256x64.v",
    "rtl/mae_sync.v",
    "rtl/mae_template_mem.v",
    "rtl/mansoura_ae.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "mgmt_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "mgmt_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mansoura_ae_tb",
    "files": [
      "build/bench/model/mae_model.sv",
      "build/bench/tb/mae_tb_pkg.sv",
      "build/bench/tb/mansoura_ae_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=short +seed=1",
      "+test=stalls +seed=1",
      "+test=conflicts +seed=1",
      "+test=conflicts +seed=2",
      "+test=realign +seed=1",
      "+test=malformed +seed=1",
      "+test=registers +seed=1",
      "+test=core_reset +seed=1",
      "+test=mgmt_reset +seed=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/bench/model/mae_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeram7_256x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/mansoura_ae_func.sdc",
      "constraints/mansoura_ae_shift.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
