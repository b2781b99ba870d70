// Vectoring CORDIC

module pdoa_cordic (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [23:0] in_x,
  input  logic [23:0] in_y,
  output logic        out_valid,
  output logic [15:0] out_phase
);

  localparam int ITERATIONS = 16;
  localparam int WIDTH = 26;

  // Rotation angle of each iteration, 2^16 per turn
  localparam logic [15:0] ROTATION [ITERATIONS] = '{
    16'd8192, 16'd4836, 16'd2555, 16'd1297, 16'd651, 16'd326, 16'd163, 16'd81,
    16'd41, 16'd20, 16'd10, 16'd5, 16'd3, 16'd1, 16'd1, 16'd0
  };

  logic                    gate_enable;
  logic                    gated_clk;

  // Bit 0 is the pre-rotation, bit i + 1 iteration i
  logic [ITERATIONS:0]     stage_valid;

  logic signed [WIDTH-1:0] wide_x;
  logic signed [WIDTH-1:0] wide_y;

  // Index i holds the vector entering iteration i
  logic signed [WIDTH-1:0] x [ITERATIONS-1];
  logic signed [WIDTH-1:0] y [ITERATIONS];
  logic [15:0]             z [ITERATIONS+1];

  // Open the clock gate while any stage holds data
  assign gate_enable = !rst_n | in_valid | (|stage_valid[ITERATIONS-1:0]);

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
      stage_valid <= {stage_valid[ITERATIONS-1:0], in_valid};
    end
  end

  assign out_valid = stage_valid[ITERATIONS];

  // Rotate into the right half-plane
  // The inputs come straight from registers in the control unit, so no input register is added here.
  assign wide_x = WIDTH'($signed(in_x));
  assign wide_y = WIDTH'($signed(in_y));

  always_ff @(posedge gated_clk) begin
    if (wide_x < 0) begin
      x[0] <= -wide_x;
      y[0] <= -wide_y;
      z[0] <= 16'd32768;
    end else begin
      x[0] <= wide_x;
      y[0] <= wide_y;
      z[0] <= 16'd0;
    end
  end

  // Run one iteration a stage
  // Iteration 15 changes only z, so no x is carried into it.
  always_ff @(posedge gated_clk) begin
    for (int i = 0; i < ITERATIONS; i++) begin
      if (y[i] >= 0) begin
        z[i+1] <= z[i] + ROTATION[i];
      end else begin
        z[i+1] <= z[i] - ROTATION[i];
      end
    end

    for (int i = 0; i < ITERATIONS - 1; i++) begin
      if (y[i] >= 0) begin
        y[i+1] <= y[i] - (x[i] >>> i);
      end else begin
        y[i+1] <= y[i] + (x[i] >>> i);
      end
    end

    for (int i = 0; i < ITERATIONS - 2; i++) begin
      if (y[i] >= 0) begin
        x[i+1] <= x[i] + (y[i] >>> i);
      end else begin
        x[i+1] <= x[i] - (y[i] >>> i);
      end
    end
  end

  assign out_phase = z[ITERATIONS];

endmodule
