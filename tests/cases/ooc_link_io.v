// ============================================================================
// ooc_link_io.v : fabric stand-in for link_io, out-of-context runs
// ============================================================================
`default_nettype none

module link_io (
   input  wire        clk_dp,
   input  wire        clk_link_pll,
   input  wire        eclk_stop,
   input  wire        div_reset,
   output wire        clk_link,

   input  wire [39:0] tx_data,
   input  wire [3:0]  tx_frame,

   output wire [9:0]  link_data_pad,
   output wire        link_clk_pad,
   output wire        link_frame_pad
);

   // The PLL output stands in for the divider, so clk_link is a port clock.
   assign clk_link = clk_link_pll;

   // Every gearing input ends on a register of clk_link, as in the IOLOGIC
   reg  [39:0] data_held;
   reg  [3:0]  frame_held;
   reg         reset_held;
   reg         stop_held;

   always @(posedge clk_link) begin
      data_held  <= tx_data;
      frame_held <= tx_frame;
      reset_held <= div_reset;
      stop_held  <= eclk_stop;
   end

   genvar lane;
   generate
      for (lane = 0; lane < 10; lane = lane + 1) begin : data_lane
         assign link_data_pad[lane] = ^data_held[39-4*lane -: 4];
      end
   endgenerate

   // clk_dp reaches the I/O module only for the gearing reset copies
   wire unused_clk_dp = clk_dp;

   assign link_clk_pad   = reset_held ^ stop_held;
   assign link_frame_pad = ^frame_held;

endmodule

`default_nettype wire
