// ============================================================================
// rfe_agc.v : carrier AGC with frame power loop
// ============================================================================
`default_nettype none

module rfe_agc #(
   parameter FRAME_LOG2   = 6,
   parameter INITIAL_CODE = 48
) (
   input  wire               clk_dp,
   input  wire               rst_dp,
   input  wire               in_strobe,
   input  wire [28:0]        in_index,
   input  wire signed [17:0] in_i,
   input  wire signed [17:0] in_q,
   input  wire               in_band_ok,
   input  wire               enable,
   input  wire [31:0]        target,
   output reg                out_strobe,
   output reg  [28:0]        out_index,
   output reg  signed [15:0] out_i,
   output reg  signed [15:0] out_q,
   output reg  [7:0]         gain_code,
   output reg  [3:0]         gain_exp,
   output reg                settled
);

   localparam POWER_WIDTH = 32 + FRAME_LOG2;
   localparam MAX_CODE    = 8'd191;

   // Gain mantissa, round(32768 * 2^(m/16))
   function [16:0] mantissa;
      input [3:0] fraction;
      case (fraction)
         4'd0:    mantissa = 17'd32768;
         4'd1:    mantissa = 17'd34219;
         4'd2:    mantissa = 17'd35734;
         4'd3:    mantissa = 17'd37316;
         4'd4:    mantissa = 17'd38968;
         4'd5:    mantissa = 17'd40693;
         4'd6:    mantissa = 17'd42495;
         4'd7:    mantissa = 17'd44376;
         4'd8:    mantissa = 17'd46341;
         4'd9:    mantissa = 17'd48393;
         4'd10:   mantissa = 17'd50535;
         4'd11:   mantissa = 17'd52773;
         4'd12:   mantissa = 17'd55109;
         4'd13:   mantissa = 17'd57549;
         4'd14:   mantissa = 17'd60097;
         default: mantissa = 17'd62757;
      endcase
   endfunction

   // Stage flags, bit s is set s cycles after in_strobe
   reg [8:1] stage;

   always @(posedge clk_dp)
      if (rst_dp)
         stage <= 8'd0;
      else
         stage <= {stage[7:1], in_strobe};

   // Input capture, Q moves up behind I
   reg signed [17:0] sample_i;
   reg signed [17:0] sample_q;
   reg [28:0]        sample_index;
   reg               sample_last;

   always @(posedge clk_dp)
      if (in_strobe) begin
         sample_i     <= in_i;
         sample_q     <= in_q;
         sample_index <= in_index;
         sample_last  <= &in_index[FRAME_LOG2-1:0];
      end else if (stage[1])
         sample_i     <= sample_q;

   // Frame bookkeeping
   reg frame_seen;
   reg frame_hold;

   always @(posedge clk_dp)
      if (rst_dp) begin
         frame_seen <= 1'b0;
         frame_hold <= 1'b1;
      end else if (in_strobe) begin
         if (in_index[FRAME_LOG2-1:0] == 0) begin
            frame_seen <= 1'b1;
            frame_hold <= !in_band_ok || !enable;
         end else
            frame_hold <= frame_hold || !in_band_ok || !enable;
      end

   // Gain code taken by the next sample
   reg [7:0] code;
   reg [7:0] previous_code;
   reg       pending;
   reg       step_down_2;
   reg       step_down_1;
   reg       step_up_2;
   reg       step_up_1;
   reg [7:0] code_down_2;
   reg [7:0] code_down_1;
   reg [7:0] code_up_2;
   reg [7:0] code_up_1;
   reg [7:0] code_next;

   always @(*)
      if (!pending)
         code_next = code;
      else if (step_down_2)
         code_next = code_down_2;
      else if (step_down_1)
         code_next = code_down_1;
      else if (step_up_2)
         code_next = code_up_2;
      else if (step_up_1)
         code_next = code_up_1;
      else
         code_next = code;

   // Candidate settings
   // Every candidate code carries its window index, shift and mantissa. They
   // settle two cycles after a code change, well before the next stage 1,
   // which then only selects among them. A step of one code is always
   // settled, and a step of two only where the clamp makes it one.
   function [25:0] setting;
      input [7:0] candidate_code;
      setting = {4'd11 - candidate_code[7:4], 5'd17 - {1'b0, candidate_code[7:4]},
                 mantissa(candidate_code[3:0])};
   endfunction

   reg [25:0] candidate [0:4];
   reg [25:0] chosen;
   reg        near_low;
   reg        near_high;
   reg        near_previous;
   reg        chosen_settled;

   always @(posedge clk_dp) begin
      candidate[0]  <= setting(code);
      candidate[1]  <= setting(code_down_2);
      candidate[2]  <= setting(code_down_1);
      candidate[3]  <= setting(code_up_2);
      candidate[4]  <= setting(code_up_1);
      near_low      <= code[7:1] == 7'd0;
      near_high     <= code[7:1] == MAX_CODE[7:1];
      near_previous <= code == previous_code || code == previous_code + 8'd1 ||
                       code + 8'd1 == previous_code;
   end

   // The choice is kept one-hot (pick) beside the step flags, so the
   // candidate reaches the multiplier's B operand through an AND-OR rather
   // than a chain of priority selects
   reg [4:0] pick;
   integer   choice;

   always @(*) begin
      chosen = 26'd0;
      for (choice = 0; choice < 5; choice = choice + 1)
         if (pick[choice])
            chosen = chosen | candidate[choice];
      chosen_settled = (pick[1] ? near_low : 1'b1) & (pick[3] ? near_high : 1'b1);
   end

   // Shared multiplier, two gain products and two power products
   // The operands and the product are registered inside the MULT18X18D. Its
   // operand registers load every cycle, so the gain of the Q product is
   // kept in a fabric copy rather than held in the operand register.
   reg signed [17:0] operand_a_next;
   reg signed [17:0] operand_b_next;
   reg signed [17:0] gain_operand;
   wire signed [35:0] product;
   reg [4:0]         shift_amount;
   reg [3:0]         fit_index;
   reg [7:0]         code_used;
   reg               settled_used;

   (* keep *) wire signed [15:0] y_now;

   // Power product select, registered so that y reaches both operands
   // through one LUT. A gain product in the same cycle keeps priority.
   reg square_select;

   always @(posedge clk_dp)
      if (rst_dp)
         square_select <= 1'b0;
      else
         square_select <= (stage[3] | stage[4]) && !in_strobe;

   (* keep *) wire signed [17:0] operand_b_gain = stage[1] ? $signed({1'b0, chosen[16:0]}) : gain_operand;

   always @(*) begin
      operand_a_next = sample_i;
      operand_b_next = operand_b_gain;
      if (square_select) begin
         operand_a_next = {{2{y_now[15]}}, y_now};
         operand_b_next = {{2{y_now[15]}}, y_now};
      end
   end

   always @(posedge clk_dp)
      if (stage[1]) begin
         // While a decision is pending, previous_code equals code
         gain_operand <= $signed({1'b0, chosen[16:0]});
         code_used    <= code_next;
         settled_used <= pending ? chosen_settled : near_previous;
         shift_amount <= chosen[21:17];
         fit_index    <= chosen[25:22];
      end

   rfe_mult18 multiplier (
      .clk (clk_dp),
      .a   (operand_a_next),
      .b   (operand_b_next),
      .p   (product)
   );

   // Output scaling, y = sat16(((product >>> s) + 1) >>> 1) with s = 17 - e
   /* verilator lint_off UNUSEDSIGNAL */
   wire signed [35:0] product_shifted = product >>> shift_amount;
   /* verilator lint_on UNUSEDSIGNAL */

   // The window fits when every product bit above it equals the sign
   reg [35:22] same_sign;
   reg [11:0]  fits_at;
   integer     b;
   integer     k;

   always @(*) begin
      for (b = 22; b < 36; b = b + 1)
         same_sign[b] = product[b] == product[35];
      for (b = 0; b < 12; b = b + 1) begin
         fits_at[b] = 1'b1;
         for (k = 22 + b; k < 36; k = k + 1)
            fits_at[b] = fits_at[b] & same_sign[k];
      end
   end

   reg signed [16:0] window;
   reg               window_fits;
   reg               window_negative;

   always @(posedge clk_dp) begin
      window          <= product_shifted[16:0];
      window_fits     <= fits_at[fit_index];
      window_negative <= product[35];
   end

   wire [16:0] window_rounded = {window[16], window[16:1]} + {16'd0, window[0]};

   // Only the largest window rounds past 32767. Its test reads the window
   // itself, so it runs beside the adder rather than after it.
   wire window_top = !window[16] && (&window[15:0]);

   assign y_now = !window_fits ? (window_negative ? -16'sd32768 : 16'sd32767) :
                  window_top   ? 16'sd32767 :
                  window_rounded[15:0];

   reg signed [15:0] y_i;

   always @(posedge clk_dp)
      if (stage[4])
         y_i <= y_now;

   // Output
   always @(posedge clk_dp) begin
      if (rst_dp)
         out_strobe <= 1'b0;
      else
         out_strobe <= stage[5];

      if (stage[5]) begin
         out_i     <= y_i;
         out_q     <= y_now;
         out_index <= sample_index;
         gain_code <= code_used;
         gain_exp  <= code_used[7:4];
         settled   <= settled_used;
      end
   end

   // Frame power, cleared after the last sample of each frame
   reg [POWER_WIDTH-1:0] power;

   wire decide = stage[8] && sample_last;

   always @(posedge clk_dp)
      if (rst_dp || decide)
         power <= {POWER_WIDTH{1'b0}};
      else if (stage[6] || stage[7])
         power <= power + {{(POWER_WIDTH-31){1'b0}}, product[30:0]};

   // Thresholds on the frame mean
   // Every compare is a carry-out test (>= or <) against a stored bound. The
   // strict and inclusive tests store their limit plus one, because Yosys
   // builds > and <= from the carry chain and a 33-bit equality tree, which
   // put eight LUT levels between the frame power and the step flags.
   reg [31:0] target_hold;
   reg [32:0] limit_down_2;
   reg [33:0] above_down_1;
   reg [32:0] below_up_2;
   reg [31:0] limit_up_1;

   always @(posedge clk_dp) begin
      target_hold  <= target;
      limit_down_2 <= {target_hold, 1'b0};
      above_down_1 <= {2'b0, target_hold} + {5'd0, target_hold[31:3]} + 34'd1;
      below_up_2   <= {2'b0, target_hold[31:1]} + 33'd1;
      limit_up_1   <= target_hold - {3'd0, target_hold[31:3]};
   end

   // Code candidates, clamped to 0 and 191
   always @(posedge clk_dp) begin
      if (code[7:1] == 7'd0)
         code_down_2 <= 8'd0;
      else
         code_down_2 <= code - 8'd2;

      if (code == 8'd0)
         code_down_1 <= 8'd0;
      else
         code_down_1 <= code - 8'd1;

      if (code[7:1] == MAX_CODE[7:1])
         code_up_2 <= MAX_CODE;
      else
         code_up_2 <= code + 8'd2;

      if (code == MAX_CODE)
         code_up_1 <= MAX_CODE;
      else
         code_up_1 <= code + 8'd1;
   end

   // Decision on the last sample of a frame, applied to the next sample
   wire [31:0] mean_power = power[POWER_WIDTH-1:FRAME_LOG2];
   wire        adjust     = frame_seen && !frame_hold;

   wire next_down_2 = adjust && {1'b0, mean_power} >= limit_down_2;
   wire next_down_1 = adjust && {2'b0, mean_power} >= above_down_1;
   wire next_up_2   = adjust && {1'b0, mean_power} < below_up_2;
   wire next_up_1   = adjust && mean_power < limit_up_1;

   always @(posedge clk_dp)
      if (rst_dp) begin
         code          <= INITIAL_CODE;
         previous_code <= INITIAL_CODE;
         pending       <= 1'b0;
         pick          <= 5'b00001;
      end else if (decide) begin
         previous_code <= code;
         pending       <= 1'b1;
         step_down_2   <= next_down_2;
         step_down_1   <= next_down_1;
         step_up_2     <= next_up_2;
         step_up_1     <= next_up_1;
         pick[1]       <= next_down_2;
         pick[2]       <= !next_down_2 && next_down_1;
         pick[3]       <= !next_down_2 && !next_down_1 && next_up_2;
         pick[4]       <= !next_down_2 && !next_down_1 && !next_up_2 && next_up_1;
         pick[0]       <= !next_down_2 && !next_down_1 && !next_up_2 && !next_up_1;
      end else if (stage[1]) begin
         code          <= code_next;
         pending       <= 1'b0;
         pick          <= 5'b00001;
      end

endmodule

`default_nettype wire
