// ============================================================================
// tb_top.v : self-checking top-level testbench of rfe_top
// ============================================================================
`timescale 1ps / 1ps
`default_nettype none

module tb_top;

   parameter integer FRAME_LOG2 = 4;

   localparam integer FRAME_SAMPLES = 1 << FRAME_LOG2;
   localparam integer INDEX_MOD     = 256 * FRAME_SAMPLES;
   localparam real    REF_PERIOD    = 8138.0;
   localparam real    OSC_PERIOD    = 40000.0;

   // ========================================================================
   // Register map
   // ========================================================================
   localparam [13:0] REG_ID              = 14'h000;
   localparam [13:0] REG_VERSION         = 14'h001;
   localparam [13:0] REG_STATUS          = 14'h002;
   localparam [13:0] REG_IRQ_STATUS      = 14'h003;
   localparam [13:0] REG_IRQ_MASK        = 14'h004;
   localparam [13:0] REG_RESET           = 14'h005;
   localparam [13:0] REG_CONTROL         = 14'h006;
   localparam [13:0] REG_NCO_FREQ0       = 14'h008;
   localparam [13:0] REG_CARRIER_ENABLE  = 14'h00C;
   localparam [13:0] REG_AGC_TARGET      = 14'h00D;
   localparam [13:0] REG_EST_ENABLE      = 14'h00E;
   localparam [13:0] REG_EST_STEP        = 14'h00F;
   localparam [13:0] REG_ADC_A_START     = 14'h010;
   localparam [13:0] REG_ADC_B_START     = 14'h011;
   localparam [13:0] REG_ADC_A_STATUS    = 14'h012;
   localparam [13:0] REG_ADC_B_STATUS    = 14'h013;
   localparam [13:0] REG_ADC_A_DELAY0    = 14'h020;
   localparam [13:0] REG_ADC_B_DELAY0    = 14'h030;
   localparam [13:0] REG_LINK_STATUS     = 14'h040;
   localparam [13:0] REG_LINK_COUNTS     = 14'h042;
   localparam [13:0] REG_CAP_CONTROL     = 14'h050;
   localparam [13:0] REG_CAP_LENGTH      = 14'h051;
   localparam [13:0] REG_CAP_STATUS      = 14'h052;
   localparam [13:0] REG_CAP_START_INDEX = 14'h053;
   localparam [13:0] REG_CAP_READ_ADDR   = 14'h054;
   localparam [13:0] REG_CAP_DATA        = 14'h055;
   localparam [13:0] REG_CAP_COUNT       = 14'h056;
   localparam [13:0] REG_EST_COMMAND     = 14'h01B;
   localparam [13:0] REG_EST_CAL_STATUS  = 14'h01C;
   localparam [13:0] REG_EST_C_A0        = 14'h060;
   localparam [13:0] REG_EST_C_B0        = 14'h070;
   localparam [13:0] REG_EST_SNAP_A0     = 14'h080;
   localparam [13:0] REG_EST_SNAP_B0     = 14'h0A0;

   localparam integer STATUS_DP_LOCKED    = 0;
   localparam integer STATUS_LOCAL_LOCKED = 1;
   localparam integer STATUS_BAND_A_VALID = 4;
   localparam integer STATUS_BAND_B_VALID = 5;
   localparam integer STATUS_LINK_OK      = 6;

   // ========================================================================
   // Clocks and board
   // ========================================================================
   reg ref_clk = 1'b0;
   reg osc_clk = 1'b0;

   // The oscillator can be stopped, which takes the local PLL out of lock
   reg osc_running = 1'b1;

   always #(REF_PERIOD / 2.0) ref_clk = ~ref_clk;
   always #(OSC_PERIOD / 2.0) osc_clk = osc_running & ~osc_clk;

   wire       adc_a_clk, adc_b_clk;
   wire [5:0] adc_a_i, adc_a_q, adc_b_i, adc_b_q;
   wire [9:0] link_data;
   wire       link_clk, link_frame;
   wire [7:0] hr_dq;
   wire       hr_rwds, hr_cs_n, hr_ck, hr_ck_n, hr_reset_n;
   wire       spi_sclk, spi_cs_n, spi_mosi, spi_miso, irq_n;

   // Weak pull-downs keep idle DQ and RWDS out of X in four-state runs, as
   // the PULLMODE DOWN of the ECP5 inputs does
   genvar dq_bit;
   generate
      for (dq_bit = 0; dq_bit < 8; dq_bit = dq_bit + 1) begin : dq_pull
         pulldown (hr_dq[dq_bit]);
      end
   endgenerate
   pulldown (hr_rwds);

   adc_model #(.SEED (11), .COUNTER_OFFSET (0), .PHASE_PS (2000.0)) adc_a (
      .ref_clk (ref_clk), .adc_clk (adc_a_clk), .adc_i (adc_a_i), .adc_q (adc_a_q)
   );

   adc_model #(.SEED (23), .COUNTER_OFFSET (2048), .PHASE_PS (5000.0)) adc_b (
      .ref_clk (ref_clk), .adc_clk (adc_b_clk), .adc_i (adc_b_i), .adc_q (adc_b_q)
   );

   // A synthesized netlist has its parameters fixed, so GATE_LEVEL drops them
`ifdef GATE_LEVEL
   rfe_top dut (
`else
   rfe_top #(.FRAME_LOG2 (FRAME_LOG2)) dut (
`endif
      .adc_a_clk (adc_a_clk), .adc_a_i (adc_a_i), .adc_a_q (adc_a_q),
      .adc_b_clk (adc_b_clk), .adc_b_i (adc_b_i), .adc_b_q (adc_b_q),
      .ref_clk (ref_clk), .osc_clk (osc_clk),
      .link_data (link_data), .link_clk (link_clk), .link_frame (link_frame),
      .hr_dq (hr_dq), .hr_rwds (hr_rwds), .hr_cs_n (hr_cs_n), .hr_ck (hr_ck), .hr_ck_n (hr_ck_n),
      .hr_reset_n (hr_reset_n),
      .spi_sclk (spi_sclk), .spi_cs_n (spi_cs_n), .spi_mosi (spi_mosi), .spi_miso (spi_miso), .irq_n (irq_n)
   );

   // Board fault for the checker's own test: +stuck_lane=L holds lane L at 0
   integer    stuck_lane = -1;
   wire [9:0] link_data_board = (stuck_lane >= 0) ? (link_data & ~(10'd1 << stuck_lane)) : link_data;

   link_rx_model #(.FRAME_SAMPLES (FRAME_SAMPLES)) link_rx (
      .link_data (link_data_board), .link_clk (link_clk), .link_frame (link_frame)
   );

   hyperram_model hyperram (
      .hr_dq (hr_dq), .hr_rwds (hr_rwds), .hr_cs_n (hr_cs_n), .hr_ck (hr_ck), .hr_ck_n (hr_ck_n),
      .hr_reset_n (hr_reset_n)
   );

   spi_host_model spi (.spi_sclk (spi_sclk), .spi_cs_n (spi_cs_n), .spi_mosi (spi_mosi), .spi_miso (spi_miso));

   // ========================================================================
   // Results
   // ========================================================================
   reg [8 * 32 - 1:0] case_name;
   integer            errors = 0;
   reg                verbose;

   // A planted fault run can end at its first error (+stop_on_error)
   reg stop_on_error = 1'b0;

   task fail;
      input [8 * 96 - 1:0] what;
      begin
         errors = errors + 1;
         if (errors <= 20)
            $display("ERROR: %0s at %0t ps", what, $time);
         if (stop_on_error)
            finish_case;
      end
   endtask

`ifndef GATE_LEVEL
   // Sample counter copies
   // Every block has its own copy of dp_count, and all copies must agree.
   initial begin
      #1;
      if ($test$plusargs("plant_counter_skew")) begin
         #(20.0e6);
         force dut.link_count = dut.dp_count + 32'd1;
      end
   end

   always @(posedge dut.clk_dp)
      if (dut.adc_a_count !== dut.dp_count || dut.adc_b_count !== dut.dp_count ||
          dut.link_count !== dut.dp_count)
         fail("sample counter copies differ");
