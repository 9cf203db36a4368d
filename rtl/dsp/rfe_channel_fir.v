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

   // Lane m multiplies by h[4m] to h[4m+3], each held for an I and a Q
   // product. Lane 0 takes the smallest coefficients from logic, lanes 1 to 4
   // take theirs from a coefficient ROM in one block RAM. The ROM gives two
   // coefficients a cycle and every lane loads one in two cycles, so lanes 0,
   // 3 and 4 run one cycle behind lanes 1 and 2 and the ROM serves the two
   // groups in alternate cycles.
   localparam LANES     = 5;
   localparam ACC_WIDTH = 41;
   localparam LATENCY   = 20;

   // Sequencer, started by every odd decimator output
   wire trigger = in_valid && in_index[0];

   reg [2:0]            slot_a;
   reg [INDEX_BITS-1:0] base_a;
   reg [INDEX_BITS-1:0] base_b;

   always @(posedge clk_dp) begin
      if (trigger) begin
         slot_a <= 3'd0;
         base_a <= in_index;
      end else
         slot_a <= slot_a + 3'd1;
      base_b <= base_a;
   end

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

   // Read offsets from the newest sample, one per slot
   // Even slots read the near sample of pair k, 4m + k before the newest,
   // odd slots the far one, FIR_TAPS - 1 - 4m - k before it.
   function [8*INDEX_BITS-1:0] offset_table;
      input integer lane_base;
      integer slot;
      /* verilator lint_off UNUSEDSIGNAL */
      integer offset;
      /* verilator lint_on UNUSEDSIGNAL */
      begin
         offset_table = {8*INDEX_BITS{1'b0}};
         for (slot = 0; slot < 8; slot = slot + 1) begin
            if (slot % 2 == 1)
               offset = lane_base + slot / 2 + 1 - FIR_TAPS;
            else
               offset = -(lane_base + slot / 2);
            offset_table[INDEX_BITS*slot +: INDEX_BITS] = offset[INDEX_BITS-1:0];
         end
      end
   endfunction

   // Coefficient ROM
   // Word {0, p} holds h[8+p] and h[4+p] for lanes 2 and 1, word {1, p}
   // holds h[16+p] and h[12+p] for lanes 4 and 3. Each word is read in the
   // cycle before its lanes load it.
   function [35:0] rom_init;
      input integer address;
      integer low_lane;
      begin
         low_lane = (address >= 4) ? 3 : 1;
         rom_init = {FIR_COEFFS[18 * (4 * low_lane + 4 + address % 4) +: 18],
                     FIR_COEFFS[18 * (4 * low_lane + address % 4) +: 18]};
      end
   endfunction

   (* ram_style = "block" *)
   reg [35:0] coefficient_rom [0:7];
   reg [35:0] rom_word;

   integer address;

   initial
      for (address = 0; address < 8; address = address + 1)
         coefficient_rom[address] = rom_init(address);

   always @(posedge clk_dp)
      rom_word <= coefficient_rom[{slot_d[0], slot_d[2:1]}];

   // Product lanes
   wire signed [35:0] lane_product [0:LANES-1];

   genvar m;
   generate
      for (m = 0; m < LANES; m = m + 1) begin : lane

         localparam LAG = (m == 0) || (m == 3) || (m == 4);

         // Stage labels of this lane
         wire [2:0]            slot_read = LAG ? slot_b : slot_a;
         wire                  word_odd  = LAG ? slot_e[0] : slot_d[0];
         wire [INDEX_BITS-1:0] base      = LAG ? base_b : base_a;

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

         localparam [8*INDEX_BITS-1:0] OFFSETS = offset_table(4 * m);

         always @(posedge clk_dp) begin
            read_addr <= base + OFFSETS[INDEX_BITS*slot_read +: INDEX_BITS];
            word      <= ram_word;
         end

         // Symmetric pre-add
         reg signed [16:0] hold_i;
         reg signed [16:0] hold_q;
         reg signed [17:0] pair_q;
         wire signed [17:0] sum_i = hold_i + $signed(word[33:17]);
         wire signed [17:0] sum_q = hold_q + $signed(word[16:0]);

         always @(posedge clk_dp)
            if (word_odd)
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

         if (m == 0) begin : from_logic
            // Q products follow their I product by one slot
            wire [1:0] coef_pair = slot_e[2:1] - {1'b0, ~slot_e[0]};

            always @(posedge clk_dp)
               case (coef_pair)
                  2'd0:    coef <= FIR_COEFFS[0 +: 18];
                  2'd1:    coef <= FIR_COEFFS[18 +: 18];
                  2'd2:    coef <= FIR_COEFFS[36 +: 18];
                  default: coef <= FIR_COEFFS[54 +: 18];
               endcase
         end else begin : from_rom
            // Loaded with the I sum, held for the Q sum
            always @(posedge clk_dp)
               if (word_odd)
                  coef <= (m % 2 == 0) ? rom_word[35:18] : rom_word[17:0];
         end

         always @(posedge clk_dp)
            operand <= word_odd ? sum_i : pair_q;

         rfe_mult18 multiplier (
            .clk (clk_dp),
            .a   (operand),
            .b   (coef),
            .p   (product)
         );

         assign lane_product[m] = product;
      end
   endgenerate

   // Adder tree over the lanes
   // Lanes 1 and 2 are a cycle ahead, so their sum joins lane 0 a level on.
   reg signed [36:0] lead_sum;
   reg signed [36:0] level_1_upper;
   reg signed [37:0] level_1_lower;
   reg signed [38:0] level_2;

   always @(posedge clk_dp) begin
      lead_sum      <= lane_product[1] + lane_product[2];
      level_1_upper <= lane_product[3] + lane_product[4];
      level_1_lower <= lead_sum + $signed({{2{lane_product[0][35]}}, lane_product[0]});
      level_2       <= $signed({{2{level_1_upper[36]}}, level_1_upper}) + level_1_lower;
   end

   // Accumulator, I and Q alternate and rotate through two registers
   reg signed [ACC_WIDTH-1:0] acc_new;
   reg signed [ACC_WIDTH-1:0] acc_old;

   wire first_pair = (slot_j == 3'd1) || (slot_j == 3'd2);

   always @(posedge clk_dp) begin
      acc_new <= (first_pair ? {ACC_WIDTH{1'b0}} : acc_old) + {{(ACC_WIDTH-39){level_2[38]}}, level_2};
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
