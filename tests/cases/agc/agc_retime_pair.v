// ============================================================================
// agc_retime_pair.v : release AGC and retimed AGC side by side
// ============================================================================
`default_nettype none

module agc_retime_pair #(
   parameter FRAME_LOG2 = 1
) (
   input  wire               clk_dp,
   input  wire               rst_dp,
   input  wire               strobe_request,
   input  wire [28:0]        in_index,
   input  wire signed [17:0] in_i,
   input  wire signed [17:0] in_q,
   input  wire               in_band_ok,
   input  wire               enable,
   input  wire [31:0]        target,
   output wire               differ
);

   // Strobes at least 8 cycles apart, as the AGC's port requires
   reg [2:0] since_strobe;
   wire      in_strobe = strobe_request && since_strobe == 3'd7;

   always @(posedge clk_dp)
      if (in_strobe)
         since_strobe <= 3'd0;
      else if (since_strobe != 3'd7)
         since_strobe <= since_strobe + 3'd1;

   wire [79:0] gold_out;
   wire [79:0] gate_out;

   rfe_agc_aacff15 #(.FRAME_LOG2(FRAME_LOG2)) gold (
      .clk_dp     (clk_dp),
      .rst_dp     (rst_dp),
      .in_strobe  (in_strobe),
      .in_index   (in_index),
      .in_i       (in_i),
      .in_q       (in_q),
      .in_band_ok (in_band_ok),
      .enable     (enable),
      .target     (target),
      .out_strobe (gold_out[79]),
      .out_index  (gold_out[78:50]),
      .out_i      (gold_out[49:34]),
      .out_q      (gold_out[33:18]),
      .gain_code  (gold_out[17:10]),
      .gain_exp   (gold_out[9:6]),
      .settled    (gold_out[5])
   );

   rfe_agc #(.FRAME_LOG2(FRAME_LOG2)) gate (
      .clk_dp     (clk_dp),
      .rst_dp     (rst_dp),
      .in_strobe  (in_strobe),
      .in_index   (in_index),
      .in_i       (in_i),
      .in_q       (in_q),
      .in_band_ok (in_band_ok),
      .enable     (enable),
      .target     (target),
      .out_strobe (gate_out[79]),
      .out_index  (gate_out[78:50]),
      .out_i      (gate_out[49:34]),
      .out_q      (gate_out[33:18]),
      .gain_code  (gate_out[17:10]),
      .gain_exp   (gate_out[9:6]),
      .settled    (gate_out[5])
   );

   // Data outputs count only with their strobe
   assign gold_out[4:0] = 5'd0;
   assign gate_out[4:0] = 5'd0;
   assign differ = gold_out[79] != gate_out[79] || (gold_out[79] && gold_out[78:0] != gate_out[78:0]);

`ifdef FORMAL
   // Reset for the first three cycles, outputs equal from then on
   reg [1:0] settle = 2'd0;

   always @(posedge clk_dp)
      if (settle != 2'd3)
         settle <= settle + 2'd1;

   always @(*)
      if (settle != 2'd3)
         assume (rst_dp);
      else
         assert (!differ);
`endif

endmodule

`default_nettype wire
