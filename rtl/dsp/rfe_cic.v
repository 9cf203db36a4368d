// ============================================================================
// rfe_cic.v : sixth-order CIC decimator by 4
// ============================================================================
`default_nettype none

module rfe_cic #(
   parameter TAG_BITS = 8
) (
   input  wire                clk_dp,
   input  wire                rst_dp,
   input  wire [TAG_BITS-1:0] in_tag,
   input  wire signed [15:0]  in_i,
   input  wire signed [15:0]  in_q,
   output reg                 out_valid,
   output reg  [TAG_BITS-3:0] out_tag,
   output reg  signed [16:0]  out_i,
   output reg  signed [16:0]  out_q
);

   localparam STAGES = 6;
   localparam WIDTH  = 28;

   // Integrators are held at zero for FILL cycles after reset, until the
   // unreset mixer pipeline ahead of them has filled, so that no undefined
   // value enters them.
   localparam FILL = 24;

   // The clear is formed a cycle early and reaches the integrators through
   // one kept register per stage, so that no single net resets all 336
   // integrator bits. It is asserted from the third cycle of a reset and
   // released in the same cycle as a single clear register would be.
   reg [4:0] fill_count;
   reg       clear_early;

   always @(posedge clk_dp)
      if (rst_dp) begin
         fill_count  <= 5'd0;
         clear_early <= 1'b1;
      end else begin
         if (fill_count != FILL)
            fill_count <= fill_count + 5'd1;
         clear_early <= fill_count < FILL - 2;
      end

   wire [STAGES:1] integ_clear;

   genvar copy;
   generate
      for (copy = 1; copy <= STAGES; copy = copy + 1) begin : clear_copy
         rfe_hold #(.RESET(1)) hold (
            .clk (clk_dp),
            .d   (clear_early),
            .q   (integ_clear[copy])
         );
      end
   endgenerate

   reg [WIDTH-1:0] integ_i [1:STAGES];
   reg [WIDTH-1:0] integ_q [1:STAGES];

   integer k;

   always @(posedge clk_dp) begin
      if (integ_clear[1]) begin
         integ_i[1] <= {WIDTH{1'b0}};
         integ_q[1] <= {WIDTH{1'b0}};
      end else begin
         integ_i[1] <= integ_i[1] + {{(WIDTH-16){in_i[15]}}, in_i};
         integ_q[1] <= integ_q[1] + {{(WIDTH-16){in_q[15]}}, in_q};
      end
      for (k = 2; k <= STAGES; k = k + 1)
         if (integ_clear[k]) begin
            integ_i[k] <= {WIDTH{1'b0}};
            integ_q[k] <= {WIDTH{1'b0}};
         end else begin
            integ_i[k] <= integ_i[k] + integ_i[k-1];
            integ_q[k] <= integ_q[k] + integ_q[k-1];
         end
   end

   // Tag of the last integrator output
   reg [TAG_BITS*STAGES-1:0] tag_pipe;

   always @(posedge clk_dp)
      tag_pipe <= {tag_pipe[TAG_BITS*(STAGES-1)-1:0], in_tag};

   wire [TAG_BITS-1:0] integ_tag = tag_pipe[TAG_BITS*STAGES-1 -: TAG_BITS];

   // Combs on every fourth sample
   reg [WIDTH-1:0]    comb_i  [1:STAGES];
   reg [WIDTH-1:0]    comb_q  [1:STAGES];
   reg [WIDTH-1:0]    delay_i [1:STAGES];
   reg [WIDTH-1:0]    delay_q [1:STAGES];
   reg [STAGES:1]     comb_valid;
   reg [TAG_BITS-3:0] comb_tag [1:STAGES];
   integer            c;

   always @(posedge clk_dp) begin
      if (rst_dp)
         comb_valid <= {STAGES{1'b0}};
      else
         comb_valid <= {comb_valid[STAGES-1:1], integ_tag[1:0] == 2'd3};

      if (rst_dp) begin
         for (c = 1; c <= STAGES; c = c + 1) begin
            delay_i[c] <= {WIDTH{1'b0}};
            delay_q[c] <= {WIDTH{1'b0}};
         end
      end else begin
         if (integ_tag[1:0] == 2'd3) begin
            delay_i[1] <= integ_i[STAGES];
            delay_q[1] <= integ_q[STAGES];
         end
         for (c = 2; c <= STAGES; c = c + 1)
            if (comb_valid[c-1]) begin
               delay_i[c] <= comb_i[c-1];
               delay_q[c] <= comb_q[c-1];
            end
      end

      if (integ_tag[1:0] == 2'd3) begin
         comb_i[1]   <= integ_i[STAGES] - delay_i[1];
         comb_q[1]   <= integ_q[STAGES] - delay_q[1];
         comb_tag[1] <= integ_tag[TAG_BITS-1:2];
      end
      for (c = 2; c <= STAGES; c = c + 1)
         if (comb_valid[c-1]) begin
            comb_i[c]   <= comb_i[c-1] - delay_i[c];
            comb_q[c]   <= comb_q[c-1] - delay_q[c];
            comb_tag[c] <= comb_tag[c-1];
         end
   end

   // Output scaling by 2^-11 with rounding
   always @(posedge clk_dp) begin
      if (rst_dp)
         out_valid <= 1'b0;
      else
         out_valid <= comb_valid[STAGES];

      if (comb_valid[STAGES]) begin
         out_i   <= comb_i[STAGES][WIDTH-1:11] + {16'd0, comb_i[STAGES][10]};
         out_q   <= comb_q[STAGES][WIDTH-1:11] + {16'd0, comb_q[STAGES][10]};
         out_tag <= comb_tag[STAGES];
      end
   end

endmodule

`default_nettype wire
