// ===========================================================================
// seed_table.sv  Pending seeds, suppression and ordered retirement
// ===========================================================================

module seed_table
  import pfe_pkg::*;
#(
  parameter int SEED_ENTRIES = pfe_part_pkg::SEED_ENTRIES
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   cand_valid,
  input  logic [ROW_BITS-1:0]    cand_row,
  input  logic [COLUMN_BITS-1:0] cand_col,
  input  logic [GROUP_BITS-1:0]  cand_group_after,
  input  logic [GROUP_BITS-1:0]  cand_group_before,
  input  logic [19:0]            cand_net,
  input  logic [20:0]            cand_background,
  input  logic                   mark_row_end,
  input  logic [1:0]             mark_row,
  input  logic                   mark_frame_end,

  output record_t                record,
  output logic                   record_valid,
  input  logic                   record_ready,

  output logic                   peak_written,
  output logic                   overflow
);

  localparam int PAIRS     = SEED_ENTRIES * (SEED_ENTRIES - 1) / 2;
  localparam int HELD_BITS = $bits(record_t) - 4;

  // bit of the ordered pair (first < second)
  function automatic int pair_index(input int first, input int second);
    return first * SEED_ENTRIES - first * (first + 1) / 2 + second - first - 1;
  endfunction

  // ---------------------------------------------------------------------------
  // Candidate stage
  // ---------------------------------------------------------------------------

  logic                   new_valid;
  logic [ROW_BITS-1:0]    new_row;
  logic [COLUMN_BITS-1:0] new_col;
  logic [19:0]            new_net;
  logic [20:0]            new_background;
  logic                   new_row_end;
  logic                   new_frame_end;
  logic [1:0]             final_class;
  logic                   new_final;
  logic                   candidate_clk;
  logic [1:0]             closing_class;

  assign closing_class = mark_row + 2'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      new_valid     <= 1'b0;
      new_row_end   <= 1'b0;
      new_frame_end <= 1'b0;
    end else begin
      new_valid     <= cand_valid;
      new_row_end   <= mark_row_end;
      new_frame_end <= mark_frame_end;
    end
  end

  always_ff @(posedge clk) begin
    final_class <= closing_class;
    new_final   <= mark_frame_end | (mark_row_end & (cand_row[1:0] == closing_class));
  end

  clock_gate u_candidate_gate (
    .clk       (clk),
    .enable    (cand_valid),
    .scan_en   (scan_en),
    .gated_clk (candidate_clk)
  );

  always_ff @(posedge candidate_clk) begin
    new_row        <= cand_row;
    new_col        <= cand_col;
    new_net        <= cand_net;
    new_background <= cand_background;
  end

  // ---------------------------------------------------------------------------
  // Entries
  // ---------------------------------------------------------------------------

  logic [SEED_ENTRIES-1:0] entry_valid;
  logic [SEED_ENTRIES-1:0] entry_final;
  logic [ROW_BITS-1:0]     entry_row        [SEED_ENTRIES];
  logic [COLUMN_BITS-1:0]  entry_col        [SEED_ENTRIES];
  logic [19:0]             entry_net        [SEED_ENTRIES];
  logic [20:0]             entry_background [SEED_ENTRIES];
  logic [PAIRS-1:0]        first_older;

  // ---------------------------------------------------------------------------
  // Distance and strength against the next candidate
  // ---------------------------------------------------------------------------

  // Pending entries always lie in the four rows that end at the candidate's
  // row: a row-end marker for row k follows the last centers of row k and
  // makes rows up to k-3 final, and a frame-end marker makes all final. The
  // row offset of a pending entry is therefore the difference of the two
  // rows modulo 4, and two row bits suffice.
  // Columns compare by groups of four: an entry in the candidate's group,
  // or in the group just before or after it, is near enough when the two
  // low bits agree. Centers lie four columns or more inside the row, so the
  // groups next to the candidate's never wrap.
  function automatic logic within_radius(input logic [1:0] entry_row_bits,
                                         input logic [COLUMN_BITS-1:0] entry_col_value,
                                         input logic [1:0] row_bits, input logic [COLUMN_BITS-1:0] col,
                                         input logic [GROUP_BITS-1:0] group_after,
                                         input logic [GROUP_BITS-1:0] group_before);
    logic [1:0] row_offset;
    logic [1:0] entry_low;
    logic [1:0] low;
    logic       same_group;
    logic       next_group;
    logic       previous_group;
    logic       within_three;
    logic       within_two;
    logic       same_column;

    row_offset = row_bits - entry_row_bits;
    entry_low = entry_col_value[1:0];
    low = col[1:0];
    same_group = entry_col_value[COLUMN_BITS-1:2] == col[COLUMN_BITS-1:2];
    next_group = entry_col_value[COLUMN_BITS-1:2] == group_after;
    previous_group = entry_col_value[COLUMN_BITS-1:2] == group_before;

    // offset 4 + entry_low - low, or -4 + entry_low - low, for the neighbours
    within_three = same_group | (next_group & (entry_low < low)) | (previous_group & (entry_low > low));
    within_two = (same_group & ~((entry_low == 2'd3) & (low == 2'd0)) & ~((entry_low == 2'd0) & (low == 2'd3)))
               | (next_group & ({1'b0, entry_low} + 3'd2 <= {1'b0, low}))
               | (previous_group & ({1'b0, entry_low} >= {1'b0, low} + 3'd2));
    same_column = same_group & (entry_low == low);

    // |dc| allowed for row offset 0, 1, 2, 3: 3, 2, 2, 0
    case (row_offset)
      2'd0:    return within_three;
      2'd1:    return within_two;
      2'd2:    return within_two;
      default: return same_column;
    endcase
  endfunction

  // The comparisons for the next candidate are made one cycle early, with
  // its valid bit folded in, so the loop holds no adder. The candidate's
  // neighbouring column groups come from the seed test, so only equality
  // and magnitude compares against entry fields are made here. An entry
  // written in this cycle is compared as the candidate that it receives.
  logic [SEED_ENTRIES-1:0] near;
  logic [SEED_ENTRIES-1:0] near_at_least;
  logic [SEED_ENTRIES-1:0] entry_near;
  logic [SEED_ENTRIES-1:0] entry_at_least;
  logic [SEED_ENTRIES-1:0] near_next;
  logic [SEED_ENTRIES-1:0] near_at_least_next;
  logic                    new_near;
  logic                    new_at_least;
  logic [SEED_ENTRIES-1:0] write;

  always_comb begin
    new_near = cand_valid & within_radius(new_row[1:0], new_col, cand_row[1:0], cand_col, cand_group_after,
                                          cand_group_before);
    new_at_least = new_near & (new_net >= cand_net);
    for (int entry = 0; entry < SEED_ENTRIES; entry++) begin
      entry_near[entry] = cand_valid & within_radius(entry_row[entry][1:0], entry_col[entry], cand_row[1:0], cand_col,
                                                     cand_group_after, cand_group_before);
      entry_at_least[entry] = entry_near[entry] & (entry_net[entry] >= cand_net);
    end
    near_next = (write & {SEED_ENTRIES{new_near}}) | (~write & entry_near);
    near_at_least_next = (write & {SEED_ENTRIES{new_at_least}}) | (~write & entry_at_least);
  end

  always_ff @(posedge clk) begin
    near          <= near_next;
    near_at_least <= near_at_least_next;
  end

  // ---------------------------------------------------------------------------
  // Decide, one cycle
  // ---------------------------------------------------------------------------

  // The loop starts at near, near_at_least and entry_pending, which hold
  // their terms already combined, and the slot is chosen beside the drop
  // decision, so only the drop gates the write.
  logic [SEED_ENTRIES-1:0] entry_pending;
  logic [SEED_ENTRIES-1:0] conflict;
  logic [SEED_ENTRIES-1:0] stronger;
  logic [SEED_ENTRIES-1:0] free;
  logic [SEED_ENTRIES-1:0] freed_pick;
  logic [SEED_ENTRIES-1:0] free_pick;
  logic [SEED_ENTRIES-1:0] place;
  logic [SEED_ENTRIES-1:0] invalidate;
  logic                    drop;
  logic                    any_conflict;
  logic                    any_free;
  logic                    table_full;

  always_comb begin
    conflict = entry_pending & near;
    stronger = entry_pending & near_at_least;
    free = ~entry_valid;

    drop = |stronger;
    any_conflict = |conflict;
    any_free = |free;

    // lowest freed slot, else lowest free slot, each bit by its own OR
    for (int entry = 0; entry < SEED_ENTRIES; entry++) begin
      logic [SEED_ENTRIES-1:0] lower;

      lower = (SEED_ENTRIES'(1) << entry) - SEED_ENTRIES'(1);
      freed_pick[entry] = conflict[entry] & ~|(conflict & lower);
      free_pick[entry] = free[entry] & ~|(free & lower);
    end

    place = '0;
    if (new_valid) begin
      place = any_conflict ? freed_pick : free_pick;
    end
    write = drop ? '0 : place;
    invalidate = drop ? '0 : conflict;
    table_full = new_valid & ~drop & ~any_conflict & ~any_free;
  end

  // ---------------------------------------------------------------------------
  // Retirement, oldest final entry first
  // ---------------------------------------------------------------------------

  logic [SEED_ENTRIES-1:0] ready;
  logic [SEED_ENTRIES-1:0] oldest;
  logic [SEED_ENTRIES-1:0] retire;
  logic                    any_ready;
  logic                    record_load;
  logic [HELD_BITS-1:0]    oldest_record;

  always_comb begin
    ready = entry_valid & entry_final;
    any_ready = |ready;

    for (int entry = 0; entry < SEED_ENTRIES; entry++) begin
      logic blocked;

      blocked = 1'b0;
      for (int other = 0; other < SEED_ENTRIES; other++) begin
        if (other < entry) begin
          blocked = blocked | (ready[other] & first_older[pair_index(other, entry)]);
        end else if (other > entry) begin
          blocked = blocked | (ready[other] & ~first_older[pair_index(entry, other)]);
        end
      end
      oldest[entry] = ready[entry] & ~blocked;
    end

    record_load = ~record_valid | record_ready;
    retire = record_load ? oldest : '0;

    oldest_record = '0;
    for (int entry = 0; entry < SEED_ENTRIES; entry++) begin
      if (oldest[entry]) begin
        oldest_record = oldest_record | {entry_row[entry], entry_col[entry], entry_net[entry], entry_background[entry]};
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Entry state
  // ---------------------------------------------------------------------------

  // entry_pending equals valid and not final. It has a flop of its own so
  // that the decision loop starts at a register.
  logic [SEED_ENTRIES-1:0] closing;

  always_comb begin
    for (int entry = 0; entry < SEED_ENTRIES; entry++) begin
      closing[entry] = new_frame_end | (new_row_end & (entry_row[entry][1:0] == final_class));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= '0;
      entry_final <= '0;
      entry_pending <= '0;
    end else begin
      for (int entry = 0; entry < SEED_ENTRIES; entry++) begin
        entry_valid[entry] <= write[entry] | (entry_valid[entry] & ~invalidate[entry] & ~retire[entry]);

        // candidate first, then the slot's marker
        if (write[entry]) begin
          entry_final[entry] <= new_final;
          entry_pending[entry] <= ~new_final;
        end else begin
          entry_final[entry] <= entry_final[entry] | closing[entry];
          entry_pending[entry] <= entry_pending[entry] & ~invalidate[entry] & ~closing[entry];
        end
      end
    end
  end

  // The order changes only with a written candidate, and new_valid is a
  // flop, so the gate adds nothing to the decision loop.
  logic order_clk;

  clock_gate u_order_gate (
    .clk       (clk),
    .enable    (new_valid),
    .scan_en   (scan_en),
    .gated_clk (order_clk)
  );

  // newest entry is younger than every other
  always_ff @(posedge order_clk or negedge rst_n) begin
    if (!rst_n) begin
      first_older <= '0;
    end else begin
      for (int first = 0; first < SEED_ENTRIES; first++) begin
        for (int second = first + 1; second < SEED_ENTRIES; second++) begin
          if (write[first]) begin
            first_older[pair_index(first, second)] <= 1'b0;
          end else if (write[second]) begin
            first_older[pair_index(first, second)] <= 1'b1;
          end
        end
      end
    end
  end

  for (genvar entry = 0; entry < SEED_ENTRIES; entry++) begin : g_entry
    logic                   entry_clk;
    logic [ROW_BITS-1:0]    row_value;
    logic [COLUMN_BITS-1:0] col_value;
    logic [19:0]            net_value;
    logic [20:0]            background_value;

    clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (write[entry]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      row_value        <= new_row;
      col_value        <= new_col;
      net_value        <= new_net;
      background_value <= new_background;
    end

    assign entry_row[entry] = row_value;
    assign entry_col[entry] = col_value;
    assign entry_net[entry] = net_value;
    assign entry_background[entry] = background_value;
  end

  // ---------------------------------------------------------------------------
  // Record stage and events
  // ---------------------------------------------------------------------------

  logic record_clk;
  logic record_take;

  assign record_take = record_load & any_ready;

  clock_gate u_record_gate (
    .clk       (clk),
    .enable    (record_take),
    .scan_en   (scan_en),
    .gated_clk (record_clk)
  );

  // The net sum of a disc of 13 pixels is below 2^20, so the record's four
  // upper net bits are zero and held in no flop.
  logic [HELD_BITS-1:0] record_held;

  always_ff @(posedge record_clk) begin
    record_held <= oldest_record;
  end

  assign record = {record_held[HELD_BITS-1:41], 4'd0, record_held[40:0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_valid <= 1'b0;
      overflow     <= 1'b0;
    end else begin
      if (record_load) begin
        record_valid <= any_ready;
      end
      overflow <= table_full;
    end
  end

  assign peak_written = record_valid & record_ready;

endmodule
