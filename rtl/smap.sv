// ============================================================================
// smap.sv
// Downlink hybrid-beamforming stream mapper, top level
// ============================================================================

module smap
  import smap_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic                 core_clk,
  input  logic                 core_rst_n,
  input  logic                 fh_clk,
  input  logic                 fh_rst_n,
  input  logic                 ring_clk,
  input  logic                 ring_rst_n,

  input  logic [255:0]         ingress_data,
  input  logic                 ingress_valid,
  output logic [LANES:0]       ingress_credit,

  output logic [127:0]         egress_data,
  output logic [3:0]           egress_valid,
  output logic [3:0]           egress_symbol_start,
  output logic [39:0]          beam_command,
  output logic [3:0]           beam_strobe,

  input  logic [7:0]           ring_in,
  output logic [7:0]           ring_out,

  input  logic                 scan_en,
  input  logic                 test_mode,
  input  logic [15:0]          scan_in,
  output logic [15:0]          scan_out
);

  // --------------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------------
  localparam int CARRIERS = LANES / 4;
  localparam int STREAMS  = LANES;
  localparam int CLASSES  = LANES + 1;

  // --------------------------------------------------------------------------
  // Resets and reset status crossings
  // --------------------------------------------------------------------------
  logic core_rst;
  logic fh_rst;
  logic ring_rst;
  logic fh_core_down;
  logic core_fh_down;
  logic ring_core_down;
  logic core_flush;
  logic fh_clear;

  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .rst       (core_rst)
  );

  reset_sync u_fh_reset (
    .clk       (fh_clk),
    .rst_n     (fh_rst_n),
    .test_mode (test_mode),
    .rst       (fh_rst)
  );

  reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_n     (ring_rst_n),
    .test_mode (test_mode),
    .rst       (ring_rst)
  );

  sync_cell #(.RESET_VALUE(1'b1)) u_core_down_fh (
    .clk (fh_clk),
    .rst (fh_rst),
    .d   (core_rst),
    .q   (fh_core_down)
  );

  sync_cell #(.RESET_VALUE(1'b1)) u_fh_down_core (
    .clk (core_clk),
    .rst (core_rst),
    .d   (fh_rst),
    .q   (core_fh_down)
  );

  sync_cell #(.RESET_VALUE(1'b1)) u_core_down_ring (
    .clk (ring_clk),
    .rst (ring_rst),
    .d   (core_rst),
    .q   (ring_core_down)
  );

  // A reset of either side of the fronthaul crossing clears both sides
  assign core_flush = core_rst | core_fh_down;
  assign fh_clear   = fh_rst | fh_core_down;

  // --------------------------------------------------------------------------
  // Regional clocks
  // --------------------------------------------------------------------------
  logic [5:0]         gclk;
  logic [5:0]         region_open;
  logic [5:0]         seq_wake;
  logic [LANES-1:0]   rec_valid;
  logic               loader_busy;
  logic [3:0]         egress_busy;
  logic               tracker_busy;
  logic               fh_pending;

  clock_regions #(.LANES(LANES)) u_clock_regions (
    .clk          (core_clk),
    .rst          (core_flush),
    .scan_en      (scan_en),
    .seq_wake     (seq_wake),
    .rec_valid    (rec_valid),
    .loader_busy  (loader_busy),
    .egress_busy  (egress_busy),
    .tracker_busy (tracker_busy),
    .fh_pending   (fh_pending),
    .gclk         (gclk),
    .region_open  (region_open)
  );

  // --------------------------------------------------------------------------
  // Register ring
  // --------------------------------------------------------------------------
  logic [1:0] cfg_carriers;
  logic [8:0] cfg_subband;
  logic [7:0] cfg_pre;
  logic [9:0] cfg_post;
  logic [3:0] cfg_mute;
  logic [3:0] cfg_immediate;
  logic       cfg_valid;

  ring_node u_ring_node (
    .ring_clk      (ring_clk),
    .ring_rst      (ring_rst),
    .core_down     (ring_core_down),
    .ring_in       (ring_in),
    .ring_out      (ring_out),
    .core_clk      (core_clk),
    .core_rst      (core_rst),
    .cfg_carriers  (cfg_carriers),
    .cfg_subband   (cfg_subband),
    .cfg_pre       (cfg_pre),
    .cfg_post      (cfg_post),
    .cfg_mute      (cfg_mute),
    .cfg_immediate (cfg_immediate),
    .cfg_valid     (cfg_valid)
  );

  // --------------------------------------------------------------------------
  // Ingress unpack
  // --------------------------------------------------------------------------
  logic [STREAMS-1:0]    lb_wr_valid;
  logic [STREAMS*64-1:0] lb_wr_data;
  logic [STREAMS-1:0]    lb_wr_ready;
  logic [STREAMS-1:0]    lb_nonempty;
  logic                  pb_wr_valid;
  logic [PBEAT_W-1:0]    pb_wr_data;
  logic                  pb_wr_ready;
  logic                  pb_nonempty;

  ingress_unpack #(.STREAMS(STREAMS), .CLASSES(CLASSES)) u_ingress_unpack (
    .clk            (fh_clk),
    .scan_en        (scan_en),
    .rst            (fh_rst),
    .core_down      (fh_core_down),
    .ingress_data   (ingress_data),
    .ingress_valid  (ingress_valid),
    .ingress_credit (ingress_credit),
    .lb_wr_valid    (lb_wr_valid),
    .lb_wr_data     (lb_wr_data),
    .lb_wr_ready    (lb_wr_ready),
    .lb_nonempty    (lb_nonempty),
    .pb_wr_valid    (pb_wr_valid),
    .pb_wr_data     (pb_wr_data),
    .pb_wr_ready    (pb_wr_ready),
    .pb_nonempty    (pb_nonempty),
    .fh_pending     (fh_pending)
  );

  // --------------------------------------------------------------------------
  // Layer buffers, one per (carrier, layer) stream
  // --------------------------------------------------------------------------
  logic [STREAMS-1:0]    lb_rd_en;
  logic [STREAMS*64-1:0] lb_rd_data;
  logic [STREAMS-1:0]    lb_rd_available;

  for (genvar s = 0; s < STREAMS; s++) begin : g_stream
    layer_buffer u_layer_buffer (
      .scan_en      (scan_en),
      .wr_clk       (fh_clk),
      .wr_rst       (fh_clear),
      .wr_valid     (lb_wr_valid[s]),
      .wr_data      (lb_wr_data[64*s +: 64]),
      .wr_ready     (lb_wr_ready[s]),
      .wr_nonempty  (lb_nonempty[s]),
      .rd_clk       (gclk[5]),
      .rd_rst       (core_flush),
      .rd_en        (lb_rd_en[s]),
      .rd_data      (lb_rd_data[64*s +: 64]),
      .rd_available (lb_rd_available[s])
    );
  end

  // --------------------------------------------------------------------------
  // Precoder loader, set tokens and free list
  // --------------------------------------------------------------------------
  logic                  head_valid;
  logic [7:0]            head_base;
  logic [7:0]            head_symbol;
  logic [39:0]           head_beams;
  logic [1:0]            head_enables;
  logic [5:0]            head_subbands;
  logic [8:0]            head_sbsize;
  logic [7:0]            head_pre;
  logic [9:0]            head_post;
  logic                  head_closed;
  logic [3:0]            head_mute;
  logic                  next_valid;
  logic [7:0]            next_base;
  logic [39:0]           next_beams;
  logic [CARRIERS*6-1:0] head_count;
  logic [CARRIERS*6-1:0] next_count;
  logic                  head_pop;
  logic                  ret_valid;
  logic [7:0]            ret_base;
  logic [7:0]            rec_base;
  logic [5:0]            rec_index;
  logic [191:0]          rec_data;
  logic [LANES-1:0]      rec_ready;
  logic [LANES-1:0]      rec_done;

  precoder_loader #(.LANES(LANES)) u_precoder_loader (
    .fh_clk        (fh_clk),
    .fh_rst        (fh_clear),
    .pb_wr_valid   (pb_wr_valid),
    .pb_wr_data    (pb_wr_data),
    .pb_wr_ready   (pb_wr_ready),
    .pb_nonempty   (pb_nonempty),
    .clk           (core_clk),
    .gclk          (gclk[5]),
    .rst           (core_flush),
    .region_open   (region_open),
    .cfg_carriers  (cfg_carriers),
    .cfg_subband   (cfg_subband),
    .cfg_pre       (cfg_pre),
    .cfg_post      (cfg_post),
    .cfg_mute      (cfg_mute),
    .cfg_valid     (cfg_valid),
    .head_valid    (head_valid),
    .head_base     (head_base),
    .head_symbol   (head_symbol),
    .head_beams    (head_beams),
    .head_enables  (head_enables),
    .head_subbands (head_subbands),
    .head_sbsize   (head_sbsize),
    .head_pre      (head_pre),
    .head_post     (head_post),
    .head_closed   (head_closed),
    .head_mute     (head_mute),
    .next_valid    (next_valid),
    .next_base     (next_base),
    .next_beams    (next_beams),
    .head_count    (head_count),
    .next_count    (next_count),
    .head_pop      (head_pop),
    .ret_valid     (ret_valid),
    .ret_base      (ret_base),
    .rec_valid     (rec_valid),
    .rec_base      (rec_base),
    .rec_index     (rec_index),
    .rec_data      (rec_data),
    .rec_ready     (rec_ready),
    .rec_done      (rec_done),
    .busy          (loader_busy)
  );

  // --------------------------------------------------------------------------
  // Slot sequencer
  // --------------------------------------------------------------------------
  logic                  data_ready;
  logic                  slot_start;
  logic                  slot_new_subband;
  logic [CARRIERS-1:0]   pf_valid;
  logic [7:0]            pf_base;
  logic [5:0]            pf_index;
  logic [LANES-1:0]      shadow_valid;
  logic                  slot_valid;
  logic [11:0]           slot_n;
  logic [1:0]            slot_enables;
  logic                  slot_fresh;
  logic [39:0]           slot_beams;
  logic [39:0]           slot_next_beams;
  logic                  slot_next_known;
  logic [7:0]            slot_pre;
  logic [9:0]            slot_post;

  slot_sequencer #(.LANES(LANES)) u_slot_sequencer (
    .clk              (core_clk),
    .rst              (core_flush),
    .region_open      (region_open),
    .wake             (seq_wake),
    .head_valid       (head_valid),
    .head_base        (head_base),
    .head_beams       (head_beams),
    .head_enables     (head_enables),
    .head_subbands    (head_subbands),
    .head_sbsize      (head_sbsize),
    .head_pre         (head_pre),
    .head_post        (head_post),
    .head_closed      (head_closed),
    .next_valid       (next_valid),
    .next_base        (next_base),
    .next_beams       (next_beams),
    .head_count       (head_count),
    .next_count       (next_count),
    .head_pop         (head_pop),
    .ret_valid        (ret_valid),
    .ret_base         (ret_base),
    .data_ready       (data_ready),
    .slot_start       (slot_start),
    .slot_new_subband (slot_new_subband),
    .pf_valid         (pf_valid),
    .pf_base          (pf_base),
    .pf_index         (pf_index),
    .shadow_valid     (shadow_valid),
    .slot_valid       (slot_valid),
    .slot_n           (slot_n),
    .slot_enables     (slot_enables),
    .slot_fresh       (slot_fresh),
    .slot_beams       (slot_beams),
    .slot_next_beams  (slot_next_beams),
    .slot_next_known  (slot_next_known),
    .slot_pre         (slot_pre),
    .slot_post        (slot_post)
  );

  // --------------------------------------------------------------------------
  // Layer reader and broadcast
  // --------------------------------------------------------------------------
  logic                  bc_valid;
  logic [1:0]            bc_layer;
  logic                  bc_new_subband;
  logic [CARRIERS*32-1:0] bc_sample;

  layer_reader #(.STREAMS(STREAMS)) u_layer_reader (
    .clk              (gclk[5]),
    .rst              (core_flush),
    .rd_en            (lb_rd_en),
    .rd_data          (lb_rd_data),
    .rd_available     (lb_rd_available),
    .data_ready       (data_ready),
    .slot_start       (slot_start),
    .slot_new_subband (slot_new_subband),
    .bc_valid         (bc_valid),
    .bc_layer         (bc_layer),
    .bc_new_subband   (bc_new_subband),
    .bc_sample        (bc_sample)
  );

  // --------------------------------------------------------------------------
  // MAC lanes, lane 4k + c serves carrier k and chain c
  // --------------------------------------------------------------------------
  logic [LANES-1:0]    y_valid;
  logic [LANES*32-1:0] y_data;

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    mac_lane u_lane (
      .clk            (gclk[(i / 4) * 2 + (i % 4) / 2]),
      .rst            (core_flush),
      .scan_en        (scan_en),
      .rec_valid      (rec_valid[i]),
      .rec_base       (rec_base),
      .rec_index      (rec_index),
      .rec_data       (rec_data[96 * (i % 2) +: 96]),
      .rec_ready      (rec_ready[i]),
      .rec_done       (rec_done[i]),
      .pf_valid       (pf_valid[i / 4]),
      .pf_base        (pf_base),
      .pf_index       (pf_index),
      .shadow_valid   (shadow_valid[i]),
      .x_valid        (bc_valid),
      .x_layer        (bc_layer),
      .x_new_subband  (bc_new_subband),
      .x_sample       (bc_sample[32 * (i / 4) +: 32]),
      .y_valid        (y_valid[i]),
      .y_data         (y_data[32*i +: 32])
    );
  end

  // --------------------------------------------------------------------------
  // Beam tracker and mask
  // --------------------------------------------------------------------------
  logic       m_valid;
  logic [3:0] m_zero;
  logic [1:0] m_enables;
  logic       m_symbol_start;

  beam_tracker u_beam_tracker (
    .clk             (gclk[4]),
    .rst             (core_flush),
    .slot_valid      (slot_valid),
    .slot_n          (slot_n),
    .slot_enables    (slot_enables),
    .slot_fresh      (slot_fresh),
    .slot_beams      (slot_beams),
    .slot_next_beams (slot_next_beams),
    .slot_next_known (slot_next_known),
    .slot_pre        (slot_pre),
    .slot_post       (slot_post),
    .head_mute       (head_mute),
    .immediate_mute  (cfg_immediate),
    .m_valid         (m_valid),
    .m_zero          (m_zero),
    .m_enables       (m_enables),
    .m_symbol_start  (m_symbol_start),
    .beam_command    (beam_command),
    .beam_strobe     (beam_strobe),
    .busy            (tracker_busy)
  );

  // --------------------------------------------------------------------------
  // Chain egress, one per RF chain
  // --------------------------------------------------------------------------
  for (genvar c = 0; c < CHAINS; c++) begin : g_chain
    logic [31:0] carrier1_data;

    if (CARRIERS > 1) begin : g_pair
      assign carrier1_data = y_data[32 * (4 + c) +: 32];
    end else begin : g_single
      assign carrier1_data = '0;
    end

    chain_egress #(.CARRIERS(CARRIERS)) u_egress (
      .clk                 (gclk[4]),
      .rst                 (core_flush),
      .scan_en             (scan_en),
      .y_valid             (y_valid[c]),
      .y0                  (y_data[32*c +: 32]),
      .y1                  (carrier1_data),
      .m_valid             (m_valid),
      .m_zero              (m_zero[c]),
      .m_enables           (m_enables),
      .m_symbol_start      (m_symbol_start),
      .egress_data         (egress_data[32*c +: 32]),
      .egress_valid        (egress_valid[c]),
      .egress_symbol_start (egress_symbol_start[c]),
      .busy                (egress_busy[c])
    );
  end

  // --------------------------------------------------------------------------
  // Scan outputs, driven by the stitched chains in the layout
  // --------------------------------------------------------------------------
  assign scan_out = '0;

endmodule
