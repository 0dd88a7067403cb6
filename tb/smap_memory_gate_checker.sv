// ============================================================================
// smap_memory_gate_checker.sv
// Memory clock pin edges against the accesses of each port
// ============================================================================

module smap_memory_gate_checker
  import smap_tb_pkg::*;
#(
  parameter int LANES   = 8,
  parameter int STREAMS = 8,
  parameter int CHAINS  = 4
) (
  input  logic               core_clk,
  input  logic               fh_clk,
  input  logic               core_flush,
  input  logic               fh_clear,
  input  logic               test_enable,
  input  logic [5:0]         region_clk,

  input  logic [LANES-1:0]   set_clk,
  input  logic [LANES-1:0]   set_access,
  input  logic [STREAMS-1:0] layer_write_clk,
  input  logic [STREAMS-1:0] layer_write_access,
  input  logic [STREAMS-1:0] layer_read_clk,
  input  logic [STREAMS-1:0] layer_read_access,
  input  logic [CHAINS-1:0]  fifo_write_clk,
  input  logic [CHAINS-1:0]  fifo_write_access,
  input  logic [CHAINS-1:0]  fifo_read_clk,
  input  logic [CHAINS-1:0]  fifo_read_access
);

  // --------------------------------------------------------------------------
  // Ports
  // --------------------------------------------------------------------------
  typedef enum int {SET_RAM, LAYER_WRITE, LAYER_READ, FIFO_WRITE, FIFO_READ} kind_t;
  typedef enum int {LOST, SPURIOUS, CLOSED, DOUBLE} check_t;

  localparam int KINDS       = 5;
  localparam int CHECKS      = 4;
  localparam int REGIONS     = 6;
  localparam int R_EGRESS    = 4;
  localparam int R_READER    = 5;
  localparam int CORE_PORTS  = LANES + STREAMS + 2 * CHAINS;
  localparam int FAILS_EACH  = 4;

  // Core ports in the order set RAMs, layer reads, FIFO writes, FIFO reads
  logic [CORE_PORTS-1:0] core_pin;
  logic [CORE_PORTS-1:0] core_access;

  assign core_pin    = {fifo_read_clk, fifo_write_clk, layer_read_clk, set_clk};
  assign core_access = {fifo_read_access, fifo_write_access, layer_read_access, set_access};

  function automatic kind_t core_kind(int p);
    if (p < LANES)
      return SET_RAM;
    if (p < LANES + STREAMS)
      return LAYER_READ;
    if (p < LANES + STREAMS + CHAINS)
      return FIFO_WRITE;
    return FIFO_READ;
  endfunction

  function automatic int core_index(int p);
    if (p < LANES)
      return p;
    if (p < LANES + STREAMS)
      return p - LANES;
    if (p < LANES + STREAMS + CHAINS)
      return p - LANES - STREAMS;
    return p - LANES - STREAMS - CHAINS;
  endfunction

  // Lanes 2g and 2g + 1 stand in region g
  function automatic int core_region(int p);
    case (core_kind(p))
      SET_RAM:    return core_index(p) / 2;
      LAYER_READ: return R_READER;
      default:    return R_EGRESS;
    endcase
  endfunction

  function automatic string kind_name(int kind);
    case (kind)
      SET_RAM:     return "set_ram";
      LAYER_WRITE: return "layer_write";
      LAYER_READ:  return "layer_read";
      FIFO_WRITE:  return "fifo_write";
      default:     return "fifo_read";
    endcase
  endfunction

  function automatic string port_name(kind_t kind, int index);
    case (kind)
      SET_RAM:     return $sformatf("set RAM of lane %0d", index);
      LAYER_WRITE: return $sformatf("layer buffer %0d write port", index);
      LAYER_READ:  return $sformatf("layer buffer %0d read port", index);
      FIFO_WRITE:  return $sformatf("output FIFO %0d write port", index);
      default:     return $sformatf("output FIFO %0d read port", index);
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // Edge counts
  // --------------------------------------------------------------------------
  // Gated clocks rise in the time step of their source, so each pin's edges
  // are counted where they happen and compared at the next falling edge of
  // the ungated clock.
  int unsigned core_pin_count   [CORE_PORTS];
  int unsigned write_pin_count  [STREAMS];
  int unsigned region_count     [REGIONS];

  for (genvar p = 0; p < CORE_PORTS; p++) begin : g_core_port
    int unsigned count = 0;
    always @(posedge core_pin[p])
      count++;
    assign core_pin_count[p] = count;
  end

  for (genvar s = 0; s < STREAMS; s++) begin : g_write_port
    int unsigned count = 0;
    always @(posedge layer_write_clk[s])
      count++;
    assign write_pin_count[s] = count;
  end

  for (genvar r = 0; r < REGIONS; r++) begin : g_region
    int unsigned count = 0;
    always @(posedge region_clk[r])
      count++;
    assign region_count[r] = count;
  end

  // --------------------------------------------------------------------------
  // Figures of the run
  // --------------------------------------------------------------------------
  longint edges         [KINDS];
  longint accesses      [KINDS];
  longint after_gap     [KINDS];
  longint after_reset_1 [KINDS];
  longint after_reset_2 [KINDS];
  longint reset_edges   [KINDS];
  longint core_cycles;
  longint fh_cycles;
  int     core_resets;
  int     fh_resets;
  int     fails [KINDS][CHECKS];
  bit     announced;

  initial begin
    for (int k = 0; k < KINDS; k++) begin
      edges[k]         = 0;
      accesses[k]      = 0;
      after_gap[k]     = 0;
      after_reset_1[k] = 0;
      after_reset_2[k] = 0;
      reset_edges[k]   = 0;
      for (int c = 0; c < CHECKS; c++)
        fails[k][c] = 0;
    end
    core_cycles = 0;
    fh_cycles   = 0;
    core_resets = 0;
    fh_resets   = 0;
  end

  // The simulator stops at the first $error, so the bench's own error line
  // goes out first.
  function automatic void report(kind_t kind, check_t check, string message);
    if (fails[kind][check] < FAILS_EACH) begin
      fail($sformatf("memory gate: %s", message));
      $error("ERROR memory gate: %s", message);
    end
    fails[kind][check]++;
  endfunction

  function automatic void announce();
    if (!announced)
      note("memory gate checks armed");
    announced = 1;
  endfunction

  // --------------------------------------------------------------------------
  // One cycle of a port
  // --------------------------------------------------------------------------
  // The cycle ends with the edge just counted, and the access is the one
  // sampled in that cycle. A port is checked from the first edge that its
  // clock took in a reset, since its registers hold their power-up values
  // until then. In a reset cycle before that edge the layer buffer ports may
  // be clocked without an access: their gates open on wr_valid and rd_en,
  // which the reset clears only at that edge.
  function automatic void check_cycle(kind_t kind, int index, int unsigned pin_edges, bit region_edge,
                                      bit accessed, bit reset_pending, int since_reset, bit tested,
                                      bit edge_before);
    string name;
    name = port_name(kind, index);

    if (pin_edges > 1)
      report(kind, DOUBLE, $sformatf("%s took %0d edges in one cycle", name, pin_edges));

    if (pin_edges > 0 && !region_edge)
      report(kind, CLOSED, $sformatf("%s took an edge while its region was closed", name));

    if (accessed && region_edge && pin_edges == 0)
      report(kind, LOST, $sformatf("%s accessed without an edge at its clock pin", name));

    if (pin_edges > 0 && region_edge && !accessed && !tested) begin
      if (reset_pending && (kind == LAYER_WRITE || kind == LAYER_READ))
        reset_edges[kind]++;
      else
        report(kind, SPURIOUS, $sformatf("%s clocked in a cycle without an access", name));
    end

    if (pin_edges > 0)
      edges[kind]++;

    if (accessed && region_edge) begin
      accesses[kind]++;
      if (!edge_before)
        after_gap[kind]++;
      if (since_reset == 1)
        after_reset_1[kind]++;
      if (since_reset == 2)
        after_reset_2[kind]++;
    end
  endfunction

  // --------------------------------------------------------------------------
  // Core domain
  // --------------------------------------------------------------------------
  int unsigned core_pin_seen     [CORE_PORTS];
  int unsigned region_seen       [REGIONS];
  bit          core_accessed     [CORE_PORTS];
  bit          core_edge_before  [CORE_PORTS];
  bit          core_port_armed   [CORE_PORTS];
  bit          core_reset_taken  [CORE_PORTS];
  bit          core_armed;
  bit          core_reset_q;
  bit          core_test_q;
  int          core_since_reset;
  int          core_since_q;

  always @(negedge core_clk) begin
    int unsigned pin_edges;
    bit          region_edge [REGIONS];
    bit          clocked;
    bit          tested;

    for (int r = 0; r < REGIONS; r++) begin
      region_edge[r] = region_count[r] != region_seen[r];
      region_seen[r] = region_count[r];
    end
    tested = core_test_q || test_enable !== 1'b0;

    for (int p = 0; p < CORE_PORTS; p++) begin
      pin_edges = core_pin_count[p] - core_pin_seen[p];
      core_pin_seen[p] = core_pin_count[p];
      clocked = region_edge[core_region(p)];
      if (core_port_armed[p])
        check_cycle(core_kind(p), core_index(p), pin_edges, clocked, core_accessed[p],
                    core_reset_q && !core_reset_taken[p], core_since_q, tested, core_edge_before[p]);
      if (core_reset_q && clocked) begin
        core_reset_taken[p] = 1;
        core_port_armed[p]  = 1;
      end
      if (!core_reset_q)
        core_reset_taken[p] = 0;
      core_edge_before[p] = pin_edges > 0;
      core_accessed[p]    = core_access[p] === 1'b1;
    end

    // Cycle of the samples taken above
    if (core_flush === 1'b1) begin
      if (!core_reset_q)
        core_resets++;
      core_armed       = 1;
      core_since_reset = 0;
      announce();
    end else if (core_armed) begin
      core_since_reset++;
    end
    if (core_armed)
      core_cycles++;
    core_reset_q = core_flush === 1'b1;
    core_since_q = core_since_reset;
    core_test_q  = test_enable !== 1'b0;
  end

  // --------------------------------------------------------------------------
  // fh domain
  // --------------------------------------------------------------------------
  int unsigned write_pin_seen    [STREAMS];
  bit          write_accessed    [STREAMS];
  bit          write_edge_before [STREAMS];
  bit          fh_armed;
  bit          fh_port_armed;
  bit          fh_reset_q;
  bit          fh_reset_taken;
  bit          fh_test_q;
  int          fh_since_reset;
  int          fh_since_q;

  // fh_clk is ungated, so the first reset cycle ends with the reset edge
  always @(negedge fh_clk) begin
    int unsigned pin_edges;
    bit          tested;

    tested = fh_test_q || test_enable !== 1'b0;

    for (int s = 0; s < STREAMS; s++) begin
      pin_edges = write_pin_count[s] - write_pin_seen[s];
      write_pin_seen[s] = write_pin_count[s];
      if (fh_port_armed)
        check_cycle(LAYER_WRITE, s, pin_edges, 1'b1, write_accessed[s], fh_reset_q && !fh_reset_taken,
                    fh_since_q, tested, write_edge_before[s]);
      write_edge_before[s] = pin_edges > 0;
      write_accessed[s]    = layer_write_access[s] === 1'b1;
    end
    fh_reset_taken = fh_reset_q;
    if (fh_reset_q)
      fh_port_armed = 1;

    // Cycle of the samples taken above
    if (fh_clear === 1'b1) begin
      if (!fh_reset_q)
        fh_resets++;
      fh_armed       = 1;
      fh_since_reset = 0;
      announce();
    end else if (fh_armed) begin
      fh_since_reset++;
    end
    if (fh_armed)
      fh_cycles++;
    fh_reset_q = fh_clear === 1'b1;
    fh_since_q = fh_since_reset;
    fh_test_q  = test_enable !== 1'b0;
  end

  // --------------------------------------------------------------------------
  // Figures
  // --------------------------------------------------------------------------
  function automatic int ports_of(kind_t kind);
    case (kind)
      SET_RAM:                 return LANES;
      LAYER_WRITE, LAYER_READ: return STREAMS;
      default:                 return CHAINS;
    endcase
  endfunction

  final begin
    real    duty;
    longint cycles;

    for (int k = 0; k < KINDS; k++) begin
      cycles = kind_t'(k) == LAYER_WRITE ? fh_cycles : core_cycles;
      duty   = cycles > 0 ? 100.0 * real'(edges[k]) / (real'(cycles) * real'(ports_of(kind_t'(k)))) : 0.0;
      $display("FIGURE memory_edges_%s %0d", kind_name(k), edges[k]);
      $display("FIGURE memory_accesses_%s %0d", kind_name(k), accesses[k]);
      $display("FIGURE memory_duty_%s %0.2f", kind_name(k), duty);
    end

    // Accesses in the first cycle after a gate opens or after a reset
    $display("FIGURE memory_core_resets %0d", core_resets);
    $display("FIGURE memory_fh_resets %0d", fh_resets);
    for (int k = 0; k < KINDS; k++) begin
      $display("FIGURE memory_after_gap_%s %0d", kind_name(k), after_gap[k]);
      $display("FIGURE memory_after_reset_1_%s %0d", kind_name(k), after_reset_1[k]);
      $display("FIGURE memory_after_reset_2_%s %0d", kind_name(k), after_reset_2[k]);
      $display("FIGURE memory_reset_edges_%s %0d", kind_name(k), reset_edges[k]);
    end
  end

endmodule
