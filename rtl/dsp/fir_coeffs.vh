// ============================================================================
// fir_coeffs.vh : channel FIR coefficients, made by model/gen_coeffs.py
// ============================================================================

// Generated file, rebuilt by python3 model/gen_coeffs.py.
// Ripple 0.064 dB p-p to 4.68 MHz with the CIC, rejection 80.2 dB from 7.68 MHz and 114.7 dB from 10.68 MHz.

localparam integer FIR_TAPS   = 40;
localparam integer FIR_UNIQUE = 20;

localparam signed [17:0] FIR_H0  =  18'sd    16;
localparam signed [17:0] FIR_H1  =  18'sd   106;
localparam signed [17:0] FIR_H2  =  18'sd   269;
localparam signed [17:0] FIR_H3  =  18'sd   269;
localparam signed [17:0] FIR_H4  = -18'sd   180;
localparam signed [17:0] FIR_H5  = -18'sd   768;
localparam signed [17:0] FIR_H6  = -18'sd   526;
localparam signed [17:0] FIR_H7  =  18'sd   861;
localparam signed [17:0] FIR_H8  =  18'sd  1830;
localparam signed [17:0] FIR_H9  =  18'sd   342;
localparam signed [17:0] FIR_H10 = -18'sd  2749;
localparam signed [17:0] FIR_H11 = -18'sd  3196;
localparam signed [17:0] FIR_H12 =  18'sd  1459;
localparam signed [17:0] FIR_H13 =  18'sd  6558;
localparam signed [17:0] FIR_H14 =  18'sd  3838;
localparam signed [17:0] FIR_H15 = -18'sd  7185;
localparam signed [17:0] FIR_H16 = -18'sd 13893;
localparam signed [17:0] FIR_H17 = -18'sd  1777;
localparam signed [17:0] FIR_H18 =  18'sd 27468;
localparam signed [17:0] FIR_H19 =  18'sd 52794;

// h[i] at bits [18*i +: 18]
localparam [359:0] FIR_COEFFS = {
    18'h0ce3a ,
    18'h06b4c ,
    18'h3f90f ,
    18'h3c9bb ,
    18'h3e3ef ,
    18'h00efe ,
    18'h0199e ,
    18'h005b3 ,
    18'h3f384 ,
    18'h3f543 ,
    18'h00156 ,
    18'h00726 ,
    18'h0035d ,
    18'h3fdf2 ,
    18'h3fd00 ,
    18'h3ff4c ,
    18'h0010d ,
    18'h0010d ,
    18'h0006a ,
    18'h00010
};
