// ============================================================================
// rfe_reset_leaf.v : kept reset register, asynchronous assert
// ============================================================================
`default_nettype none

// Every instance stays a hierarchy of its own, so that yosys cannot merge
// the leaves of one tree into a single wide net again. A leaf asserts with
// its input and releases on the next clock edge, so it adds one cycle to the
// release only.
(* keep_hierarchy *)
module rfe_reset_leaf (
   input  wire clk,
   input  wire rst_in,
   output reg  rst_out
);

   initial
      rst_out = 1'b1;

   always @(posedge clk or posedge rst_in)
      if (rst_in)
         rst_out <= 1'b1;
      else
         rst_out <= 1'b0;

endmodule

`default_nettype wire
