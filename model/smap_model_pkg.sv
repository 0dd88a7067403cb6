// ============================================================================
// smap_model_pkg.sv
// Bit-exact reference model of the stream mapper
// ============================================================================

`timescale 1ns/1ps

package smap_model_pkg;

  // ==========================================================================
  // Sizes
  // ==========================================================================
  localparam int RBS          = 264;
  localparam int SUBCARRIERS  = 3168;
  localparam int LAYERS       = 4;
  localparam int CHAINS       = 4;
  localparam int CARRIERS     = 2;
  localparam int STREAMS      = 8;
  localparam int CLASSES      = 9;
  localparam int MAX_SUBBANDS = 44;

  localparam logic [1:0] TYPE_LAYER    = 2'd0;
  localparam logic [1:0] TYPE_PRECODER = 2'd1;
  localparam logic [1:0] TYPE_SET      = 2'd2;
  localparam logic [1:0] TYPE_CLOSE    = 2'd3;

  // ==========================================================================
  // Arithmetic
  // ==========================================================================
  function automatic int sat16(longint value);
    if (value > 32767)
      return 32767;
    if (value < -32768)
      return -32768;
    return int'(value);
  endfunction

  // Block floating point sample: sat16(m * 2^e)
  function automatic int bfp_expand(logic [8:0] mantissa, logic [3:0] exponent);
    longint value;
    value = longint'($signed(mantissa)) <<< exponent;
    return sat16(value);
  endfunction

  function automatic int round_output(longint acc);
    return sat16((acc + 64'sd1024) >>> 11);
  endfunction

  // One chain: four layers times one precoder row
  function automatic void precode(input int xi[LAYERS], input int xq[LAYERS],
                                  input int wi[LAYERS], input int wq[LAYERS],
                                  output int yi, output int yq);
    longint acc_i;
    longint acc_q;
    acc_i = 0;
    acc_q = 0;
    for (int l = 0; l < LAYERS; l++) begin
      acc_i += longint'(xi[l]) * longint'(wi[l]) - longint'(xq[l]) * longint'(wq[l]);
      acc_q += longint'(xi[l]) * longint'(wq[l]) + longint'(xq[l]) * longint'(wi[l]);
    end
    yi = round_output(acc_i);
    yq = round_output(acc_q);
  endfunction

  // ==========================================================================
  // Set header parameters
  // ==========================================================================
  function automatic int effective_subband(int field, int register_value);
    int size;
    size = (field == 0) ? register_value : field;
    if (size < 6)
      size = 6;
    if (size > RBS)
      size = RBS;
    return size;
  endfunction

  function automatic int subband_count(int size);
    return (RBS + size - 1) / size;
  endfunction

  function automatic int subband_of(int rb, int size);
    return rb / size;
  endfunction

  function automatic logic [1:0] effective_enables(logic [1:0] field, logic [15:0] carriers);
    return field & carriers[1:0];
  endfunction

  // Switch window of a chain that switches at the boundary after a symbol
  function automatic bit in_pre_window(int n, int pre);
    return n >= SUBCARRIERS - pre;
  endfunction

  // Switch window of a chain that switches at the start of a symbol
  function automatic bit in_post_window(int n, int post);
    return n < post;
  endfunction

  // ==========================================================================
  // Ring registers
  // ==========================================================================
  localparam logic [5:0]  NODE_ID       = 6'd1;
  localparam logic [7:0]  ADDR_ID       = 8'h00;
  localparam logic [7:0]  ADDR_CARRIERS = 8'h01;
  localparam logic [7:0]  ADDR_SUBBAND  = 8'h02;
  localparam logic [7:0]  ADDR_PRE      = 8'h03;
  localparam logic [7:0]  ADDR_POST     = 8'h04;
  localparam logic [7:0]  ADDR_MUTE     = 8'h05;
  localparam logic [15:0] ID_VALUE      = 16'h5303;

  class ring_registers;
    logic [15:0] carriers;
    logic [15:0] subband;
    logic [15:0] pre;
    logic [15:0] post;
    logic [15:0] mute;

    function new();
      reset();
    endfunction

    function void reset();
      carriers = 16'h0003;
      subband  = 16'h0006;
      pre      = 16'h0000;
      post     = 16'h0000;
      mute     = 16'h0000;
    endfunction

    function logic [15:0] read(logic [7:0] address);
      case (address)
        ADDR_ID:       return ID_VALUE;
        ADDR_CARRIERS: return carriers;
        ADDR_SUBBAND:  return subband;
        ADDR_PRE:      return pre;
        ADDR_POST:     return post;
        ADDR_MUTE:     return mute;
        default:       return 16'h0000;
      endcase
    endfunction

    function void write(logic [7:0] address, logic [15:0] data);
      case (address)
        ADDR_CARRIERS: carriers = {14'd0, data[1:0]};
        ADDR_SUBBAND:  subband  = {7'd0, data[8:0]};
        ADDR_PRE:      pre      = {8'd0, data[7:0]};
        ADDR_POST:     post     = {6'd0, data[9:0]};
        ADDR_MUTE:     mute     = {8'd0, data[7:0]};
        default:       ;
      endcase
    endfunction

    function void copy_from(ring_registers other);
      carriers = other.carriers;
      subband  = other.subband;
      pre      = other.pre;
      post     = other.post;
      mute     = other.mute;
    endfunction
  endclass

  // ==========================================================================
  // Symbol: header fields, latched parameters and data
  // ==========================================================================
  typedef enum int {START_CONTINUE, START_BREAK} start_kind_t;
  typedef enum int {NEXT_UNKNOWN, NEXT_SYMBOL, NEXT_CLOSE} next_kind_t;

  class symbol_record;
    int          serial;
    logic [7:0]  number;

    // set header fields
    logic [9:0]  beam [CHAINS];
    logic [1:0]  enable_field;
    logic [8:0]  subband_field;

    // parameters latched with the set header
    logic [1:0]  enable;
    int          size;
    int          subbands;
    int          pre;
    int          post;
    logic [3:0]  mute;

    // A header taken close to a MUTE write may hold either value, and the
    // checker keeps both until the samples tell them apart.
    bit          mute_open;
    logic [3:0]  mute_other;

    // burst context
    start_kind_t start_kind;
    next_kind_t  next_kind;
    symbol_record next_symbol;
    bit          close_after;
    bit          hold_after;
    bit          dropped;
    bit          started;
    bit          finished;
    bit          switch_known;
    bit          switching [CHAINS];

    // data
    logic [8:0]  mant_i  [CARRIERS][LAYERS][SUBCARRIERS];
    logic [8:0]  mant_q  [CARRIERS][LAYERS][SUBCARRIERS];
    logic [3:0]  exponent[CARRIERS][LAYERS][RBS];
    shortint     x_i     [CARRIERS][LAYERS][SUBCARRIERS];
    shortint     x_q     [CARRIERS][LAYERS][SUBCARRIERS];
    logic [11:0] w_i     [CARRIERS][MAX_SUBBANDS][CHAINS][LAYERS];
    logic [11:0] w_q     [CARRIERS][MAX_SUBBANDS][CHAINS][LAYERS];

    function new(int serial_number);
      serial       = serial_number;
      number       = serial_number[7:0];
      start_kind   = START_CONTINUE;
      next_kind    = NEXT_UNKNOWN;
      next_symbol  = null;
      close_after  = 0;
      hold_after   = 0;
      dropped      = 0;
      started      = 0;
      finished     = 0;
      switch_known = 0;
      mute         = '0;
      mute_open    = 0;
      mute_other   = '0;
    endfunction

    function void set_fields(logic [9:0] beams [CHAINS], logic [1:0] enables, logic [8:0] subband_size);
      for (int c = 0; c < CHAINS; c++)
        beam[c] = beams[c];
      enable_field  = enables;
      subband_field = subband_size;
    endfunction

    // Parameters as the block latches them when it takes the set header
    function void latch(ring_registers registers);
      enable   = effective_enables(enable_field, registers.carriers);
      size     = effective_subband(int'(subband_field), int'(registers.subband[8:0]));
      subbands = subband_count(size);
      pre      = int'(registers.pre[7:0]);
      post     = int'(registers.post[9:0]);
      mute     = registers.mute[3:0];
      mute_open = 0;
    endfunction

    // Either MUTE value is allowed until the samples decide
    function void allow_mute(logic [3:0] value);
      if (value == mute)
        return;
      mute_open  = 1;
      mute_other = value;
    endfunction

    function void take_mute(bit other);
      if (other)
        mute = mute_other;
      mute_open = 0;
    endfunction

    function bit muted(int c);
      return mute[c];
    endfunction

    // Layer samples, mostly unsaturated, with saturating blocks mixed in
    function void fill_layers(int exponent_max);
      int pick;
      for (int k = 0; k < CARRIERS; k++)
        for (int l = 0; l < LAYERS; l++)
          for (int rb = 0; rb < RBS; rb++) begin
            pick = $urandom_range(99);
            if (pick < 3)
              exponent[k][l][rb] = 4'd15;
            else if (pick < 8)
              exponent[k][l][rb] = 4'($urandom_range(15, 8));
            else
              exponent[k][l][rb] = 4'($urandom_range(exponent_max));
            for (int j = 0; j < 12; j++) begin
              int n;
              n = 12 * rb + j;
              pick = $urandom_range(99);
              if (pick < 2) begin
                mant_i[k][l][n] = 9'h0ff;
                mant_q[k][l][n] = 9'h100;
              end else begin
                mant_i[k][l][n] = 9'($urandom);
                mant_q[k][l][n] = 9'($urandom);
              end
              x_i[k][l][n] = shortint'(bfp_expand(mant_i[k][l][n], exponent[k][l][rb]));
              x_q[k][l][n] = shortint'(bfp_expand(mant_q[k][l][n], exponent[k][l][rb]));
            end
          end
    endfunction

    function void fill_precoders();
      int pick;
      for (int k = 0; k < CARRIERS; k++)
        for (int s = 0; s < MAX_SUBBANDS; s++)
          for (int c = 0; c < CHAINS; c++)
            for (int l = 0; l < LAYERS; l++) begin
              pick = $urandom_range(99);
              if (pick < 3) begin
                w_i[k][s][c][l] = 12'h800;
                w_q[k][s][c][l] = 12'h800;
              end else if (pick < 5) begin
                w_i[k][s][c][l] = 12'h7ff;
                w_q[k][s][c][l] = 12'h801;
              end else begin
                w_i[k][s][c][l] = 12'($urandom);
                w_q[k][s][c][l] = 12'($urandom);
              end
            end
    endfunction

    // Output word of chain c for subcarrier n of carrier k, before masking
    function logic [31:0] output_word(int k, int c, int n);
      int xi[LAYERS];
      int xq[LAYERS];
      int wi[LAYERS];
      int wq[LAYERS];
      int yi;
      int yq;
      int s;
      s = subband_of(n / 12, size);
      for (int l = 0; l < LAYERS; l++) begin
        xi[l] = int'(x_i[k][l][n]);
        xq[l] = int'(x_q[k][l][n]);
        wi[l] = int'($signed(w_i[k][s][c][l]));
        wq[l] = int'($signed(w_q[k][s][c][l]));
      end
      precode(xi, xq, wi, wq, yi, yq);
      return {yi[15:0], yq[15:0]};
    endfunction

    // ------------------------------------------------------------------------
    // Beats
    // ------------------------------------------------------------------------
    function logic [255:0] header(logic [1:0] kind, int carrier, int select, int index);
      logic [255:0] beat;
      beat = '0;
      beat[255:254] = kind;
      beat[253]     = carrier[0];
      if (kind == TYPE_LAYER)
        beat[252:251] = select[1:0];
      else if (kind == TYPE_PRECODER)
        beat[251] = select[0];
      beat[250:243] = number;
      beat[242:234] = index[8:0];
      return beat;
    endfunction

    function logic [255:0] layer_beat(int k, int l, int rb);
      logic [255:0] beat;
      beat = header(TYPE_LAYER, k, l, rb);
      for (int j = 0; j < 12; j++)
        beat[18 * j +: 18] = {mant_i[k][l][12 * rb + j], mant_q[k][l][12 * rb + j]};
      beat[219:216] = exponent[k][l][rb];
      return beat;
    endfunction

    function logic [255:0] precoder_beat(int k, int s, int p);
      logic [255:0] beat;
      beat = header(TYPE_PRECODER, k, p, s);
      for (int i = 0; i < 2; i++)
        for (int l = 0; l < LAYERS; l++)
          beat[96 * i + 24 * l +: 24] = {w_i[k][s][2 * p + i][l], w_q[k][s][2 * p + i][l]};
      return beat;
    endfunction

    function logic [255:0] set_beat();
      logic [255:0] beat;
      beat = header(TYPE_SET, 0, 0, 0);
      for (int c = 0; c < CHAINS; c++)
        beat[10 * c +: 10] = beam[c];
      beat[41:40] = enable_field;
      beat[50:42] = subband_field;
      return beat;
    endfunction

    function logic [255:0] close_beat();
      return header(TYPE_CLOSE, 0, 0, 0);
    endfunction
  endclass

  // ==========================================================================
  // Immediate chain mute
  // ==========================================================================
  // The core copy of MUTE bits 7:4 is loaded at an edge that the ports fix
  // only within bounds. Each change of a chain therefore carries two pair
  // times: pairs up to old_until keep the old value, pairs from new_from on
  // carry the new one, and the chain changes once in between.
  localparam realtime NEVER = 1.0e15;

  class immediate_chain;
    bit      value;
    bit      change_value [$];
    realtime old_until    [$];
    realtime new_from     [$];

    function new();
      value = 0;
    endfunction

    function bit last_value();
      return change_value.size() > 0 ? change_value[change_value.size() - 1] : value;
    endfunction

    function void add(bit next, realtime old_limit, realtime new_limit);
      if (next == last_value())
        return;
      change_value.push_back(next);
      old_until.push_back(old_limit);
      new_from.push_back(new_limit);
    endfunction

    function void drop_first();
      value = change_value.pop_front();
      void'(old_until.pop_front());
      void'(new_from.pop_front());
    endfunction

    // All changes, from a point that every later word follows
    function void settle();
      while (change_value.size() > 0)
        drop_first();
    endfunction

    // Changes that every pair from time t on must show
    function void retire(realtime t);
      while (change_value.size() > 0 && t >= new_from[0])
        drop_first();
    endfunction

    // A pair at time t may show the first q changes
    function bit allowed(int q, realtime t);
      for (int j = 0; j < change_value.size(); j++)
        if (j < q ? t <= old_until[j] : t >= new_from[j])
          return 0;
      return 1;
    endfunction

    function bit value_at(int q);
      return q == 0 ? value : change_value[q - 1];
    endfunction

    // Bit 0: the pair may be unmuted, bit 1: it may be muted
    function logic [1:0] choices(realtime t);
      logic [1:0] result;
      result = '0;
      for (int q = 0; q <= change_value.size(); q++)
        if (allowed(q, t))
          result |= value_at(q) ? 2'b10 : 2'b01;
      return result;
    endfunction

    // The pair at time t showed one value. The earliest place that fits is
    // taken, so that no later change is ruled out. Returns 1 when the pair
    // lies inside a window and kept the old value there, 2 when it took the
    // new one there, else 0.
    function int take(realtime t, bit shown);
      int q;
      int result;
      q = -1;
      for (int p = 0; p <= change_value.size() && q < 0; p++)
        if (allowed(p, t) && value_at(p) == shown)
          q = p;
      if (q < 0)
        return 0;
      result = 0;
      for (int j = 0; j < change_value.size(); j++)
        if (t > old_until[j] && t < new_from[j])
          result = j < q ? 2 : 1;
      repeat (q)
        drop_first();
      return result;
    endfunction

    // Bounds of a ring reset's clear, once the release is known
    function void place_pending(realtime old_limit, realtime new_limit);
      for (int j = 0; j < change_value.size(); j++)
        if (old_until[j] == NEVER) begin
          old_until[j] = old_limit;
          new_from[j]  = new_limit;
        end
    endfunction
  endclass

  class immediate_mute;
    immediate_chain chain [CHAINS];
    real            core_period;
    real            ring_period;
    realtime        busy_until;
    int             kept_inside;
    int             taken_inside;

    function new();
      for (int c = 0; c < CHAINS; c++)
        chain[c] = new();
      core_period  = 0.626;
      ring_period  = 10.0;
      busy_until   = NEVER;
      kept_inside  = 0;
      taken_inside = 0;
    endfunction

    // Byte 3 of a write frame for the node, sampled at ring_clk edge e.
    // A word keeps the old value while its mask stage begins no later than
    // e + Tr + 2 Tc, and takes the new one from the latest copy edge on. A
    // pair starts 4 to 6 cycles after its mask stage and is seen one cycle
    // later, which gives the pair times below.
    function void written(realtime e, logic [3:0] old_bits, logic [3:0] new_bits);
      realtime latest;
      if (e <= busy_until)
        latest = e + 8.0 * ring_period + 4.0 * core_period;
      else
        latest = e + ring_period + 4.0 * core_period;
      for (int c = 0; c < CHAINS; c++)
        if (new_bits[c] != old_bits[c])
          chain[c].add(new_bits[c], e + ring_period + 7.0 * core_period, latest + 7.0 * core_period);

      // A transfer takes about seven ring_clk cycles and a write made during
      // one waits for the next. Both are given room beyond that.
      if (e <= busy_until)
        busy_until = e + 18.0 * ring_period;
      else
        busy_until = e + 10.0 * ring_period;
    endfunction

    function void ring_reset();
      for (int c = 0; c < CHAINS; c++)
        chain[c].add(0, NEVER, NEVER);
      busy_until = NEVER;
    endfunction

    // A core reset drops every word in flight, and the restart header waits
    // for a transfer after release, so later words carry the register value.
    function void core_reset();
      for (int c = 0; c < CHAINS; c++)
        chain[c].settle();
      busy_until = NEVER;
    endfunction

    // Both resets high at time t. The copy takes the transfer after release
    // within 16 ring_clk cycles.
    function void released(realtime t);
      for (int c = 0; c < CHAINS; c++)
        chain[c].place_pending(t + 5.0 * core_period, t + 16.0 * ring_period + 7.0 * core_period);
      busy_until = t + 26.0 * ring_period;
    endfunction

    function void count(int kind);
      if (kind == 1)
        kept_inside++;
      else if (kind == 2)
        taken_inside++;
    endfunction
  endclass

  // ==========================================================================
  // Beam tracker
  // ==========================================================================
  class beam_tracker;
    bit         known;
    logic [9:0] current [CHAINS];

    function new();
      forget();
    endfunction

    function void forget();
      known = 0;
      for (int c = 0; c < CHAINS; c++)
        current[c] = '0;
    endfunction

    // Chains that switch into a symbol, and the beams that follow
    function void switches(symbol_record previous, symbol_record next, output bit result [CHAINS]);
      for (int c = 0; c < CHAINS; c++) begin
        if (!known)
          result[c] = 1;
        else if (next.start_kind == START_CONTINUE && previous != null)
          result[c] = next.beam[c] != previous.beam[c];
        else
          result[c] = next.beam[c] != current[c];
      end
    endfunction

    function void commit(int c, logic [9:0] beam);
      current[c] = beam;
    endfunction
  endclass

endpackage
