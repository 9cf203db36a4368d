// ============================================================================
// rfe_channel_fir.v : symmetric channel FIR decimating by 2
// ============================================================================
`default_nettype none

module rfe_channel_fir #(
   parameter INDEX_BITS = 6
) (
   input  wire                  clk_dp,
   input  wire                  rst_dp,
   input  wire                  in_valid,
   input  wire [INDEX_BITS-1:0] in_index,
   input  wire signed [16:0]    in_i,
   input  wire signed [16:0]    in_q,
   output reg                   out_valid,
   output reg  signed [17:0]    out_i,
   output reg  signed [17:0]    out_q
);

   /* verilator lint_off UNUSEDPARAM */
`include "fir_coeffs.vh"
   /* verilator lint_on UNUSEDPARAM */

   // Each lane takes four coefficient pairs per output, I then Q
   localparam LANES     = FIR_UNIQUE / 4;
   localparam ACC_WIDTH = 41;
   localparam LATENCY   = 20;

   // Sequencer, started by every odd decimator output
   wire trigger = in_valid && in_index[0];

   // Index distance from the newest to the oldest sample of the window
   localparam [INDEX_BITS-1:0] SPAN = FIR_TAPS[INDEX_BITS-1:0] - {{(INDEX_BITS-1){1'b0}}, 1'b1};

   reg [2:0]            slot_a;
   reg [INDEX_BITS-1:0] base_a;
   reg [INDEX_BITS-1:0] base_far_a;

   always @(posedge clk_dp)
      if (trigger) begin
         slot_a     <= 3'd0;
         base_a     <= in_index;
         base_far_a <= in_index - SPAN;
      end else
         slot_a     <= slot_a + 3'd1;

   // Slot label per stage
   reg [2:0] slot_b, slot_c, slot_d, slot_e, slot_f, slot_g;
   reg [2:0] slot_h, slot_i, slot_j;

   always @(posedge clk_dp) begin
      slot_b <= slot_a;
      slot_c <= slot_b;
      slot_d <= slot_c;
      slot_e <= slot_d;
      slot_f <= slot_e;
      slot_g <= slot_f;
      slot_h <= slot_g;
      slot_i <= slot_h;
      slot_j <= slot_i;
   end

   // Q products follow their I product by one slot
   wire [1:0] coef_pair_d = slot_d[2:1] - {1'b0, ~slot_d[0]};

   // Product lanes
   wire signed [35:0] lane_product [0:7];

   genvar m;
   generate
      for (m = 0; m < 8; m = m + 1) begin : lane
         if (m < LANES) begin : used

            // Delay line copy for this lane
            (* ram_style = "block" *)
            reg [33:0] line [0:(1<<INDEX_BITS)-1];
            reg [INDEX_BITS-1:0] read_addr;
            reg [33:0]           ram_word;
            reg [33:0]           word;

            always @(posedge clk_dp) begin
               if (in_valid)
                  line[in_index] <= {in_i, in_q};
               ram_word <= line[read_addr];
            end

            localparam [INDEX_BITS-1:0] LANE_BASE = 4 * m;

            wire [INDEX_BITS-1:0] pair_index = LANE_BASE + {{(INDEX_BITS-2){1'b0}}, slot_a[2:1]};

            always @(posedge clk_dp) begin
               if (slot_a[0])
                  read_addr <= base_far_a + pair_index;
               else
                  read_addr <= base_a - pair_index;
               word <= ram_word;
            end

            // Symmetric pre-add
            reg signed [16:0] hold_i;
            reg signed [16:0] hold_q;
            reg signed [17:0] pair_q;
            wire signed [17:0] sum_i = hold_i + $signed(word[33:17]);
            wire signed [17:0] sum_q = hold_q + $signed(word[16:0]);

            always @(posedge clk_dp)
               if (slot_d[0])
                  pair_q <= sum_q;
               else begin
                  hold_i <= word[33:17];
                  hold_q <= word[16:0];
               end

            // Coefficient and multiply
            // Operand and coefficient are formed a cycle ahead into fabric
            // registers that feed only the MULT18X18D input registers, and
            // the product register is that of the cell. The I sum goes
            // straight to the operand, the Q sum a cycle later.
            reg signed [17:0] coef;
            reg signed [17:0] operand;
            wire signed [35:0] product;

            wire [17:0] coef_0 = FIR_COEFFS[18 * (4 * m)     +: 18];
            wire [17:0] coef_1 = FIR_COEFFS[18 * (4 * m + 1) +: 18];
            wire [17:0] coef_2 = FIR_COEFFS[18 * (4 * m + 2) +: 18];
            wire [17:0] coef_3 = FIR_COEFFS[18 * (4 * m + 3) +: 18];

            always @(posedge clk_dp) begin
               case (coef_pair_d)
                  2'd0:    coef <= coef_0;
                  2'd1:    coef <= coef_1;
                  2'd2:    coef <= coef_2;
                  default: coef <= coef_3;
               endcase
               operand <= slot_d[0] ? sum_i : pair_q;
            end

            rfe_mult18 multiplier (
               .clk (clk_dp),
               .a   (operand),
               .b   (coef),
               .p   (product)
            );

            assign lane_product[m] = product;

         end else begin : unused
            assign lane_product[m] = 36'sd0;
         end
      end
   endgenerate

   // Adder tree over the lanes
   reg signed [36:0] level_1 [0:3];
   reg signed [37:0] level_2 [0:1];
   reg signed [38:0] level_3;

   integer u;

   always @(posedge clk_dp) begin
      for (u = 0; u < 4; u = u + 1)
         level_1[u] <= lane_product[2*u] + lane_product[2*u+1];
      for (u = 0; u < 2; u = u + 1)
         level_2[u] <= level_1[2*u] + level_1[2*u+1];
      level_3 <= level_2[0] + level_2[1];
   end

   // Accumulator, I and Q alternate and rotate through two registers
   reg signed [ACC_WIDTH-1:0] acc_new;
   reg signed [ACC_WIDTH-1:0] acc_old;

   wire first_pair = (slot_j == 3'd1) || (slot_j == 3'd2);

   always @(posedge clk_dp) begin
      acc_new <= (first_pair ? {ACC_WIDTH{1'b0}} : acc_old) + {{(ACC_WIDTH-39){level_3[38]}}, level_3};
      acc_old <= acc_new;
   end

   // Rounding and saturation
   reg                        done_k;
   reg signed [ACC_WIDTH-17:0] round_i;
   reg signed [ACC_WIDTH-17:0] round_q;

   always @(posedge clk_dp) begin
      done_k <= slot_j == 3'd0;
      if (done_k) begin
         round_i <= {acc_old[ACC_WIDTH-1], acc_old[ACC_WIDTH-1:17]} + {{(ACC_WIDTH-17){1'b0}}, acc_old[16]};
         round_q <= {acc_new[ACC_WIDTH-1], acc_new[ACC_WIDTH-1:17]} + {{(ACC_WIDTH-17){1'b0}}, acc_new[16]};
      end
   end

   function signed [17:0] saturate_18;
      input signed [ACC_WIDTH-17:0] value;
      if (value > 131071)
         saturate_18 = 18'sd131071;
      else if (value < -131072)
         saturate_18 = -18'sd131072;
      else
         saturate_18 = value[17:0];
   endfunction

   // Output valid follows each trigger by a fixed delay
   reg [LATENCY-1:0] valid_pipe;

   always @(posedge clk_dp) begin
      if (rst_dp)
         valid_pipe <= {LATENCY{1'b0}};
      else
         valid_pipe <= {valid_pipe[LATENCY-2:0], trigger};

      out_valid <= valid_pipe[LATENCY-1] && !rst_dp;
      out_i     <= saturate_18(round_i);
      out_q     <= saturate_18(round_q);
   end

endmodule

`default_nettype wire
