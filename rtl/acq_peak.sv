// Peak unit
module acq_peak (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         clear,
  input  logic         merge,
  input  logic [7:0]   satellite,
  input  logic         pk_valid,
  input  logic [127:0] pk_data,
  input  logic [8:0]   pk_word,
  input  logic [6:0]   pk_hypothesis,
  input  logic [4:0]   pk_exponent,
  input  logic         res_ready,
  output logic         res_valid,
  output logic [63:0]  res_data,
  output logic         report_done
);

  localparam int POINTS = 4;
  localparam int RANKS = 4;
  localparam int MERGE_STEPS = (POINTS - 1) * RANKS;
  localparam int TREE_LEVELS = 6;
  localparam int TREE_ROWS = 18;

  typedef struct packed {
    logic [6:0]  exponent;
    logic [15:0] mantissa;
    logic [6:0]  hypothesis;
    logic [10:0] code_phase;
  } candidate_t;

  // A candidate as a keeper holds it, without the point that leads its code phase
  typedef struct packed {
    logic [6:0]  exponent;
    logic [15:0] mantissa;
    logic [6:0]  hypothesis;
    logic [8:0]  code_offset;
  } hit_t;

  typedef enum logic [1:0] {
    PEAK_SEARCH,
    PEAK_DRAIN,
    PEAK_MERGE,
    PEAK_REPORT
  } peak_state_t;

  // Form the partial products of I^2 from the one's complement y of I, as I^2 = y^2 + sign (2y + 1).
  // Rows i and i + 8 of y^2 occupy disjoint columns and share one row.
  function automatic logic [9*32-1:0] square_rows(input logic [15:0] value);
    logic [14:0]       magnitude;
    logic              negative;
    logic [9*32-1:0]   rows;
    negative = value[15];
    magnitude = value[14:0] ^ {15{negative}};
    rows = '0;
    for (int i = 0; i < 15; i++) begin
      rows[32 * (i % 8) + 2 * i] = magnitude[i];
      for (int j = i + 1; j < 15; j++) begin
        rows[32 * (i % 8) + i + j + 1] = magnitude[i] & magnitude[j];
      end
    end
    rows[32 * 8] = negative;
    for (int k = 0; k < 15; k++) begin
      rows[32 * 8 + k + 1] = magnitude[k] & negative;
    end
    return rows;
  endfunction

  // Reduce 18 rows to a sum and a carry row with 3:2 counters
  function automatic logic [2*32-1:0] carry_save(input logic [18*32-1:0] rows);
    logic [18*32-1:0] level;
    logic [18*32-1:0] next;
    logic [31:0]      a;
    logic [31:0]      b;
    logic [31:0]      c;
    int count;
    int groups;
    level = rows;
    count = TREE_ROWS;
    for (int l = 0; l < TREE_LEVELS; l++) begin
      next = '0;
      groups = count / 3;
      for (int g = 0; g < groups; g++) begin
        a = level[32 * (3 * g) +: 32];
        b = level[32 * (3 * g + 1) +: 32];
        c = level[32 * (3 * g + 2) +: 32];
        next[32 * (2 * g) +: 32] = a ^ b ^ c;
        next[32 * (2 * g + 1) +: 32] = ((a & b) | (a & c) | (b & c)) << 1;
      end
      for (int r = 3 * groups; r < count; r++) begin
        next[32 * (r - groups) +: 32] = level[32 * r +: 32];
      end
      level = next;
      count = count - groups;
    end
    return level[2*32-1:0];
  endfunction

  // Add with a Sklansky carry tree
  function automatic logic [31:0] prefix_sum(input logic [31:0] left, input logic [31:0] right);
    logic [31:0] generate_bits;
    logic [31:0] propagate_bits;
    logic [4:0]  source;
    generate_bits = left & right;
    propagate_bits = left ^ right;
    for (int l = 0; l < 5; l++) begin
      for (int i = 0; i < 32; i++) begin
        if (((i >> l) & 1) == 1) begin
          source = 5'(((i >> l) << l) - 1);
          generate_bits[i] = generate_bits[i] | (propagate_bits[i] & generate_bits[source]);
          propagate_bits[i] = propagate_bits[i] & propagate_bits[source];
        end
      end
    end
    return left ^ right ^ {generate_bits[30:0], 1'b0};
  endfunction

  // Count leading zeros by merging halves
  function automatic logic [5:0] leading_zeros(input logic [31:0] value);
    logic [31:0]     empty;
    logic [32*5-1:0] count;
    empty = ~value;
    count = '0;
    for (int l = 0; l < 5; l++) begin
      for (int g = 0; g < (16 >> l); g++) begin
        if (empty[2 * g + 1]) begin
          count[5 * g +: 5] = 5'(count[5 * (2 * g) +: 5] | (1 << l));
        end else begin
          count[5 * g +: 5] = count[5 * (2 * g + 1) +: 5];
        end
        empty[g] = empty[2 * g + 1] & empty[2 * g];
      end
    end
    return {empty[0], empty[0] ? 5'd0 : count[4:0]};
  endfunction

  // Key a magnitude and tag it with its hypothesis and code phase
  function automatic candidate_t make_candidate(input logic [31:0] magnitude, input logic [5:0] zeros,
                                                input logic [6:0] base, input logic [6:0] hypothesis,
                                                input logic [8:0] word, input logic [1:0] point);
    logic [15:0] mantissa;
    logic [6:0]  exponent;
    logic [10:0] code_phase;
    mantissa = 16'((magnitude << zeros[4:0]) >> 16);
    exponent = zeros[5] ? 7'd0 : base - {1'b0, zeros};
    code_phase = {point, word[1:0], word[3:2], word[5:4], word[7:6], word[8]};
    return {exponent, mantissa, hypothesis, code_phase};
  endfunction

  // Split the point off a candidate's code phase, and put it back
  function automatic hit_t without_point(input candidate_t full);
    return {full.exponent, full.mantissa, full.hypothesis, full.code_phase[8:0]};
  endfunction

  function automatic candidate_t with_point(input hit_t hit, input logic [1:0] point);
    return {hit.exponent, hit.mantissa, hit.hypothesis, point, hit.code_offset};
  endfunction

  // Rank a above b: larger key, then lower hypothesis, then lower code phase
  function automatic logic ranks_above(input candidate_t a, input candidate_t b);
    logic [63:0] left;
    logic [63:0] right;
    logic [63:0] greater;
    logic [63:0] equal;
    left = 64'({a.exponent, a.mantissa, ~a.hypothesis, ~a.code_phase});
    right = 64'({b.exponent, b.mantissa, ~b.hypothesis, ~b.code_phase});
    greater = left & ~right;
    equal = ~(left ^ right);
    for (int span = 1; span < 64; span = span * 2) begin
      for (int i = 0; i < 64; i = i + 2 * span) begin
        greater[i] = greater[i + span] | (equal[i + span] & greater[i]);
        equal[i] = equal[i + span] & equal[i];
      end
    end
    return greater[0];
  endfunction

  // Format one report beat. An empty entry, left when fewer than four candidates arrived, reports zero fields.
  function automatic logic [63:0] report_word(input candidate_t hit, input logic present,
                                              input logic [1:0] rank, input logic [7:0] number);
    logic [4:0]  doppler;
    logic [53:0] fields;
    doppler = hit.hypothesis[6:2] - 5'd10;
    fields = {hit.hypothesis, doppler, hit.hypothesis[1:0], hit.code_phase, 6'd0, hit.exponent, hit.mantissa};
    return {number, rank, present ? fields : 54'd0};
  endfunction

  logic              s0_valid;
  logic [127:0]      s0_data;
  logic [8:0]        s0_word;
  logic [6:0]        s0_hypothesis;
  logic [4:0]        s0_exponent;
  logic              s1_valid;
  logic [8:0]        s1_word;
  logic [6:0]        s1_hypothesis;
  logic [4:0]        s1_exponent;
  logic [31:0]       s1_sum [POINTS];
  logic [31:0]       s1_carry [POINTS];
  logic              s2_valid;
  logic [8:0]        s2_word;
  logic [6:0]        s2_hypothesis;
  logic [6:0]        s2_base;
  logic [31:0]       s2_magnitude [POINTS];
  logic              s3_valid;
  logic [8:0]        s3_word;
  logic [6:0]        s3_hypothesis;
  logic [6:0]        s3_base;
  logic [31:0]       s3_magnitude [POINTS];
  logic [5:0]        s3_zeros [POINTS];
  candidate_t        stream [POINTS];
  logic [POINTS-1:0] candidate_valid;
  hit_t              candidate_hit [POINTS];
  logic [1:0]        candidate_point;
  candidate_t        candidate [POINTS];
  logic [RANKS-1:0]  entry_valid [POINTS];
  hit_t              entry_hit [POINTS][RANKS];
  logic [1:0]        entry_point [RANKS];
  candidate_t        entry [POINTS][RANKS];
  logic [RANKS-1:0]  above [POINTS];
  peak_state_t       state;
  logic [3:0]        merge_count;
  logic [1:0]        merge_keeper;
  logic              merge_load;
  logic              pipeline_busy;
  candidate_t        merge_source;
  logic              merge_source_valid;
  logic [1:0]        res_rank;
  logic [1:0]        next_rank;
  logic              take;
  logic              last_beat;
  logic              load;

  // Stage 0: take the point word into the unit
  // The engine's write-data register also feeds the eight work and spectrum banks along the macro row, so
  // it sits far from this unit. In run 015 bit 29 crossed three wire buffers (325 ps at ss) ahead of the
  // squares, and that path missed setup by 104.5 ps. This stage gives the long wire a cycle of its own
  // and the squares the next; it adds one cycle to the unit's latency, which the drain waits out.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s0_valid <= 1'b0;
    end else begin
      s0_valid <= pk_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (pk_valid) begin
      s0_data <= pk_data;
      s0_word <= pk_word;
      s0_hypothesis <= pk_hypothesis;
      s0_exponent <= pk_exponent;
    end
  end

  // Stage 1: compress the partial products of I^2 + Q^2
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= s0_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (s0_valid) begin
      s1_word <= s0_word;
      s1_hypothesis <= s0_hypothesis;
      s1_exponent <= s0_exponent;
      for (int m = 0; m < POINTS; m++) begin
        {s1_carry[m], s1_sum[m]} <= carry_save({square_rows(s0_data[32 * m + 16 +: 16]),
                                                square_rows(s0_data[32 * m +: 16])});
      end
    end
  end

  // Stage 2: add to the magnitude
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (s1_valid) begin
      s2_word <= s1_word;
      s2_hypothesis <= s1_hypothesis;
      // Key exponent of a magnitude without leading zeros: 32 + 2 E_i
      s2_base <= 7'd32 + {1'b0, s1_exponent, 1'b0};
      for (int m = 0; m < POINTS; m++) begin
        s2_magnitude[m] <= prefix_sum(s1_sum[m], s1_carry[m]);
      end
    end
  end

  // Stage 3: find the leading one
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (s2_valid) begin
      s3_word <= s2_word;
      s3_hypothesis <= s2_hypothesis;
      s3_base <= s2_base;
      for (int m = 0; m < POINTS; m++) begin
        s3_magnitude[m] <= s2_magnitude[m];
        s3_zeros[m] <= leading_zeros(s2_magnitude[m]);
      end
    end
  end

  // Stage 4: normalize into the key and tag the candidate
  always_comb begin
    for (int m = 0; m < POINTS; m++) begin
      stream[m] = make_candidate(s3_magnitude[m], s3_zeros[m], s3_base, s3_hypothesis, s3_word, 2'(m));
    end
  end

  // Feed keeper 0 from the other keepers while merging
  assign merge_load = state == PEAK_MERGE && merge_count < 4'(MERGE_STEPS);
  assign merge_keeper = merge_count[3:2] + 2'd1;
  assign merge_source = entry[merge_keeper][merge_count[1:0]];
  assign merge_source_valid = entry_valid[merge_keeper][merge_count[1:0]];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate_valid <= '0;
    end else begin
      candidate_valid <= {{(POINTS - 1){s3_valid}}, merge_load ? merge_source_valid : s3_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (merge_load) begin
      candidate_hit[0] <= without_point(merge_source);
      candidate_point <= merge_source.code_phase[10:9];
    end else if (s3_valid) begin
      candidate_hit[0] <= without_point(stream[0]);
      candidate_point <= 2'd0;
    end
    if (s3_valid) begin
      for (int m = 1; m < POINTS; m++) begin
        candidate_hit[m] <= without_point(stream[m]);
      end
    end
  end

  // Hold the point only in keeper 0
  // Keeper m of 1 to 3 takes only stream point m, so its point is m and is not stored.
  always_comb begin
    for (int m = 0; m < POINTS; m++) begin
      candidate[m] = with_point(candidate_hit[m], m == 0 ? candidate_point : 2'(m));
      for (int r = 0; r < RANKS; r++) begin
        entry[m][r] = with_point(entry_hit[m][r], m == 0 ? entry_point[r] : 2'(m));
      end
    end
  end

  // Keepers: compare and insert in one cycle
  always_comb begin
    for (int m = 0; m < POINTS; m++) begin
      for (int r = 0; r < RANKS; r++) begin
        above[m][r] = candidate_valid[m] && (!entry_valid[m][r] || ranks_above(candidate[m], entry[m][r]));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < POINTS; m++) begin
      if (!rst_n || clear) begin
        entry_valid[m] <= '0;
      end else begin
        if (above[m][0]) begin
          entry_valid[m][0] <= 1'b1;
        end
        for (int r = 1; r < RANKS; r++) begin
          if (above[m][r]) begin
            entry_valid[m][r] <= above[m][r - 1] ? entry_valid[m][r - 1] : 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < POINTS; m++) begin
      if (above[m][0]) begin
        entry_hit[m][0] <= candidate_hit[m];
      end
      for (int r = 1; r < RANKS; r++) begin
        if (above[m][r]) begin
          entry_hit[m][r] <= above[m][r - 1] ? entry_hit[m][r - 1] : candidate_hit[m];
        end
      end
    end
  end

  // Move keeper 0's points with its entries
  always_ff @(posedge clk) begin
    if (above[0][0]) begin
      entry_point[0] <= candidate_point;
    end
    for (int r = 1; r < RANKS; r++) begin
      if (above[0][r]) begin
        entry_point[r] <= above[0][r - 1] ? entry_point[r - 1] : candidate_point;
      end
    end
  end

  // Sequence drain, merge and report
  assign pipeline_busy = pk_valid || s0_valid || s1_valid || s2_valid || s3_valid || (|candidate_valid);
  assign take = res_valid && res_ready;
  assign last_beat = res_rank == 2'(RANKS - 1);
  assign load = state == PEAK_REPORT && (!res_valid || (take && !last_beat));
  assign next_rank = res_valid ? res_rank + 2'd1 : 2'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= PEAK_SEARCH;
      merge_count <= '0;
    end else begin
      case (state)
        PEAK_SEARCH: begin
          if (merge) begin
            state <= PEAK_DRAIN;
          end
        end
        PEAK_DRAIN: begin
          merge_count <= '0;
          if (!pipeline_busy) begin
            state <= PEAK_MERGE;
          end
        end
        PEAK_MERGE: begin
          merge_count <= merge_count + 4'd1;
          if (merge_count == 4'(MERGE_STEPS)) begin
            state <= PEAK_REPORT;
          end
        end
        PEAK_REPORT: begin
          if (take && last_beat) begin
            state <= PEAK_SEARCH;
          end
        end
        default: begin
          state <= PEAK_SEARCH;
        end
      endcase
    end
  end

  // Offer the four beats, rank 0 first
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      report_done <= 1'b0;
    end else begin
      if (load) begin
        res_valid <= 1'b1;
      end else if (take) begin
        res_valid <= 1'b0;
      end
      report_done <= take && last_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      res_rank <= next_rank;
      res_data <= report_word(entry[0][next_rank], entry_valid[0][next_rank], next_rank, satellite);
    end
  end

endmodule
