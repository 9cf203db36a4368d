// ============================================================================
// rfe_nco_mixer.v : carrier NCO with phase correction and mixer
// ============================================================================
`default_nettype none

module rfe_nco_mixer #(
   parameter SINE_TABLE = "rtl/dsp/sine_table.hex",
   parameter TAG_BITS   = 8
) (
   input  wire                clk_dp,
   input  wire                rst_dp,
   input  wire [TAG_BITS-1:0] in_tag,
   input  wire [11:0]         band_i,
   input  wire [11:0]         band_q,
   input  wire [31:0]         nco_freq,
   input  wire                nco_restart,
   output wire [TAG_BITS-1:0] mix_tag,
   output reg  signed [15:0]  mix_i,
   output reg  signed [15:0]  mix_q
);

   // Input registers, one copy per chain
   wire [56+TAG_BITS:0] in_held;

   rfe_hold #(.WIDTH(57 + TAG_BITS)) input_hold (
      .clk (clk_dp),
      .d   ({in_tag, nco_restart, nco_freq, band_q, band_i}),
      .q   (in_held)
   );

   wire signed [11:0]   in_i        = in_held[11:0];
   wire signed [11:0]   in_q        = in_held[23:12];
   wire [31:0]          in_freq     = in_held[55:24];
   wire                 in_restart  = in_held[56];
   wire [TAG_BITS-1:0]  in_tag_held = in_held[56+TAG_BITS:57];

   // Phase accumulator
   reg [31:0] phase;

   always @(posedge clk_dp)
      if (rst_dp || in_restart)
         phase <= 32'd0;
      else
         phase <= phase + in_freq;

   // Table addresses and quadrant signs
   reg [9:0]        addr_sin;
   reg [9:0]        addr_cos;
   reg              neg_sin_3;
   reg              neg_cos_3;
   reg signed [9:0] rho;

   always @(posedge clk_dp) begin
      addr_sin  <= phase[30] ? ~phase[29:20] : phase[29:20];
      addr_cos  <= phase[30] ? phase[29:20] : ~phase[29:20];
      neg_sin_3 <= phase[31];
      neg_cos_3 <= phase[31] ^ phase[30];
      rho       <= {~phase[19], phase[18:10]};
   end

   // Quarter-wave table, one port each for sine and cosine
   reg [15:0] table_word [0:1023];
   reg [15:0] ram_sin;
   reg [15:0] ram_cos;

   initial
      $readmemh(SINE_TABLE, table_word);

   always @(posedge clk_dp) begin
      ram_sin <= table_word[addr_sin];
      ram_cos <= table_word[addr_cos];
   end

   // Residual phase, rho6 = (rho * 1608 + 128) >>> 8 = (201 * rho + 16) >>> 5
   /* verilator lint_off UNUSEDSIGNAL */
   reg signed [13:0] rho_nine;
   /* verilator lint_on UNUSEDSIGNAL */
   reg signed [11:0] rho_three;
   reg signed [12:0] rho6;
   reg               neg_sin_4;
   reg               neg_cos_4;
   reg               neg_sin_5;
   reg               neg_cos_5;
   reg [15:0]        mag_sin;
   reg [15:0]        mag_cos;

   wire signed [11:0] rho_high = {{4{rho_nine[13]}}, rho_nine[13:6]} + rho_three;

   always @(posedge clk_dp) begin
      rho_nine   <= {{4{rho[9]}}, rho} + {rho[9], rho, 3'b000};
      rho_three  <= {{2{rho[9]}}, rho} + {rho[9], rho, 1'b0};
      neg_sin_4  <= neg_sin_3;
      neg_cos_4  <= neg_cos_3;
      neg_sin_5  <= neg_sin_4;
      neg_cos_5  <= neg_cos_4;
      mag_sin    <= ram_sin;
      mag_cos    <= ram_cos;
      rho6       <= {rho_high, rho_nine[5]} + {12'd0, rho_nine[4]};
   end

   // Signed sine and cosine
   reg signed [16:0] sin_6;
   reg signed [16:0] cos_6;
   reg signed [12:0] rho6_6;
   reg signed [14:0] rho6_triple;

   always @(posedge clk_dp) begin
      sin_6       <= neg_sin_5 ? -$signed({1'b0, mag_sin}) : $signed({1'b0, mag_sin});
      cos_6       <= neg_cos_5 ? -$signed({1'b0, mag_cos}) : $signed({1'b0, mag_cos});
      rho6_6      <= rho6;
      rho6_triple <= {{2{rho6[12]}}, rho6} + {rho6[12], rho6, 1'b0};
   end

   // Phase correction products
   /* verilator lint_off UNUSEDSIGNAL */
   wire signed [23:0] cos_term;
   wire signed [23:0] sin_term;
   /* verilator lint_on UNUSEDSIGNAL */

   rfe_lut_multiply cos_product (
      .clk     (clk_dp),
      .a       (rho6_6),
      .a_triple(rho6_triple),
      .b       (cos_6[16:6]),
      .product (cos_term)
   );

   rfe_lut_multiply sin_product (
      .clk     (clk_dp),
      .a       (rho6_6),
      .a_triple(rho6_triple),
      .b       (sin_6[16:6]),
      .product (sin_term)
   );

   // Align sine and cosine with the products
   reg signed [16:0] sin_7, sin_8, sin_9, sin_10;
   reg signed [16:0] cos_7, cos_8, cos_9, cos_10;

   always @(posedge clk_dp) begin
      sin_7  <= sin_6;
      sin_8  <= sin_7;
      sin_9  <= sin_8;
      sin_10 <= sin_9;
      cos_7  <= cos_6;
      cos_8  <= cos_7;
      cos_9  <= cos_8;
      cos_10 <= cos_9;
   end

   // Corrected sine and cosine, clamped to +-65535 by the top two bits
   reg signed [7:0]  cos_term_high;
   reg               cos_term_round;
   reg signed [7:0]  sin_term_high;
   reg               sin_term_round;
   reg signed [16:0] sin_11;
   reg signed [16:0] cos_11;
   reg signed [17:0] sin_sum;
   reg signed [17:0] cos_sum;
   reg signed [16:0] sin_corrected;
   reg signed [16:0] cos_corrected;

   always @(posedge clk_dp) begin
      cos_term_high  <= cos_term[23:16];
      cos_term_round <= cos_term[15];
      sin_term_high  <= sin_term[23:16];
      sin_term_round <= sin_term[15];
      sin_11         <= sin_10;
      cos_11         <= cos_10;

      // Rounding bits enter as carry-in, the subtraction as ~x + ~bit
      sin_sum <= {sin_11[16], sin_11} + {{10{cos_term_high[7]}}, cos_term_high} + {17'd0, cos_term_round};
      cos_sum <= {cos_11[16], cos_11} + ~{{10{sin_term_high[7]}}, sin_term_high} + {17'd0, ~sin_term_round};

      if (sin_sum[17:16] == 2'b01)
         sin_corrected <= 17'sd65535;
      else if (sin_sum[17:16] == 2'b10 || sin_sum == -18'sd65536)
         sin_corrected <= -17'sd65535;
      else
         sin_corrected <= sin_sum[16:0];

      if (cos_sum[17:16] == 2'b01)
         cos_corrected <= 17'sd65535;
      else if (cos_sum[17:16] == 2'b10 || cos_sum == -18'sd65536)
         cos_corrected <= -17'sd65535;
      else
         cos_corrected <= cos_sum[16:0];
   end

   // Delay lines in LUT RAM
   // The band samples wait 12 cycles for the sine and cosine, and the tag
   // 16 for the products. Each line is a 16-word LUT RAM written every cycle
   // and read 11 or 15 words behind the write, with a register after it.
   // As flop chains they took 416 flops a chain, and with the split tap
   // set's flops HeAP's legaliser then found no site for some ADC flops.
   localparam [3:0] SAMPLE_BACK = 4'd11;
   localparam [3:0] TAG_BACK    = 4'd15;

   reg  [3:0]          delay_write;
   reg  [23:0]         sample_memory [0:15];
   reg  [TAG_BITS-1:0] tag_memory [0:15];
   reg  [23:0]         sample_delayed;
   reg  [TAG_BITS-1:0] tag_delayed;
   integer             word;

   initial begin
      delay_write = 4'd0;
      for (word = 0; word < 16; word = word + 1) begin
         sample_memory[word] = 24'd0;
         tag_memory[word]    = {TAG_BITS{1'b0}};
      end
   end

   wire [3:0] sample_read = delay_write - SAMPLE_BACK;
   wire [3:0] tag_read    = delay_write - TAG_BACK;

   always @(posedge clk_dp) begin
      delay_write                <= delay_write + 4'd1;
      sample_memory[delay_write] <= {in_i, in_q};
      tag_memory[delay_write]    <= in_tag_held;
      sample_delayed             <= sample_memory[sample_read];
      tag_delayed                <= tag_memory[tag_read];
   end

   wire signed [11:0] mixer_a = sample_delayed[23:12];
   wire signed [11:0] mixer_b = sample_delayed[11:0];

   // Mixer operands and products, c = cosc and s = -sinc, k2 held as
   // a * (c - s) and subtracted
   // The operand and product registers are those of the MULT18X18D, so no
   // fabric route lies between them and the multiplier array.
   wire signed [17:0] op_c         = {cos_corrected[16], cos_corrected};
   wire signed [17:0] op_a_plus_b  = {{6{mixer_a[11]}}, mixer_a} + {{6{mixer_b[11]}}, mixer_b};
   wire signed [17:0] op_a         = {{6{mixer_a[11]}}, mixer_a};
   wire signed [17:0] op_b         = {{6{mixer_b[11]}}, mixer_b};
   wire signed [17:0] op_c_minus_s = {sin_corrected[16], sin_corrected} + {cos_corrected[16], cos_corrected};
   wire signed [17:0] op_c_plus_s  = {cos_corrected[16], cos_corrected} - {sin_corrected[16], sin_corrected};

   // The products of these operands fit in 29 bits
   /* verilator lint_off UNUSEDSIGNAL */
   wire signed [35:0] product_1, product_2, product_3;
   /* verilator lint_on UNUSEDSIGNAL */

   rfe_mult18 multiplier_1 (.clk(clk_dp), .a(op_c), .b(op_a_plus_b),  .p(product_1));
   rfe_mult18 multiplier_2 (.clk(clk_dp), .a(op_a), .b(op_c_minus_s), .p(product_2));
   rfe_mult18 multiplier_3 (.clk(clk_dp), .a(op_b), .b(op_c_plus_s),  .p(product_3));

   wire signed [28:0] k1 = product_1[28:0];
   wire signed [28:0] k2 = product_2[28:0];
   wire signed [28:0] k3 = product_3[28:0];

   // Output rounding
   /* verilator lint_off UNUSEDSIGNAL */
   reg signed [28:0] sum_i;
   reg signed [28:0] sum_q;
   /* verilator lint_on UNUSEDSIGNAL */

   always @(posedge clk_dp) begin
      sum_i <= k1 - k3;
      sum_q <= k1 - k2;
      mix_i <= sum_i[28:13] + {15'd0, sum_i[12]};
      mix_q <= sum_q[28:13] + {15'd0, sum_q[12]};
   end

   assign mix_tag = tag_delayed;

endmodule

`default_nettype wire
