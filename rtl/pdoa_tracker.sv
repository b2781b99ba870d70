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
  input  logic signed [DEROT_W-1:0] observe_q
);

  localparam logic [TAP_W-1:0] LAST_TAP = TAP_W'(TAPS - 1);
  localparam int METRIC_W = DEROT_W + 1;
  localparam int OPERAND_W = DEROT_W + 1;
  localparam int CROSS_W = 2 * DEROT_W + 1;
  localparam int ERROR_W = CROSS_W + 1;
  localparam int FREQ_SUM_W = ERROR_W + 1;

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
  logic               wrap;
  logic [TAP_W-1:0]   tap_next;
  logic               discard_next;
  logic               last_next;

  // Decision waiting for the wrap into the symbol after next
  logic              pending;
  logic              pending_hold;
  logic              pending_skip;
  logic [FREQ_W-1:0] pending_freq;
  logic              last_slip;
  logic              older_slip;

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
  logic                      peak_empty;
  logic [METRIC_W-1:0]       peak_metric;
  logic [TAP_W-1:0]          peak_tap;
  logic signed [DEROT_W-1:0] peak_i;
  logic signed [DEROT_W-1:0] peak_q;

  // Slip target, and the last peak with this symbol's sample at its tap
  logic                      target_set;
  logic [TAP_W-1:0]          slip_target;
  logic [TAP_W-1:0]          follow_tap;
  logic [TAP_W-1:0]          match_tap;
  logic                      follow_hit;
  logic signed [DEROT_W-1:0] follow_i;
  logic signed [DEROT_W-1:0] follow_q;
  logic signed [DEROT_W-1:0] last_peak_i;
  logic signed [DEROT_W-1:0] last_peak_q;

  // Decision pipeline
  logic                        decision_start;
  logic                        iterate;
  logic [3:0]                  iteration_count;
  logic [3:0]                  decision_stage;
  logic                        cross_void;
  logic signed [OPERAND_W-1:0] operand_i;
  logic signed [OPERAND_W-1:0] operand_neg_q;
  logic signed [OPERAND_W-1:0] operand_diff;
  logic [DEROT_W-2:0]          multiplier_q;
  logic [DEROT_W-2:0]          multiplier_i;
  logic signed [OPERAND_W-1:0] sign_term;
  logic signed [OPERAND_W-1:0] term;
  logic signed [CROSS_W-1:0]   cross_product;
  logic signed [CROSS_W:0]     error_twice;
  logic signed [ERROR_W-1:0]   error;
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

  // Register chain A's sample and metric (edge 4)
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

  // Take the first symbol's peak as the slip target
  always_ff @(posedge clk) begin
    if (!rst_n || preload_init) begin
      target_set <= 1'b0;
    end else if (decision_start) begin
      target_set <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (decision_start && !target_set) begin
      slip_target <= peak_tap;
    end
  end

  // Follow the last peak's tap into the next symbol
  // The next symbol's first sample is compared in the cycle that starts the
  // decision, while the follow register still holds the tap before.
  assign match_tap = decision_start ? peak_tap : follow_tap;
  assign follow_hit = observed_valid && observed_tap == match_tap && (target_set || decision_start);

  always_ff @(posedge clk) begin
    if (decision_start) begin
      follow_tap <= peak_tap;
    end
  end

  // Keep the last peak sample and this symbol's sample at its tap
  // A symbol in which that tap gets no sample (tap 0 after a skip) keeps zero.
  always_ff @(posedge clk) begin
    if (decision_start) begin
      last_peak_i <= peak_i;
      last_peak_q <= peak_q;
      follow_i <= follow_hit ? observed_i : '0;
      follow_q <= follow_hit ? observed_q : '0;
    end else if (follow_hit) begin
      follow_i <= observed_i;
      follow_q <= observed_q;
    end
  end

  // Capture the cross product operands and the tap offset
  // The sign bit of each multiplier weighs -1024, so its term starts the sum negated.
  always_comb begin
    case ({follow_q[DEROT_W-1], follow_i[DEROT_W-1]})
      2'b10: sign_term = -OPERAND_W'(last_peak_i);
      2'b01: sign_term = OPERAND_W'(last_peak_q);
      2'b11: sign_term = OPERAND_W'(last_peak_q) - OPERAND_W'(last_peak_i);
      default: sign_term = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (decision_start) begin
      operand_i <= OPERAND_W'(last_peak_i);
      operand_neg_q <= -OPERAND_W'(last_peak_q);
      operand_diff <= OPERAND_W'(last_peak_i) - OPERAND_W'(last_peak_q);
      multiplier_q <= follow_q[DEROT_W-2:0];
      multiplier_i <= follow_i[DEROT_W-2:0];
      cross_product <= CROSS_W'(sign_term);
      cross_void <= !target_set || older_slip;
      tap_offset <= target_set ? $signed({1'b0, peak_tap}) - $signed({1'b0, slip_target}) : '0;
    end else if (iterate) begin
      multiplier_q <= multiplier_q << 1;
      multiplier_i <= multiplier_i << 1;
      cross_product <= (cross_product <<< 1) + CROSS_W'(term);
    end
  end

  // Add the last peak's I times this Q, less its Q times this I, one multiplier bit a cycle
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

  // Scale the frequency error by the gain shift, rounding half up
  // Twice the product is shifted first, so adding one and halving rounds it.
  // The first symbol and a symbol that starts with a slip give no error, because
  // their two samples are not one symbol apart.
  always_ff @(posedge clk) begin
    if (decision_stage[0]) begin
      if (cross_void) begin
        error_twice <= '0;
      end else begin
        error_twice <= $signed({cross_product, 1'b0}) >>> gain_shift;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (decision_stage[1]) begin
      error <= ERROR_W'(((CROSS_W + 2)'(error_twice) + (CROSS_W + 2)'(1)) >>> 1);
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

  // Add the error to the word of the symbol after the decided one
  // The decision ends early in that symbol, so the leading stage already runs on its word.
  always_ff @(posedge clk) begin
    if (decision_stage[2]) begin
      freq_sum <= FREQ_SUM_W'($signed(lead_freq_next)) + FREQ_SUM_W'(error);
    end
  end

  // Post the decision
  // A slip is refused while the previous one is pending, because the peak does not show it yet.
  always_ff @(posedge clk) begin
    if (!rst_n || preload_init) begin
      pending <= 1'b0;
      last_slip <= 1'b0;
      older_slip <= 1'b0;
    end else if (decision_stage[3]) begin
      pending <= 1'b1;
      last_slip <= !last_slip && (tap_distance > 1 || tap_distance < -1);
      older_slip <= last_slip;
    end else if (step && wrap) begin
      pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (decision_stage[3]) begin
      pending_hold <= !last_slip && (tap_distance > 1);
      pending_skip <= !last_slip && (tap_distance < -1);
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
