// ============================================================================
// tb_dp_quarter.v : phase of clk_dp90 against clk_dp
// ============================================================================
`timescale 1ps/1ps
`default_nettype none

module tb_dp_quarter;

   // One and a half VCO periods of 1356.34 ps
   localparam real QUARTER   = 2034.5;
   localparam real PERIOD    = 8138.0;
   localparam real TOLERANCE = 1.1;

   reg ref_clk = 1'b0;
   reg osc_clk = 1'b0;

   always #4069  ref_clk = ~ref_clk;
   always #20000 osc_clk = ~osc_clk;

   wire clk_dp;
   wire clk_dp90;
   wire clk_est;
   wire clk_link_pll;
   wire dp_locked;
   wire clk_mem;
   wire clk_mem90;
   wire clk_reg;
   wire local_locked;

   rfe_clocks clocks (
      .ref_clk      (ref_clk),
      .osc_clk      (osc_clk),
      .clk_dp       (clk_dp),
      .clk_dp90     (clk_dp90),
      .clk_est      (clk_est),
      .clk_link_pll (clk_link_pll),
      .dp_locked    (dp_locked),
      .clk_mem      (clk_mem),
      .clk_mem90    (clk_mem90),
      .clk_reg      (clk_reg),
      .local_locked (local_locked)
   );

   // Last rising edge of clk_dp
   realtime rise_dp = -1.0;

   always @(posedge clk_dp) rise_dp = $realtime;

   integer  errors = 0;
   integer  cycle;
   realtime lag;
   realtime low_time;
   realtime worst_lag = 0.0;

   initial begin
      wait (dp_locked === 1'b1);
      repeat (4) @(posedge clk_dp90);

      // Every rising edge of clk_dp90 a quarter period after clk_dp
      for (cycle = 0; cycle < 256; cycle = cycle + 1) begin
         @(posedge clk_dp90);
         lag = $realtime - rise_dp;
         if (cycle == 0 || (lag > QUARTER ? lag - QUARTER : QUARTER - lag) >
                           (worst_lag > QUARTER ? worst_lag - QUARTER : QUARTER - worst_lag))
            worst_lag = lag;
         if (lag < QUARTER - TOLERANCE || lag > QUARTER + TOLERANCE) begin
            errors = errors + 1;
            if (errors < 10)
               $display("%t clk_dp90 rises %0.1f ps after clk_dp, expected %0.1f ps", $time, lag, QUARTER);
         end

         // Falling edge three quarters of a period after clk_dp
         @(negedge clk_dp90);
         low_time = $realtime - rise_dp;
         if (low_time < QUARTER + PERIOD / 2.0 - TOLERANCE || low_time > QUARTER + PERIOD / 2.0 + TOLERANCE) begin
            errors = errors + 1;
            if (errors < 10)
               $display("%t clk_dp90 falls %0.1f ps after clk_dp, expected %0.1f ps", $time, low_time,
                        QUARTER + PERIOD / 2.0);
         end
      end

      $display("tb_dp_quarter: 256 cycles, clk_dp90 lags clk_dp by up to %0.1f ps, %0d errors", worst_lag, errors);
      if (errors == 0) $display("PASS"); else $display("FAIL");
      $finish;
   end

   initial begin
      #(100000000);
      $display("FAIL time-out");
      $finish;
   end

endmodule

`default_nettype wire
