rtl/crd_pkg.sv
rtl/crd_accumulator.sv
rtl/crd_channel.sv
rtl/crd_channel_regs.sv
rtl/crd_chunk_table.sv
rtl/crd_clock_gate.sv
rtl/crd_east_stations.sv
rtl/crd_egress.sv
rtl/crd_fp32_add.sv
rtl/crd_header_skid.sv
rtl/crd_hold_queue.sv
rtl/crd_merge_point.sv
rtl/crd_port_buffer.sv
rtl/crd_request_gen.sv
rtl/crd_reset_ctrl.sv
rtl/crd_reset_sync.sv
rtl/crd_rg_dispatch.sv
rtl/crd_rg_align.sv
rtl/crd_rg_host_queue.sv
rtl/crd_rg_inflight.sv
rtl/crd_rg_slots.sv
rtl/crd_rg_translate.sv
rtl/crd_ring_node.sv
rtl/crd_secded_dec.sv
rtl/crd_secded_enc.sv
rtl/crd_skid.sv
rtl/crd_sram_acc.sv
rtl/crd_sram_queue.sv
rtl/crd_sram_window.sv
rtl/crd_sync.sv
rtl/crd_top_regs.sv
rtl/crd_west_station.sv
rtl/crd_xbar_slice.sv
rtl/jamun_crd.sv
