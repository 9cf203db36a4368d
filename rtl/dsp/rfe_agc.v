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
   localparam [7:0] START_CODE = INITIAL_CODE;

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
   reg [7:1] stage;

   always @(posedge clk_dp)
      if (rst_dp)
         stage <= 7'd0;
      else
         stage <= {stage[6:1], in_strobe};

   // Input capture
   // I goes straight to the multiplier on the strobe, Q a cycle later.
   reg signed [17:0] sample_q;
   reg [28:0]        sample_index;
   reg               sample_last;

   always @(posedge clk_dp)
      if (in_strobe) begin
         sample_q     <= in_q;
         sample_index <= in_index;
         sample_last  <= &in_index[FRAME_LOG2-1:0];
      end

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

   // Gain code and its clamped neighbours
   reg [7:0] code;
   reg [7:0] previous_code;
   reg       pending;
   reg [7:0] code_down_2;
   reg [7:0] code_down_1;
   reg [7:0] code_up_2;
   reg [7:0] code_up_1;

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

   // Candidate settings
   // Every candidate carries its output shift as a one-hot select, the
   // window's fit mask as a thermometer and its mantissa, so that the shift
   // and the fit test are AND-OR trees. Candidates settle two cycles after a
   // code change, well before the next strobe, which only selects among them.
   localparam SETTING_WIDTH = 12 + 11 + 17;

   function [SETTING_WIDTH-1:0] setting;
      input [7:0] candidate_code;
      reg   [11:0] shift_hot;
      integer      position;
      begin
         for (position = 0; position < 12; position = position + 1)
            shift_hot[position] = {28'd0, candidate_code[7:4]} == 11 - position;
         for (position = 0; position < 11; position = position + 1)
            setting[17 + position] = |(shift_hot >> (position + 1));
         setting[39:28] = shift_hot;
         setting[16:0]  = mantissa(candidate_code[3:0]);
      end
   endfunction

   reg [SETTING_WIDTH-1:0] candidate [0:4];
   reg                     near_low;
   reg                     near_high;
   reg                     near_previous;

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

   // One-hot step choice
   reg [4:0]  pick;
   reg [22:0] chosen_window;
   reg [16:0] stepped;
   reg [7:0]  code_next;
   reg        chosen_settled;
   integer    choice;

   always @(*) begin
      chosen_window = 23'd0;
      stepped       = 17'd0;
      for (choice = 0; choice < 5; choice = choice + 1)
         if (pick[choice])
            chosen_window = chosen_window | candidate[choice][39:17];
      for (choice = 1; choice < 5; choice = choice + 1)
         if (pick[choice])
            stepped = stepped | candidate[choice][16:0];
      code_next = ({8{pick[0]}} & code) | ({8{pick[1]}} & code_down_2) | ({8{pick[2]}} & code_down_1) |
                  ({8{pick[3]}} & code_up_2) | ({8{pick[4]}} & code_up_1);
      chosen_settled = (pick[1] ? near_low : 1'b1) & (pick[3] ? near_high : 1'b1);
   end

   // Shared multiplier, two gain products and two power products
   // The operands and the product are registered inside the MULT18X18D. Its
   // operand registers load every cycle, so the mantissa in use is kept in
   // a fabric copy (gain_mantissa) rather than held in the operand register.
   // The I product loads on the strobe itself, which brings the power
   // products, and so the frame decision, a cycle ahead of the next strobe.
   wire signed [17:0] operand_a_next;
   wire signed [17:0] operand_b_next;
   reg [16:0]         gain_mantissa;
   wire signed [35:0] product;
   reg [11:0]         shift_select;
   reg [10:0]         fit_mask;
   reg [7:0]          code_used;
   reg                settled_used;

   (* keep *) wire signed [15:0] y_now;

   // Power product select, registered, and clear for the Q gain product
   reg square_select;

   always @(posedge clk_dp)
      if (rst_dp)
         square_select <= 1'b0;
      else
         square_select <= (stage[2] | stage[3]) && !in_strobe;

   // Mantissa for the gain products
   // A step decided at the end of the last frame loads its candidate on the
   // strobe, otherwise the mantissa in use is kept. The step candidates meet
   // in one LUT level, so the choice reaches the B operand in three.
   wire                 load_step = in_strobe && !pick[0];
   (* keep *) wire [16:0] gain_next = load_step ? stepped : gain_mantissa;

   always @(posedge clk_dp)
      if (rst_dp)
         gain_mantissa <= mantissa(START_CODE[3:0]);
      else if (in_strobe)
         gain_mantissa <= gain_next;

   // y reaches both operands through one LUT. Each select is a module of
   // its own, because the mapper otherwise builds the sign bits of one
   // operand from those of the other behind a second LUT.
   (* keep *) wire signed [17:0] sample_next = in_strobe ? in_i : sample_q;

   rfe_agc_select square_a (
      .select    (square_select),
      .when_set  ({{2{y_now[15]}}, y_now}),
      .otherwise (sample_next),
      .value     (operand_a_next)
   );

   rfe_agc_select square_b (
      .select    (square_select),
      .when_set  ({{2{y_now[15]}}, y_now}),
      .otherwise ({1'b0, gain_next}),
      .value     (operand_b_next)
   );

   always @(posedge clk_dp)
      if (stage[1]) begin
         // While a decision is pending, previous_code equals code
         code_used    <= code_next;
         settled_used <= pending ? chosen_settled : near_previous;
         shift_select <= chosen_window[22:11];
         fit_mask     <= chosen_window[10:0];
      end

   rfe_mult18 multiplier (
      .clk (clk_dp),
      .a   (operand_a_next),
      .b   (operand_b_next),
      .p   (product)
   );

   // Output scaling, y = sat16(((product >>> s) + 1) >>> 1) with s = 17 - e
   // The window is product[s+16:s], and it fits when every product bit above
   // it equals the sign.
   reg [16:0] window_next;
   reg [12:0] fit_test;
   integer    b;
   integer    k;

   // The fit test is kept as a tree of three LUT levels, which the mapper
   // otherwise builds as a chain
   (* keep *) wire [12:0] fit_term  = fit_test;
   (* keep *) wire [3:0]  fit_group = {&fit_term[12:9], &fit_term[8:6], &fit_term[5:3], &fit_term[2:0]};
   wire                   fits_next = &fit_group;

   always @(*) begin
      window_next = 17'd0;
      for (b = 0; b < 12; b = b + 1)
         for (k = 0; k < 17; k = k + 1)
            window_next[k] = window_next[k] | (shift_select[b] & product[6 + b + k]);

      for (k = 0; k < 13; k = k + 1)
         fit_test[k] = product[22 + k] == product[35];
      fit_test[10:0] = fit_test[10:0] | fit_mask;
   end

   reg signed [16:0] window;
   reg               window_fits;
   reg               window_negative;

   always @(posedge clk_dp) begin
      window          <= window_next;
      window_fits     <= fits_next;
      window_negative <= product[35];
   end

   wire [16:0] window_rounded = {window[16], window[16:1]} + {16'd0, window[0]};

   // Only the largest positive window rounds past 32767, which shows as bit
   // 15 of the rounded value. A fitting window has its sign in bit 16, so the
   // test needs no more inputs than the saturation itself.
   wire window_over = !window_negative && window_rounded[15];

   assign y_now = !window_fits ? (window_negative ? -16'sd32768 : 16'sd32767) :
                  window_over  ? 16'sd32767 :
                  window_rounded[15:0];

   reg signed [15:0] y_i;
   reg signed [15:0] y_q;

   always @(posedge clk_dp) begin
      if (stage[3])
         y_i <= y_now;
      if (stage[4])
         y_q <= y_now;
   end

   // Output
   always @(posedge clk_dp) begin
      if (rst_dp)
         out_strobe <= 1'b0;
      else
         out_strobe <= stage[5];

      if (stage[5]) begin
         out_i     <= y_i;
         out_q     <= y_q;
         out_index <= sample_index;
         gain_code <= code_used;
         gain_exp  <= code_used[7:4];
         settled   <= settled_used;
      end
   end

   // Frame power, cleared after the last sample of each frame
   reg [POWER_WIDTH-1:0] power;

   wire decide = stage[7] && sample_last;

   always @(posedge clk_dp)
      if (rst_dp || decide)
         power <= {POWER_WIDTH{1'b0}};
      else if (stage[5] || stage[6])
         power <= power + {{(POWER_WIDTH-31){1'b0}}, product[30:0]};

   // Thresholds on the frame mean
   // Every compare is a carry-out test (>= or <) against a stored bound. The
   // strict and inclusive tests store their limit plus one, because Yosys
   // builds > and <= from the carry chain and a 33-bit equality tree, which
   // put eight LUT levels between the frame power and the step flags. The
   // bounds are loaded from target without a holding register, so that a
   // target still counts from the same cycle now that the decision is a
   // cycle earlier.
   reg [32:0] limit_down_2;
   reg [33:0] above_down_1;
   reg [32:0] below_up_2;
   reg [31:0] limit_up_1;

   always @(posedge clk_dp) begin
      limit_down_2 <= {target, 1'b0};
      above_down_1 <= {2'b0, target} + {5'd0, target[31:3]} + 34'd1;
      below_up_2   <= {2'b0, target[31:1]} + 33'd1;
      limit_up_1   <= target - {3'd0, target[31:3]};
   end

   // Decision on the last sample of a frame, applied to the next sample
   // For a nonzero target the bounds are ordered (2T >= T + T/8 + 1 >
   // T - T/8 >= T/2 + 1), so a step by two implies the step by one in the
   // same direction and excludes the other direction, and every pick is one
   // LUT after the compares. A zero target always steps down by two, which
   // the down_2 terms of pick[3] and pick[0] cover.
   wire [31:0] mean_power = power[POWER_WIDTH-1:FRAME_LOG2];
   wire        adjust     = frame_seen && !frame_hold;

   wire down_2 = {1'b0, mean_power} >= limit_down_2;
   wire down_1 = {2'b0, mean_power} >= above_down_1;
   wire up_2   = {1'b0, mean_power} < below_up_2;
   wire up_1   = mean_power < limit_up_1;

   always @(posedge clk_dp)
      if (rst_dp) begin
         code          <= INITIAL_CODE;
         previous_code <= INITIAL_CODE;
         pending       <= 1'b0;
         pick          <= 5'b00001;
      end else if (decide) begin
         previous_code <= code;
         pending       <= 1'b1;
         pick[1]       <= adjust && down_2;
         pick[2]       <= adjust && !down_2 && down_1;
         pick[3]       <= adjust && !down_2 && up_2;
         pick[4]       <= adjust && !up_2 && up_1;
         pick[0]       <= !adjust || (!down_2 && !down_1 && !up_1);
      end else if (stage[1]) begin
         code          <= code_next;
         pending       <= 1'b0;
         pick          <= 5'b00001;
      end

endmodule

// ============================================================================
// Operand select kept apart from the AGC's own logic
// ============================================================================
/* verilator lint_off DECLFILENAME */
(* keep_hierarchy *)
module rfe_agc_select (
   input  wire        select,
   input  wire [17:0] when_set,
   input  wire [17:0] otherwise,
   output wire [17:0] value
);

   assign value = select ? when_set : otherwise;

endmodule
/* verilator lint_on DECLFILENAME */

`default_nettype wire
