// NCO, tap counter and symbol tracker

module pdoa_tracker
  import pdoa_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  // Core control
  input  logic                      sample_accept,
  input  logic                      preload_request,
  output logic                      preloaded,
  output logic                      symbol_zero,

  // Configuration shadows
  input  logic [FREQ_W-1:0]         start_freq,
  input  logic [5:0]                gain_shift,
  input  logic [TAP_W-1:0]          target_tap,

  // Multiplier inputs
  output logic signed [TRIG_W-1:0]  cosine,
  output logic signed [TRIG_W-1:0]  sine,

  // Write tag, beside the products
  output logic                      write_valid,
  output logic [TAP_W-1:0]          write_tap,
  output logic                      write_first,

  // Chain A at the adder input
  input  logic                      observe_valid,
  input  logic [TAP_W-1:0]          observe_tap,
  input  logic signed [DEROT_W-1:0] observe_i,
  input  logic signed [DEROT_W-1:0] observe_q,
  input  logic signed [SUM_W-1:0]   observe_sum_i,
  input  logic signed [SUM_W-1:0]   observe_sum_q
);

  localparam logic [TAP_W-1:0] LAST_TAP = TAP_W'(TAPS - 1);
  localparam int METRIC_W = DEROT_W + 1;
  localparam int OPERAND_W = SUM_W + 1;
  localparam int CROSS_W = SUM_W + DEROT_W + 1;
  localparam int ERROR_W = FREQ_W + 1;
  localparam int FREQ_SUM_W = FREQ_W + 2;

  // Preload sequence
  logic [1:0] preload_count;
  logic       preload_init;
  logic       preload_step;
  logic       step;

  // Lead stage, three samples ahead of the multipliers
  logic [PHASE_W-1:0] lead_phase;
  logic [FREQ_W-1:0]  lead_freq_next;
  logic [TAP_W-1:0]   lead_tap;
  logic               lead_discard;
  logic               lead_first;
  logic               lead_last;
  logic [FREQ_W-1:0]  symbol_freq;
  logic [FREQ_W-1:0]  decision_freq;
  logic               wrap;
  logic [TAP_W-1:0]   tap_next;
  logic               discard_next;
  logic               last_next;

  // Decision waiting for the wrap into the symbol after next
  logic              pending;
  logic              pending_hold;
  logic              pending_skip;
  logic [FREQ_W-1:0] pending_freq;
  logic              slip_blocked;

  // Table address stage, two samples ahead
  logic [1:0]       quadrant;
  logic [8:0]       offset;
  logic [8:0]       mirror;
  logic [8:0]       sin_address;
  logic [8:0]       cos_address;
  logic             sin_negate;
  logic             cos_negate;
  logic [TAP_W-1:0] address_tap;
  logic             address_discard;
  logic             address_first;

  // Table output stage, one sample ahead
  logic [8:0]       sin_value;
  logic [8:0]       cos_value;
  logic [8:0]       sin_magnitude;
  logic [8:0]       cos_magnitude;
  logic             sin_negative;
  logic             cos_negative;
  logic [TAP_W-1:0] magnitude_tap;
  logic             magnitude_discard;
  logic             magnitude_first;

  // Signed values at the multipliers
  logic [TAP_W-1:0] trig_tap;
  logic             trig_discard;
  logic             trig_first;

  // Observation and peak
  logic [DEROT_W-1:0]        absolute_i;
  logic [DEROT_W-1:0]        absolute_q;
  logic [METRIC_W-1:0]       metric;
  logic                      observed_valid;
  logic                      observed_last;
  logic [TAP_W-1:0]          observed_tap;
  logic [METRIC_W-1:0]       observed_metric;
  logic signed [DEROT_W-1:0] observed_i;
  logic signed [DEROT_W-1:0] observed_q;
  logic signed [SUM_W-1:0]   observed_sum_i;
  logic signed [SUM_W-1:0]   observed_sum_q;
  logic                      peak_empty;
  logic [METRIC_W-1:0]       peak_metric;
  logic [TAP_W-1:0]          peak_tap;
  logic signed [DEROT_W-1:0] peak_i;
  logic signed [DEROT_W-1:0] peak_q;
  logic signed [SUM_W-1:0]   peak_sum_i;
  logic signed [SUM_W-1:0]   peak_sum_q;

  // Decision pipeline
  logic                        decision_start;
  logic                        iterate;
  logic [3:0]                  iteration_count;
  logic [3:0]                  decision_stage;
  logic signed [OPERAND_W-1:0] operand_i;
  logic signed [OPERAND_W-1:0] operand_neg_q;
  logic signed [OPERAND_W-1:0] operand_diff;
  logic [DEROT_W-2:0]          multiplier_q;
  logic [DEROT_W-2:0]          multiplier_i;
  logic signed [OPERAND_W-1:0] sign_term;
  logic signed [OPERAND_W-1:0] term;
  logic signed [CROSS_W-1:0]   cross_product;
  logic signed [CROSS_W-1:0]   error;
  logic signed [ERROR_W-1:0]   error_clamped;
  logic signed [FREQ_SUM_W-1:0] freq_sum;
  logic signed [TAP_W:0]       tap_offset;
  logic signed [TAP_W:0]       tap_distance;

  // Preload the leading stage with sample 0, then step three times
  // A preamble can start in any cycle, so every stage up to the multipliers must hold
  // its first values before the core is ready.
  assign preload_init = preload_request & !preloaded & (preload_count == 2'd0);
  assign preload_step = preload_request & !preloaded & (preload_count != 2'd0);
  assign step = sample_accept | preload_step;

  always_ff @(posedge clk) begin
    if (!rst_n || !preload_request || sample_accept) begin
      preload_count <= 2'd0;
      preloaded <= 1'b0;
    end else if (!preloaded) begin
      preload_count <= preload_count + 2'd1;
      preloaded <= (preload_count == 2'd3);
    end
  end

  // Count taps and apply a pending slip at the wrap
  assign wrap = lead_last;

  always_comb begin
    if (lead_discard) begin
      tap_next = '0;
    end else if (wrap) begin
      tap_next = TAP_W'(pending & pending_skip);
    end else begin
      tap_next = lead_tap + 1'b1;
    end
  end

  assign discard_next = wrap & pending & pending_hold;
  assign last_next = !lead_discard & !wrap & (lead_tap == LAST_TAP - 1'b1);

  // Step the NCO on every accepted sample, the discarded one included
  always_ff @(posedge clk) begin
    if (preload_init) begin
      lead_phase <= '0;
      lead_freq_next <= start_freq;
      lead_tap <= '0;
      lead_discard <= 1'b0;
      lead_first <= 1'b1;
      lead_last <= 1'b0;
      symbol_freq <= start_freq;
      decision_freq <= start_freq;
    end else if (step) begin
      lead_phase <= lead_phase + PHASE_W'(lead_freq_next);
      lead_tap <= tap_next;
      lead_discard <= discard_next;
      lead_first <= lead_first & !wrap;
      lead_last <= last_next;
      // The sample after the last tap starts a symbol and takes the pending word
      if (last_next && pending) begin
        lead_freq_next <= pending_freq;
      end
      if (wrap) begin
        symbol_freq <= lead_freq_next;
        decision_freq <= symbol_freq;
      end
    end
  end

  // Map the phase to quarter-wave addresses
  assign quadrant = lead_phase[PHASE_W-1 -: 2];
  assign offset = {1'b0, lead_phase[PHASE_W-3 -: 8]};
  assign mirror = 9'd256 - offset;

  always_ff @(posedge clk) begin
    if (step) begin
      sin_address <= quadrant[0] ? mirror : offset;
      cos_address <= quadrant[0] ? offset : mirror;
      sin_negate <= quadrant[1];
      cos_negate <= quadrant[1] ^ quadrant[0];
      address_tap <= lead_tap;
      address_discard <= lead_discard;
      address_first <= lead_first;
    end
  end

  // Look up the magnitudes
  pdoa_sine_rom u_sin_rom (
    .address(sin_address),
    .value(sin_value)
  );

  pdoa_sine_rom u_cos_rom (
    .address(cos_address),
    .value(cos_value)
  );

  always_ff @(posedge clk) begin
    if (step) begin
      sin_magnitude <= sin_value;
      cos_magnitude <= cos_value;
      sin_negative <= sin_negate;
      cos_negative <= cos_negate;
      magnitude_tap <= address_tap;
      magnitude_discard <= address_discard;
      magnitude_first <= address_first;
    end
  end

  // Sign the cosine and sine for the multipliers
  always_ff @(posedge clk) begin
    if (step) begin
      sine <= sin_negative ? -$signed({1'b0, sin_magnitude}) : $signed({1'b0, sin_magnitude});
      cosine <= cos_negative ? -$signed({1'b0, cos_magnitude}) : $signed({1'b0, cos_magnitude});
      trig_tap <= magnitude_tap;
      trig_discard <= magnitude_discard;
      trig_first <= magnitude_first;
    end
  end

  assign symbol_zero = trig_first;

  // Tag the products with their tap (edge 1)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= sample_accept & !trig_discard;
    end
  end

  always_ff @(posedge clk) begin
    write_tap <= trig_tap;
    write_first <= trig_first;
  end

  // Register chain A's sample, old sum and metric (edge 4)
  assign absolute_i = observe_i[DEROT_W-1] ? -observe_i : observe_i;
  assign absolute_q = observe_q[DEROT_W-1] ? -observe_q : observe_q;
  assign metric = {1'b0, absolute_i} + {1'b0, absolute_q};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      observed_valid <= 1'b0;
    end else begin
      observed_valid <= observe_valid;
    end
  end

  always_ff @(posedge clk) begin
    observed_last <= (observe_tap == LAST_TAP);
    observed_tap <= observe_tap;
    observed_metric <= metric;
    observed_i <= observe_i;
    observed_q <= observe_q;
    observed_sum_i <= observe_sum_i;
    observed_sum_q <= observe_sum_q;
  end

  // Keep the first sample with the largest metric (edge 5)
  always_ff @(posedge clk) begin
    if (!rst_n || preload_init) begin
      peak_empty <= 1'b1;
    end else if (observed_valid) begin
      peak_empty <= observed_last;
    end
  end

  always_ff @(posedge clk) begin
    if (observed_valid && (peak_empty || observed_metric > peak_metric)) begin
      peak_metric <= observed_metric;
      peak_tap <= observed_tap;
      peak_i <= observed_i;
      peak_q <= observed_q;
      peak_sum_i <= observed_sum_i;
      peak_sum_q <= observed_sum_q;
    end
  end

  // Start the decision after the last tap of a symbol
  always_ff @(posedge clk) begin
    if (!rst_n || preload_init) begin
      decision_start <= 1'b0;
    end else begin
      decision_start <= observed_valid & observed_last;
    end
  end

  // Capture the cross product operands and the tap offset
  // The sign bit of each multiplier weighs -1024, so its term starts the sum negated.
  always_comb begin
    case ({peak_q[DEROT_W-1], peak_i[DEROT_W-1]})
      2'b10: sign_term = -OPERAND_W'(peak_sum_i);
      2'b01: sign_term = OPERAND_W'(peak_sum_q);
      2'b11: sign_term = OPERAND_W'(peak_sum_q) - OPERAND_W'(peak_sum_i);
      default: sign_term = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (decision_start) begin
      operand_i <= OPERAND_W'(peak_sum_i);
      operand_neg_q <= -OPERAND_W'(peak_sum_q);
      operand_diff <= OPERAND_W'(peak_sum_i) - OPERAND_W'(peak_sum_q);
      multiplier_q <= peak_q[DEROT_W-2:0];
      multiplier_i <= peak_i[DEROT_W-2:0];
      cross_product <= CROSS_W'(sign_term);
      tap_offset <= $signed({1'b0, peak_tap}) - $signed({1'b0, target_tap});
    end else if (iterate) begin
      multiplier_q <= multiplier_q << 1;
      multiplier_i <= multiplier_i << 1;
      cross_product <= (cross_product <<< 1) + CROSS_W'(term);
    end
  end

  // Add aI * sQ - aQ * sI one bit of the multipliers a cycle
  always_comb begin
    case ({multiplier_q[DEROT_W-2], multiplier_i[DEROT_W-2]})
      2'b10: term = operand_i;
      2'b01: term = operand_neg_q;
      2'b11: term = operand_diff;
      default: term = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n || preload_init) begin
      iterate <= 1'b0;
      iteration_count <= 4'd0;
      decision_stage <= 4'd0;
    end else begin
      if (decision_start) begin
        iterate <= 1'b1;
        iteration_count <= 4'(DEROT_W - 2);
      end else if (iteration_count == 4'd0) begin
        iterate <= 1'b0;
      end else begin
        iteration_count <= iteration_count - 4'd1;
      end
      decision_stage <= {decision_stage[2:0], iterate & (iteration_count == 4'd0)};
    end
  end

  // Scale the frequency error by the gain shift
  always_ff @(posedge clk) begin
    if (decision_stage[0]) begin
      error <= cross_product >>> gain_shift;
    end
  end

  // Fold the tap offset into -508 to 507
  always_ff @(posedge clk) begin
    if (decision_stage[0]) begin
      if (tap_offset >= (TAP_W + 1)'(TAPS / 2)) begin
        tap_distance <= tap_offset - (TAP_W + 1)'(TAPS);
      end else if (tap_offset < -(TAP_W + 1)'(TAPS / 2)) begin
        tap_distance <= tap_offset + (TAP_W + 1)'(TAPS);
      end else begin
        tap_distance <= tap_offset;
      end
    end
  end

  // Clamp the error to 21 bits, which leaves the final clamp unchanged
  always_ff @(posedge clk) begin
    if (decision_stage[1]) begin
      if (error > CROSS_W'((1 << FREQ_W) - 1)) begin
        error_clamped <= ERROR_W'((1 << FREQ_W) - 1);
      end else if (error < -CROSS_W'(1 << FREQ_W)) begin
        error_clamped <= ERROR_W'(-(1 << FREQ_W));
      end else begin
        error_clamped <= ERROR_W'(error);
      end
    end
  end

  // Add the error to the word of the decided symbol
  always_ff @(posedge clk) begin
    if (decision_stage[2]) begin
      freq_sum <= FREQ_SUM_W'($signed(decision_freq)) + FREQ_SUM_W'(error_clamped);
    end
  end

  // Post the decision
  // A slip is refused while the previous one is pending, because the peak does not show it yet.
  always_ff @(posedge clk) begin
    if (!rst_n || preload_init) begin
      pending <= 1'b0;
      slip_blocked <= 1'b0;
    end else if (decision_stage[3]) begin
      pending <= 1'b1;
      slip_blocked <= !slip_blocked && (tap_distance > 1 || tap_distance < -1);
    end else if (step && wrap) begin
      pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (decision_stage[3]) begin
      pending_hold <= !slip_blocked && (tap_distance > 1);
      pending_skip <= !slip_blocked && (tap_distance < -1);
      if (freq_sum > FREQ_SUM_W'((1 << (FREQ_W - 1)) - 1)) begin
        pending_freq <= {1'b0, {(FREQ_W - 1){1'b1}}};
      end else if (freq_sum < -FREQ_SUM_W'(1 << (FREQ_W - 1))) begin
        pending_freq <= {1'b1, {(FREQ_W - 1){1'b0}}};
      end else begin
        pending_freq <= freq_sum[FREQ_W-1:0];
      end
    end
  end

endmodule
