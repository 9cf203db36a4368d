// ============================================================================
// burst_start_check.v : burst-start compare against level >= room
// ============================================================================
`default_nettype none

// ctrl_cut is rfe_hyperram_ctrl with the three registers that feed the
// compare turned into inputs and burst_fits brought out by Yosys expose.
module burst_start_check (
   input  wire [9:0]  level,
   input  wire [19:0] address,
   input  wire        first,
   output wire        ok
);

   wire fits;

   ctrl_cut controller (
      .level_q        (level),
      .sample_address (address),
      .head_first_q   (first),
      .burst_fits     (fits)
   );

   // Room left in the 32-sample block of the first sample, 1 to 32
   wire [4:0]  offset = first ? 5'd0 : address[4:0];
   wire [10:0] room   = 11'd32 - {6'd0, offset};

   assign ok = fits == ({1'b0, level} >= room);

endmodule

`default_nettype wire
