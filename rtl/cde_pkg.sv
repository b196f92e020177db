// Shared widths, stage scaling and transform latencies of the equalizer engine.
package cde_pkg;

  // SAMPLE FORMAT
  localparam int SAMPLE_WIDTH = 12;                 // I and Q each
  localparam int WORD_WIDTH = 2 * SAMPLE_WIDTH;     // {I, Q}
  localparam int TWIDDLE_WIDTH = 12;                // each of the three terms
  localparam int COEFFICIENT_WIDTH = 21;            // each of the three terms

  // STAGE SHIFTS
  localparam int RADIX5_SHIFT = 12;
  localparam int TWIDDLE_SHIFT = 10;
  localparam int COEFFICIENT_SHIFT = 16;
  localparam int FFT_STAGES = 6;
  localparam int IFFT_STAGES = 8;
  localparam int FFT_SHIFT [FFT_STAGES] = '{1, 1, 1, 1, 0, 0};
  localparam int IFFT_SHIFT [IFFT_STAGES] = '{1, 1, 1, 0, 0, 0, 0, 0};

  // BLOCK LATENCIES
  // A block of latency L drives out_start (or a product) L cycles after the
  // cycle in which in_start (or its operand) is presented. IFFT figures count
  // advance steps.
  localparam int CMUL3_LATENCY = 3;
  localparam int TWIDDLE_LATENCY = 3;

  // Stage of delay D from in_start to out_start: the first sum leaves D
  // cycles after the first input, through one output register.
  function automatic int radix2_latency(int delay, bit twiddled, bit rotated);
    return delay + 1 + (twiddled ? CMUL3_LATENCY : 0) + (rotated ? 1 : 0);
  endfunction

  // Radix-5 stage from in_start to out_start: the first output (k1 = 0)
  // starts with input 256, seven registers later, then the W320 product.
  localparam int RADIX5_PIPELINE = 7;
  localparam int RADIX5_LATENCY = 256 + RADIX5_PIPELINE + CMUL3_LATENCY;

  // FFT-320 from in_start (sample 0) to out_start (output time 0)
  localparam int FFT_LATENCY = RADIX5_LATENCY
                             + radix2_latency(32, 1, 0)
                             + radix2_latency(16, 1, 0)
                             + radix2_latency(8, 1, 0)
                             + radix2_latency(4, 1, 0)
                             + radix2_latency(2, 0, 1)
                             + radix2_latency(1, 0, 0);

  // IFFT-256 from in_start (m = 0) to out_start (step 0), in advance steps
  localparam int IFFT_LATENCY = radix2_latency(128, 1, 0)
                              + radix2_latency(64, 1, 0)
                              + radix2_latency(32, 1, 0)
                              + radix2_latency(16, 1, 0)
                              + radix2_latency(8, 1, 0)
                              + radix2_latency(4, 1, 0)
                              + radix2_latency(2, 0, 1)
                              + radix2_latency(1, 0, 0);

endpackage
