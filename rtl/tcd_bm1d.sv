// ----------------------------------------------------------------------------
// tcd_bm1d.sv : candidate equalized values, slicers and 1D metrics
// ----------------------------------------------------------------------------

module tcd_bm1d
  import tcd_pkg::*;
(
  input  logic                                             clk,
  input  logic                                             rst_n,
  input  logic                                             enable,
  input  logic                                             scan_en,
  input  logic [SAMPLE_WIDTH-1:0]                          sample,
  input  logic [STATES-1:0][SYMBOL_WIDTH-1:0]              decision,
  input  logic [STATES-1:0][1:0][TAIL_WIDTH-1:0]           partial_tail,
  input  logic [COEF_WIDTH-1:0]                            first_coef,
  output logic [STATES-1:0][1:0][METRIC_WIDTH-1:0]         cand_metric_a,
  output logic [STATES-1:0][1:0][METRIC_WIDTH-1:0]         cand_metric_b,
  output logic [STATES-1:0][1:0][1:0][SYMBOL_WIDTH-1:0]    candidate_slice
);

  localparam int TERM_LEVELS   = $clog2(TERM_WIDTH);
  localparam int LEVEL_LEVELS  = $clog2(LEVEL_WIDTH);
  localparam int SAMPLE_COPIES = 2;

  logic [STATES-1:0][1:0][1:0][METRIC_WIDTH-1:0]         origin_metric_a;
  logic [STATES-1:0][1:0][1:0][METRIC_WIDTH-1:0]         origin_metric_b;
  logic [STATES-1:0][1:0][1:0][1:0][SYMBOL_WIDTH-1:0]    origin_candidate_slice;
  logic [STATES-1:0][1:0][1:0][SYMBOL_WIDTH-1:0]         next_candidate_slice;
  logic [4:0][TERM_WIDTH-1:0]                            sample_less;
  logic [SAMPLE_COPIES-1:0][4:0][TERM_WIDTH-1:0]         sample_term;

  // Sample less the tap-1 product of each symbol value (+1, +2, -1, -2,
  // then 0), for the candidates of the next enabled cycle. The sample pin
  // carries the sample of their symbol, and the active tap 1 is the one
  // that their symbol uses, so each symbol keeps one snapshot. Each sum
  // has a prefix adder whose group generates are kept as nets, because
  // ABC's area mapping folds the tree into a carry chain.
  assign sample_less[4] = TERM_WIDTH'($signed(sample));

  for (genvar value = 0; value < 4; value++) begin : g_sample_less
    localparam bit NEGATIVE = value < 2;
    localparam bit DOUBLE   = value % 2 == 1;

    logic [TERM_WIDTH-1:0]                             product;
    logic [TERM_WIDTH-1:0]                             operand;
    logic [TERM_LEVELS:0][TERM_WIDTH-1:0]              group_propagate;
    (* keep *) logic [TERM_LEVELS:0][TERM_WIDTH-1:0]   group_generate;

    assign product = DOUBLE ? TERM_WIDTH'($signed({first_coef, 1'b0})) : TERM_WIDTH'($signed(first_coef));
    assign operand = NEGATIVE ? ~product : product;

    assign group_propagate[0] = sample_less[4] ^ operand;
    assign group_generate[0]  = (sample_less[4] & operand) | {{(TERM_WIDTH-1){1'b0}}, NEGATIVE & group_propagate[0][0]};

    for (genvar level = 0; level < TERM_LEVELS; level++) begin : g_level
      localparam int SPAN = 1 << level;

      for (genvar position = 0; position < TERM_WIDTH; position++) begin : g_position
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

    assign sample_less[value] = group_propagate[0] ^ {group_generate[TERM_LEVELS][TERM_WIDTH-2:0], NEGATIVE};
  end

  // Every origin state, origin slice and tentative newest symbol, ahead of
  // the decision
  for (genvar state = 0; state < STATES; state++) begin : g_state
    localparam int COPY = state * SAMPLE_COPIES / STATES;

    for (genvar origin = 0; origin < 2; origin++) begin : g_origin
      for (genvar subset = 0; subset < 2; subset++) begin : g_subset
        logic [TAIL_WIDTH-1:0]                    left;
        logic [TAIL_WIDTH-1:0]                    right;
        logic [1:0][1:0][LEVEL_WIDTH-1:0]         groups;
        logic [2*SYMBOL_WIDTH+2*METRIC_WIDTH-1:0] values;

        // Equalized value as two rows whose sum plus one it is
        assign left  = TAIL_WIDTH'($signed(term_of_symbol(sample_term[COPY], candidate_slice[state][origin][subset])));
        assign right = ~partial_tail[state][origin];

        // Prefix groups of the low and the upper seven bits, kept as nets
        // level by level for the same reason as the sample terms' adders
        for (genvar part = 0; part < 2; part++) begin : g_part
          logic [LEVEL_WIDTH-1:0]                               part_left;
          logic [LEVEL_WIDTH-1:0]                               part_right;
          logic [LEVEL_LEVELS:0][LEVEL_WIDTH-1:0]               group_propagate;
          (* keep *) logic [LEVEL_LEVELS:0][LEVEL_WIDTH-1:0]    group_generate;

          assign part_left          = left[LEVEL_WIDTH*part +: LEVEL_WIDTH];
          assign part_right         = right[LEVEL_WIDTH*part +: LEVEL_WIDTH];
          assign group_generate[0]  = part_left & part_right;
          assign group_propagate[0] = part_left ^ part_right;

          for (genvar level = 0; level < LEVEL_LEVELS; level++) begin : g_level
            localparam int SPAN = 1 << level;

            for (genvar position = 0; position < LEVEL_WIDTH; position++) begin : g_position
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

          assign groups[part] = {group_propagate[LEVEL_LEVELS], group_generate[LEVEL_LEVELS]};
        end

        assign values = candidate_values(left, right, groups[0], groups[1]);

        assign origin_metric_a[state][origin][subset]           = values[METRIC_WIDTH-1:0];
        assign origin_metric_b[state][origin][subset]           = values[2*METRIC_WIDTH-1:METRIC_WIDTH];
        assign origin_candidate_slice[state][origin][subset][0] = values[2*METRIC_WIDTH+SYMBOL_WIDTH-1:2*METRIC_WIDTH];
        assign origin_candidate_slice[state][origin][subset][1] = values[2*METRIC_WIDTH+2*SYMBOL_WIDTH-1:2*METRIC_WIDTH+SYMBOL_WIDTH];
      end
    end
  end

  // Decisions select each state's origin, one-hot so that the late metrics
  // pass a single AND-OR level
  for (genvar state = 0; state < STATES; state++) begin : g_select
    logic [7:0][1:0][METRIC_WIDTH-1:0]      masked_a;
    logic [7:0][1:0][METRIC_WIDTH-1:0]      masked_b;
    logic [7:0][1:0][1:0][SYMBOL_WIDTH-1:0] masked_slice;

    for (genvar option = 0; option < 8; option++) begin : g_option
      localparam int BRANCH     = option >> 1;
      localparam int ORIGIN     = option & 1;
      localparam int FROM_STATE = 2 * BRANCH + (state >> 2);

      logic chosen;

      assign chosen               = decision[state] == SYMBOL_WIDTH'(4 * ORIGIN + BRANCH);
      assign masked_a[option]     = {(2 * METRIC_WIDTH){chosen}} & origin_metric_a[FROM_STATE][ORIGIN];
      assign masked_b[option]     = {(2 * METRIC_WIDTH){chosen}} & origin_metric_b[FROM_STATE][ORIGIN];
      assign masked_slice[option] = {(4 * SYMBOL_WIDTH){chosen}} & origin_candidate_slice[FROM_STATE][ORIGIN];
    end

    assign cand_metric_a[state]        = masked_a[0] | masked_a[1] | masked_a[2] | masked_a[3]
                                       | masked_a[4] | masked_a[5] | masked_a[6] | masked_a[7];
    assign cand_metric_b[state]        = masked_b[0] | masked_b[1] | masked_b[2] | masked_b[3]
                                       | masked_b[4] | masked_b[5] | masked_b[6] | masked_b[7];
    assign next_candidate_slice[state] = masked_slice[0] | masked_slice[1] | masked_slice[2] | masked_slice[3]
                                       | masked_slice[4] | masked_slice[5] | masked_slice[6] | masked_slice[7];

  end

  // Candidate slices
  tcd_bank #(
    .WIDTH (STATES * 2 * 2 * SYMBOL_WIDTH)
  ) u_candidate_slice (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (enable),
    .test_enable (scan_en),
    .d           (next_candidate_slice),
    .q           (candidate_slice)
  );

  // Sample terms, one copy for each half of the candidates
  for (genvar copy = 0; copy < SAMPLE_COPIES; copy++) begin : g_sample_term
    tcd_bank #(
      .WIDTH (5 * TERM_WIDTH),
      .COPY  (1'b1)
    ) u_sample_term (
      .clk         (clk),
      .rst_n       (rst_n),
      .enable      (enable),
      .test_enable (scan_en),
      .d           (sample_less),
      .q           (sample_term[copy])
    );
  end

endmodule
