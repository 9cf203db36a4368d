// ============================================================================
// rfe_datapath.v : eight carrier chains, estimators and slot assembly
// ============================================================================
`default_nettype none

module rfe_datapath #(
   parameter FRAME_LOG2 = 6,
   parameter SINE_TABLE = "rtl/dsp/sine_table.hex"
) (
   input  wire         clk_dp,
   input  wire [2:0]   rst_dp,
   input  wire [31:0]  dp_count,
   input  wire [11:0]  band_a_i,
   input  wire [11:0]  band_a_q,
   input  wire         band_a_valid,
   input  wire [11:0]  band_b_i,
   input  wire [11:0]  band_b_q,
   input  wire         band_b_valid,

   input  wire         clk_est,
   input  wire         rst_est,

   input  wire         clk_reg,
   input  wire         rst_reg,
   input  wire [31:0]  cfg_nco_freq0,
   input  wire [31:0]  cfg_nco_freq1,
   input  wire [31:0]  cfg_nco_freq2,
   input  wire [31:0]  cfg_nco_freq3,
   input  wire [7:0]   cfg_carrier_enable,
   input  wire [31:0]  cfg_agc_target,
   input  wire [7:0]   cfg_est_enable,
   input  wire [31:0]  cfg_est_step,
   input  wire         cfg_test_path,
   input  wire [1:0]   cfg_est_commit,
   input  wire [3:0]   cfg_est_clear,
   input  wire [319:0] cfg_est_c_a,
   input  wire [319:0] cfg_est_c_b,
   input  wire [1:0]   cfg_est_snap,
   input  wire [3:0]   cfg_est_snap_address,
   output wire [1:0]   sts_est_applied,
   output wire [1:0]   sts_est_snap_done,
   output wire [63:0]  sts_est_snap_a,
   output wire [63:0]  sts_est_snap_b,
   output wire [15:0]  sts_est_snap_index_a,
   output wire [15:0]  sts_est_snap_index_b,
   output wire [1:0]   sts_est_late,
   output wire [1:0]   sts_est_overflow,
   output wire [31:0]  sts_est_tag_errors,
   output wire [31:0]  sts_est_dropped,
   output wire [31:0]  sts_est_state,

   input  wire         test_gear_enable,
   input  wire [15:0]  test_gear_tag,
   input  wire [1:0]   test_gear_pair,
   input  wire [4:0]   test_gear_index,
   input  wire [23:0]  test_gear_count,

   output reg          slot_strobe,
   output reg  [28:0]  slot_index,
   output reg  [255:0] slot_payload,
   output reg  [1:0]   slot_band_ok,
   output reg  [7:0]   slot_carrier_ok,
   output reg  [63:0]  slot_gain,
   output reg  [63:0]  slot_state
);

   // Gain code of the AGCs after a reset, also sent in restart slots
   localparam [7:0] INITIAL_CODE = 8'd48;

   // Residual n reads band samples from 8n-183 on, so after a reset whose
   // leaf ends at dp_count == T it is clean from n = (T + 191) div 8. Earlier
   // outputs still carry filter history from before the reset and are
   // replaced by restart slots.
   localparam [31:0] CLEAN_LEAD = 32'd191;

   // NCO restart window in AGC output strobes after the restart: outputs
   // F-2 to F+22 mix the old and the new frequency (strobes 10 to 34).
   localparam [5:0] SPOIL_FIRST = 6'd10;
   localparam [5:0] SPOIL_LAST  = 6'd34;

   // ========================================================================
   // Reset leaves
   // ========================================================================
   // rst_dp[0] and rst_dp[1] are the reset branches of the chains of bands A
   // and B, rst_dp[2] that of the rest. Every consumer takes a leaf register
   // of its own, one cycle after its branch, so that all of them leave reset
   // in the same cycle and no reset net spans the device.
   wire       rst_common;
   wire       rst_config;
   wire       rst_agc_stage;
   wire       rst_output_stage;
   wire       rst_estimator;
   wire [1:0] rst_feed;

   rfe_hold #(.RESET(1)) reset_common       (.clk (clk_dp), .d (rst_dp[2]), .q (rst_common));
   rfe_hold #(.RESET(1)) reset_config       (.clk (clk_dp), .d (rst_dp[2]), .q (rst_config));
   rfe_hold #(.RESET(1)) reset_agc_stage    (.clk (clk_dp), .d (rst_dp[2]), .q (rst_agc_stage));
   rfe_hold #(.RESET(1)) reset_output_stage (.clk (clk_dp), .d (rst_dp[2]), .q (rst_output_stage));
   rfe_hold #(.RESET(1)) reset_estimator    (.clk (clk_dp), .d (rst_dp[2]), .q (rst_estimator));
   rfe_hold #(.RESET(1)) reset_feed_a       (.clk (clk_dp), .d (rst_dp[2]), .q (rst_feed[0]));
   rfe_hold #(.RESET(1)) reset_feed_b       (.clk (clk_dp), .d (rst_dp[2]), .q (rst_feed[1]));

   // ========================================================================
   // Configuration
   // ========================================================================
   wire [215:0] config_next;
   wire [28:0]  config_index;
   wire         config_valid;
   /* verilator lint_off UNUSEDSIGNAL */
   wire [15:0]  config_count;
   /* verilator lint_on UNUSEDSIGNAL */

   // The constant top bit marks a bundle as applied, because every stage
   // clears its copy with rst_dp and the first bundle after it must not be
   // read as a toggle change.
   rfe_dp_config #(
      .WIDTH      (216),
      .FRAME_LOG2 (FRAME_LOG2)
   ) configuration (
      .clk_reg     (clk_reg),
      .rst_reg     (rst_reg),
      .reg_value   ({1'b1, cfg_est_clear, cfg_est_commit, cfg_test_path, cfg_est_step, cfg_est_enable,
                     cfg_agc_target, cfg_carrier_enable, cfg_nco_freq3, cfg_nco_freq2, cfg_nco_freq1,
                     cfg_nco_freq0}),
      .clk_dp      (clk_dp),
      .rst_dp      (rst_config),
      .dp_count    (dp_count),
      .next_value  (config_next),
      .next_index  (config_index),
      .next_valid  (config_valid),
      .apply_count (config_count)
   );

   wire [127:0] next_freq           = config_next[127:0];
   wire [7:0]   next_carrier_enable = config_next[135:128];
   wire [31:0]  next_agc_target     = config_next[167:136];
   wire [7:0]   next_est_enable     = config_next[175:168];
   wire [31:0]  next_est_step       = config_next[207:176];
   wire         next_test_path      = config_next[208];
   wire [6:0]   next_calibration    = config_next[215:209];

   // NCO apply for band sample 8F
   // The apply strobe is formed three cycles early and reaches each chain
   // through two registered copies, because the NCO words of the eight
   // chains are spread across the device.
   reg        nco_early;
   reg        test_mode;

   // Pair restarts, read by the testbench
   /* verilator lint_off UNUSEDSIGNAL */
   wire [3:0] nco_restart;
   /* verilator lint_on UNUSEDSIGNAL */

   always @(posedge clk_dp)
      if (rst_common)
         nco_early <= 1'b0;
      else
         nco_early <= config_valid & (dp_count + 32'd4 == {config_index, 3'b000});

   // The slot stage switches at its own sample F, presented at 8F + 104, so
   // the mode changes after the slot of F - 1 has been loaded at 8F + 95.
   reg [31:0] test_target;
   reg        test_early;

   always @(posedge clk_dp)
      test_target <= {config_index, 3'b000} + 32'd100;

   always @(posedge clk_dp)
      if (rst_common) begin
         test_early <= 1'b0;
         test_mode  <= 1'b0;
      end else begin
         test_early <= config_valid & (dp_count + 32'd4 == test_target);
         if (test_early)
            test_mode <= next_test_path;
      end

   // ========================================================================
   // Band flags
   // ========================================================================
   // band_ok of output n is decided when band sample 8n+23 arrives and
   // written a cycle later into a ring next to each reader.
   reg [9:0]  valid_run [0:1];
   reg [1:0]  flag_ok;
   reg [4:0]  flag_slot;
   reg        flag_write;
   wire [1:0] band_valid = {band_b_valid, band_a_valid};
   integer    band;

   always @(posedge clk_dp)
      for (band = 0; band < 2; band = band + 1)
         if (rst_common) begin
            valid_run[band] <= 10'd0;
         end else begin
            if (!band_valid[band])
               valid_run[band] <= 10'd0;
            else if (!valid_run[band][9])
               valid_run[band] <= valid_run[band] + 10'd1;
            flag_ok[band] <= band_valid[band] & (valid_run[band] >= 10'd511);
         end

   always @(posedge clk_dp)
      if (rst_common)
         flag_write <= 1'b0;
      else begin
         flag_write <= (dp_count[2:0] == 3'd7);
         flag_slot  <= dp_count[7:3] - 5'd2;
      end

   // ========================================================================
   // Carrier chains
   // ========================================================================
   wire [7:0]  d_strobe;
   wire [28:0] d_index [0:7];
   wire [17:0] d_i [0:7];
   wire [17:0] d_q [0:7];
   wire [7:0]  r_strobe;
   wire [28:0] r_index [0:7];
   wire [17:0] r_i [0:7];
   wire [17:0] r_q [0:7];
   /* verilator lint_off UNUSEDSIGNAL */
   wire [7:0]  y_strobe;
   /* verilator lint_on UNUSEDSIGNAL */
   wire [28:0] y_index [0:7];
   wire [15:0] y_i [0:7];
   wire [15:0] y_q [0:7];
   wire [7:0]  gain_code [0:7];
   wire [7:0]  settled;

   wire [41:0] slot_held [0:7];

   wire [1:0]  tap_bank;
   wire [1:0]  tap_zero;
   wire [31:0] band_ok_copy [0:7];

   wire [1:0]  tap_wr_en;
   wire [1:0]  tap_wr_pair;
   wire [3:0]  tap_wr_address [0:1];
   wire [35:0] tap_wr_even [0:1];
   wire [35:0] tap_wr_odd [0:1];
   reg  [1:0]  tap_stage_en;
   reg  [1:0]  tap_stage_pair;
   reg  [3:0]  tap_stage_address [0:1];
   reg  [35:0] tap_stage_even [0:1];
   reg  [35:0] tap_stage_odd [0:1];

   // AGC enable for the sample at the canceller output
   wire [7:0]  agc_enable;

   rfe_cfg_stage #(.WIDTH(8), .LEAD(1)) agc_enable_stage (
      .clk_dp     (clk_dp),
      .rst_dp     (rst_agc_stage),
      .strobe     (r_strobe[0]),
      .index      (r_index[0]),
      .next_value (next_carrier_enable),
      .next_index (config_index),
      .next_valid (config_valid),
      .value      (agc_enable)
   );

   // Settings for the sample at the AGC output
   // The AGC target switches with them, after the output of sample F-1, and
   // reaches each AGC through its chain copy in the cycle after the decision
   // that ends frame F-1, so that decision still uses the old target.
   // The calibration bits (bundle applied, four clear toggles, two commit
   // toggles) switch with the estimator settings.
   wire [86:0] output_setting;
   wire [7:0]  slot_enable     = output_setting[7:0];
   wire [7:0]  est_enable      = output_setting[15:8];
   wire [31:0] est_step        = output_setting[47:16];
   wire [31:0] agc_target      = output_setting[79:48];
   wire [6:0]  est_calibration = output_setting[86:80];

   rfe_cfg_stage #(.WIDTH(87), .LEAD(1)) output_stage (
      .clk_dp     (clk_dp),
      .rst_dp     (rst_output_stage),
      .strobe     (y_strobe[0]),
      .index      (y_index[0]),
      .next_value ({next_calibration, next_agc_target, next_est_step, next_est_enable, next_carrier_enable}),
      .next_index (config_index),
      .next_valid (config_valid),
      .value      (output_setting)
   );

   // NCO words of each band, first hop
   wire [64:0] nco_band [0:1];

   rfe_hold #(.WIDTH(65)) nco_band_a (
      .clk (clk_dp),
      .d   ({nco_early, next_freq[63:0]}),
      .q   (nco_band[0])
   );

   rfe_hold #(.WIDTH(65)) nco_band_b (
      .clk (clk_dp),
      .d   ({nco_early, next_freq[127:64]}),
      .q   (nco_band[1])
   );

   genvar c;
   generate
      for (c = 0; c < 8; c = c + 1) begin : chain
         localparam B = c / 4;

         // Reset leaves of this chain
         wire rst_chain;
         wire rst_front;
         wire rst_canceller;
         wire rst_agc;

         rfe_hold #(.RESET(1)) reset_chain     (.clk (clk_dp), .d (rst_dp[B]), .q (rst_chain));
         rfe_hold #(.RESET(1)) reset_front     (.clk (clk_dp), .d (rst_dp[B]), .q (rst_front));
         rfe_hold #(.RESET(1)) reset_canceller (.clk (clk_dp), .d (rst_dp[B]), .q (rst_canceller));
         rfe_hold #(.RESET(1)) reset_agc       (.clk (clk_dp), .d (rst_dp[B]), .q (rst_agc));

         // NCO word of this chain
         wire [32:0] nco_held;
         reg  [31:0] nco_word;
         reg         nco_first;
         reg         restart;

         rfe_hold #(.WIDTH(33)) nco_hold (
            .clk (clk_dp),
            .d   ({nco_band[B][64], nco_band[B][32*((c/2)%2) +: 32]}),
            .q   (nco_held)
         );

         always @(posedge clk_dp)
            if (rst_chain) begin
               nco_word  <= 32'd0;
               nco_first <= 1'b1;
               restart   <= 1'b0;
            end else begin
               restart <= 1'b0;
               if (nco_held[32]) begin
                  nco_word  <= nco_held[31:0];
                  nco_first <= 1'b0;
                  restart   <= nco_first | (nco_held[31:0] != nco_word);
               end
            end

         if (c % 2 == 0) begin : pair_restart
            assign nco_restart[c/2] = restart;
         end

         // Outputs spoiled by an NCO restart, counted in AGC output strobes
         reg [5:0] since_restart;
         wire      spoiled = (since_restart >= SPOIL_FIRST) && (since_restart <= SPOIL_LAST);

         always @(posedge clk_dp)
            if (rst_chain)
               since_restart <= 6'h3F;
            else if (restart)
               since_restart <= 6'd0;
            else if (y_strobe[c] && since_restart != 6'h3F)
               since_restart <= since_restart + 6'd1;

         // Band flag ring of this chain
         wire [7:0] flag_held;
         reg [31:0] band_ok_ring;

         rfe_hold #(.WIDTH(8)) flag_hold (
            .clk (clk_dp),
            .d   ({rst_chain, flag_write, flag_slot, flag_ok[B]}),
            .q   (flag_held)
         );

         always @(posedge clk_dp)
            if (flag_held[7])
               band_ok_ring <= 32'd0;
            else if (flag_held[6])
               band_ok_ring[flag_held[5:1]] <= flag_held[0];

         assign band_ok_copy[c] = band_ok_ring;

         // Bank choice and tap writes of this canceller
         // The estimator of a band writes the taps of four cancellers that
         // sit next to their own chains, so the write port crosses the
         // device in three registered hops and the publish is delayed to
         // match. Even and odd carriers of a pair take their own words.
         wire [1:0]  bank_held;
         wire [40:0] tap_write_near;
         wire [40:0] tap_write_held;

         rfe_hold #(.WIDTH(2)) bank_hold (
            .clk (clk_dp),
            .d   ({tap_zero[B], tap_bank[B]}),
            .q   (bank_held)
         );

         rfe_hold #(.WIDTH(41)) tap_write_far (
            .clk (clk_est),
            .d   ({tap_stage_en[B] & (tap_stage_pair[B] == ((c / 2) % 2 == 1)),
                   tap_stage_address[B], (c % 2 == 1) ? tap_stage_odd[B] : tap_stage_even[B]}),
            .q   (tap_write_near)
         );

         rfe_hold #(.WIDTH(41)) tap_write_last (
            .clk (clk_est),
            .d   (tap_write_near),
            .q   (tap_write_held)
         );

         rfe_carrier_front #(.SINE_TABLE(SINE_TABLE)) front (
            .clk_dp      (clk_dp),
            .rst_dp      (rst_front),
            .dp_count    (dp_count),
            .band_i      ((B == 1) ? band_b_i : band_a_i),
            .band_q      ((B == 1) ? band_b_q : band_a_q),
            .nco_freq    ((c % 2 == 1) ? 32'd0 - nco_word : nco_word),
            .nco_restart (restart),
            .d_strobe    (d_strobe[c]),
            .d_index     (d_index[c]),
            .d_i         (d_i[c]),
            .d_q         (d_q[c])
         );

         rfe_canceller #(.REVERSE_LAGS(c % 2)) canceller (
            .clk_dp         (clk_dp),
            .rst_dp         (rst_canceller),
            .in_strobe      (d_strobe[c]),
            .in_index       (d_index[c]),
            .own_i          (d_i[c]),
            .own_q          (d_q[c]),
            .mirror_i       (d_i[c ^ 1]),
            .mirror_q       (d_q[c ^ 1]),
            .tap_bank       (bank_held[0]),
            .tap_zero       (bank_held[1]),
            .clk_est        (clk_est),
            .tap_wr_en      (tap_write_held[40]),
            .tap_wr_address (tap_write_held[39:36]),
            .tap_wr_data    (tap_write_held[35:0]),
            .out_strobe     (r_strobe[c]),
            .out_index      (r_index[c]),
            .out_i          (r_i[c]),
            .out_q          (r_q[c])
         );

         // AGC settings of this chain
         wire [32:0] agc_held;

         rfe_hold #(.WIDTH(33)) agc_hold (
            .clk (clk_dp),
            .d   ({agc_enable[c], agc_target}),
            .q   (agc_held)
         );

         rfe_agc #(.FRAME_LOG2(FRAME_LOG2), .INITIAL_CODE(INITIAL_CODE)) agc (
            .clk_dp     (clk_dp),
            .rst_dp     (rst_agc),
            .in_strobe  (r_strobe[c]),
            .in_index   (r_index[c]),
            .in_i       (r_i[c]),
            .in_q       (r_q[c]),
            .in_band_ok (band_ok_ring[r_index[c][4:0]]),
            .enable     (agc_held[32]),
            .target     (agc_held[31:0]),
            .out_strobe (y_strobe[c]),
            .out_index  (y_index[c]),
            .out_i      (y_i[c]),
            .out_q      (y_q[c]),
            .gain_code  (gain_code[c]),
            .gain_exp   (),
            .settled    (settled[c])
         );

         // Outputs of this chain for the slot assembly
         wire band_ok_now = band_ok_ring[y_index[c][4:0]];

         wire [41:0] slot_near;

         rfe_hold #(.WIDTH(42)) slot_hold (
            .clk (clk_dp),
            .d   ({band_ok_now, band_ok_now & slot_enable[c] & settled[c] & ~spoiled, gain_code[c], y_i[c], y_q[c]}),
            .q   (slot_near)
         );

         rfe_hold #(.WIDTH(42)) slot_hold_last (
            .clk (clk_dp),
            .d   (slot_near),
            .q   (slot_held[c])
         );
      end
   endgenerate

   // ========================================================================
   // Estimators
   // ========================================================================
   wire rst_cross_dp;
   wire rst_cross_est;

   rfe_crossing_reset estimator_reset (
      .clk_a       (clk_dp),
      .rst_a       (rst_estimator),
      .clk_b       (clk_est),
      .rst_b       (rst_est),
      .rst_cross_a (rst_cross_dp),
      .rst_cross_b (rst_cross_est)
   );

   wire [1:0]  late;
   wire [1:0]  overflow;
   wire [12:0] bank_state [0:1];
   wire [12:0] bank_state_before [0:1];
   wire [28:0] bank_state_from [0:1];
   wire [15:0] tag_errors [0:1];
   wire [15:0] dropped [0:1];
   wire [1:0]  applied;
   wire [1:0]  snapshot_done;
   wire [63:0] snapshot_data [0:1];
   wire [15:0] snapshot_index [0:1];

   genvar b;
   genvar copy;
   generate
      for (b = 0; b < 2; b = b + 1) begin : band_estimator
         // Restart, swap and tag registers are observation points for the
         // testbench, and the FIFO levels are not needed.
         /* verilator lint_off UNUSEDSIGNAL */
         /* verilator lint_off PINCONNECTEMPTY */
         wire [182:0] feed_data;
         wire         feed_write;
         wire         feed_full;
         wire         feed_full_running;
         wire [182:0] entry_data;
         wire         entry_empty;
         wire         entry_pop;
         wire         publish_send;
         wire [7:0]   publish_index;
         wire [11:0]  publish_state;
         wire         publish_busy;
         wire [7:0]   published_index;
         wire [11:0]  published_state;
         wire         published;
         wire         restart_valid;
         wire [28:0]  restart_index;
         wire [28:0]  swap_index;
         wire [15:0]  last_tag;
         wire         clear_done;

         // Reset copies, one per block and domain
         wire [2:0]   rst_dp_copy;
         wire [2:0]   rst_est_copy;

         for (copy = 0; copy < 3; copy = copy + 1) begin : reset_copy
            rfe_hold #(.RESET(1)) dp_hold (
               .clk (clk_dp),
               .d   (rst_cross_dp),
               .q   (rst_dp_copy[copy])
            );

            rfe_hold #(.RESET(1)) est_hold (
               .clk (clk_est),
               .d   (rst_cross_est),
               .q   (rst_est_copy[copy])
            );
         end

         // Tap write port, first hop
         always @(posedge clk_est) begin
            tap_stage_en[b]      <= tap_wr_en[b];
            tap_stage_pair[b]    <= tap_wr_pair[b];
            tap_stage_address[b] <= tap_wr_address[b];
            tap_stage_even[b]    <= tap_wr_even[b];
            tap_stage_odd[b]     <= tap_wr_odd[b];
         end

         // The publish follows the last tap word through the same three hops
         reg [2:0]  publish_delay;
         reg [23:0] publish_index_delay;

         always @(posedge clk_est)
            if (rst_est_copy[2]) begin
               publish_delay       <= 3'd0;
               publish_index_delay <= 24'd0;
            end else begin
               publish_delay       <= {publish_delay[1:0], publish_send};
               publish_index_delay <= {publish_index_delay[15:0], publish_index};
            end

         rfe_est_feed feed (
            .clk_dp          (clk_dp),
            .rst_dp          (rst_feed[b]),
            .rst_cross       (rst_dp_copy[0]),
            .residual_strobe (r_strobe[4*b]),
            .residual_index  (r_index[4*b]),
            .residual_i      ({r_i[4*b+3], r_i[4*b+2], r_i[4*b+1], r_i[4*b]}),
            .residual_q      ({r_q[4*b+3], r_q[4*b+2], r_q[4*b+1], r_q[4*b]}),
            .gain_strobe     (y_strobe[4*b]),
            .gain_index      (y_index[4*b]),
            .gain_code       ({gain_code[4*b+3], gain_code[4*b+2], gain_code[4*b+1], gain_code[4*b]}),
            .gain_band_ok    (band_ok_copy[4*b][y_index[4*b][4:0]]),
            .est_enable      (est_enable[4*b +: 4]),
            .est_step        (est_step),
            .est_calibration ({est_calibration[6], est_calibration[2+2*b +: 2], est_calibration[b]}),
            .start_strobe    (d_strobe[4*b]),
            .start_index     (d_index[4*b]),
            .publish_valid   (published),
            .publish_index   (published_index),
            .publish_state   (published_state),
            .entry_data      (feed_data),
            .entry_write     (feed_write),
            .entry_full      (feed_full),
            .entry_full_running (feed_full_running),
            .tap_bank        (tap_bank[b]),
            .tap_zero        (tap_zero[b]),
            .bank_state        (bank_state[b]),
            .bank_state_before (bank_state_before[b]),
            .bank_state_from   (bank_state_from[b]),
            .late            (late[b]),
            .overflow        (overflow[b]),
            .restart_valid   (restart_valid),
            .restart_index   (restart_index),
            .swap_index      (swap_index)
         );

         rfe_async_fifo #(.WIDTH(183), .DEPTH_LOG2(4)) entries (
            .wr_clk   (clk_dp),
            .wr_rst   (rst_dp_copy[1]),
            .wr_en    (feed_write),
            .wr_data  (feed_data),
            .wr_full  (feed_full),
            .wr_full_running (feed_full_running),
            .wr_level (),
            .rd_clk   (clk_est),
            .rd_rst   (rst_est_copy[1]),
            .rd_en    (entry_pop),
            .rd_data  (entry_data),
            .rd_empty (entry_empty),
            .rd_level ()
         );

         rfe_estimator estimator (
            .clk_est        (clk_est),
            .rst_est        (rst_est_copy[0]),
            .entry_data     (entry_data),
            .entry_empty    (entry_empty),
            .entry_pop      (entry_pop),
            .tap_wr_en      (tap_wr_en[b]),
            .tap_wr_pair    (tap_wr_pair[b]),
            .tap_wr_address (tap_wr_address[b]),
            .tap_wr_even    (tap_wr_even[b]),
            .tap_wr_odd     (tap_wr_odd[b]),
            .commit_taps    ((b == 1) ? cfg_est_c_b : cfg_est_c_a),
            .commit_toggle  (cfg_est_commit[b]),
            .applied_toggle (applied[b]),
            .snapshot_request (cfg_est_snap[b]),
            .snapshot_done    (snapshot_done[b]),
            .snapshot_address (cfg_est_snap_address),
            .snapshot_data    (snapshot_data[b]),
            .snapshot_index   (snapshot_index[b]),
            .publish_send   (publish_send),
            .publish_index  (publish_index),
            .publish_state  (publish_state),
            .hook_enable    (test_gear_enable & (test_gear_pair[1] == b)),
            .hook_tag       (test_gear_tag),
            .hook_pair      (test_gear_pair[0]),
            .hook_gear      (test_gear_index),
            .hook_count     (test_gear_count),
            .tag_errors     (tag_errors[b]),
            .dropped_slots  (dropped[b]),
            .last_tag       (last_tag),
            .clear_done     (clear_done)
         );

         // publish_state is held by the estimator until its next publish,
         // so it needs no delay of its own
         rfe_handshake #(.WIDTH(20)) publish (
            .src_clk   (clk_est),
            .src_rst   (rst_est_copy[2]),
            .src_data  ({publish_state, publish_index_delay[23:16]}),
            .src_send  (publish_delay[2]),
            .src_busy  (publish_busy),
            .dst_clk   (clk_dp),
            .dst_rst   (rst_dp_copy[2]),
            .dst_data  ({published_state, published_index}),
            .dst_valid (published)
         );
         /* verilator lint_on PINCONNECTEMPTY */
         /* verilator lint_on UNUSEDSIGNAL */
      end
   endgenerate

   // ========================================================================
   // Status
   // ========================================================================
   rfe_sync #(.WIDTH(4), .STAGES(2)) status_sync (
      .clk (clk_reg),
      .d   ({overflow, late}),
      .q   ({sts_est_overflow, sts_est_late})
   );

   // Applied commit and snapshot done toggles of both estimators
   rfe_sync #(.WIDTH(4), .STAGES(2)) calibration_sync (
      .clk (clk_reg),
      .d   ({snapshot_done, applied}),
      .q   ({sts_est_snap_done, sts_est_applied})
   );

   // Snapshot buffers, held while SNAP_DONE is set
   assign sts_est_snap_a       = snapshot_data[0];
   assign sts_est_snap_b       = snapshot_data[1];
   assign sts_est_snap_index_a = snapshot_index[0];
   assign sts_est_snap_index_b = snapshot_index[1];

   // Estimator counters are sent again whenever the handshake is free, so a
   // register reset never leaves a stale copy behind.
   wire [63:0] est_status = {dropped[1], dropped[0], tag_errors[1], tag_errors[0]};
   wire        est_status_busy;
   wire [63:0] est_status_reg;

   /* verilator lint_off PINCONNECTEMPTY */
   rfe_handshake #(.WIDTH(64)) status_transfer (
      .src_clk   (clk_est),
      .src_rst   (rst_est),
      .src_data  (est_status),
      .src_send  (~est_status_busy),
      .src_busy  (est_status_busy),
      .dst_clk   (clk_reg),
      .dst_rst   (rst_reg),
      .dst_data  (est_status_reg),
      .dst_valid ()
   );

   /* verilator lint_on PINCONNECTEMPTY */

   assign sts_est_tag_errors = est_status_reg[31:0];
   assign sts_est_dropped    = est_status_reg[63:32];

   // ========================================================================
   // Slot assembly
   // ========================================================================
   // Carrier outputs of sample n, held until the next slot phase
   reg         held;
   reg [28:0]  held_index;
   reg [255:0] held_payload;
   reg [63:0]  held_gain;
   reg [7:0]   held_carrier_ok;
   reg [1:0]   held_band_ok;
   reg [63:0]  held_state;
   integer     k;

   // The outputs arrive two cycles after the AGC strobe through two
   // registered copies of each chain, still two cycles ahead of the slot
   // phase.
   wire        ready;
   wire [28:0] ready_index;
   wire [29:0] ready_near;

   rfe_hold #(.WIDTH(30)) ready_hold (
      .clk (clk_dp),
      .d   ({y_strobe[0], y_index[0]}),
      .q   (ready_near)
   );

   rfe_hold #(.WIDTH(30)) ready_hold_last (
      .clk (clk_dp),
      .d   (ready_near),
      .q   ({ready, ready_index})
   );

   // Each chain's 41 held bits take their own copy of the ready strobe, so
   // that no single enable net reaches all eight chains.
   wire [7:0] ready_chain;

   generate
      for (c = 0; c < 8; c = c + 1) begin : ready_copy
         rfe_hold ready_hold_chain (
            .clk (clk_dp),
            .d   (ready_near[29]),
            .q   (ready_chain[c])
         );
      end
   endgenerate

   // Estimator state of the bank that cancelled sample n
   // The swap for residual N+16 is decided about five samples before output
   // N+16 is ready, and the previous state covers the outputs in between.
   reg  [12:0] ready_bank [0:1];
   wire [63:0] ready_state;

   // Each band compares its own copy of the index, taken with the index
   // plus 64 from the same AGC output as ready_hold, against
   // bank_state_from. The test from - 64 <= index < from (modulo 2^29) is
   // then two borrows and one LUT, where a 29-bit difference, a 23-bit AND
   // and the select had followed one shared register.
   wire [29:0] ready_ahead = {1'b0, y_index[0]} + 30'd64;

   generate
      for (c = 0; c < 2; c = c + 1) begin : bank_window
         wire [28:0] index;
         wire [29:0] index_ahead;

         rfe_hold #(.WIDTH(59)) index_hold (
            .clk (clk_dp),
            .d   ({ready_ahead, y_index[0]}),
            .q   ({index_ahead, index})
         );

         // Only the borrows are used, one carry chain each
         /* verilator lint_off UNUSEDSIGNAL */
         wire [29:0] to_from    = {1'b0, index} - {1'b0, bank_state_from[c]};
         wire [29:0] ahead_from = {1'b0, index_ahead[28:0]} - {1'b0, bank_state_from[c]};
         /* verilator lint_on UNUSEDSIGNAL */
         wire        in_window  = index_ahead[29] ? (to_from[29] | !ahead_from[29]) : (to_from[29] & !ahead_from[29]);

         always @(posedge clk_dp)
            ready_bank[c] <= in_window ? bank_state_before[c] : bank_state[c];
      end
   endgenerate

   // State byte: mode in [7:6] (0 zero taps of a restart, 1 acquiring,
   // 2 tracking) and gear in [4:0]
   generate
      for (c = 0; c < 8; c = c + 1) begin : state_byte
         wire       restart = ready_bank[c / 4][12];
         wire [5:0] pair    = ready_bank[c / 4][6 * ((c / 2) % 2) +: 6];

         assign ready_state[8*c +: 8] = restart ? 8'h00 : {pair[5] ? 2'b10 : 2'b01, 1'b0, pair[4:0]};
      end
   endgenerate

   always @(posedge clk_dp)
      if (rst_common)
         held <= 1'b0;
      else if (ready) begin
         held         <= 1'b1;
         held_index   <= ready_index;
         held_band_ok <= {slot_held[4][41], slot_held[0][41]};
         held_state   <= ready_state;
      end else if (slot_strobe)
         held <= 1'b0;

   // The carrier flag is also cleared while the band's cancellers use the
   // zero taps of a restart
   always @(posedge clk_dp)
      for (k = 0; k < 8; k = k + 1)
         if (ready_chain[k]) begin
            held_payload[255-32*k -: 32] <= slot_held[k][31:0];
            held_gain[8*k +: 8]          <= slot_held[k][39:32];
            held_carrier_ok[k]           <= slot_held[k][40] & ~ready_bank[k / 4][12];
         end

   // Restart slots
   // From a datapath reset up to the first clean output, every slot phase
   // presents a slot with zero payload and flags, the initial gain code and
   // zero state, so the link resumes at the same frame start at any phase.
   reg [28:0] clean_index;
   reg        restarting;
   reg        before_clean;
   /* verilator lint_off UNUSEDSIGNAL */
   wire [31:0] clean_sum = dp_count + CLEAN_LEAD;
   wire [28:0] to_clean  = dp_count[31:3] - 29'd12 - clean_index;
   /* verilator lint_on UNUSEDSIGNAL */

   always @(posedge clk_dp)
      if (rst_common) begin
         clean_index  <= clean_sum[31:3];
         restarting   <= 1'b1;
         before_clean <= 1'b1;
      end else begin
         restarting   <= restarting & to_clean[28];
         before_clean <= restarting & to_clean[28];
      end

   // EST_STATE: state bytes of carriers 0, 2, 4 and 6, one per pair
   reg  [31:0] pair_state;
   wire        pair_state_busy;

   always @(posedge clk_dp)
      if (rst_common)
         pair_state <= 32'd0;
      else if (ready)
         pair_state <= {ready_state[55:48], ready_state[39:32], ready_state[23:16], ready_state[7:0]};

   /* verilator lint_off PINCONNECTEMPTY */
   rfe_handshake #(.WIDTH(32)) state_transfer (
      .src_clk   (clk_dp),
      .src_rst   (rst_common),
      .src_data  (pair_state),
      .src_send  (~pair_state_busy),
      .src_busy  (pair_state_busy),
      .dst_clk   (clk_reg),
      .dst_rst   (rst_reg),
      .dst_data  (sts_est_state),
      .dst_valid ()
   );
   /* verilator lint_on PINCONNECTEMPTY */

   // Test path capture of band samples 8n to 8n+3
   reg [95:0] test_a;
   reg [95:0] test_b;
   reg [3:0]  test_a_valid;
   reg [3:0]  test_b_valid;

   always @(posedge clk_dp)
      if (!dp_count[2]) begin
         test_a       <= {test_a[71:0], band_a_i, band_a_q};
         test_b       <= {test_b[71:0], band_b_i, band_b_q};
         test_a_valid <= {band_a_valid, test_a_valid[3:1]};
         test_b_valid <= {band_b_valid, test_b_valid[3:1]};
      end

   reg [255:0] test_payload;
   integer     lane;

   always @* begin
      for (lane = 0; lane < 4; lane = lane + 1) begin
         test_payload[255-32*lane -: 32]     = {test_a[95-24*lane -: 12], 4'h0, test_a[83-24*lane -: 12], 4'h0};
         test_payload[255-32*(lane+4) -: 32] = {test_b[95-24*lane -: 12], 4'h0, test_b[83-24*lane -: 12], 4'h0};
      end
   end

   // Slot output in the cycle with dp_count[2:0] == 0, registered one cycle
   // ahead. The phase is decoded a cycle earlier still, because it enables
   // every slot register.
   reg slot_phase;

   always @(posedge clk_dp)
      slot_phase <= (dp_count[2:0] == 3'd6);

   always @(posedge clk_dp)
      if (rst_common)
         slot_strobe <= 1'b0;
      else
         slot_strobe <= slot_phase & (test_mode | held | before_clean);

   always @(posedge clk_dp)
      if (slot_phase) begin
         if (test_mode) begin
            // Test slots keep the lag of carrier slots (8n + 104), so a
            // change of mode or a datapath reset never renumbers the link.
            slot_index      <= dp_count[31:3] - 29'd12;
            slot_payload    <= test_payload;
            slot_band_ok    <= {&test_b_valid, &test_a_valid};
            slot_carrier_ok <= {test_b_valid, test_a_valid};
            slot_gain       <= 64'd0;
            slot_state      <= 64'd0;
         end else if (before_clean) begin
            slot_index      <= dp_count[31:3] - 29'd12;
            slot_payload    <= 256'd0;
            slot_band_ok    <= 2'b00;
            slot_carrier_ok <= 8'h00;
            slot_gain       <= {8{INITIAL_CODE}};
            slot_state      <= 64'd0;
         end else begin
            slot_index      <= held_index;
            slot_payload    <= held_payload;
            slot_band_ok    <= held_band_ok;
            slot_carrier_ok <= held_carrier_ok;
            slot_gain       <= held_gain;
            slot_state      <= held_state;
         end
      end

endmodule

`default_nettype wire
