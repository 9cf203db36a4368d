// ============================================================================
// rfe_link_write.v : slot intake and link FIFO write side
// ============================================================================
`default_nettype none

module rfe_link_write #(
   parameter FRAME_LOG2 = 6,
   parameter SLOT_PHASE = 0
) (
   input  wire         clk_dp,
   input  wire         rst_cross,
   input  wire         rst_lock,
   input  wire [31:0]  dp_count,

   input  wire         slot_strobe,
   input  wire [28:0]  slot_index,
   input  wire [255:0] slot_payload,
   input  wire [1:0]   slot_band_ok,
   input  wire [7:0]   slot_carrier_ok,
   input  wire [63:0]  slot_gain,
   input  wire [63:0]  slot_state,
   input  wire [15:0]  aux_slot8,
   input  wire [15:0]  aux_slot9,

   output wire         fifo_write,
   output wire [287:0] fifo_entry,
   input  wire         fifo_full,
   input  wire         fifo_full_running,

   output reg  [15:0]  index_lag,
   output reg  [7:0]   slot_errors,
   output reg  [7:0]   overflows
);

   // Slot number within the frame
   localparam [8:0] SLOT_SPAN = 9'd1 << FRAME_LOG2;
   localparam [7:0] SLOT_MASK = SLOT_SPAN[7:0] - 8'd1;

   wire [7:0] slot_number = slot_index[7:0] & SLOT_MASK;
   wire       frame_start = (slot_number == 8'd0);

   // Auxiliary word
   reg [15:0] aux_word;

   always @(*)
      if (slot_number < 8'd8)
         aux_word = {slot_gain[8*slot_number[2:0] +: 8], slot_state[8*slot_number[2:0] +: 8]};
      else if (slot_number == 8'd8)
         aux_word = aux_slot8;
      else if (slot_number == 8'd9)
         aux_word = aux_slot9;
      else
         aux_word = 16'h0000;

   // Start at a frame boundary
   // Only a slot that opens a frame starts the write side after a reset, so
   // the first entry that the link reads is slot 0 of a frame.
   // fifo_full also covers the FIFO's own copy of the joint reset.
   // writing is set by the opening slot alone, not by accept, so the flag
   // is not a loop through the FIFO's write logic.
   reg  writing;
   wire opening = slot_strobe & ~fifo_full & frame_start;
   wire accept  = slot_strobe & ~rst_cross & ~fifo_full & (writing | frame_start);

   always @(posedge clk_dp)
      if (rst_cross)
         writing <= 1'b0;
      else if (opening)
         writing <= 1'b1;

   assign fifo_write = accept;
   assign fifo_entry = {slot_payload, slot_carrier_ok, slot_band_ok, aux_word, slot_index[5:0]};

   // Index lag
   // The lag of slot_index behind dp_count[31:3] is measured on every slot
   // and kept through every reset, so the link numbers its slots, empty ones
   // too, by slot_index. The interface specification makes the lag zero.
   reg  [28:0] lag_full;
   reg         lag_known;
   wire [28:0] lag_now = dp_count[31:3] - slot_index;
   wire        measure = slot_strobe & ~rst_cross;

   initial begin
      lag_full  = 29'd0;
      lag_known = 1'b0;
   end

   always @(posedge clk_dp)
      if (measure) begin
         lag_full  <= lag_now;
         lag_known <= 1'b1;
      end

   always @(*)
      index_lag = lag_full[15:0];

   // Contract checks
   wire off_phase = measure &
                    ((dp_count[2:0] != SLOT_PHASE) || (lag_known && lag_now != lag_full));

   // The error count is a status, so the check is registered before it
   reg off_phase_seen;

   initial
      off_phase_seen = 1'b0;

   always @(posedge clk_dp)
      off_phase_seen <= off_phase;

   always @(posedge clk_dp or posedge rst_lock)
      if (rst_lock) begin
         slot_errors <= 8'd0;
         overflows   <= 8'd0;
      end else begin
         if (off_phase_seen && slot_errors != 8'hFF)
            slot_errors <= slot_errors + 1'b1;
         // A slot refused while the FIFO is in its own reset is not counted:
         // fifo_full_running is clear throughout that reset.
         if (slot_strobe && writing && fifo_full_running && overflows != 8'hFF)
            overflows <= overflows + 1'b1;
      end

endmodule

`default_nettype wire
