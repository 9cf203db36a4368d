// ============================================================================
// rfe_sample_counter.v : one copy of the datapath sample counter
// ============================================================================
`default_nettype none

// Each block that reads dp_count takes a counter of its own, kept as a
// hierarchy so that yosys cannot merge the copies. Every copy is cleared by
// the same reset and counts the same clock, so all copies hold one value.
(* keep_hierarchy *)
module rfe_sample_counter (
   input  wire        clk,
   input  wire        rst,
   output reg  [31:0] count
);

   always @(posedge clk)
      if (rst)
         count <= 32'd0;
      else
         count <= count + 32'd1;

endmodule

`default_nettype wire
