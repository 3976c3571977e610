// ============================================================================
// selector.sv            Rank and precoder choice, report queue
// ============================================================================

module selector
  import pmi_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          select_clk,
  output logic          select_clock_enable,

  input  logic          start,
  input  record_t       record,
  output logic          done,

  // SRAM 8, subband sums
  output logic          sum_ce,
  output logic [7:0]    sum_addr,
  input  logic [127:0]  sum_rdata,

  // SRAM 9, wideband sums
  output logic          wide_ce,
  output logic [7:0]    wide_addr,
  input  logic [127:0]  wide_rdata,

  // Own reports to the report link
  output logic          own_valid,
  output logic [63:0]   own_data,
  input  logic          own_ready
);

  localparam int SUM_WORDS = HYPOTHESES / 8;
  localparam int WIDE_BITS = 21;
  // Each phase ends one position after its last candidate is registered, so
  // that the compare stage has taken it.
  localparam int LAST_WIDE = HYPOTHESES + 3;
  localparam int LAST_SUB  = 4 * MAX_SUBBANDS + 2;

  typedef enum logic [1:0] {
    SELECT_IDLE,
    SELECT_WIDE,
    SELECT_SUB,
    SELECT_PUSH
  } select_state_t;

  select_state_t select_state_q;
  record_t       record_q;
  logic [95:0]   record_mask;
  logic [6:0]    position_q;
  logic [6:0]    candidate;
  logic          queue_full;

  assign select_clock_enable = start || (select_state_q != SELECT_IDLE) || !rst_n;
  assign done                = (select_state_q == SELECT_PUSH) && !queue_full;

  // --------------------------------------------------------------------------
  // Control
  // --------------------------------------------------------------------------
  // One value is compared a cycle. A word is read every fourth position and
  // its values are picked two to five positions later, while the wrapper
  // register still holds it. A picked value is registered with its mask bit
  // and compared with the best so far in the next cycle, which keeps the
  // SRAM output and the 96-bit mask apart from the compare.
  always_ff @(posedge select_clk) begin
    if (!rst_n) begin
      select_state_q <= SELECT_IDLE;
      position_q     <= 7'd0;
    end else begin
      position_q <= position_q + 7'd1;
      case (select_state_q)
        SELECT_IDLE : begin
          position_q <= 7'd0;
          if (start) begin
            select_state_q <= SELECT_WIDE;
          end
        end
        SELECT_WIDE : begin
          if (position_q == 7'(LAST_WIDE)) begin
            select_state_q <= SELECT_SUB;
            position_q     <= 7'd0;
          end
        end
        SELECT_SUB : begin
          if (position_q == 7'(LAST_SUB)) begin
            select_state_q <= SELECT_PUSH;
          end
        end
        default : begin
          if (!queue_full) begin
            select_state_q <= SELECT_IDLE;
          end
        end
      endcase
    end
  end

  assign candidate = position_q - 7'd2;

  always_ff @(posedge select_clk) begin
    if (start && (select_state_q == SELECT_IDLE)) begin
      record_q <= record;
    end
  end

  assign record_mask = record_q.mask;

  // --------------------------------------------------------------------------
  // Wideband argmax
  // --------------------------------------------------------------------------
  logic                 best_valid_q;
  logic [WIDE_BITS-1:0] best_value_q;
  logic [6:0]           best_index_q;
  logic [WIDE_BITS-1:0] wide_value;
  logic                 wide_compare;
  logic                 wide_pick_q;
  logic [WIDE_BITS-1:0] wide_value_q;
  logic [6:0]           candidate_q;
  logic                 take_wide;

  assign wide_value   = wide_rdata[32 * candidate[1:0] +: WIDE_BITS];
  assign wide_compare = (select_state_q == SELECT_WIDE) && (position_q >= 7'd2)
                     && (position_q < 7'(HYPOTHESES + 2));

  always_ff @(posedge select_clk) begin
    if (!rst_n) begin
      wide_pick_q <= 1'b0;
    end else begin
      wide_pick_q <= wide_compare && record_mask[candidate];
    end
  end

  always_ff @(posedge select_clk) begin
    wide_value_q <= wide_value;
    candidate_q  <= candidate;
  end

  // Later candidates win only when strictly larger, so ties keep the lower index
  assign take_wide = wide_pick_q && (!best_valid_q || (wide_value_q > best_value_q));

  always_ff @(posedge select_clk) begin
    if (!rst_n) begin
      best_valid_q <= 1'b0;
    end else if (select_state_q == SELECT_IDLE) begin
      best_valid_q <= 1'b0;
    end else if (take_wide) begin
      best_valid_q <= 1'b1;
    end
  end

  always_ff @(posedge select_clk) begin
    if (take_wide) begin
      best_value_q <= wide_value_q;
      best_index_q <= candidate_q;
    end
  end

  // --------------------------------------------------------------------------
  // SRAM reads
  // --------------------------------------------------------------------------
  logic [7:0] sum_address_q;
  logic       subband_searched;

  assign subband_searched = (position_q[6:2] < record_q.subbands);

  assign wide_ce  = (select_state_q == SELECT_WIDE) && (position_q[1:0] == 2'd0)
                 && (position_q < 7'(HYPOTHESES));
  assign wide_addr = 8'(position_q[6:2]);
  // best_index_q has no reset and holds its power-up value when the mask
  // allows nothing, so SRAM 8 is read and its members compared only once a
  // candidate was taken
  assign sum_ce   = (select_state_q == SELECT_SUB) && (position_q[1:0] == 2'd0) && subband_searched
                 && best_valid_q;
  assign sum_addr = sum_address_q;

  always_ff @(posedge select_clk) begin
    if (select_state_q == SELECT_WIDE) begin
      sum_address_q <= 8'(best_index_q[6:3]);
    end else if (sum_ce) begin
      sum_address_q <= sum_address_q + 8'(SUM_WORDS);
    end
  end

  // --------------------------------------------------------------------------
  // Group of the best hypothesis
  // --------------------------------------------------------------------------
  logic [1:0] rank;
  logic [2:0] i11;
  logic       i13;
  logic       rank_one;
  logic [6:0] member_index;

  assign rank_one = (best_index_q < 7'd32);

  always_comb begin
    if (rank_one) begin
      rank = 2'd0;
      i11  = best_index_q[4:2];
      i13  = 1'b0;
    end else if (best_index_q < 7'd64) begin
      rank = 2'd1;
      i11  = best_index_q[4:2];
      i13  = best_index_q[1];
    end else begin
      rank = (best_index_q < 7'd80) ? 2'd2 : 2'd3;
      i11  = best_index_q[3:1];
      i13  = 1'b0;
    end
  end

  // Rank 1 groups hold four members aligned to four, the others two aligned
  // to two, so a group never spans two SRAM 8 words.
  assign member_index = rank_one ? {best_index_q[6:2], candidate[1:0]}
                                 : {best_index_q[6:1], candidate[0]};

  // --------------------------------------------------------------------------
  // Per-subband co-phasing
  // --------------------------------------------------------------------------
  logic        member_valid_q;
  logic [15:0] member_value_q;
  logic [1:0]  member_q;
  logic [37:0] i2_q;
  logic [15:0] member_value;
  logic        member_compare;
  logic        member_allowed;
  logic        member_compare_q;
  logic        member_pick_q;
  logic [15:0] member_pick_value_q;
  logic        subband_end;
  logic        subband_end_q;
  logic        take_member;
  logic [1:0]  chosen;

  assign member_value   = sum_rdata[16 * member_index[2:0] +: 16];
  assign member_compare = (select_state_q == SELECT_SUB) && (position_q >= 7'd2)
                       && (candidate[6:2] < record_q.subbands) && best_valid_q;
  assign member_allowed = record_mask[member_index] && (rank_one || !candidate[1]);
  assign subband_end    = (select_state_q == SELECT_SUB) && (position_q >= 7'd2)
                       && (candidate[1:0] == 2'd3);

  always_ff @(posedge select_clk) begin
    if (!rst_n) begin
      member_compare_q <= 1'b0;
      member_pick_q    <= 1'b0;
      subband_end_q    <= 1'b0;
    end else begin
      member_compare_q <= member_compare;
      member_pick_q    <= member_compare && member_allowed;
      subband_end_q    <= subband_end;
    end
  end

  always_ff @(posedge select_clk) begin
    member_pick_value_q <= member_value;
  end

  assign take_member = member_pick_q
                    && (!member_valid_q || (member_pick_value_q > member_value_q));

  always_comb begin
    chosen = 2'd0;
    if (take_member) begin
      chosen = candidate_q[1:0];
    end else if (member_compare_q && member_valid_q) begin
      chosen = member_q;
    end
  end

  always_ff @(posedge select_clk) begin
    if (!rst_n) begin
      member_valid_q <= 1'b0;
    end else if (subband_end_q || (select_state_q == SELECT_IDLE)) begin
      member_valid_q <= 1'b0;
    end else if (take_member) begin
      member_valid_q <= 1'b1;
    end
  end

  always_ff @(posedge select_clk) begin
    if (take_member) begin
      member_value_q <= member_pick_value_q;
      member_q       <= candidate_q[1:0];
    end
  end

  // Every subband slot is shifted in, zero above the count, so subband 0
  // ends at the bottom after the last one.
  always_ff @(posedge select_clk) begin
    if (subband_end_q) begin
      i2_q <= {chosen, i2_q[37:2]};
    end
  end

  // --------------------------------------------------------------------------
  // Report packing
  // --------------------------------------------------------------------------
  logic [10:0] capacity;
  logic [63:0] report;

  assign capacity = (best_value_q[WIDE_BITS-1:18] != '0) ? 11'h7FF : best_value_q[17:7];

  // The mask allowed no hypothesis exactly when none was taken
  always_comb begin
    report          = '0;
    report[9:8]     = record_q.carrier;
    report[14:10]   = record_q.subbands;
    if (!best_valid_q) begin
      report[6]     = 1'b1;
    end else begin
      report[1:0]   = rank;
      report[4:2]   = i11;
      report[5]     = i13;
      report[7]     = record_q.truncated;
      report[25:15] = capacity;
      report[63:26] = i2_q;
    end
  end

  // --------------------------------------------------------------------------
  // Report queue, two entries on the free-running clock
  // --------------------------------------------------------------------------
  logic [1:0][63:0] queue_q;
  logic [1:0]       queue_count_q;
  logic             push;
  logic             pop;

  assign push       = done;
  assign pop        = own_valid && own_ready;
  assign queue_full = (queue_count_q == 2'd2);
  assign own_valid  = (queue_count_q != 2'd0);
  assign own_data   = queue_q[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count_q <= 2'd0;
    end else begin
      queue_count_q <= queue_count_q + 2'(push) - 2'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      queue_q[0] <= (queue_count_q == 2'd2) ? queue_q[1] : report;
    end else if (push && (queue_count_q == 2'd0)) begin
      queue_q[0] <= report;
    end
    if (push && !pop && (queue_count_q == 2'd1)) begin
      queue_q[1] <= report;
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  sum_read_in_range : assert property (@(posedge select_clk) disable iff (!rst_n)
    !sum_ce || (sum_address_q < 8'(MAX_SUBBANDS * SUM_WORDS)));

endmodule
