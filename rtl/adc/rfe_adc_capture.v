// ============================================================================
// rfe_adc_capture.v : lane training, delay loading and sample assembly
// ============================================================================
`default_nettype none

module rfe_adc_capture #(
   parameter SETTLE_CYCLES = 4,
   parameter WINDOW_LOG2   = 4,
   parameter BIT_TAPS      = 163
) (
   input  wire         clk_adc,
   input  wire         rst_adc,

   // Lanes
   input  wire [11:0]  rise_bit,
   input  wire [11:0]  fall_bit,
   output reg  [11:0]  delay_loadn,
   output reg  [11:0]  delay_move,

   // Lane settings, register store seen through synchronizers
   input  wire [107:0] lane_setting,
   input  wire         setting_changed,
   input  wire         setting_reload,
   input  wire         train_request,

   // Training results
   output reg          result_send,
   output reg  [12:0]  result,
   input  wire         result_busy,
   output reg          training,
   output reg          train_error,

   // Elastic buffer write side
   output reg          write_enable,
   output reg  [3:0]   write_address,
   output reg  [3:0]   write_gray,
   output reg  [24:0]  write_data,
   output reg          writing,

   // Free-running activity toggle, never reset
   output wire         activity_toggle
);

   // Activity counter
   reg [3:0] activity_count;

   initial
      activity_count = 4'd0;

   always @(posedge clk_adc)
      activity_count <= activity_count + 1'b1;

   assign activity_toggle = activity_count[3];

   // Bit order per lane
   // Slip h takes the word from stream bits 2n-h and 2n+1-h, where the stream
   // is rise_bit(n), fall_bit(n), rise_bit(n+1) and so on.
   reg [11:0] rise_last;
   reg [11:0] fall_last;
   reg [11:0] fall_older;
   reg [11:0] even_bit;
   reg [11:0] odd_bit;

   always @(posedge clk_adc) begin
      rise_last  <= rise_bit;
      fall_last  <= fall_bit;
      fall_older <= fall_last;
   end

   integer lane;

   always @(*)
      for (lane = 0; lane < 12; lane = lane + 1)
         case (lane_setting[9*lane+7 +: 2])
            2'd0: begin even_bit[lane] = rise_bit[lane];   odd_bit[lane] = fall_bit[lane];  end
            2'd1: begin even_bit[lane] = fall_last[lane];  odd_bit[lane] = rise_bit[lane];  end
            2'd2: begin even_bit[lane] = rise_last[lane];  odd_bit[lane] = fall_last[lane]; end
            default: begin even_bit[lane] = fall_older[lane]; odd_bit[lane] = rise_last[lane]; end
         endcase

   // Sample words
   // Pair j of I carries I[2j] then I[2j+1], and lanes 6 to 11 carry Q alike
   wire [11:0] sample_i = {odd_bit[5], even_bit[5], odd_bit[4], even_bit[4],
                           odd_bit[3], even_bit[3], odd_bit[2], even_bit[2],
                           odd_bit[1], even_bit[1], odd_bit[0], even_bit[0]};
   wire [11:0] sample_q = {odd_bit[11], even_bit[11], odd_bit[10], even_bit[10],
                           odd_bit[9],  even_bit[9],  odd_bit[8],  even_bit[8],
                           odd_bit[7],  even_bit[7],  odd_bit[6],  even_bit[6]};

   // Settings change detection
   // A change anywhere in the store marks samples invalid for 8 cycles, which
   // covers the skew between the synchronized store bits and the toggles.
   reg       changed_last;
   reg       reload_last;
   reg       train_last;
   reg [3:0] quiet_count;

   wire store_moved  = setting_changed ^ changed_last;
   wire reload_event = setting_reload ^ reload_last;
   wire train_event  = train_request ^ train_last;

   always @(posedge clk_adc)
      if (rst_adc) begin
         changed_last <= setting_changed;
         reload_last  <= setting_reload;
         train_last   <= train_request;
         quiet_count  <= 4'd8;
      end else begin
         changed_last <= setting_changed;
         reload_last  <= setting_reload;
         train_last   <= train_request;
         if (store_moved || reload_event)
            quiet_count <= 4'd8;
         else if (quiet_count != 4'd0)
            quiet_count <= quiet_count - 1'b1;
      end

   // Control states
   localparam [3:0] S_WAIT       = 4'd0,
                    S_LOADN      = 4'd1,
                    S_LOAD_STEP  = 4'd2,
                    S_RUN        = 4'd3,
                    S_LANE_START = 4'd4,
                    S_SETTLE     = 4'd5,
                    S_OBSERVE    = 4'd6,
                    S_CLASSIFY   = 4'd7,
                    S_MOVE       = 4'd8,
                    S_RESULT     = 4'd9,
                    S_STORE_WAIT = 4'd10,
                    S_ALIGN      = 4'd11,
                    S_SEND_SLIP  = 4'd12;

   reg [3:0]  state;
   reg [3:0]  train_lane;
   reg [6:0]  tap;
   reg [6:0]  load_step;
   reg [3:0]  wait_count;
   reg [1:0]  pulse_phase;
   reg        align_pending;
   reg        loaded;

   // Observation window
   reg [WINDOW_LOG2-1:0] window_count;
   reg                   window_stable;
   reg                   window_class;
   reg                   last_rise;
   reg                   last_fall;

   // The lane under training is selected into a register first, because
   // the twelve lanes sit along the bank edge. The settle wait is one cycle
   // longer to match, so every window sees the same samples.
   reg lane_rise;
   reg lane_fall;

   always @(posedge clk_adc) begin
      lane_rise <= rise_bit[train_lane];
      lane_fall <= fall_bit[train_lane];
   end

   // All twelve lanes are copied into registers for the alignment check, which
   // compares 24 bits and would otherwise start at the bank edge.
   reg [11:0] rise_copy;
   reg [11:0] fall_copy;

   always @(posedge clk_adc) begin
      rise_copy <= rise_bit;
      fall_copy <= fall_bit;
   end

   // Eye edge tracker
   reg       seen_stable;
   reg       reference_class;
   reg       have_start;
   reg       have_end;
   reg [6:0] edge_start;
   reg [6:0] edge_end;

   // Eye centre
   // The centre sits half a bit (BIT_TAPS/2) from the middle of the edge
   // region, on whichever side keeps it inside the 128-tap range, and is
   // clamped to the range end when neither side fits.
   reg  [7:0] edge_sum;
   reg        edge_found;
   wire [8:0] right_point = ({1'b0, edge_sum} + BIT_TAPS) >> 1;
   wire [8:0] left_point  = ({1'b0, edge_sum} - BIT_TAPS) >> 1;
   reg  [6:0] eye_target;

   always @(posedge clk_adc) begin
      edge_sum   <= {1'b0, edge_start} + {1'b0, (have_end ? edge_end : 7'd127)};
      edge_found <= seen_stable && have_start;
   end

   always @(posedge clk_adc)
      if (!edge_found)
         eye_target <= 7'd64;
      else if (edge_sum < 8'd128)
         eye_target <= (right_point > 9'd127) ? 7'd127 : right_point[6:0];
      else if (edge_sum < BIT_TAPS)
         eye_target <= 7'd0;
      else
         eye_target <= left_point[6:0];

   // Lane alignment
   // Pattern phase per lane from the pair seen in one cycle: 01 is 0, 11 is 1,
   // 10 is 2 and 00 is 3. The phases must occupy a contiguous arc. The free
   // phase just before the arc anchors the order, and the lane furthest
   // behind gets the smallest slip of the right parity.
   reg  [1:0] pattern_phase [0:11];
   reg  [3:0] phase_used;
   reg  [1:0] arc_gap;
   reg        arc_ok;
   reg  [2:0] rank_used;
   reg  [1:0] rank_min;
   reg  [1:0] rank      [0:11];
   reg  [1:0] slip      [0:11];
   reg        align_stable;
   reg [23:0] slip_word;
   reg [23:0] slip_all;
   reg [11:0] align_rise;
   reg [11:0] align_fall;
   integer    gap;

   always @(*) begin
      for (lane = 0; lane < 12; lane = lane + 1)
         case ({align_rise[lane], align_fall[lane]})
            2'b01:   pattern_phase[lane] = 2'd0;
            2'b11:   pattern_phase[lane] = 2'd1;
            2'b10:   pattern_phase[lane] = 2'd2;
            default: pattern_phase[lane] = 2'd3;
         endcase

      phase_used = 4'd0;
      for (lane = 0; lane < 12; lane = lane + 1)
         phase_used[pattern_phase[lane]] = 1'b1;

      arc_gap = 2'd0;
      arc_ok  = 1'b0;
      for (gap = 0; gap < 4; gap = gap + 1)
         if (!phase_used[gap] && phase_used[(gap + 1) % 4]) begin
            arc_ok  = !arc_ok;
            arc_gap = gap[1:0];
         end

      rank_used = 3'd0;
      for (lane = 0; lane < 12; lane = lane + 1) begin
         rank[lane] = pattern_phase[lane] - arc_gap - 2'd1;
         if (rank[lane] != 2'd3)
            rank_used[rank[lane]] = 1'b1;
      end

      rank_min = rank_used[0] ? 2'd0 : rank_used[1] ? 2'd1 : rank_used[2] ? 2'd2 : 2'd3;

      for (lane = 0; lane < 12; lane = lane + 1) begin
         slip[lane]             = rank[lane] - rank_min + {1'b0, arc_gap[0] ^ 1'b1 ^ rank_min[0]};
         slip_all[2*lane +: 2] = slip[lane];
      end
   end

   // The arc is registered before use. The phases are held from the cycle
   // after their capture, so the registered arc is ready a cycle before the
   // slip word takes it.
   reg        arc_seen;
   reg [23:0] slip_seen;

   always @(posedge clk_adc) begin
      arc_seen  <= arc_ok;
      slip_seen <= slip_all;
   end

   // Lanes that still need a step
   reg [11:0] step_mask;

   always @(*)
      for (lane = 0; lane < 12; lane = lane + 1)
         step_mask[lane] = (lane_setting[9*lane +: 7] >= load_step);

   // Control
   always @(posedge clk_adc)
      if (rst_adc) begin
         state         <= S_WAIT;
         wait_count    <= 4'd0;
         delay_loadn   <= 12'hFFF;
         delay_move    <= 12'h000;
         load_step     <= 7'd0;
         pulse_phase   <= 2'd0;
         train_lane    <= 4'd0;
         tap           <= 7'd0;
         align_pending <= 1'b0;
         loaded        <= 1'b0;
         training      <= 1'b0;
         train_error   <= 1'b0;
         result_send   <= 1'b0;
         result        <= 13'd0;
         window_count  <= {WINDOW_LOG2{1'b0}};
         window_stable <= 1'b0;
         window_class  <= 1'b0;
         last_rise     <= 1'b0;
         last_fall     <= 1'b0;
         seen_stable   <= 1'b0;
         reference_class <= 1'b0;
         have_start    <= 1'b0;
         have_end      <= 1'b0;
         edge_start    <= 7'd0;
         edge_end      <= 7'd0;
         align_stable  <= 1'b0;
         align_rise    <= 12'd0;
         align_fall    <= 12'd0;
      end else begin
         result_send <= 1'b0;

         case (state)
            // Reload every lane from the store
            S_WAIT: begin
               loaded     <= 1'b0;
               wait_count <= wait_count + 1'b1;
               if (wait_count == 4'd7 && quiet_count == 4'd0) begin
                  wait_count  <= 4'd0;
                  delay_loadn <= 12'h000;
                  state       <= S_LOADN;
               end
            end

            // A DELAY write while the lanes load restarts the reload from
            // S_WAIT, so that every lane ends at the setting written last.
            // The steps read the live store, so a write that came after
            // some of them would otherwise leave its lane short of its tap.
            S_LOADN: begin
               wait_count <= wait_count + 1'b1;
               if (reload_event) begin
                  wait_count  <= 4'd0;
                  delay_loadn <= 12'hFFF;
                  state       <= S_WAIT;
               end else if (wait_count == 4'd3) begin
                  wait_count  <= 4'd0;
                  delay_loadn <= 12'hFFF;
                  load_step   <= 7'd1;
                  pulse_phase <= 2'd0;
                  state       <= S_LOAD_STEP;
               end
            end

            // One step on every lane whose tap is at least load_step. MOVE
            // is high for two cycles and low for two, and the step is taken
            // on its falling edge.
            S_LOAD_STEP: begin
               pulse_phase <= pulse_phase + 1'b1;
               if (reload_event) begin
                  wait_count  <= 4'd0;
                  delay_move  <= 12'h000;
                  pulse_phase <= 2'd0;
                  state       <= S_WAIT;
               end else begin
                  if (pulse_phase == 2'd0)
                     delay_move <= step_mask;
                  if (pulse_phase == 2'd2)
                     delay_move <= 12'h000;
                  if (pulse_phase == 2'd3) begin
                     load_step <= load_step + 1'b1;
                     if (load_step == 7'd127) begin
                        wait_count <= 4'd0;
                        if (align_pending)
                           state <= S_ALIGN;
                        else begin
                           loaded <= 1'b1;
                           state  <= S_RUN;
                        end
                     end
                  end
               end
            end

            S_RUN: begin
               training <= 1'b0;
               if (reload_event)
                  state <= S_WAIT;
               else if (train_event) begin
                  training    <= 1'b1;
                  loaded      <= 1'b0;
                  train_error <= 1'b0;
                  train_lane  <= 4'd0;
                  state       <= S_LANE_START;
               end
            end

            // Sweep of one lane
            S_LANE_START: begin
               delay_loadn[train_lane] <= 1'b0;
               wait_count      <= wait_count + 1'b1;
               tap             <= 7'd0;
               seen_stable     <= 1'b0;
               have_start      <= 1'b0;
               have_end        <= 1'b0;
               edge_start      <= 7'd0;
               edge_end        <= 7'd0;
               if (wait_count == 4'd3) begin
                  wait_count  <= 4'd0;
                  delay_loadn <= 12'hFFF;
                  state       <= S_SETTLE;
               end
            end

            S_SETTLE: begin
               wait_count <= wait_count + 1'b1;
               if (wait_count == SETTLE_CYCLES) begin
                  wait_count    <= 4'd0;
                  window_count  <= {WINDOW_LOG2{1'b0}};
                  window_stable <= 1'b1;
                  state         <= S_OBSERVE;
               end
            end

            // The test pattern inverts both bits of a lane on every cycle
            // whatever the framing, so a tap is stable when every cycle of
            // the window shows that inversion. The class (bits equal or
            // not) tells the two framings apart.
            S_OBSERVE: begin
               last_rise    <= lane_rise;
               last_fall    <= lane_fall;
               window_count <= window_count + 1'b1;
               if (window_count == {WINDOW_LOG2{1'b0}})
                  window_class <= lane_rise ^ lane_fall;
               else if (lane_rise == last_rise || lane_fall == last_fall)
                  window_stable <= 1'b0;
               if (window_count == {WINDOW_LOG2{1'b1}})
                  state <= S_CLASSIFY;
            end

            S_CLASSIFY: begin
               if (!window_stable) begin
                  if (!have_start) begin
                     have_start <= 1'b1;
                     edge_start <= tap;
                  end
               end else if (!seen_stable) begin
                  seen_stable     <= 1'b1;
                  reference_class <= window_class;
                  if (have_start && !have_end) begin
                     have_end <= 1'b1;
                     edge_end <= tap - 1'b1;
                  end
               end else if (!have_end) begin
                  if (window_class != reference_class) begin
                     if (!have_start)
                        edge_start <= tap;
                     have_start <= 1'b1;
                     have_end   <= 1'b1;
                     edge_end   <= tap - 1'b1;
                  end else if (have_start)
                     have_start <= 1'b0;
               end

               pulse_phase <= 2'd0;
               if (tap == 7'd127)
                  state <= S_RESULT;
               else
                  state <= S_MOVE;
            end

            S_MOVE: begin
               pulse_phase <= pulse_phase + 1'b1;
               if (pulse_phase == 2'd0)
                  delay_move[train_lane] <= 1'b1;
               if (pulse_phase == 2'd2)
                  delay_move <= 12'h000;
               if (pulse_phase == 2'd3) begin
                  tap   <= tap + 1'b1;
                  state <= S_SETTLE;
               end
            end

            // eye_target takes two register stages, so the send waits
            S_RESULT: begin
               if (wait_count != 4'd2)
                  wait_count <= wait_count + 1'b1;
               if (wait_count == 4'd2 && !result_busy && !result_send) begin
                  result_send <= 1'b1;
                  result      <= {train_lane, 2'd0, eye_target};
                  if (!seen_stable)
                     train_error <= 1'b1;
                  if (train_lane == 4'd11) begin
                     train_lane <= 4'd0;
                     wait_count <= 4'd0;
                     state      <= S_STORE_WAIT;
                  end else begin
                     train_lane <= train_lane + 1'b1;
                     wait_count <= 4'd0;
                     state      <= S_LANE_START;
                  end
               end
            end

            // Results reach the store and come back through its
            // synchronizers before the lanes are reloaded from it.
            S_STORE_WAIT: begin
               if (result_busy || result_send)
                  wait_count <= 4'd0;
               else
                  wait_count <= wait_count + 1'b1;
               if (wait_count == 4'd15) begin
                  wait_count    <= 4'd0;
                  align_pending <= !align_pending;
                  state         <= align_pending ? S_RUN : S_WAIT;
                  loaded        <= align_pending;
               end
            end

            // Phase of every lane at its trained tap, from the lane copies,
            // so each step takes the bits of the cycle before
            S_ALIGN: begin
               wait_count <= wait_count + 1'b1;
               if (wait_count == SETTLE_CYCLES + 1) begin
                  align_rise   <= rise_copy;
                  align_fall   <= fall_copy;
                  align_stable <= 1'b1;
               end
               if (wait_count == SETTLE_CYCLES + 2) begin
                  if ((rise_copy ^ align_rise) != 12'hFFF ||
                      (fall_copy ^ align_fall) != 12'hFFF)
                     align_stable <= 1'b0;
               end
               if (wait_count == SETTLE_CYCLES + 3) begin
                  if (!align_stable || !arc_seen)
                     train_error <= 1'b1;
                  slip_word <= (align_stable && arc_seen) ? slip_seen : 24'd0;
                  train_lane <= 4'd0;
                  state      <= S_SEND_SLIP;
               end
            end

            S_SEND_SLIP: begin
               if (!result_busy && !result_send) begin
                  result_send <= 1'b1;
                  result      <= {train_lane, slip_word[2*train_lane +: 2],
                                  lane_setting[9*train_lane +: 7]};
                  train_lane  <= train_lane + 1'b1;
                  if (train_lane == 4'd11) begin
                     wait_count <= 4'd0;
                     state      <= S_STORE_WAIT;
                  end
               end
            end

            default:
               state <= S_WAIT;
         endcase
      end

   // Write side
   // The pointer runs from zero once the domain leaves reset. Latency does not
   // depend on when it starts, because the read side places its pointer from
   // the write pointer it samples.
   reg [3:0] write_count;

   always @(posedge clk_adc)
      if (rst_adc) begin
         write_count   <= 4'd0;
         write_gray    <= 4'd0;
         write_address <= 4'd0;
         write_enable  <= 1'b0;
         writing       <= 1'b0;
         write_data    <= 25'd0;
      end else begin
         write_count   <= write_count + 1'b1;
         write_address <= write_count;
         if (write_enable)
            write_gray <= (write_address + 1'b1) ^ ((write_address + 1'b1) >> 1);
         write_enable  <= 1'b1;
         writing       <= 1'b1;
         write_data    <= {loaded && !training && quiet_count == 4'd0, sample_i, sample_q};
      end

endmodule

`default_nettype wire
