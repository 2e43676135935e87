// Softmax scale multiplier and round half to even into a 16-bit score.
module tile_scale_round
  import xattn_pkg::*;
(
  input  logic                        clk_core,
  input  logic                        reset_n,

  input  logic                        aligned_valid,
  input  logic                        aligned_last,
  input  logic signed [31:0]          aligned_sum,
  input  logic signed [3:0]           aligned_value_offset [2],
  input  logic [15:0]                 scale,

  output logic                        score_valid,
  output logic                        score_last,
  output logic signed [SCORE_W-1:0]   score,
  output logic signed [3:0]           score_value_offset [2]
);

  logic                       product_valid;
  logic                       product_last;
  logic signed [39:0]         low_product;
  logic signed [39:0]         high_product;
  logic signed [3:0]          product_value_offset [2];
  logic signed [47:0]         full_product;
  logic signed [31:0]         quotient;
  logic [15:0]                remainder;
  logic                       round_up;
  logic                       above_range;
  logic                       below_range;
  logic                       at_top;
  logic signed [SCORE_W-1:0]  score_next;

  // PARTIAL PRODUCTS
  // The scale is split into bytes so that each stage ends in a plain sum.
  always_ff @(posedge clk_core) begin
    product_last <= aligned_last;
    low_product  <= 40'(aligned_sum) * $signed({32'd0, scale[7:0]});
    high_product <= 40'(aligned_sum) * $signed({32'd0, scale[15:8]});
    for (int block = 0; block < 2; block++) begin
      product_value_offset[block] <= aligned_value_offset[block];
    end
  end

  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= aligned_valid;
    end
  end

  // ROUNDING AND SATURATION
  assign full_product = 48'(low_product) + (48'(high_product) <<< 8);
  assign quotient     = full_product[47:16];
  assign remainder    = full_product[15:0];
  assign round_up     = remainder[15] && ((remainder[14:0] != '0) || quotient[0]);
  assign above_range  = !quotient[31] && (quotient[30:15] != '0);
  assign below_range  = quotient[31] && (quotient[30:15] != '1);
  // A quotient of 32,767 that rounds up leaves the range at the top; a
  // negative one whose low bits read 0x7fff is below_range's or in range.
  assign at_top       = !quotient[31] && (quotient[15:0] == 16'h7fff) && round_up;

  always_comb begin
    if (above_range || at_top) begin
      score_next = 16'sh7fff;
    end else if (below_range) begin
      score_next = 16'sh8000;
    end else begin
      score_next = quotient[15:0] + 16'(round_up);
    end
  end

  always_ff @(posedge clk_core) begin
    score_last <= product_last;
    score      <= score_next;
    for (int block = 0; block < 2; block++) begin
      score_value_offset[block] <= product_value_offset[block];
    end
  end

  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      score_valid <= 1'b0;
    end else begin
      score_valid <= product_valid;
    end
  end

endmodule
