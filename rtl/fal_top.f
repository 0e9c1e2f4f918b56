rtl/common/sram_1p_256x64.v
rtl/common/sram_2p_256x32.v
rtl/common/clock_gate.v
rtl/common/sync_2ff.v
rtl/common/sync_2ff_rst.v
rtl/common/reset_sync.v
rtl/common/sram_1p_512x64.v
rtl/common/clock_mux.v
rtl/site/site_clock_ctrl.v
rtl/site/site_reset.v
rtl/site/cfg_mailbox.v
rtl/site/site_status.v
rtl/site/joint_reset.v
rtl/site/record_fifo.v
rtl/site/site_input.v
rtl/site/chain_map.v
rtl/site/attribution.v
rtl/site/bitmap_banks.v
rtl/site/drain.v
rtl/site/tagger.v
rtl/site/fal_site.v
rtl/top/site_port_regs.v
rtl/top/merge.v
rtl/top/fail_memory.v
rtl/top/ahb_slave.v
rtl/top/control_regs.v
rtl/top/fal_top.v
