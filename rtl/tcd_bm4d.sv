// ----------------------------------------------------------------------------
// tcd_bm4d.sv : 2D subset metrics of every origin state
// ----------------------------------------------------------------------------

module tcd_bm4d
  import tcd_pkg::*;
(
  input  logic [STATES-1:0][PAIRS-1:0][1:0][METRIC_WIDTH-1:0]   origin_metric,
  output logic [STATES-1:0][1:0][1:0][METRIC_WIDTH:0]           front_metric,
  output logic [STATES-1:0][1:0][1:0][METRIC_WIDTH:0]           back_metric
);

  // 2D metrics of pairs 0-1 and 2-3, for each subset of each pair. The ACS
  // adds the two halves of a 4D metric and the state metric in one sum, so
  // that no 4D metric is carried out on its own.
  for (genvar origin = 0; origin < STATES; origin++) begin : g_origin
    for (genvar first = 0; first < 2; first++) begin : g_first
      for (genvar second = 0; second < 2; second++) begin : g_second
        assign front_metric[origin][first][second] = origin_metric[origin][0][first] + origin_metric[origin][1][second];
        assign back_metric[origin][first][second]  = origin_metric[origin][2][first] + origin_metric[origin][3][second];
      end
    end
  end

endmodule
