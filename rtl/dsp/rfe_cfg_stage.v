// ============================================================================
// rfe_cfg_stage.v : configuration switch at a sample index
// ============================================================================
`default_nettype none

module rfe_cfg_stage #(
   parameter WIDTH = 32,
   parameter LEAD  = 1
) (
   input  wire             clk_dp,
   input  wire             rst_dp,
   input  wire             strobe,
   input  wire [28:0]      index,
   input  wire [WIDTH-1:0] next_value,
   input  wire [28:0]      next_index,
   input  wire             next_valid,
   output reg  [WIDTH-1:0] value
);

   // Pending setting, a registered copy next to this stage, with the index
   // of the sample that triggers the switch
   localparam [28:0] LEAD_SAMPLES = LEAD;

   wire             held_valid;
   wire [28:0]      held_index;
   wire [WIDTH-1:0] held_value;

   rfe_hold #(.WIDTH(WIDTH + 30)) pending (
      .clk (clk_dp),
      .d   ({next_valid, next_index - LEAD_SAMPLES, next_value}),
      .q   ({held_valid, held_index, held_value})
   );

   // With LEAD 1 the value is switched in the cycle after the strobe of
   // sample F-1, so it is in place for the whole of sample F. The compare is
   // registered there, because index and next_index come from opposite ends
   // of the datapath. LEAD 0 switches on the strobe of F itself, for a
   // setting that is still read after the last strobe of the previous frame.
   wire match = strobe && held_valid && (index == held_index);

   generate
      if (LEAD == 1) begin : registered_match
         reg apply;

         always @(posedge clk_dp)
            if (rst_dp) begin
               apply <= 1'b0;
               value <= {WIDTH{1'b0}};
            end else begin
               apply <= match;
               if (apply)
                  value <= held_value;
            end
      end else begin : direct_match
         always @(posedge clk_dp)
            if (rst_dp)
               value <= {WIDTH{1'b0}};
            else if (match)
               value <= held_value;
      end
   endgenerate

endmodule

`default_nettype wire
