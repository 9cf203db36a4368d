// ============================================================================
// rfe_est_feed.v : estimator entries, grants and tap bank swaps
// ============================================================================
`default_nettype none

// Part-selects of wider words leave some bits unused
/* verilator lint_off UNUSEDSIGNAL */

module rfe_est_feed (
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

   output reg  [182:0] entry_data,
   output reg          entry_write,
   input  wire         entry_full,
   input  wire         entry_full_running,

   output reg          tap_bank,
   output reg          tap_zero,
   output reg  [12:0]  bank_state,
   output reg  [12:0]  bank_state_before,
   output reg  [28:0]  bank_state_from,
   output reg          late,
   output reg          overflow,
   output reg          restart_valid,
   output reg  [28:0]  restart_index,
   output reg  [28:0]  swap_index
);

   // Residual hold, two samples deep
   reg [71:0] held_i [0:1];
   reg [71:0] held_q [0:1];

   always @(posedge clk_dp)
      if (residual_strobe) begin
         held_i[residual_index[0]] <= residual_i;
         held_q[residual_index[0]] <= residual_q;
      end

   // Scaling of v, one lane per cycle
   // The eight lanes (I and Q of four carriers) share one multiplier and one
   // shifter over the eight cycles of a sample. Lane 2k is Q and lane 2k+1
   // is I of carrier k, so the finished shift register has the entry's v
   // layout.
`include "level_table.vh"

   reg [143:0] lanes;
   reg [3:0]   lane_exp [0:1];
   reg [16:0]  lane_factor [0:1];
   reg [3:0]   lane_count;
   reg         scaling;

   reg [28:0]  s1_index, s1b_index;
   reg         s1_ok, s1b_ok;
   reg [3:0]   s1_enable, s1b_enable;
   reg [31:0]  s1_step, s1b_step;
   reg [3:0]   s1_calibration, s1b_calibration;
   integer     carrier;

   // Smaller gain code of each pair, whose exponent is the smaller one
   wire [7:0]  pair_code_0 = (gain_code[7:0] < gain_code[15:8]) ? gain_code[7:0] : gain_code[15:8];
   wire [7:0]  pair_code_1 = (gain_code[23:16] < gain_code[31:24]) ? gain_code[23:16] : gain_code[31:24];
   wire        level       = est_step[15];

   always @(posedge clk_dp)
      if (rst_dp) begin
         scaling    <= 1'b0;
         lane_count <= 4'd0;
      end else if (gain_strobe) begin
         scaling    <= 1'b1;
         lane_count <= 4'd0;
      end else if (scaling) begin
         lane_count <= lane_count + 4'd1;
         if (lane_count == 4'd7)
            scaling <= 1'b0;
      end

   always @(posedge clk_dp) begin
      if (gain_strobe) begin
         for (carrier = 0; carrier < 4; carrier = carrier + 1) begin
            lanes[36*carrier    +: 18] <= held_q[gain_index[0]][18*carrier +: 18];
            lanes[36*carrier+18 +: 18] <= held_i[gain_index[0]][18*carrier +: 18];
         end
         lane_exp[0]    <= pair_code_0[7:4];
         lane_exp[1]    <= pair_code_1[7:4];
         lane_factor[0] <= level ? level_factor(pair_code_0[3:0]) : LEVEL_UNITY;
         lane_factor[1] <= level ? level_factor(pair_code_1[3:0]) : LEVEL_UNITY;
         s1_index       <= gain_index;
         s1_ok          <= gain_band_ok;
         s1_enable      <= est_enable;
         s1_step        <= est_step;
         s1_calibration <= est_calibration;
      end else if (scaling)
         lanes <= lanes >> 18;
      if (scaling && lane_count == 4'd7) begin
         s1b_index       <= s1_index;
         s1b_ok          <= s1_ok;
         s1b_enable      <= s1_enable;
         s1b_step        <= s1_step;
         s1b_calibration <= s1_calibration;
      end
   end

   // Level factor K, in the MULT18X18D's own input and output registers, so
   // the shift and every later stage follow two cycles behind the lane
   wire signed [35:0] product;
   reg  [1:0]  product_valid;
   reg  [1:0]  product_last;
   reg  [3:0]  product_exp [0:1];

   rfe_mult18 level_multiplier (
      .clk (clk_dp),
      .a   (lanes[17:0]),
      .b   ({1'b0, lane_factor[lane_count[2]]}),
      .p   (product)
   );

   always @(posedge clk_dp) begin
      product_valid  <= {product_valid[0], scaling & ~rst_dp} & {2{~rst_dp}};
      product_last   <= {product_last[0], scaling & (lane_count == 4'd7)};
      product_exp[0] <= lane_exp[lane_count[2]];
      product_exp[1] <= product_exp[0];
   end

   reg  [32:0]  scaled;
   reg          scaled_valid, scaled_last;
   reg  [127:0] v_shift;
   wire [15:0]  v_lane = saturate(scaled);

   always @(posedge clk_dp) begin
      scaled       <= scale(product, product_exp[1]);
      scaled_valid <= product_valid[1] & ~rst_dp;
      scaled_last  <= product_last[1];
      if (scaled_valid)
         v_shift <= {v_lane, v_shift[127:16]};
   end

   // Stage 2: v of the sample complete
   reg         s2_valid;
   reg [28:0]  s2_index;
   reg [127:0] s2_v;
   reg         s2_ok;
   reg [3:0]   s2_enable;
   reg [31:0]  s2_step;
   reg [3:0]   s2_calibration;

   always @(posedge clk_dp) begin
      s2_valid <= scaled_valid & scaled_last & ~rst_dp;
      if (scaled_valid && scaled_last) begin
         s2_index  <= s1b_index;
         s2_ok     <= s1b_ok;
         s2_enable <= s1b_enable;
         s2_step        <= s1b_step;
         s2_calibration <= s1b_calibration;
         s2_v      <= {v_lane, v_shift[127:16]};
      end
   end

   // Restart and request window
   // Entries restart two samples ahead of a multiple of 32, so the first
   // slot after a restart (sample R) already has its whole window. The FIFO
   // keeps its write side in reset until both of its own reset releases
   // have passed, so the restart also waits for its full flag to fall, or
   // the first entry would be lost.
   reg        fifo_open;
   reg        started;
   reg [2:0]  run;
   reg [4:0]  ok_history;
   reg [3:0]  enable_history [0:1];
   reg [31:0] step_history [0:1];
   reg [1:0]  round_robin;
   reg [28:0] restart_limit;

   wire       begin_now   = ~started & fifo_open & (s2_index[4:0] == 5'd30);
   wire       writing     = started | begin_now;
   wire [2:0] run_next    = begin_now ? 3'd1 : (run == 3'd5) ? 3'd5 : run + 3'd1;
   wire [4:0] ok_next     = {ok_history[3:0], s2_ok};
   // A request needs run_next == 5 and five good samples. begin_now gives
   // run_next = 1, so a request comes only from a started run at 4 or 5,
   // which keeps begin_now, the index compare and the run adder off the
   // path from s2_ok to the grant.
   wire       request_run = started & ((run == 3'd4) | (run == 3'd5)) & (&ok_history[3:0]);
   wire [3:0] request     = (request_run & s2_ok) ? enable_history[1] : 4'd0;
   wire [31:0] step       = step_history[1];

   // Round robin from rr
   wire [7:0] request_twice = {request, request} >> round_robin;
   reg        grant_valid;
   reg [1:0]  grant;

   always @* begin
      grant_valid = 1'b1;
      if (request_twice[0])
         grant = round_robin;
      else if (request_twice[1])
         grant = round_robin + 2'd1;
      else if (request_twice[2])
         grant = round_robin + 2'd2;
      else if (request_twice[3])
         grant = round_robin + 2'd3;
      else begin
         grant       = round_robin;
         grant_valid = 1'b0;
      end
   end

   always @(posedge clk_dp)
      if (rst_dp || rst_cross)
         fifo_open <= 1'b0;
      else if (!entry_full)
         fifo_open <= 1'b1;

   always @(posedge clk_dp)
      if (rst_dp || rst_cross) begin
         started       <= 1'b0;
         run           <= 3'd0;
         ok_history    <= 5'd0;
         round_robin   <= 2'd0;
         restart_valid <= 1'b0;
         entry_write   <= 1'b0;
      end else begin
         entry_write <= s2_valid & writing;
         if (s2_valid) begin
            ok_history        <= ok_next;
            enable_history[0] <= s2_enable;
            enable_history[1] <= enable_history[0];
            step_history[0]   <= s2_step;
            step_history[1]   <= step_history[0];
            if (begin_now) begin
               started       <= 1'b1;
               restart_valid <= 1'b1;
               restart_index <= s2_index + 29'd2;
               restart_limit <= s2_index + 29'd19;
               round_robin   <= 2'd0;
            end
            if (writing)
               run <= run_next;
            // A grant comes only from a started run, never with begin_now
            if (grant_valid)
               round_robin <= grant + 2'd1;
         end
      end

   // Calibration bits of the entry
   // Each sample carries {bundle applied, clear toggles of pairs 1 and 0,
   // commit toggle}. Entry n takes the commit toggle of sample n-1 and marks
   // a pair clear when the pair's toggle changed at m = n-2 between two
   // applied bundles, so the first bundle after a datapath reset clears
   // nothing. The history runs through an estimator reset, so it is right
   // from the first entry of a restart.
   reg  [3:0]  calibration_history [0:2];
   wire [1:0]  wipe = {2{calibration_history[1][3] & calibration_history[2][3]}} &
                      (calibration_history[1][2:1] ^ calibration_history[2][2:1]);

   always @(posedge clk_dp)
      if (s2_valid) begin
         calibration_history[0] <= s2_calibration;
         calibration_history[1] <= calibration_history[0];
         calibration_history[2] <= calibration_history[1];
      end

   always @(posedge clk_dp)
      if (s2_valid)
         entry_data <= {wipe, calibration_history[0][0], step[14:13], step[7:5], step[31:16], step[12:8], step[4:0],
                        tap_bank, grant, grant_valid, s2_ok, s2_v, s2_index[15:0]};

   // Tap bank swap
   // The swap for residual N+16 is decided one sample early, on the strobe
   // that starts residual N+15, so the cancellers sample it with their own
   // strobe. The strobe and everything the decision reads are registered
   // first and the swap follows a cycle later, because the start index
   // comes from the far end of the band.
   reg        published;
   reg [7:0]  published_index;
   reg [11:0] published_state;
   reg        due_strobe;
   reg        due_phase;
   reg [28:0] boundary;
   reg        due_published;
   reg [11:0] due_published_state;
   reg        due_restart_valid;
   reg        due_after_restart;
   reg        due_at_restart;
   reg        due_index_match;

   // Next residual is start_index - 1 and its boundary 16 below that. The
   // comparisons of the boundary with the restart and the published index
   // are registered in the same stage as the boundary, from start_index and
   // restart_limit = restart_index + 17, which are set together, so the
   // swap enable is one LUT from registers.
   wire [28:0] boundary_next = start_index - 29'd17;
   wire [28:0] since_restart = start_index - restart_limit;

   always @(posedge clk_dp) begin
      due_strobe          <= start_strobe;
      due_phase           <= start_index[4:0] == 5'd17;
      boundary            <= boundary_next;
      due_published       <= published;
      due_published_state <= published_state;
      due_restart_valid   <= restart_valid;
      due_after_restart   <= ~since_restart[28];
      due_at_restart      <= start_index == restart_limit;
      due_index_match     <= published_index == boundary_next[12:5];
   end

   wire        due           = due_strobe & due_phase & due_restart_valid & due_after_restart;

   always @(posedge clk_dp)
      if (rst_dp || rst_cross) begin
         published       <= 1'b0;
         published_index <= 8'd0;
      end else if (publish_valid) begin
         published       <= 1'b1;
         published_index <= publish_index;
         published_state <= publish_state;
      end

   // Estimator state of the bank in use
   // Bit 12 marks the zero taps of a restart, that is the reset taps or the
   // bank of the restart sample R, and bits 11:0 hold the tracking flag and
   // gear of both pairs as published with the bank. The previous state is
   // kept for the residuals below bank_state_from that are still on their
   // way to the slots.
   always @(posedge clk_dp)
      if (rst_dp) begin
         tap_bank          <= 1'b0;
         tap_zero          <= 1'b1;
         late              <= 1'b0;
         swap_index        <= 29'd0;
         bank_state        <= 13'h1000;
         bank_state_before <= 13'h1000;
         bank_state_from   <= 29'd0;
      end else if (due) begin
         if (due_published && due_index_match) begin
            tap_bank          <= ~tap_bank;
            tap_zero          <= 1'b0;
            swap_index        <= boundary;
            bank_state        <= {due_at_restart, due_published_state};
            bank_state_before <= bank_state;
            bank_state_from   <= boundary + 29'd16;
         end else
            late <= 1'b1;
      end

   // An overflow is a write refused by a full FIFO. entry_full also refuses
   // writes while the FIFO is in its own reset, which can come a cycle ahead
   // of rst_cross, so the count reads entry_full_running, clear in the reset.
   always @(posedge clk_dp)
      if (rst_dp)
         overflow <= 1'b0;
      else if (entry_write && entry_full_running)
         overflow <= 1'b1;

   // (r K << e) >>> 18, which is (r << e) >>> 3 for K = 2^15
   function [32:0] scale;
      input signed [35:0] value;
      input [3:0]         exponent;
      reg   [50:0]        wide;
      begin
         wide  = $signed({{15{value[35]}}, value}) <<< exponent;
         scale = wide[50:18];
      end
   endfunction

   function [15:0] saturate;
      input [32:0] value;
      begin
         if (value[32:15] == 18'h00000 || value[32:15] == 18'h3FFFF)
            saturate = value[15:0];
         else
            saturate = {value[32], {15{~value[32]}}};
      end
   endfunction

endmodule

/* verilator lint_on UNUSEDSIGNAL */
`default_nettype wire
