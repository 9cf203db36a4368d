// ============================================================================
// rfe_carrier_front.v : carrier NCO, mixer and decimation chain
// ============================================================================
`default_nettype none

module rfe_carrier_front #(
   parameter SINE_TABLE = "rtl/dsp/sine_table.hex"
) (
   input  wire               clk_dp,
   input  wire               rst_dp,
   input  wire [31:0]        dp_count,
   input  wire [11:0]        band_i,
   input  wire [11:0]        band_q,
   input  wire [31:0]        nco_freq,
   input  wire               nco_restart,
   output wire               d_strobe,
   output wire [28:0]        d_index,
   output wire signed [17:0] d_i,
   output wire signed [17:0] d_q
);

   // Cycles from band sample 8n+7 at the input to d_strobe of output n
   localparam LATENCY = 51;

   // NCO and mixer
   wire [7:0]         mix_tag;
   wire signed [15:0] mix_i;
   wire signed [15:0] mix_q;

   rfe_nco_mixer #(
      .SINE_TABLE (SINE_TABLE),
      .TAG_BITS   (8)
   ) nco_mixer (
      .clk_dp      (clk_dp),
      .rst_dp      (rst_dp),
      .in_tag      (dp_count[7:0]),
      .band_i      (band_i),
      .band_q      (band_q),
      .nco_freq    (nco_freq),
      .nco_restart (nco_restart),
      .mix_tag     (mix_tag),
      .mix_i       (mix_i),
      .mix_q       (mix_q)
   );

   // Decimation chain
   rfe_decimator decimator (
      .clk_dp    (clk_dp),
      .rst_dp    (rst_dp),
      .in_tag    (mix_tag),
      .in_i      (mix_i),
      .in_q      (mix_q),
      .out_valid (d_strobe),
      .out_i     (d_i),
      .out_q     (d_q)
   );

   // Output index from the free-running count, dp_count - (LATENCY + 6)
   // with its three low bits dropped, registered
   rfe_count_index #(.OFFSET(LATENCY + 6), .SHIFT(3)) index_hold (
      .clk   (clk_dp),
      .count (dp_count),
      .index (d_index)
   );

endmodule

`default_nettype wire