`endif

   task finish_case;
      begin
         if (hyperram.errors != 0)
            fail("HyperRAM protocol errors");
         if (errors == 0) begin
            $display("PASS: %0s", case_name);
            $display("1 passed, 0 failed");
         end else begin
            $display("FAIL: %0s (%0d errors)", case_name, errors);
            $display("0 passed, 1 failed");
         end
         $finish;
      end
   endtask

   // ========================================================================
   // Register access
   // ========================================================================
   reg [31:0] read_value;

   task reg_write;
      input [13:0] address;
      input [31:0] data;
      spi.write_register(address, data);
   endtask

   task reg_read;
      input  [13:0] address;
      output [31:0] data;
      spi.read_register(address, data);
   endtask

   // Poll a register until (value & mask) == want, or fail after timeout_us
   task wait_register;
      input [13:0]  address;
      input [31:0]  mask;
      input [31:0]  want;
      input real    timeout_us;
      input [8 * 64 - 1:0] what;
      realtime      deadline;
      begin
         deadline = $realtime + timeout_us * 1.0e6;
         reg_read(address, read_value);
         while ((read_value & mask) != want && $realtime < deadline)
            reg_read(address, read_value);
         if ((read_value & mask) != want)
            fail(what);
      end
   endtask

   // ========================================================================
   // Link slot checker
   // ========================================================================
   // In the test path slot n carries band (c div 4) sample t = 8n + 96 + (c mod 4)
   // for carrier c as {I, 4'b0, Q, 4'b0}. Band sample t is ADC sample t - D of
   // that band, and D is learnt from the first valid slot and then held, so
   // every later slot checks both the data and the latency to the sample.
   //   flag set   : payload must be the ADC sample, and that sample was sent
   //   flag clear : payload must be zero
   //   band flag  : AND of the band's four carrier flags
   reg         test_checking = 1'b0;
   integer     slots_checked = 0;
   integer     next_slot = 0;
   reg         delay_known [0:1];
   integer     sample_delay [0:1];
   integer     flagged_slots [0:1];
   integer     valid_slots [0:1];
   realtime    latency_min [0:1];
   realtime    latency_max [0:1];
   realtime    exempt_from;
   realtime    exempt_until;
   integer     exempt_slots = 0;
   reg [15:0]  aux8_first;
   reg         aux8_known = 1'b0;
   integer     aux8_changes = 0;
   integer     slot_position [0:INDEX_MOD - 1];

   initial begin
      delay_known[0]   = 1'b0;
      delay_known[1]   = 1'b0;
      sample_delay[0]  = 0;
      sample_delay[1]  = 0;
      flagged_slots[0] = 0;
      flagged_slots[1] = 0;
      valid_slots[0]   = 0;
      valid_slots[1]   = 0;
      latency_min[0]   = 1.0e12;
      latency_min[1]   = 1.0e12;
      latency_max[0]   = 0.0;
      latency_max[1]   = 0.0;
      exempt_from      = 0.0;
      exempt_until     = 0.0;
   end

   function [23:0] adc_value;
      input integer band;
      input integer index;
      adc_value = (band == 0) ? adc_a.pin_value[index % 4096] : adc_b.pin_value[index % 4096];
   endfunction

   function real adc_time;
      input integer band;
      input integer index;
      adc_time = (band == 0) ? adc_a.pin_time[index % 4096] : adc_b.pin_time[index % 4096];
   endfunction

   function adc_disturbed;
      input integer band;
      input integer index;
      adc_disturbed = (band == 0) ? adc_a.pin_disturbed[index % 4096] : adc_b.pin_disturbed[index % 4096];
   endfunction

   // The counter source gives I = k + offset, so the first valid slot names k
   function integer counter_offset;
      input integer band;
      counter_offset = (band == 0) ? 0 : 2048;
   endfunction

   reg [319:0] word;
   reg [31:0]  payload;
   reg [23:0]  expected;
   integer     slot_index_mod;
   integer     carrier;
   integer     band;
   integer     band_sample;
   integer     adc_index;
   reg         carrier_flag;
   reg  [1:0]  band_and;
   realtime    slot_pin_time;
   realtime    latency;

   task check_test_slot;
      input integer position;
      begin
         word           = link_rx.slot_word[position % 8192];
         slot_pin_time  = link_rx.slot_time[position % 8192];
         slot_index_mod = word[47:40] * FRAME_SAMPLES + word[63:56];
         slot_position[slot_index_mod] = position;
         band_and = 2'b11;

         if (slot_pin_time >= exempt_from && slot_pin_time <= exempt_until) begin
            exempt_slots = exempt_slots + 1;
         end else begin
            slots_checked = slots_checked + 1;
            for (carrier = 0; carrier < 8; carrier = carrier + 1) begin
               band         = carrier / 4;
               payload      = word[319 - 32 * carrier -: 32];
               carrier_flag = word[48 + carrier];
               band_sample  = 8 * slot_index_mod + carrier % 4;
               if (!carrier_flag)
                  band_and[band] = 1'b0;

               if (carrier_flag && !delay_known[band] && carrier % 4 == 0) begin
                  sample_delay[band] = (band_sample - (payload[31:20] - counter_offset(band))) & 4095;
                  delay_known[band]  = 1'b1;
                  if (verbose)
                     $display("band %0d: band sample t = ADC sample + %0d (mod 4096)", band, sample_delay[band]);
               end

               adc_index = (band_sample - sample_delay[band]) & 4095;
               if (!carrier_flag) begin
                  if (payload != 32'd0)
                     fail("flagged carrier with a non-zero payload");
               end else if (!delay_known[band]) begin
                  fail("carrier flagged valid before its band was seen");
               end else if (adc_time(band, adc_index) < 0.0) begin
                  fail("sample of a clock gap sent as valid");
               end else begin
                  expected = adc_value(band, adc_index);
                  if (payload != {expected[23:12], 4'b0000, expected[11:0], 4'b0000}) begin
                     fail("test path payload differs from the ADC sample");
                     if (verbose)
                        $display("  slot %0d carrier %0d: got %h, ADC sample %0d is %h", slot_index_mod, carrier,
                                 payload, adc_index, expected);
                  end
                  if (carrier % 4 == 0) begin
                     latency = slot_pin_time - adc_time(band, adc_index);
                     if (latency < latency_min[band]) latency_min[band] = latency;
                     if (latency > latency_max[band]) latency_max[band] = latency;
                  end
               end
            end

            if (word[38] != band_and[0] || word[39] != band_and[1])
               fail("band flag is not the AND of its carrier flags");
            if (word[63:56] < 8 && word[31:16] != 16'd0)
               fail("gain word not zero in the test path");
            if (word[63:56] == 8 && word[38] && word[39]) begin
               if (!aux8_known) begin
                  aux8_first = word[31:16];
                  aux8_known = 1'b1;
               end else if (word[31:16] != aux8_first) begin
                  aux8_changes = aux8_changes + 1;
                  if (aux8_changes == 1)
                     $display("slot 8 word %h, first seen %h, at %0t ps", word[31:16], aux8_first, $time);
               end
            end
            for (band = 0; band < 2; band = band + 1)
               if (band_and[band])
                  valid_slots[band] = valid_slots[band] + 1;
               else
                  flagged_slots[band] = flagged_slots[band] + 1;
         end
      end
   endtask

   always @(posedge ref_clk)
      while (next_slot < link_rx.slot_count) begin
         if (test_checking)
            check_test_slot(next_slot);
         else begin
            word = link_rx.slot_word[next_slot % 8192];
            slot_position[word[47:40] * FRAME_SAMPLES + word[63:56]] = next_slot;
         end
         next_slot = next_slot + 1;
      end

   // Slots sent from now on to until_us after the call are not checked
   task exempt;
      input real until_us;
      begin
         exempt_from  = $realtime;
         exempt_until = $realtime + until_us * 1.0e6;
      end
   endtask

   task link_errors_since;
      input integer errors_before;
      if (link_rx.errors != errors_before)
         fail("link receiver errors (CRC, slot or frame sequence)");
   endtask

   // ========================================================================
   // Four-state check of control outputs
   // ========================================================================
   reg x_checking = 1'b0;
   integer unknown_outputs = 0;

   // A reduction XOR is unknown exactly when one of its bits is X or Z
   wire link_unknown    = ((^{link_data, link_clk, link_frame}) === 1'bx);
   wire memory_unknown  = ((^{hr_cs_n, hr_ck, hr_ck_n, hr_reset_n}) === 1'bx);
   wire host_unknown    = ((^{spi_miso, irq_n}) === 1'bx);

   always @(posedge ref_clk or negedge ref_clk)
      if (x_checking && (link_unknown || memory_unknown || host_unknown)) begin
         unknown_outputs = unknown_outputs + 1;
         if (unknown_outputs <= 5)
            $display("unknown control output at %0t ps: link %b %b %b hr %b %b %b %b miso %b irq %b", $time,
                     link_data, link_clk, link_frame, hr_cs_n, hr_ck, hr_ck_n, hr_reset_n, spi_miso, irq_n);
      end

   // ========================================================================
   // Bring-up
   // ========================================================================
   integer lane;
   integer seed;
   integer start_record [0:1];

   initial begin
      start_record[0] = 0;
      start_record[1] = 0;
   end

   // Lanes lead their clock by a quarter period, so the reset taps (0) and
   // slips (0) capture them in order. With +train the lanes are edge-aligned
   // with board skew and the band's own training sets them.
   task set_lane_skews;
      input trained;
      integer        skew;
      begin
         for (lane = 0; lane < 12; lane = lane + 1) begin
            seed = $random(seed);
            if (trained)
               skew = 200 + ((seed & 32'h7FFFFFFF) % 1200);
            else
               skew = -2034 + ((seed & 32'h7FFFFFFF) % 800) - 400;
            adc_a.set_skew(lane, skew);
            seed = $random(seed);
            if (trained)
               skew = 200 + ((seed & 32'h7FFFFFFF) % 1200);
            else
               skew = -2034 + ((seed & 32'h7FFFFFFF) % 800) - 400;
            adc_b.set_skew(lane, skew);
         end
      end
   endtask

   task bring_up;
      input trained;
      begin
         wait_register(REG_STATUS, 32'h3, 32'h3, 200.0, "PLLs did not lock");
         reg_read(REG_ID, read_value);
         if (read_value != 32'h52464531)
            fail("ID register");
         if (trained) begin
            adc_a.use_pattern;
            adc_b.use_pattern;
            wait_register(REG_STATUS, 32'h30, 32'h30, 100.0, "bands did not start before training");
            reg_write(REG_CONTROL, 32'h300);
            #(2.0e6);
            wait_register(REG_ADC_A_STATUS, 32'h8, 32'h0, 1000.0, "band A training did not end");
            wait_register(REG_ADC_B_STATUS, 32'h8, 32'h0, 1000.0, "band B training did not end");
            reg_read(REG_ADC_A_STATUS, read_value);
            if (read_value[4])
               fail("band A training error");
            reg_read(REG_ADC_B_STATUS, read_value);
            if (read_value[4])
               fail("band B training error");
            adc_a.use_counter;
            adc_b.use_counter;
         end
         wait_register(REG_STATUS, 32'h70, 32'h70, 200.0, "bands or link not running after start");
      end
   endtask

   task use_test_path;
      begin
         reg_write(REG_CONTROL, 32'h1);
         // Switch at the next frame start, then the link and receiver latency
         #(4.0 * FRAME_SAMPLES * 8.0 * REF_PERIOD + 3.0e6);
         next_slot     = link_rx.slot_count;
         test_checking = 1'b1;
         link_rx.clear_errors;
      end
   endtask

   task read_start_records;
      begin
         reg_read(REG_ADC_A_START, read_value);
         start_record[0] = read_value;
         reg_read(REG_ADC_B_START, read_value);
         start_record[1] = read_value;
      end
   endtask

   // Fail unless every recent slot of a band was valid
   task expect_band_running;
      input integer band_number;
      input [8 * 64 - 1:0] what;
      begin
         reg_read(REG_STATUS, read_value);
         if (!read_value[STATUS_BAND_A_VALID + band_number])
            fail(what);
      end
   endtask

   task report_traffic;
      begin
         $display("slots checked %0d (exempt %0d), band A valid %0d flagged %0d, band B valid %0d flagged %0d",
                  slots_checked, exempt_slots, valid_slots[0], flagged_slots[0], valid_slots[1], flagged_slots[1]);
         $display("ADC pin to link pin, sample 8n: band A %0.3f to %0.3f ns, band B %0.3f to %0.3f ns",
                  latency_min[0] / 1000.0, latency_max[0] / 1000.0, latency_min[1] / 1000.0, latency_max[1] / 1000.0);
         $display("RECORD start_a=%h start_b=%h delay_a=%0d delay_b=%0d latency_a_ps=%0d latency_b_ps=%0d",
                  start_record[0], start_record[1], sample_delay[0], sample_delay[1],
                  $rtoi(latency_min[0]), $rtoi(latency_min[1]));
         if (slots_checked < 16)
            fail("too few slots checked");
      end
   endtask

   // ========================================================================
   // Cases
   // ========================================================================
   reg        trained;
   integer    run_us;
   integer    value;
   integer    domain;
   integer    link_errors_before;
   integer    flagged_before;
   integer    step;
   integer    index;
   integer    slot;
   integer    position;
   integer    first_slot [0:7];
   realtime   step_time [0:1];
   realtime   carrier_latency [0:7];
   reg [31:0] expected_word;
   reg [31:0] status_word;

   // Pattern through the test path, word for word
   task run_pattern;
      begin
         bring_up(trained);
         read_start_records;
         use_test_path;
         #(run_us * 1.0e6);
         if (flagged_slots[0] != 0 || flagged_slots[1] != 0)
            fail("band flagged while both ADC clocks ran");
         if (!delay_known[0] || !delay_known[1])
            fail("a band never delivered a valid sample");
         link_errors_since(0);
         report_traffic;
      end
   endtask

   // CAP_CONTROL word of one command (8 START, 10 READ) and its carriers
   function [31:0] capture_command;
      input integer command_bit;
      input integer carrier_a;
      input integer carrier_b;
      capture_command = (32'd1 << command_bit) | (carrier_b << 4) | carrier_a;
   endfunction

   // Read-back over SPI of a capture, against the same slots on the link
   task compare_read_back;
      input integer length;
      input integer start_index;
      input integer carrier_a;
      input integer carrier_b;
      begin
         reg_write(REG_CAP_READ_ADDR, 0);
         reg_write(REG_CAP_CONTROL, capture_command(10, carrier_a, carrier_b));
         spi.read_burst(REG_CAP_DATA, 2 * length);
         for (index = 0; index < length; index = index + 1) begin
            position = slot_position[(start_index + index) % INDEX_MOD];
            word     = link_rx.slot_word[position % 8192];
            if (position < 0 || word[47:40] * FRAME_SAMPLES + word[63:56] != (start_index + index) % INDEX_MOD) begin
               fail("captured slot not found on the link");
            end else begin
               if (spi.burst_data[2 * index] !== word[319 - 32 * carrier_a -: 32] ||
                   spi.burst_data[2 * index + 1] !== word[319 - 32 * carrier_b -: 32]) begin
                  fail("read-back word differs from the link slot");
                  if (verbose)
                     $display("  sample %0d: read %h %h, link %h %h", index, spi.burst_data[2 * index],
                              spi.burst_data[2 * index + 1], word[319 - 32 * carrier_a -: 32],
                              word[319 - 32 * carrier_b -: 32]);
               end
            end
         end
      end
   endtask

   // Capture of carriers 0 and 4 and read-back over SPI, against the link
   task capture_and_compare;
      input integer length;
      integer       start_index;
      begin
         wait_register(REG_CAP_STATUS, 32'h80, 32'h80, 400.0, "HyperRAM not ready");
         reg_write(REG_CAP_LENGTH, length);
         reg_write(REG_CAP_CONTROL, capture_command(8, 0, 4));
         wait_register(REG_CAP_STATUS, 32'h3, 32'h2, 200.0, "capture did not complete");
         reg_read(REG_CAP_COUNT, read_value);
         if (read_value != length)
            fail("CAP_COUNT differs from CAP_LENGTH");
         reg_read(REG_CAP_START_INDEX, read_value);
         start_index = read_value;
         if (start_index % FRAME_SAMPLES != 0)
            fail("capture did not start at a frame boundary");
         compare_read_back(length, start_index, 0, 4);
         reg_read(REG_CAP_STATUS, read_value);
         if (read_value[5] || read_value[8] || read_value[3])
            fail("capture status shows underrun, overflow or read error");
         $display("captured %0d samples from slot %0d, read back %0d words", length, start_index, 2 * length);
      end
   endtask

   task run_capture;
      begin
         bring_up(trained);
         use_test_path;
         capture_and_compare(run_us);
         link_errors_since(0);
         report_traffic;
      end
   endtask

   // One domain reset in mid-traffic, with register accesses right after it ends
   // STATUS.IN_RESET is checked only where the reset itself is under test
   reg check_in_reset = 1'b0;

   task reset_domain;
      input integer bit_number;
      begin
         link_errors_before = link_rx.errors;
         if (bit_number == 2 || bit_number == 4)
            exempt(40.0);
         reg_write(REG_RESET, 32'd1 << bit_number);
         if (check_in_reset)
            wait_register(REG_STATUS, 32'h10000 << bit_number, 32'h10000 << bit_number, 20.0,
                          "STATUS.IN_RESET does not show the domain in reset");
         #(2.0e6);
         reg_write(REG_RESET, 32'd0);
         reg_read(REG_STATUS, status_word);
         reg_read(REG_ID, read_value);
         if (read_value != 32'h52464531)
            fail("register access after a reset");
         wait_register(REG_STATUS, 32'h3F0000, 32'h0, 50.0, "domain did not leave reset");
         wait_register(REG_STATUS, 32'h73, 32'h73, 200.0, "traffic did not resume after a reset");
         if (bit_number == 5)
            capture_and_compare(16);
         if (bit_number == 4) begin
            // Receiver errors are expected only while the link is held
            #(45.0e6);
            link_errors_before = link_rx.errors;
         end
         #(10.0e6);
         link_errors_since(link_errors_before);
      end
   endtask

   task check_latency_steady;
      begin
         for (band = 0; band < 2; band = band + 1)
            if (latency_max[band] - latency_min[band] > 200.0)
               fail("ADC pin to link pin latency moved");
         if (aux8_changes != 0)
            fail("elastic buffer fill or start edges changed in slot 8");
      end
   endtask

   task run_resets;
      begin
         check_in_reset = 1'b1;
         bring_up(trained);
         read_start_records;
         use_test_path;
         #(5.0e6);
         for (domain = 0; domain < 6; domain = domain + 1) begin
            $display("reset of domain %0d at %0t ps", domain, $time);
            reset_domain(domain);
         end
         check_latency_steady;
         report_traffic;
      end
   endtask

   // Start choice across every restart at one ADC phase, and after a reload
   task run_phase;
      begin
         bring_up(trained);
         if ($value$plusargs("start_a=%h", value)) begin
            reg_write(REG_ADC_A_START, value);
            #(1.0e6);
            wait_register(REG_STATUS, 32'h10, 32'h10, 200.0, "band A did not restart with its record");
         end
         if ($value$plusargs("start_b=%h", value)) begin
            reg_write(REG_ADC_B_START, value);
            #(1.0e6);
            wait_register(REG_STATUS, 32'h20, 32'h20, 200.0, "band B did not restart with its record");
         end
         read_start_records;
         use_test_path;
         #(5.0e6);
         if (!$test$plusargs("start_a")) begin
            for (domain = 0; domain < 5; domain = domain + 1)
               if (domain != 3)
                  reset_domain(domain);
         end
         check_latency_steady;
         if ($value$plusargs("expect_delay_a=%d", value) && value != sample_delay[0])
            fail("band A latency to the sample differs after the reload");
         if ($value$plusargs("expect_delay_b=%d", value) && value != sample_delay[1])
            fail("band B latency to the sample differs after the reload");
         if ($value$plusargs("expect_latency_a_ps=%d", value) && (latency_min[0] > value + 100.0 || latency_min[0] < value - 100.0))
            fail("band A pin to pin latency differs after the reload");
         if ($value$plusargs("expect_latency_b_ps=%d", value) && (latency_min[1] > value + 100.0 || latency_min[1] < value - 100.0))
            fail("band B pin to pin latency differs after the reload");
         report_traffic;
      end
   endtask

   // ADC edges within 50 ps of the datapath edge, with jitter, for a long run
   task run_long;
      begin
         bring_up(trained);
         read_start_records;
         use_test_path;
         #(run_us * 1.0e6);
         if (flagged_slots[0] != 0 || flagged_slots[1] != 0)
            fail("a band was flagged on a running clock");
         reg_read(REG_ADC_A_STATUS, read_value);
         if (read_value[31:24] != 0)
            fail("band A declared a loss");
         reg_read(REG_ADC_B_STATUS, read_value);
         if (read_value[31:24] != 0)
            fail("band B declared a loss");
         link_errors_since(0);
         report_traffic;
      end
   endtask

   // Short gaps and a runt on band A, each flagged and recovered, then a drift
   task wait_band_a_back;
      begin
         #(2.0e6);
         wait_register(REG_STATUS, 32'h10, 32'h10, 200.0, "band A did not recover");
         #(10.0e6);
      end
   endtask

   task run_gaps;
      begin
         bring_up(trained);
         read_start_records;
         use_test_path;
         #(5.0e6);
         for (step = 0; step < 5; step = step + 1) begin
            flagged_before = flagged_slots[0];
            case (step)
               0:       adc_a.gap(1);
               1:       adc_a.gap(4);
               2:       adc_a.gap(8);
               3:       adc_a.gap(15);
               default: adc_a.runt(600.0);
            endcase
            wait_band_a_back;
            if (flagged_slots[0] == flagged_before)
               fail("gap or runt not flagged");
            $display("disturbance %0d: %0d band A slots flagged", step, flagged_slots[0] - flagged_before);
         end
         if (flagged_slots[1] != 0)
            fail("band B flagged while band A was disturbed");

         // Drift of 2.1 ns towards the datapath edge
         reg_read(REG_ADC_A_STATUS, read_value);
         value          = read_value[31:24];
         flagged_before = flagged_slots[0];
         adc_a.set_drift(-21.0, -2100.0);
         #(110.0e6);
         reg_read(REG_ADC_A_STATUS, read_value);
         if (read_value[31:24] != value)
            fail("loss declared during the drift");
         if (flagged_slots[0] != flagged_before)
            fail("band A flagged during the drift");

         // A later restart keeps the latency to the sample
         reset_domain(0);
         link_errors_since(0);
         report_traffic;
      end
   endtask

   // Band B clock stops and returns, band A runs on, no host action
   task run_stop;
      begin
         bring_up(trained);
         read_start_records;
         use_test_path;
         #(5.0e6);
         flagged_before = flagged_slots[1];
         adc_b.stop_clock;
         #(3.0e6);
         adc_b.start_clock;
         #(run_us * 1.0e6);
         if (flagged_slots[1] == flagged_before)
            fail("band B not flagged while its clock stopped");
         if (flagged_slots[0] != 0)
            fail("band A disturbed by the band B clock stop");
         flagged_before = flagged_slots[1];
         #(5.0e6);
         if (flagged_slots[1] != flagged_before)
            fail("band B did not recover without host action");
         link_errors_since(0);
         report_traffic;
      end
   endtask

   // Register access at 12.5 MHz with the MISO sample point moved early
   task run_spi;
      begin
         wait_register(REG_STATUS, 32'h3, 32'h3, 200.0, "PLLs did not lock");
         if (!$value$plusargs("miso_delay_ps=%d", value))
            value = 20000;
         spi.set_sample_offset(-value);
         for (step = 0; step < 40; step = step + 1) begin
            spi.set_start_delay(40000.0 + step * 500.0);
            expected_word = 32'h5A00_0000 ^ (step * 32'h0101_0101);
            reg_write(REG_NCO_FREQ0 + step % 4, expected_word);
            reg_read(REG_NCO_FREQ0 + step % 4, read_value);
            if (read_value !== expected_word)
               fail("register read back at 12.5 MHz");
            reg_read(REG_ID, read_value);
            if (read_value !== 32'h52464531)
               fail("ID read at 12.5 MHz");
         end
         for (index = 0; index < 4; index = index + 1)
            reg_write(REG_NCO_FREQ0 + index, 32'hC0DE_0000 + index);
         spi.read_burst(REG_NCO_FREQ0, 4);
         for (index = 0; index < 4; index = index + 1)
            if (spi.burst_data[index] !== 32'hC0DE_0000 + index)
               fail("burst read across four registers");
         $display("MISO sampled %0.1f ns early, smallest setup margin seen %0.1f ns", value / 1000.0,
                  spi.setup_margin_ps / 1000.0);
      end
   endtask

   // ========================================================================
   // Latency of the carrier path
   // ========================================================================
`include "fir_coeffs.vh"

   // The chain is linear-phase with NCO words of 0 and zero image taps. Its
   // response to band sample t is centred on output n with 8n - t = 2 FIR_TAPS
   // (the CIC and the channel FIR, whose window ends at 8n + 7), and output n
   // is presented at dp_count 8n + 104. The pin figure adds the capture (ADC
   // pin to band sample) and presentation to first link bit (73 to 90 ns).
   // The capture takes 14.25 to 15.25 cycles on trained lanes. Untrained
   // lanes lead their clock by a quarter period and arrive a cycle earlier.
   localparam real    PIN_TO_BAND_MIN = 13.25 * REF_PERIOD;
   localparam real    PIN_TO_BAND_MAX = 15.25 * REF_PERIOD;
   localparam real    SLOT_TO_PIN_MIN = 73000.0;
   localparam real    SLOT_TO_PIN_MAX = 90000.0;
   localparam real    RESPONSE_MAX_PS = 3.0e6;

   // An NCO restart at band sample 8F mixes both words in d[n] for F to
   // F + (4 FIR_TAPS + 6) div 8, and in the residual, which also reads the
   // mirror's d[n+2], up to 2 outputs more
   localparam integer SPOIL_AFTER     = 2 + (4 * FIR_TAPS + 6) / 8;

   // A planted fault expects the group delay of +group_taps_offset more taps
   integer  group_taps_offset = 0;
   integer  group_samples;
   integer  group_cycles;
   real     group_min_ps;
   real     group_max_ps;
   realtime pin_to_band;
   realtime slot_to_pin;

   // Figures of later rounds must equal the first to this tolerance
   localparam real    REPEAT_PS       = 100.0;

   // Impulse train, one impulse at every phase of 8 in 4,096 samples
   localparam integer IMPULSE_PERIOD  = 4096;
   localparam integer IMPULSE_SPACING = 512;
   localparam [11:0]  IMPULSE_I       = 12'h600;
   localparam [11:0]  IMPULSE_Q       = 12'hD00;

   integer  round;
   integer  impulse_first;
   integer  impulse_sample [0:15];
   realtime impulse_time [0:15];
   integer  positions_from;
   integer  response_first;
   integer  response_last;
   integer  symmetric;
   integer  symmetric_count;
   integer  centre_position [0:7];
   integer  centre_impulse [0:7];
   integer  offset_index;
   realtime group_delay [0:7];
   realtime group_round0 [0:7];
   realtime first_round0 [0:7];
   reg [31:0] payload_low;
   reg [31:0] payload_high;
   reg [7:0]  loss_before [0:1];
   integer    step_sample [0:1];
   reg [31:0] record_before;

   function [31:0] carrier_payload;
      input integer slot_position_value;
      input integer carrier_number;
      carrier_payload = link_rx.slot_word[slot_position_value % 8192][319 - 32 * carrier_number -: 32];
   endfunction

