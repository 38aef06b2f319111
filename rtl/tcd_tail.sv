// ----------------------------------------------------------------------------
// tcd_tail.sv : partial DFE tails, formed ahead of the decisions
// ----------------------------------------------------------------------------

module tcd_tail
  import tcd_pkg::*;
(
  input  logic                                                 clk,
  input  logic                                                 rst_n,
  input  logic                                                 enable,
  input  logic                                                 scan_en,
  input  logic [STATES-1:0][SYMBOL_WIDTH-1:0]                  decision,
  input  logic [STATES-1:0][DEPTH-1:0][SYMBOL_WIDTH-1:0]       survivor,
  input  logic [STATES-1:0][1:0][SYMBOL_WIDTH-1:0]             origin_slice,
  input  logic [STATES-1:0][1:0][1:0][SYMBOL_WIDTH-1:0]        candidate_slice,
  // Tap 1 is applied in the candidates
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [TAPS-1:0][COEF_WIDTH-1:0]                      active,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [STATES-1:0][1:0][TAIL_WIDTH-1:0]               partial_tail
);

  // Each product enters with its sign bit flipped, which makes it a
  // positive 10-bit number. The bias takes the flips back and saves the
  // sign extension of every row.
  localparam int                    PRODUCTS      = TAPS - 1;
  localparam logic [TAIL_WIDTH-1:0] BIAS          = TAIL_WIDTH'(-(PRODUCTS << COEF_WIDTH));
  localparam int                    PREFIX_LEVELS = $clog2(TAIL_WIDTH);

  // Per predecessor and subset bit: two carry-save rows and the carry of
  // the tap-3 product. Per predecessor, subset bit and slice: the tap-2
  // product and its carry.
  logic [STATES-1:0][1:0][2*TAIL_WIDTH:0]    near;
  logic [STATES-1:0][1:0][1:0][TAIL_WIDTH:0] tap2;
  logic [STATES-1:0][1:0][TAIL_WIDTH-1:0]    next_partial_tail;

  // Everything that a decision can choose, formed ahead of it: for each
  // predecessor x, taps 4 and up from its survivor with tap 3 from each of
  // its origin slices, and tap 2 from each slice of its candidates. A
  // negative product enters in ones' complement, and its carry takes a
  // free slot of a carry row.
  for (genvar state = 0; state < STATES; state++) begin : g_state
    logic [TAPS:4][TAIL_WIDTH-1:0] far;
    logic [1:0][TAIL_WIDTH-1:0]    far_rows;

    for (genvar tap = 4; tap <= TAPS; tap++) begin : g_tap
      assign far[tap] = biased_product(tap_product(active[tap-1], survivor[state][tap-4]));
    end

    // Taps 4 and up with the bias: at 8 taps in three rows of carry-save
    // adders, at any other length in a chain of them. Each row takes the
    // carry of one negative product, the last one's going to the tap-3 row.
    if (TAPS == 8) begin : g_tree
      logic [1:0][TAIL_WIDTH-1:0] first_rows;
      logic [1:0][TAIL_WIDTH-1:0] bias_rows;
      logic [1:0][TAIL_WIDTH-1:0] second_rows;

      assign first_rows  = carry_save(far[4], far[5], far[6], survivor[state][0][SYMBOL_WIDTH-1]);
      assign bias_rows   = carry_save(far[7], far[8], BIAS, survivor[state][1][SYMBOL_WIDTH-1]);
      assign second_rows = carry_save(first_rows[0], first_rows[1], bias_rows[0], survivor[state][2][SYMBOL_WIDTH-1]);
      assign far_rows    = carry_save(second_rows[0], second_rows[1], bias_rows[1], survivor[state][3][SYMBOL_WIDTH-1]);
    end else begin : g_chain
      logic [TAPS:5][1:0][TAIL_WIDTH-1:0] chain_rows;

      assign chain_rows[5] = carry_save(BIAS, far[4], far[5], survivor[state][0][SYMBOL_WIDTH-1]);
      for (genvar tap = 6; tap <= TAPS; tap++) begin : g_link
        assign chain_rows[tap] = carry_save(chain_rows[tap-1][0], chain_rows[tap-1][1], far[tap], survivor[state][tap-5][SYMBOL_WIDTH-1]);
      end
      assign far_rows = chain_rows[TAPS];
    end

    for (genvar subset = 0; subset < 2; subset++) begin : g_subset
      logic [SYMBOL_WIDTH-1:0]    tap3_symbol;
      logic [1:0][TAIL_WIDTH-1:0] near_rows;

      assign tap3_symbol        = origin_slice[state][subset];
      assign near_rows          = carry_save(far_rows[0],
                                             far_rows[1],
                                             biased_product(tap_product(active[2], tap3_symbol)),
                                             survivor[state][TAPS-4][SYMBOL_WIDTH-1]);
      assign near[state][subset] = {tap3_symbol[SYMBOL_WIDTH-1], near_rows};

      for (genvar origin = 0; origin < 2; origin++) begin : g_origin
        logic [SYMBOL_WIDTH-1:0] tap2_symbol;

        assign tap2_symbol                 = candidate_slice[state][subset][origin];
        assign tap2[state][subset][origin] = {tap2_symbol[SYMBOL_WIDTH-1], biased_product(tap_product(active[1], tap2_symbol))};
      end
    end
  end

  // Decisions select the predecessor's rows and tap-2 products, one-hot,
  // so that the decision passes one AND-OR level, one carry-save row and
  // the prefix adder
  for (genvar state = 0; state < STATES; state++) begin : g_select
    logic [7:0][2*TAIL_WIDTH:0]      masked_near;
    logic [7:0][1:0][TAIL_WIDTH:0]   masked_tap2;
    logic [2*TAIL_WIDTH:0]           chosen_near;
    logic [1:0][TAIL_WIDTH:0]        chosen_tap2;

    for (genvar option = 0; option < 8; option++) begin : g_option
      localparam int BRANCH     = option >> 1;
      localparam int SUBSET     = option & 1;
      localparam int FROM_STATE = 2 * BRANCH + (state >> 2);

      logic chosen;

      assign chosen              = decision[state] == SYMBOL_WIDTH'(4 * SUBSET + BRANCH);
      assign masked_near[option] = {(2 * TAIL_WIDTH + 1){chosen}} & near[FROM_STATE][SUBSET];
      assign masked_tap2[option] = {(2 * TAIL_WIDTH + 2){chosen}} & tap2[FROM_STATE][SUBSET];
    end

    assign chosen_near = masked_near[0] | masked_near[1] | masked_near[2] | masked_near[3]
                       | masked_near[4] | masked_near[5] | masked_near[6] | masked_near[7];
    assign chosen_tap2 = masked_tap2[0] | masked_tap2[1] | masked_tap2[2] | masked_tap2[3]
                       | masked_tap2[4] | masked_tap2[5] | masked_tap2[6] | masked_tap2[7];

    // Prefix adder. ABC's area mapping folds a prefix tree into a carry
    // chain of about twenty gates, so every group generate is kept as a
    // net of its own.
    for (genvar origin = 0; origin < 2; origin++) begin : g_origin
      logic [1:0][TAIL_WIDTH-1:0]                        rows;
      logic                                              carry;
      logic [PREFIX_LEVELS:0][TAIL_WIDTH-1:0]            group_propagate;
      (* keep *) logic [PREFIX_LEVELS:0][TAIL_WIDTH-1:0] group_generate;

      assign rows  = carry_save(chosen_near[TAIL_WIDTH-1:0],
                                chosen_near[2*TAIL_WIDTH-1:TAIL_WIDTH],
                                chosen_tap2[origin][TAIL_WIDTH-1:0],
                                chosen_near[2*TAIL_WIDTH]);
      assign carry = chosen_tap2[origin][TAIL_WIDTH];

      assign group_propagate[0] = rows[0] ^ rows[1];
      assign group_generate[0]  = (rows[0] & rows[1]) | {{(TAIL_WIDTH-1){1'b0}}, group_propagate[0][0] & carry};

      for (genvar level = 0; level < PREFIX_LEVELS; level++) begin : g_level
        localparam int SPAN = 1 << level;

        for (genvar position = 0; position < TAIL_WIDTH; position++) begin : g_position
          if (position >= SPAN) begin : g_node
            assign group_generate[level+1][position]  = group_generate[level][position]
                                                      | (group_propagate[level][position] & group_generate[level][position-SPAN]);
            assign group_propagate[level+1][position] = group_propagate[level][position] & group_propagate[level][position-SPAN];
          end else begin : g_pass
            assign group_generate[level+1][position]  = group_generate[level][position];
            assign group_propagate[level+1][position] = group_propagate[level][position];
          end
        end
      end

      assign next_partial_tail[state][origin] = group_propagate[0] ^ {group_generate[PREFIX_LEVELS][TAIL_WIDTH-2:0], carry};
    end
  end

  // Partial tails
  tcd_bank #(
    .WIDTH (STATES * 2 * TAIL_WIDTH)
  ) u_partial_tail (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (enable),
    .test_enable (scan_en),
    .d           (next_partial_tail),
    .q           (partial_tail)
  );

endmodule
