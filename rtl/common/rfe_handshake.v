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
   wire rst_either = src_rst | dst_rst;
   /* verilator lint_off SYNCASYNCNET */
   wire src_reset_early;
   /* verilator lint_on SYNCASYNCNET */
   wire dst_reset;
   reg  src_reset;
   reg  busy;

   rfe_reset_sync #(.STAGES(2)) sync_src (
      .clk     (src_clk),
      .rst_in  (rst_either),
      .rst_out (src_reset_early)
   );

   rfe_reset_sync #(.STAGES(3)) sync_dst (
      .clk     (dst_clk),
      .rst_in  (rst_either),
      .rst_out (dst_reset)
   );

   initial begin
      src_reset = 1'b1;
      busy      = 1'b1;
   end

   always @(posedge src_clk or posedge rst_either)
      if (rst_either)
         src_reset <= 1'b1;
      else
         src_reset <= src_reset_early;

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

   wire send_taken   = src_send & ~busy;
   wire request_next = ~src_reset & (request ^ send_taken);

   // Busy flag
   // src_busy is a register, because its users sit with the source logic and
   // often far from the crossing. It rises with the request toggle and falls
   // one cycle after the synchronized acknowledge matches. The stage before
   // src_reset sets it, so it is high in every cycle of src_reset.
   always @(posedge src_clk or posedge src_reset_early)
      if (src_reset_early)
         busy <= 1'b1;
      else
         busy <= request_next ^ acknowledge_sync;

   assign src_busy = busy;

   always @(posedge src_clk)
      if (src_reset) begin
         request <= 1'b0;
         held    <= {WIDTH{1'b0}};
      end else if (send_taken) begin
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
