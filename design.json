{
  "top": "rop_backend",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/synchronizer.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_128x64.sv",
    "rtl/regfile_64x64.sv",
    "rtl/slice_input_queue.sv",
    "rtl/slice_issue.sv",
    "rtl/slice_tag_store.sv",
    "rtl/slice_mask_bank.sv",
    "rtl/slice_merge_pixel.sv",
    "rtl/slice_merge.sv",
    "rtl/slice_steer.sv",
    "rtl/slice_scoreboard.sv",
    "rtl/slice_fill_evict.sv",
    "rtl/mask_slice.sv",
    "rtl/writer_result_queue.sv",
    "rtl/writer_slot_table.sv",
    "rtl/writer_retire.sv",
    "rtl/writer_color_merge.sv",
    "rtl/writer_output_queue.sv",
    "rtl/fragment_writer.sv",
    "rtl/top_reset_sync.sv",
    "rtl/top_reset_fanout.sv",
    "rtl/top_input_queue.sv",
    "rtl/top_slot_allocator.sv",
    "rtl/top_dispatch_queue.sv",
    "rtl/top_color_staging.sv",
    "rtl/top_result_station.sv",
    "rtl/top_retire_router.sv",
    "rtl/top_l2_transmit_buffer.sv",
    "rtl/top_l2_transmit.sv",
    "rtl/top_l2_receive.sv",
    "rtl/top_l2_link.sv",
    "rtl/top_register_port.sv",
    "rtl/top_control_registers.sv",
    "rtl/top_bus_station.sv",
    "rtl/rop_backend.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "reg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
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
    "top": "rop_backend_tb",
    "files": [
      "tb/rop_ref_model.sv",
      "tb/l2_model.sv",
      "tb/rop_model.sv",
      "tb/reg_master.sv",
      "tb/rop_backend_tb.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3 +variant=misses",
      "+test=random +seed=4 +variant=slow_acks",
      "+test=same_location",
      "+test=scoreboard",
      "+test=miss",
      "+test=backpressure",
      "+test=regport",
      "+test=reset_core",
      "+test=link_quiet"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/rop_ref_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_128x64",
    "fakeregfile_64x64",
    "mask_slice",
    "fragment_writer"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rop_backend.tcl",
    "sdc": [
      "constraints/rop_backend.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
