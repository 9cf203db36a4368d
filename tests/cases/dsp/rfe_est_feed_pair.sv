// ============================================================================
// rfe_est_feed_pair.sv : estimator feed of ab65539 against the RTL
// ============================================================================
`default_nettype none

// feed_miter is made by miter -equiv -make_outputs in the proof script,
// after the registers that both forms share and their swap terms have been
// exposed as outputs. Its trigger is set when any of them differs.
module rfe_est_feed_pair (
   input  wire         clk_dp,
   input  wire         rst_dp,
   input  wire         rst_cross,
   input  wire         residual_strobe,
   input  wire [28:0]  residual_index,
   input  wire [71:0]  residual_i,
   input  wire [71:0]  residual_q,
   input  wire         gain_strobe,
   input  wire [28:0]  gain_index,
   input  wire [31:0]  gain_code,
   input  wire         gain_band_ok,
   input  wire [3:0]   est_enable,
   input  wire [31:0]  est_step,
   input  wire [3:0]   est_calibration,
   input  wire         start_strobe,
   input  wire [28:0]  start_index,
   input  wire         publish_valid,
   input  wire [7:0]   publish_index,
   input  wire [11:0]  publish_state,
   input  wire         entry_full,
   input  wire         entry_full_running
);

   // Port outputs of both forms
   wire [182:0] gold_entry_data, gate_entry_data;
   wire         gold_entry_write, gate_entry_write;
   wire         gold_tap_bank, gate_tap_bank;
   wire         gold_tap_zero, gate_tap_zero;
   wire [12:0]  gold_bank_state, gate_bank_state;
   wire [12:0]  gold_bank_state_before, gate_bank_state_before;
   wire [28:0]  gold_bank_state_from, gate_bank_state_from;
   wire         gold_late, gate_late;
   wire         gold_overflow, gate_overflow;
   wire         gold_restart_valid, gate_restart_valid;
   wire [28:0]  gold_restart_index, gate_restart_index;
   wire [28:0]  gold_swap_index, gate_swap_index;
   wire         trigger;

   feed_miter miter (
      .in_clk_dp               (clk_dp),
      .in_rst_dp               (rst_dp),
      .in_rst_cross            (rst_cross),
      .in_residual_strobe      (residual_strobe),
      .in_residual_index       (residual_index),
      .in_residual_i           (residual_i),
      .in_residual_q           (residual_q),
      .in_gain_strobe          (gain_strobe),
      .in_gain_index           (gain_index),
      .in_gain_code            (gain_code),
      .in_gain_band_ok         (gain_band_ok),
      .in_est_enable           (est_enable),
      .in_est_step             (est_step),
      .in_est_calibration      (est_calibration),
      .in_start_strobe         (start_strobe),
      .in_start_index          (start_index),
      .in_publish_valid        (publish_valid),
      .in_publish_index        (publish_index),
      .in_publish_state        (publish_state),
      .in_entry_full           (entry_full),
      .in_entry_full_running   (entry_full_running),
      .gold_entry_data         (gold_entry_data),
      .gate_entry_data         (gate_entry_data),
      .gold_entry_write        (gold_entry_write),
      .gate_entry_write        (gate_entry_write),
      .gold_tap_bank           (gold_tap_bank),
      .gate_tap_bank           (gate_tap_bank),
      .gold_tap_zero           (gold_tap_zero),
      .gate_tap_zero           (gate_tap_zero),
      .gold_bank_state         (gold_bank_state),
      .gate_bank_state         (gate_bank_state),
      .gold_bank_state_before  (gold_bank_state_before),
      .gate_bank_state_before  (gate_bank_state_before),
      .gold_bank_state_from    (gold_bank_state_from),
      .gate_bank_state_from    (gate_bank_state_from),
      .gold_late               (gold_late),
      .gate_late               (gate_late),
      .gold_overflow           (gold_overflow),
      .gate_overflow           (gate_overflow),
      .gold_restart_valid      (gold_restart_valid),
      .gate_restart_valid      (gate_restart_valid),
      .gold_restart_index      (gold_restart_index),
      .gate_restart_index      (gate_restart_index),
      .gold_swap_index         (gold_swap_index),
      .gate_swap_index         (gate_swap_index),
      .trigger                 (trigger)
   );

   wire outputs_equal =
      gold_entry_data        == gate_entry_data        &&
      gold_entry_write       == gate_entry_write       &&
      gold_tap_bank          == gate_tap_bank          &&
      gold_tap_zero          == gate_tap_zero          &&
      gold_bank_state        == gate_bank_state        &&
      gold_bank_state_before == gate_bank_state_before &&
      gold_bank_state_from   == gate_bank_state_from   &&
      gold_late              == gate_late              &&
      gold_overflow          == gate_overflow          &&
      gold_restart_valid     == gate_restart_valid     &&
      gold_restart_index     == gate_restart_index     &&
      gold_swap_index        == gate_swap_index;

   // Common start
   // Only the first cycle is constrained, to a state in which every shared
   // register and swap term agrees. Every input is free in every cycle.
   always @* begin
      if ($initstate)
         assume (!trigger);
      ports_equal: assert (outputs_equal);
`ifndef OUTPUTS_ONLY
      all_equal: assert (!trigger);
`endif
   end

endmodule

`default_nettype wire
