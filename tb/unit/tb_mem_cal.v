// ============================================================================
// tb_mem_cal.v : HyperRAM strobe delay calibration testbench
// ============================================================================
`timescale 1ps / 1ps
`default_nettype none

module tb_mem_cal;

   // ========================================================================
   // Settings
   // ========================================================================
   localparam integer TAPS           = 128;
   localparam integer STROBE_ROUTE   = 1000;
   localparam integer DQ_ROUTE_MIN   = 860;
   localparam integer DQ_ROUTE_MAX   = 1830;
   localparam integer FAULT_SPREAD   = 3500;
   localparam integer WINDOW_OPEN    = 1050;
   localparam integer WINDOW_CLOSE   = 4200;
   localparam integer BYTE_PS        = 5000;
   localparam integer CAPTURE_LENGTH = 32;

   integer insertion_ps;
   integer step_ps;
   integer rotation;
   reg     no_pass;

   // Point of the sweep
   // delay_step_ps is also read by the DELAYF model. The rotation picks the
   // bit that gets each DQ route.
   initial begin
      if (!$value$plusargs("insertion_ps=%d", insertion_ps))
         insertion_ps = 0;
      if (!$value$plusargs("delay_step_ps=%d", step_ps))
         step_ps = 25;
      if (!$value$plusargs("rotation=%d", rotation))
         rotation = 0;
      no_pass  = $test$plusargs("no_pass");
   end

   // ========================================================================
   // Clocks and resets
   // ========================================================================
   reg clk_dp    = 1'b0;
   reg clk_mem   = 1'b0;
   reg clk_mem90 = 1'b0;
   reg clk_reg   = 1'b0;

   always #4069 clk_dp  = ~clk_dp;
   always #5000 clk_mem = ~clk_mem;
   always #10000 clk_reg = ~clk_reg;

   initial begin
      #2500;
      forever #5000 clk_mem90 = ~clk_mem90;
   end

   reg  raw_rst = 1'b1;
   wire cfg_reset_dp;
   wire cfg_reset_mem;
   wire rst_dp;
   wire rst_mem;
   wire rst_reg;

   rfe_reset_sync sync_dp  (.clk (clk_dp),  .rst_in (raw_rst | cfg_reset_dp),  .rst_out (rst_dp));
   rfe_reset_sync sync_mem (.clk (clk_mem), .rst_in (raw_rst | cfg_reset_mem), .rst_out (rst_mem));
   rfe_reset_sync sync_reg (.clk (clk_reg), .rst_in (raw_rst),                 .rst_out (rst_reg));

   // ========================================================================
   // Output slots
   // ========================================================================
   reg  [31:0]  dp_count = 32'd0;
   reg          slot_strobe = 1'b0;
   reg  [28:0]  slot_index = 29'd0;
   reg  [255:0] slot_payload = 256'd0;

   function [15:0] sample_value;
      input [28:0] index;
      input [2:0]  carrier;
      input        quadrature;
      reg   [31:0] mix;
      begin
         mix = {index, carrier} * 32'h9E3779B1 + {31'd0, quadrature} * 32'h85EBCA6B;
         sample_value = mix[31:16] ^ mix[15:0];
      end
   endfunction

   integer carrier_index;

   always @(posedge clk_dp) begin
      dp_count    <= dp_count + 32'd1;
      slot_strobe <= (dp_count[2:0] == 3'd0);
      if (dp_count[2:0] == 3'd0) begin
         slot_index <= dp_count[31:3];
         for (carrier_index = 0; carrier_index < 8; carrier_index = carrier_index + 1)
            slot_payload[255 - 32 * carrier_index -: 32] <=
               {sample_value(dp_count[31:3], carrier_index[2:0], 1'b0),
                sample_value(dp_count[31:3], carrier_index[2:0], 1'b1)};
      end
   end

   function [31:0] expected_word;
      input [28:0] start;
      input integer word32;
      reg   [28:0] index;
      begin
         index = start + word32 / 2;
         if (word32 % 2 == 0)
            expected_word = {sample_value(index, 3'd3, 1'b0), sample_value(index, 3'd3, 1'b1)};
         else
            expected_word = {sample_value(index, 3'd6, 1'b0), sample_value(index, 3'd6, 1'b1)};
      end
   endfunction

   // ========================================================================
   // Register bus, capture engine and memory
   // ========================================================================
   wire spi_sclk;
   wire spi_cs_n;
   wire spi_mosi;
   wire spi_miso;
   wire irq_n;

   wire [13:0] bus_addr;
   wire [31:0] bus_wdata;
   wire        bus_write;
   wire        bus_read;
   wire        bus_rcancel;
   wire [31:0] bus_rdata;
   wire        bus_rvalid;

   rfe_spi_slave spi (
      .clk_reg     (clk_reg),
      .rst_reg     (rst_reg),
      .spi_sclk    (spi_sclk),
      .spi_cs_n    (spi_cs_n),
      .spi_mosi    (spi_mosi),
      .spi_miso    (spi_miso),
      .bus_addr    (bus_addr),
      .bus_wdata   (bus_wdata),
      .bus_write   (bus_write),
      .bus_read    (bus_read),
      .bus_rcancel (bus_rcancel),
      .bus_rdata   (bus_rdata),
      .bus_rvalid  (bus_rvalid)
   );

   wire [2:0]  cfg_cap_carrier_a;
   wire [2:0]  cfg_cap_carrier_b;
   wire        cfg_cap_start;
   wire        cfg_cap_stop;
   wire        cfg_cap_read;
   wire [20:0] cfg_cap_length;
   wire [20:0] cfg_cap_read_addr;
   wire        cfg_cap_read_addr_write;
   wire        cfg_cap_clear_refused;
   wire        cfg_cap_clear_underrun;
   wire        cap_data_pop;
   wire        cap_data_cancel;
   wire [31:0] cap_data;
   wire        cap_data_valid;
   wire        sts_cap_busy, sts_cap_done, sts_cap_refused, sts_cap_overflow, sts_cap_aborted;
   wire        sts_cap_underrun, sts_cap_stream, sts_cap_mem_ready, sts_cap_read_error, sts_cap_ended;
   wire        sts_cap_mem_fault;
   wire [31:0] sts_cap_mem_id;
   wire [31:0] sts_cap_mem_cal;
   wire [28:0] sts_cap_start_index;
   wire [20:0] sts_cap_count;
   wire [20:0] sts_cap_read_addr;

   rfe_regs #(.FRAME_LOG2(8'd4)) regs (
      .clk_reg                 (clk_reg),
      .rst_reg                 (rst_reg),
      .bus_addr                (bus_addr),
      .bus_wdata               (bus_wdata),
      .bus_write               (bus_write),
      .bus_read                (bus_read),
      .bus_rcancel             (bus_rcancel),
      .bus_rdata               (bus_rdata),
      .bus_rvalid              (bus_rvalid),
      .irq_n                   (irq_n),
      .sts_dp_locked           (1'b1),
      .sts_local_locked        (1'b1),
      .sts_adc_a_clock_ok      (1'b1),
      .sts_adc_b_clock_ok      (1'b1),
      .sts_band_a_valid        (1'b1),
      .sts_band_b_valid        (1'b1),
      .sts_link_phase_ok       (1'b1),
      .sts_est_a_error         (1'b0),
      .sts_est_b_error         (1'b0),
      .sts_domain_reset        ({rst_mem, 1'b0, 1'b0, rst_dp, 2'b00}),
      .sts_link_restarts       (4'd0),
      .cfg_reset_adc_a         (),
      .cfg_reset_adc_b         (),
      .cfg_reset_dp            (cfg_reset_dp),
      .cfg_reset_est           (),
      .cfg_reset_link          (),
      .cfg_reset_mem           (cfg_reset_mem),
      .cfg_test_path           (),
      .cfg_train_a             (),
      .cfg_train_b             (),
      .cfg_nco_freq0           (),
      .cfg_nco_freq1           (),
      .cfg_nco_freq2           (),
      .cfg_nco_freq3           (),
      .cfg_carrier_enable      (),
      .cfg_agc_target          (),
      .cfg_est_enable          (),
      .cfg_est_step            (),
      .cfg_est_step_acq        (),
      .cfg_est_step_track      (),
      .cfg_est_acq_updates     (),
      .sts_est_tag_errors      (32'd0),
      .sts_est_dropped         (32'd0),
      .sts_est_state           (32'd0),
      .cfg_adc_a_start         (),
      .cfg_adc_a_start_write   (),
      .sts_adc_a_start         (32'd0),
      .cfg_adc_b_start         (),
      .cfg_adc_b_start_write   (),
      .sts_adc_b_start         (32'd0),
      .sts_adc_a_status        (32'd0),
      .sts_adc_b_status        (32'd0),
      .cfg_adc_a_delay_lane    (),
      .cfg_adc_a_delay_value   (),
      .cfg_adc_a_delay_write   (),
      .sts_adc_a_delay         ({12{9'h000}}),
      .cfg_adc_b_delay_lane    (),
      .cfg_adc_b_delay_value   (),
      .cfg_adc_b_delay_write   (),
      .sts_adc_b_delay         ({12{9'h000}}),
      .cfg_link_phase          (),
      .sts_link_status         (32'd0),
      .sts_link_counts         (32'd0),
      .cfg_cap_carrier_a       (cfg_cap_carrier_a),
      .cfg_cap_carrier_b       (cfg_cap_carrier_b),
      .cfg_cap_start           (cfg_cap_start),
      .cfg_cap_stop            (cfg_cap_stop),
      .cfg_cap_read            (cfg_cap_read),
      .cfg_cap_length          (cfg_cap_length),
      .cfg_cap_read_addr       (cfg_cap_read_addr),
      .cfg_cap_read_addr_write (cfg_cap_read_addr_write),
      .cfg_cap_clear_refused   (cfg_cap_clear_refused),
      .cfg_cap_clear_underrun  (cfg_cap_clear_underrun),
      .cap_data_pop            (cap_data_pop),
      .cap_data_cancel         (cap_data_cancel),
      .cap_data                (cap_data),
      .cap_data_valid          (cap_data_valid),
      .sts_cap_busy            (sts_cap_busy),
      .sts_cap_done            (sts_cap_done),
      .sts_cap_refused         (sts_cap_refused),
      .sts_cap_overflow        (sts_cap_overflow),
      .sts_cap_aborted         (sts_cap_aborted),
      .sts_cap_underrun        (sts_cap_underrun),
      .sts_cap_stream          (sts_cap_stream),
      .sts_cap_mem_ready       (sts_cap_mem_ready),
      .sts_cap_read_error      (sts_cap_read_error),
      .sts_cap_mem_fault       (sts_cap_mem_fault),
      .sts_cap_mem_id          (sts_cap_mem_id),
      .sts_cap_mem_cal         (sts_cap_mem_cal),
      .sts_cap_ended           (sts_cap_ended),
      .sts_cap_start_index     (sts_cap_start_index),
      .sts_cap_count           (sts_cap_count),
      .sts_cap_read_addr       (sts_cap_read_addr)
   );

   wire [7:0] hr_dq;
   wire       hr_rwds;
   wire       hr_cs_n;
   wire       hr_ck;
   wire       hr_ck_n;
   wire       hr_reset_n;

   rfe_capture #(
      .FRAME_LOG2     (4),
      .POWERUP_CYCLES (300)
   ) capture (
      .clk_dp                  (clk_dp),
      .rst_dp                  (rst_dp),
      .slot_strobe             (slot_strobe),
      .slot_index              (slot_index),
      .slot_payload            (slot_payload),
      .clk_mem                 (clk_mem),
      .clk_mem90               (clk_mem90),
      .rst_mem                 (rst_mem),
      .clk_reg                 (clk_reg),
      .rst_reg                 (rst_reg),
      .cfg_cap_carrier_a       (cfg_cap_carrier_a),
      .cfg_cap_carrier_b       (cfg_cap_carrier_b),
      .cfg_cap_length          (cfg_cap_length),
      .cfg_cap_start           (cfg_cap_start),
      .cfg_cap_stop            (cfg_cap_stop),
      .cfg_cap_read            (cfg_cap_read),
      .cfg_cap_read_addr       (cfg_cap_read_addr),
      .cfg_cap_read_addr_write (cfg_cap_read_addr_write),
      .cfg_cap_clear_refused   (cfg_cap_clear_refused),
      .cfg_cap_clear_underrun  (cfg_cap_clear_underrun),
      .cap_data_pop            (cap_data_pop),
      .cap_data_cancel         (cap_data_cancel),
      .cap_data                (cap_data),
      .cap_data_valid          (cap_data_valid),
      .sts_cap_busy            (sts_cap_busy),
      .sts_cap_done            (sts_cap_done),
      .sts_cap_refused         (sts_cap_refused),
      .sts_cap_overflow        (sts_cap_overflow),
      .sts_cap_aborted         (sts_cap_aborted),
      .sts_cap_underrun        (sts_cap_underrun),
      .sts_cap_stream          (sts_cap_stream),
      .sts_cap_mem_ready       (sts_cap_mem_ready),
      .sts_cap_read_error      (sts_cap_read_error),
      .sts_cap_mem_fault       (sts_cap_mem_fault),
      .sts_cap_mem_id          (sts_cap_mem_id),
      .sts_cap_mem_cal         (sts_cap_mem_cal),
      .sts_cap_ended           (sts_cap_ended),
      .sts_cap_start_index     (sts_cap_start_index),
      .sts_cap_count           (sts_cap_count),
      .sts_cap_read_addr       (sts_cap_read_addr),
      .hr_dq                   (hr_dq),
      .hr_rwds                 (hr_rwds),
      .hr_cs_n                 (hr_cs_n),
      .hr_ck                   (hr_ck),
      .hr_ck_n                 (hr_ck_n),
      .hr_reset_n              (hr_reset_n)
   );

   pulldown (hr_rwds);

   hyperram_model #(
      .ADDRESS_BITS (22),
      .ID_0         (16'h0C81),
      .ID_1         (16'h0001)
   ) memory (
      .hr_dq      (hr_dq),
      .hr_rwds    (hr_rwds),
      .hr_cs_n    (hr_cs_n),
      .hr_ck      (hr_ck),
      .hr_ck_n    (hr_ck_n),
      .hr_reset_n (hr_reset_n)
   );

   spi_host_model host (
      .spi_sclk (spi_sclk),
      .spi_cs_n (spi_cs_n),
      .spi_mosi (spi_mosi),
      .spi_miso (spi_miso)
   );

   // Read-past data
   // A calibration read with the strobe a byte late takes its last byte from
   // the word after the block, which wraps to word 0. That byte is set to
   // match, so that only the calibration pattern can reject a late strobe.
   localparam [31:0] CAL_WORD = (32'd1 << 22) - 32'd16;

   always @(posedge hr_cs_n)
      if (memory.is_read === 1'b0 && memory.is_register === 1'b0 && memory.word_address == CAL_WORD)
         memory.memory[0][15:8] = memory.memory[CAL_WORD + 15][7:0];

   // ========================================================================
   // Checks
   // ========================================================================
   integer errors = 0;
   integer checks = 0;

   task check_value;
      input [8*48-1:0] label;
      input [31:0]     got;
      input [31:0]     want;
      begin
         checks = checks + 1;
         if (got !== want) begin
            errors = errors + 1;
            $display("%t FAIL %0s: got %0h want %0h", $time, label, got, want);
         end
      end
   endtask

   task check_range;
      input [8*48-1:0] label;
      input integer    got;
      input integer    low;
      input integer    high;
      begin
         checks = checks + 1;
         if (got < low || got > high) begin
            errors = errors + 1;
            $display("%t FAIL %0s: got %0d want %0d to %0d", $time, label, got, low, high);
         end
      end
   endtask

   // ========================================================================
   // Expected passing taps
   // ========================================================================
   // Every bit of a byte is captured right when the strobe reaches the
   // capture cells strictly inside its window, 1.05 to 4.20 ns after the
   // byte's start at the cells. An edge that lands exactly on a window end
   // races the data in the simulator, so a tap with such an edge may go
   // either way. The expected first and last taps are therefore each a range,
   // one tap wide where a tie falls on them and exact otherwise.
   integer dq_delay [0:7];
   integer strobe_delay;

   // 2 when every bit is strictly inside, 1 when one sits on a window end
   function integer tap_passes;
      input integer tap;
      integer       bit_index;
      integer       offset;
      integer       result;
      begin
         result = 2;
         for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1) begin
            offset = strobe_delay + tap * step_ps - dq_delay[bit_index];
            if (offset < WINDOW_OPEN || offset > WINDOW_CLOSE)
               result = 0;
            else if ((offset == WINDOW_OPEN || offset == WINDOW_CLOSE) && result > 1)
               result = 1;
         end
         tap_passes = result;
      end
   endfunction

   integer first_low, first_high, last_low, last_high;

   task expected_taps;
      integer tap;
      integer result;
      begin
         first_low  = -1;
         first_high = -1;
         last_low   = -1;
         last_high  = -1;
         for (tap = 0; tap < TAPS; tap = tap + 1) begin
            result = tap_passes(tap);
            if (result > 0 && first_low < 0)
               first_low = tap;
            if (result == 2 && first_high < 0)
               first_high = tap;
            if (result == 2)
               last_low = tap;
            if (result > 0)
               last_high = tap;
         end
      end
   endtask

   task set_delays;
      input integer insertion;
      input integer spread_low;
      input integer spread_high;
      integer       bit_index;
      begin
         strobe_delay = insertion + STROBE_ROUTE;
         memory.set_strobe_delay(strobe_delay);
         for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1) begin
            dq_delay[bit_index] = spread_low + (spread_high - spread_low) * ((bit_index + rotation) % 8) / 7;
            memory.set_dq_delay(bit_index, dq_delay[bit_index]);
         end
         memory.set_dq_window(BYTE_PS - WINDOW_CLOSE, WINDOW_OPEN);
         expected_taps;
         $display("tb_mem_cal: strobe %0d ps, DQ %0d to %0d ps, rotation %0d, step %0d ps, expected first %0d to %0d, last %0d to %0d",
                  strobe_delay, spread_low, spread_high, rotation, step_ps, first_low, first_high, last_low, last_high);
      end
   endtask

   // ========================================================================
   // Register access
   // ========================================================================
   localparam [13:0] CAP_CONTROL   = 14'h050;
   localparam [13:0] CAP_LENGTH    = 14'h051;
   localparam [13:0] CAP_STATUS    = 14'h052;
   localparam [13:0] CAP_START     = 14'h053;
   localparam [13:0] CAP_READ_ADDR = 14'h054;
   localparam [13:0] CAP_DATA      = 14'h055;
   localparam [13:0] CAP_COUNT     = 14'h056;
   localparam [13:0] MEM_ID        = 14'h057;
   localparam [13:0] MEM_CAL       = 14'h058;
   localparam [13:0] RESET         = 14'h005;

   reg [31:0] value;
   reg [31:0] status;
   reg [31:0] id;

   // MEM_READY or MEM_FAULT, within 2 ms of the reset
   task wait_memory_setup;
      integer waited;
      begin
         waited = 0;
         host.read_register(CAP_STATUS, status);
         while (!status[7] && !status[9] && waited < 200) begin
            #(10000000);
            waited = waited + 1;
            host.read_register(CAP_STATUS, status);
         end
         $display("%t memory set-up ended, CAP_STATUS %h", $time, status);
      end
   endtask

   // MEM_CAL against the delays
   task check_calibration;
      integer first, last, chosen;
      begin
         host.read_register(MEM_CAL, value);
         first  = value[6:0];
         last   = value[14:8];
         chosen = value[22:16];
         $display("%t calibration: expected %0d-%0d, %0d-%0d; MEM_CAL %0d, %0d, %0d, fault %b; DELAYF tap %0d",
                  $time, first_low, first_high, last_low, last_high, first, last, chosen, value[31],
                  capture.pins.rwds_delay.tap);
         check_value("CAP_STATUS MEM_READY, no MEM_FAULT", status & 32'h280, 32'h080);
         host.read_register(MEM_ID, id);
         check_value("MEM_ID read at the chosen tap", id, 32'h0001_0C81);
         check_value("MEM_CAL CAL_FAULT and unused bits", value & 32'hFF80_8080, 32'h0);
         check_range("MEM_CAL first passing tap", first, first_low, first_high);
         check_range("MEM_CAL last passing tap", last, last_low, last_high);
         check_value("MEM_CAL tap chosen, centre rounded down", chosen, (first + last) / 2);
         check_value("DELAYF tap equals the tap chosen", capture.pins.rwds_delay.tap, chosen);
      end
   endtask

   // Short capture of carriers 3 and 6, read back over SPI word for word
   task capture_and_read;
      reg   [28:0] start;
      integer      word_index;
      integer      bad;
      integer      waited;
      begin
         host.write_register(CAP_LENGTH, CAPTURE_LENGTH);
         host.write_register(CAP_CONTROL, 32'h0000_0163);
         waited = 0;
         host.read_register(CAP_STATUS, status);
         while (status[0] && waited < 100) begin
            #(2000000);
            waited = waited + 1;
            host.read_register(CAP_STATUS, status);
         end
         check_value("CAP_STATUS after the capture", status & 32'h3FF, 32'h082);
         host.read_register(CAP_COUNT, value);
         check_value("CAP_COUNT", value, CAPTURE_LENGTH);
         host.read_register(CAP_START, value);
         start = value[28:0];
         host.write_register(CAP_READ_ADDR, 32'd0);
         host.write_register(CAP_CONTROL, 32'h0000_0463);
         host.read_burst(CAP_DATA, 2 * CAPTURE_LENGTH);
         bad = 0;
         for (word_index = 0; word_index < 2 * CAPTURE_LENGTH; word_index = word_index + 1)
            if (host.burst_data[word_index] !== expected_word(start, word_index)) begin
               if (bad < 5)
                  $display("%t FAIL CAP_DATA word %0d: got %h want %h", $time, word_index,
                           host.burst_data[word_index], expected_word(start, word_index));
               bad = bad + 1;
            end
         checks = checks + 1;
         if (bad != 0)
            errors = errors + 1;
         host.read_register(CAP_STATUS, status);
         check_value("no UNDERRUN or READ_ERROR", status & 32'h120, 32'h0);
         $display("%t capture of %0d samples read back, %0d of %0d words wrong", $time,
                  CAPTURE_LENGTH, bad, 2 * CAPTURE_LENGTH);
      end
   endtask

   // Delays of a point, from power-up
   task apply_point;
      input integer insertion;
      input integer spread_low;
      input integer spread_high;
      set_delays(insertion, spread_low, spread_high);
   endtask

   // Memory-domain reset from the RESET register
   task memory_reset;
      begin
         host.write_register(RESET, 32'h20);
         #(1000000);
         host.write_register(RESET, 32'h00);
         wait_memory_setup;
      end
   endtask

   // ========================================================================
   // Test sequence
   // ========================================================================
   integer transactions;

   initial begin
      host.set_sample_offset(-8000.0);
      #(1000);
      if (no_pass)
         apply_point(insertion_ps, 0, FAULT_SPREAD);
      else
         apply_point(insertion_ps, DQ_ROUTE_MIN, DQ_ROUTE_MAX);
      #(200000);
      raw_rst = 1'b0;
      wait_memory_setup;

      if (!no_pass) begin
         check_calibration;
         capture_and_read;

         // Calibration again after a memory reset, with a strobe that fits
         // at tap 0 and lies at least 0.25 ns from the first
         apply_point(4000 - insertion_ps / 2, DQ_ROUTE_MIN, DQ_ROUTE_MAX);
         memory_reset;
         check_calibration;
         capture_and_read;
      end else begin
         // No passing tap: a fault, START and READ refused, the bus quiet
         checks = checks + 1;
         if (first_low >= 0) begin
            errors = errors + 1;
            $display("FAIL the spread of %0d ps leaves a passing tap", FAULT_SPREAD);
         end
         host.read_register(MEM_CAL, value);
         $display("%t calibration: expected none; MEM_CAL %0d, %0d, %0d, fault %b", $time,
                  value[6:0], value[14:8], value[22:16], value[31]);
         check_value("MEM_CAL CAL_FAULT", value[31], 1'b1);
         check_value("CAP_STATUS MEM_FAULT, not MEM_READY", status & 32'h281, 32'h200);
         host.read_register(MEM_ID, value);
         check_value("MEM_ID not read after the failed calibration", value, 32'h0);
         transactions = memory.reads + memory.writes;
         host.write_register(CAP_LENGTH, CAPTURE_LENGTH);
         host.write_register(CAP_CONTROL, 32'h0000_0163);
         host.read_register(CAP_STATUS, status);
         check_value("START on MEM_FAULT refused", status & 32'h287, 32'h204);
         host.write_register(CAP_STATUS, 32'h04);
         host.write_register(CAP_READ_ADDR, 32'd0);
         host.write_register(CAP_CONTROL, 32'h0000_0463);
         host.read_register(CAP_STATUS, status);
         check_value("READ on MEM_FAULT refused", status & 32'h2C7, 32'h204);
         host.write_register(CAP_STATUS, 32'h04);
         #(20000000);
         check_value("no transaction after the fault", memory.reads + memory.writes, transactions);

         // A memory reset with the routes back in the window clears it
         apply_point(insertion_ps, DQ_ROUTE_MIN, DQ_ROUTE_MAX);
         memory_reset;
         check_calibration;
         capture_and_read;
      end

      checks = checks + 1;
      if (memory.errors != 0) begin
         errors = errors + 1;
         $display("FAIL memory model reported %0d protocol errors", memory.errors);
      end
      $display("tb_mem_cal: %0d checks, %0d errors", checks, errors);
      if (errors == 0)
         $display("PASS");
      else
         $display("FAIL");
      $finish;
   end

   initial begin
      #(20000000000.0);
      $display("FAIL timeout");
      $finish;
   end

endmodule

`default_nettype wire
