ffe_tile_rtl = \
  ffe_pkg.sv \
  ffe_clock_gate.sv \
  ffe_csa_tree.sv \
  ffe_isolation.sv \
  ffe_booth_product.sv \
  ffe_equalizer.sv \
  ffe_slicer.sv \
  ffe_tap_integrators.sv \
  ffe_tile_config.sv \
  ffe_tile.sv
