// ----------------------------------------------------------------------------
// tcd_acs.sv : eight-state add-compare-select, compare in carry-save form
// ----------------------------------------------------------------------------

// Experiment only (runs/acs-loop-2.rst): the design's tcd_acs with each
// comparison's sign taken from one carry-save row and a parallel prefix
// carry into the top bit, in place of the 3-operand difference. Read by the
// loop's own flow when ACS_VARIANT = csa; equiv.sh proves it equal to the
// design's tcd_acs.

module tcd_acs
  import tcd_pkg::*;
(
  input  logic                                               clk,
  input  logic                                               rst_n,
  input  logic                                               enable,
  input  logic                                               scan_en,
  input  logic [STATES-1:0][STATES-1:0][BRANCH_WIDTH-1:0]    branch_metric,
  output logic [PAIRS-1:0][STATES-1:0][STATES-1:0]           choice,
  output logic [STATES-1:0][PATH_WIDTH-1:0]                  state_metric,
  output logic [PAIRS-1:0][STATES-1:0][SYMBOL_WIDTH-1:0]     acs_decision
);

  // Candidate 0 is held inverted in the decision register, so that the
  // reset value of zero chooses branch 0, half 0.
  localparam logic [STATES-1:0] CHOICE_RESET = STATES'(1);

  logic [STATES-1:0][STATES-1:0][PATH_WIDTH-1:0] path_metric;
  logic [STATES-1:0][STATES-1:0][PATH_WIDTH-1:0] next_path_metric;
  logic [STATES-1:0][STATES-1:0]                 own_choice;
  logic [STATES-1:0][STATES-1:0]                 choice_stored;
  logic [PAIRS-1:0][STATES-1:0][STATES-1:0]      pair_choice_stored;
  logic [STATES-1:0][STATES-1:0]                 next_choice_stored;
  logic [STATES-1:0][STATES-1:0][PATH_WIDTH-1:0] spread;
  logic [PAIRS-1:0][STATES-1:0][SYMBOL_WIDTH-1:0] tile_stored;
  logic [PAIRS-1:0][STATES-1:0][SYMBOL_WIDTH-1:0] next_tile_stored;

  // Sign of spread + later - earlier in modulo arithmetic: one carry-save
  // row, then only the carry into the top bit, by a parallel prefix
  function automatic logic difference_sign(
    logic [PATH_WIDTH-1:0]   spread_in,
    logic [BRANCH_WIDTH-1:0] later,
    logic [BRANCH_WIDTH-1:0] earlier
  );
    logic [PATH_WIDTH-1:0] first;
    logic [PATH_WIDTH-1:0] second;
    logic [PATH_WIDTH-1:0] third;
    logic [PATH_WIDTH-1:0] sum;
    logic [PATH_WIDTH-1:0] carry;
    logic [PATH_WIDTH-1:0] group_generate;
    logic [PATH_WIDTH-1:0] group_propagate;

    first  = spread_in;
    second = PATH_WIDTH'(later);
    third  = ~PATH_WIDTH'(earlier);
    sum    = first ^ second ^ third;
    carry  = {(first[PATH_WIDTH-2:0] & second[PATH_WIDTH-2:0])
            | (first[PATH_WIDTH-2:0] & third[PATH_WIDTH-2:0])
            | (second[PATH_WIDTH-2:0] & third[PATH_WIDTH-2:0]), 1'b1};
    group_generate  = sum & carry;
    group_propagate = sum ^ carry;
    for (int span = 1; span < PATH_WIDTH; span = 2 * span) begin
      for (int position = PATH_WIDTH - 1; position >= span; position--) begin
        group_generate[position]  = group_generate[position] | (group_propagate[position] & group_generate[position-span]);
        group_propagate[position] = group_propagate[position] & group_propagate[position-span];
      end
    end
    return sum[PATH_WIDTH-1] ^ carry[PATH_WIDTH-1] ^ group_generate[PATH_WIDTH-2];
  endfunction

  // State metrics, selected from the path metrics at the start of the cycle
  for (genvar state = 0; state < STATES; state++) begin : g_state_metric
    assign own_choice[state] = choice_stored[state] ^ CHOICE_RESET;

    for (genvar pair = 0; pair < PAIRS; pair++) begin : g_pair_choice
      assign choice[pair][state] = pair_choice_stored[pair][state] ^ CHOICE_RESET;
    end

    always_comb begin
      state_metric[state] = '0;
      for (int option = 0; option < STATES; option++) begin
        state_metric[state] |= {PATH_WIDTH{own_choice[state][option]}} & path_metric[state][option];
      end
    end
  end

  // Differences between the state metrics of predecessors
  for (genvar later = 0; later < STATES; later++) begin : g_later
    for (genvar earlier = 0; earlier < STATES; earlier++) begin : g_earlier
      assign spread[later][earlier] = state_metric[later] - state_metric[earlier];
    end
  end

  for (genvar state = 0; state < STATES; state++) begin : g_state
    logic [STATES-2:0][STATES-1:0] beats;
    logic [STATES-1:0]             winner;

    // Path metric of each candidate
    for (genvar option = 0; option < STATES; option++) begin : g_path
      assign next_path_metric[state][option] = state_metric[predecessor(state, option / 2)]
                                             + PATH_WIDTH'(branch_metric[state][option]);
    end

    // All pairs compared: the earlier candidate wins unless the later one
    // is less in the modulo order, which the difference's sign gives
    for (genvar first = 0; first < STATES - 1; first++) begin : g_first
      for (genvar second = first + 1; second < STATES; second++) begin : g_second
        localparam int FIRST_ORIGIN  = predecessor(state, first / 2);
        localparam int SECOND_ORIGIN = predecessor(state, second / 2);

        logic negative;

        if (FIRST_ORIGIN == SECOND_ORIGIN) begin : g_same
          assign negative = difference_sign('0,
                                            branch_metric[state][second],
                                            branch_metric[state][first]);
        end else begin : g_other
          assign negative = difference_sign(spread[SECOND_ORIGIN][FIRST_ORIGIN],
                                            branch_metric[state][second],
                                            branch_metric[state][first]);
        end

        assign beats[first][second] = ~negative;
      end

      for (genvar second = 0; second <= first; second++) begin : g_unused
        assign beats[first][second] = 1'b0;
      end
    end

    // One-hot winner
    for (genvar option = 0; option < STATES; option++) begin : g_winner
      logic [STATES-1:0] wins;

      for (genvar other = 0; other < STATES; other++) begin : g_other
        if (other < option) begin : g_earlier
          assign wins[other] = ~beats[other][option];
        end else if (other > option) begin : g_later
          assign wins[other] = beats[option][other];
        end else begin : g_self
          assign wins[other] = 1'b1;
        end
      end

      assign winner[option] = &wins;
    end

    assign next_choice_stored[state] = winner ^ CHOICE_RESET;

    // Branch and subset bit of each pair for the tiles, held as an offset
    // from branch 0, half 0 so that they too reset to zero
    for (genvar pair = 0; pair < PAIRS; pair++) begin : g_pair
      localparam logic RESET_SUBSET = pair_subset(branch_subset(state, 0), pair, 0);

      always_comb begin
        next_tile_stored[pair][state] = '0;
        for (int option = 0; option < STATES; option++) begin
          next_tile_stored[pair][state] |= {SYMBOL_WIDTH{winner[option]}}
            & {pair_subset(branch_subset(state, option / 2), pair, option % 2) ^ RESET_SUBSET, 2'(option / 2)};
        end
      end

      assign acs_decision[pair][state] = tile_stored[pair][state] ^ {RESET_SUBSET, 2'b00};
    end
  end

  // Decisions for the tiles, one copy per tile
  for (genvar pair = 0; pair < PAIRS; pair++) begin : g_tile_decision
    tcd_bank #(
      .WIDTH (STATES * SYMBOL_WIDTH)
    ) u_tile_decision (
      .clk         (clk),
      .rst_n       (rst_n),
      .enable      (enable),
      .test_enable (scan_en),
      .d           (next_tile_stored[pair]),
      .q           (tile_stored[pair])
    );
  end

  // Decisions, one-hot
  tcd_bank #(
    .WIDTH (STATES * STATES)
  ) u_choice (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (enable),
    .test_enable (scan_en),
    .d           (next_choice_stored),
    .q           (choice_stored)
  );

  // Copies of the decisions for each pair's metric select, which split the
  // fanout at the start of the loop
  for (genvar pair = 0; pair < PAIRS; pair++) begin : g_pair_choice
    tcd_bank #(
      .WIDTH (STATES * STATES),
      .COPY  (1'b1)
    ) u_choice (
      .clk         (clk),
      .rst_n       (rst_n),
      .enable      (enable),
      .test_enable (scan_en),
      .d           (next_choice_stored),
      .q           (pair_choice_stored[pair])
    );
  end

  // Path metrics
  tcd_bank #(
    .WIDTH (STATES * STATES * PATH_WIDTH)
  ) u_path_metric (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (enable),
    .test_enable (scan_en),
    .d           (next_path_metric),
    .q           (path_metric)
  );

endmodule
