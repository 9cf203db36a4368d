// ============================================================================
// rfe_handshake.v : toggle handshake carrying a held bus
// ============================================================================
`default_nettype none

module rfe_handshake #(
   parameter WIDTH = 32
) (
   input  wire             src_clk,
   input  wire             src_rst,
   input  wire [WIDTH-1:0] src_data,
   input  wire             src_send,
   output wire             src_busy,

   input  wire             dst_clk,
   input  wire             dst_rst,
   output reg  [WIDTH-1:0] dst_data,
   output reg              dst_valid
);

   // Joint reset
   // Either reset clears both toggles, so the two ends never come out of a
   // one-sided reset with mismatched toggles and a phantom transfer.
   wire src_reset;
   wire dst_reset;

   rfe_crossing_reset cross_reset (
      .clk_a       (src_clk),
      .rst_a       (src_rst),
      .clk_b       (dst_clk),
      .rst_b       (dst_rst),
      .rst_cross_a (src_reset),
      .rst_cross_b (dst_reset)
   );

   // Source side
   reg             request;
   reg             acknowledge;
   reg [WIDTH-1:0] held;
   wire            acknowledge_sync;

   rfe_sync #(.WIDTH(1), .STAGES(2)) sync_acknowledge (
      .clk (src_clk),
      .d   (acknowledge),
      .q   (acknowledge_sync)
   );

   assign src_busy = src_reset | (request ^ acknowledge_sync);

   always @(posedge src_clk)
      if (src_reset) begin
         request <= 1'b0;
         held    <= {WIDTH{1'b0}};
      end else if (src_send && !src_busy) begin
         request <= ~request;
         held    <= src_data;
      end

   // Destination side
   wire request_sync;

   rfe_sync #(.WIDTH(1), .STAGES(2)) sync_request (
      .clk (dst_clk),
      .d   (request),
      .q   (request_sync)
   );

   // The load enable is registered, because it reaches every bit of a wide
   // bus. The acknowledge toggles in the cycle of the load, so the held bus
   // is still stable when it is sampled.
   reg load;

   always @(posedge dst_clk)
      if (dst_reset) begin
         acknowledge <= 1'b0;
         dst_valid   <= 1'b0;
         load        <= 1'b0;
      end else begin
         load      <= (request_sync ^ acknowledge) & ~load;
         dst_valid <= load;
         if (load)
            acknowledge <= request_sync;
      end

   // The held bus has been stable for three destination cycles when it is
   // loaded, so it is sampled here without a synchronizer.
   always @(posedge dst_clk)
      if (dst_rst)
         dst_data <= {WIDTH{1'b0}};
      else if (load)
         dst_data <= held;

endmodule

`default_nettype wire