`ifndef GATE_LEVEL
   // Band samples that carry an impulse, by dp_count and time
   reg      impulse_watch = 1'b0;
   integer  impulse_seen [0:1];
   integer  impulse_count [0:31];
   realtime impulse_seen_time [0:31];
   integer  group_entry;
   integer  group_band_sample;
   integer  group_output;

   initial begin
      impulse_seen[0] = 0;
      impulse_seen[1] = 0;
   end

   always @(negedge dut.clk_dp)
      if (impulse_watch) begin
         if (dut.band_a_valid && dut.band_a_i == IMPULSE_I) begin
            impulse_count[impulse_seen[0] % 16]     = dut.dp_count;
            impulse_seen_time[impulse_seen[0] % 16] = $realtime;
            impulse_seen[0] = impulse_seen[0] + 1;
         end
         if (dut.band_b_valid && dut.band_b_i == IMPULSE_I) begin
            impulse_count[16 + impulse_seen[1] % 16]     = dut.dp_count;
            impulse_seen_time[16 + impulse_seen[1] % 16] = $realtime;
            impulse_seen[1] = impulse_seen[1] + 1;
         end
      end

   // Entry of the band sample that carries an impulse, the one that entered
   // the datapath 100 to 140 ns after its ADC pin edge, or -1
   function integer impulse_entry;
      input integer  band_number;
      input realtime pin;
      integer        entry;
      begin
         impulse_entry = -1;
         for (entry = 0; entry < 16; entry = entry + 1)
            if (entry < impulse_seen[band_number] &&
                impulse_seen_time[16 * band_number + entry] > pin + 100000.0 &&
                impulse_seen_time[16 * band_number + entry] < pin + 140000.0)
               impulse_entry = 16 * band_number + entry;
      end
   endfunction
`endif

   // First response: a step into every carrier, first slot whose payload is
   // not zero. The figure moves by up to 7 samples with the step's place in
   // the 8-sample output period, so the step starts on a sample that is the
   // centre of an output, as the group delay measurement found it.
   task measure_first_response;
      integer band_number;
      begin
         positions_from = link_rx.slot_count;
         value = adc_a.sample_index + 1000;
         for (band_number = 0; band_number < 2; band_number = band_number + 1)
            if (centre_impulse[4 * band_number] < 0)
               step_sample[band_number] = value;
            else
               step_sample[band_number] = value + ((impulse_sample[centre_impulse[4 * band_number]] - value) % 8 + 8) % 8;
         adc_a.use_step(step_sample[0], {12'd1000, 12'd1000});
         adc_b.use_step(step_sample[1], {12'd1000, 12'd1000});
         #(1100.0 * REF_PERIOD);
         step_time[0] = adc_a.pin_time[step_sample[0] % 4096];
         step_time[1] = adc_b.pin_time[step_sample[1] % 4096];
         #(4.0e6);
         for (carrier = 0; carrier < 8; carrier = carrier + 1)
            first_slot[carrier] = -1;
         for (slot = positions_from; slot < link_rx.slot_count; slot = slot + 1)
            for (carrier = 0; carrier < 8; carrier = carrier + 1)
               if (first_slot[carrier] < 0 && link_rx.slot_time[slot % 8192] > step_time[carrier / 4]
                   && carrier_payload(slot, carrier) != 32'd0)
                  first_slot[carrier] = slot;
         for (carrier = 0; carrier < 8; carrier = carrier + 1) begin
            if (first_slot[carrier] < 0) begin
               fail("no response to the step");
            end else begin
               carrier_latency[carrier] = link_rx.slot_time[first_slot[carrier] % 8192] - step_time[carrier / 4];
               $display("round %0d carrier %0d: first response in link slot %0d, %0.3f ns after the ADC pins",
                        round, carrier, first_slot[carrier], carrier_latency[carrier] / 1000.0);
               if (carrier_latency[carrier] > RESPONSE_MAX_PS)
                  fail("first response later than 3 us");
               if (first_slot[carrier] != first_slot[carrier / 4 * 4])
                  fail("carriers of one band differ in first response");
            end
         end
         if (carrier_latency[0] - carrier_latency[4] > REF_PERIOD || carrier_latency[4] - carrier_latency[0] > REF_PERIOD)
            fail("bands differ in first response by more than one sample");
      end
   endtask

   // Group delay: the impulse of the train whose response is symmetric about
   // one output names the centre sample, and the pin figure is the time from
   // its ADC pin edge to the first link bit of that output's slot.
   task measure_group_delay;
      integer band_number;
      integer impulse;
      integer step_index;
      begin
         adc_a.use_step(32'h3FFFFFFF, 24'd0);
         adc_b.use_step(32'h3FFFFFFF, 24'd0);
         for (index = 0; index < IMPULSE_PERIOD; index = index + 1) begin
            adc_a.file_words[2 * index]     = 13'd0;
            adc_a.file_words[2 * index + 1] = 13'd0;
         end
         for (impulse = 0; impulse < 8; impulse = impulse + 1) begin
            adc_a.file_words[2 * (IMPULSE_SPACING * impulse + impulse)]     = {1'b0, IMPULSE_I};
            adc_a.file_words[2 * (IMPULSE_SPACING * impulse + impulse) + 1] = {1'b0, IMPULSE_Q};
         end
         for (index = 0; index < 2 * IMPULSE_PERIOD; index = index + 1)
            adc_b.file_words[index] = adc_a.file_words[index];
`ifndef GATE_LEVEL
         impulse_seen[0] = 0;
         impulse_seen[1] = 0;
         impulse_watch   = 1'b1;
`endif
         positions_from     = link_rx.slot_count;
         adc_a.file_samples = IMPULSE_PERIOD;
         adc_b.file_samples = IMPULSE_PERIOD;
         adc_a.source       = 2;
         adc_b.source       = 2;

         // One impulse of each phase, 300 samples or more after the switch
         impulse_first = adc_a.sample_index + 300;
         step_index    = impulse_first;
         for (impulse = 0; impulse < 8; impulse = impulse + 1) begin
            value = IMPULSE_SPACING * impulse + impulse;
            impulse_sample[impulse] = impulse_first + ((value - impulse_first) % IMPULSE_PERIOD + IMPULSE_PERIOD) % IMPULSE_PERIOD;
            if (impulse_sample[impulse] > step_index)
               step_index = impulse_sample[impulse];
         end
         while (adc_a.sample_index <= step_index || adc_b.sample_index <= step_index)
            #(REF_PERIOD);
         for (impulse = 0; impulse < 8; impulse = impulse + 1) begin
            impulse_time[impulse]     = adc_a.pin_time[impulse_sample[impulse] % 4096];
            impulse_time[8 + impulse] = adc_b.pin_time[impulse_sample[impulse] % 4096];
            if (impulse_time[impulse] < 0.0 || impulse_time[8 + impulse] < 0.0)
               fail("impulse sample not sent");
         end
         #(5.0e6);
`ifndef GATE_LEVEL
         impulse_watch = 1'b0;
`endif

         // Response of each carrier to each impulse, within 0.3 to 4.0 us of its pin edge
         for (carrier = 0; carrier < 8; carrier = carrier + 1) begin
            band_number     = carrier / 4;
            symmetric_count = 0;
            centre_impulse[carrier]  = -1;
            centre_position[carrier] = -1;
            for (impulse = 0; impulse < 8; impulse = impulse + 1) begin
               response_first = -1;
               response_last  = -1;
               for (slot = positions_from; slot < link_rx.slot_count; slot = slot + 1)
                  if (link_rx.slot_time[slot % 8192] > impulse_time[8 * band_number + impulse] + 300000.0 &&
                      link_rx.slot_time[slot % 8192] < impulse_time[8 * band_number + impulse] + 4.0e6 &&
                      carrier_payload(slot, carrier) != 32'd0) begin
                     if (response_first < 0)
                        response_first = slot;
                     response_last = slot;
                  end
               if (response_first < 0) begin
                  fail("no response to an impulse");
               end else begin
                  symmetric = ((response_first + response_last) % 2 == 0);
                  for (slot = 0; slot <= (response_last - response_first) / 2; slot = slot + 1) begin
                     payload_low  = carrier_payload(response_first + slot, carrier);
                     payload_high = carrier_payload(response_last - slot, carrier);
                     if (payload_low != payload_high)
                        symmetric = 0;
                  end
                  if (symmetric) begin
                     symmetric_count          = symmetric_count + 1;
                     centre_impulse[carrier]  = impulse;
                     centre_position[carrier] = (response_first + response_last) / 2;
                  end
                  if (verbose)
                     $display("carrier %0d impulse %0d: response in link slots %0d to %0d%0s", carrier, impulse,
                              response_first, response_last, symmetric ? ", symmetric" : "");
               end
            end
            if (symmetric_count != 1) begin
               fail("impulse responses symmetric about one output at other than one phase");
            end else begin
               group_delay[carrier] = link_rx.slot_time[centre_position[carrier] % 8192]
                                      - impulse_time[8 * band_number + centre_impulse[carrier]];
               $display("round %0d carrier %0d: group delay %0.3f ns (ADC sample %0d, link slot %0d), expected %0.3f to %0.3f ns",
                        round, carrier, group_delay[carrier] / 1000.0, impulse_sample[centre_impulse[carrier]],
                        centre_position[carrier], group_min_ps / 1000.0, group_max_ps / 1000.0);
               if (group_delay[carrier] < group_min_ps || group_delay[carrier] > group_max_ps)
                  fail("group delay outside the window of the filter length");
               if (group_delay[carrier] > RESPONSE_MAX_PS)
                  fail("group delay above 3 us");
               if (centre_impulse[carrier] != centre_impulse[band_number * 4] ||
                   centre_position[carrier] != centre_position[band_number * 4])
                  fail("carriers of one band differ in group delay");
`ifndef GATE_LEVEL
               // In samples: the centre band sample against the slot number of
               // its output, and the two pin parts apart, each in its window.
               // The band sample is taken at the falling clk_dp edge.
               group_entry = impulse_entry(band_number, impulse_time[8 * band_number + centre_impulse[carrier]]);
               group_band_sample = (group_entry < 0) ? -1 : impulse_count[group_entry];
               word = link_rx.slot_word[centre_position[carrier] % 8192];
               group_output = word[47:40] * FRAME_SAMPLES + word[63:56];
               offset_index = ((8 * group_output - group_band_sample) % (8 * INDEX_MOD) + 8 * INDEX_MOD) % (8 * INDEX_MOD);
               pin_to_band = (group_entry < 0) ? 0.0 : impulse_seen_time[group_entry] - 0.5 * REF_PERIOD
                             - impulse_time[8 * band_number + centre_impulse[carrier]];
               slot_to_pin = group_delay[carrier] - pin_to_band - group_cycles * REF_PERIOD;
               if (carrier % 4 == 0)
                  $display("round %0d band %0d: band sample %0d is the centre of output %0d (modulo %0d), %0d samples; ADC pin to band sample %0.3f ns, %0d cycles, slot to link pin %0.3f ns",
                           round, band_number, group_band_sample, group_output, INDEX_MOD, offset_index,
                           pin_to_band / 1000.0, group_cycles, slot_to_pin / 1000.0);
               if (group_band_sample < 0)
                  fail("band sample of the centre impulse not seen");
               else if (offset_index != group_samples)
                  fail("group delay in band samples differs from 2 FIR_TAPS");
               if (pin_to_band < PIN_TO_BAND_MIN || pin_to_band > PIN_TO_BAND_MAX)
                  fail("ADC pin to band sample outside 13.25 to 15.25 cycles");
               if (slot_to_pin < SLOT_TO_PIN_MIN || slot_to_pin > SLOT_TO_PIN_MAX)
                  fail("slot presentation to link pin outside 73 to 90 ns");
`endif
            end
         end
         if (group_delay[0] - group_delay[4] > REF_PERIOD || group_delay[4] - group_delay[0] > REF_PERIOD)
            fail("bands differ in group delay by more than one sample");
         adc_a.use_step(32'h3FFFFFFF, 24'd0);
         adc_b.use_step(32'h3FFFFFFF, 24'd0);
      end
   endtask

   // Both figures in one round. CARRIER_ENABLE 0 holds every AGC code, so
   // the impulses see one gain. The AGC then reaches its highest code on a
   // quiet input, so every step starts from the same gain.
   task latency_round;
      begin
         link_errors_before = link_rx.errors;
         reg_write(REG_CARRIER_ENABLE, 32'h00);
         #(4.0e6);
         measure_group_delay;
         reg_write(REG_CARRIER_ENABLE, 32'hFF);
         #(90.0e6);
         measure_first_response;
         link_errors_since(link_errors_before);
         for (carrier = 0; carrier < 8; carrier = carrier + 1) begin
            if (round == 0) begin
               first_round0[carrier] = carrier_latency[carrier];
               group_round0[carrier] = group_delay[carrier];
            end else begin
               if (carrier_latency[carrier] > first_round0[carrier] + REPEAT_PS ||
                   carrier_latency[carrier] < first_round0[carrier] - REPEAT_PS)
                  fail("first response differs from the first round");
               if (group_delay[carrier] > group_round0[carrier] + REPEAT_PS ||
                   group_delay[carrier] < group_round0[carrier] - REPEAT_PS)
                  fail("group delay differs from the first round");
            end
         end
         round = round + 1;
      end
   endtask

   // Step and impulses into every carrier, again after a datapath reset, the
   // START records written back (a reload's restart) and a stop of the ADC B clock
   task run_latency;
      begin
         if (!$value$plusargs("group_taps_offset=%d", group_taps_offset))
            group_taps_offset = 0;
         group_samples = 2 * (FIR_TAPS + group_taps_offset);
         group_cycles  = 104 + group_samples;
         group_min_ps  = group_cycles * REF_PERIOD + PIN_TO_BAND_MIN + SLOT_TO_PIN_MIN;
         group_max_ps  = group_cycles * REF_PERIOD + PIN_TO_BAND_MAX + SLOT_TO_PIN_MAX;
         $display("FIR_TAPS %0d: group delay %0d band samples, %0d clk_dp cycles to the slot, %0.3f to %0.3f ns pin to pin",
                  FIR_TAPS + group_taps_offset, group_samples, group_cycles, group_min_ps / 1000.0, group_max_ps / 1000.0);
         bring_up(trained);
         read_start_records;
         round = 0;
         latency_round;

         $display("datapath reset at %0t ps", $time);
         reset_domain(2);
         latency_round;

         // Each restart is counted in LOSS_COUNT, so a write that restarted
         // nothing fails
         $display("START records written back at %0t ps", $time);
         reg_read(REG_ADC_A_STATUS, status_word);
         loss_before[0] = status_word[31:24];
         reg_read(REG_ADC_B_STATUS, status_word);
         loss_before[1] = status_word[31:24];
         reg_write(REG_ADC_A_START, start_record[0]);
         reg_write(REG_ADC_B_START, start_record[1]);
         #(1.0e6);
         wait_register(REG_STATUS, 32'h30, 32'h30, 200.0, "bands did not restart with their records");
         reg_read(REG_ADC_A_STATUS, status_word);
         if (status_word[31:24] == loss_before[0])
            fail("band A did not restart on its START record");
         reg_read(REG_ADC_B_STATUS, status_word);
         if (status_word[31:24] == loss_before[1])
            fail("band B did not restart on its START record");
         loss_before[1] = status_word[31:24];
         latency_round;

         $display("ADC B clock stopped at %0t ps", $time);
         adc_b.stop_clock;
         #(3.0e6);
         adc_b.start_clock;
         #(1.0e6);
         wait_register(REG_STATUS, 32'h30, 32'h30, 200.0, "band B did not recover after its clock stop");
         reg_read(REG_ADC_B_STATUS, status_word);
         if (status_word[31:24] == loss_before[1])
            fail("band B clock stop not counted as a loss");
         latency_round;

         record_before = start_record[0];
         read_value    = start_record[1];
         read_start_records;
         if (record_before != start_record[0] || read_value != start_record[1])
            fail("START record changed");
      end
   endtask

   // Latency of each band through the test path, with the two ADC phases set
   // apart by +phase_a and +phase_b. The bands choose their start edges
   // alone, so their latencies differ by the phase difference, or by one
   // sample less that difference where the phases lie on either side of the
   // start detector's step.
   task run_band_latency;
      begin
         bring_up(trained);
         read_start_records;
         use_test_path;
         #(run_us * 1.0e6);
         if (flagged_slots[0] != 0 || flagged_slots[1] != 0)
            fail("band flagged while both ADC clocks ran");
         check_latency_steady;
         $display("band latency difference B - A: %0.3f ns, %0d samples to the sample",
                  (latency_min[1] - latency_min[0]) / 1000.0, sample_delay[1] - sample_delay[0]);
         if (latency_min[1] - latency_min[0] > REF_PERIOD || latency_min[0] - latency_min[1] > REF_PERIOD)
            fail("bands differ in latency by more than one sample");
         if ($value$plusargs("expect_sample_step=%d", value) && sample_delay[1] - sample_delay[0] != value)
            fail("bands differ in latency to the sample by other than the expected step");
         link_errors_since(0);
         report_traffic;
      end
   endtask

   // Four-state run: no unknown control output once the resets have ended
   task run_xcheck;
      begin
         wait_register(REG_STATUS, 32'h3F0003, 32'h3, 200.0, "resets did not end");
         x_checking = 1'b1;
         bring_up(trained);
         use_test_path;
         #(run_us * 1.0e6);
         reg_read(REG_STATUS, read_value);
         if (unknown_outputs != 0)
            fail("unknown value on a control output after reset");
         $display("control outputs checked for X and Z on every reference clock edge, %0d unknown", unknown_outputs);
         report_traffic;
      end
   endtask

   // ========================================================================
   // Carrier path against the reference model
   // ========================================================================
   // The monitor reads the datapath counter, flags and configuration by
   // hierarchy, so the case does not exist in a netlist build.
`ifndef GATE_LEVEL
   localparam real LATENCY_MIN_PS = 114000.0;
   localparam real LATENCY_MAX_PS = 122100.0;

   integer    model_log = 0;
   integer    adc_a_log = 0;
   integer    adc_b_log = 0;
   reg        slot_logging = 1'b0;
   integer    slots_logged = 0;
   integer    slots_first = 0;
   realtime   dp_edge_time = 0.0;
   realtime   cycle_start [0:4095];
   reg [31:0] dp_now;
   reg [1:0]  valid_seen;
   reg        rst_dp_seen;
   reg        rst_reg_seen;
   reg        lock_seen = 1'b1;
   reg [31:0] count_seen = 32'd0;
   reg [31:0] applies_logged = 32'd0;
   reg [1:0]  band_aligned = 2'b00;
   integer    band_offset [0:1];
   integer    band_checked = 0;
   integer    band_errors = 0;
   integer    monitor_band;
   integer    monitor_index;
   reg [23:0] monitor_sample;
   reg [23:0] monitor_sent;

   always @(posedge dut.clk_dp)
      dp_edge_time = $realtime;

   // Band samples and flags are read in the middle of the cycle they belong to
   always @(negedge dut.clk_dp) begin
      dp_now = dut.dp_count;
      cycle_start[dp_now % 4096] = dp_edge_time;

      for (monitor_band = 0; monitor_band < 2; monitor_band = monitor_band + 1) begin
         monitor_sample = (monitor_band == 0) ? {dut.band_a_i, dut.band_a_q} : {dut.band_b_i, dut.band_b_q};
         if (band_aligned[monitor_band] && ((monitor_band == 0) ? dut.band_a_valid : dut.band_b_valid)) begin
            monitor_index = dp_now - band_offset[monitor_band];
            monitor_sent  = adc_value(monitor_band, monitor_index);
            band_checked  = band_checked + 1;
            if (adc_time(monitor_band, monitor_index) < 0.0 || monitor_sent != monitor_sample) begin
               band_errors = band_errors + 1;
               if (band_errors <= 5)
                  $display("band %0d sample %0d is %h, ADC sample %0d was %h", monitor_band, dp_now, monitor_sample,
                           monitor_index, monitor_sent);
            end
         end
      end

      if (model_log != 0) begin
         // dp_count cleared by a loss of lock: the lines from here on belong
         // to a new epoch, which opens with the state in force
         if (dp_now < count_seen) begin
            $fwrite(model_log, "EPOCH %0d\n", dp_now);
            $fwrite(model_log, "VALID 0 %0d %0d\n", dp_now, dut.band_a_valid);
            $fwrite(model_log, "VALID 1 %0d %0d\n", dp_now, dut.band_b_valid);
            $fwrite(model_log, "RESET %0d %0d\n", dp_now, dut.rst_dp);
            valid_seen  = {dut.band_b_valid, dut.band_a_valid};
            rst_dp_seen = dut.rst_dp;
         end
         count_seen = dp_now;
         if (dut.dp_locked && !lock_seen) begin
            $fwrite(model_log, "LOCK %0d 1\n", dp_now);
            lock_seen = 1'b1;
         end
         if (dut.rst_reg !== rst_reg_seen) begin
            $fwrite(model_log, "REGRESET %0d %0d\n", dp_now, dut.rst_reg);
            rst_reg_seen = dut.rst_reg;
         end
         if (dut.datapath.config_count != applies_logged && !dut.rst_dp)
            $fwrite(model_log, "APPLY %0d %0d %0d\n", dp_now, dut.datapath.config_index, dut.datapath.config_count);
         applies_logged = dut.datapath.config_count;
         if ({dut.band_b_valid, dut.band_a_valid} != valid_seen) begin
            if (dut.band_a_valid != valid_seen[0])
               $fwrite(model_log, "VALID 0 %0d %0d\n", dp_now, dut.band_a_valid);
            if (dut.band_b_valid != valid_seen[1])
               $fwrite(model_log, "VALID 1 %0d %0d\n", dp_now, dut.band_b_valid);
            valid_seen = {dut.band_b_valid, dut.band_a_valid};
         end
         if (dut.rst_dp != rst_dp_seen) begin
            $fwrite(model_log, "RESET %0d %0d\n", dp_now, dut.rst_dp);
            rst_dp_seen = dut.rst_dp;
         end
         while (slot_logging && slots_logged < link_rx.slot_count) begin
            $fwrite(model_log, "SLOT %0d %h\n", dp_now, link_rx.slot_word[slots_logged % 8192]);
            slots_logged = slots_logged + 1;
         end
      end
   end

   // The state in force when the log opens is written first, so the log
   // alone gives every flag and configuration from then on
   task open_model_log;
      input [8 * 256 - 1:0] file_name;
      begin
         model_log = $fopen(file_name, "w");
         if (model_log == 0) begin
            fail("cannot open the model log");
         end else begin
            @(negedge dut.clk_dp);
            $fwrite(model_log, "FRAME %0d\n", FRAME_SAMPLES);
            $fwrite(model_log, "VALID 0 %0d %0d\n", dut.dp_count, dut.band_a_valid);
            $fwrite(model_log, "VALID 1 %0d %0d\n", dut.dp_count, dut.band_b_valid);
            $fwrite(model_log, "RESET %0d %0d\n", dut.dp_count, dut.rst_dp);
            valid_seen            = {dut.band_b_valid, dut.band_a_valid};
            rst_dp_seen           = dut.rst_dp;
            rst_reg_seen          = dut.rst_reg;
            count_seen            = dut.dp_count;
            applies_logged        = dut.datapath.config_count;
            slots_logged          = link_rx.slot_count;
            slots_first           = slots_logged;
            slot_logging          = 1'b1;
         end
      end
   endtask

   // Band sample t of ADC sample k is the one whose clk_dp cycle starts
   // 114.0 to 122.1 ns after the ADC clock edge of k. That window is
   // narrower than a period, so at most one cycle qualifies.
   task align_band;
      input  integer band_number;
      output integer offset;
      integer        sample;
      integer        now;
      integer        candidate;
      integer        chosen;
      realtime       pin;
      realtime       error_ps;
      realtime       best_ps;
      realtime       latency_ps;
      begin
         @(negedge dut.clk_dp);
         now     = dut.dp_count;
         sample  = ((band_number == 0) ? adc_a.sample_index : adc_b.sample_index) - 64;
         pin     = adc_time(band_number, sample);
         chosen  = now - 48;
         best_ps = 1.0e12;
         for (candidate = now - 64; candidate < now; candidate = candidate + 1) begin
            error_ps = cycle_start[candidate % 4096] - pin - 0.5 * (LATENCY_MIN_PS + LATENCY_MAX_PS);
            if (error_ps < 0.0)
               error_ps = -error_ps;
            if (error_ps < best_ps) begin
               best_ps = error_ps;
               chosen  = candidate;
            end
         end
         latency_ps = cycle_start[chosen % 4096] - pin;
         offset     = chosen - sample;
         $display("band %0d: ADC sample %0d is band sample %0d, %0.3f ns", band_number, sample, chosen,
                  latency_ps / 1000.0);
         if (pin < 0.0 || latency_ps < LATENCY_MIN_PS || latency_ps > LATENCY_MAX_PS)
            fail("ADC pin to band sample latency outside 114.0 to 122.1 ns");
         if (model_log != 0)
            $fwrite(model_log, "ALIGN %0d %0d %0d\n", band_number, offset, $rtoi(latency_ps));
      end
   endtask

   task show_band_latency;
      input integer band_number;
      integer       sample;
      realtime      pin;
      begin
         @(negedge dut.clk_dp);
         sample = ((band_number == 0) ? adc_a.sample_index : adc_b.sample_index) - 64;
         pin    = adc_time(band_number, sample);
         $display("band %0d: ADC sample %0d is band sample %0d, %0.3f ns", band_number, sample,
                  sample + band_offset[band_number],
                  (cycle_start[(sample + band_offset[band_number]) % 4096] - pin) / 1000.0);
      end
   endtask

   // Host writes seen at the SPI pins
   // A register is written when its 32nd bit is clocked in, so each word is
   // logged with the dp_count of the cycle that holds that SCLK rising edge.
   // The model takes every configuration, reset and restart from these lines.
   reg [15:0] spi_command;
   reg [31:0] spi_shift;
   integer    spi_bits = 0;
   integer    write_cycle [0:2];
   integer    writes_seen = 0;
   integer    command_cycle = 0;

   always @(negedge spi_cs_n)
      spi_bits = 0;

   always @(posedge spi_sclk)
      if (!spi_cs_n) begin
         spi_shift = {spi_shift[30:0], spi_mosi};
         spi_bits  = spi_bits + 1;
         if (spi_bits == 16) begin
            spi_command   = spi_shift[15:0];
            command_cycle = dut.dp_count;
         end
         if (spi_bits >= 48 && spi_bits % 32 == 16 && spi_command[15:14] == 2'b00) begin
            if (model_log != 0)
               $fwrite(model_log, "WRITE %0d %h %h\n", dut.dp_count, spi_command[13:0] + (spi_bits - 48) / 32,
                       spi_shift);
            if (writes_seen < 3)
               write_cycle[writes_seen] = dut.dp_count;
            writes_seen = writes_seen + 1;
         end
      end

   // Writes placed against the frame
   // A write is started when its last bit will fall in cycle `target` modulo
   // `modulus`, so that every window that the model derives from it holds one
   // frame start and one restart sample. The last bit follows CS_N by the
   // host's start delay and 47 SCLK periods.
   integer write_lead;
   integer write_target;

   task placed_write;
      input [13:0]  address;
      input [31:0]  data;
      input integer modulus;
      input integer target;
      begin
         write_lead = $rtoi((spi.start_delay_ps + 47.0 * spi.period_ps) / REF_PERIOD);
         @(posedge dut.clk_dp);
         #1;
         while ((dut.dp_count + write_lead) % modulus != target) begin
            @(posedge dut.clk_dp);
            #1;
         end
         reg_write(address, data);
      end
   endtask

   // Configuration words: the bundle arrives mid-frame
   task configuration_write;
      input [13:0] address;
      input [31:0] data;
      placed_write(address, data, 8 * FRAME_SAMPLES, 8 * (FRAME_SAMPLES / 2 - 2) - 14);
   endtask

   // Reset pulse of one RESET bit. The assertion is placed at cycle 60 of 256,
   // away from the bank swaps (8N + 195), and the release at cycle 150 of 512
   // (+dp_release), away from the restart samples (S mod 32 = 30) and the
   // frame starts.
   integer release_cycle = 150;

   task reset_pulse;
      input [31:0] bits;
      input real   hold_us;
      begin
         placed_write(REG_RESET, bits, 256, 60);
         #(hold_us * 1.0e6);
         placed_write(REG_RESET, 32'd0, 512, release_cycle);
         wait_register(REG_STATUS, 32'h3F0000, 32'h0, 50.0, "domain did not leave reset");
      end
   endtask

   reg [8 * 256 - 1:0] file_a;
   reg [8 * 256 - 1:0] file_b;
   reg [8 * 256 - 1:0] log_name;
   reg [8 * 16 - 1:0]  events;
   reg [31:0]          host_value [0:8];
   reg [31:0]          setting;
   reg                 settings_found;
   reg [13:0]          host_address [0:8];
   integer             host_index;
   integer             link_errors_start;
   integer             link_errors_skipped;
   integer             segment_us;

   task log_start_records;
      begin
         reg_read(REG_ADC_A_START, read_value);
         $fwrite(model_log, "START 0 %h\n", read_value);
         reg_read(REG_ADC_B_START, read_value);
         $fwrite(model_log, "START 1 %h\n", read_value);
      end
   endtask

   // ========================================================================
   // Split tap set in carrier traffic
   // ========================================================================
   // Calibrated taps come from +c_words: set s, band b, shadow word w on line
   // 20s + 10b + w. Every write that changes the bundle is placed as a
   // configuration write, a SNAP at cycle 60 of 256, away from the copy
   // operations of a bank (8N + 118 to 8N + 135).
   reg [31:0]          c_word [0:159];
   reg [31:0]          shadow_value [0:19];
   reg [8 * 256 - 1:0] c_file;
   integer             c_sets;
   reg [31:0]          retune_word;
   integer             word_number;
   integer             snap_errors;
   realtime            last_edge_time;
   realtime            rst_est_fall_time;

   // Shadow words first to first + count - 1 of one set, in one transaction
   task write_shadow;
      input integer band_number;
      input integer set;
      input integer first;
      input integer count;
      begin
         for (word_number = 0; word_number < count; word_number = word_number + 1) begin
            spi.write_words[word_number] = c_word[20 * set + 10 * band_number + first + word_number];
            shadow_value[10 * band_number + first + word_number] = spi.write_words[word_number];
         end
         if (count == 1)
            reg_write((band_number == 0 ? REG_EST_C_A0 : REG_EST_C_B0) + first[13:0], spi.write_words[0]);
         else
            spi.write_burst((band_number == 0 ? REG_EST_C_A0 : REG_EST_C_B0) + first[13:0], count);
      end
   endtask

   task check_shadow;
      input integer band_number;
      integer       differing;
      begin
         spi.read_burst(band_number == 0 ? REG_EST_C_A0 : REG_EST_C_B0, 10);
         differing = 0;
         for (word_number = 0; word_number < 10; word_number = word_number + 1)
            if (spi.burst_data[word_number] != shadow_value[10 * band_number + word_number])
               differing = differing + 1;
         if (differing != 0)
            fail("shadow taps read back");
      end
   endtask

   // Reads that the model checks are logged with the cycle of their command
   task logged_read;
      input [13:0] address;
      begin
         reg_read(address, read_value);
         $fwrite(model_log, "READ %0d %h %h\n", command_cycle, address, read_value);
      end
   endtask

   // COMMIT placed so that its frame start F is on a bank boundary (N = F)
   // or 16 samples before one (N = F + 16, short frames only)
   task commit_write;
      input [31:0]  bits;
      input         on_boundary;
      begin
         if (FRAME_SAMPLES == 16)
            placed_write(REG_EST_COMMAND, bits, 256, on_boundary ? 162 : 34);
         else
            configuration_write(REG_EST_COMMAND, bits);
      end
   endtask

   task read_snapshot;
      input integer band_number;
      begin
         wait_register(REG_EST_CAL_STATUS, 32'h4 << band_number, 32'h4 << band_number, 200.0,
                       "snapshot not done");
         spi.read_burst(band_number == 0 ? REG_EST_SNAP_A0 : REG_EST_SNAP_B0, 21);
         $fwrite(model_log, "SNAP %0d %0d %h", band_number, command_cycle, spi.burst_data[20]);
         for (word_number = 0; word_number < 20; word_number = word_number + 1)
            $fwrite(model_log, " %h", spi.burst_data[word_number]);
         $fwrite(model_log, "\n");
         $display("band %0d snapshot of boundary %0d (low 16 bits)", band_number, spi.burst_data[20] & 32'hFFFF);
      end
   endtask

   task snapshot;
      input integer band_number;
      begin
         placed_write(REG_EST_COMMAND, 32'h100 << band_number, 256, 60);
         read_snapshot(band_number);
      end
   endtask

   // Loss of datapath PLL lock
   // The PLL model drops its lock, as its own input check does on a
   // disturbed reference, every 20 ns for the time of the loss, so its
   // outputs stop, every domain of the PLL is reset and dp_count is cleared
   // when the clocks return. It locks again 73 reference edges (586 to 594
   // ns) after the last drop. No net is forced, because a force on the lock
   // net moves the order of the asynchronous reset assertions in Verilator.
   // Receiver errors are expected until framing has resumed.
   integer  lock_errors_start;
   reg      snap_started;
   realtime snap_start;

   task lose_dp_lock;
      begin
         log_start_records;
         $fwrite(model_log, "LOCK %0d 0\n", dp_now);
         band_aligned      = 2'b00;
         lock_errors_start = link_rx.errors;
         lock_seen         = 1'b0;
      end
   endtask

   task hold_dp_lock;
      input real hold_us;
      realtime   hold_end;
      begin
         hold_end = $realtime + hold_us * 1.0e6;
         while ($realtime < hold_end) begin
            dut.clocks.datapath_pll.drop_lock;
            #(20000);
         end
         dut.clocks.datapath_pll.drop_lock;
      end
   endtask

   task after_dp_lock;
      begin
         wait_register(REG_STATUS, 32'h3F0000, 32'h0, 50.0, "domains did not leave reset after the lock returned");
         wait_register(REG_STATUS, 32'h73, 32'h73, 200.0, "bands did not run again after the lock returned");
         #(20.0e6);
         link_errors_skipped = link_errors_skipped + link_rx.errors - lock_errors_start;
         align_band(0, band_offset[0]);
         align_band(1, band_offset[1]);
         band_aligned = 2'b11;
         log_start_records;
      end
   endtask

   // Register-domain reset, the oscillator restarted so that rst_reg ends
   // at cycle 34 of 256. The local PLL locks 72 input cycles after the
   // oscillator returns and the leaves release 4 clk_reg cycles later, about
   // 365 clk_dp cycles in all.
   task lose_local_pll_placed;
      input real stop_us;
      begin
         osc_running = 1'b0;
         #(stop_us * 1.0e6);
         @(posedge dut.clk_dp);
         while ((dut.dp_count + 365) % 256 != 34)
            @(posedge dut.clk_dp);
         osc_running = 1'b1;
      end
   endtask

   task run_split_commit;
      begin
         #(segment_us * 0.25e6);
         write_shadow(0, 0, 0, 10);
         write_shadow(1, 0, 0, 10);
         check_shadow(0);
         logged_read(REG_EST_CAL_STATUS);

         // Commit of both bands in mid-run, F 16 samples before a bank boundary
         commit_write(32'h3, 1'b0);
         logged_read(REG_EST_CAL_STATUS);
         reg_read(REG_EST_COMMAND, read_value);
         if (read_value != 32'd0)
            fail("EST_COMMAND does not read 0");
         #(segment_us * 0.5e6);
         snapshot(0);

         // Clear of pair 1 with the other pairs running on
         configuration_write(REG_EST_COMMAND, 32'h20);
         #(segment_us * 0.25e6);
         snapshot(0);
         snapshot(1);

         // Retune of pair 2 and the taps of its new placement, F on a bank boundary
         configuration_write(REG_NCO_FREQ0 + 14'd2, retune_word);
         write_shadow(1, 1, 0, 10);
         commit_write(32'h2, 1'b1);
         logged_read(REG_EST_CAL_STATUS);
         #(segment_us * 0.5e6);
      end
   endtask

   task run_split_retune;
      begin
         write_shadow(0, 0, 0, 10);
         write_shadow(1, 0, 0, 10);
         configuration_write(REG_EST_COMMAND, 32'h3);
         #(segment_us * 0.5e6);

         // Retune of pair 0 and its taps, then a COMMIT while the first is in
         // flight. Placed at cycle 0 of 512, the first has F and N 62 to 64
         // samples on, and the second arrives before bank N is published.
         configuration_write(REG_NCO_FREQ0, retune_word);
         write_shadow(0, 1, 0, 10);
         placed_write(REG_EST_COMMAND, 32'h1, 512, 0);
         reg_write(REG_EST_COMMAND, 32'h1);
         logged_read(REG_EST_CAL_STATUS);
         reg_write(REG_EST_CAL_STATUS, 32'h10);
         logged_read(REG_EST_CAL_STATUS);
         #(segment_us * 0.5e6);
         snapshot(0);
         #(segment_us * 0.25e6);
      end
   endtask

   task run_split_resets;
      begin
         write_shadow(0, 0, 0, 10);
         write_shadow(1, 0, 0, 10);
         commit_write(32'h3, 1'b0);
         #(segment_us * 0.5e6);

         // Estimator reset with the next taps staged in the shadow
         write_shadow(0, 1, 0, 10);
         write_shadow(1, 1, 0, 10);
         reset_pulse(32'h8, 2.0);
         #(segment_us * 0.5e6);

         // Estimator reset with the shadows half written. In the reset band A
         // commits and requests a snapshot, changes a shadow word and commits
         // again, which COMMIT_BUSY refuses.
         write_shadow(0, 2, 0, 5);
         write_shadow(1, 2, 7, 1);
         placed_write(REG_RESET, 32'h8, 256, 60);
         configuration_write(REG_EST_COMMAND, 32'h1);
         reg_write(REG_EST_COMMAND, 32'h100);
         write_shadow(0, 3, 9, 1);
         reg_write(REG_EST_COMMAND, 32'h1);
         logged_read(REG_EST_CAL_STATUS);
         if (!read_value[4] || !read_value[0])
            fail("COMMIT_REFUSED or COMMIT_A_BUSY clear after a COMMIT in an estimator reset");
         reg_write(REG_EST_CAL_STATUS, 32'h10);
         logged_read(REG_EST_CAL_STATUS);
         placed_write(REG_RESET, 32'h0, 512, release_cycle);
         logged_read(REG_EST_CAL_STATUS);
         wait_register(REG_STATUS, 32'h3F0000, 32'h0, 50.0, "estimator did not leave reset");
         read_snapshot(0);
         #(segment_us * 0.5e6);

         // Datapath reset with the next taps staged
         write_shadow(0, 4, 0, 10);
         write_shadow(1, 4, 0, 10);
         reset_pulse(32'h4, 2.0);
         wait_register(REG_STATUS, 32'h73, 32'h73, 200.0, "bands did not run again after a datapath reset");
         #(segment_us * 0.5e6);

         // Datapath reset with the shadows half written, band B committing
         // and requesting a snapshot in it
         write_shadow(0, 5, 5, 5);
         write_shadow(1, 5, 0, 3);
         placed_write(REG_RESET, 32'h4, 256, 60);
         reg_write(REG_EST_COMMAND, 32'h2);
         reg_write(REG_EST_COMMAND, 32'h200);
         placed_write(REG_RESET, 32'h0, 512, release_cycle);
         logged_read(REG_EST_CAL_STATUS);
         wait_register(REG_STATUS, 32'h3F0000, 32'h0, 50.0, "datapath did not leave reset");
         wait_register(REG_STATUS, 32'h73, 32'h73, 200.0, "bands did not run again after a datapath reset");
         read_snapshot(1);
         #(segment_us * 0.5e6);
      end
   endtask

   task run_split_lock;
      begin
         write_shadow(0, 0, 0, 10);
         write_shadow(1, 0, 0, 10);
         commit_write(32'h3, 1'b0);
         #(segment_us * 0.5e6);

         // Loss of lock with the next taps staged
         write_shadow(0, 1, 0, 10);
         write_shadow(1, 1, 0, 10);
         lose_dp_lock;
         hold_dp_lock(2.0);
         after_dp_lock;
         #(segment_us * 0.5e6);

         // Loss of lock with the shadows half written. Band B commits while
         // the lock is lost, and the last drop is timed so that the lock
         // returns 0 to 30 ns after the last SCLK edge of a SNAP of band A,
         // 3.8 us after its CS_N falls.
         write_shadow(0, 2, 2, 2);
         write_shadow(1, 2, 8, 2);
         lose_dp_lock;
         snap_started = 1'b0;
         fork
            begin
               reg_write(REG_EST_COMMAND, 32'h2);
               snap_start   = $realtime;
               snap_started = 1'b1;
               reg_write(REG_EST_COMMAND, 32'h100);
            end
            begin
               while (!snap_started || $realtime < snap_start + 3210000.0) begin
                  dut.clocks.datapath_pll.drop_lock;
                  #(20000);
               end
               dut.clocks.datapath_pll.drop_lock;
               wait (spi_bits == 48);
               last_edge_time = $realtime;

               // Sampled on clk_est, so that no event control waits on rst_est
               while (dut.rst_est)
                  @(posedge dut.clk_est);
               rst_est_fall_time = $realtime;
            end
         join
         $display("rst_est released %0.1f ns after the last SCLK edge of the SNAP write",
                  (rst_est_fall_time - last_edge_time) / 1000.0);
         after_dp_lock;
         read_snapshot(0);
         #(segment_us * 0.5e6);
      end
   endtask

   task run_split_reg;
      begin
         write_shadow(0, 0, 0, 10);
         write_shadow(1, 0, 0, 10);
         commit_write(32'h3, 1'b0);
         #(segment_us * 0.5e6);

         // Register-domain reset, with a read whose CS_N falls in the first
         // clk_reg cycle after it
         lose_local_pll_placed(2.0);
         @(negedge dut.rst_reg);
         logged_read(REG_EST_CAL_STATUS);
         for (word_number = 0; word_number < 20; word_number = word_number + 1)
            shadow_value[word_number] = 32'd0;
         check_shadow(0);
         check_shadow(1);
         reg_read(REG_EST_COMMAND, read_value);
         if (read_value != 32'd0)
            fail("EST_COMMAND does not read 0 after a register-domain reset");
         reg_write(REG_IRQ_STATUS, 32'hFF);
         #(segment_us * 0.25e6);

         // The host writes the configuration again, then new taps
         for (host_index = 0; host_index < 9; host_index = host_index + 1)
            configuration_write(host_address[host_index], host_value[host_index]);
         #(segment_us * 0.5e6);
         write_shadow(0, 1, 0, 10);
         write_shadow(1, 1, 0, 10);
         commit_write(32'h3, 1'b1);
         #(segment_us * 0.25e6);
         snapshot(1);
         #(segment_us * 0.25e6);
      end
   endtask

   task run_split;
      begin
         if (!$value$plusargs("c_words=%s", c_file) || !$value$plusargs("c_sets=%d", c_sets) ||
             !$value$plusargs("retune_word=%h", retune_word)) begin
            fail("calibrated taps or retune word missing from the plusargs");
            finish_case;
         end
         if (c_sets < 6 || c_sets > 8) begin
            fail("a split case needs 6 to 8 sets of calibrated taps");
            finish_case;
         end
         for (word_number = 0; word_number < 160; word_number = word_number + 1)
            c_word[word_number] = 32'd0;
         $readmemh(c_file, c_word);
         for (word_number = 0; word_number < 20; word_number = word_number + 1)
            shadow_value[word_number] = 32'd0;
         if      (events == "split_commit") run_split_commit;
         else if (events == "split_retune") run_split_retune;
         else if (events == "split_resets") run_split_resets;
         else if (events == "split_lock")   run_split_lock;
         else                               run_split_reg;
      end
   endtask

   task run_carriers;
      begin
         // Icarus takes only plain variables as plusarg targets
         settings_found = $value$plusargs("band_a=%s", file_a) && $value$plusargs("band_b=%s", file_b) &&
                          $value$plusargs("model_log=%s", log_name);
         settings_found = settings_found && $value$plusargs("freq0=%h", setting);
         host_value[0]  = setting;
         settings_found = settings_found && $value$plusargs("freq1=%h", setting);
         host_value[1]  = setting;
         settings_found = settings_found && $value$plusargs("freq2=%h", setting);
         host_value[2]  = setting;
         settings_found = settings_found && $value$plusargs("freq3=%h", setting);
         host_value[3]  = setting;
         settings_found = settings_found && $value$plusargs("agc_target=%h", setting);
         host_value[4]  = setting;
         settings_found = settings_found && $value$plusargs("est_step=%h", setting);
         host_value[5]  = setting;
         settings_found = settings_found && $value$plusargs("carrier_enable=%h", setting);
         host_value[6]  = setting;
         settings_found = settings_found && $value$plusargs("est_enable=%h", setting);
         host_value[7]  = setting;
         if (!settings_found) begin
            fail("case files or configuration missing from the plusargs");
            finish_case;
         end
         if (!$value$plusargs("segment_us=%d", segment_us))
            segment_us = 120;
         if (!$value$plusargs("dp_release=%d", release_cycle))
            release_cycle = 150;
         if (!$value$plusargs("events=%s", events))
            events = "short";
         if (events != "short" && events != "full" && events != "split_commit" && events != "split_retune" &&
             events != "split_resets" && events != "split_lock" && events != "split_reg") begin
            fail("unknown +events");
            finish_case;
         end
         host_address[0] = REG_NCO_FREQ0;
         host_address[1] = REG_NCO_FREQ0 + 14'd1;
         host_address[2] = REG_NCO_FREQ0 + 14'd2;
         host_address[3] = REG_NCO_FREQ0 + 14'd3;
         host_address[4] = REG_AGC_TARGET;
         host_address[5] = REG_EST_STEP;
         host_address[6] = REG_CARRIER_ENABLE;
         host_address[7] = REG_EST_ENABLE;
         host_address[8] = REG_CONTROL;
         host_value[8]   = 32'd0;

         bring_up(1'b1);

         // Stimulus and logs
         adc_a.use_file(file_a);
         adc_b.use_file(file_b);
         if (adc_a.file_samples == 0 || adc_b.file_samples == 0)
            fail("band file not read");
         adc_a_log = $fopen({log_name, ".adc_a"}, "w");
         adc_b_log = $fopen({log_name, ".adc_b"}, "w");
         if (adc_a_log == 0 || adc_b_log == 0)
            fail("cannot open the ADC logs");
         adc_a.log_samples(adc_a_log);
         adc_b.log_samples(adc_b_log);
         open_model_log(log_name);
         link_errors_start   = link_rx.errors;
         link_errors_skipped = 0;
         #(4.0e6);
         align_band(0, band_offset[0]);
         align_band(1, band_offset[1]);
         band_aligned = 2'b11;
         log_start_records;

         // Start-up of the datapath, whose first outputs are compared
         reset_pulse(32'h4, 2.0);
         wait_register(REG_STATUS, 32'h73, 32'h73, 200.0, "bands did not run after the start-up reset");
         #(20.0e6);

         // Host configuration, test path off
         for (host_index = 0; host_index < 9; host_index = host_index + 1)
            configuration_write(host_address[host_index], host_value[host_index]);
         for (host_index = 0; host_index < 9; host_index = host_index + 1) begin
            reg_read(host_address[host_index], read_value);
            if (read_value != host_value[host_index])
               fail("configuration register read back");
         end
         if (events != "short" && events != "full") begin
            run_split;
         end else begin
            #(segment_us * 0.25e6);

            // Band A clock edge drifts 2.1 ns earlier
            adc_a.set_drift(-21.0, -2100.0);
            #(segment_us * 1.0e6);

            if (events == "full") begin
               // Estimator reset alone
               reset_pulse(32'h8, 2.0);
               #(segment_us * 0.5e6);

               // Link reset. Receiver errors are expected only while the link
               // is held and realigns.
               link_errors_skipped = link_rx.errors;
               reset_pulse(32'h10, 2.0);
               #(45.0e6);
               link_errors_skipped = link_rx.errors - link_errors_skipped;
               #(segment_us * 0.25e6);
            end

            // Datapath reset. The offsets are not derived again, because the
            // drift has moved the pin latency out of the window, and the band
            // check shows that every sample keeps its latency across the reset.
            reset_pulse(32'h4, 2.0);
            wait_register(REG_STATUS, 32'h73, 32'h73, 200.0, "bands did not run again after the datapath reset");
            #(segment_us * 0.5e6);

            // Band B loses clock cycles and recovers alone, 4 cycles by a gap
            // and, in the full set, 24 more by a stop, which is declared lost
            adc_b.gap(4);
            #(segment_us * 1.0e6);
            if (events == "full") begin
               @(posedge adc_b_clk);
               adc_b.stop_clock;
               #(24.0 * REF_PERIOD);
               adc_b.start_clock;
               #(segment_us * 1.0e6);
               reg_read(REG_ADC_B_STATUS, read_value);
               $display("band B loss count after the stop: %0d", read_value[31:24]);
            end
         end
         log_start_records;

         // The ADC logs run on past the last slot, which needs later samples
         show_band_latency(0);
         show_band_latency(1);
         slot_logging = 1'b0;
         #(4.0e6);
         adc_a.log_samples(0);
         adc_b.log_samples(0);
         $fclose(adc_a_log);
         $fclose(adc_b_log);
         $fwrite(model_log, "END %0d\n", dp_now);
         $fclose(model_log);
         model_log = 0;

         if (band_checked == 0)
            fail("no band sample checked against the ADC");
         if (band_errors != 0)
            fail("band samples differ from the ADC samples");
         if (link_rx.errors - link_errors_skipped != link_errors_start)
            fail("link receiver errors (CRC, slot or frame sequence)");
         $display("band samples checked against the ADC %0d, differing %0d; slots logged %0d", band_checked,
                  band_errors, slots_logged - slots_first);
      end
   endtask

   // ========================================================================
   // Slot numbering and datapath reset windows
   // ========================================================================
   // Slot n is presented on dp_count 8n + 104 and its first bit reaches the
   // pins 73 to 90 ns later, so the last clk_dp edge 60 ns before that bit
   // lies 1 to 4 cycles after the presentation and names n without doubt.
   reg        numbering_checking = 1'b0;
   integer    numbered_slot = 0;
   integer    numbering_errors = 0;
   integer    slot_sample [0:8191];
   integer    edge_index;
   integer    sample_of_slot;

   always @(posedge ref_clk)
      while (numbered_slot < link_rx.slot_count) begin
         edge_index = dp_now;
         while (edge_index > 0 && cycle_start[edge_index % 4096] > link_rx.slot_time[numbered_slot % 8192] - 60000.0)
            edge_index = edge_index - 1;
         sample_of_slot = (edge_index - 104) >>> 3;
         slot_sample[numbered_slot % 8192] = sample_of_slot;
         word = link_rx.slot_word[numbered_slot % 8192];
         if (numbering_checking && word[47:40] * FRAME_SAMPLES + word[63:56] != sample_of_slot % INDEX_MOD) begin
            numbering_errors = numbering_errors + 1;
            if (numbering_errors <= 5)
               $display("slot at %0t ps numbered frame %0d slot %0d, dp_count gives sample %0d (frame %0d slot %0d)",
                        link_rx.slot_time[numbered_slot % 8192], word[47:40], word[63:56], sample_of_slot,
                        (sample_of_slot / FRAME_SAMPLES) % 256, sample_of_slot % FRAME_SAMPLES);
         end
         numbered_slot = numbered_slot + 1;
      end

   // dp_count of the first cycle that ends in reset, and of the first that does not
   integer reset_first = 0;
   integer reset_last  = 0;
   reg     rst_dp_last = 1'b1;

   // First slot 0 of a frame that the datapath presents after the reset,
   // with rst_dp low for that cycle and the three before it
   integer resume_presented = -1;

   always @(negedge dut.clk_dp) begin
      if (dut.rst_dp && !rst_dp_last) begin
         reset_first      = dut.dp_count;
         resume_presented = -1;
      end
      if (!dut.rst_dp && rst_dp_last)
         reset_last = dut.dp_count;
      rst_dp_last = dut.rst_dp;
      if (!dut.rst_dp && dut.slot_strobe && dut.slot_index % FRAME_SAMPLES == 0 && resume_presented < 0 &&
          reset_last > reset_first && dut.dp_count >= reset_last + 3)
         resume_presented = dut.slot_index;
   end

   // Planted fault: test slots numbered by dp_count alone, without the
   // 13-slot lag of the carrier slots
   reg plant_test_slot_lag = 1'b0;

   always @(negedge dut.clk_dp)
      if (plant_test_slot_lag && dut.datapath.test_mode && dut.dp_count[2:0] == 3'd0)
         dut.datapath.slot_index = dut.dp_count[31:3] - 29'd1;

   function slot_empty;
      input [319:0] slot_word;
      slot_empty = slot_word[319:64] == 256'd0 && slot_word[55:48] == 8'd0 && slot_word[39:38] == 2'd0 &&
                   slot_word[31:16] == 16'd0;
   endfunction

   // ========================================================================
   // Datapath resets against the link
   // ========================================================================
   // Slots presented from the first cycle in reset to 3 cycles after it are
   // empty, and full slots resume with the first slot 0 of a frame that the
   // datapath presents 3 or more cycles after it. LINK_COUNTS gives the
   // empty count, so that slot is checked even where a restarting band
   // leaves a full slot zero.
   integer    trial;
   integer    first_position;
   integer    first_empty;
   integer    resume_sample;
   integer    sample;
   integer    empty_count;
   reg [31:0] link_status_before;
   reg [31:0] link_counts_before;
   reg [31:0] link_counts_after;

   task check_dp_reset_slots;
      begin
         first_empty   = (reset_first - 104 + 7) >>> 3;
         resume_sample = resume_presented;
         if (resume_presented < 0)
            fail("no frame start presented after a datapath reset");
         for (position = first_position; position < link_rx.slot_count; position = position + 1) begin
            sample = slot_sample[position % 8192];
            word   = link_rx.slot_word[position % 8192];
            if (sample >= first_empty && sample < resume_sample && !slot_empty(word)) begin
               fail("full slot sent between a datapath reset and the next frame");
               if (verbose)
                  $display("  sample %0d presented at %0d, reset from %0d to %0d", sample, 8 * sample + 104,
                           reset_first, reset_last);
            end
         end
         empty_count = link_counts_after[15:0] - link_counts_before[15:0];
         $display("datapath reset in dp_count %0d to %0d: slots %0d to %0d empty by rule, %0d empty slots counted, %0d cycles to the first frame presented",
                  reset_first, reset_last - 1, first_empty, resume_sample - 1, empty_count,
                  8 * resume_sample + 104 - reset_last);
         if (empty_count != resume_sample - first_empty && empty_count != resume_sample - first_empty + 1)
            fail("empty slot count across a datapath reset");
      end
   endtask

   task run_dp_resets;
      begin
         bring_up(trained);
         read_start_records;
         use_test_path;
         numbering_checking = 1'b1;
         #(5.0e6);
         for (trial = 0; trial < 4; trial = trial + 1) begin
            reg_read(REG_LINK_STATUS, link_status_before);
            reg_read(REG_LINK_COUNTS, link_counts_before);
            first_position     = link_rx.slot_count;
            link_errors_before = link_rx.errors;
            exempt(40.0);
            reg_write(REG_RESET, 32'h4);
            #(1.0e6);

            // Each trial releases the reset a quarter frame later
            wait (dut.dp_count % (8 * FRAME_SAMPLES) == trial * 2 * FRAME_SAMPLES);
            reg_write(REG_RESET, 32'h0);
            wait_register(REG_STATUS, 32'h3F0000, 32'h0, 50.0, "datapath did not leave reset");
            #(20.0e6);
            reg_read(REG_LINK_STATUS, read_value);
            if (read_value[23:8] != link_status_before[23:8])
               fail("link timebase reloaded or slot lag changed by a datapath reset");
            reg_read(REG_LINK_COUNTS, link_counts_after);
            check_dp_reset_slots;
            link_errors_since(link_errors_before);
            if (numbering_errors != 0)
               fail("link slot numbers do not follow dp_count");
            #(5.0e6);
         end
         if (numbering_errors != 0)
            fail("link slot numbers do not follow dp_count");
         $display("slots numbered against dp_count %0d, differing %0d", numbered_slot, numbering_errors);
         check_latency_steady;
         report_traffic;
      end
   endtask

   // ========================================================================
   // Register-domain reset
   // ========================================================================
   // The register domain has no RESET bit and the device no reset pin. Its
   // only cause after power-up is a loss of lock of the local PLL, which
   // resets the memory domain with it, so the 25 MHz oscillator is stopped
   // for stop_us. The PLL drops lock 2.5 input periods after the last edge,
   // stops clk_reg and clk_mem, and locks again 72 input cycles after the
   // oscillator returns.
   reg [31:0] expected_irq;
   reg [31:0] irq_after_reset;
   reg [31:0] mask_after_reset;
   reg        irq_seen_high;
   integer    band_flag_errors;
   integer    switch_position;

   // Planted fault: the register file misses the register-domain reset
   reg plant_regs_unreset = 1'b0;

   task lose_local_pll;
      input real stop_us;
      begin
         if (plant_regs_unreset)
            force dut.regs.rst_reg = 1'b0;
         osc_running = 1'b0;
         #(stop_us * 1.0e6);
         irq_seen_high = irq_n;
         if (dut.clocks.local_locked !== 1'b0 || dut.rst_reg !== 1'b1 || dut.rst_mem !== 1'b1)
            fail("oscillator stop did not reset the register and memory domains");
         osc_running = 1'b1;
      end
   endtask

   task run_reg_reset;
      begin
         bring_up(trained);
         read_start_records;
         use_test_path;
         numbering_checking = 1'b1;
         reg_write(REG_NCO_FREQ0, 32'h1357_9BDF);
         reg_write(REG_IRQ_MASK, 32'h0);
         reg_write(REG_IRQ_STATUS, 32'hFF);
         #(5.0e6);
         reg_read(REG_LINK_STATUS, link_status_before);
         link_errors_before = link_rx.errors;
         test_checking      = 1'b0;
         first_position     = link_rx.slot_count;

         // A write that spans the release is ignored to CS_N high
         fork
            reg_write(REG_NCO_FREQ0 + 14'd1, 32'h2468_ACE0);
            begin
               wait (spi_cs_n == 1'b0);
               #(0.2e6);
               lose_local_pll(0.3);
               @(negedge dut.rst_reg);
               if (spi_cs_n)
                  fail("the register reset ended after the write, the case timing is off");
            end
         join
         if (!irq_seen_high)
            fail("IRQ_N low during a register-domain reset");

         // Second reset, with a read whose CS_N falls in the first cycle after it

         lose_local_pll(2.0);
         @(negedge dut.rst_reg);
         fork
            spi.read_burst(REG_IRQ_STATUS, 2);
            begin
               @(posedge dut.clk_reg);
               #(1000);
               if (irq_n !== 1'b0)
                  fail("IRQ_N not low one cycle after a register-domain reset");
            end
         join
         irq_after_reset  = spi.burst_data[0];
         mask_after_reset = spi.burst_data[1];
         reg_read(REG_LINK_STATUS, read_value);
         reg_read(REG_STATUS, status_word);
         expected_irq = 32'h8C | ((read_value[7:4] != 4'd0) ? 32'h20 : 32'h0) | ((status_word[10:9] != 2'd0) ? 32'h40 : 32'h0);
         if (irq_after_reset != expected_irq)
            fail("IRQ_STATUS after a register-domain reset");
         if (mask_after_reset != 32'h7F)
            fail("IRQ_MASK after a register-domain reset");
         $display("first read after the register reset: IRQ_STATUS %h, IRQ_MASK %h", irq_after_reset,
                  mask_after_reset);
         reg_read(REG_NCO_FREQ0, read_value);
         if (read_value != 32'd0)
            fail("NCO_FREQ0 kept through a register-domain reset");
         reg_read(REG_NCO_FREQ0 + 14'd1, read_value);
         if (read_value != 32'd0)
            fail("write across a register-domain reset was taken");
         reg_read(REG_CONTROL, read_value);
         if (read_value != 32'd0)
            fail("CONTROL kept through a register-domain reset");
         reg_read(REG_ADC_A_START, read_value);
         if (read_value != start_record[0])
            fail("band A start record changed by a register-domain reset");
         reg_read(REG_ADC_B_START, read_value);
         if (read_value != start_record[1])
            fail("band B start record changed by a register-domain reset");

         // The reset values reach the datapath at a frame start
         #(4.0 * FRAME_SAMPLES * 8.0 * REF_PERIOD);
         switch_position  = -1;
         band_flag_errors = 0;
         for (position = first_position; position < link_rx.slot_count; position = position + 1) begin
            word = link_rx.slot_word[position % 8192];
            if (word[39:38] != 2'b11)
               band_flag_errors = band_flag_errors + 1;
            if (switch_position < 0 && word[55:48] == 8'd0)
               switch_position = position;
            else if (switch_position >= 0 && word[55:48] != 8'd0)
               fail("carrier enabled after the register-domain reset took effect");
         end
         if (switch_position >= 0)
            $display("carrier flags clear from slot %0d of frame %0d (sample %0d), configuration frame start %0d",
                     link_rx.slot_word[switch_position % 8192][63:56], link_rx.slot_word[switch_position % 8192][47:40],
                     slot_sample[switch_position % 8192], dut.datapath.config_index);
         if (switch_position < 0)
            fail("register reset values never reached the datapath");
         else if (link_rx.slot_word[switch_position % 8192][63:56] != 8'd0)
            fail("register reset values applied off a frame start");
         if (band_flag_errors != 0)
            fail("band flagged by a register-domain reset");
         reg_read(REG_LINK_STATUS, read_value);
         if (read_value[23:8] != link_status_before[23:8])
            fail("link timebase reloaded or slot lag changed by a register-domain reset");
         link_errors_since(link_errors_before);
         if (irq_n !== 1'b0)
            fail("IRQ_N released before CONFIG_LOST was cleared");
         reg_write(REG_IRQ_STATUS, 32'hFF);
         #(1.0e6);
         if (irq_n !== 1'b1)
            fail("IRQ_N low after CONFIG_LOST was cleared");

         // The host writes the configuration again, and band timing is unchanged
         use_test_path;
         #(20.0e6);
         if (numbering_errors != 0)
            fail("link slot numbers do not follow dp_count");
         check_latency_steady;
         report_traffic;
      end
   endtask

   // ========================================================================
   // STATUS bits 6, 9 and 10
   // ========================================================================
   // Bit 6 is 1 while the framer sends frames. Bit 9 is set by a late bank
   // publish and bit 10 by an estimator FIFO overflow, of either band, which
   // slot 9 of the frame shows by band.
   reg [3:0]  slot9_flags;
   reg        slot9_seen;

   task read_slot9_flags;
      begin
         slot9_seen = 1'b0;
         for (position = link_rx.slot_count - 1; position >= link_rx.slot_count - 2 * FRAME_SAMPLES && !slot9_seen;
              position = position - 1) begin
            word = link_rx.slot_word[position % 8192];
            if (word[63:56] == 8'd9) begin
               slot9_flags = word[21:18];
               slot9_seen  = 1'b1;
            end
         end
         if (!slot9_seen)
            fail("no slot 9 on the link");
      end
   endtask

   task check_estimator_status;
      input [8 * 96 - 1:0] what;
      begin
         read_slot9_flags;
         reg_read(REG_STATUS, status_word);
         if (verbose)
            $display("slot 9 flags %b (overflow B A, late B A), STATUS %h", slot9_flags, status_word);
         if (status_word[9] != (slot9_flags[2] | slot9_flags[0]) || status_word[10] != (slot9_flags[3] | slot9_flags[1]))
            fail(what);
      end
   endtask

   // Planted fault: STATUS bit 6 stuck at 1
   reg plant_link_ok_stuck = 1'b0;

   task run_status_bits;
      begin
         if (plant_link_ok_stuck)
            force dut.sts_link_phase_ok = 1'b1;
         bring_up(trained);
         reg_read(REG_STATUS, status_word);
         if (!status_word[STATUS_LINK_OK])
            fail("STATUS bit 6 clear while the link sends frames");

         reg_write(REG_RESET, 32'h10);
         #(2.0e6);
         reg_read(REG_STATUS, status_word);
         if (status_word[STATUS_LINK_OK])
            fail("STATUS bit 6 set during a link reset");
         reg_write(REG_RESET, 32'h0);
         wait_register(REG_STATUS, 32'h40, 32'h40, 50.0, "STATUS bit 6 did not return after a link reset");

         // Receiver errors are expected only while the link is held
         #(45.0e6);
         link_errors_before = link_rx.errors;

         check_estimator_status("STATUS bits 9 and 10 with no estimator error");
         if (slot9_flags != 4'd0)
            fail("estimator error flagged before any fault");

         // Band A entry FIFO held full, so its feed overflows
         force dut.datapath.band_estimator[0].feed_full = 1'b1;
         #(2.0e6);
         release dut.datapath.band_estimator[0].feed_full;
         #(5.0e6);
         check_estimator_status("STATUS bits 9 and 10 after a band A estimator error");
         if (slot9_flags == 4'd0)
            fail("no estimator error flagged in slot 9");

         // A datapath reset clears the flags, and STATUS follows them
         reg_write(REG_RESET, 32'h4);
         #(1.0e6);
         reg_write(REG_RESET, 32'h0);
         wait_register(REG_STATUS, 32'h3F0000, 32'h0, 50.0, "datapath did not leave reset");
         #(20.0e6);
         check_estimator_status("STATUS bits 9 and 10 after a datapath reset");
         if (status_word[10:9] != 2'b00)
            fail("estimator error left in STATUS after a datapath reset");
         link_errors_since(link_errors_before);
      end
   endtask

   // ========================================================================
   // Configuration write meeting a scheduled frame start
   // ========================================================================
   // A bundle that arrives while the previous one is held (up to sample F+32)
   // is scheduled for the first frame start after F+34. Two words of one
   // transaction arrive 2.56 us (39.3 samples) apart, and the first is timed
   // to arrive 4 samples after a frame start, so its own F lies 12 samples
   // on and the second word arrives while it is held.
   integer  applies_seen = 0;
   integer  apply_cycle [0:3];
   integer  apply_sample [0:3];
   integer  apply_frame [0:3];
   integer  arrival_cycles;
   integer  launch_count;
   integer  expected_frame;
   integer  flag_position;
   reg      plant_no_hold = 1'b0;
   reg [15:0] config_count_seen = 16'd0;

   always @(negedge dut.clk_dp) begin
      if (dut.datapath.config_count != config_count_seen && !dut.rst_dp) begin
         if (applies_seen < 4) begin
            apply_cycle[applies_seen]  = dut.dp_count;
            apply_sample[applies_seen] = dut.dp_count[31:3];
            apply_frame[applies_seen]  = dut.datapath.config_index;
         end
         applies_seen = applies_seen + 1;
      end
      config_count_seen = dut.datapath.config_count;
   end

   task run_config_meet;
      begin
         bring_up(trained);
         numbering_checking = 1'b1;
         #(20.0e6);

         // Calibration: arrival of a lone write against the start of its transaction
         applies_seen = 0;
         @(posedge dut.clk_dp);
         launch_count = dut.dp_count;
         reg_write(REG_NCO_FREQ0 + 14'd3, 32'h0100_0000);
         wait (applies_seen == 1);
         arrival_cycles = apply_cycle[0] - launch_count;
         $display("a lone configuration word is scheduled %0d cycles after CS_N falls", arrival_cycles);
         #(10.0e6);

         // Two words: NCO_FREQ3, then CARRIER_ENABLE
         applies_seen = 0;
         if (plant_no_hold)
            force dut.datapath.configuration.holding = 1'b0;
         wait ((dut.dp_count + arrival_cycles) % (8 * FRAME_SAMPLES) == 32);
         first_position = link_rx.slot_count;
         spi.write_words[0] = 32'h0200_0000;
         spi.write_words[1] = 32'h0000_00FF;
         spi.write_burst(REG_NCO_FREQ0 + 14'd3, 2);
         #(10.0e6);
         if (plant_no_hold)
            release dut.datapath.configuration.holding;
         if (applies_seen != 2) begin
            fail("two configuration words did not give two schedules");
         end else begin
            $display("first bundle taken at sample %0d for frame start %0d, second at %0d for %0d",
                     apply_sample[0], apply_frame[0], apply_sample[1], apply_frame[1]);
            if (apply_sample[1] < apply_frame[0] + 32)
               fail("bundle scheduled while the previous one was held");
            else if (apply_sample[1] > apply_frame[0] + 32)
               fail("configuration words did not meet, the case timing is off");
            expected_frame = ((apply_frame[0] + 34) / FRAME_SAMPLES + 1) * FRAME_SAMPLES;
            if (apply_frame[1] != expected_frame)
               fail("bundle that met a held one not scheduled after F + 34");

            // The carrier flags at the pins switch at exactly that slot
            #(4.0e6);
            flag_position = -1;
            for (position = first_position; position < link_rx.slot_count; position = position + 1)
               if (link_rx.slot_word[position % 8192][55:48] != 8'd0 && flag_position < 0)
                  flag_position = position;
            if (flag_position < 0) begin
               fail("carriers never flagged after CARRIER_ENABLE");
            end else begin
               word = link_rx.slot_word[flag_position % 8192];
               $display("carrier flags %h from slot %0d of frame %0d", word[55:48], word[63:56], word[47:40]);
               if (word[55:48] != 8'hFF || slot_sample[flag_position % 8192] != expected_frame)
                  fail("carrier flags did not switch at the scheduled frame start");
            end
         end
         if (numbering_errors != 0)
            fail("link slot numbers do not follow dp_count");
         link_errors_since(0);
      end
   endtask
   // ========================================================================
   // Requests that meet at the top level
   // ========================================================================
   // A DELAY write while band B is lost must reach its lane at recovery, a
   // START write to band A while band B recovers restarts band A at its own
   // latency, and a loss of the local PLL during a capture resets the engine,
   // which then captures again once the memory is ready.
   integer delay_tap;

   task run_collisions;
      begin
         bring_up(trained);
         read_start_records;
         use_test_path;
         #(5.0e6);

         // DELAY write while band B is lost
         flagged_before = flagged_slots[1];
         adc_b.stop_clock;
         wait_register(REG_ADC_B_STATUS, 32'h1, 32'h0, 20.0, "band B clock loss not declared");
         reg_read(REG_ADC_B_DELAY0, read_value);
         delay_tap     = read_value[6:0] + 4;
         expected_word = {read_value[31:7], delay_tap[6:0]};
         reg_write(REG_ADC_B_DELAY0, expected_word);
         reg_read(REG_ADC_B_DELAY0, read_value);
         if (read_value != expected_word)
            fail("DELAY written while the band is lost does not read back");

         // START write while the band is lost. A cleared record makes the
         // next start a first start, which must find the same record again.
         // Planted fault: the record written back VALID with its edges swapped.
         value = $test$plusargs("plant_record_swap") ? start_record[1] ^ 32'h300 : 32'h0;
         reg_write(REG_ADC_B_START, value);
         reg_read(REG_ADC_B_START, read_value);
         if (read_value != value)
            fail("START written while the band is lost does not read back");
         #(2.0e6);
         adc_b.start_clock;
         #(2.0e6);
         wait_register(REG_STATUS, 32'h20, 32'h20, 200.0, "band B did not recover after the DELAY write");
         reg_read(REG_ADC_B_START, read_value);
         if (read_value != start_record[1])
            fail("band B did not make its former record at its first start after the loss");
         // Planted fault: the check expects a tap off by +plant_delay_offset
         if (!$value$plusargs("plant_delay_offset=%d", value))
            value = 0;
         if (dut.adc_b.lane_io.lanes[0].delay.tap != delay_tap + value)
            fail("DELAY written while the band was lost not loaded at recovery");
         $display("DELAY write while band B was lost: lane 0 at tap %0d after recovery, %0d band B slots flagged",
                  dut.adc_b.lane_io.lanes[0].delay.tap, flagged_slots[1] - flagged_before);
         #(10.0e6);
         if (flagged_slots[0] != 0)
            fail("band A disturbed by the band B loss and DELAY write");

         // Band A restarted from its record while band B recovers
         flagged_before = flagged_slots[0];
         adc_b.stop_clock;
         wait_register(REG_ADC_B_STATUS, 32'h1, 32'h0, 20.0, "band B clock loss not declared");
         adc_b.start_clock;
         #(0.5e6);

         // Planted fault: the target fill of the sampler in use one higher
         value = start_record[0];
         if ($test$plusargs("plant_start_target"))
            value = value + (value[8] ? 32'h1 : 32'h10);
         reg_write(REG_ADC_A_START, value);
         if (dut.band_b_valid)
            fail("band B ran again before the band A START write, the case timing is off");
         #(1.0e6);
         wait_register(REG_STATUS, 32'h30, 32'h30, 200.0, "bands not running after the band A restart");
         #(10.0e6);
         reg_read(REG_ADC_A_START, read_value);
         if (read_value != start_record[0])
            fail("band A start record changed by its restart");
         if (flagged_slots[0] == flagged_before)
            fail("band A not restarted by its START write");
         $display("band A restarted by its START write while band B recovered, %0d band A slots flagged",
                  flagged_slots[0] - flagged_before);

         // Two START writes to band B during a datapath reset, of which the
         // later must be applied. Planted fault: the writes in the other order.
         link_errors_before = link_rx.errors;
         exempt(60.0);
         reg_write(REG_RESET, 32'h4);
         value = start_record[1] ^ 32'h300;
         if ($test$plusargs("plant_start_order"))
            reg_write(REG_ADC_B_START, start_record[1]);
         reg_write(REG_ADC_B_START, value);
         if (!$test$plusargs("plant_start_order"))
            reg_write(REG_ADC_B_START, start_record[1]);
         reg_write(REG_RESET, 32'h0);
         wait_register(REG_STATUS, 32'h3F0000, 32'h0, 50.0, "datapath did not leave reset");
         wait_register(REG_STATUS, 32'h73, 32'h73, 200.0, "bands did not run after the datapath reset");
         reg_read(REG_ADC_B_START, read_value);
         if (read_value != start_record[1])
            fail("the last START write during a datapath reset was not applied");
         $display("two START writes during a datapath reset: band B record %h", read_value);
         #(10.0e6);
         link_errors_since(link_errors_before);

         // Loss of the local PLL during a capture
         wait_register(REG_CAP_STATUS, 32'h80, 32'h80, 400.0, "HyperRAM not ready");
         reg_write(REG_CAP_LENGTH, 1024);
         reg_write(REG_CAP_CONTROL, 32'h140);
         #(20.0e6);
         reg_read(REG_CAP_STATUS, read_value);
         if (!read_value[0])
            fail("capture not busy when the local PLL is lost");
         // The register reset clears CONTROL, so the test path check pauses
         // until the host writes it again
         link_errors_before = link_rx.errors;
         flagged_before     = flagged_slots[0];
         test_checking      = 1'b0;
         lose_local_pll(0.5);
         @(negedge dut.rst_reg);
         reg_read(REG_CAP_STATUS, status_word);
         reg_read(REG_IRQ_STATUS, read_value);
         $display("after the local PLL loss in a capture: CAP_STATUS %h, IRQ_STATUS %h", status_word, read_value);
         if (status_word[0])
            fail("capture still busy after the register and memory resets");
         if (!read_value[7])
            fail("CONFIG_LOST not set after the register reset");
         link_errors_since(link_errors_before);

         // The host writes the test path again and captures once more
         use_test_path;
         capture_and_compare(16);
         if (flagged_slots[0] != flagged_before)
            fail("band A flagged after the local PLL loss");
         link_errors_since(0);

         // Band B may hand over to its other sampler once after its restart,
         // which changes slot 8 but never the latency
         for (band = 0; band < 2; band = band + 1)
            if (latency_max[band] - latency_min[band] > 200.0)
               fail("ADC pin to link pin latency moved");
         report_traffic;
      end
   endtask

   // Band A trains while band B takes a START write and a DELAY write
   task run_train_collisions;
      begin
         bring_up(1'b1);
         read_start_records;
         use_test_path;
         #(5.0e6);
         flagged_before = flagged_slots[1];
         adc_a.use_pattern;
         reg_write(REG_CONTROL, 32'h101);
         wait_register(REG_ADC_A_STATUS, 32'h8, 32'h8, 20.0, "band A training did not start");
         reg_write(REG_ADC_B_START, start_record[1]);
         reg_read(REG_ADC_B_DELAY0, read_value);
         expected_word = read_value;
         reg_write(REG_ADC_B_DELAY0, expected_word);
         reg_read(REG_ADC_A_STATUS, read_value);
         if (!read_value[3])
            fail("band A training ended before the band B requests");
         wait_register(REG_STATUS, 32'h20, 32'h20, 200.0, "band B did not run again during band A training");
         reg_read(REG_ADC_B_STATUS, read_value);
         if (read_value[3])
            fail("band B training started by requests to band B");
         wait_register(REG_ADC_A_STATUS, 32'h8, 32'h0, 1000.0, "band A training did not end");
         reg_read(REG_ADC_A_STATUS, read_value);
         if (read_value[4])
            fail("band A training error");
         adc_a.use_counter;
         wait_register(REG_STATUS, 32'h30, 32'h30, 200.0, "bands not running after the training");
         reg_read(REG_ADC_B_START, read_value);
         if (read_value != start_record[1])
            fail("band B start record changed");
         $display("band A trained while band B restarted and reloaded, %0d band B slots flagged",
                  flagged_slots[1] - flagged_before);
         #(10.0e6);
         check_latency_steady;

         // TRAIN_A and TRAIN_B in one write. Planted fault: TRAIN_A alone.
         adc_a.use_pattern;
         adc_b.use_pattern;
         reg_write(REG_CONTROL, $test$plusargs("plant_train_one") ? 32'h101 : 32'h301);
         wait_register(REG_ADC_A_STATUS, 32'h8, 32'h8, 20.0, "band A training did not start");
         reg_read(REG_ADC_B_STATUS, read_value);
         if (!read_value[3])
            fail("band B training did not start with band A");
         wait_register(REG_ADC_A_STATUS, 32'h8, 32'h0, 1000.0, "band A training did not end");
         wait_register(REG_ADC_B_STATUS, 32'h8, 32'h0, 1000.0, "band B training did not end");
         reg_read(REG_ADC_A_STATUS, read_value);
         reg_read(REG_ADC_B_STATUS, status_word);
         if (read_value[4] || status_word[4])
            fail("training error with both bands trained at once");
         adc_a.use_counter;
         adc_b.use_counter;
         wait_register(REG_STATUS, 32'h30, 32'h30, 200.0, "bands not running after training both");
         $display("both bands trained by one write");
         #(10.0e6);
         check_latency_steady;

         // START write while band A trains, which ends the training
         adc_a.use_pattern;
         reg_write(REG_CONTROL, 32'h101);
         wait_register(REG_ADC_A_STATUS, 32'h8, 32'h8, 20.0, "band A training did not start");
         reg_write(REG_ADC_A_START, start_record[0]);
         wait_register(REG_ADC_A_STATUS, 32'h8, 32'h0, 20.0, "band A training not ended by the START write");
         adc_a.use_counter;
         wait_register(REG_STATUS, 32'h10, 32'h10, 200.0, "band A not running after the START write");
         reg_read(REG_ADC_A_START, read_value);
         if (read_value != start_record[0])
            fail("band A start record changed by the START write in training");
         $display("band A training ended by a START write, band A running again");
         #(10.0e6);
         check_latency_steady;
         link_errors_since(0);
         report_traffic;
      end
   endtask

   // ========================================================================
   // Estimator and link resets at random phases
   // ========================================================================
   // A write refused while a FIFO is in its own reset is not an overflow, so
   // 16 resets placed by +seed must leave the estimator error flags and the
   // refused-slot count of LINK_COUNTS at zero.
   integer    reset_hold_ps;
   reg [31:0] irq_word;

   task random_wait;
      input real most_us;
      begin
         seed = $random(seed);
         #((seed & 32'h7FFFFFFF) % ($rtoi(most_us * 1.0e6) + 1));
      end
   endtask

   task run_est_resets;
      begin
         bring_up(trained);
         if (!$value$plusargs("est_enable=%h", value))
            value = 32'hFF;
         reg_write(REG_CARRIER_ENABLE, 32'hFF);
         reg_write(REG_EST_STEP, 32'hFFFF0003);
         reg_write(REG_EST_ENABLE, value);
         #(10.0e6);
         reg_write(REG_IRQ_STATUS, 32'hFF);
         check_estimator_status("STATUS bits 9 and 10 with no estimator error");
         if (slot9_flags != 4'd0 || status_word[10:9] != 2'b00)
            fail("estimator error flagged before the resets");
         link_errors_before = link_rx.errors;

         for (trial = 0; trial < 16; trial = trial + 1) begin
            random_wait(1.0);
            seed = $random(seed);
            reset_hold_ps = (seed & 32'h7FFFFFFF) % 3000001;
            reg_write(REG_RESET, 32'h8);
            #(reset_hold_ps);
            reg_write(REG_RESET, 32'h0);
            #(6.0e6);
            reg_read(REG_STATUS, status_word);
            reg_read(REG_IRQ_STATUS, irq_word);
            read_slot9_flags;
            $display("estimator reset %0d, %0.3f us between the writes: STATUS %h, IRQ_STATUS %h, slot 9 word %h",
                     trial, reset_hold_ps / 1.0e6, status_word, irq_word, word[31:16]);
            if (status_word[10:9] != 2'b00)
               fail("STATUS.EST_A_ERROR or EST_B_ERROR set by an estimator reset");
            if (irq_word[6])
               fail("IRQ_STATUS.EST_ERROR set by an estimator reset");
            if (slot9_flags != 4'd0)
               fail("estimator error bits in slot 9 after an estimator reset");
            if (status_word[21:16] != 6'd0)
               fail("a domain still in reset 6 us after the estimator reset ended");
         end
         link_errors_since(link_errors_before);
      end
   endtask

   task run_link_resets;
      begin
         bring_up(trained);
         #(5.0e6);
         reg_read(REG_LINK_COUNTS, link_counts_before);
         if (link_counts_before[23:16] != 8'd0)
            fail("slots refused by a full FIFO before the link resets");

         for (trial = 0; trial < 16; trial = trial + 1) begin
            random_wait(1.0);
            seed = $random(seed);
            reset_hold_ps = (seed & 32'h7FFFFFFF) % 1000001;
            reg_write(REG_RESET, 32'h10);
            #(reset_hold_ps);
            reg_write(REG_RESET, 32'h0);
            #(FRAME_SAMPLES * 8.0 * REF_PERIOD);
            reg_read(REG_LINK_COUNTS, link_counts_after);
            $display("link reset %0d, %0.3f us between the writes: LINK_COUNTS %h",
                     trial, reset_hold_ps / 1.0e6, link_counts_after);
            if (link_counts_after[23:16] != 8'd0)
               fail("slots refused by a full FIFO counted across a link reset");
         end
         wait_register(REG_STATUS, 32'h40, 32'h40, 50.0, "framing did not resume after the link resets");

         // Receiver errors are expected only while the link is held
         #(45.0e6);
         link_errors_before = link_rx.errors;
         #(10.0e6);
         link_errors_since(link_errors_before);
      end
   endtask

   // ========================================================================
   // Trained lane settings restored in one transaction
   // ========================================================================
   // Lane 11 of each band is skewed so that it trains at a tap of 95 or more.
   // The twelve DELAY words are written as 0 in one transaction, then the
   // trained words in one transaction at a lower SCLK rate, so each word
   // lands while the reload started by the one before it still runs. Every
   // sample after the last reload must match the ADC at the latency learnt
   // before, which the test path check holds.
   localparam real LANE11_SKEW_PS = 3400.0;

   reg [31:0] trained_word [0:23];
   integer    restore_lane;
   integer    checked_before;
   integer    flagged_after [0:1];

   task restore_delays;
      input integer band_number;
      input real    period_ps;
      reg   [13:0]  base;
      begin
         base = band_number ? REG_ADC_B_DELAY0 : REG_ADC_A_DELAY0;
         link_errors_before = link_rx.errors;
         exempt(1000.0);
         for (restore_lane = 0; restore_lane < 12; restore_lane = restore_lane + 1)
            spi.write_words[restore_lane] = 32'd0;
         spi.write_burst(base, 12);
         #(40.0e6);

         for (restore_lane = 0; restore_lane < 12; restore_lane = restore_lane + 1)
            spi.write_words[restore_lane] = trained_word[12 * band_number + restore_lane];
         spi.set_period(period_ps);
         spi.set_start_delay(period_ps / 2.0);
         spi.write_burst(base, 12);
         spi.set_period(80000.0);
         spi.set_start_delay(40000.0);

         // The last reload takes about 520 ADC cycles, and a sample reaches
         // the link pins well under 3 us after the ADC pins
         exempt_until = $realtime + 10.0e6;
         checked_before   = slots_checked;
         flagged_after[0] = flagged_slots[0];
         flagged_after[1] = flagged_slots[1];
         #(20.0e6);
         spi.read_burst(base, 12);
         for (restore_lane = 0; restore_lane < 12; restore_lane = restore_lane + 1)
            if (spi.burst_data[restore_lane] != trained_word[12 * band_number + restore_lane])
               fail("DELAY read-back differs from the trained word written");
         #(2.0e6);
`ifndef GATE_LEVEL
         $display("band %0d restored at SCLK %0.2f MHz: lane 11 at tap %0d, written %0d, %0d slots checked after the reload",
                  band_number, 1.0e6 / period_ps,
                  band_number ? dut.adc_b.lane_io.lanes[11].delay.tap : dut.adc_a.lane_io.lanes[11].delay.tap,
                  trained_word[12 * band_number + 11] & 32'h7F, slots_checked - checked_before);
`endif
         if (slots_checked - checked_before < 200)
            fail("too few slots checked after the restore");
         if (flagged_slots[0] != flagged_after[0] || flagged_slots[1] != flagged_after[1])
            fail("band flagged after the last reload of the restore");
         link_errors_since(link_errors_before);
      end
   endtask

   task run_delay_restore;
      begin
         if ($value$plusargs("lane11_skew_ps=%d", value)) begin
            adc_a.set_skew(11, value);
            adc_b.set_skew(11, value);
         end else begin
            adc_a.set_skew(11, LANE11_SKEW_PS);
            adc_b.set_skew(11, LANE11_SKEW_PS);
         end
         bring_up(1'b1);
         for (restore_lane = 0; restore_lane < 12; restore_lane = restore_lane + 1) begin
            reg_read(REG_ADC_A_DELAY0 + restore_lane, read_value);
            trained_word[restore_lane] = read_value;
            reg_read(REG_ADC_B_DELAY0 + restore_lane, read_value);
            trained_word[12 + restore_lane] = read_value;
         end
         $display("trained lane 11 taps: band A %0d, band B %0d", trained_word[11] & 32'h7F, trained_word[23] & 32'h7F);
         if ((trained_word[11] & 32'h7F) < 95 || (trained_word[23] & 32'h7F) < 95)
            fail("lane 11 trained below tap 95, the case set-up is off");
         read_start_records;
         use_test_path;
         #(5.0e6);

         // A word every 3.6 us at 8.9 MHz, and every 2.56 us at 12.5 MHz
         restore_delays(0, 112360.0);
         restore_delays(1, 80000.0);
         restore_delays(1, 112360.0);
         restore_delays(0, 80000.0);
         if (!delay_known[0] || !delay_known[1])
            fail("a band never delivered a valid sample");
         report_traffic;
      end
   endtask

   // ========================================================================
   // Capture write path resets at random phases
   // ========================================================================
   // The capture FIFO reports full from the instant that the write path
   // reset asserts. A capture started in the first transaction after the
   // release must still end with OVERFLOW clear, and an aborted capture
   // must not set it.
   localparam [2:0]   CAPTURE_IDLE  = 3'd0;
   localparam [2:0]   CAPTURE_ARMED = 3'd1;
   localparam [2:0]   CAPTURE_RUN   = 3'd2;
   localparam integer CAPTURE_LONG  = 1024;

   reg [2:0]  capture_state_at_reset = 3'd0;
   integer    capture_reset_cycle = 0;
   realtime   write_release_time = 0.0;
   integer    capture_a;
   integer    capture_b;
   integer    capture_length;
   integer    capture_start_cycle;
   integer    capture_offset;
   integer    capture_offset_min = 1000000;
   integer    capture_offset_max = -1000000;
   integer    armed_wait;
   integer    write_lead_cycles;
   reg [31:0] capture_status;
   realtime   reset_write_end;
   realtime   lock_end_time;
   real       lock_hold_us;
   real       edge_after_lock_ps;
   real       oscillator_stop_us;
   integer    starts_taken = 0;
   integer    starts_refused = 0;
   integer    strobe_cycles;

   always @(posedge dut.capture.write_reset_dp) begin
      capture_state_at_reset = dut.capture.capture_input.state;
      capture_reset_cycle    = dut.dp_count;
   end

   always @(negedge dut.capture.write_reset_reg)
      write_release_time = $realtime;

   // Edge at which the capture control takes the START strobe
   realtime start_strobe_time = 0.0;

   always @(posedge dut.clk_reg)
      if (dut.capture.cfg_cap_start)
         start_strobe_time = $realtime;

   // Carriers and a length of 1 to 16 samples for the next capture
   task draw_capture;
      begin
         seed = $random(seed);
         capture_a = (seed & 32'h7FFFFFFF) % 8;
         seed = $random(seed);
         capture_b = (seed & 32'h7FFFFFFF) % 8;
         seed = $random(seed);
         capture_length = 1 + (seed & 32'h7FFFFFFF) % 16;
      end
   endtask

   task start_capture;
      begin
         writes_seen = 0;
         reg_write(REG_CAP_CONTROL, capture_command(8, capture_a, capture_b));
         capture_start_cycle = write_cycle[0];
      end
   endtask

   task read_capture_status;
      input [31:0]         mask;
      input [31:0]         want;
      input [8 * 64 - 1:0] what;
      begin
         reg_read(REG_CAP_STATUS, capture_status);
         if (capture_status[3])
            fail("CAP_STATUS.OVERFLOW set across a reset of the capture write path");
         else if ((capture_status & mask) != want)
            fail(what);
      end
   endtask

   task wait_memory_ready;
      realtime deadline;
      begin
         deadline = $realtime + 400.0e6;
         read_capture_status(32'h0, 32'h0, "");
         while (!capture_status[7] && $realtime < deadline)
            read_capture_status(32'h0, 32'h0, "");
         if (!capture_status[7])
            fail("HyperRAM not ready after the reset");
      end
   endtask

   // The START of the capture is placed to reach the capture input a few
   // cycles after a frame start, so that it stays armed for about 110
   // cycles, and the reset follows 0 to 63 cycles into that time.
   task arm_capture;
      realtime deadline;
      begin
         write_lead_cycles = $rtoi((spi.start_delay_ps + 47.0 * spi.period_ps) / REF_PERIOD) + 16;
         @(posedge dut.clk_dp);
         while ((dut.dp_count + write_lead_cycles) % (8 * FRAME_SAMPLES) != 113)
            @(posedge dut.clk_dp);
         start_capture;
         deadline = $realtime + 2.0e6;
         while (dut.capture.capture_input.state == CAPTURE_IDLE && $realtime < deadline)
            @(posedge dut.clk_dp);
         if (dut.capture.capture_input.state != CAPTURE_ARMED)
            fail("capture not armed after its START, the case timing is off");
         seed = $random(seed);
         armed_wait = (seed & 32'h7FFFFFFF) % 64;
         repeat (armed_wait)
            @(posedge dut.clk_dp);
      end
   endtask

   // Count, start index and status of the capture after the reset. The first
   // sample is the first frame start slot that the capture input sees after
   // the START, so slot n, taken on dp_count 8n + 105, must come 8 to
   // 24 + 8 FRAME_SAMPLES cycles after the last SCLK edge of the write.
   task check_short_capture;
      input    compare;
      integer  start_index;
      realtime deadline;
      begin
         deadline = $realtime + 200.0e6;
         read_capture_status(32'h0, 32'h0, "");
         while (capture_status[0] && $realtime < deadline)
            read_capture_status(32'h0, 32'h0, "");
         if ((capture_status & 32'h37) != 32'h02)
            fail("capture after the reset not complete, or refused or aborted");
         reg_read(REG_CAP_COUNT, read_value);
         if (read_value != capture_length)
            fail("CAP_COUNT differs from CAP_LENGTH");
         reg_read(REG_CAP_START_INDEX, read_value);
         start_index    = read_value;
         capture_offset = 8 * start_index + 105 - capture_start_cycle;
         if (capture_offset < capture_offset_min)
            capture_offset_min = capture_offset;
         if (capture_offset > capture_offset_max)
            capture_offset_max = capture_offset;
         if (start_index % FRAME_SAMPLES != 0)
            fail("capture did not start at a frame boundary");
         else if (capture_offset < 8 || capture_offset > 24 + 8 * FRAME_SAMPLES)
            fail("capture did not start at the first frame boundary after its START");
         if (compare)
            compare_read_back(capture_length, start_index, capture_a, capture_b);
         read_capture_status(32'h13F, 32'h002, "capture status shows underrun, read error, refusal or abort");
         if (dut.capture.capture_input.state != CAPTURE_IDLE || !dut.capture.capture_empty)
            fail("capture input not idle or capture FIFO not empty after the capture");
      end
   endtask

   // RESET.DP or RESET.MEM while a capture of 1,024 samples runs, a START of
   // the short capture in the next transaction after the release
   task reset_in_capture;
      input integer bit_number;
      input         read_in_reset;
      begin
         draw_capture;
         reg_write(REG_CAP_LENGTH, CAPTURE_LONG);
         start_capture;
         draw_capture;
         reg_write(REG_CAP_LENGTH, capture_length);
         random_wait(12.0);
         seed = $random(seed);
         reset_hold_ps = (seed & 32'h7FFFFFFF) % 3000001;
         if (bit_number == 2)
            exempt(40.0);
         reg_write(REG_RESET, 32'd1 << bit_number);
         reset_write_end = $realtime;
         if (read_in_reset)
            read_capture_status(32'h1B, 32'h10, "capture not aborted by the reset (BUSY, DONE or ABORTED)");
         #(reset_hold_ps);
         $display("capture reset %0d, RESET bit %0d at dp_count %0d (cycle %0d of a frame), %0.3f us between the writes",
                  trial, bit_number, capture_reset_cycle, capture_reset_cycle % (8 * FRAME_SAMPLES),
                  ($realtime - reset_write_end) / 1.0e6);
         reg_write(REG_RESET, 32'd0);
         start_capture;
         if (capture_state_at_reset != CAPTURE_RUN)
            fail("the write path reset did not meet a running capture, the case timing is off");

         // No START is taken before MEM_READY
         if (bit_number == 5) begin
            read_capture_status(32'h97, 32'h14, "START after the memory reset not refused, or the capture not aborted");
            wait_memory_ready;
            reg_write(REG_CAP_STATUS, 32'h4);
            start_capture;
         end
         check_short_capture(1'b1);
         $display("  capture of %0d samples of carriers %0d and %0d: status %h, first slot seen %0d cycles after the START",
                  capture_length, capture_a, capture_b, capture_status, capture_offset);
      end
   endtask

   // Loss of datapath PLL lock while a capture is armed. The lock returns
   // 586 to 594 ns after the last drop, and the write path leaves reset on
   // clk_reg about 90 ns later, so the last SCLK edge of the START is placed
   // 560 to 700 ns after the last drop, and the START is taken in one of the
   // first clk_reg cycles after the reset or refused in the reset.
   task lose_lock_in_armed_capture;
      begin
         draw_capture;
         reg_write(REG_CAP_LENGTH, capture_length);
         arm_capture;
         seed = $random(seed);
         lock_hold_us = 3.4 + ((seed & 32'h7FFFFFFF) % 501) / 1000.0;
         seed = $random(seed);
         edge_after_lock_ps = 560000.0 + (seed & 32'h7FFFFFFF) % 140001;
         lock_end_time = $realtime + lock_hold_us * 1.0e6;
         fork
            begin
               while ($realtime < lock_end_time) begin
                  dut.clocks.datapath_pll.drop_lock;
                  #(20000);
               end
               dut.clocks.datapath_pll.drop_lock;
               wait (spi_bits == 48);
               last_edge_time = $realtime;
            end
            begin
               #(lock_end_time + edge_after_lock_ps - spi.start_delay_ps - 47.0 * spi.period_ps - $realtime);
               start_capture;
            end
         join
         read_capture_status(32'h0, 32'h0, "");
         strobe_cycles = (start_strobe_time - write_release_time) / 20000.0;
         $display("capture reset %0d, datapath PLL lock lost %0d cycles into the arming, state %0d at the reset, write path released on clk_reg %0.1f ns after the last drop, last SCLK edge of START %0.1f ns after that release, START strobe %0d clk_reg cycles after it and %0s",
                  trial, armed_wait, capture_state_at_reset, (write_release_time - lock_end_time) / 1000.0,
                  (last_edge_time - write_release_time) / 1000.0,
                  strobe_cycles,
                  (capture_status[0] || capture_status[1]) ? "taken" : "refused");
         if (capture_state_at_reset != CAPTURE_ARMED)
            fail("the write path reset did not meet an armed capture, the case timing is off");
         if (capture_status[0] || capture_status[1]) begin
            starts_taken = starts_taken + 1;
         end else if (capture_status[2]) begin
            starts_refused = starts_refused + 1;
            reg_write(REG_CAP_STATUS, 32'h4);
            start_capture;
         end else begin
            fail("START after the lock returned neither taken nor refused");
         end
         check_short_capture(1'b0);
         $display("  capture of %0d samples of carriers %0d and %0d: status %h, first slot seen %0d cycles after the START",
                  capture_length, capture_a, capture_b, capture_status, capture_offset);
      end
   endtask

   // Loss of the local PLL while a capture is armed, which resets the
   // register and memory domains. START is refused until MEM_READY.
   task lose_local_in_armed_capture;
      begin
         draw_capture;
         reg_write(REG_CAP_LENGTH, capture_length);
         arm_capture;
         seed = $random(seed);
         oscillator_stop_us = 0.3 + ((seed & 32'h7FFFFFFF) % 701) / 1000.0;
         lose_local_pll(oscillator_stop_us);
         @(negedge dut.rst_reg);
         start_capture;
         $display("capture reset %0d, oscillator stopped %0d cycles into the arming for %0.3f us, state %0d at the reset",
                  trial, armed_wait, oscillator_stop_us, capture_state_at_reset);
         if (capture_state_at_reset != CAPTURE_ARMED)
            fail("the write path reset did not meet an armed capture, the case timing is off");
         read_capture_status(32'h97, 32'h04, "START after the register reset not refused");
         wait_memory_ready;
         reg_write(REG_CAP_LENGTH, capture_length);
         reg_write(REG_CAP_STATUS, 32'h4);
         start_capture;
         check_short_capture(1'b0);
         $display("  capture of %0d samples of carriers %0d and %0d: status %h, first slot seen %0d cycles after the START",
                  capture_length, capture_a, capture_b, capture_status, capture_offset);
      end
   endtask

   task run_capture_resets;
      begin
         bring_up(trained);
         read_start_records;
         use_test_path;
         wait_register(REG_CAP_STATUS, 32'h80, 32'h80, 400.0, "HyperRAM not ready");
         link_errors_before = link_rx.errors;

         // Datapath and memory resets in a running capture, with the test path checked
         for (trial = 0; trial < 10; trial = trial + 1)
            reset_in_capture(trial == 5 ? 5 : 2, trial % 2);
         link_errors_since(link_errors_before);
         report_traffic;

         // The lock loss restarts dp_count and the link, so the test path
         // check and the read-back against the link end here
         test_checking = 1'b0;
         for (trial = 10; trial < 13; trial = trial + 1)
            lose_lock_in_armed_capture;
         lose_local_in_armed_capture;
         $display("START after the lock returned: %0d taken, %0d refused and written again; first slot %0d to %0d cycles after the START",
                  starts_taken, starts_refused, capture_offset_min, capture_offset_max);
      end
   endtask

   // ========================================================================
   // A waiting bundle replaced by a later one
   // ========================================================================
   // Three words of one transaction arrive 39.3 samples apart. With 64-slot
   // frames the first is scheduled for a frame start F about 60 samples on,
   // so the second and third arrive while it is held (to F + 32). The third
   // replaces the second and is scheduled for the first frame start after
   // F + 34. The frame starts come from the write times at the pins.
   integer frame_expected [0:1];

   task run_config_replace;
      begin
         bring_up(trained);
         numbering_checking = 1'b1;
         #(20.0e6);
         first_position  = link_rx.slot_count;
         applies_seen    = 0;
         spi.write_words[0] = 32'h0100_0000;
         spi.write_words[1] = 32'h0200_0000;
         spi.write_words[2] = 32'h0000_00FF;
         write_lead = $rtoi((spi.start_delay_ps + 47.0 * spi.period_ps) / REF_PERIOD);
         @(posedge dut.clk_dp);
         #1;
         while ((dut.dp_count + write_lead) % (8 * FRAME_SAMPLES) != 20) begin
            @(posedge dut.clk_dp);
            #1;
         end
         writes_seen = 0;
         if (plant_no_hold)
            force dut.datapath.configuration.holding = 1'b0;
         spi.write_burst(REG_NCO_FREQ0 + 14'd2, 3);
         if (plant_no_hold)
            release dut.datapath.configuration.holding;

         // Arrival within 5 to 24 cycles of the last bit (see the carriers case)
         frame_expected[0] = ((write_cycle[0] + 5) / 8 + 2) / FRAME_SAMPLES * FRAME_SAMPLES + FRAME_SAMPLES;
         if (frame_expected[0] != ((write_cycle[0] + 24) / 8 + 2) / FRAME_SAMPLES * FRAME_SAMPLES + FRAME_SAMPLES)
            fail("the first word's frame start is not decided by its timing");
         if ((write_cycle[2] + 24) / 8 >= frame_expected[0] + 32)
            fail("the third word does not arrive while the first bundle is held, the case timing is off");
         frame_expected[1] = (frame_expected[0] + 34) / FRAME_SAMPLES * FRAME_SAMPLES + FRAME_SAMPLES;
         $display("words written at dp_count %0d, %0d and %0d: frame starts %0d and %0d expected",
                  write_cycle[0], write_cycle[1], write_cycle[2], frame_expected[0], frame_expected[1]);
         #(20.0e6);

         // Two schedules, and the carrier flags switch at the second frame start
         if (applies_seen != 2)
            fail("three words did not give two schedules");
         flag_position = -1;
         for (position = first_position; position < link_rx.slot_count; position = position + 1)
            if (link_rx.slot_word[position % 8192][55:48] != 8'd0 && flag_position < 0)
               flag_position = position;
         if (flag_position < 0) begin
            fail("carriers never flagged after CARRIER_ENABLE");
         end else begin
            word = link_rx.slot_word[flag_position % 8192];
            $display("carrier flags %h from sample %0d", word[55:48], slot_sample[flag_position % 8192]);

            // The same bundle restarts the NCO of pair 3, which clears the
            // flags of carriers 6 and 7 on outputs F - 2 to F + SPOIL_AFTER.
            // Planted fault: the window expected one output longer.
            if (!$value$plusargs("plant_spoil_longer=%d", value))
               value = 0;
            if (word[55:48] != 8'h3F || slot_sample[flag_position % 8192] != frame_expected[1])
               fail("replacing bundle not applied at the first frame start after F + 34");
            word = link_rx.slot_word[(flag_position + SPOIL_AFTER + value) % 8192];
            if (word[55:48] != 8'h3F ||
                slot_sample[(flag_position + SPOIL_AFTER + value) % 8192] != frame_expected[1] + SPOIL_AFTER + value)
               fail("carriers 6 and 7 flagged inside the NCO restart window of pair 3");
            word = link_rx.slot_word[(flag_position + SPOIL_AFTER + 1) % 8192];
            if (word[55:48] != 8'hFF || slot_sample[(flag_position + SPOIL_AFTER + 1) % 8192] != frame_expected[1] + SPOIL_AFTER + 1)
               fail("carriers 6 and 7 not flagged after the NCO restart window of pair 3");
         end
         if (numbering_errors != 0)
            fail("link slot numbers do not follow dp_count");
         link_errors_since(0);
      end
   endtask
`else
   task run_carriers;
      fail("the carriers case needs the RTL hierarchy");
   endtask

   task run_dp_resets;
      fail("the dp_resets case needs the RTL hierarchy");
   endtask

   task run_reg_reset;
      fail("the reg_reset case needs the RTL hierarchy");
   endtask

   task run_status_bits;
      fail("the status_bits case needs the RTL hierarchy");
   endtask

   task run_config_meet;
      fail("the config_meet case needs the RTL hierarchy");
   endtask

   task run_collisions;
      fail("the collisions case needs the RTL hierarchy");
   endtask

   task run_train_collisions;
      fail("the train_collisions case needs the RTL hierarchy");
   endtask

   task run_config_replace;
      fail("the config_replace case needs the RTL hierarchy");
   endtask

   task run_est_resets;
      fail("the est_resets case needs the RTL hierarchy");
   endtask

   task run_link_resets;
      fail("the link_resets case needs the RTL hierarchy");
   endtask

   task run_delay_restore;
      fail("the delay_restore case needs the RTL hierarchy");
   endtask

   task run_capture_resets;
      fail("the capture_resets case needs the RTL hierarchy");
   endtask
`endif

   // ========================================================================
   // Sequence
   // ========================================================================
   real     phase_value;
   real     timeout_us;

   initial begin
      verbose       = $test$plusargs("verbose");
      stop_on_error = $test$plusargs("stop_on_error");
      if (!$value$plusargs("case=%s", case_name))
         case_name = "pattern";
      if (!$value$plusargs("seed=%d", seed))
         seed = 1;
      if (!$value$plusargs("run_us=%d", run_us))
         run_us = 20;
      if (!$value$plusargs("stuck_lane=%d", stuck_lane))
         stuck_lane = -1;
      trained = $test$plusargs("train") || case_name == "carriers" || case_name == "est_resets" ||
                case_name == "delay_restore";
`ifndef GATE_LEVEL
      plant_test_slot_lag = $test$plusargs("plant_test_slot_lag");
      plant_no_hold       = $test$plusargs("plant_no_hold");
      plant_regs_unreset  = $test$plusargs("plant_regs_unreset");
      plant_link_ok_stuck = $test$plusargs("plant_link_ok_stuck");
`endif
      for (index = 0; index < INDEX_MOD; index = index + 1)
         slot_position[index] = -1;

      set_lane_skews(trained);
      if (case_name == "long") begin
         adc_a.set_phase(REF_PERIOD - 30.0);
         adc_b.set_phase(30.0);
         adc_a.set_jitter(20.0);
         adc_b.set_jitter(20.0);
      end
      if (case_name == "gaps")
         adc_a.set_phase(2500.0);
      if (case_name == "latency") begin
         adc_a.use_step(32'h3FFFFFFF, 24'd0);
         adc_b.use_step(32'h3FFFFFFF, 24'd0);
      end
      if ($value$plusargs("phase_a=%f", phase_value))
         adc_a.set_phase(phase_value);
      if ($value$plusargs("phase_b=%f", phase_value))
         adc_b.set_phase(phase_value);
      if ($value$plusargs("jitter=%f", phase_value)) begin
         adc_a.set_jitter(phase_value);
         adc_b.set_jitter(phase_value);
      end

      if      (case_name == "pattern")     run_pattern;
      else if (case_name == "capture")     run_capture;
      else if (case_name == "resets")      run_resets;
      else if (case_name == "phase")       run_phase;
      else if (case_name == "long")        run_long;
      else if (case_name == "gaps")        run_gaps;
      else if (case_name == "stop")        run_stop;
      else if (case_name == "spi")         run_spi;
      else if (case_name == "latency")     run_latency;
      else if (case_name == "xcheck")      run_xcheck;
      else if (case_name == "carriers")    run_carriers;
      else if (case_name == "dp_resets")   run_dp_resets;
      else if (case_name == "reg_reset")   run_reg_reset;
      else if (case_name == "status_bits") run_status_bits;
      else if (case_name == "config_meet") run_config_meet;
      else if (case_name == "collisions")  run_collisions;
      else if (case_name == "train_collisions") run_train_collisions;
      else if (case_name == "config_replace")   run_config_replace;
      else if (case_name == "band_latency")     run_band_latency;
      else if (case_name == "est_resets")       run_est_resets;
      else if (case_name == "link_resets")      run_link_resets;
      else if (case_name == "delay_restore")    run_delay_restore;
      else if (case_name == "capture_resets")   run_capture_resets;
      else                                 fail("unknown case");
      finish_case;
   end

   initial begin
      if (!$value$plusargs("timeout_us=%f", timeout_us))
         timeout_us = 5000.0;
      #(timeout_us * 1.0e6);
      fail("time-out");
      finish_case;
   end
endmodule
