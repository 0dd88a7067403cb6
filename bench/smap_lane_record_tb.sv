// ============================================================================
// smap_lane_record_tb.sv
// Lane coefficient records from write to output
// ============================================================================

`timescale 1ns/1ps

module smap_lane_record_tb;

  // ==========================================================================
  // Clock and design
  // ==========================================================================
  localparam real CLOCK_PERIOD_NS = 0.626;
  localparam int  RECORD_W        = 96;
  localparam int  COEF_W          = 12;
  localparam int  SAMPLE_W        = 16;
  localparam int  FRAC            = COEF_W - 1;

  logic clk = 1'b0;

  always #(CLOCK_PERIOD_NS / 2.0) clk = !clk;

  logic                rst           = 1'b1;
  logic                rec_valid     = 1'b0;
  logic [7:0]          rec_base      = '0;
  logic [5:0]          rec_index     = '0;
  logic [RECORD_W-1:0] rec_data      = '0;
  logic                rec_ready;
  logic                rec_done;
  logic                pf_valid      = 1'b0;
  logic [7:0]          pf_base       = '0;
  logic [5:0]          pf_index      = '0;
  logic                shadow_valid;
  logic                x_valid       = 1'b0;
  logic [1:0]          x_layer       = '0;
  logic                x_new_subband = 1'b0;
  logic [31:0]         x_sample      = '0;
  logic                y_valid;
  logic [31:0]         y_data;

  mac_lane dut (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (1'b0),
    .rec_valid     (rec_valid),
    .rec_base      (rec_base),
    .rec_index     (rec_index),
    .rec_data      (rec_data),
    .rec_ready     (rec_ready),
    .rec_done      (rec_done),
    .pf_valid      (pf_valid),
    .pf_base       (pf_base),
    .pf_index      (pf_index),
    .shadow_valid  (shadow_valid),
    .x_valid       (x_valid),
    .x_layer       (x_layer),
    .x_new_subband (x_new_subband),
    .x_sample      (x_sample),
    .y_valid       (y_valid),
    .y_data        (y_data)
  );

  // ==========================================================================
  // Sets and records
  // ==========================================================================
  // Records are numbered across the three sets, 44 to a set.
  localparam int SETS        = 3;
  localparam int SET_RECORDS = 44;
  localparam int SET_WORDS   = 66;
  localparam int RECORDS     = SETS * SET_RECORDS;

  logic [RECORD_W-1:0] records [RECORDS];

  function automatic logic [7:0] base_of(int record);
    return 8'((record / SET_RECORDS) * SET_WORDS);
  endfunction

  function automatic logic [5:0] index_of(int record);
    return 6'(record % SET_RECORDS);
  endfunction

  function automatic string record_name(int record);
    return $sformatf("record %0d of set %0d", index_of(record), base_of(record));
  endfunction

  // Returns -1 for an address that is no record of a set
  function automatic int record_at(logic [7:0] base, logic [5:0] index);
    if (base % SET_WORDS != 0 || base / SET_WORDS >= SETS || index >= SET_RECORDS)
      return -1;
    return (base / SET_WORDS) * SET_RECORDS + index;
  endfunction

  function automatic longint coefficient(int record, int layer, bit imaginary);
    logic signed [COEF_W-1:0] part;
    part = records[record][24 * layer + (imaginary ? 0 : COEF_W) +: COEF_W];
    return longint'(part);
  endfunction

  // ==========================================================================
  // Results
  // ==========================================================================
  localparam int ERRORS_SHOWN = 10;

  int     records_checked = 0;
  int     slots_checked   = 0;
  int     failures        = 0;
  string  first_failure   = "";
  bit     reported        = 0;
  longint cycle           = 0;

  function automatic void fail(string text);
    if (failures < ERRORS_SHOWN)
      $display("ERROR [%0t]: cycle %0d: %s", $time, cycle, text);
    if (failures == 0)
      first_failure = text;
    failures++;
  endfunction

  task automatic report();
    $display("%0d slots checked, %0d of %0d records", slots_checked, records_checked, RECORDS);
    if (failures == 0 && records_checked == RECORDS)
      $display("LANE RECORD PASS %0d records", records_checked);
    else if (failures == 0)
      $display("LANE RECORD FAIL only %0d of %0d records checked", records_checked, RECORDS);
    else
      $display("LANE RECORD FAIL %s (%0d failures)", first_failure, failures);
    reported = 1;
    $finish;
  endtask

  final begin
    if (!reported)
      $display("LANE RECORD FAIL run stopped after %0d records", records_checked);
  end

  // About 10,000 cycles in all
  localparam longint WATCHDOG_CYCLES = 200_000;

  initial begin
    #(WATCHDOG_CYCLES * CLOCK_PERIOD_NS);
    fail("watchdog, run did not end");
    report();
  end

  // ==========================================================================
  // Random source
  // ==========================================================================
  // xorshift64 keeps the draws the same in every simulator
  localparam longint SEED = 64'h3c6e_f372_a54f_f53a;

  logic [63:0] random_state = SEED;

  function automatic logic [63:0] draw();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state;
  endfunction

  // ==========================================================================
  // Expected results
  // ==========================================================================
  // y_valid rises 8 cycles after the lane's input register holds layer 0,
  // which is 9 cycles after layer 0 is at the ports.
  localparam int OUTPUT_DELAY    = 9;
  localparam int PREFETCH_CYCLES = 5;
  localparam int WRITE_LIMIT     = 16;
  localparam int RESET_CYCLES    = 16;

  typedef struct {
    longint      due;
    logic [31:0] value;
    int          record;
    bit          last;
    string       name;
  } expectation_t;

  expectation_t expected [$];

  function automatic logic [SAMPLE_W-1:0] round_saturate(longint sum);
    longint rounded;
    rounded = (sum + (longint'(1) << (FRAC - 1))) >>> FRAC;
    if (rounded > 32767)
      return 16'h7fff;
    if (rounded < -32768)
      return 16'h8000;
    return SAMPLE_W'(rounded);
  endfunction

  // ==========================================================================
  // Monitor
  // ==========================================================================
  // Every port is sampled on the rising edge that ends the cycle.
  string slot_name;
  bit    slot_last;

  bit     write_open    = 0;
  longint write_cycle   = 0;
  bit     fetching      = 0;
  longint fetch_cycle   = 0;
  int     fetch_record  = -1;
  bit     shadow_full   = 0;
  int     shadow_record = -1;
  int     active_record = -1;

  int     slot_record   = -1;
  longint slot_start    = 0;
  int     next_layer    = 4;
  longint sum_i         = 0;
  longint sum_q         = 0;
  string  slot_label;
  bit     slot_closes;

  function automatic void check_writes();
    if (rec_done === 1'b1) begin
      if (!write_open)
        fail("rec_done with no record being written");
      else if (rec_ready !== 1'b1)
        fail("rec_done while rec_ready is low");
      write_open = 0;
    end else if (write_open && rec_ready !== 1'b0) begin
      fail($sformatf("rec_ready high %0d cycles after a write, before rec_done", cycle - write_cycle));
    end
    if (write_open && cycle - write_cycle == WRITE_LIMIT)
      fail($sformatf("no rec_done %0d cycles after a write", WRITE_LIMIT));
    if (rec_valid && rec_ready === 1'b1) begin
      write_open  = 1;
      write_cycle = cycle;
    end
  endfunction

  function automatic void check_shadow(bit take);
    if (fetching && cycle == fetch_cycle + PREFETCH_CYCLES) begin
      fetching      = 0;
      shadow_full   = 1;
      shadow_record = fetch_record;
    end
    if (shadow_valid !== shadow_full) begin
      if (fetching)
        fail($sformatf("shadow_valid %b %0d cycles after the prefetch of %s, expected to rise after %0d",
                       shadow_valid, cycle - fetch_cycle, record_name(fetch_record), PREFETCH_CYCLES));
      else if (shadow_full)
        fail($sformatf("shadow_valid %b with %s not yet taken", shadow_valid, record_name(shadow_record)));
      else
        fail($sformatf("shadow_valid %b with no record prefetched", shadow_valid));
    end

    // prefetch and take, the bench's own protocol
    if (pf_valid) begin
      if (fetching || shadow_full)
        fail("bench prefetched into a busy shadow");
      fetch_record = record_at(pf_base, pf_index);
      fetch_cycle  = cycle;
      fetching     = 1;
      if (fetch_record < 0)
        fail($sformatf("bench prefetched base %0d index %0d, no record", pf_base, pf_index));
    end
    if (take) begin
      if (!shadow_full)
        fail("bench opened a subband with no record in the shadow");
      active_record = shadow_record;
      shadow_full   = 0;
    end
  endfunction

  function automatic void collect_slot();
    logic signed [SAMPLE_W-1:0] x_i;
    logic signed [SAMPLE_W-1:0] x_q;
    longint                     w_i;
    longint                     w_q;
    expectation_t               result;

    if (!x_valid)
      return;
    if (x_layer == 2'd0) begin
      if (next_layer != 4)
        fail("bench cut a slot short");
      slot_record = active_record;
      slot_start  = cycle;
      slot_label  = slot_name;
      slot_closes = slot_last;
      next_layer  = 0;
      sum_i       = 0;
      sum_q       = 0;
    end
    if (int'(x_layer) != next_layer || cycle != slot_start + x_layer || slot_record < 0) begin
      fail($sformatf("bench drove layer %0d out of order", x_layer));
      next_layer = 4;
      return;
    end

    x_i    = x_sample[31:16];
    x_q    = x_sample[15:0];
    w_i    = coefficient(slot_record, x_layer, 0);
    w_q    = coefficient(slot_record, x_layer, 1);
    sum_i += longint'(x_i) * w_i - longint'(x_q) * w_q;
    sum_q += longint'(x_i) * w_q + longint'(x_q) * w_i;
    next_layer++;

    if (next_layer == 4) begin
      result.due    = slot_start + OUTPUT_DELAY;
      result.value  = {round_saturate(sum_i), round_saturate(sum_q)};
      result.record = slot_record;
      result.last   = slot_closes;
      result.name   = slot_label;
      expected.push_back(result);
    end
  endfunction

  function automatic void check_output();
    expectation_t result;
    if (expected.size() > 0 && expected[0].due == cycle) begin
      result = expected.pop_front();
      if (y_valid !== 1'b1)
        fail($sformatf("%s, %s: y_valid %b %0d cycles after layer 0", record_name(result.record), result.name,
                       y_valid, OUTPUT_DELAY));
      else if (y_data !== result.value)
        fail($sformatf("%s, %s: y_data I %0d Q %0d, expected I %0d Q %0d", record_name(result.record),
                       result.name, $signed(y_data[31:16]), $signed(y_data[15:0]),
                       $signed(result.value[31:16]), $signed(result.value[15:0])));
      slots_checked++;
      if (result.last)
        records_checked++;
    end else if (y_valid !== 1'b0) begin
      fail($sformatf("y_valid %b with no slot due", y_valid));
    end
  endfunction

  always @(posedge clk) begin
    if (!rst) begin
      check_writes();
      check_shadow(x_valid && x_layer == 2'd0 && x_new_subband);
      collect_slot();
      check_output();
    end
    cycle++;
  end

  // ==========================================================================
  // Slot driver
  // ==========================================================================
  // Slots wait in a queue and go out back to back after their idle cycles,
  // so that slots 4 cycles apart are covered. Idle cycles carry random
  // samples and flags with x_valid low.
  typedef struct {
    logic [31:0] samples [4];
    bit          opens;
    bit          last;
    int          idle;
    string       name;
  } slot_t;

  slot_t slots [$];
  slot_t slot_now;
  int    layer_now = 4;

  function automatic void drive_idle();
    logic [63:0] bits;
    bits          = draw();
    x_valid       = 1'b0;
    x_layer       = bits[33:32];
    x_new_subband = bits[34];
    x_sample      = bits[31:0];
  endfunction

  function automatic void drive_layer(int layer);
    x_valid       = 1'b1;
    x_layer       = 2'(layer);
    x_new_subband = layer == 0 ? slot_now.opens : 1'(draw());
    x_sample      = slot_now.samples[layer];
  endfunction

  initial begin
    forever begin
      @(negedge clk);
      if (layer_now < 4) begin
        drive_layer(layer_now);
        layer_now++;
      end else if (slots.size() > 0 && slots[0].idle == 0) begin
        slot_now  = slots.pop_front();
        slot_name = slot_now.name;
        slot_last = slot_now.last;
        drive_layer(0);
        layer_now = 1;
      end else begin
        if (slots.size() > 0)
          slots[0].idle--;
        drive_idle();
      end
    end
  end

  // ==========================================================================
  // Slots of one record
  // ==========================================================================
  // A sample of 2048 on one layer alone gives that layer's coefficient at
  // the output bit for bit, so a wrong bit of any coefficient shows. Single
  // bit samples, half-scale ties and full-scale sums check the rounding and
  // the saturation.
  function automatic logic [15:0] full_scale(logic [63:0] bits);
    case (bits[1:0])
      2'd0:    return 16'h8000;
      2'd1:    return 16'h7fff;
      default: return bits[17:2];
    endcase
  endfunction

  function automatic void add_slot(string name, logic [31:0] samples [4], bit opens = 0, bit last = 0);
    slot_t slot;
    slot.samples = samples;
    slot.opens   = opens;
    slot.last    = last;
    slot.idle    = int'(draw() % 3);
    slot.name    = name;
    slots.push_back(slot);
  endfunction

  function automatic void add_record_slots();
    logic [31:0] samples [4];
    logic [63:0] bits;
    int          bit_number;

    // layer 0 straight from the shadow
    samples = '{32'h0800_0000, '0, '0, '0};
    add_slot("opening slot, layer 0 alone", samples, 1);

    // each layer from the active record
    for (int layer = 0; layer < 4; layer++) begin
      samples        = '{default: '0};
      samples[layer] = 32'h0800_0000;
      add_slot($sformatf("layer %0d alone", layer), samples);
    end

    // each layer by a single sample bit
    for (int layer = 0; layer < 4; layer++) begin
      bits           = draw();
      bit_number     = int'(bits[7:0] % 16);
      samples        = '{default: '0};
      samples[layer] = bits[8] ? 32'(1) << (16 + bit_number) : 32'(1) << bit_number;
      add_slot($sformatf("layer %0d, bit %0d of %s alone", layer, bit_number, bits[8] ? "I" : "Q"), samples);
    end

    // ties at half scale
    samples = '{default: 32'h0400_fc00};
    add_slot("all layers, ties", samples);

    // full-scale sums
    for (int n = 0; n < 2; n++) begin
      foreach (samples[layer])
        samples[layer] = {full_scale(draw()), full_scale(draw())};
      add_slot("all layers, full scale", samples);
    end
    samples = '{default: 32'h8000_8000};
    add_slot("all layers at -32768", samples, 0, 1);
  endfunction

  // ==========================================================================
  // Writes and prefetches
  // ==========================================================================
  task automatic idle_cycles(int count);
    repeat (count)
      @(negedge clk);
  endtask

  task automatic write_record(int record);
    logic [63:0] bits;

    @(negedge clk);
    rec_valid = 1'b1;
    rec_base  = base_of(record);
    rec_index = index_of(record);
    rec_data  = records[record];
    do
      @(posedge clk);
    while (rec_ready !== 1'b1);

    @(negedge clk);
    bits      = draw();
    rec_valid = 1'b0;
    rec_base  = bits[7:0];
    rec_index = bits[13:8];
    rec_data  = {draw(), bits[63:32]};
    do
      @(posedge clk);
    while (rec_done !== 1'b1);
  endtask

  task automatic prefetch_record(int record);
    logic [63:0] bits;

    @(negedge clk);
    while (shadow_valid !== 1'b0)
      @(negedge clk);
    pf_valid = 1'b1;
    pf_base  = base_of(record);
    pf_index = index_of(record);

    @(negedge clk);
    bits     = draw();
    pf_valid = 1'b0;
    pf_base  = bits[7:0];
    pf_index = bits[13:8];
  endtask

  // ==========================================================================
  // Final checks
  // ==========================================================================
  // Every bit of even and odd records must be seen both ways, and the
  // memory must hold the records at the words of the precoder memory map.
  function automatic void check_record_bits();
    logic [RECORD_W-1:0] ones  [2] = '{default: '0};
    logic [RECORD_W-1:0] zeros [2] = '{default: '0};
    int                  parity;

    for (int record = 0; record < RECORDS; record++) begin
      parity         = index_of(record) % 2;
      ones[parity]  |= records[record];
      zeros[parity] |= ~records[record];
    end
    for (parity = 0; parity < 2; parity++)
      if (!(&ones[parity]) || !(&zeros[parity]))
        fail($sformatf("some bit of the %s records never toggled", parity ? "odd" : "even"));
  endfunction

  function automatic void check_memory_map();
    logic [63:0] word;
    logic [63:0] image [SETS * SET_WORDS];
    int          start;

    for (int record = 0; record < RECORDS; record++) begin
      start = base_of(record) + index_of(record) + index_of(record) / 2;
      if (index_of(record) % 2 == 0) begin
        image[start]            = records[record][63:0];
        image[start + 1][31:0]  = records[record][95:64];
      end else begin
        image[start][63:32]     = records[record][31:0];
        image[start + 1]        = records[record][95:32];
      end
    end
    for (int address = 0; address < SETS * SET_WORDS; address++) begin
      word = dut.u_coef_ram.u_macro.mem[address];
      if (word !== image[address]) begin
        fail($sformatf("memory word %0d is %h, expected %h", address, word, image[address]));
        break;
      end
    end
  endfunction

  // ==========================================================================
  // Sequence
  // ==========================================================================
  // Each record is prefetched after the opening slot of the one before it,
  // while the record after it is written, so prefetch reads meet every step
  // of the read-modify-write. Records with 3 as their index modulo 4 hold
  // only the full-scale coefficients -2048 and 2047.
  initial begin
    logic [63:0] bits;

    for (int record = 0; record < RECORDS; record++) begin
      records[record] = {draw(), draw()};
      if (index_of(record) % 4 == 3) begin
        bits = draw();
        for (int part = 0; part < 8; part++)
          records[record][COEF_W * part +: COEF_W] = bits[part] ? 12'h800 : 12'h7ff;
      end
    end

    // Reset is held past the 8 cycles of history that the lane's latency
    // assertion looks back on, so that it never sees the unknown start.
    repeat (RESET_CYCLES)
      @(negedge clk);
    rst = 1'b0;

    // first record into the shadow
    write_record(0);
    fork
      prefetch_record(0);
      write_record(1);
    join

    for (int record = 0; record < RECORDS; record++) begin
      while (!shadow_full || shadow_record != record)
        @(negedge clk);
      add_record_slots();
      if (record + 1 < RECORDS) begin
        while (active_record != record)
          @(negedge clk);
        fork
          begin
            idle_cycles(int'(draw() % 6));
            prefetch_record(record + 1);
          end
          begin
            idle_cycles(int'(draw() % 6));
            if (record + 2 < RECORDS)
              write_record(record + 2);
          end
        join
      end
    end

    // drain
    while (slots.size() > 0 || layer_now < 4)
      @(negedge clk);
    repeat (OUTPUT_DELAY + 4)
      @(posedge clk);
    if (expected.size() > 0)
      fail($sformatf("%0d results never came out", expected.size()));

    check_record_bits();
    check_memory_map();
    report();
  end

endmodule
