// ============================================================================
// rfe_count_index.v : output index of one chain, from the sample count
// ============================================================================
`default_nettype none

// Each chain takes the index of its outputs from the shared sample count
// through a subtractor and register of its own. The instance is kept as a
// hierarchy, because yosys merges identical subtractors of a flat netlist
// and one merged copy would then feed the index registers of chains on both
// sides of the device.
(* keep_hierarchy *)
module rfe_count_index #(
   parameter OFFSET = 0,
   parameter SHIFT  = 3
) (
   input  wire             clk,
   input  wire [31:0]      count,
   output reg  [31-SHIFT:0] index
);

   // The low bits of the difference are dropped
   /* verilator lint_off UNUSEDSIGNAL */
   wire [31:0] behind = count - OFFSET;
   /* verilator lint_on UNUSEDSIGNAL */

   always @(posedge clk)
      index <= behind[31:SHIFT];

endmodule

`default_nettype wire
