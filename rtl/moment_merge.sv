// Saturating sum of two moment records
module moment_merge
  import btk_pkg::*;
(
  // The valid bit and the bits above the fields do not take part.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [REC_BITS-1:0] first,
  input  logic [REC_BITS-1:0] second,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [REC_BITS-1:0] merged
);

  // count and saturation flag
  logic [REC_COUNT_BITS:0] count_sum;
  logic                    count_full;

  assign count_sum = {1'b0, first[REC_COUNT_LSB +: REC_COUNT_BITS]}
                   + {1'b0, second[REC_COUNT_LSB +: REC_COUNT_BITS]};
  assign count_full = count_sum >= (REC_COUNT_BITS + 1)'(COUNT_LIMIT);

  // sums
  logic [REC_WEIGHT_BITS:0] weight_sum;
  logic [REC_MX_BITS:0]     mx_sum;
  logic [REC_MY_BITS:0]     my_sum;
  logic [REC_MXX_BITS:0]    mxx_sum;
  logic [REC_MYY_BITS:0]    myy_sum;
  logic [REC_MXY_BITS:0]    mxy_sum;

  assign weight_sum = {1'b0, first[REC_WEIGHT_LSB +: REC_WEIGHT_BITS]}
                    + {1'b0, second[REC_WEIGHT_LSB +: REC_WEIGHT_BITS]};
  assign mx_sum = {1'b0, first[REC_MX_LSB +: REC_MX_BITS]}
                + {1'b0, second[REC_MX_LSB +: REC_MX_BITS]};
  assign my_sum = {1'b0, first[REC_MY_LSB +: REC_MY_BITS]}
                + {1'b0, second[REC_MY_LSB +: REC_MY_BITS]};
  assign mxx_sum = {1'b0, first[REC_MXX_LSB +: REC_MXX_BITS]}
                 + {1'b0, second[REC_MXX_LSB +: REC_MXX_BITS]};
  assign myy_sum = {1'b0, first[REC_MYY_LSB +: REC_MYY_BITS]}
                 + {1'b0, second[REC_MYY_LSB +: REC_MYY_BITS]};
  assign mxy_sum = {1'b0, first[REC_MXY_LSB +: REC_MXY_BITS]}
                 + {1'b0, second[REC_MXY_LSB +: REC_MXY_BITS]};

  // bounding box
  logic [COL_BITS-1:0] first_xmin;
  logic [COL_BITS-1:0] first_xmax;
  logic [ROW_BITS-1:0] first_ymin;
  logic [ROW_BITS-1:0] first_ymax;
  logic [COL_BITS-1:0] second_xmin;
  logic [COL_BITS-1:0] second_xmax;
  logic [ROW_BITS-1:0] second_ymin;
  logic [ROW_BITS-1:0] second_ymax;

  assign first_xmin = first[REC_XMIN_LSB +: COL_BITS];
  assign first_xmax = first[REC_XMAX_LSB +: COL_BITS];
  assign first_ymin = first[REC_YMIN_LSB +: ROW_BITS];
  assign first_ymax = first[REC_YMAX_LSB +: ROW_BITS];
  assign second_xmin = second[REC_XMIN_LSB +: COL_BITS];
  assign second_xmax = second[REC_XMAX_LSB +: COL_BITS];
  assign second_ymin = second[REC_YMIN_LSB +: ROW_BITS];
  assign second_ymax = second[REC_YMAX_LSB +: ROW_BITS];

  // record
  always_comb begin
    merged = '0;
    merged[REC_COUNT_LSB +: REC_COUNT_BITS] = count_full ? REC_COUNT_BITS'(COUNT_LIMIT)
                                                         : count_sum[REC_COUNT_BITS-1:0];
    merged[REC_SAT] = first[REC_SAT] | second[REC_SAT] | count_full;
    merged[REC_WEIGHT_LSB +: REC_WEIGHT_BITS] = weight_sum[REC_WEIGHT_BITS] ? '1
                                                : weight_sum[REC_WEIGHT_BITS-1:0];
    merged[REC_MX_LSB +: REC_MX_BITS] = mx_sum[REC_MX_BITS] ? '1 : mx_sum[REC_MX_BITS-1:0];
    merged[REC_MY_LSB +: REC_MY_BITS] = my_sum[REC_MY_BITS] ? '1 : my_sum[REC_MY_BITS-1:0];
    merged[REC_MXX_LSB +: REC_MXX_BITS] = mxx_sum[REC_MXX_BITS] ? '1 : mxx_sum[REC_MXX_BITS-1:0];
    merged[REC_MYY_LSB +: REC_MYY_BITS] = myy_sum[REC_MYY_BITS] ? '1 : myy_sum[REC_MYY_BITS-1:0];
    merged[REC_MXY_LSB +: REC_MXY_BITS] = mxy_sum[REC_MXY_BITS] ? '1 : mxy_sum[REC_MXY_BITS-1:0];
    merged[REC_XMIN_LSB +: COL_BITS] = (second_xmin < first_xmin) ? second_xmin : first_xmin;
    merged[REC_XMAX_LSB +: COL_BITS] = (second_xmax > first_xmax) ? second_xmax : first_xmax;
    merged[REC_YMIN_LSB +: ROW_BITS] = (second_ymin < first_ymin) ? second_ymin : first_ymin;
    merged[REC_YMAX_LSB +: ROW_BITS] = (second_ymax > first_ymax) ? second_ymax : first_ymax;
  end

endmodule
