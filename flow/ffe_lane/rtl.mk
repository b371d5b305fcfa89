ffe_lane_rtl = \
  ffe_sync.sv \
  ffe_reset_sync.sv \
  ffe_reset_ctrl.sv \
  ffe_sample_feeder.sv \
  ffe_decision_gather.sv \
  ffe_sram_256x32.sv \
  ffe_capture_buffers.sv \
  ffe_adapt_engine.sv \
  ffe_config_crossing.sv \
  ffe_ring_slice.sv \
  ffe_lane.sv
