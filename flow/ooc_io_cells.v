// ============================================================================
// ooc_io_cells.v : fabric stand-ins for I/O cells, out-of-context runs
// ============================================================================
`default_nettype none

// Both data inputs end on a register of SCLK, as they do in the I/O cell
module ooc_oddr (
   input  wire SCLK,
   input  wire RST,
   input  wire D0,
   input  wire D1,
   output wire Q
);

   reg first;
   reg second;

   always @(posedge SCLK) begin
      first  <= D0;
      second <= D1;
   end

   assign Q = first ^ second ^ RST;

endmodule

// The tap controls have no fabric stand-in, so the controller's LOADN and
// MOVE registers are pruned out of context
module ooc_delay #(
   parameter DEL_MODE  = "USER_DEFINED",
   parameter DEL_VALUE = 0
) (
   input  wire A,
   input  wire LOADN,
   input  wire MOVE,
   input  wire DIRECTION,
   output wire Z,
   output wire CFLAG
);

   assign Z     = A;
   assign CFLAG = 1'b0;

endmodule

// A DCCA fed from fabric makes router1 assert out of context, so the clock
// buffer is a gate here
module ooc_clock_buffer (
   input  wire CLKI,
   input  wire CE,
   output wire CLKO
);

   assign CLKO = CLKI & CE;

endmodule

// The pad is read back only, so the port stays an input out of context
module ooc_pad (
   input  wire I,
   input  wire T,
   output wire O,
   inout  wire B
);

   assign O = B;

endmodule

`default_nettype wire
