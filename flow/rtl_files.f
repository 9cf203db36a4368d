// ============================================================================
// rtl_files.f : RTL source list for lint and synthesis
// ============================================================================
// One file a line, relative to the checkout, lower levels first.

// common
rtl/common/rfe_async_fifo.v
rtl/common/rfe_crossing_reset.v
rtl/common/rfe_domain_reset.v
rtl/common/rfe_reset_leaf.v
rtl/common/rfe_handshake.v
rtl/common/rfe_reset_sync.v
rtl/common/rfe_sync.v
rtl/common/rfe_sample_counter.v

// io
rtl/io/adc_lane_io.v
rtl/io/hyperram_io.v
rtl/io/link_io.v
rtl/io/rfe_clocks.v

// adc
rtl/adc/rfe_adc_band.v
rtl/adc/rfe_adc_capture.v
rtl/adc/rfe_adc_elastic.v

// dsp
+incdir+rtl/dsp
rtl/dsp/rfe_agc.v
rtl/dsp/rfe_canceller.v
rtl/dsp/rfe_carrier_front.v
rtl/dsp/rfe_cfg_stage.v
rtl/dsp/rfe_channel_fir.v
rtl/dsp/rfe_cic.v
rtl/dsp/rfe_datapath.v
rtl/dsp/rfe_decimator.v
rtl/dsp/rfe_dp_config.v
rtl/dsp/rfe_est_feed.v
rtl/dsp/rfe_est_update.v
rtl/dsp/rfe_estimator.v
rtl/dsp/rfe_hold.v
rtl/dsp/rfe_count_index.v
rtl/dsp/rfe_lut_multiply.v
rtl/dsp/rfe_mult18.v
rtl/dsp/rfe_nco_mixer.v

// link
rtl/link/rfe_link.v
rtl/link/rfe_link_clocking.v
rtl/link/rfe_link_framer.v
rtl/link/rfe_link_write.v

// mem
rtl/mem/rfe_capture.v
rtl/mem/rfe_capture_control.v
rtl/mem/rfe_capture_input.v
rtl/mem/rfe_hyperram_ctrl.v

// reg
rtl/reg/rfe_read_group.v
rtl/reg/rfe_regs.v
rtl/reg/rfe_spi_slave.v

// top
rtl/rfe_top.v
