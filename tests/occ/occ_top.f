../../rtl/dvmp_ahb_bridge.sv
../../rtl/dvmp_clock_gate.sv
../../rtl/dvmp_collector.sv
../../rtl/dvmp_entry_pick.sv
../../rtl/dvmp_event_cross.sv
../../rtl/dvmp_fanout.sv
../../rtl/dvmp_fifo_ram.sv
../../rtl/dvmp_ingress.sv
../../rtl/dvmp_limiter.sv
../../rtl/dvmp_link_cross.sv
../../rtl/dvmp_link_port.sv
../../rtl/dvmp_link_rx.sv
../../rtl/dvmp_link_tx.sv
../../rtl/dvmp_mask_ram.sv
../../rtl/dvmp_mesh.sv
../../rtl/dvmp_occ.sv
../../rtl/dvmp_payload_ram.sv
../../rtl/dvmp_queues.sv
../../rtl/dvmp_regs.sv
../../rtl/dvmp_replay_ram.sv
../../rtl/dvmp_reset_ctrl.sv
../../rtl/dvmp_reset_partner.sv
../../rtl/dvmp_reset_sync.sv
../../rtl/dvmp_response.sv
../../rtl/dvmp_scheduler.sv
../../rtl/dvmp_sync.sv
../../rtl/dvmp_sync_lane.sv
../../rtl/dvmp_tracker.sv
../../rtl/dvmp_tx_fifo.sv
../../rtl/dvmp.sv
../../model/macros/fakeram_256x128.sv
../../model/macros/fakeram_256x64.sv
../../model/macros/fakeregfile_128x64.sv
../../model/macros/fakeregfile_32x46.sv
occ_checker.sv
occ_top_tb.sv
