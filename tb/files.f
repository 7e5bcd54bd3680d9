models/ICGx1_ASAP7_75t_R.v
models/fakeram7_128x64.v
models/fakeram_256x128.v
models/fakeregfile_64x64.v
rtl/clock_gate.sv
rtl/synchronizer.sv
rtl/sram_256x128.sv
rtl/sram_128x64.sv
rtl/regfile_64x64.sv
rtl/slice_input_queue.sv
rtl/slice_issue.sv
rtl/slice_tag_store.sv
rtl/slice_mask_bank.sv
rtl/slice_merge_pixel.sv
rtl/slice_merge.sv
rtl/slice_steer.sv
rtl/slice_scoreboard.sv
rtl/slice_fill_evict.sv
rtl/mask_slice.sv
rtl/writer_result_queue.sv
rtl/writer_slot_table.sv
rtl/writer_retire.sv
rtl/writer_color_merge.sv
rtl/writer_output_queue.sv
rtl/fragment_writer.sv
rtl/top_reset_sync.sv
rtl/top_reset_fanout.sv
rtl/top_input_queue.sv
rtl/top_slot_allocator.sv
rtl/top_dispatch_queue.sv
rtl/top_color_staging.sv
rtl/top_result_station.sv
rtl/top_retire_router.sv
rtl/top_l2_transmit_buffer.sv
rtl/top_l2_transmit.sv
rtl/top_l2_receive.sv
rtl/top_l2_link.sv
rtl/top_register_port.sv
rtl/top_control_registers.sv
rtl/top_bus_station.sv
rtl/rop_backend.sv
tb/rop_ref_model.sv
tb/l2_model.sv
tb/rop_model.sv
tb/reg_master.sv
tb/rop_backend_tb.sv
