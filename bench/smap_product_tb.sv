// ============================================================================
// smap_product_tb.sv
// Lane product terms against exact products
// ============================================================================

`timescale 1ns/1ps

module smap_product_tb;

  // ==========================================================================
  // Clock and design
  // ==========================================================================
  localparam real CLOCK_PERIOD_NS = 0.626;
  localparam int  SAMPLE_W        = 16;
  localparam int  COEF_W          = 12;
  localparam int  TERM_W          = 28;
  localparam int  ACC_W           = TERM_W + 3;

  logic clk = 1'b0;

  always #(CLOCK_PERIOD_NS / 2.0) clk = !clk;

  logic signed [SAMPLE_W-1:0] x_i = '0;
  logic signed [SAMPLE_W-1:0] x_q = '0;
  logic signed [COEF_W-1:0]   w_i = '0;
  logic signed [COEF_W-1:0]   w_q = '0;
  logic signed [TERM_W-1:0]   ii;
  logic signed [TERM_W-1:0]   qq;
  logic signed [TERM_W-1:0]   iq;
  logic signed [TERM_W-1:0]   qi;

  complex_product #(
    .SAMPLE_W (SAMPLE_W),
    .TERM_W   (TERM_W)
  ) dut (
    .clk (clk),
    .x_i (x_i),
    .x_q (x_q),
    .w_i (w_i),
    .w_q (w_q),
    .ii  (ii),
    .qq  (qq),
    .iq  (iq),
    .qi  (qi)
  );

  // ==========================================================================
  // Results
  // ==========================================================================
  localparam int ERRORS_SHOWN = 10;

  longint vectors       = 0;
  int     sums          = 0;
  int     failures      = 0;
  string  first_failure = "";
  bit     reported      = 0;

  function automatic void fail(string text);
    if (failures < ERRORS_SHOWN)
      $display("ERROR [%0t]: %s", $time, text);
    if (failures == 0)
      first_failure = text;
    failures++;
  endfunction

  task automatic report();
    $display("%0d four-layer sums checked in %0d bits", sums, ACC_W);
    if (failures == 0 && vectors > 0)
      $display("PRODUCT PASS %0d vectors", vectors);
    else if (failures == 0)
      $display("PRODUCT FAIL no vector checked");
    else
      $display("PRODUCT FAIL %s (%0d failures)", first_failure, failures);
    reported = 1;
    $finish;
  endtask

  final begin
    if (!reported)
      $display("PRODUCT FAIL run stopped after %0d vectors", vectors);
  end

  // One vector a clock, about 2.34 million in all
  localparam longint WATCHDOG_CYCLES = 3_000_000;

  initial begin
    #(WATCHDOG_CYCLES * CLOCK_PERIOD_NS);
    fail("watchdog, run did not end");
    report();
  end

  // ==========================================================================
  // Vectors and their check
  // ==========================================================================
  // A vector driven after one falling edge is at the outputs after the second
  // falling edge that follows. Layer 0 to 3 mark a four-layer sum, and -1 a
  // lone vector.
  typedef struct {
    logic signed [SAMPLE_W-1:0] x_i;
    logic signed [SAMPLE_W-1:0] x_q;
    logic signed [COEF_W-1:0]   w_i;
    logic signed [COEF_W-1:0]   w_q;
    int                         layer;
  } vector_t;

  vector_t pipeline [2];
  bit      pipeline_valid [2] = '{0, 0};

  logic signed [ACC_W-1:0] acc_i;
  logic signed [ACC_W-1:0] acc_q;
  longint                  exact_acc_i;
  longint                  exact_acc_q;

  function automatic string describe(vector_t vector);
    return $sformatf("x %0d %0d, w %0d %0d", vector.x_i, vector.x_q, vector.w_i, vector.w_q);
  endfunction

  function automatic void check_term(string name, logic signed [TERM_W-1:0] term, longint expected,
                                     vector_t vector);
    if (longint'(term) !== expected)
      fail($sformatf("%s is %0d, expected %0d, for %s", name, term, expected, describe(vector)));
  endfunction

  function automatic void check_vector(vector_t vector);
    longint exact_ii;
    longint exact_qq;
    longint exact_iq;
    longint exact_qi;

    exact_ii = longint'(vector.x_i) * longint'(vector.w_i);
    exact_qq = longint'(vector.x_q) * longint'(vector.w_q);
    exact_iq = longint'(vector.x_i) * longint'(vector.w_q);
    exact_qi = longint'(vector.x_q) * longint'(vector.w_i);
    check_term("ii", ii, exact_ii, vector);
    check_term("qq", qq, exact_qq, vector);
    check_term("iq", iq, exact_iq, vector);
    check_term("qi", qi, exact_qi, vector);
    vectors++;

    // accumulator of the lane, in its own width
    if (vector.layer < 0)
      return;
    if (vector.layer == 0) begin
      acc_i       = '0;
      acc_q       = '0;
      exact_acc_i = 0;
      exact_acc_q = 0;
    end
    acc_i        = acc_i + ACC_W'(ii) - ACC_W'(qq);
    acc_q        = acc_q + ACC_W'(iq) + ACC_W'(qi);
    exact_acc_i += exact_ii - exact_qq;
    exact_acc_q += exact_iq + exact_qi;
    if (vector.layer == 3) begin
      if (longint'(acc_i) !== exact_acc_i)
        fail($sformatf("four-layer I sum is %0d, expected %0d, last layer %s", acc_i, exact_acc_i, describe(vector)));
      if (longint'(acc_q) !== exact_acc_q)
        fail($sformatf("four-layer Q sum is %0d, expected %0d, last layer %s", acc_q, exact_acc_q, describe(vector)));
      sums++;
    end
  endfunction

  task automatic step(vector_t vector, bit valid = 1);
    @(negedge clk);
    if (pipeline_valid[1])
      check_vector(pipeline[1]);
    pipeline[1]       = pipeline[0];
    pipeline_valid[1] = pipeline_valid[0];
    pipeline[0]       = vector;
    pipeline_valid[0] = valid;
    x_i = vector.x_i;
    x_q = vector.x_q;
    w_i = vector.w_i;
    w_q = vector.w_q;
  endtask

  task automatic drive(logic signed [SAMPLE_W-1:0] sample_i, logic signed [SAMPLE_W-1:0] sample_q,
                       logic signed [COEF_W-1:0] coefficient_i, logic signed [COEF_W-1:0] coefficient_q,
                       int layer = -1);
    vector_t vector;
    vector = '{sample_i, sample_q, coefficient_i, coefficient_q, layer};
    step(vector);
  endtask

  task automatic drain();
    vector_t idle;
    idle = '{'0, '0, '0, '0, -1};
    repeat (2)
      step(idle, 0);
  endtask

  // ==========================================================================
  // Random source
  // ==========================================================================
  // xorshift64 keeps the draws the same in every simulator
  localparam longint SEED = 64'h5d3a_9c21_0e6f_b417;

  logic [63:0] random_state = SEED;

  function automatic logic [63:0] draw();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state;
  endfunction

  // ==========================================================================
  // Sequence
  // ==========================================================================
  localparam int SAMPLE_STRIDE = 257;
  localparam int RANDOM_COUNT  = 200_000;
  localparam int RANDOM_SUMS   = 4_000;

  logic signed [SAMPLE_W-1:0] samples [$];
  logic signed [SAMPLE_W-1:0] sample_ends      [2] = '{16'sh8000, 16'sh7fff};
  logic signed [COEF_W-1:0]   coefficient_ends [2] = '{12'sh800, 12'sh7ff};

  initial begin
    logic [63:0]                bits;
    logic signed [COEF_W-1:0]   coefficient;
    logic signed [SAMPLE_W-1:0] sample;

    // sample sweep, the stride landing on both -32768 and 32767
    samples = '{-16'sd1, 16'sd0, 16'sd1};
    for (int value = -32768; value <= 32767; value += SAMPLE_STRIDE)
      samples.push_back(SAMPLE_W'(value));

    // every coefficient, the other half its complement, then the roles swapped
    for (int swapped = 0; swapped < 2; swapped++)
      for (int value = -2048; value < 2048; value++) begin
        coefficient = COEF_W'(value);
        foreach (samples[s]) begin
          sample = samples[s];
          if (swapped == 0)
            drive(sample, ~sample, coefficient, ~coefficient);
          else
            drive(sample, ~sample, ~coefficient, coefficient);
        end
      end
    $display("coefficient sweep: %0d samples by %0d coefficients, twice", samples.size(), 1 << COEF_W);

    // corner products in all four terms
    foreach (sample_ends[s])
      foreach (coefficient_ends[c])
        drive(sample_ends[s], sample_ends[s], coefficient_ends[c], coefficient_ends[c]);
    drive(16'sh8000, 16'sh7fff, 12'sh800, 12'sh7ff);
    drive(16'sh7fff, 16'sh8000, 12'sh7ff, 12'sh800);

    // random vectors
    for (int n = 0; n < RANDOM_COUNT; n++) begin
      bits = draw();
      drive(bits[15:0], bits[31:16], bits[43:32], bits[55:44]);
    end

    // four-layer sums at the extremes of the I and Q sums
    for (int layer = 0; layer < 4; layer++) drive(16'sh8000, 16'sh8000, 12'sh800, 12'sh7ff, layer);
    for (int layer = 0; layer < 4; layer++) drive(16'sh8000, 16'sh8000, 12'sh7ff, 12'sh800, layer);
    for (int layer = 0; layer < 4; layer++) drive(16'sh8000, 16'sh8000, 12'sh800, 12'sh800, layer);
    for (int layer = 0; layer < 4; layer++) drive(16'sh8000, 16'sh8000, 12'sh7ff, 12'sh7ff, layer);

    // random four-layer sums, the second half from the range ends alone
    for (int n = 0; n < RANDOM_SUMS; n++)
      for (int layer = 0; layer < 4; layer++) begin
        bits = draw();
        if (n < RANDOM_SUMS / 2)
          drive(bits[15:0], bits[31:16], bits[43:32], bits[55:44], layer);
        else
          drive(sample_ends[bits[0]], sample_ends[bits[1]], coefficient_ends[bits[2]], coefficient_ends[bits[3]],
                layer);
      end

    drain();
    report();
  end

endmodule
