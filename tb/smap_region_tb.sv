// ============================================================================
// smap_region_tb.sv
// Testbench with the region enable checks bound to the RTL
// ============================================================================

`timescale 1ns/1ps

module smap_region_tb;

  localparam int LANES = 8;

  smap_tb u_bench ();

  // ==========================================================================
  // Probes
  // ==========================================================================
  // The names are those of the RTL, so this bench runs on the RTL only.
  logic [LANES-1:0] lane_writing;
  logic [LANES-1:0] lane_fetching;
  logic [3:0]       egress_words;
  logic             reader_work;
  logic             tracker_work;
  logic             fh_holds_data;

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    assign lane_writing[i]  = u_bench.dut.g_lane[i].u_lane.write_state_q != '0;
    assign lane_fetching[i] = u_bench.dut.g_lane[i].u_lane.fetch_step_q != '0;
  end

  for (genvar c = 0; c < 4; c++) begin : g_chain
    assign egress_words[c] = u_bench.dut.g_chain[c].u_egress.s8_valid |
                             u_bench.dut.g_chain[c].u_egress.word_present |
                             u_bench.dut.g_chain[c].u_egress.r1_valid |
                             u_bench.dut.g_chain[c].u_egress.r2_valid |
                             u_bench.dut.g_chain[c].u_egress.r3_valid |
                             u_bench.dut.g_chain[c].u_egress.pair_q;
  end

  assign reader_work = u_bench.dut.u_layer_reader.phase_q != '0 |
                       u_bench.dut.u_layer_reader.out_valid_q |
                       u_bench.dut.u_layer_reader.flank_valid_q;

  assign tracker_work = u_bench.dut.u_beam_tracker.a_valid |
                        u_bench.dut.u_beam_tracker.b_valid |
                        (|u_bench.dut.u_beam_tracker.mask_valid_q) |
                        (|u_bench.dut.u_beam_tracker.strobe_late_q) |
                        (|u_bench.dut.u_beam_tracker.beam_strobe) |
                        (|u_bench.dut.u_beam_tracker.window_q);

  // Staging slots, layer buffers and precoder FIFO as the fh side sees them,
  // taken from the pointers rather than from the FIFO's own flag
  assign fh_holds_data = (|u_bench.dut.u_ingress_unpack.occupied) |
                         (|u_bench.dut.lb_nonempty) |
                         (u_bench.dut.u_precoder_loader.u_fifo.wr_gray_q !=
                          u_bench.dut.u_precoder_loader.u_fifo.rd_gray_seen);

  smap_region_checker #(.LANES(LANES)) u_regions (
    .clk              (u_bench.core_clk),
    .flush            (u_bench.dut.core_flush),
    .core_period_ns   (u_bench.core_period_ns),
    .fh_period_ns     (u_bench.FH_PERIOD_NS),
    .region_open      ({u_bench.dut.u_clock_regions.enable_r5_q, u_bench.dut.u_clock_regions.enable_r4_q,
                        u_bench.dut.u_clock_regions.enable_r3_q, u_bench.dut.u_clock_regions.enable_r2_q,
                        u_bench.dut.u_clock_regions.enable_r1_q, u_bench.dut.u_clock_regions.enable_r0_q}),
    .seq_wake         (u_bench.dut.seq_wake),
    .rec_valid        (u_bench.dut.rec_valid),
    .egress_busy      (u_bench.dut.egress_busy),
    .tracker_busy     (u_bench.dut.tracker_busy),
    .loader_busy      (u_bench.dut.loader_busy),
    .fh_pending_core  (u_bench.dut.u_clock_regions.fh_pending_core),
    .slot_want        (u_bench.dut.u_slot_sequencer.slot_want),
    .first_slot       (u_bench.dut.u_slot_sequencer.first_q),
    .head_enables     (u_bench.dut.head_enables),
    .pf_want          (u_bench.dut.u_slot_sequencer.pf_want),
    .pf_busy          (u_bench.dut.u_slot_sequencer.pf_busy_q),
    .slot_start       (u_bench.dut.slot_start),
    .slot_new_subband (u_bench.dut.slot_new_subband),
    .slot_enables     (u_bench.dut.slot_enables),
    .write_pending    (u_bench.dut.u_precoder_loader.pending_q),
    .lane_writing     (lane_writing),
    .lane_fetching    (lane_fetching),
    .loader_beat      (u_bench.dut.u_precoder_loader.beat_valid_q),
    .reader_work      (reader_work),
    .egress_work      (|egress_words),
    .tracker_work     (tracker_work),
    .fh_holds_data    (fh_holds_data)
  );

endmodule
