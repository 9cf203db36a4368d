// ============================================================================
// tb_capture.v : capture, HyperRAM and register bus unit testbench
// ============================================================================
`timescale 1ps / 1ps
`default_nettype none

module tb_capture #(
   parameter integer MISO_DELAY_PS  = 8000,
   parameter integer MEMORY_LATENCY = 6,
   parameter integer LONG_CAPTURE   = 0
);

   // Clocks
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

   // Resets, from the testbench or the RESET register
   reg  raw_rst_dp  = 1'b1;
   reg  raw_rst_mem = 1'b1;
   reg  raw_rst_reg = 1'b1;
   wire cfg_reset_dp;
   wire cfg_reset_mem;
   wire rst_dp;
   wire rst_mem;
   wire rst_reg;

   rfe_reset_sync sync_dp  (.clk (clk_dp),  .rst_in (raw_rst_dp  | cfg_reset_dp),  .rst_out (rst_dp));
   rfe_reset_sync sync_mem (.clk (clk_mem), .rst_in (raw_rst_mem | cfg_reset_mem), .rst_out (rst_mem));
   rfe_reset_sync sync_reg (.clk (clk_reg), .rst_in (raw_rst_reg),                 .rst_out (rst_reg));

   // Output slots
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

   // SPI pins
   wire spi_sclk;
   wire spi_cs_n;
   wire spi_mosi;
   wire spi_miso;
   wire irq_n;

   // Register bus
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

   // Status inputs driven by the testbench
   reg        band_a_valid = 1'b0;
   reg        band_b_valid = 1'b0;
   reg  [3:0] link_restarts = 4'd0;
   reg        est_a_error  = 1'b0;

   // Capture connections
   wire [2:0]  cfg_cap_carrier_a;
   wire [2:0]  cfg_cap_carrier_b;
   wire        cfg_cap_start_regs;
   reg         tb_cap_start = 1'b0;
   wire        cfg_cap_stop;
   reg         tb_cap_stop = 1'b0;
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

`ifdef GATE_LEVEL
   rfe_regs regs (
`else
   rfe_regs #(.FRAME_LOG2(8'd4)) regs (
