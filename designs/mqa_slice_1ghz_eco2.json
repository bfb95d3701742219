{
  "top": "mqa_slice",
  "files": [
    "build/eco2/src/rtl/mqa_clock_gate.sv",
    "build/eco2/src/rtl/mqa_sync.sv",
    "build/eco2/src/rtl/mqa_bank_ram.sv",
    "build/eco2/src/rtl/mqa_queue_ram.sv",
    "build/eco2/src/rtl/mqa_entry_stage.sv",
    "build/eco2/src/rtl/mqa_cross_check.sv",
    "build/eco2/src/rtl/mqa_throttle.sv",
    "build/eco2/src/rtl/mqa_pending_bank.sv",
    "build/eco2/src/rtl/mqa_write_buffer.sv",
    "build/eco2/src/rtl/mqa_slot_store.sv",
    "build/eco2/src/rtl/mqa_class_queue.sv",
    "build/eco2/src/rtl/mqa_dispatcher.sv",
    "build/eco2/src/rtl/mqa_notice_unit.sv",
    "build/eco2/src/rtl/mqa_slice_config.sv",
    "build/eco2/src/rtl/mqa_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "cordoba_mqa_tb",
    "files": [
      "build/eco2/src/rtl/mqa_ring_ram.sv",
      "build/eco2/src/rtl/mqa_reset_unit.sv",
      "build/eco2/src/rtl/mqa_west_port.sv",
      "build/eco2/src/rtl/mqa_merger.sv",
      "build/eco2/src/rtl/mqa_egress.sv",
      "build/eco2/src/rtl/mqa_replay.sv",
      "build/eco2/src/rtl/mqa_overload.sv",
      "build/eco2/src/rtl/mqa_ahb_slave.sv",
      "build/eco2/src/rtl/mqa_register_block.sv",
      "build/eco2/src/rtl/cordoba_mqa.sv",
      "build/eco2/src/tb/mqa_reference_model.sv",
      "build/eco2/src/tb/cordoba_mqa_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=single_port",
      "+test=throttle",
      "+test=coalesce",
      "+test=queue",
      "+test=shed",
      "+test=replay",
      "+test=registers",
      "+test=reset_core",
      "+test=reset_fabric",
      "+test=reset_both +seed=3 +verilator+rand+reset+2 +verilator+seed+3"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco2/src/tb/mqa_reference_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/mqa_slice/config_1ghz.mk",
    "sdc": [
      "constraints/mqa_slice_1ghz.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
