// ============================================================================
// mult_stand_in.v : registered operand concatenation for proofs
// ============================================================================
`default_nettype none

// Replaces rfe_mult18 in the bounded check of the retimed AGC and in the
// estimator feed proof. The product register holds both operands instead
// of their product, with the same two register stages, because SAT does
// not finish on two multipliers that work a cycle apart, nor on the two
// copies of the feed's multiplier.
module rfe_mult18 (
   input  wire               clk,
   input  wire signed [17:0] a,
   input  wire signed [17:0] b,
   output wire signed [35:0] p
);

   reg signed [17:0] a_q, b_q;
   reg signed [35:0] p_q;

   always @(posedge clk) begin
      a_q <= a;
      b_q <= b;
      p_q <= {a_q, b_q};
   end

   assign p = p_q;

endmodule

`default_nettype wire
