{
  "top": "mqa_slice",
  "files": [
    "rtl/mqa_clock_gate.sv",
    "rtl/mqa_sync.sv",
    "rtl/mqa_bank_ram.sv",
    "rtl/mqa_queue_ram.sv",
    "rtl/mqa_entry_stage.sv",
    "rtl/mqa_throttle.sv",
    "rtl/mqa_pending_bank.sv",
    "rtl/mqa_write_buffer.sv",
    "rtl/mqa_slot_store.sv",
    "rtl/mqa_class_queue.sv",
    "rtl/mqa_dispatcher.sv",
    "rtl/mqa_notice_unit.sv",
    "rtl/mqa_slice_config.sv",
    "rtl/mqa_slice.sv"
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
      "rtl/mqa_ring_ram.sv",
      "rtl/mqa_reset_unit.sv",
      "rtl/mqa_west_port.sv",
      "rtl/mqa_merger.sv",
      "rtl/mqa_egress.sv",
      "rtl/mqa_replay.sv",
      "rtl/mqa_overload.sv",
      "rtl/mqa_ahb_slave.sv",
      "rtl/mqa_register_block.sv",
      "rtl/cordoba_mqa.sv",
      "tb/mqa_reference_model.sv",
      "tb/cordoba_mqa_tb.sv"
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
  "model": "tb/mqa_reference_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/mqa_slice/config.mk",
    "sdc": [
      "constraints/mqa_slice.sdc"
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
