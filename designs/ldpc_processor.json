{
  "top": "ldpc_processor",
  "files": [
    "rtl/common/ldpc_config_pkg.sv",
    "rtl/common/ldpc_bank.sv",
    "rtl/common/ldpc_clock_gate.sv",
    "rtl/common/ldpc_reset_sync.sv",
    "rtl/common/ldpc_sync.sv",
    "rtl/processor/ldpc_check_lane.sv",
    "rtl/processor/ldpc_check_unit.sv",
    "rtl/processor/ldpc_input_staging.sv",
    "rtl/processor/ldpc_lane_shift.sv",
    "rtl/processor/ldpc_output_staging.sv",
    "rtl/processor/ldpc_proc_config.sv",
    "rtl/processor/ldpc_proc_control.sv",
    "rtl/processor/ldpc_realign_fwd.sv",
    "rtl/processor/ldpc_realign_inv.sv",
    "rtl/processor/ldpc_variable_lane.sv",
    "rtl/processor/ldpc_variable_unit.sv",
    "rtl/processor/ldpc_processor.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": null,
  "bench": {
    "top": "ldpc_tb",
    "files": [
      "rtl/top/ldpc_apb.sv",
      "rtl/top/ldpc_cdc.sv",
      "rtl/top/ldpc_cfg_station.sv",
      "rtl/top/ldpc_entry.sv",
      "rtl/top/ldpc_payload.sv",
      "rtl/top/ldpc_unsat.sv",
      "rtl/top/ldpc_exit.sv",
      "rtl/top/ldpc_reset_station.sv",
      "rtl/top/ldpc_decoder.sv",
      "tb/ldpc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "instance": "dut.u_proc0",
    "plusargs": [
      "+test=workload",
      "+test=shifts",
      "+test=adversarial",
      "+test=commit",
      "+test=reset",
      "+test=presetn",
      "+test=disable",
      "+test=gaps",
      "+test=noisy",
      "+test=settings",
      "+test=apb"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/ldpc_model.py",
  "macros": [
    {
      "name": "fakeregfile_128x64",
      "model": [
        "models/fakeregfile_128x64.v"
      ]
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ldpc_processor/setup.tcl",
    "sdc": [
      "constraints/ldpc_processor.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
