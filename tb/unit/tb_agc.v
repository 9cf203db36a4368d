// ============================================================================
// tb_agc.v : carrier AGC against the bit-exact model
// ============================================================================
`timescale 1ns / 1ps
`default_nettype none

module tb_agc;

   parameter FRAME_LOG2 = 4;

   localparam MAX_OUTPUTS = 1 << 17;

   reg clk_dp = 1'b0;
   always #4.069 clk_dp = ~clk_dp;

   // Model residuals, outputs and slot flags
   reg [39:0] r_word    [0:7][0:MAX_OUTPUTS-1];
   reg [31:0] y_word    [0:7][0:MAX_OUTPUTS-1];
   reg [1:0]  band_bits [0:MAX_OUTPUTS-1];
   reg [7:0]  ok_bits   [0:MAX_OUTPUTS-1];
   reg [63:0] gain_bits [0:MAX_OUTPUTS-1];

   integer outputs, handle, code, count, k;
   reg [31:0]  target;
   reg [7:0]   enable_bits;
   string      line, r_file, y_file, slot_file;
   reg [39:0]  word [0:7];
   reg [31:0]  slot_index;
   reg [255:0] payload;
   reg [3:0]   band_field;
   reg [7:0]   ok_field;
   reg [63:0]  gain_field;

   task automatic read_stage(input string name, input integer bits);
      integer h, c, n, j;
      h = $fopen(name, "r");
      if (h == 0) begin
         $display("FAIL: cannot open %0s", name);
         $finish;
      end
      n = 0;
      while (!$feof(h) && n < outputs) begin
         c = $fgets(line, h);
         if (c > 0 && line.substr(0, 1) != "//" &&
             $sscanf(line, "%h %h %h %h %h %h %h %h", word[0], word[1], word[2], word[3],
                     word[4], word[5], word[6], word[7]) == 8) begin
            for (j = 0; j < 8; j = j + 1)
               if (bits == 18)
                  r_word[j][n] = word[j];
               else
                  y_word[j][n] = word[j][31:0];
            n = n + 1;
         end
      end
      $fclose(h);
      if (n != outputs) begin
         $display("FAIL: %0d of %0d lines read from %0s", n, outputs, name);
         $finish;
      end
   endtask

   initial begin
      if (!$value$plusargs("r=%s", r_file) || !$value$plusargs("y=%s", y_file) ||
          !$value$plusargs("slots=%s", slot_file) || !$value$plusargs("outputs=%d", outputs) ||
          !$value$plusargs("agc_target=%h", target) || !$value$plusargs("carrier_enable=%h", enable_bits)) begin
         $display("FAIL: missing plusargs (+r +y +slots +outputs +agc_target +carrier_enable)");
         $finish;
      end
      read_stage(r_file, 18);
      read_stage(y_file, 16);
      handle = $fopen(slot_file, "r");
      if (handle == 0) begin
         $display("FAIL: cannot open %0s", slot_file);
         $finish;
      end
      count = 0;
      while (!$feof(handle) && count < outputs) begin
         code = $fgets(line, handle);
         if (code > 0 && line.substr(0, 1) != "//" &&
             $sscanf(line, "%h %h %h %h %h", slot_index, payload, band_field, ok_field, gain_field) == 5) begin
            band_bits[count] = band_field[1:0];
            ok_bits[count]   = ok_field;
            gain_bits[count] = gain_field;
            count = count + 1;
         end
      end
      $fclose(handle);
      if (count != outputs) begin
         $display("FAIL: %0d of %0d slots read", count, outputs);
         $finish;
      end
   end

   // One input sample every 8 cycles
   reg        rst_dp = 1'b1;
   reg        strobe = 1'b0;
   reg [28:0] index  = 29'd0;
   integer    phase  = 0;
   reg        running = 1'b0;

   always @(posedge clk_dp) begin
      strobe <= 1'b0;
      if (running) begin
         phase <= (phase + 1) % 8;
         if (phase == 0 && index < outputs) begin
            strobe <= 1'b1;
         end
         if (phase == 7)
            index <= index + 29'd1;
      end
   end

   initial begin
      repeat (20) @(posedge clk_dp);
      rst_dp <= 1'b0;
      repeat (4) @(posedge clk_dp);
      running <= 1'b1;
   end

   wire               out_strobe [0:7];
   wire [28:0]        out_index  [0:7];
   wire signed [15:0] out_i      [0:7];
   wire signed [15:0] out_q      [0:7];
   wire [7:0]         gain_code  [0:7];
   wire [3:0]         gain_exp   [0:7];
   wire               settled    [0:7];

   // index is advanced on phase 7, so the strobe cycle still holds this sample
   genvar carrier;
   generate
      for (carrier = 0; carrier < 8; carrier = carrier + 1) begin : agc
         wire [39:0] r_now = r_word[carrier][index];
         rfe_agc #(
            .FRAME_LOG2 (FRAME_LOG2)
         ) dut (
            .clk_dp     (clk_dp),
            .rst_dp     (rst_dp),
            .in_strobe  (strobe),
            .in_index   (index),
            .in_i       (r_now[37:20]),
            .in_q       (r_now[17:0]),
            .in_band_ok (band_bits[index][carrier / 4]),
            .enable     (enable_bits[carrier]),
            .target     (target),
            .out_strobe (out_strobe[carrier]),
            .out_index  (out_index[carrier]),
            .out_i      (out_i[carrier]),
            .out_q      (out_q[carrier]),
            .gain_code  (gain_code[carrier]),
            .gain_exp   (gain_exp[carrier]),
            .settled    (settled[carrier])
         );
      end
   endgenerate

   // Comparison of y, gain code and settled
   integer passed = 0;
   integer failed = 0;
   integer shown  = 0;
   integer seen   = 0;
   integer steps  = 0;
   integer steps_passed = 0;
   reg [31:0] expect_y;
   reg [7:0]  expect_code;
   reg [7:0]  previous_code;
   reg        expect_settled;

   always @(posedge clk_dp)
      for (k = 0; k < 8; k = k + 1)
         if (out_strobe[k] && out_index[k] < outputs) begin
            seen = seen + 1;
            expect_y       = y_word[k][out_index[k]];
            expect_code    = gain_bits[out_index[k]][8 * k +: 8];
            previous_code  = out_index[k] < (1 << FRAME_LOG2) ? expect_code :
                             gain_bits[out_index[k] - (1 << FRAME_LOG2)][8 * k +: 8];
            expect_settled = expect_code == previous_code || expect_code == previous_code + 8'd1 ||
                             expect_code + 8'd1 == previous_code;
            // First sample of a frame after a code step, where a late code shows
            if (expect_code != previous_code && out_index[k] % (1 << FRAME_LOG2) == 0)
               steps = steps + 1;
            if ({out_i[k], out_q[k]} == expect_y && gain_code[k] == expect_code &&
                gain_exp[k] == expect_code[7:4] && settled[k] == expect_settled) begin
               passed = passed + 1;
               if (expect_code != previous_code && out_index[k] % (1 << FRAME_LOG2) == 0)
                  steps_passed = steps_passed + 1;
            end else begin
               failed = failed + 1;
               if (shown < 10) begin
                  shown = shown + 1;
                  $display("MISMATCH carrier %0d y[%0d]: rtl %0d %0d code %0d settled %0d, model %0d %0d code %0d settled %0d",
                           k, out_index[k], out_i[k], out_q[k], gain_code[k], settled[k],
                           $signed(expect_y[31:16]), $signed(expect_y[15:0]), expect_code, expect_settled);
               end
            end
         end

   initial begin
      wait (running);
      wait (index == outputs);
      repeat (64) @(posedge clk_dp);
      if (seen != 8 * outputs) begin
         $display("MISSING: %0d of %0d outputs seen", seen, 8 * outputs);
         failed = failed + 8 * outputs - seen;
      end
      $display("frame steps: %0d of %0d first samples after a code step equal", steps_passed, steps);
      if (steps == 0) begin
         $display("FAIL: no code step at a frame start was compared");
         failed = failed + 1;
      end
      $display("%0d passed, %0d failed", passed, failed);
      $finish;
   end

endmodule

`default_nettype wire