`endif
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
      .sts_adc_b_clock_ok      (1'b0),
      .sts_band_a_valid        (band_a_valid),
      .sts_band_b_valid        (band_b_valid),
      .sts_link_phase_ok       (1'b1),
      .sts_est_a_error         (est_a_error),
      .sts_est_b_error         (1'b0),
      .sts_domain_reset        ({rst_mem, 1'b0, 1'b0, rst_dp, 2'b00}),
      .sts_link_restarts       (link_restarts),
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
      .sts_est_tag_errors      (32'hD0D0_0001),
      .sts_est_dropped         (32'hD0D0_0002),
      .sts_est_state           (32'hD0D0_0003),
      .cfg_adc_a_start         (),
      .cfg_adc_a_start_write   (),
      .sts_adc_a_start         (32'h0000_0105),
      .cfg_adc_b_start         (),
      .cfg_adc_b_start_write   (),
      .sts_adc_b_start         (32'h0000_0203),
      .sts_adc_a_status        (32'hA0A0_0000),
      .sts_adc_b_status        (32'hB0B0_0000),
      .cfg_adc_a_delay_lane    (),
      .cfg_adc_a_delay_value   (),
      .cfg_adc_a_delay_write   (),
      .sts_adc_a_delay         ({12{9'h115}}),
      .cfg_adc_b_delay_lane    (),
      .cfg_adc_b_delay_value   (),
      .cfg_adc_b_delay_write   (),
      .sts_adc_b_delay         ({12{9'h02A}}),
      .cfg_link_phase          (),
      .sts_link_status         (32'h1111_2222),
      .sts_link_counts         (32'h3333_4444),
      .cfg_cap_carrier_a       (cfg_cap_carrier_a),
      .cfg_cap_carrier_b       (cfg_cap_carrier_b),
      .cfg_cap_start           (cfg_cap_start_regs),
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

   // Capture engine and memory
   wire [7:0] hr_dq;
   wire       hr_rwds;
   wire       hr_cs_n;
   wire       hr_ck;
   wire       hr_ck_n;
   wire       hr_reset_n;

`ifdef GATE_LEVEL
   rfe_capture capture (
`else
   rfe_capture #(
      .FRAME_LOG2     (4),
      .POWERUP_CYCLES (300)
   ) capture (
`endif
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
      .cfg_cap_start           (cfg_cap_start_regs | tb_cap_start),
      .cfg_cap_stop            (cfg_cap_stop | tb_cap_stop),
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
      .ADDRESS_BITS   (24),
      .LATENCY_CLOCKS (MEMORY_LATENCY),
      .ID_0           (16'h0E86),
      .ID_1           (16'h0001)
   ) memory (
      .hr_dq      (hr_dq),
      .hr_rwds    (hr_rwds),
      .hr_cs_n    (hr_cs_n),
      .hr_ck      (hr_ck),
      .hr_ck_n    (hr_ck_n),
      .hr_reset_n (hr_reset_n)
   );

   // SPI host at 12.5 MHz
   // The host samples MISO MISO_DELAY_PS before each SCLK rising edge, which
   // stands for the pad and board delay and the host setup time.
   spi_host_model host (
      .spi_sclk (spi_sclk),
      .spi_cs_n (spi_cs_n),
      .spi_mosi (spi_mosi),
      .spi_miso (spi_miso)
   );

   initial
      host.set_sample_offset(-1.0 * MISO_DELAY_PS);

   // Slot and SCLK times for the STOP delay
   // slot_time holds the clk_dp edge that samples each of the last 256 slots.
   time slot_time [0:255];
   time slot_time_held [0:255];
   time sclk_rise_time = 0;

   always @(posedge clk_dp)
      if (slot_strobe)
         slot_time[slot_index[7:0]] <= $time;

   always @(posedge spi_sclk)
      sclk_rise_time = $time;

   integer    errors = 0;
   integer    checks = 0;
   reg [31:0] write_words [0:255];
   reg [31:0] read_words  [0:255];
   reg [31:0] spi_seed = 32'd1;
   reg [7:0]  spi_byte;

   task spi_phase;
      begin
         spi_seed = spi_seed * 32'd1103515245 + 32'd12345;
         #(1000 + (spi_seed[23:8] % 20000));
      end
   endtask

   task spi_select;
      begin
         host.spi_sclk = 1'b0;
         host.spi_cs_n = 1'b0;
      end
   endtask

   task spi_bits;
      input  integer    count;
      input  [31:0]     value;
      output [31:0]     sampled;
      integer           bit_index;
      reg               bit_value;
      begin
         sampled = 32'd0;
         for (bit_index = count - 1; bit_index >= 0; bit_index = bit_index - 1) begin
            host.clock_bit(value[bit_index], bit_value);
            sampled = {sampled[30:0], bit_value};
         end
      end
   endtask

   task spi_write;
      input [13:0]  address;
      input integer count;
      integer       word_index;
      begin
         spi_phase;
         host.begin_transaction(1'b0, address);
         for (word_index = 0; word_index < count; word_index = word_index + 1) begin
            host.clock_byte(write_words[word_index][31:24], spi_byte);
            host.clock_byte(write_words[word_index][23:16], spi_byte);
            host.clock_byte(write_words[word_index][15:8], spi_byte);
            host.clock_byte(write_words[word_index][7:0], spi_byte);
         end
         host.end_transaction;
      end
   endtask

   task spi_read;
      input [13:0]  address;
      input integer count;
      integer       word_index;
      begin
         spi_phase;
         host.read_burst(address, count);
         for (word_index = 0; word_index < count; word_index = word_index + 1)
            read_words[word_index] = host.burst_data[word_index];
      end
   endtask

   task write_register;
      input [13:0] address;
      input [31:0] value;
      begin
         write_words[0] = value;
         spi_write(address, 1);
      end
   endtask

   task read_register;
      input  [13:0] address;
      output [31:0] value;
      begin
         spi_read(address, 1);
         value = read_words[0];
      end
   endtask

   task check_value;
      input [8*40-1:0] label;
      input [31:0]     got;
      input [31:0]     want;
      begin
         checks = checks + 1;
         if (got !== want) begin
            errors = errors + 1;
            $display("%t FAIL %0s: got %h want %h", $time, label, got, want);
         end
      end
   endtask

   // Expected memory contents
   function [31:0] expected_word;
      input [28:0] start;
      input [2:0]  carrier_a;
      input [2:0]  carrier_b;
      input [21:0] word32;
      reg   [28:0] index;
      begin
         index = start + word32[21:1];
         if (!word32[0])
            expected_word = {sample_value(index, carrier_a, 1'b0), sample_value(index, carrier_a, 1'b1)};
         else
            expected_word = {sample_value(index, carrier_b, 1'b0), sample_value(index, carrier_b, 1'b1)};
      end
   endfunction

   task check_memory;
      input [28:0]  start;
      input [2:0]   carrier_a;
      input [2:0]   carrier_b;
      input integer samples;
      integer       sample;
      integer       bad;
      reg   [63:0]  got;
      begin
         bad = 0;
         for (sample = 0; sample < samples; sample = sample + 1) begin
            got = {memory.memory[4 * sample], memory.memory[4 * sample + 1],
                   memory.memory[4 * sample + 2], memory.memory[4 * sample + 3]};
            if (got !== {expected_word(start, carrier_a, carrier_b, 2 * sample),
                         expected_word(start, carrier_a, carrier_b, 2 * sample + 1)}) begin
               if (bad < 5)
                  $display("%t FAIL memory sample %0d: got %h", $time, sample, got);
               bad = bad + 1;
            end
         end
         checks = checks + 1;
         if (bad != 0) begin
            errors = errors + 1;
            $display("%t FAIL memory: %0d of %0d samples wrong", $time, bad, samples);
         end
      end
   endtask

   task wait_capture_end;
      input integer timeout_us;
      reg   [31:0]  status;
      integer       waited;
      begin
         waited = 0;
         read_register(14'h052, status);
         while (status[0] && waited < timeout_us) begin
            #(20000000);
            waited = waited + 20;
            read_register(14'h052, status);
         end
         if (status[0]) begin
            errors = errors + 1;
            $display("%t FAIL capture did not end", $time);
         end
      end
   endtask

   // MEM_CAL after a good set-up
   // DQ and RWDS leave the memory model together and the model tap is 25 ps
   // unless +delay_step_ps says otherwise, so every tap from 1 up passes and
   // tap 0 depends on event order. The DELAYF must hold the tap reported.
   task check_calibration;
      input [8 * 16 - 1:0] when;
      reg   [31:0]         result;
      begin
         read_register(14'h058, result);
         check_value({"cal last, ", when}, result & 32'h8000_7F00, 32'h0000_7F00);
         check_value({"cal first, ", when}, {31'd0, result[6:0] <= 7'd1}, 32'd1);
         check_value({"cal chosen, ", when}, {25'd0, result[22:16]},
                     {24'd0, ({1'b0, result[6:0]} + 8'd127) >> 1});
`ifndef GATE_LEVEL
         check_value({"DELAYF tap, ", when}, capture.pins.rwds_delay.tap, {25'd0, result[22:16]});
`endif
      end
   endtask

`ifndef GATE_LEVEL
   realtime calibration_start = 0.0;

   always @(posedge capture.controller.calibrating)
      calibration_start = $realtime;

   always @(negedge capture.controller.calibrating)
      if (calibration_start > 0.0)
         $display("%t calibration took %0.2f us, MEM_CAL %h", $time, ($realtime - calibration_start) / 1.0e6,
                  capture.controller.calibration);
`endif

   // Waits for MEM_READY or MEM_FAULT after a memory reset
   task wait_memory_setup;
      reg [31:0] status;
      begin
         #(1000000);
         read_register(14'h052, status);
         while (!status[7] && !status[9])
            read_register(14'h052, status);
      end
   endtask

   // FIFO fill and burst figures
   integer max_capture_level = 0;

`ifndef GATE_LEVEL
   always @(posedge clk_dp)
      if (capture.capture_fifo.wr_level > max_capture_level && !rst_dp)
         max_capture_level = capture.capture_fifo.wr_level;
`endif

   // Read word count kept a cycle ahead
   // final_word must equal the compare it replaced on every cycle of a read.
   integer final_word_errors = 0;

`ifndef GATE_LEVEL
   always @(posedge clk_mem)
      if (!rst_mem && capture.controller.state == 4'd6 &&
          capture.controller.final_word !==
          (capture.controller.words_received + 1'b1 == capture.controller.words_wanted)) begin
         if (final_word_errors < 5)
            $display("%t FAIL final_word %b with %0d of %0d words", $time, capture.controller.final_word,
                     capture.controller.words_received, capture.controller.words_wanted);
         final_word_errors = final_word_errors + 1;
      end
`endif

   // Upper word of the FIFO head, a cycle old
   // The copy must equal the head on every first beat of a sample, except in
   // the two cycles after a write-path reset, which cuts the burst.
   integer head_copy_errors = 0;
   integer head_copy_checks = 0;
   reg     write_reset_1 = 1'b0;
   reg     write_reset_2 = 1'b0;

`ifndef GATE_LEVEL
   always @(posedge clk_mem) begin
      write_reset_1 <= capture.controller.write_path_reset;
      write_reset_2 <= write_reset_1;
      if (!rst_mem && capture.controller.state == 4'd5 && capture.controller.beat == 2'd0 &&
          !capture.controller.write_path_reset && !write_reset_1 && !write_reset_2) begin
         head_copy_checks = head_copy_checks + 1;
         if (capture.controller.head_upper !== capture.capture_data[63:48]) begin
            if (head_copy_errors < 5)
               $display("%t FAIL head copy %h, head %h", $time, capture.controller.head_upper,
                        capture.capture_data[63:48]);
            head_copy_errors = head_copy_errors + 1;
         end
      end
   end
`endif

   // Report crossing
   // rfe_handshake ignores a send while it is busy, so such a report would be
   // lost with no error. Cycles in which the crossing's own reset holds busy
   // are left out, because a reset refuses the transfer by design.
   integer report_collisions = 0;
   integer reports_received  = 0;
   integer captures_started  = 0;

`ifndef GATE_LEVEL
   always @(posedge clk_dp)
      if (capture.report_send && capture.report_busy && !capture.report_crossing.src_reset) begin
         if (report_collisions < 5)
            $display("%t FAIL report sent while the report crossing is busy", $time);
         report_collisions = report_collisions + 1;
      end

   always @(posedge clk_reg) begin
      if (capture.report_valid)
         reports_received = reports_received + 1;
      if (capture.command_send && capture.command[1:0] == 2'b01)
         captures_started = captures_started + 1;
   end
`endif

   // Strobe buffer
   // Every word that the memory model sends in a read is queued here. Each
   // word taken by the controller must be the oldest one still queued, and
   // the flag must be low while the read pointer equals the synchronized
   // write pointer. Words still queued when CS_N next falls were under way
   // when CK stopped, and are dropped. Calibration reads at a setting of 0
   // or below delay DQ at least as much as the strobe, so their words are
   // taken at the wrong edge by design and are not compared.
   reg [15:0] sent_words [0:255];
   integer    words_sent          = 0;
   integer    words_taken         = 0;
   integer    words_left_max      = 0;
   integer    strobe_empty_errors = 0;
   integer    strobe_order_errors = 0;
   integer    strobe_checks       = 0;
   reg        dq_stuck            = 1'b0;

`ifndef GATE_LEVEL
   always @(memory.words_read)
      if (memory.is_read) begin
         if (memory.is_register)
            sent_words[words_sent % 256] = memory.register_value(memory.word_address);
         else
            sent_words[words_sent % 256] =
               memory.slot(memory.burst_address(memory.word_address, memory.burst_words - 1)) < 0 ? 16'h0000 :
               memory.memory[memory.slot(memory.burst_address(memory.word_address, memory.burst_words - 1))];
         words_sent = words_sent + 1;
      end

   always @(posedge hr_cs_n)
      if (!capture.controller.read_timed_out && words_sent - words_taken > words_left_max)
         words_left_max = words_sent - words_taken;

   always @(negedge hr_cs_n)
      words_taken = words_sent;

   always @(posedge clk_mem)
      if (!rst_mem) begin
         if (capture.pins.strobe_valid &&
             capture.pins.strobe_rd_gray == capture.pins.strobe_wr_gray_sync) begin
            if (strobe_empty_errors < 5)
               $display("%t FAIL strobe_valid with the strobe buffer empty", $time);
            strobe_empty_errors = strobe_empty_errors + 1;
         end
         if (capture.pins.strobe_pop && capture.pins.strobe_valid) begin
            strobe_checks = strobe_checks + 1;
            if (words_taken >= words_sent) begin
               if (strobe_order_errors < 5)
                  $display("%t FAIL strobe word %h taken with none sent", $time, capture.pins.strobe_word);
               strobe_order_errors = strobe_order_errors + 1;
            end else begin
               if (capture.pins.strobe_word !== sent_words[words_taken % 256] && !dq_stuck &&
                   !(capture.controller.calibrating &&
                     (capture.controller.setting[7] || capture.controller.setting == 8'd0))) begin
                  if (strobe_order_errors < 5)
                     $display("%t FAIL strobe word %h, memory sent %h", $time, capture.pins.strobe_word,
                              sent_words[words_taken % 256]);
                  strobe_order_errors = strobe_order_errors + 1;
               end
               words_taken = words_taken + 1;
            end
         end
      end
`endif

   // Bus writes seen
   integer bus_writes = 0;

   always @(posedge clk_reg)
      if (bus_write)
         bus_writes = bus_writes + 1;

   // Test sequence
   reg   [31:0]  value;
   reg   [28:0]  start_index;
   integer       word_index;
   integer       offset;
   integer       capture_index;
   integer       starts_before;
   integer       reports_before;
   integer       quick_stops;
   integer       stop_round;
   integer       slot_entry;
   time          stop_edge;
   time          stop_delay;
   time          stop_delay_min;
   time          stop_delay_max;
   integer       waited;
   reg   [28:0]  previous_index;

   initial begin
      #(200000);
      raw_rst_dp  = 1'b0;
      raw_rst_mem = 1'b0;
      raw_rst_reg = 1'b0;
      #(100000);

      // No unknown control output after reset
      checks = checks + 1;
      if (^{hr_cs_n, hr_ck, hr_ck_n, hr_reset_n, irq_n, spi_miso} === 1'bx) begin
         errors = errors + 1;
         $display("%t FAIL unknown output after reset: cs_n %b ck %b ck_n %b reset_n %b irq_n %b miso %b",
                  $time, hr_cs_n, hr_ck, hr_ck_n, hr_reset_n, irq_n, spi_miso);
      end

      // Identification at every SCLK phase
      for (offset = 0; offset < 20; offset = offset + 1) begin
         @(posedge clk_reg);
         #(offset * 1000);
         spi_select;
         spi_bits(16, {16'd0, 2'b10, 14'h000}, value);
         spi_bits(8, 32'd0, value);
         spi_bits(32, 32'd0, value);
         host.end_transaction;
         check_value("ID at phase", value, 32'h5246_4531);
      end
      read_register(14'h001, value);
      check_value("VERSION", value, 32'h0004_0100);

      // Burst write and read back with address increment
      for (word_index = 0; word_index < 4; word_index = word_index + 1)
         write_words[word_index] = 32'h1000_0001 * (word_index + 3);
      spi_write(14'h008, 4);
      spi_read(14'h008, 6);
      for (word_index = 0; word_index < 4; word_index = word_index + 1)
         check_value("NCO_FREQ burst", read_words[word_index], 32'h1000_0001 * (word_index + 3));
      check_value("CARRIER_ENABLE reset", read_words[4], 32'h0000_0000);
      check_value("AGC_TARGET reset", read_words[5], 32'h0080_0000);
      read_register(14'h00F, value);
      check_value("EST_STEP reset", value, 32'h8000_CFC5);
      read_register(14'h051, value);
      check_value("CAP_LENGTH reset", value, 32'd921600);
      write_register(14'h051, 32'd2000000);
      read_register(14'h051, value);
      check_value("CAP_LENGTH clamp", value, 32'd1048576);
      read_register(14'h02B, value);
      check_value("ADC_A_DELAY11", value, 32'h115);
      read_register(14'h02C, value);
      check_value("unmapped", value, 32'h0);
      write_register(14'h041, 32'h1);
      spi_read(14'h040, 3);
      check_value("LINK_STATUS", read_words[0], 32'h1111_2222);
      check_value("LINK_CONTROL", read_words[1], 32'h0000_0001);
      check_value("LINK_COUNTS", read_words[2], 32'h3333_4444);
      spi_read(14'h018, 3);
      check_value("EST_TAG_ERRORS", read_words[0], 32'hD0D0_0001);
      check_value("EST_DROPPED", read_words[1], 32'hD0D0_0002);
      check_value("EST_STATE", read_words[2], 32'hD0D0_0003);
      spi_read(14'h002, 1);
      check_value("STATUS", read_words[0], 32'h0000_0047);

      // Interrupt
      check_value("IRQ_N after reset", {31'd0, irq_n}, 32'd0);
      read_register(14'h003, value);
      check_value("IRQ_STATUS after reset", value, 32'h80);
      write_register(14'h003, 32'h80);
      #(100000);
      check_value("IRQ_N configuration acknowledged", {31'd0, irq_n}, 32'd1);
      @(negedge clk_reg) band_a_valid = 1'b1;
      #(100000);
      read_register(14'h003, value);
      check_value("IRQ_STATUS recovered", value, 32'h04);
      check_value("IRQ_N masked", {31'd0, irq_n}, 32'd1);
      write_register(14'h004, 32'h7B);
      #(100000);
      check_value("IRQ_N unmasked", {31'd0, irq_n}, 32'd0);
      write_register(14'h003, 32'h04);
      #(100000);
      check_value("IRQ_N cleared", {31'd0, irq_n}, 32'd1);
      @(negedge clk_reg) begin
         link_restarts = 4'd1;
         est_a_error   = 1'b1;
         band_b_valid  = 1'b1;
      end
      #(100000);
      read_register(14'h003, value);
      check_value("IRQ_STATUS link, estimator, band B", value, 32'h68);
      write_register(14'h003, 32'h68);
      @(negedge clk_reg) band_b_valid = 1'b0;
      #(100000);
      read_register(14'h003, value);
      check_value("IRQ_STATUS band B lost", value, 32'h02);
      write_register(14'h003, 32'h02);
      est_a_error = 1'b0;
      write_register(14'h004, 32'h00);
      @(negedge clk_reg) band_a_valid = 1'b0;
      #(100000);
      read_register(14'h003, value);
      check_value("IRQ_STATUS lost", value, 32'h01);
      check_value("IRQ_N lost", {31'd0, irq_n}, 32'd0);
      write_register(14'h003, 32'h7F);

      // Event in the same cycle as the write that clears its bit
      @(negedge clk_reg) band_a_valid = 1'b1;
      #(100000);
      @(negedge clk_reg) band_a_valid = 1'b0;
      #(100000);
      read_register(14'h003, value);
      check_value("IRQ_STATUS before the clear", value, 32'h05);
      fork
         write_register(14'h003, 32'h04);
         begin
            @(posedge bus_write);
            #(1000) band_a_valid = 1'b1;
         end
      join
      read_register(14'h003, value);
      check_value("event wins over its clear", value, 32'h05);
      write_register(14'h003, 32'h04);
      read_register(14'h003, value);
      check_value("clear without an event", value, 32'h01);
      @(negedge clk_reg) band_a_valid = 1'b0;
      write_register(14'h003, 32'h7F);

      // Memory ready, CR0 written once and the ID read back
      read_register(14'h052, value);
      while (!value[7] && !value[9])
         read_register(14'h052, value);
      check_value("CAP_STATUS ready, no fault", value & 32'h280, 32'h080);
      check_value("CR0 writes at power-up", memory.config_writes, 32'd1);
      check_value("CR0 after power-up", {16'd0, memory.config_0}, 32'h0000_8F1F);
      read_register(14'h057, value);
      check_value("MEM_ID", value, 32'h0001_0E86);
      check_calibration("power-up");

      // Capture of carriers 2 and 5
      write_register(14'h051, 32'd3000);
      write_register(14'h050, 32'h0000_0152);
      read_register(14'h052, value);
      check_value("CAP_STATUS busy", value & 32'h3, 32'h1);
      write_register(14'h050, 32'h0000_0452);
      read_register(14'h052, value);
      check_value("read during capture refused", value & 32'h4, 32'h4);
      wait_capture_end(2000);
      read_register(14'h052, value);
      check_value("CAP_STATUS done", value & 32'h3F, 32'h06);
      write_register(14'h052, 32'h04);
      read_register(14'h056, value);
      check_value("CAP_COUNT", value, 32'd3000);
      read_register(14'h053, value);
      start_index = value[28:0];
      check_value("start on frame boundary", {28'd0, start_index[3:0]}, 32'd0);
      read_register(14'h003, value);
      check_value("IRQ capture done", value & 32'h10, 32'h10);
      write_register(14'h003, 32'h10);
      check_memory(start_index, 3'd2, 3'd5, 3000);
      $display("%t capture 3000 samples, peak capture FIFO fill %0d", $time, max_capture_level);

      // Read-back in three transactions
      write_register(14'h054, 32'd0);
      write_register(14'h050, 32'h0000_0452);
      spi_read(14'h055, 40);
      for (word_index = 0; word_index < 40; word_index = word_index + 1)
         check_value("CAP_DATA burst", read_words[word_index], expected_word(start_index, 3'd2, 3'd5, word_index));
      spi_read(14'h055, 10);
      for (word_index = 0; word_index < 10; word_index = word_index + 1)
         check_value("CAP_DATA continued", read_words[word_index], expected_word(start_index, 3'd2, 3'd5, 40 + word_index));
      read_register(14'h054, value);
      check_value("CAP_READ_ADDR next", value, 32'd50);

      // A word cut short is consumed, the word fetched behind it is not
      spi_phase;
      spi_select;
      spi_bits(16, {16'd0, 2'b10, 14'h055}, value);
      spi_bits(8, 32'd0, value);
      spi_bits(16, 32'd0, value);
      check_value("CAP_DATA half word", value, {16'd0, expected_word(start_index, 3'd2, 3'd5, 50) >> 16});
      host.end_transaction;
      spi_read(14'h055, 2);
      check_value("CAP_DATA after half word", read_words[0], expected_word(start_index, 3'd2, 3'd5, 51));
      check_value("CAP_DATA after half word", read_words[1], expected_word(start_index, 3'd2, 3'd5, 52));
      read_register(14'h054, value);
      check_value("CAP_READ_ADDR after half word", value, 32'd53);

      // A command with bit 14 set is ignored
      spi_phase;
      spi_select;
      spi_bits(16, {16'd0, 2'b01, 14'h008}, value);
      spi_bits(32, 32'hDEAD_BEEF, value);
      host.end_transaction;
      read_register(14'h008, value);
      check_value("bit 14 command ignored", value, 32'h3000_0003);
      write_register(14'h054, 32'd5980);
      write_register(14'h050, 32'h0000_0452);
      spi_read(14'h055, 20);
      for (word_index = 0; word_index < 20; word_index = word_index + 1)
         check_value("CAP_DATA tail", read_words[word_index], expected_word(start_index, 3'd2, 3'd5, 5980 + word_index));
      read_register(14'h052, value);
      check_value("no underrun", value & 32'h20, 32'h0);

      $display("%t read-back done", $time);

`ifndef GATE_LEVEL
      // Memory reset in mid-capture
      write_register(14'h051, 32'd3000);
      write_register(14'h050, 32'h0000_0152);
      #(50000000);
      write_register(14'h005, 32'h20);
      read_register(14'h052, value);
      check_value("memory reset aborts", value & 32'hFF, 32'h10);
      write_register(14'h050, 32'h0000_0152);
      write_register(14'h050, 32'h0000_0452);
      read_register(14'h052, value);
      check_value("start and read refused in reset", value & 32'hFF, 32'h14);
      spi_read(14'h055, 1);
      check_value("CAP_DATA in reset", read_words[0], 32'h0);
      read_register(14'h052, value);
      check_value("underrun in reset", value & 32'h20, 32'h20);
      write_register(14'h052, 32'h24);
      read_register(14'h002, value);
      check_value("STATUS memory in reset", value & 32'h003F_0180, 32'h0020_0000);
      write_register(14'h051, 32'd500);
      raw_rst_mem = 1'b1;
      write_register(14'h005, 32'h00);
      #(1000000);
      @(negedge clk_mem) raw_rst_mem = 1'b0;

      // First cycle after the memory reset ends: not yet ready
      @(negedge capture.write_reset_reg);
      @(negedge clk_reg) tb_cap_start = 1'b1;
      @(negedge clk_reg) tb_cap_start = 1'b0;
      @(posedge sts_cap_mem_ready);
      @(negedge clk_reg) tb_cap_start = 1'b1;
      @(negedge clk_reg) tb_cap_start = 1'b0;
      read_register(14'h052, value);
      check_value("start before ready refused, at ready taken", value & 32'h85, 32'h85);
      write_register(14'h052, 32'h04);
      wait_capture_end(2000);
      read_register(14'h052, value);
      check_value("capture in first ready cycle", value & 32'hFF, 32'h82);
      read_register(14'h056, value);
      check_value("CAP_COUNT after memory reset", value, 32'd500);
      read_register(14'h053, value);
      start_index = value[28:0];
      check_memory(start_index, 3'd2, 3'd5, 500);

      $display("%t memory reset done", $time);

      // Datapath reset in mid-capture, start in the first cycle after it
      write_register(14'h051, 32'd800);
      write_register(14'h050, 32'h0000_0107);
      #(20000000);
      @(negedge clk_dp) raw_rst_dp = 1'b1;
      #(1000000);
      read_register(14'h052, value);
      check_value("datapath reset aborts", value & 32'hFF, 32'h90);
      @(negedge clk_dp) raw_rst_dp = 1'b0;
      @(negedge capture.write_reset_reg);
      @(negedge clk_reg) tb_cap_start = 1'b1;
      @(negedge clk_reg) tb_cap_start = 1'b0;
      wait_capture_end(2000);
      read_register(14'h052, value);
      check_value("capture after datapath reset", value & 32'hFF, 32'h82);
      read_register(14'h056, value);
      check_value("CAP_COUNT after datapath reset", value, 32'd800);
      read_register(14'h053, value);
      start_index = value[28:0];
      check_memory(start_index, 3'd7, 3'd0, 800);

      $display("%t datapath reset done", $time);

      // Capture of a single sample
      write_register(14'h051, 32'd1);
      write_register(14'h050, 32'h0000_0152);
      wait_capture_end(2000);
      read_register(14'h052, value);
      check_value("single-sample capture", value & 32'hFF, 32'h82);
      read_register(14'h056, value);
      check_value("CAP_COUNT of one sample", value, 32'd1);
      read_register(14'h053, value);
      start_index = value[28:0];
      check_memory(start_index, 3'd2, 3'd5, 1);

      // Register reset in mid-capture, read in the first cycle after it
      write_register(14'h050, 32'h0000_0134);
      #(20000000);
      @(negedge clk_reg) raw_rst_reg = 1'b1;
      #(1000000);
      @(negedge clk_reg) raw_rst_reg = 1'b0;
      @(negedge rst_reg);
      spi_select;
      spi_bits(16, {16'd0, 2'b10, 14'h052}, value);
      spi_bits(8, 32'd0, value);
      spi_bits(32, 32'd0, value);
      host.end_transaction;
      check_value("register reset clears capture", value & 32'h7F, 32'h00);
      read_register(14'h051, value);
      check_value("register reset restores CAP_LENGTH", value, 32'd921600);

      // A transaction that spans a register reset is ignored to its end
      spi_phase;
      spi_select;
      spi_bits(16, {16'd0, 2'b00, 14'h008}, value);
      spi_bits(8, 32'hFF, value);
      @(negedge clk_reg) raw_rst_reg = 1'b1;
      #(200000);
      @(negedge clk_reg) raw_rst_reg = 1'b0;
      bus_writes = 0;
      spi_bits(24, 32'h0000_0000, value);
      spi_bits(32, 32'h1234_5678, value);
      spi_bits(32, 32'h1234_5678, value);
      host.end_transaction;
      check_value("no write after a reset inside a transaction", bus_writes, 32'd0);

      $display("%t register reset done", $time);

      // Stop in mid-capture
      write_register(14'h051, 32'd3000);
      write_register(14'h050, 32'h0000_0161);
      #(30000000);
      write_register(14'h050, 32'h0000_0261);
      wait_capture_end(2000);
      read_register(14'h052, value);
      check_value("stop ends capture", value & 32'hFF, 32'h82);
      read_register(14'h056, value);
      checks = checks + 1;
      if (value == 0 || value >= 3000) begin
         errors = errors + 1;
         $display("%t FAIL stopped capture count %0d", $time, value);
      end
      read_register(14'h053, start_index);
      check_memory(start_index, 3'd1, 3'd6, value);

      // STOP at 16 phases of the slot
      // The last slot captured is taken from CAP_START_INDEX and CAP_COUNT,
      // and its time is held 1 us after the write, before the ring wraps.
      stop_delay_min = 0;
      stop_delay_max = 0;
      for (stop_round = 0; stop_round < 16; stop_round = stop_round + 1) begin
         write_register(14'h051, 32'd3000);
         write_register(14'h050, 32'h0000_0161);
         #(5000000 + stop_round * 4069);
         write_register(14'h050, 32'h0000_0261);
         stop_edge = sclk_rise_time;
         #(1000000);
         for (slot_entry = 0; slot_entry < 256; slot_entry = slot_entry + 1)
            slot_time_held[slot_entry] = slot_time[slot_entry];
         wait_capture_end(2000);
         read_register(14'h053, start_index);
         read_register(14'h056, value);
         stop_delay = slot_time_held[(start_index + value - 1) % 256] - stop_edge;
         if (stop_round == 0 || stop_delay < stop_delay_min)
            stop_delay_min = stop_delay;
         if (stop_round == 0 || stop_delay > stop_delay_max)
            stop_delay_max = stop_delay;
         $display("%t STOP %0d: %0d samples, last slot %0d ps after the SCLK edge", $time, stop_round, value,
                  stop_delay);
      end
      $display("%t STOP: last slot %0d to %0d ps after the SCLK edge that completes the write", $time,
               stop_delay_min, stop_delay_max);

      // Overflow while the controller is held off
      write_register(14'h051, 32'd3000);
      write_register(14'h050, 32'h0000_0125);
      #(10000000);
      force capture.controller.write_ready = 1'b0;
      #(40000000);
      release capture.controller.write_ready;
      wait_capture_end(2000);
      read_register(14'h052, value);
      check_value("overflow ends capture", value & 32'hFF, 32'h8A);
      read_register(14'h056, value);
      checks = checks + 1;
      if (value < 512 || value >= 3000) begin
         errors = errors + 1;
         $display("%t FAIL overflow count %0d", $time, value);
      end
      read_register(14'h053, start_index);
      check_memory(start_index, 3'd5, 3'd2, value);
      $display("%t overflow after %0d samples", $time, value);

      // Memory reset during a read-back stream
      write_register(14'h054, 32'd0);
      write_register(14'h050, 32'h0000_0461);
      spi_read(14'h055, 4);
      for (word_index = 0; word_index < 4; word_index = word_index + 1)
         check_value("stream before reset", read_words[word_index], expected_word(start_index, 3'd5, 3'd2, word_index));
      write_register(14'h005, 32'h20);
      read_register(14'h052, value);
      check_value("stream stopped by reset", value & 32'hE0, 32'h00);
      spi_read(14'h055, 2);
      check_value("CAP_DATA after stream reset", read_words[0] | read_words[1], 32'h0);
      write_register(14'h005, 32'h00);
      read_register(14'h052, value);
      while (!value[7])
         read_register(14'h052, value);
      write_register(14'h052, 32'h24);

      // Read burst whose strobe never arrives
      force capture.pins.strobe_valid = 1'b0;
      write_register(14'h054, 32'd0);
      write_register(14'h050, 32'h0000_0425);
      #(5000000);
      read_register(14'h052, value);
      check_value("read timeout flagged", value & 32'h1C0, 32'h1C0);
      spi_read(14'h055, 2);
      check_value("read timeout words", read_words[0] | read_words[1], 32'h0);
      release capture.pins.strobe_valid;
      write_register(14'h054, 32'd0);
      write_register(14'h050, 32'h0000_0425);
      spi_read(14'h055, 2);
      check_value("read after timeout", read_words[1], expected_word(start_index, 3'd5, 3'd2, 1));
      read_register(14'h052, value);
      check_value("read error cleared", value & 32'h1C0, 32'h0C0);

      // The 64 Mb part of the family, with 13 row bits, then a part that gives
      // no strobe, then the right part again. Each is found by the set-up
      // after a memory reset.
      memory.id_0 = 16'h0C81;
      write_register(14'h005, 32'h20);
      write_register(14'h005, 32'h00);
      wait_memory_setup;
      read_register(14'h052, value);
      check_value("wrong ID: fault, not ready", value & 32'h280, 32'h200);
      read_register(14'h057, value);
      check_value("MEM_ID of the wrong part", value, 32'h0001_0C81);
      check_calibration("wrong ID");
      write_register(14'h050, 32'h0000_0143);
      read_register(14'h052, value);
      check_value("START refused on a fault", value & 32'h285, 32'h204);
      write_register(14'h052, 32'h04);
      write_register(14'h054, 32'd0);
      write_register(14'h050, 32'h0000_0443);
      read_register(14'h052, value);
      check_value("READ refused on a fault", value & 32'h2C5, 32'h204);
      write_register(14'h052, 32'h04);
      check_value("CR0 written to the wrong part", memory.config_writes, 32'd1);

      memory.id_0 = 16'h0E86;
      force capture.pins.strobe_valid = 1'b0;
      write_register(14'h005, 32'h20);
      write_register(14'h005, 32'h00);
      wait_memory_setup;
      release capture.pins.strobe_valid;
      read_register(14'h052, value);
      check_value("no answer: fault, no read error", value & 32'h380, 32'h200);
      read_register(14'h057, value);
      check_value("MEM_ID with no answer", value, 32'h0);
      read_register(14'h058, value);
      check_value("MEM_CAL with no answer", value, 32'h8000_0000);

      // DQ1 stuck low at the capture cells: no tap passes the calibration
      // burst, so the ID is never read
      dq_stuck = 1'b1;
      force capture.pins.dq_in[1] = 1'b0;
      write_register(14'h005, 32'h20);
      write_register(14'h005, 32'h00);
      wait_memory_setup;
      release capture.pins.dq_in[1];
      dq_stuck = 1'b0;
      read_register(14'h052, value);
      check_value("no passing tap: fault, not ready", value & 32'h380, 32'h200);
      read_register(14'h057, value);
      check_value("MEM_ID with a stuck bit", value, 32'h0);
      read_register(14'h058, value);
      check_value("MEM_CAL with no passing tap", value, 32'h8000_0000);
      check_value("tap after a failed calibration", capture.pins.rwds_delay.tap, 32'd0);
      write_register(14'h050, 32'h0000_0143);
      read_register(14'h052, value);
      check_value("START refused with no passing tap", value & 32'h285, 32'h204);
      write_register(14'h052, 32'h04);

      write_register(14'h005, 32'h20);
      write_register(14'h005, 32'h00);
      wait_memory_setup;
      read_register(14'h052, value);
      check_value("right part again: ready", value & 32'h280, 32'h080);
      read_register(14'h057, value);
      check_value("MEM_ID again", value, 32'h0001_0E86);
      check_calibration("after faults");

      $display("%t memory set-up faults done", $time);

      // ======================================================================
      // Capture commands that meet
      // ======================================================================
      write_register(14'h052, 32'h24);

      // START while BUSY is refused and the capture runs on unchanged
      write_register(14'h051, 32'd600);
      write_register(14'h050, 32'h0000_0143);
      write_register(14'h050, 32'h0000_0116);
      read_register(14'h052, value);
      check_value("START while BUSY refused", value & 32'h07, 32'h05);
      wait_capture_end(2000);
      read_register(14'h052, value);
      check_value("capture after a refused START", value & 32'h1F, 32'h06);
      read_register(14'h056, value);
      check_value("CAP_COUNT after a refused START", value, 32'd600);
      read_register(14'h053, value);
      start_index = value[28:0];
      check_memory(start_index, 3'd3, 3'd4, 600);
      write_register(14'h052, 32'h04);

      // CAP_LENGTH written while BUSY is used by the next START
      write_register(14'h051, 32'd500);
      write_register(14'h050, 32'h0000_0125);
      write_register(14'h051, 32'd300);
      wait_capture_end(2000);
      read_register(14'h056, value);
      check_value("CAP_LENGTH written while BUSY", value, 32'd500);
      read_register(14'h053, value);
      check_memory(value[28:0], 3'd5, 3'd2, 500);
      write_register(14'h050, 32'h0000_0143);
      wait_capture_end(2000);
      read_register(14'h056, value);
      check_value("next START takes the new CAP_LENGTH", value, 32'd300);
      read_register(14'h053, value);
      start_index = value[28:0];

      // STOP while idle, and START with STOP while idle, change nothing
      write_register(14'h050, 32'h0000_0243);
      read_register(14'h052, value);
      check_value("STOP while idle", value & 32'h5F, 32'h02);
      write_register(14'h050, 32'h0000_0343);
      read_register(14'h052, value);
      check_value("START and STOP while idle", value & 32'h5F, 32'h02);
      read_register(14'h056, value);
      check_value("no capture from START and STOP", value, 32'd300);

      // START and READ in one write perform the START alone
      write_register(14'h054, 32'd0);
      write_register(14'h050, 32'h0000_0543);
      read_register(14'h052, value);
      check_value("START and READ", value & 32'h47, 32'h01);
      wait_capture_end(2000);
      read_register(14'h052, value);
      check_value("START and READ, no stream after", value & 32'h47, 32'h02);
      read_register(14'h053, value);
      start_index = value[28:0];

      // STOP and READ in one write while idle perform neither
      write_register(14'h050, 32'h0000_0643);
      read_register(14'h052, value);
      check_value("STOP and READ", value & 32'h47, 32'h02);

      // START and STOP in one write while BUSY stop the capture
      write_register(14'h051, 32'd3000);
      write_register(14'h050, 32'h0000_0116);
      #(20000000);
      write_register(14'h050, 32'h0000_0316);
      wait_capture_end(2000);
      read_register(14'h052, value);
      check_value("START and STOP while BUSY", value & 32'h1F, 32'h02);
      read_register(14'h056, value);
      checks = checks + 1;
      if (value == 0 || value >= 3000) begin
         errors = errors + 1;
         $display("%t FAIL START and STOP while BUSY: count %0d", $time, value);
      end
      read_register(14'h053, start_index);
      write_register(14'h051, 32'd400);

      // START during a read stream stops the stream and drops its words
      write_register(14'h054, 32'd0);
      write_register(14'h050, 32'h0000_0416);
      spi_read(14'h055, 4);
      for (word_index = 0; word_index < 4; word_index = word_index + 1)
         check_value("stream before START", read_words[word_index], expected_word(start_index, 3'd6, 3'd1, word_index));
      write_register(14'h050, 32'h0000_0143);
      read_register(14'h052, value);
      check_value("START stops the stream", value & 32'h61, 32'h01);
      spi_read(14'h055, 2);
      check_value("stream words dropped by START", read_words[0] | read_words[1], 32'h0);
      read_register(14'h052, value);
      check_value("underrun after START", value & 32'h20, 32'h20);
      write_register(14'h052, 32'h20);
      wait_capture_end(2000);
      read_register(14'h053, value);
      start_index = value[28:0];

      // CAP_READ_ADDR written during a stream stops it until the next READ
      write_register(14'h054, 32'd8);
      write_register(14'h050, 32'h0000_0443);
      spi_read(14'h055, 2);
      check_value("stream from word 8", read_words[0], expected_word(start_index, 3'd3, 3'd4, 8));
      check_value("stream from word 8", read_words[1], expected_word(start_index, 3'd3, 3'd4, 9));
      write_register(14'h054, 32'd100);
      read_register(14'h052, value);
      check_value("CAP_READ_ADDR stops the stream", value & 32'h60, 32'h00);
      spi_read(14'h055, 2);
      check_value("CAP_DATA after CAP_READ_ADDR", read_words[0] | read_words[1], 32'h0);
      read_register(14'h052, value);
      check_value("underrun after CAP_READ_ADDR", value & 32'h20, 32'h20);
      read_register(14'h054, value);
      check_value("CAP_READ_ADDR kept through the underrun", value, 32'd100);
      write_register(14'h052, 32'h20);
      write_register(14'h050, 32'h0000_0443);
      spi_read(14'h055, 2);
      check_value("READ resumes at CAP_READ_ADDR", read_words[0], expected_word(start_index, 3'd3, 3'd4, 100));
      check_value("READ resumes at CAP_READ_ADDR", read_words[1], expected_word(start_index, 3'd3, 3'd4, 101));

      // START during a datapath reset is refused
      @(negedge clk_dp) raw_rst_dp = 1'b1;
      #(1000000);
      write_register(14'h050, 32'h0000_0143);
      read_register(14'h052, value);
      check_value("START during a datapath reset", value & 32'h05, 32'h04);
      @(negedge clk_dp) raw_rst_dp = 1'b0;
      #(1000000);
      read_register(14'h052, value);
      check_value("refused START not taken later", value & 32'h05, 32'h04);
      write_register(14'h052, 32'h24);

      $display("%t capture commands that meet done", $time);

      // ======================================================================
      // Captures back to back
      // ======================================================================
      // Each START is given in the first register cycle after BUSY falls,
      // and every third one is followed by a STOP in the next cycle. A report
      // lost in the crossing would leave BUSY set.
      write_register(14'h051, 32'd1);
      write_register(14'h050, 32'h0000_0115);
      wait_capture_end(2000);
      read_register(14'h053, value);
      previous_index = value[28:0];
      starts_before  = captures_started;
      reports_before = reports_received;
      quick_stops    = 0;

      @(negedge clk_reg);
      for (capture_index = 0; capture_index < 24; capture_index = capture_index + 1) begin
         tb_cap_start = 1'b1;
         @(negedge clk_reg) tb_cap_start = 1'b0;
         if (capture_index % 3 == 1) begin
            tb_cap_stop = 1'b1;
            @(negedge clk_reg) tb_cap_stop = 1'b0;
         end
         checks = checks + 1;
         if (!sts_cap_busy) begin
            errors = errors + 1;
            $display("%t FAIL back-to-back START %0d not taken", $time, capture_index);
         end
         waited = 0;
         while (sts_cap_busy && waited < 1000) begin
            @(negedge clk_reg);
            waited = waited + 1;
         end
         checks = checks + 1;
         if (sts_cap_busy || !sts_cap_done || sts_cap_aborted || sts_cap_overflow) begin
            errors = errors + 1;
            $display("%t FAIL back-to-back capture %0d: busy %b done %b aborted %b overflow %b", $time,
                     capture_index, sts_cap_busy, sts_cap_done, sts_cap_aborted, sts_cap_overflow);
         end
         checks = checks + 1;
         if (sts_cap_count > 1 || (capture_index % 3 != 1 && sts_cap_count != 1)) begin
            errors = errors + 1;
            $display("%t FAIL back-to-back capture %0d: CAP_COUNT %0d", $time, capture_index, sts_cap_count);
         end

         // A capture stopped before its frame boundary has no start index
         if (sts_cap_count == 0)
            quick_stops = quick_stops + 1;
         else begin
            checks = checks + 1;
            if (sts_cap_start_index[3:0] != 4'd0 || sts_cap_start_index <= previous_index) begin
               errors = errors + 1;
               $display("%t FAIL back-to-back capture %0d: CAP_START_INDEX %0d after %0d", $time,
                        capture_index, sts_cap_start_index, previous_index);
            end
            previous_index = sts_cap_start_index;
         end
      end
      check_value("back-to-back captures started", captures_started - starts_before, 32'd24);
      check_value("back-to-back reports received", reports_received - reports_before, 32'd24);
      check_memory(previous_index, 3'd5, 3'd1, 1);

      // START and STOP written in consecutive transactions
      write_register(14'h051, 32'd3000);
      starts_before  = captures_started;
      reports_before = reports_received;
      for (capture_index = 0; capture_index < 3; capture_index = capture_index + 1) begin
         write_register(14'h050, 32'h0000_0127);
         write_register(14'h050, 32'h0000_0227);
         wait_capture_end(2000);
         read_register(14'h052, value);
         check_value("START then STOP", value & 32'h1F, 32'h02);
         read_register(14'h056, value);
         checks = checks + 1;
         if (value >= 3000) begin
            errors = errors + 1;
            $display("%t FAIL START then STOP: CAP_COUNT %0d", $time, value);
         end
         read_register(14'h053, start_index);
         check_memory(start_index, 3'd7, 3'd2, value);
      end
      check_value("START then STOP reports received", reports_received - reports_before,
                  captures_started - starts_before);
      write_register(14'h052, 32'h04);

      $display("%t captures back to back done, %0d of 24 stopped before their sample", $time, quick_stops);

      // Read-back with RWDS pauses
      // The model stops RWDS for a clock after every one or three words, so
      // the strobe buffer runs empty inside each read.
      write_register(14'h051, 32'd600);
      write_register(14'h050, 32'h0000_0127);
      wait_capture_end(2000);
      read_register(14'h053, start_index);
      for (offset = 1; offset <= 3; offset = offset + 2) begin
         memory.read_pause_words = offset;
         write_register(14'h054, 32'd100 * offset);
         write_register(14'h050, 32'h0000_0427);
         spi_read(14'h055, 64);
         for (word_index = 0; word_index < 64; word_index = word_index + 1)
            check_value("CAP_DATA with RWDS pauses", read_words[word_index],
                        expected_word(start_index, 3'd7, 3'd2, 100 * offset + word_index));
      end
      memory.read_pause_words = 0;
      read_register(14'h052, value);
      check_value("RWDS pauses: no underrun or read error", value & 32'h120, 32'h0);

      $display("%t read-back with RWDS pauses done", $time);

      // Full-length capture at the default CAP_LENGTH
      if (LONG_CAPTURE != 0) begin
         max_capture_level = 0;
         write_register(14'h051, 32'd921600);
         write_register(14'h050, 32'h0000_0173);
         wait_capture_end(70000);
         read_register(14'h052, value);
         check_value("long capture done", value & 32'hFF, 32'h82);
         read_register(14'h056, value);
         check_value("long capture count", value, 32'd921600);
         read_register(14'h053, value);
         start_index = value[28:0];
         check_memory(start_index, 3'd3, 3'd7, 921600);
         write_register(14'h054, 32'd1843100);
         write_register(14'h050, 32'h0000_0473);
         spi_read(14'h055, 100);
         for (word_index = 0; word_index < 100; word_index = word_index + 1)
            check_value("long capture tail", read_words[word_index],
                        expected_word(start_index, 3'd3, 3'd7, 1843100 + word_index));
         $display("%t capture 921600 samples, peak capture FIFO fill %0d", $time, max_capture_level);
      end

`endif

      $display("%t memory model: %0d writes, %0d reads, longest CS low %0.1f ns, shortest recovery %0.1f ns",
               $time, memory.writes, memory.reads, memory.longest_cs_low / 1000.0,
               memory.shortest_recovery / 1000.0);
      $display("%t head copy compared on %0d first beats", $time, head_copy_checks);
      checks = checks + 1;
      if (head_copy_errors != 0) begin
         errors = errors + 1;
         $display("FAIL head copy differed from the FIFO head on %0d first beats", head_copy_errors);
      end
      checks = checks + 1;
      if (final_word_errors != 0) begin
         errors = errors + 1;
         $display("FAIL final_word differed from the word count on %0d cycles", final_word_errors);
      end
`ifndef GATE_LEVEL
      $display("%t strobe words checked %0d of %0d sent, at most %0d dropped at the end of a read", $time,
               strobe_checks, words_sent, words_left_max);
      checks = checks + 1;
      if (report_collisions != 0) begin
         errors = errors + 1;
         $display("FAIL %0d reports sent while the report crossing was busy", report_collisions);
      end
      checks = checks + 1;
      if (strobe_empty_errors != 0 || strobe_order_errors != 0) begin
         errors = errors + 1;
         $display("FAIL strobe buffer: %0d cycles valid while empty, %0d words out of order",
                  strobe_empty_errors, strobe_order_errors);
      end
`endif
      checks = checks + 1;
      if (memory.errors != 0) begin
         errors = errors + 1;
         $display("FAIL memory model reported %0d protocol errors", memory.errors);
      end
      $display("tb_capture: %0d checks, %0d errors", checks, errors);
      if (errors == 0)
         $display("PASS");
      else
         $display("FAIL");
      $finish;
   end

   initial begin
      #(LONG_CAPTURE ? 80000000000 : 5000000000);
      $display("FAIL timeout");
      $finish;
   end

endmodule

`default_nettype wire
