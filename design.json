{
  "top": "ldpc_decoder",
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
    "rtl/processor/ldpc_processor.sv",
    "rtl/top/ldpc_apb.sv",
    "rtl/top/ldpc_cdc.sv",
    "rtl/top/ldpc_cfg_station.sv",
    "rtl/top/ldpc_entry.sv",
    "rtl/top/ldpc_payload.sv",
    "rtl/top/ldpc_unsat.sv",
    "rtl/top/ldpc_exit.sv",
    "rtl/top/ldpc_reset_station.sv",
    "rtl/top/ldpc_decoder.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ldpc_tb",
    "files": [
      "tb/ldpc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=shifts",
      "+test=adversarial",
      "+test=commit",
      "+test=reset,reset_payload",
      "+test=presetn",
      "+test=disable",
      "+test=gaps",
      "+test=noisy",
      "+test=settings",
      "+test=apb",
      "+test=commit_presetn,status_presetn,ready_enable,presetn_busy,presetn_core_reset"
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
    },
    {
      "name": "ldpc_processor",
      "hardened": true
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ldpc_decoder/setup.tcl",
    "sdc": [
      "constraints/ldpc_decoder_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
