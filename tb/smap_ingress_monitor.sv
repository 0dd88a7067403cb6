// ============================================================================
// smap_ingress_monitor.sv
// Credit protocol and beat order seen on the west port
// ============================================================================

`timescale 1ns/1ps

module smap_ingress_monitor (
  input  logic         fh_clk,
  input  logic         fh_rst_n,
  input  logic         core_rst_n,
  input  logic [255:0] ingress_data,
  input  logic         ingress_valid,
  input  logic [8:0]   ingress_credit
);

  import smap_model_pkg::*;
  import smap_tb_pkg::*;

  // ==========================================================================
  // Credit state
  // ==========================================================================
  int  outstanding    [CLASSES];
  int  pulses         [CLASSES];
  bit  first_seen     [CLASSES];
  int  release_edges;
  int  reset_edges;
  bit  released_once;
  bit  low_after_edge = 0;
  int  both_high_edges = 0;

  // ==========================================================================
  // Order state, restarted at each set header after a reset
  // ==========================================================================
  class header_state;
    logic [7:0] number;
    int         size;
    int         precoders [CARRIERS];
    int         streams_done;
  endclass

  bit          synced;
  header_state headers [$];
  int          class_index;
  bit          class_closed;
  bit          stream_synced [STREAMS];
  int          stream_header [STREAMS];
  int          stream_next_rb[STREAMS];
  int          restart_base;

  initial begin
    release_edges = 0;
    reset_edges   = 0;
    released_once = 0;
    synced        = 0;
    for (int c = 0; c < CLASSES; c++) begin
      outstanding[c] = 0;
      pulses[c]      = 0;
      first_seen[c]  = 0;
    end
  end

  function automatic void lose_order();
    synced = 0;
    headers.delete();
    for (int i = 0; i < STREAMS; i++)
      stream_synced[i] = 0;
  endfunction

  // ==========================================================================
  // Order rules
  // ==========================================================================
  function automatic int position(int i);
    if (!stream_synced[i])
      return restart_base;
    return stream_header[i] * RBS + stream_next_rb[i];
  endfunction

  function automatic int open_symbols();
    int count;
    count = 0;
    foreach (headers[h])
      if (headers[h].streams_done < STREAMS)
        count++;
    return count;
  endfunction

  function automatic void class_complete(string what);
    int h;
    h = class_index;
    if (h < 0 || class_closed)
      return;
    for (int k = 0; k < CARRIERS; k++)
      if (headers[h].precoders[k] != 2 * subband_count(headers[h].size))
        fail($sformatf("%s after %0d of %0d precoder beats of carrier %0d, symbol %0d", what,
                       headers[h].precoders[k], 2 * subband_count(headers[h].size), k, headers[h].number));
  endfunction

  function automatic void set_header(logic [255:0] beat);
    int size;
    header_state state;
    if (beat[219:51] != '0)
      fail("set header payload bits 219 to 51 are not zero");
    if (synced)
      class_complete("set header");
    size = effective_subband(int'(beat[50:42]), int'(node_registers.subband[8:0]));
    if (!synced) begin
      restart_edge_seen = both_high_edges;
      if (both_high_edges < 8)
        fail($sformatf("restart header of symbol %0d sampled on fh_clk edge %0d after the resets, before the 8th",
                       beat[250:243], both_high_edges));
      synced       = 1;
      restart_base = 0;
      for (int i = 0; i < STREAMS; i++) begin
        stream_synced[i]  = 0;
        stream_header[i]  = 0;
        stream_next_rb[i] = 0;
      end
    end
    state = new();
    state.number       = beat[250:243];
    state.size         = size;
    state.precoders[0] = 0;
    state.precoders[1] = 0;
    state.streams_done = 0;
    headers.push_back(state);
    class_index  = headers.size() - 1;
    class_closed = 0;
    if (open_symbols() > 3)
      fail($sformatf("set header of symbol %0d opens a fourth symbol", beat[250:243]));
  endfunction

  function automatic void precoder(logic [255:0] beat);
    int k;
    int s;
    int p;
    int h;
    k = int'(beat[253]);
    s = int'(beat[242:234]);
    p = int'(beat[251]);
    h = class_index;
    if (beat[219:192] != '0)
      fail("precoder beat bits 219 to 192 are not zero");
    if (class_closed || headers[h].number != beat[250:243]) begin
      fail($sformatf("precoder beat of symbol %0d outside its symbol's class 8 beats", beat[250:243]));
      return;
    end
    if (2 * s + p != headers[h].precoders[k])
      fail($sformatf("precoder beat carrier %0d subband %0d pair %0d out of order (expected beat %0d)",
                     k, s, p, headers[h].precoders[k]));
    headers[h].precoders[k]++;
  endfunction

  function automatic void layer(logic [255:0] beat);
    int i;
    int rb;
    int h;
    int low;
    int high;
    logic [7:0] number;
    i      = 4 * int'(beat[253]) + int'(beat[252:251]);
    rb     = int'(beat[242:234]);
    number = beat[250:243];

    if (!stream_synced[i]) begin
      if (rb != 0 || number != headers[0].number)
        return;
      stream_synced[i] = 1;
      stream_header[i] = 0;
    end else if (stream_next_rb[i] == RBS) begin
      stream_header[i]++;
      stream_next_rb[i] = 0;
    end

    h = stream_header[i];
    if (h >= headers.size() || headers[h].number != number) begin
      fail($sformatf("stream %0d sends symbol %0d before its set header", i, number));
      return;
    end
    if (rb != stream_next_rb[i])
      fail($sformatf("stream %0d sends resource block %0d, expected %0d", i, rb, stream_next_rb[i]));
    if (headers[h].precoders[i / 4] < 2 * subband_of(rb, headers[h].size) + 2)
      fail($sformatf("stream %0d resource block %0d of symbol %0d before both precoder beats of its subband",
                     i, rb, number));
    stream_next_rb[i] = rb + 1;
    if (rb == RBS - 1)
      headers[h].streams_done++;

    low  = position(0);
    high = low;
    for (int t = 1; t < STREAMS; t++) begin
      if (position(t) < low)
        low = position(t);
      if (position(t) > high)
        high = position(t);
    end
    if (high - low > 16)
      fail($sformatf("stream lead %0d resource blocks", high - low));
  endfunction

  function automatic void closing(logic [255:0] beat);
    if (beat[233:0] != '0)
      fail("closing header payload is not zero");
    class_complete("closing header");
    class_closed = 1;
  endfunction

  // The last symbol of the run ends its burst
  function automatic void final_check();
    if (synced && headers.size() > 0 && !class_closed)
      fail($sformatf("no closing header follows symbol %0d, the last of the run",
                     headers[headers.size() - 1].number));
  endfunction

  // ==========================================================================
  // Per-cycle check
  // ==========================================================================
  always @(posedge fh_clk) begin
    if (ingress_valid && low_after_edge)
      fail("beat sent while fh_rst_n is low");
    low_after_edge = !fh_rst_n;
    if (!fh_rst_n || !core_rst_n)
      both_high_edges = 0;
    else if (both_high_edges < 1000)
      both_high_edges++;
    if (!fh_rst_n) begin
      reset_edges++;
      if (released_once && reset_edges > 1 && ingress_credit != '0)
        fail($sformatf("ingress_credit %09b while fh_rst_n is low", ingress_credit));
      for (int c = 0; c < CLASSES; c++) begin
        outstanding[c] = 0;
        pulses[c]      = 0;
        first_seen[c]  = 0;
      end
      release_edges = 0;
      released_once = 1;
      lose_order();
    end else begin
      release_edges++;
      reset_edges = 0;
      if (!core_rst_n)
        lose_order();

      // beat of the cycle just ended, against credits of earlier cycles
      if (ingress_valid) begin
        logic [1:0] kind;
        int class_index_of_beat;
        kind = ingress_data[255:254];
        class_index_of_beat = kind == TYPE_LAYER ? 4 * int'(ingress_data[253]) + int'(ingress_data[252:251]) : 8;
        if (outstanding[class_index_of_beat] == 0)
          fail($sformatf("beat of class %0d sent without a credit", class_index_of_beat));
        else
          outstanding[class_index_of_beat]--;
        if (ingress_data[233:220] != '0)
          fail("beat header bits 233 to 220 are not zero");
        if (core_rst_n) begin
          case (kind)
            TYPE_SET:      set_header(ingress_data);
            TYPE_PRECODER: if (synced) precoder(ingress_data);
            TYPE_LAYER:    if (synced) layer(ingress_data);
            default:       if (synced) closing(ingress_data);
          endcase
        end
      end

      // credit pulses of the cycle just ended
      for (int c = 0; c < CLASSES; c++) begin
        if (ingress_credit[c]) begin
          if (!first_seen[c]) begin
            first_seen[c] = 1;
            if (release_edges - 1 < 3 || release_edges - 1 > 8)
              fail($sformatf("first credit of class %0d starts on fh_clk edge %0d after release",
                             c, release_edges - 1));
          end
          outstanding[c]++;
          pulses[c]++;
          if (outstanding[c] > 2)
            fail($sformatf("class %0d holds %0d credits for two staging slots", c, outstanding[c]));
        end
      end

      if (release_edges == 16)
        for (int c = 0; c < CLASSES; c++)
          if (pulses[c] < 2)
            fail($sformatf("class %0d received %0d credits in the 15 fh_clk cycles after release",
                           c, pulses[c]));
    end
  end

endmodule
