// ============================================================================
// rfe_read_group.v : read multiplexer group of one source
// ============================================================================
`default_nettype none

// Every group is kept as a hierarchy of its own, so its AND-OR sits beside
// the block whose status it reads and only 32 bits reach the register file.
// A single flat multiplexer drew every status bit of the device into one
// spot, which the router could not clear.
(* keep_hierarchy *)
module rfe_read_group #(
   parameter COUNT = 1,
   parameter LANES = 1
) (
   input  wire [COUNT-1:0]    select,
   input  wire [32*COUNT-1:0] values,
   input  wire                lane_select,
   input  wire [3:0]          lane,
   input  wire [9*LANES-1:0]  lane_values,
   output reg  [31:0]         value
);

   integer index;

   always @(*) begin
      value = 32'd0;
      for (index = 0; index < COUNT; index = index + 1)
         value = value | ({32{select[index]}} & values[32*index +: 32]);
      if (lane_select)
         value = value | {23'd0, lane_values[9*lane +: 9]};
   end

endmodule

`default_nettype wire
