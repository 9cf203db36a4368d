// ============================================================================
// adc_model.v : dual 12-bit ADC with DDR LVDS outputs
// ============================================================================
`timescale 1ps / 1ps

module adc_model #(
   parameter integer SEED           = 1,
   parameter integer COUNTER_OFFSET = 0,
   parameter real    PHASE_PS       = 2000.0
) (
   input  wire       ref_clk,
   output wire       adc_clk,
   output wire [5:0] adc_i,
   output wire [5:0] adc_q
);

   // ========================================================================
   // Settings, changed by the testbench through the tasks below
   // ========================================================================
   localparam integer SOURCE_COUNTER = 0;
   localparam integer SOURCE_PATTERN = 1;
   localparam integer SOURCE_FILE    = 2;
   localparam integer SOURCE_STEP    = 3;

   localparam integer FILE_DEPTH = 65536;
   localparam integer HISTORY    = 4096;

   real     phase_ps;
   real     drift_ps_per_us;
   real     drift_limit_ps;
   real     drift_applied_ps;
   realtime drift_start;
   real     jitter_ps;
   real     skew_ps [0:11];
   integer  source;
   integer  file_samples;
   integer  step_index;
   reg [23:0] step_value;
   reg [12:0] file_words [0:2 * FILE_DEPTH - 1];

   reg      clock_on;
   integer  gap_cycles;
   reg      runt_pending;
   real     runt_width_ps;

   integer  lane_index;
   initial begin
      phase_ps         = PHASE_PS;
      drift_ps_per_us  = 0.0;
      drift_limit_ps   = 0.0;
      drift_applied_ps = 0.0;
      drift_start      = 0.0;
      jitter_ps        = 0.0;
      for (lane_index = 0; lane_index < 12; lane_index = lane_index + 1)
         skew_ps[lane_index] = 0.0;
      source        = SOURCE_COUNTER;
      file_samples  = 0;
      step_index    = 0;
      step_value    = 24'd0;
      clock_on      = 1'b1;
      gap_cycles    = 0;
      runt_pending  = 1'b0;
      runt_width_ps = 600.0;
   end

   // Clock phase against the reference edge, 0 to one period
   task set_phase;
      input real value_ps;
      phase_ps = value_ps;
   endtask

   // Drift of the phase at a rate until limit_ps has been added (either sign)
   task set_drift;
      input real rate_ps_per_us;
      input real limit_ps;
      begin
         phase_ps         = phase_ps + drift_applied_ps;
         drift_applied_ps = 0.0;
         drift_ps_per_us  = rate_ps_per_us;
         drift_limit_ps   = limit_ps;
         drift_start      = $realtime;
      end
   endtask

   // Peak random jitter on every clock edge
   task set_jitter;
      input real value_ps;
      jitter_ps = value_ps;
   endtask

   // Lanes 0 to 5 are I pairs, 6 to 11 are Q pairs
   task set_skew;
      input integer lane;
      input real    value_ps;
      skew_ps[lane] = value_ps;
   endtask

   task use_counter;
      source = SOURCE_COUNTER;
   endtask

   task use_pattern;
      source = SOURCE_PATTERN;
   endtask

   // One line per sample, I then Q, three hex digits each
   task use_file;
      input [8 * 256 - 1:0] name;
      integer               index;
      begin
         // Bit 12 marks words that the file did not fill
         for (index = 0; index < 2 * FILE_DEPTH; index = index + 1)
            file_words[index] = 13'h1000;
         $readmemh(name, file_words);
         file_samples = 0;
         while (file_samples < FILE_DEPTH && file_words[2 * file_samples + 1][12] == 1'b0)
            file_samples = file_samples + 1;
         if (file_samples == 0)
            $display("adc_model %m: no samples in %0s", name);
         source = SOURCE_FILE;
      end
   endtask

   // Zero before sample first_index, then a constant {I, Q}
   task use_step;
      input integer first_index;
      input [23:0]  value;
      begin
         step_index = first_index;
         step_value = value;
         source     = SOURCE_STEP;
      end
   endtask

   // Sent samples go to an open file as "k value" lines, handle 0 stops them
   integer log_file = 0;

   task log_samples;
      input integer handle;
      log_file = handle;
   endtask

   task stop_clock;
      clock_on = 1'b0;
   endtask

   task start_clock;
      clock_on = 1'b1;
   endtask

   task gap;
      input integer cycles;
      gap_cycles = cycles;
   endtask

   task runt;
      input real width_ps;
      begin
         runt_width_ps = width_ps;
         runt_pending  = 1'b1;
      end
   endtask

   // ========================================================================
   // Samples
   // ========================================================================
   // Sample k belongs to reference cycle k, so a gap or a stop removes
   // samples and the stream afterwards is the one an undisturbed run gives.
   function [23:0] sample_value;
      input integer index;
      reg   [11:0]  i_word;
      reg   [11:0]  q_word;
      begin
         case (source)
            SOURCE_PATTERN: begin
               i_word = index[0] ? 12'h555 : 12'hAAA;
               q_word = index[0] ? 12'h555 : 12'hAAA;
            end
            SOURCE_STEP: begin
               i_word = (index >= step_index) ? step_value[23:12] : 12'd0;
               q_word = (index >= step_index) ? step_value[11:0]  : 12'd0;
            end
            SOURCE_FILE: if (file_samples > 0) begin
               i_word = file_words[2 * (index % file_samples)][11:0];
               q_word = file_words[2 * (index % file_samples) + 1][11:0];
            end else begin
               i_word = 12'd0;
               q_word = 12'd0;
            end
            default: begin
               i_word = index[11:0] + COUNTER_OFFSET[11:0];
               q_word = (index[11:0] + COUNTER_OFFSET[11:0]) * 12'd5 ^ 12'h0F0;
            end
         endcase
         sample_value = {i_word, q_word};
      end
   endfunction

   // Pin time and value of recent samples, indexed by sample number modulo HISTORY
   // A sample that was never sent has pin time -1. pin_disturbed marks the two
   // samples on either side of a runt pulse.
   realtime   pin_time      [0:HISTORY - 1];
   reg [23:0] pin_value     [0:HISTORY - 1];
   reg        pin_disturbed [0:HISTORY - 1];
   reg        runt_follows;
   integer    sample_index;
   integer    edges_sent;
   integer    history_index;

   initial begin
      sample_index = -1;
      edges_sent   = 0;
      for (history_index = 0; history_index < HISTORY; history_index = history_index + 1) begin
         pin_time[history_index]      = -1.0;
         pin_value[history_index]     = 24'd0;
         pin_disturbed[history_index] = 1'b0;
      end
      runt_follows = 1'b0;
   end

   // ========================================================================
   // Edge scheduling
   // ========================================================================
   reg [31:0] random_state;
   initial random_state = (SEED == 0) ? 32'd1 : SEED;

   function real random_unit;
      input integer unused;
      begin
         random_state = random_state ^ (random_state << 13);
         random_state = random_state ^ (random_state >> 17);
         random_state = random_state ^ (random_state << 5);
         random_unit  = random_state / 4294967296.0;
      end
   endfunction

   // Approximately Gaussian with the peak at the set value
   function real jitter_sample;
      input integer unused;
      begin
         jitter_sample = jitter_ps * ((random_unit(0) + random_unit(0) + random_unit(0) - 1.5) / 1.5);
      end
   endfunction

   realtime last_reference;
   realtime reference_period;
   initial begin
      last_reference   = 0.0;
      reference_period = 8138.0;
   end

   real       rise_delay;
   real       fall_delay;
   real       runt_delay;
   reg        send_runt;
   reg [11:0] rise_bits;
   reg [11:0] fall_bits;
   reg [23:0] sample;

   // Output event queues
   // Each pin (lanes 0 to 11, clock 12) has a queue of timed values, so an
   // edge can be scheduled more than one bit time ahead. Intra-assignment
   // delays would do the same in Icarus, but the Verilator scheduler keeps
   // only one pending value for each of them.
   localparam integer QUEUE = 16;

   realtime queue_time  [0:13 * QUEUE - 1];
   reg      queue_value [0:13 * QUEUE - 1];
   integer  queue_write [0:12];
   event    queued;

   initial
      for (lane_index = 0; lane_index < 13; lane_index = lane_index + 1)
         queue_write[lane_index] = 0;

   task push;
      input integer  pin;
      input realtime when;
      input          value;
      begin
         queue_time[pin * QUEUE + queue_write[pin] % QUEUE]  = when;
         queue_value[pin * QUEUE + queue_write[pin] % QUEUE] = value;
         queue_write[pin] = queue_write[pin] + 1;
      end
   endtask

   // Lanes 0 to 5 are I pairs (bits 11:6 of rise_bits and fall_bits), 6 to 11 are Q pairs
   function integer lane_bit;
      input integer lane;
      lane_bit = (lane < 6) ? 6 + lane : lane - 6;
   endfunction

   always @(posedge ref_clk) begin
      if (last_reference > 0.0)
         reference_period = $realtime - last_reference;
      last_reference = $realtime;
      sample_index   = sample_index + 1;

      if (drift_ps_per_us != 0.0) begin
         drift_applied_ps = drift_ps_per_us * ($realtime - drift_start) / 1.0e6;
         if (drift_limit_ps >= 0.0 && drift_applied_ps > drift_limit_ps)
            drift_applied_ps = drift_limit_ps;
         if (drift_limit_ps < 0.0 && drift_applied_ps < drift_limit_ps)
            drift_applied_ps = drift_limit_ps;
      end

      pin_disturbed[sample_index % HISTORY] = runt_follows;
      runt_follows = 1'b0;

      if (!clock_on) begin
         pin_time[sample_index % HISTORY] = -1.0;
      end else if (gap_cycles > 0) begin
         gap_cycles = gap_cycles - 1;
         pin_time[sample_index % HISTORY] = -1.0;
      end else begin
         // One reference period of lead keeps every delay positive under jitter
         rise_delay = reference_period + phase_ps + drift_applied_ps + jitter_sample(0);
         fall_delay = reference_period + phase_ps + drift_applied_ps + reference_period / 2.0 + jitter_sample(0);
         send_runt  = runt_pending;
         if (send_runt) begin
            pin_disturbed[sample_index % HISTORY] = 1'b1;
            runt_follows = 1'b1;
         end
         runt_delay = fall_delay + reference_period / 4.0;
         runt_pending = 1'b0;

         sample = sample_value(sample_index);
         rise_bits = {sample[22], sample[20], sample[18], sample[16], sample[14], sample[12],
                      sample[10], sample[8],  sample[6],  sample[4],  sample[2],  sample[0]};
         fall_bits = {sample[23], sample[21], sample[19], sample[17], sample[15], sample[13],
                      sample[11], sample[9],  sample[7],  sample[5],  sample[3],  sample[1]};

         pin_time[sample_index % HISTORY]  = $realtime + rise_delay;
         pin_value[sample_index % HISTORY] = sample;
         edges_sent = edges_sent + 1;
         if (log_file != 0)
            $fwrite(log_file, "%0d %h\n", sample_index, sample);

         push(12, $realtime + rise_delay, 1'b1);
         push(12, $realtime + fall_delay, 1'b0);
         if (send_runt) begin
            push(12, $realtime + runt_delay, 1'b1);
            push(12, $realtime + runt_delay + runt_width_ps, 1'b0);
         end
         for (lane_index = 0; lane_index < 12; lane_index = lane_index + 1) begin
            push(lane_index, $realtime + rise_delay + skew_ps[lane_index], rise_bits[lane_bit(lane_index)]);
            push(lane_index, $realtime + fall_delay + skew_ps[lane_index], fall_bits[lane_bit(lane_index)]);
         end
         -> queued;
      end
   end

   // ========================================================================
   // Pins
   // ========================================================================
   wire [12:0] pin_level;

   genvar pin;
   generate
      for (pin = 0; pin < 13; pin = pin + 1) begin : output_pin
         reg     level;
         integer queue_read;
         initial begin
            level      = 1'b0;
            queue_read = 0;
            @(queued);
            forever begin
               if (queue_read == queue_write[pin]) begin
                  @(queued);
               end else begin
                  if (queue_time[pin * QUEUE + queue_read % QUEUE] > $realtime)
                     #(queue_time[pin * QUEUE + queue_read % QUEUE] - $realtime);
                  level      = queue_value[pin * QUEUE + queue_read % QUEUE];
                  queue_read = queue_read + 1;
               end
            end
         end
         assign pin_level[pin] = level;
      end
   endgenerate

   assign adc_i   = pin_level[5:0];
   assign adc_q   = pin_level[11:6];
   assign adc_clk = pin_level[12];

endmodule
