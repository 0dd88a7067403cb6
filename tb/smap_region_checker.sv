// ============================================================================
// smap_region_checker.sv
// Regional clock enables against the work of their units
// ============================================================================

module smap_region_checker
  import smap_tb_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic             clk,
  input  logic             flush,
  input  real              core_period_ns,
  input  real              fh_period_ns,

  input  logic [5:0]       region_open,

  input  logic [5:0]       seq_wake,
  input  logic [LANES-1:0] rec_valid,
  input  logic [3:0]       egress_busy,
  input  logic             tracker_busy,
  input  logic             loader_busy,
  input  logic             fh_pending_core,

  input  logic             slot_want,
  input  logic             first_slot,
  input  logic [1:0]       head_enables,
  input  logic [1:0]       pf_want,
  input  logic [1:0]       pf_busy,
  input  logic             slot_start,
  input  logic             slot_new_subband,
  input  logic [1:0]       slot_enables,

  input  logic [LANES-1:0] write_pending,
  input  logic [LANES-1:0] lane_writing,
  input  logic [LANES-1:0] lane_fetching,
  input  logic             loader_beat,
  input  logic             reader_work,
  input  logic             egress_work,
  input  logic             tracker_work,
  input  logic             fh_holds_data
);

  // --------------------------------------------------------------------------
  // Figures
  // --------------------------------------------------------------------------
  localparam int REGIONS      = 6;
  localparam int READER       = 5;
  localparam int EGRESS       = 4;
  localparam int HOLD         = 16;
  localparam int CLOSE        = HOLD + 1;
  localparam int SYNC_STAGES  = 2;
  localparam int PHASE        = 1;
  localparam int LANE_SLOT    = 12;
  localparam int EGRESS_SLOT  = 14;
  localparam int READER_SLOT  = 5;
  localparam int FAILS_EACH   = 4;
  localparam int CHECKS       = 5;

  typedef enum int {ENABLE, WORKING, WAITING, IDLE, FH_SIDE} check_t;

  // fh_pending follows the fh side up to two fh_clk edges late, fh_lag
  // core_clk cycles at the running periods. The synchronizer stages, the
  // enable register and one cycle of sampling phase come on top, and the
  // hold as well before R5 may close.
  int fh_lag;
  int fh_close;
  int fh_open;

  always_comb begin
    fh_lag   = int'($ceil(2.0 * fh_period_ns / core_period_ns));
    fh_close = fh_lag + SYNC_STAGES + CLOSE + PHASE;
    fh_open  = fh_lag + SYNC_STAGES + 1 + PHASE;
  end

  // --------------------------------------------------------------------------
  // Work of each region
  // --------------------------------------------------------------------------
  logic [REGIONS-1:0] wake_term;
  logic [REGIONS-1:0] requested;
  logic [REGIONS-1:0] direct_request;
  logic [REGIONS-1:0] in_flight;
  logic [REGIONS-1:0] any_work;
  logic [1:0]         lanes_needed;
  logic [1:0]         slot_lanes;

  int lane_slot_left   [2];
  int egress_slot_left;
  int reader_slot_left;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      lanes_needed[k] = head_enables[k] || first_slot;
      slot_lanes[k]   = lane_slot_left[k] > 0;
    end

    for (int g = 0; g < 4; g++) begin
      wake_term[g]      = seq_wake[g] | rec_valid[2*g] | rec_valid[2*g+1];
      requested[g]      = (slot_want && lanes_needed[g/2]) || pf_want[g/2];
      direct_request[g] = rec_valid[2*g] || rec_valid[2*g+1];
      in_flight[g]      = slot_lanes[g/2] || lane_writing[2*g] || lane_writing[2*g+1] ||
                          lane_fetching[2*g] || lane_fetching[2*g+1];
      any_work[g]       = requested[g] || direct_request[g] || in_flight[g] || pf_busy[g/2] ||
                          write_pending[2*g] || write_pending[2*g+1];
    end

    wake_term[EGRESS]      = seq_wake[EGRESS] | (|egress_busy) | tracker_busy;
    requested[EGRESS]      = slot_want;
    direct_request[EGRESS] = 1'b0;
    in_flight[EGRESS]      = egress_slot_left > 0 || egress_work || tracker_work;
    any_work[EGRESS]       = requested[EGRESS] || in_flight[EGRESS];

    wake_term[READER]      = seq_wake[READER] | loader_busy | fh_pending_core;
    requested[READER]      = slot_want;
    direct_request[READER] = loader_busy;
    in_flight[READER]      = reader_slot_left > 0 || reader_work || loader_beat;
    any_work[READER]       = requested[READER] || direct_request[READER] || in_flight[READER];
  end

  // --------------------------------------------------------------------------
  // History
  // --------------------------------------------------------------------------
  // Sampled at the falling edge, where every register of the cycle is settled
  logic [HOLD-1:0] wake_history [REGIONS];
  int              idle_for     [REGIONS];
  int              request_for  [REGIONS];
  int              direct_for   [REGIONS];
  int              fh_idle_for;
  int              fh_held_for;
  int              fails        [REGIONS][CHECKS];
  bit              armed;

  function automatic string region_name(int i);
    return $sformatf("R%0d", i);
  endfunction

  function automatic void report(int i, check_t check, string message);
    if (fails[i][check] < FAILS_EACH)
      fail($sformatf("region %s: %s", region_name(i), message));
    fails[i][check]++;
  endfunction

  always @(negedge clk) begin
    if (flush) begin
      if (!armed)
        note($sformatf("region checks armed, R5 closed by %0d and open by %0d cycles of the fh side",
                       fh_close, fh_open));
      armed = 1;
      for (int i = 0; i < REGIONS; i++) begin
        wake_history[i] = '1;
        idle_for[i]     = 0;
        request_for[i]  = 0;
        direct_for[i]   = 0;
      end
      fh_idle_for      = 0;
      fh_held_for      = 0;
      lane_slot_left   = '{0, 0};
      egress_slot_left = 0;
      reader_slot_left = 0;
    end else if (armed) begin
      // Slots in flight, from their start cycle S
      for (int k = 0; k < 2; k++)
        if (lane_slot_left[k] > 0)
          lane_slot_left[k]--;
      if (egress_slot_left > 0)
        egress_slot_left--;
      if (reader_slot_left > 0)
        reader_slot_left--;
      if (slot_start) begin
        for (int k = 0; k < 2; k++)
          if (slot_enables[k] || slot_new_subband)
            lane_slot_left[k] = LANE_SLOT + 1;
        egress_slot_left = EGRESS_SLOT + 1;
        reader_slot_left = READER_SLOT + 1;
      end

      for (int i = 0; i < REGIONS; i++) begin
        idle_for[i]    = any_work[i] ? 0 : idle_for[i] + 1;
        request_for[i] = requested[i] ? request_for[i] + 1 : 0;
        direct_for[i]  = direct_request[i] ? direct_for[i] + 1 : 0;
      end
      fh_idle_for = fh_holds_data ? 0 : fh_idle_for + 1;
      fh_held_for = fh_holds_data ? fh_held_for + 1 : 0;

      check_regions();

      for (int i = 0; i < REGIONS; i++)
        wake_history[i] = {wake_history[i][HOLD-2:0], wake_term[i]};
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  task automatic check_regions();
    for (int i = 0; i < REGIONS; i++) begin
      // Enable timing: set while the wake term is high and for the hold after it
      if (region_open[i] !== |wake_history[i])
        report(i, ENABLE, $sformatf("enable is %b, but its wake term was %s in the last %0d cycles",
                            region_open[i], |wake_history[i] ? "high" : "low", HOLD));

      // Work under way in a closed region
      if (!region_open[i] && in_flight[i])
        report(i, WORKING, "closed in a cycle in which its logic has work");

      // Pending requests open the region and keep it open
      if (!region_open[i] && (request_for[i] > 2 || direct_for[i] > 1))
        report(i, WAITING, $sformatf("closed while a request waits (for %0d cycles)",
                            request_for[i] > direct_for[i] ? request_for[i] : direct_for[i]));
    end

    // Open with no work: lane groups of a disabled carrier in particular
    for (int g = 0; g < 4; g++) begin
      if (region_open[g] && idle_for[g] > CLOSE) begin
        if (!head_enables[g/2])
          report(g, IDLE, $sformatf("open for carrier %0d, which is disabled, %0d cycles after its last first slot, prefetch or record write",
                              g / 2, idle_for[g]));
        else
          report(g, IDLE, $sformatf("open %0d cycles after its last work", idle_for[g]));
      end
    end

    if (region_open[EGRESS] && idle_for[EGRESS] > CLOSE)
      report(EGRESS, IDLE, $sformatf("open %0d cycles after its last slot, word or strobe", idle_for[EGRESS]));

    if (region_open[READER] && idle_for[READER] > CLOSE && fh_idle_for > fh_close)
      report(READER, IDLE, $sformatf("open %0d cycles after its last slot or beat and %0d cycles after the fh side held data",
                               idle_for[READER], fh_idle_for));

    if (!region_open[READER] && fh_held_for > fh_open)
      report(READER, FH_SIDE, $sformatf("closed while the fh side has held data for %0d cycles", fh_held_for));
  endtask

endmodule
