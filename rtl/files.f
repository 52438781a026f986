rtl/sync_2ff.sv
rtl/reset_sync.sv
rtl/clock_gate.sv
rtl/sram_256x128.sv
rtl/sram_64x256.sv
rtl/async_fifo.sv
rtl/sdi_ingress.sv
rtl/deskew.sv
rtl/raster.sv
rtl/rs_encoder.sv
rtl/char_encoder.sv
rtl/packer.sv
rtl/lane_fifo.sv
rtl/frl_egress.sv
rtl/staging.sv
rtl/core_control.sv
rtl/mirror_sync.sv
rtl/command_sync.sv
rtl/ring_node.sv
rtl/frl_bridge.sv
