// ============================================================================
// rfe_dp_config.v : datapath configuration crossing and frame scheduling
// ============================================================================
`default_nettype none

// Part-selects of wider words leave some bits unused
/* verilator lint_off UNUSEDSIGNAL */

module rfe_dp_config #(
   parameter WIDTH      = 209,
   parameter GROUP_BITS = 64,
   parameter FRAME_LOG2 = 6
) (
   input  wire             clk_reg,
   input  wire             rst_reg,
   input  wire [WIDTH-1:0] reg_value,

   input  wire             clk_dp,
   input  wire             rst_dp,
   input  wire [31:0]      dp_count,

   output reg  [WIDTH-1:0] next_value,
   output reg  [28:0]      next_index,
   output reg              next_valid,
   output reg  [15:0]      apply_count
);

   // Register side
   // The value is sent again after any reset of the crossing, so a datapath
   // reset never leaves the datapath without its configuration.
   wire rst_cross_reg;
   wire rst_cross_dp;

   rfe_crossing_reset cross_reset (
      .clk_a       (clk_reg),
      .rst_a       (rst_reg),
      .clk_b       (clk_dp),
      .rst_b       (rst_dp),
      .rst_cross_a (rst_cross_reg),
      .rst_cross_b (rst_cross_dp)
   );

   reg [WIDTH-1:0] sent_value;
   reg             sent_valid;
   wire            busy;
   wire            send = ~busy & (~sent_valid | (reg_value != sent_value));

   always @(posedge clk_reg)
      if (rst_cross_reg)
         sent_valid <= 1'b0;
      else if (send) begin
         sent_valid <= 1'b1;
         sent_value <= reg_value;
      end

   wire [WIDTH-1:0] arrived_value;
   wire             arrived;

   rfe_handshake #(.WIDTH(WIDTH)) transfer (
      .src_clk   (clk_reg),
      .src_rst   (rst_reg),
      .src_data  (reg_value),
      .src_send  (send),
      .src_busy  (busy),
      .dst_clk   (clk_dp),
      .dst_rst   (rst_dp),
      .dst_data  (arrived_value),
      .dst_valid (arrived)
   );

   // Datapath side
   // A value waits in the incoming register until the previous one has been
   // taken by every stage, which is 32 samples after its frame start. The
   // register has a group of GROUP_BITS bits for each end of the datapath,
   // and every group is written and loaded by its own registered copy of the
   // enable. The control therefore sees the arrival and the count a cycle
   // late, which keeps every frame start as it was, and decides the load a
   // cycle before the pending value is written.
   localparam GROUPS = (WIDTH + GROUP_BITS - 1) / GROUP_BITS;

   reg [WIDTH-1:0] incoming_value;
   reg             arrived_late;
   reg  [28:0]     sample;
   reg             incoming;
   reg             holding;
   reg             load;
   reg  [28:0]     load_index;

   wire [28:0] ahead       = sample + 29'd2;
   wire [28:0] frame_start = ((ahead >> FRAME_LOG2) + 29'd1) << FRAME_LOG2;
   wire [28:0] elapsed     = sample - next_index;
   wire        decide      = incoming && !arrived_late && !holding && !load;

   always @(posedge clk_dp) begin
      arrived_late <= arrived;
      sample       <= dp_count[31:3];
   end

   always @(posedge clk_dp)
      if (rst_dp) begin
         incoming    <= 1'b0;
         holding     <= 1'b0;
         load        <= 1'b0;
         next_valid  <= 1'b0;
         next_index  <= 29'd0;
         apply_count <= 16'd0;
      end else begin
         if (arrived_late)
            incoming <= 1'b1;
         else if (decide)
            incoming <= 1'b0;
         if (holding && !elapsed[28] && elapsed >= 29'd32)
            holding <= 1'b0;
         load       <= decide;
         load_index <= frame_start;
         if (load) begin
            next_index  <= load_index;
            next_valid  <= 1'b1;
            holding     <= 1'b1;
            apply_count <= apply_count + 16'd1;
         end
      end

   // Incoming and pending value by groups
   // The handshake holds its value for several cycles after the arrival, so
   // it is still in place when the late copy writes it.
   genvar group;
   generate
      for (group = 0; group < GROUPS; group = group + 1) begin : value_group
         localparam LOW  = group * GROUP_BITS;
         localparam HIGH = (LOW + GROUP_BITS > WIDTH) ? WIDTH - 1 : LOW + GROUP_BITS - 1;

         wire group_arrived;
         wire group_load;

         rfe_hold #(.WIDTH(2)) enable_copy (
            .clk (clk_dp),
            .d   ({arrived & ~rst_dp, decide & ~rst_dp}),
            .q   ({group_arrived, group_load})
         );

         always @(posedge clk_dp) begin
            if (group_arrived)
               incoming_value[HIGH:LOW] <= arrived_value[HIGH:LOW];
            if (group_load)
               next_value[HIGH:LOW] <= incoming_value[HIGH:LOW];
         end
      end
   endgenerate

endmodule

/* verilator lint_on UNUSEDSIGNAL */
`default_nettype wire
