// ============================================================================
// link_io.v : link edge clocks, divider and output gearing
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

   // Gearing reset copies
   // Every RST input takes its own clk_dp register, held apart from its
   // copies, so the placer pulls each copy next to its own cell. The crossing
   // into the I/O cells is then a short route wherever the phase check is
   // placed.
   wire [12:0] cell_reset;

   genvar index;
   generate
      for (index = 0; index < 13; index = index + 1) begin : reset_copy
         rfe_hold #(
            .WIDTH (1),
            .RESET (1)
         ) copy (
            .clk (clk_dp),
            .d   (div_reset),
            .q   (cell_reset[index])
         );
      end
   endgenerate

   // Edge clock for banks 2 and 3
   // The bridge takes the PLL output directly and its synchronizer drives the
   // edge clock of both banks. An ECLKSYNCB output cannot feed the bridge,
   // and a constant on CLK1 has no dedicated route, so both inputs carry the
   // PLL output and SEL holds CLK0.
   wire clk_bridge;
   wire clk_link_edge;

   ECLKBRIDGECS bridge (
      .CLK0   (clk_link_pll),
      .CLK1   (clk_link_pll),
      .SEL    (1'b0),
      .ECSOUT (clk_bridge)
   );

   ECLKSYNCB edge_sync (
      .ECLKI (clk_bridge),
      .STOP  (eclk_stop),
      .ECLKO (clk_link_edge)
   );

   CLKDIVF #(
      .DIV ("2.0"),
      .GSR ("DISABLED")
   ) divider (
      .CLKI    (clk_link_edge),
      .RST     (cell_reset[12]),
      .ALIGNWD (1'b0),
      .CDIVX   (clk_link)
   );

   // Data lanes
   genvar lane;
   generate
      for (lane = 0; lane < 10; lane = lane + 1) begin : data_lane
         ODDRX2F #(.GSR ("DISABLED")) gearing (
            .SCLK (clk_link),
            .ECLK (clk_link_edge),
            .RST  (cell_reset[lane]),
            .D0   (tx_data[39-4*lane]),
            .D1   (tx_data[38-4*lane]),
            .D2   (tx_data[37-4*lane]),
            .D3   (tx_data[36-4*lane]),
            .Q    (link_data_pad[lane])
         );
      end
   endgenerate

   // Forwarded clock and frame
   ODDRX2F #(.GSR ("DISABLED")) clock_gearing (
      .SCLK (clk_link),
      .ECLK (clk_link_edge),
      .RST  (cell_reset[10]),
      .D0   (1'b1),
      .D1   (1'b0),
      .D2   (1'b1),
      .D3   (1'b0),
      .Q    (link_clk_pad)
   );

   ODDRX2F #(.GSR ("DISABLED")) frame_gearing (
      .SCLK (clk_link),
      .ECLK (clk_link_edge),
      .RST  (cell_reset[11]),
      .D0   (tx_frame[3]),
      .D1   (tx_frame[2]),
      .D2   (tx_frame[1]),
      .D3   (tx_frame[0]),
      .Q    (link_frame_pad)
   );

endmodule

`default_nettype wire
