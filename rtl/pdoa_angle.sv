// Phase difference and angle map

module pdoa_angle (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         in_valid,
  input  logic [15:0]  phase_a,
  input  logic [15:0]  phase_b,
  input  logic [15:0]  cal_offset,
  input  logic [511:0] angle_table,
  output logic         out_valid,
  output logic [15:0]  pdoa,
  output logic [15:0]  angle
);

  logic               gate_enable;
  logic               gated_clk;

  // Bit 0 is the difference stage, bit 1 the product stage, bit 2 the result
  logic [2:0]         stage_valid;

  logic [15:0]        difference_next;
  logic [3:0]         segment;
  logic [15:0]        difference;
  logic signed [15:0] base;
  logic signed [15:0] slope;

  logic [15:0]        product_difference;
  logic signed [15:0] product_base;
  logic signed [21:0] product_low;
  logic signed [21:0] product_high;

  logic signed [29:0] total;
  logic signed [17:0] scaled;
  logic [15:0]        clamped;

  // Open the clock gate while a difference is in flight
  assign gate_enable = !rst_n | in_valid | stage_valid[0] | stage_valid[1];

  pdoa_clock_gate u_clock_gate (
    .clk(clk),
    .enable(gate_enable),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[1:0], in_valid};
    end
  end

  assign out_valid = stage_valid[2];

  // Subtract phases and offset, then look up the segment
  assign difference_next = phase_a - phase_b - cal_offset;
  assign segment = difference_next[15:12];

  always_ff @(posedge gated_clk) begin
    difference <= difference_next;
    base <= angle_table[32*segment +: 16];
    slope <= angle_table[32*segment+16 +: 16];
  end

  // Multiply the slope by the fraction in two halves
  always_ff @(posedge gated_clk) begin
    product_difference <= difference;
    product_base <= base;
    product_low <= slope * $signed({1'b0, difference[5:0]});
    product_high <= slope * $signed({1'b0, difference[11:6]});
  end

  // Add the base, scale by 2^-12 and clamp
  assign total = (30'(product_base) <<< 12) + (30'(product_high) <<< 6) + 30'(product_low);
  assign scaled = 18'(total >>> 12);

  always_comb begin
    if (scaled > 18'sd32767) begin
      clamped = 16'h7fff;
    end else if (scaled < -18'sd32768) begin
      clamped = 16'h8000;
    end else begin
      clamped = scaled[15:0];
    end
  end

  // Hold the result until the next one
  always_ff @(posedge gated_clk) begin
    if (stage_valid[1]) begin
      pdoa <= product_difference;
      angle <= clamped;
    end
  end

endmodule
