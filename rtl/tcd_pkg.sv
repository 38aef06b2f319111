// ----------------------------------------------------------------------------
// tcd_pkg.sv : widths, tail length and trellis tables
// ----------------------------------------------------------------------------

package tcd_pkg;

  // Sizes
  localparam int TAPS            = 8;
  localparam int STATES          = 8;
  localparam int PAIRS           = 4;
  localparam int DEPTH           = 14;
  localparam int SAMPLE_WIDTH    = 10;
  localparam int SYMBOL_WIDTH    = 3;
  localparam int COEF_WIDTH      = 9;
  localparam int TERM_WIDTH      = SAMPLE_WIDTH + 1;
  localparam int TAIL_WIDTH      = 14;
  localparam int LEVEL_WIDTH     = TAIL_WIDTH - 7;
  localparam int METRIC_WIDTH    = 5;
  localparam int BRANCH_WIDTH    = METRIC_WIDTH + 2;
  localparam int PATH_WIDTH      = 10;
  localparam int ERROR_WIDTH     = 14;
  localparam int ACC_WIDTH       = 10;
  localparam int WINDOW_WORDS    = 256;
  localparam int SAMPLE_DELAY    = 18;
  localparam int RING_WIDTH      = 40;

  // Scan chains declared for the flow
  localparam int TILE_SCAN_CHAINS = 3;
  localparam int TOP_SCAN_CHAINS  = 12;
  localparam int SCAN_CHAINS      = PAIRS * TILE_SCAN_CHAINS + TOP_SCAN_CHAINS;

  // Ring opcodes
  localparam logic [3:0] OP_NOP         = 4'd0;
  localparam logic [3:0] OP_COEF_WRITE  = 4'd1;
  localparam logic [3:0] OP_COEF_COMMIT = 4'd2;
  localparam logic [3:0] OP_COEF_READ   = 4'd3;
  localparam logic [3:0] OP_SET_STEP    = 4'd4;
  localparam logic [3:0] OP_SET_FREEZE  = 4'd5;
  localparam logic [3:0] OP_WINDOW_READ = 4'd6;
  localparam logic [3:0] OP_STATUS_READ = 4'd7;

  // Engine phases
  localparam logic [2:0] PHASE_PRIME   = 3'd0;
  localparam logic [2:0] PHASE_CAPTURE = 3'd1;
  localparam logic [2:0] PHASE_PASS    = 3'd2;
  localparam logic [2:0] PHASE_UPDATE  = 3'd3;
  localparam logic [2:0] PHASE_COMMIT  = 3'd4;
  localparam logic [2:0] PHASE_FROZEN  = 3'd5;

  // Half-0 subset pattern of D0..D7, four bits a subset, bit p set where
  // pair p uses subset B
  localparam logic [31:0] SUBSET_PATTERN = {
    4'b0010,
    4'b1010,
    4'b1110,
    4'b0110,
    4'b0100,
    4'b1100,
    4'b1000,
    4'b0000
  };

  // Predecessor of branch b into state s
  function automatic int unsigned predecessor(int unsigned state, int unsigned branch);
    return 2 * branch + (state >> 2);
  endfunction

  // Subset index of branch b into state s
  function automatic int unsigned branch_subset(int unsigned state, int unsigned branch);
    return 2 * ((state & 3) ^ branch) + (state >> 2);
  endfunction

  // 1D subset of pair p in half h of subset k, 0 for A and 1 for B
  function automatic logic pair_subset(int unsigned subset, int unsigned pair, int unsigned half);
    return SUBSET_PATTERN[4 * subset + pair] ^ 1'(half);
  endfunction

  // Modulo order of the path metrics: the left metric is less than the
  // right one
  function automatic logic less(logic [PATH_WIDTH-1:0] left, logic [PATH_WIDTH-1:0] right);
    logic [PATH_WIDTH-1:0] difference;

    difference = left - right;
    return $signed(difference) < 0;
  endfunction

  // Tap product c * a for a symbol from -2 to +2, negated in ones'
  // complement. The caller adds the symbol's sign bit to complete it.
  function automatic logic [COEF_WIDTH:0] tap_product(
    logic [COEF_WIDTH-1:0]   coef,
    logic [SYMBOL_WIDTH-1:0] symbol
  );
    logic [COEF_WIDTH:0] magnitude;

    if (symbol[0]) begin
      magnitude = {coef[COEF_WIDTH-1], coef};
    end else if (symbol[1]) begin
      magnitude = {coef, 1'b0};
    end else begin
      magnitude = '0;
    end
    return symbol[SYMBOL_WIDTH-1] ? ~magnitude : magnitude;
  endfunction

  // Tap product with its sign bit flipped, a positive number that a bias
  // takes back
  function automatic logic [TAIL_WIDTH-1:0] biased_product(logic [COEF_WIDTH:0] product);
    return TAIL_WIDTH'({~product[COEF_WIDTH], product[COEF_WIDTH-1:0]});
  endfunction

  // Three tail words reduced to two carry-save rows, with a carry in the
  // free slot of the carry row
  function automatic logic [1:0][TAIL_WIDTH-1:0] carry_save(
    logic [TAIL_WIDTH-1:0] first,
    logic [TAIL_WIDTH-1:0] second,
    logic [TAIL_WIDTH-1:0] third,
    logic                  carry
  );
    logic [TAIL_WIDTH-1:0] sum;
    logic [TAIL_WIDTH-1:0] majority;

    sum      = first ^ second ^ third;
    majority = (first & second) | (first & third) | (second & third);
    return {majority[TAIL_WIDTH-2:0], carry, sum};
  endfunction

  // One of the sample terms of a candidate, for the symbol values +1, +2,
  // -1, -2 and 0, chosen by a symbol from -2 to +2
  function automatic logic [TERM_WIDTH-1:0] term_of_symbol(
    logic [4:0][TERM_WIDTH-1:0] terms,
    logic [SYMBOL_WIDTH-1:0]    symbol
  );
    logic single;
    logic double;

    single = symbol[0];
    double = ~symbol[0] & symbol[1];
    return ({TERM_WIDTH{single & ~symbol[2]}} & terms[0])
         | ({TERM_WIDTH{double & ~symbol[2]}} & terms[1])
         | ({TERM_WIDTH{single & symbol[2]}}  & terms[2])
         | ({TERM_WIDTH{double & symbol[2]}}  & terms[3])
         | ({TERM_WIDTH{~single & ~double}}   & terms[4]);
  endfunction

  // The equalized value is handled as its level (the value over 128,
  // floored) and the remainder below 128. The level is the upper
  // difference less the borrow out of the remainder, so each test on it
  // is made on the upper difference for both borrows and picked by the
  // borrow. No carry runs across the whole word.

  // 1D metric against subset A (0) or B (1) from the level flags, the
  // remainder over 8 and the distance to the next level up over 8. The
  // distance takes 16 when the remainder is zero.
  function automatic logic [METRIC_WIDTH-1:0] level_metric(
    logic [7:0] match,
    logic [3:0] above_offset,
    logic [3:0] below_offset,
    logic       exact,
    logic       subset
  );
    logic [METRIC_WIDTH-1:0] above;
    logic [METRIC_WIDTH-1:0] below;
    logic [METRIC_WIDTH-1:0] above_next;
    logic [METRIC_WIDTH-1:0] below_next;
    logic                    is_above;
    logic                    is_below;
    logic                    is_above_next;
    logic                    is_below_next;
    logic                    is_far;

    above      = {1'b0, above_offset};
    above_next = {1'b1, above_offset};
    below      = {exact, below_offset};
    below_next = exact ? 5'd31 : {1'b1, below_offset};

    if (subset == 1'b0) begin
      is_above      = match[3] | match[5];
      is_above_next = match[6];
      is_below      = match[2] | match[4];
      is_below_next = match[1];
    end else begin
      is_above      = match[2] | match[4] | match[6];
      is_above_next = match[7];
      is_below      = match[1] | match[3] | match[5];
      is_below_next = match[0];
    end
    is_far = ~(is_above | is_above_next | is_below | is_below_next);

    return ({METRIC_WIDTH{is_above}} & above)
         | ({METRIC_WIDTH{is_above_next}} & above_next)
         | ({METRIC_WIDTH{is_below}} & below)
         | ({METRIC_WIDTH{is_below_next}} & below_next)
         | ({METRIC_WIDTH{is_far}} & 5'd31);
  endfunction

  // Test that two level words add up to a value, without a carry chain:
  // left + right + ~value is all ones exactly when its carry-save rows
  // differ in every bit.
  function automatic logic sum_equals(
    logic [LEVEL_WIDTH-1:0] left,
    logic [LEVEL_WIDTH-1:0] right,
    logic [LEVEL_WIDTH-1:0] value
  );
    logic [LEVEL_WIDTH-1:0] sum;
    logic [LEVEL_WIDTH-1:0] carry;

    sum   = left ^ right ^ ~value;
    carry = {(left[LEVEL_WIDTH-2:0] & right[LEVEL_WIDTH-2:0])
           | (left[LEVEL_WIDTH-2:0] & ~value[LEVEL_WIDTH-2:0])
           | (right[LEVEL_WIDTH-2:0] & ~value[LEVEL_WIDTH-2:0]), 1'b0};
    return &(sum ^ carry);
  endfunction

  // Slicer outputs and 1D metrics of the equalized value, given as two
  // rows whose sum plus one it is. The low seven bits are summed with and
  // without that one, which gives the remainder and, inverted, the distance
  // to the next level up. The level is tested on the upper rows for either
  // borrow without forming their sum. The caller gives the prefix groups
  // (generate, then propagate) of the low and the upper seven bits of the
  // rows. Result: {slice B, slice A, metric B, metric A}.
  function automatic logic [2*SYMBOL_WIDTH+2*METRIC_WIDTH-1:0] candidate_values(
    logic [TAIL_WIDTH-1:0]       left,
    logic [TAIL_WIDTH-1:0]       right,
    logic [1:0][LEVEL_WIDTH-1:0] low_groups,
    logic [1:0][LEVEL_WIDTH-1:0] upper_groups
  );
    logic [6:3]                  low_propagate;
    logic [6:3]                  carry_one;
    logic [6:3]                  carry_zero;
    logic [6:3]                  remainder;
    logic [6:3]                  remainder_less_one;
    logic                        borrow;
    logic                        exact;
    logic [LEVEL_WIDTH-1:0]      upper_left;
    logic [LEVEL_WIDTH-1:0]      upper_right;
    logic                        upper_negative;
    logic [8:0]                  upper_equal;
    logic [7:0]                  match;
    logic                        not_negative;
    logic                        high;
    logic                        low;
    logic [SYMBOL_WIDTH-1:0]     symbol_a;
    logic [SYMBOL_WIDTH-1:0]     symbol_b;

    // Remainder and borrow
    low_propagate      = left[6:3] ^ right[6:3];
    carry_one          = low_groups[0][5:2] | low_groups[1][5:2];
    carry_zero         = low_groups[0][5:2];
    remainder          = low_propagate ^ carry_one;
    remainder_less_one = low_propagate ^ carry_zero;
    borrow             = ~(low_groups[0][6] | low_groups[1][6]);
    exact              = &(left[6:0] ^ right[6:0]);

    // Upper sum plus one: sign and the values -4 to +4
    upper_left     = left[TAIL_WIDTH-1:7];
    upper_right    = right[TAIL_WIDTH-1:7];
    upper_negative = upper_left[6] ^ upper_right[6] ^ (upper_groups[0][5] | upper_groups[1][5]);
    for (int level = -4; level <= 4; level++) begin
      upper_equal[level+4] = sum_equals(upper_left, upper_right, LEVEL_WIDTH'(level - 1));
    end

    // Level flags for -4 to +3
    match = borrow ? upper_equal[8:1] : upper_equal[7:0];

    // Slicers
    not_negative = ~upper_negative & ~(borrow & upper_equal[4]);
    high         = ~upper_negative & ~upper_equal[4] & ~(borrow & upper_equal[5]);
    low          = upper_negative & ~(~borrow & upper_equal[3]);
    symbol_a     = not_negative ? 3'b001 : 3'b111;
    symbol_b     = high ? 3'b010 : (low ? 3'b110 : 3'b000);

    return {symbol_b, symbol_a,
            level_metric(match, remainder, ~remainder_less_one, exact, 1'b1),
            level_metric(match, remainder, ~remainder_less_one, exact, 1'b0)};
  endfunction

endpackage
