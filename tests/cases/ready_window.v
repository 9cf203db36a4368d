// ============================================================================
// ready_window.v : bank window test of the slot assembly, two forms
// ============================================================================
`default_nettype none

// The release form: the distance from bank_state_from is in [-64, -1]
module ready_window_before (
   input  wire [28:0] index,
   input  wire [28:0] from,
   output wire        in_window
);

   wire [28:0] since_swap = index - from;

   assign in_window = since_swap[28] && (&since_swap[27:6]);

endmodule

// The form of rfe_datapath: the borrows of the index and of the index plus
// 64, which the datapath registers a cycle ahead, less the swap index
module ready_window_after (
   input  wire [28:0] index,
   input  wire [28:0] from,
   output wire        in_window
);

   wire [29:0] index_ahead = {1'b0, index} + 30'd64;
   wire [29:0] to_from     = {1'b0, index} - {1'b0, from};
   wire [29:0] ahead_from  = {1'b0, index_ahead[28:0]} - {1'b0, from};

   assign in_window = index_ahead[29] ? (to_from[29] | !ahead_from[29]) : (to_from[29] & !ahead_from[29]);

endmodule

`default_nettype wire
