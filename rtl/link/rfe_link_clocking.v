// ============================================================================
// rfe_link_clocking.v : link divider start, phase check and frame marker
// ============================================================================
`default_nettype none

module rfe_link_clocking #(
   parameter FRAME_LOG2     = 6,
   parameter SETTLE_CYCLES  = 32,
   parameter MEASURE_CYCLES = 64,
   parameter MAX_RESTARTS   = 15
) (
   input  wire        clk_dp,
   input  wire        rst_lock,
   input  wire [18:0] dp_count,
   input  wire [15:0] index_lag,

   input  wire        link_toggle,
   input  wire        phase_intended,

   output wire        eclk_stop,
   output wire        div_reset,
   output reg         phase_ok,
   output reg         phase_detect,
   output reg         phase_error,
   output reg  [3:0]  restarts,

   output reg         mark_toggle,
   output reg  [15:0] mark_index
);

   // Phase detector
   // The link toggle is sampled on both edges of clk_dp. The two samples of
   // one cycle differ when the link edge lies in the first half of the
   // clk_dp cycle, which is the only thing a divider restart changes.
   (* async_reg = "true" *) reg sample_rise;
   (* async_reg = "true" *) reg sample_fall;
   reg rise_held;
   reg fall_held;
   reg detect;

   always @(posedge clk_dp)
      sample_rise <= link_toggle;

   always @(negedge clk_dp)
      sample_fall <= link_toggle;

   always @(posedge clk_dp) begin
      rise_held <= sample_rise;
      fall_held <= sample_fall;
      detect    <= rise_held ^ fall_held;
   end

   // Divider start sequence
   localparam STATE_STOP    = 3'd0;
   localparam STATE_RELEASE = 3'd1;
   localparam STATE_SETTLE  = 3'd2;
   localparam STATE_MEASURE = 3'd3;
   localparam STATE_LOCKED  = 3'd4;

   reg [2:0] state;
   reg [7:0] timer;
   reg       stop_rise;
   reg       reset_rise;
   reg       release_late;
   reg       first_value;
   reg       agree;
   reg [4:0] slip_count;

   always @(posedge clk_dp or posedge rst_lock)
      if (rst_lock) begin
         state        <= STATE_STOP;
         timer        <= 8'd0;
         stop_rise    <= 1'b1;
         reset_rise   <= 1'b1;
         release_late <= 1'b0;
         phase_ok     <= 1'b0;
         phase_detect <= 1'b0;
         phase_error  <= 1'b0;
         restarts     <= 4'd0;
         first_value  <= 1'b0;
         agree        <= 1'b0;
         slip_count   <= 5'd0;
      end else begin
         timer <= timer + 1'b1;

         case (state)
            STATE_STOP: begin
               stop_rise  <= 1'b1;
               reset_rise <= 1'b1;
               if (timer == 8'd7) begin
                  state <= STATE_RELEASE;
                  timer <= 8'd0;
               end
            end

            STATE_RELEASE: begin
               reset_rise <= 1'b0;
               if (timer == 8'd7) begin
                  state     <= STATE_SETTLE;
                  timer     <= 8'd0;
                  stop_rise <= 1'b0;
               end
            end

            STATE_SETTLE:
               if (timer == SETTLE_CYCLES - 1) begin
                  state       <= STATE_MEASURE;
                  timer       <= 8'd0;
                  first_value <= detect;
                  agree       <= 1'b1;
               end

            STATE_MEASURE: begin
               if (detect != first_value)
                  agree <= 1'b0;

               if (timer == MEASURE_CYCLES - 1) begin
                  timer        <= 8'd0;
                  phase_detect <= first_value;
                  if (agree && detect == first_value && first_value == phase_intended) begin
                     state    <= STATE_LOCKED;
                     phase_ok <= 1'b1;
                  end else if (restarts == MAX_RESTARTS) begin
                     // Give up and run on the phase found, flagged, rather than
                     // hold the link down for good.
                     state       <= STATE_LOCKED;
                     phase_ok    <= 1'b1;
                     phase_error <= 1'b1;
                  end else begin
                     state        <= STATE_STOP;
                     restarts     <= restarts + 1'b1;
                     stop_rise    <= 1'b1;
                     release_late <= ~release_late;
                  end
               end
            end

            default: begin
               timer <= 8'd0;

               // Phase slip watch
               if (detect != phase_detect) begin
                  if (slip_count == 5'd31)
                     phase_error <= 1'b1;
                  else
                     slip_count <= slip_count + 1'b1;
               end else
                  slip_count <= 5'd0;
            end
         endcase
      end

   // Release edge
   // clk_dp and the edge clock share one VCO, so a STOP release launched from
   // one clk_dp edge always reaches the edge clock synchronizer at the same
   // point and the divider always starts on the same edge. Every other
   // attempt is therefore released from the falling edge, one edge clock
   // period later, so a restart moves the divider to its other start edge.
   // RST is released while the edge clock is stopped, so its edge does not
   // matter.
   reg stop_fall;

   always @(negedge clk_dp or posedge rst_lock)
      if (rst_lock)
         stop_fall <= 1'b0;
      else
         stop_fall <= stop_rise & release_late;

   assign eclk_stop = stop_rise | stop_fall;
   assign div_reset = reset_rise;

   // Frame marker
   // Toggled on every frame boundary of dp_count, with the slot index of
   // that cycle held beside it for a whole frame, so the link side can sample
   // the index once it sees the toggle.
   always @(posedge clk_dp or posedge rst_lock)
      if (rst_lock) begin
         mark_toggle <= 1'b0;
         mark_index  <= 16'd0;
      end else if (dp_count[FRAME_LOG2+2:0] == {(FRAME_LOG2+3){1'b0}}) begin
         mark_toggle <= ~mark_toggle;
         mark_index  <= dp_count[18:3] - index_lag;
      end

endmodule

`default_nettype wire
