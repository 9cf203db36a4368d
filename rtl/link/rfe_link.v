// ============================================================================
// rfe_link.v : baseband link from slot interface to LVDS pairs
// ============================================================================
`default_nettype none

module rfe_link #(
   parameter FRAME_SAMPLES   = 64,
   parameter SLOT_PHASE      = 0,
   parameter FIFO_DEPTH_LOG2 = 9
) (
   // Datapath slot interface
   input  wire         clk_dp,
   input  wire         rst_dp,
   input  wire [31:0]  dp_count,
   input  wire         slot_strobe,
   input  wire [28:0]  slot_index,
   input  wire [255:0] slot_payload,
   input  wire [1:0]   slot_band_ok,
   input  wire [7:0]   slot_carrier_ok,
   input  wire [63:0]  slot_gain,
   input  wire [63:0]  slot_state,
   input  wire [15:0]  aux_slot8,
   input  wire [15:0]  aux_slot9,

   // Link clock source
   input  wire         clk_link_pll,
   input  wire         dp_locked,

   // Registers
   input  wire         clk_reg,
   input  wire         rst_reg,
   input  wire         cfg_link_phase,
   input  wire         link_soft_reset,
   output wire         sts_link_locked,
   output wire         sts_link_running,
   output wire         sts_link_phase_detect,
   output wire         sts_link_phase_error,
   output wire [3:0]   sts_link_restarts,
   output wire [7:0]   sts_link_realigns,
   output wire [7:0]   sts_link_slot_errors,
   output wire [7:0]   sts_link_overflows,
   output wire [7:0]   sts_link_late,
   output wire [15:0]  sts_link_empty,

   // Link
   output wire         clk_link,
   output wire         rst_link,
   output wire [9:0]   link_data_pad,
   output wire         link_clk_pad,
   output wire         link_frame_pad
);

   localparam FRAME_LOG2 = $clog2(FRAME_SAMPLES);
   localparam LOAD_CYCLE = SLOT_PHASE + 2;

   // ==========================================================================
   // Clocking and resets
   // ==========================================================================
   wire rst_lock;
   wire phase_ok;
   wire phase_detect;
   wire phase_error;
   wire [3:0] restarts;
   wire eclk_stop;
   wire div_reset;
   wire mark_toggle;
   wire [15:0] mark_index;
   wire phase_intended;
   wire rst_timebase;
   wire aligned;
   wire [15:0] index_lag;

   rfe_reset_sync #(.STAGES(3)) sync_rst_lock (
      .clk     (clk_dp),
      .rst_in  (~dp_locked),
      .rst_out (rst_lock)
   );

   rfe_sync #(.WIDTH(1), .STAGES(2)) sync_phase_intended (
      .clk (clk_dp),
      .d   (cfg_link_phase),
      .q   (phase_intended)
   );

   // Free-running toggle for the phase detector
   reg link_toggle;

   initial
      link_toggle = 1'b0;

   always @(posedge clk_link)
      link_toggle <= ~link_toggle;

   rfe_link_clocking #(
      .FRAME_LOG2 (FRAME_LOG2)
   ) divider_control (
      .clk_dp         (clk_dp),
      .rst_lock       (rst_lock),
      .dp_count       (dp_count[18:0]),
      .index_lag      (index_lag),
      .link_toggle    (link_toggle),
      .phase_intended (phase_intended),
      .eclk_stop      (eclk_stop),
      .div_reset      (div_reset),
      .phase_ok       (phase_ok),
      .phase_detect   (phase_detect),
      .phase_error    (phase_error),
      .restarts       (restarts),
      .mark_toggle    (mark_toggle),
      .mark_index     (mark_index)
   );

   // Gearing reset relaunch
   // The divider control is placed with the datapath timebase, which can be
   // far from the link pins. Its RST request is registered once here and
   // once more beside each gearing cell in link_io, and is still released 5
   // cycles ahead of STOP.
   reg gearing_reset;

   always @(posedge clk_dp or posedge rst_lock)
      if (rst_lock)
         gearing_reset <= 1'b1;
      else
         gearing_reset <= div_reset;

   rfe_reset_sync #(.STAGES(3)) sync_rst_timebase (
      .clk     (clk_link),
      .rst_in  (~phase_ok),
      .rst_out (rst_timebase)
   );

   // The link comes out of reset only with its timebase in step with dp_count.
   rfe_reset_sync #(.STAGES(3)) sync_rst_link (
      .clk     (clk_link),
      .rst_in  (rst_timebase | ~aligned | link_soft_reset),
      .rst_out (rst_link)
   );

   // ==========================================================================
   // Datapath to link crossing
   // ==========================================================================
   // A reset of either end resets the write side, released in clk_dp.
   wire rst_cross_dp;

   rfe_reset_sync #(.STAGES(3)) sync_rst_cross (
      .clk     (clk_dp),
      .rst_in  (rst_dp | rst_link),
      .rst_out (rst_cross_dp)
   );

   wire         fifo_write;
   wire [287:0] fifo_entry;
   wire         fifo_full;
   wire         fifo_full_running;
   wire         fifo_read;
   wire [287:0] fifo_head;
   wire         fifo_empty;
   wire [FIFO_DEPTH_LOG2:0] fifo_write_level;
   wire [FIFO_DEPTH_LOG2:0] fifo_read_level;
   wire [7:0]   slot_errors;
   wire [7:0]   overflows;

   rfe_link_write #(
      .FRAME_LOG2 (FRAME_LOG2),
      .SLOT_PHASE (SLOT_PHASE)
   ) write_side (
      .clk_dp          (clk_dp),
      .rst_cross       (rst_cross_dp),
      .rst_lock        (rst_lock),
      .dp_count        (dp_count),
      .slot_strobe     (slot_strobe),
      .slot_index      (slot_index),
      .slot_payload    (slot_payload),
      .slot_band_ok    (slot_band_ok),
      .slot_carrier_ok (slot_carrier_ok),
      .slot_gain       (slot_gain),
      .slot_state      (slot_state),
      .aux_slot8       (aux_slot8),
      .aux_slot9       (aux_slot9),
      .fifo_write      (fifo_write),
      .fifo_entry      (fifo_entry),
      .fifo_full       (fifo_full),
      .fifo_full_running (fifo_full_running),
      .index_lag       (index_lag),
      .slot_errors     (slot_errors),
      .overflows       (overflows)
   );

   rfe_async_fifo #(
      .WIDTH      (288),
      .DEPTH_LOG2 (FIFO_DEPTH_LOG2)
   ) slot_fifo (
      .wr_clk   (clk_dp),
      .wr_rst   (rst_dp),
      .wr_en    (fifo_write),
      .wr_data  (fifo_entry),
      .wr_full  (fifo_full),
      .wr_full_running (fifo_full_running),
      .wr_level (fifo_write_level),
      .rd_clk   (clk_link),
      .rd_rst   (rst_link),
      .rd_en    (fifo_read),
      .rd_data  (fifo_head),
      .rd_empty (fifo_empty),
      .rd_level (fifo_read_level)
   );

   // ==========================================================================
   // Framer and output
   // ==========================================================================
   wire [39:0] tx_data;
   wire [3:0]  tx_frame;
   wire        running;
   wire [7:0]  realigns;
   wire [7:0]  late_slots;
   wire [15:0] empty_slots;

   rfe_link_framer #(
      .FRAME_LOG2 (FRAME_LOG2),
      .LOAD_CYCLE (LOAD_CYCLE)
   ) framer (
      .clk_link     (clk_link),
      .rst_timebase (rst_timebase),
      .rst_link     (rst_link),
      .mark_toggle  (mark_toggle),
      .mark_index   (mark_index),
      .fifo_head    (fifo_head),
      .fifo_empty   (fifo_empty),
      .fifo_read    (fifo_read),
      .tx_data      (tx_data),
      .tx_frame     (tx_frame),
      .aligned      (aligned),
      .running      (running),
      .realigns     (realigns),
      .late_slots   (late_slots),
      .empty_slots  (empty_slots)
   );

   link_io io (
      .clk_dp         (clk_dp),
      .clk_link_pll   (clk_link_pll),
      .eclk_stop      (eclk_stop),
      .div_reset      (gearing_reset),
      .clk_link       (clk_link),
      .tx_data        (tx_data),
      .tx_frame       (tx_frame),
      .link_data_pad  (link_data_pad),
      .link_clk_pad   (link_clk_pad),
      .link_frame_pad (link_frame_pad)
   );

   // ==========================================================================
   // Status
   // ==========================================================================
   // Levels cross on their own synchronizers so that they follow a reset of
   // their source. Counters cross as held words.
   wire [19:0] dp_counters;
   wire [31:0] link_counters;
   wire [19:0] dp_counters_reg;
   wire [31:0] link_counters_reg;
   wire [3:0]  levels_reg;
   wire        dp_counters_busy;
   wire        link_counters_busy;
   wire        dp_counters_valid;
   wire        link_counters_valid;

   rfe_sync #(.WIDTH(4), .STAGES(2)) sync_levels (
      .clk (clk_reg),
      .d   ({phase_ok, running, phase_detect, phase_error}),
      .q   (levels_reg)
   );

   assign dp_counters   = {restarts, slot_errors, overflows};
   assign link_counters = {realigns, late_slots, empty_slots};

   rfe_handshake #(.WIDTH(20)) dp_counter_crossing (
      .src_clk   (clk_dp),
      .src_rst   (rst_lock),
      .src_data  (dp_counters),
      .src_send  (1'b1),
      .src_busy  (dp_counters_busy),
      .dst_clk   (clk_reg),
      .dst_rst   (rst_reg),
      .dst_data  (dp_counters_reg),
      .dst_valid (dp_counters_valid)
   );

   rfe_handshake #(.WIDTH(32)) link_counter_crossing (
      .src_clk   (clk_link),
      .src_rst   (rst_timebase),
      .src_data  (link_counters),
      .src_send  (1'b1),
      .src_busy  (link_counters_busy),
      .dst_clk   (clk_reg),
      .dst_rst   (rst_reg),
      .dst_data  (link_counters_reg),
      .dst_valid (link_counters_valid)
   );

   assign sts_link_locked       = levels_reg[3];
   assign sts_link_running      = levels_reg[2];
   assign sts_link_phase_detect = levels_reg[1];
   assign sts_link_phase_error  = levels_reg[0];
   assign sts_link_restarts     = dp_counters_reg[19:16];
   assign sts_link_slot_errors  = dp_counters_reg[15:8];
   assign sts_link_overflows    = dp_counters_reg[7:0];
   assign sts_link_realigns     = link_counters_reg[31:24];
   assign sts_link_late         = link_counters_reg[23:16];
   assign sts_link_empty        = link_counters_reg[15:0];

   // Handshake flags and FIFO levels are not needed
   wire unused_link = &{1'b0, dp_counters_busy, link_counters_busy, dp_counters_valid,
                        link_counters_valid, fifo_write_level, fifo_read_level};

endmodule

`default_nettype wire
