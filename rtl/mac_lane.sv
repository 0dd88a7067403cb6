// ============================================================================
// mac_lane.sv
// Complex multiply-accumulate lane with record prefetch
// ============================================================================

module mac_lane
  import smap_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,

  input  logic                   rec_valid,
  input  logic [7:0]             rec_base,
  input  logic [5:0]             rec_index,
  input  logic [RECORD_BITS-1:0] rec_data,
  output logic                   rec_ready,
  output logic                   rec_done,

  input  logic                   pf_valid,
  input  logic [7:0]             pf_base,
  input  logic [5:0]             pf_index,
  output logic                   shadow_valid,

  input  logic                   x_valid,
  input  logic [1:0]             x_layer,
  input  logic                   x_new_subband,
  input  logic [31:0]            x_sample,
  output logic                   y_valid,
  output logic [31:0]            y_data
);

  // --------------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------------
  localparam int SAMPLE_W = 16;
  localparam int COEF_W   = 2 * COEF_BITS;
  localparam int HALF_REC = RECORD_BITS / 3;
  localparam int WORD_W   = 2 * HALF_REC;
  localparam int TERM_W   = SAMPLE_W + COEF_BITS;
  localparam int ACC_W    = TERM_W + 3;
  localparam int FRAC     = COEF_BITS - 1;
  localparam int ROUNDED  = ACC_W - FRAC;

  // Records are packed at 1.5 words each: record r of a set starts at word
  // r + r/2, in the low half of that word for even r and the high half for odd r.
  function automatic logic [7:0] record_address(input logic [7:0] base, input logic [5:0] index);
    logic [6:0] offset;
    offset = {1'b0, index} + {2'b00, index[5:1]};
    return base + {1'b0, offset};
  endfunction

  // --------------------------------------------------------------------------
  // Coefficient memory port
  // --------------------------------------------------------------------------
  logic              ram_enable;
  logic              ram_write;
  logic [7:0]        ram_addr;
  logic [WORD_W-1:0] ram_wdata;
  logic [WORD_W-1:0] ram_rdata;
  logic [WORD_W-1:0] read_q;
  logic              ram_open_q;

  coef_ram u_coef_ram (
    .clk          (clk),
    .clock_enable (ram_open_q),
    .scan_en      (scan_en),
    .enable       (ram_enable),
    .write        (ram_write),
    .addr         (ram_addr),
    .wdata        (ram_wdata),
    .rdata        (ram_rdata)
  );

  // Read data is registered before any logic because of the macro's slow output
  always_ff @(posedge clk) begin
    read_q <= ram_rdata;
  end

  // --------------------------------------------------------------------------
  // Prefetch into the shadow record
  // --------------------------------------------------------------------------
  // One-hot steps: read the first word, read the second, take the first, take the second
  logic [3:0]             fetch_step_q;
  logic [7:0]             fetch_addr_q;
  logic                   fetch_odd_q;
  logic                   fetch_read;
  logic                   shadow_valid_q;
  logic [RECORD_BITS-1:0] shadow_q;
  logic                   take_shadow;

  assign fetch_read  = fetch_step_q[0] | fetch_step_q[1];
  assign take_shadow = x_valid && x_layer == 2'd0 && x_new_subband;

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_step_q <= '0;
    end else begin
      fetch_step_q <= {fetch_step_q[2:0], pf_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (pf_valid) begin
      fetch_addr_q <= record_address(pf_base, pf_index);
      fetch_odd_q  <= pf_index[0];
    end else if (fetch_step_q[0]) begin
      fetch_addr_q <= fetch_addr_q + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_step_q[2]) begin
      if (fetch_odd_q) begin
        shadow_q[HALF_REC-1:0] <= read_q[WORD_W-1:HALF_REC];
      end else begin
        shadow_q[WORD_W-1:0] <= read_q;
      end
    end
    if (fetch_step_q[3]) begin
      if (fetch_odd_q) begin
        shadow_q[RECORD_BITS-1:HALF_REC] <= read_q;
      end else begin
        shadow_q[RECORD_BITS-1:WORD_W] <= read_q[HALF_REC-1:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      shadow_valid_q <= 1'b0;
    end else if (fetch_step_q[3]) begin
      shadow_valid_q <= 1'b1;
    end else if (take_shadow) begin
      shadow_valid_q <= 1'b0;
    end
  end

  assign shadow_valid = shadow_valid_q;

  // --------------------------------------------------------------------------
  // Record write engine
  // --------------------------------------------------------------------------
  // The macro has no write mask, so the word shared with the neighbouring
  // record is read back and merged. A prefetch read that takes the port in the
  // merge cycle overwrites the read data, so the merge starts again from its read.
  typedef enum logic [2:0] {
    WRITE_IDLE,
    WRITE_FULL,
    WRITE_READ,
    WRITE_WAIT,
    WRITE_MERGE
  } write_state_t;

  write_state_t           write_state_q;
  logic [RECORD_BITS-1:0] record_q;
  logic                   record_odd_q;
  logic [7:0]             full_addr_q;
  logic [7:0]             shared_addr_q;
  logic [WORD_W-1:0]      full_word;
  logic [WORD_W-1:0]      merged_word;
  logic [7:0]             record_addr;
  logic                   accept;
  logic                   done_q;

  assign accept      = rec_valid && write_state_q == WRITE_IDLE;
  assign record_addr = record_address(rec_base, rec_index);

  always_ff @(posedge clk) begin
    if (accept) begin
      record_q     <= rec_data;
      record_odd_q <= rec_index[0];
      if (rec_index[0]) begin
        full_addr_q   <= record_addr + 8'd1;
        shared_addr_q <= record_addr;
      end else begin
        full_addr_q   <= record_addr;
        shared_addr_q <= record_addr + 8'd1;
      end
    end
  end

  always_comb begin
    if (record_odd_q) begin
      full_word   = record_q[RECORD_BITS-1:HALF_REC];
      merged_word = {record_q[HALF_REC-1:0], read_q[HALF_REC-1:0]};
    end else begin
      full_word   = record_q[WORD_W-1:0];
      merged_word = {read_q[WORD_W-1:HALF_REC], record_q[RECORD_BITS-1:WORD_W]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_state_q <= WRITE_IDLE;
      done_q        <= 1'b0;
    end else begin
      done_q <= 1'b0;
      case (write_state_q)
        WRITE_IDLE: begin
          if (accept) begin
            write_state_q <= WRITE_FULL;
          end
        end
        WRITE_FULL: begin
          if (!fetch_read) begin
            write_state_q <= WRITE_READ;
          end
        end
        WRITE_READ: begin
          if (!fetch_read) begin
            write_state_q <= WRITE_WAIT;
          end
        end
        WRITE_WAIT: begin
          write_state_q <= WRITE_MERGE;
        end
        WRITE_MERGE: begin
          if (fetch_read) begin
            write_state_q <= WRITE_READ;
          end else begin
            write_state_q <= WRITE_IDLE;
            done_q        <= 1'b1;
          end
        end
        default: begin
          write_state_q <= WRITE_IDLE;
        end
      endcase
    end
  end

  // Port clock enable, one cycle ahead
  // The port is used next cycle by the first two prefetch steps, and by the
  // full, read and merge steps of a record write. A read step that yields
  // to a prefetch stays a read step, and a merge that yields becomes one.
  logic ram_open_next;

  assign ram_open_next = pf_valid || fetch_step_q[0] || accept ||
                         write_state_q == WRITE_FULL || write_state_q == WRITE_WAIT ||
                         (fetch_read && (write_state_q == WRITE_READ || write_state_q == WRITE_MERGE));

  always_ff @(posedge clk) begin
    if (rst) begin
      ram_open_q <= 1'b0;
    end else begin
      ram_open_q <= ram_open_next;
    end
  end

  assign rec_ready = write_state_q == WRITE_IDLE;
  assign rec_done  = done_q;

  // Prefetch reads take the port first
  always_comb begin
    ram_enable = 1'b0;
    ram_write  = 1'b0;
    ram_addr   = full_addr_q;
    ram_wdata  = full_word;
    if (fetch_read) begin
      ram_enable = 1'b1;
      ram_addr   = fetch_addr_q;
    end else begin
      case (write_state_q)
        WRITE_FULL: begin
          ram_enable = 1'b1;
          ram_write  = 1'b1;
        end
        WRITE_READ: begin
          ram_enable = 1'b1;
          ram_addr   = shared_addr_q;
        end
        WRITE_MERGE: begin
          ram_enable = 1'b1;
          ram_write  = 1'b1;
          ram_addr   = shared_addr_q;
          ram_wdata  = merged_word;
        end
        default: begin
          ram_enable = 1'b0;
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Input register and coefficient select
  // --------------------------------------------------------------------------
  // A slot that opens a subband takes the shadow record at layer 0, so its
  // layer 0 coefficient comes straight from the shadow.
  logic [RECORD_BITS-1:0] active_q;
  logic [COEF_W-1:0]      coef_next;
  logic [COEF_W-1:0]      coef_q;
  logic [31:0]            sample_q;
  logic [7:0]             lead_q;

  always_comb begin
    if (take_shadow) begin
      coef_next = shadow_q[COEF_W-1:0];
    end else begin
      coef_next = active_q[COEF_W*x_layer +: COEF_W];
    end
  end

  always_ff @(posedge clk) begin
    if (take_shadow) begin
      active_q <= shadow_q;
    end
    coef_q   <= coef_next;
    sample_q <= x_sample;
  end

  // Layer 0 marker, lead_q[c] is set in lane cycle c of a slot
  always_ff @(posedge clk) begin
    if (rst) begin
      lead_q <= '0;
    end else begin
      lead_q <= {lead_q[6:0], x_valid && x_layer == 2'd0};
    end
  end

  // --------------------------------------------------------------------------
  // Cycles 0 and 1: complex product terms
  // --------------------------------------------------------------------------
  logic signed [TERM_W-1:0] term_ii;
  logic signed [TERM_W-1:0] term_qq;
  logic signed [TERM_W-1:0] term_iq;
  logic signed [TERM_W-1:0] term_qi;

  complex_product #(
    .SAMPLE_W (SAMPLE_W),
    .TERM_W   (TERM_W)
  ) u_product (
    .clk (clk),
    .x_i (sample_q[31:16]),
    .x_q (sample_q[15:0]),
    .w_i (coef_q[COEF_W-1:COEF_BITS]),
    .w_q (coef_q[COEF_BITS-1:0]),
    .ii  (term_ii),
    .qq  (term_qq),
    .iq  (term_iq),
    .qi  (term_qi)
  );

  // --------------------------------------------------------------------------
  // Cycles 2 to 5: accumulate layers 0 to 3
  // --------------------------------------------------------------------------
  // The real and imaginary parts of each layer's product are formed here, in
  // one sum with the accumulator.
  logic signed [ACC_W-1:0] acc_i_q;
  logic signed [ACC_W-1:0] acc_q_q;
  logic signed [ACC_W-1:0] base_i;
  logic signed [ACC_W-1:0] base_q;

  assign base_i = lead_q[2] ? '0 : acc_i_q;
  assign base_q = lead_q[2] ? '0 : acc_q_q;

  always_ff @(posedge clk) begin
    acc_i_q <= base_i + ACC_W'(term_ii) - ACC_W'(term_qq);
    acc_q_q <= base_q + ACC_W'(term_iq) + ACC_W'(term_qi);
  end

  // --------------------------------------------------------------------------
  // Cycle 6: round half up and saturate
  // --------------------------------------------------------------------------
  function automatic logic [SAMPLE_W-1:0] round_saturate(input logic signed [ACC_W-1:0] acc);
    logic signed [ROUNDED-1:0] shifted;
    logic                      fits;
    shifted = ROUNDED'((acc + ACC_W'(1 << (FRAC - 1))) >>> FRAC);
    fits    = shifted[ROUNDED-1:SAMPLE_W-1] == '0 || shifted[ROUNDED-1:SAMPLE_W-1] == '1;
    if (fits) begin
      return shifted[SAMPLE_W-1:0];
    end
    if (shifted[ROUNDED-1]) begin
      return {1'b1, {(SAMPLE_W-1){1'b0}}};
    end
    return {1'b0, {(SAMPLE_W-1){1'b1}}};
  endfunction

  logic [31:0] rounded_q;

  always_ff @(posedge clk) begin
    if (lead_q[6]) begin
      rounded_q <= {round_saturate(acc_i_q), round_saturate(acc_q_q)};
    end
  end

  // --------------------------------------------------------------------------
  // Cycle 7: transport register
  // --------------------------------------------------------------------------
  logic        y_valid_q;
  logic [31:0] y_data_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      y_valid_q <= 1'b0;
    end else begin
      y_valid_q <= lead_q[7];
    end
  end

  always_ff @(posedge clk) begin
    if (lead_q[7]) begin
      y_data_q <= rounded_q;
    end
  end

  assign y_valid = y_valid_q;
  assign y_data  = y_data_q;

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  a_port_clock: assert property (@(posedge clk) disable iff (rst)
    ram_open_q == ram_enable);

  a_fixed_latency: assert property (@(posedge clk) disable iff (rst)
    y_valid_q == $past(lead_q[0], 8));

  a_prefetch_when_free: assert property (@(posedge clk) disable iff (rst)
    pf_valid |-> !shadow_valid_q && !(|fetch_step_q));

  a_subband_has_record: assert property (@(posedge clk) disable iff (rst)
    take_shadow |-> shadow_valid_q);

endmodule
