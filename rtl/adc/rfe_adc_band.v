// ============================================================================
// rfe_adc_band.v : ADC band capture, deskew and elastic buffer
// ============================================================================
`default_nettype none

module rfe_adc_band #(
   parameter BAND = 0
) (
   input  wire          adc_clk_pad,
   input  wire [5:0]    adc_i_pad,
   input  wire [5:0]    adc_q_pad,

   input  wire          clk_dp,
   input  wire          clk_dp90,
   input  wire          rst_dp,
   input  wire [31:0]   dp_count,

   input  wire          clk_reg,
   input  wire          rst_reg,

   // Register domain
   input  wire          cfg_reset,
   input  wire          cfg_train,
   input  wire [31:0]   cfg_start,
   input  wire          cfg_start_write,
   input  wire [3:0]    cfg_delay_lane,
   input  wire [8:0]    cfg_delay_value,
   input  wire          cfg_delay_write,
   output reg  [31:0]   sts_start,
   output reg  [31:0]   sts_status,
   output wire [107:0]  sts_delay,
   output wire          sts_clock_ok,
   output wire          sts_band_valid,

   // Datapath domain
   output wire [3:0]    buffer_fill,
   output wire [3:0]    buffer_edges,
   output wire [11:0]   band_i,
   output wire [11:0]   band_q,
   output wire          band_valid
);

   wire clk_adc = adc_clk_pad;

   // ADC domain reset
   wire adc_hold;
   wire rst_adc;

   rfe_reset_sync #(.STAGES(3)) adc_reset (
      .clk     (clk_adc),
      .rst_in  (adc_hold | rst_dp),
      .rst_out (rst_adc)
   );

   // Lane store
   // Lane k holds {slip[1:0], tap[6:0]} at bits 9k+8 to 9k. It has no reset,
   // so trained settings outlive every domain reset and only configuration
   // clears them.
   reg  [107:0] lane_store;
   reg          store_changed;
   reg          store_reload;
   reg          train_toggle;
   reg          delay_write_last;
   reg          train_last;
   wire         result_valid;
   wire [12:0]  result_data;

   initial begin
      lane_store    = 108'd0;
      store_changed = 1'b0;
      store_reload  = 1'b0;
      train_toggle  = 1'b0;
      delay_write_last = 1'b0;
      train_last       = 1'b0;
   end

   wire host_write = cfg_delay_write && !delay_write_last && (cfg_delay_lane < 4'd12);
   wire [3:0] write_lane  = host_write ? cfg_delay_lane  : result_data[12:9];
   wire [8:0] write_value = host_write ? cfg_delay_value : result_data[8:0];
   integer lane;

   always @(posedge clk_reg) begin
      delay_write_last <= cfg_delay_write;
      train_last       <= cfg_train;

      if (host_write || result_valid) begin
         for (lane = 0; lane < 12; lane = lane + 1)
            if (write_lane == lane[3:0])
               lane_store[9*lane +: 9] <= write_value;
         store_changed <= !store_changed;
      end

      if (host_write)
         store_reload <= !store_reload;

      if (cfg_train && !train_last)
         train_toggle <= !train_toggle;
   end

   assign sts_delay = lane_store;

   // Store into the ADC domain
   // The store is quasi-static. Each change flips a toggle that crosses with
   // it, and the capture ignores samples for 8 cycles around the change.
   wire [107:0] lane_setting;
   wire         setting_changed;
   wire         setting_reload;
   wire         train_request;

   rfe_sync #(.WIDTH(111), .STAGES(2)) sync_store (
      .clk (clk_adc),
      .d   ({train_toggle, store_reload, store_changed, lane_store}),
      .q   ({train_request, setting_reload, setting_changed, lane_setting})
   );

   // Lane I/O
   wire [11:0] rise_bit;
   wire [11:0] fall_bit;
   wire [11:0] delay_loadn;
   wire [11:0] delay_move;

   adc_lane_io lane_io (
      .clk_adc     (clk_adc),
      .lane_pad    ({adc_q_pad, adc_i_pad}),
      .delay_loadn (delay_loadn),
      .delay_move  (delay_move),
      .rise_bit    (rise_bit),
      .fall_bit    (fall_bit)
   );

   // Capture
   wire        result_send;
   wire [12:0] result;
   wire        result_busy;
   wire        training;
   wire        train_error;
   wire        write_enable;
   wire [3:0]  write_address;
   wire [3:0]  write_gray;
   wire [24:0] write_data;
   wire        writing;
   wire        activity_toggle;

   rfe_adc_capture capture (
      .clk_adc         (clk_adc),
      .rst_adc         (rst_adc),
      .rise_bit        (rise_bit),
      .fall_bit        (fall_bit),
      .delay_loadn     (delay_loadn),
      .delay_move      (delay_move),
      .lane_setting    (lane_setting),
      .setting_changed (setting_changed),
      .setting_reload  (setting_reload),
      .train_request   (train_request),
      .result_send     (result_send),
      .result          (result),
      .result_busy     (result_busy),
      .training        (training),
      .train_error     (train_error),
      .write_enable    (write_enable),
      .write_address   (write_address),
      .write_gray      (write_gray),
      .write_data      (write_data),
      .writing         (writing),
      .activity_toggle (activity_toggle)
   );

   // Training results into the store
   rfe_handshake #(.WIDTH(13)) result_crossing (
      .src_clk   (clk_adc),
      .src_rst   (rst_adc),
      .src_data  (result),
      .src_send  (result_send),
      .src_busy  (result_busy),
      .dst_clk   (clk_reg),
      .dst_rst   (rst_reg),
      .dst_data  (result_data),
      .dst_valid (result_valid)
   );

   // Register controls into the datapath domain
   wire soft_reset;
   wire training_dp;
   wire train_error_dp;

   rfe_sync #(.WIDTH(1), .STAGES(2)) sync_reset (
      .clk (clk_dp),
      .d   (cfg_reset),
      .q   (soft_reset)
   );

   rfe_sync #(.WIDTH(2), .STAGES(2)) sync_training (
      .clk (clk_dp),
      .d   ({train_error, training}),
      .q   ({train_error_dp, training_dp})
   );

   // Start record write
   // A write waits here while the crossing is busy or in reset, and a later
   // write replaces a waiting one.
   reg         start_write_last;
   reg         start_pending;
   reg  [15:0] start_value;
   wire        start_busy;
   wire        record_write;
   wire [15:0] record_value;

   always @(posedge clk_reg)
      if (rst_reg) begin
         start_write_last <= 1'b0;
         start_pending    <= 1'b0;
         start_value      <= 16'd0;
      end else begin
         start_write_last <= cfg_start_write;
         if (cfg_start_write && !start_write_last) begin
            start_pending <= 1'b1;
            start_value   <= cfg_start[15:0];
         end else if (!start_busy)
            start_pending <= 1'b0;
      end

   rfe_handshake #(.WIDTH(16)) start_crossing (
      .src_clk   (clk_reg),
      .src_rst   (rst_reg),
      .src_data  (start_value),
      .src_send  (start_pending),
      .src_busy  (start_busy),
      .dst_clk   (clk_dp),
      .dst_rst   (rst_dp),
      .dst_data  (record_value),
      .dst_valid (record_write)
   );

   // Elastic buffer
   wire [15:0] record;
   wire [2:0]  state_code;
   wire        clock_ok;
   wire        running;
   wire [3:0]  fill_rise;
   wire [3:0]  fill_fall;
   wire [7:0]  loss_count;
   wire [7:0]  drift_count;

   rfe_adc_elastic elastic (
      .clk_adc         (clk_adc),
      .write_enable    (write_enable),
      .write_address   (write_address),
      .write_data      (write_data),
      .write_gray      (write_gray),
      .writing         (writing),
      .activity_toggle (activity_toggle),
      .clk_dp          (clk_dp),
      .clk_dp90        (clk_dp90),
      .rst_dp          (rst_dp),
      .dp_count        (dp_count),
      .soft_reset      (soft_reset),
      .adc_hold        (adc_hold),
      .record_write    (record_write),
      .record_value    (record_value),
      .record          (record),
      .state_code      (state_code),
      .clock_ok        (clock_ok),
      .running         (running),
      .fill_rise       (fill_rise),
      .fill_fall       (fill_fall),
      .loss_count      (loss_count),
      .drift_count     (drift_count),
      .buffer_fill     (buffer_fill),
      .buffer_edges    (buffer_edges),
      .band_i          (band_i),
      .band_q          (band_q),
      .band_valid      (band_valid)
   );

   // Status into the register domain
   wire [31:0] status_dp = {loss_count, drift_count, fill_fall, fill_rise,
                            state_code, train_error_dp, training_dp,
                            band_valid, running, clock_ok};
   wire        status_busy;
   wire [47:0] status_reg;
   wire        status_valid;

   rfe_handshake #(.WIDTH(48)) status_crossing (
      .src_clk   (clk_dp),
      .src_rst   (rst_dp),
      .src_data  ({record, status_dp}),
      .src_send  (!status_busy),
      .src_busy  (status_busy),
      .dst_clk   (clk_reg),
      .dst_rst   (rst_reg),
      .dst_data  (status_reg),
      .dst_valid (status_valid)
   );

   always @(posedge clk_reg)
      if (rst_reg) begin
         sts_start  <= 32'd0;
         sts_status <= 32'd0;
      end else if (status_valid) begin
         sts_start  <= {16'd0, status_reg[47:32]};
         sts_status <= status_reg[31:0];
      end

   assign sts_clock_ok   = sts_status[0];
   assign sts_band_valid = sts_status[2];

endmodule

`default_nettype wire
