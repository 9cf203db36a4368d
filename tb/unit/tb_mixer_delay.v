// ============================================================================
// tb_mixer_delay.v : NCO mixer against its flop delay line form
// ============================================================================
`timescale 1ns/1ps
`default_nettype none

module tb_mixer_delay;

   localparam CYCLES = 200000;

   reg         clk_dp = 1'b0;
   reg         rst_dp = 1'b1;
   reg  [7:0]  in_tag = 8'd0;
   reg  [11:0] band_i = 12'd0;
   reg  [11:0] band_q = 12'd0;
   reg  [31:0] nco_freq = 32'd0;
   reg         nco_restart = 1'b0;

   wire [7:0]         tag_new, tag_old;
   wire signed [15:0] i_new, q_new, i_old, q_old;

   always #4.069 clk_dp = ~clk_dp;

   rfe_nco_mixer mixer (
      .clk_dp (clk_dp), .rst_dp (rst_dp), .in_tag (in_tag), .band_i (band_i), .band_q (band_q),
      .nco_freq (nco_freq), .nco_restart (nco_restart),
      .mix_tag (tag_new), .mix_i (i_new), .mix_q (q_new)
   );

   rfe_nco_mixer_404322d reference (
      .clk_dp (clk_dp), .rst_dp (rst_dp), .in_tag (in_tag), .band_i (band_i), .band_q (band_q),
      .nco_freq (nco_freq), .nco_restart (nco_restart),
      .mix_tag (tag_old), .mix_i (i_old), .mix_q (q_old)
   );

   // Stimulus
   // Random samples and tags every cycle, a new frequency word now and then,
   // and rare restarts and resets
   integer cycle;
   integer errors = 0;
   integer seed = 7;

   initial begin
      if ($value$plusargs("seed=%d", seed))
         $display("seed %0d", seed);
      for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
         @(negedge clk_dp);
         rst_dp      <= (cycle < 3) || ($random(seed) % 20011 == 0);
         band_i      <= $random(seed);
         band_q      <= $random(seed);
         in_tag      <= $random(seed);
         nco_restart <= ($random(seed) % 4099 == 0);
         if ($random(seed) % 997 == 0)
            nco_freq <= $random(seed);
      end
      $display("%0d cycles compared, %0d differ", CYCLES, errors);
      if (errors == 0)
         $display("PASS tb_mixer_delay");
      else
         $display("FAIL tb_mixer_delay");
      $finish;
   end

   // Every output in every cycle, from the first
   always @(posedge clk_dp)
      if (tag_new !== tag_old || i_new !== i_old || q_new !== q_old) begin
         if (errors < 5)
            $display("ERROR cycle %0d: tag %h/%h i %0d/%0d q %0d/%0d", cycle, tag_new, tag_old,
                     i_new, i_old, q_new, q_old);
         errors = errors + 1;
      end

endmodule

`default_nettype wire
