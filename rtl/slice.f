rtl/common/mda_sync.v
rtl/common/mda_clock_gate.v
rtl/macros/fakeregfile_128x64.v
rtl/macros/fakeregfile_64x64.v
rtl/slice/mda_book_ram.v
rtl/slice/mda_queue_ram.v
rtl/slice/mda_lane_input.v
rtl/slice/mda_merge_lane.v
rtl/slice/mda_stage_queue.v
rtl/slice/mda_publish_port.v
rtl/slice/mda_slice_lane.v
rtl/slice/mda_slice.v
