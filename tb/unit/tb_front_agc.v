// ============================================================================
// tb_front_agc.v : eight carrier AGCs against the model's y and gains
// ============================================================================
`timescale 1ps/1ps
`default_nettype none

module tb_front_agc;

   parameter FRAME_LOG2 = 4;

   localparam MAX_OUTPUTS = 1 << 14;
   localparam LATENCY     = 6;

   reg clk_dp = 1'b0;
   always #4069 clk_dp = ~clk_dp;

   // Case files and settings from the model case
   reg [8*512-1:0] r_file;
   reg [8*512-1:0] y_file;
   reg [8*512-1:0] slots_file;
   integer         outputs;
   integer         restart_n;
   reg [31:0]      target;
   reg [7:0]       carrier_enable;

   reg [39:0]  r_model   [0:8*MAX_OUTPUTS-1];
   reg [31:0]  y_model   [0:8*MAX_OUTPUTS-1];
   reg [255:0] slot_word [0:6*MAX_OUTPUTS-1];

   initial begin
      if (!$value$plusargs("r=%s", r_file) || !$value$plusargs("y=%s", y_file) ||
          !$value$plusargs("slots=%s", slots_file) || !$value$plusargs("outputs=%d", outputs) ||
          !$value$plusargs("agc_target=%h", target) ||
          !$value$plusargs("carrier_enable=%h", carrier_enable)) begin
         $display("FAIL: missing case arguments");
         $finish;
      end
      if (!$value$plusargs("restart_n=%d", restart_n))
         restart_n = -100;
      if (outputs > MAX_OUTPUTS) begin
         $display("FAIL: case larger than the testbench arrays");
         $finish;
      end
      $readmemh(r_file, r_model);
      $readmemh(y_file, y_model);
      $readmemh(slots_file, slot_word);
   end

   // One residual sample of every carrier each 8 cycles
   reg        rst_dp    = 1'b1;
   reg        in_strobe = 1'b0;
   reg [28:0] in_index  = 29'd0;

   wire [1:0] band_ok = slot_word[6 * in_index + 2][1:0];

   wire [7:0]  out_strobe;
   wire [28:0] out_index [0:7];
   wire [15:0] out_i     [0:7];
   wire [15:0] out_q     [0:7];
   wire [7:0]  gain_code [0:7];
   wire [3:0]  gain_exp  [0:7];
   wire [7:0]  settled;

   genvar c;
   generate
      for (c = 0; c < 8; c = c + 1) begin : carrier
         wire [39:0] r_word = r_model[8 * in_index + c];

         rfe_agc #(
            .FRAME_LOG2 (FRAME_LOG2)
         ) agc (
            .clk_dp     (clk_dp),
            .rst_dp     (rst_dp),
            .in_strobe  (in_strobe),
            .in_index   (in_index),
            .in_i       (r_word[37:20]),
            .in_q       (r_word[17:0]),
            .in_band_ok (band_ok[c / 4]),
            .enable     (carrier_enable[c]),
            .target     (target),
            .out_strobe (out_strobe[c]),
            .out_index  (out_index[c]),
            .out_i      (out_i[c]),
            .out_q      (out_q[c]),
            .gain_code  (gain_code[c]),
            .gain_exp   (gain_exp[c]),
            .settled    (settled[c])
         );
      end
   endgenerate

   // Checker
   integer errors   = 0;
   integer compared = 0;
   integer cycle    = 0;
   integer strobe_cycle = 0;
   integer k;
   integer n;
   reg [31:0] want_y;
   reg [7:0]  want_code;
   reg [7:0]  want_ok;
   reg [1:0]  slot_band_ok;
   reg        spoiled;

   always @(posedge clk_dp) begin
      cycle = cycle + 1;
      if (in_strobe)
         strobe_cycle = cycle;
      for (k = 0; k < 8; k = k + 1)
         if (out_strobe[k]) begin
            want_y       = y_model[8 * out_index[k] + k];
            want_code    = slot_word[6 * out_index[k] + 4] >> (8 * k);
            want_ok      = slot_word[6 * out_index[k] + 3];
            slot_band_ok = slot_word[6 * out_index[k] + 2];

            // The datapath clears the carrier flag on outputs F-2 to F+22 of an
            // NCO restart at output F, after the AGC, so the settled flag is
            // not compared there.
            spoiled = out_index[k] >= restart_n - 2 && out_index[k] <= restart_n + 22;
            compared = compared + 1;
            if (cycle - strobe_cycle != LATENCY || out_index[k] !== out_index[0]) begin
               errors = errors + 1;
               $display("carrier %0d timing error at index %0d", k, out_index[k]);
            end
            if ({out_i[k], out_q[k]} !== want_y || gain_code[k] !== want_code ||
                gain_exp[k] !== want_code[7:4] ||
                (slot_band_ok[k / 4] && carrier_enable[k] && !spoiled && settled[k] !== want_ok[k])) begin
               errors = errors + 1;
               if (errors < 20)
                  $display("carrier %0d n=%0d got y %h code %0d settled %b, model y %h code %0d ok %b",
                           k, out_index[k], {out_i[k], out_q[k]}, gain_code[k], settled[k],
                           want_y, want_code, want_ok[k]);
            end
         end
   end

   initial begin
      #1;
      repeat (20) @(posedge clk_dp);
      rst_dp <= 1'b0;
      repeat (5) @(posedge clk_dp);
      for (n = 0; n < outputs; n = n + 1) begin
         in_index  <= n;
         in_strobe <= 1'b1;
         @(posedge clk_dp);
         in_strobe <= 1'b0;
         repeat (7) @(posedge clk_dp);
      end
      in_strobe <= 1'b0;
      repeat (20) @(posedge clk_dp);
      if (errors == 0 && compared == 8 * outputs)
         $display("PASS: %0d AGC outputs equal to the model", compared);
      else
         $display("FAIL: %0d errors, %0d of %0d AGC outputs compared", errors, compared, 8 * outputs);
      $finish;
   end

endmodule

`default_nettype wire
