// Sample derotator

module pdoa_derotator
  import pdoa_pkg::*;
(
  input  logic                       clk,
  input  logic signed [SAMPLE_W-1:0] sample_i,
  input  logic signed [SAMPLE_W-1:0] sample_q,
  input  logic signed [TRIG_W-1:0]   cosine,
  input  logic signed [TRIG_W-1:0]   sine,
  output logic signed [DEROT_W-1:0]  derotated_i,
  output logic signed [DEROT_W-1:0]  derotated_q
);

  localparam int PRODUCT_W = SAMPLE_W + TRIG_W;

  logic signed [PRODUCT_W-1:0] product_ic;
  logic signed [PRODUCT_W-1:0] product_qs;
  logic signed [PRODUCT_W-1:0] product_qc;
  logic signed [PRODUCT_W-1:0] product_is;
  logic signed [PRODUCT_W-1:0] sum_i;
  logic signed [PRODUCT_W-1:0] sum_q;

  // Form the four products (edge 1)
  always_ff @(posedge clk) begin
    product_ic <= sample_i * cosine;
    product_qs <= sample_q * sine;
    product_qc <= sample_q * cosine;
    product_is <= sample_i * sine;
  end

  // Add and round half up to 11 bits (edge 2)
  // The sums fit 18 bits because each trig value is at most 511 in magnitude.
  assign sum_i = product_ic + product_qs + PRODUCT_W'(64);
  assign sum_q = product_qc - product_is + PRODUCT_W'(64);

  always_ff @(posedge clk) begin
    derotated_i <= DEROT_W'(sum_i >>> 7);
    derotated_q <= DEROT_W'(sum_q >>> 7);
  end

endmodule
