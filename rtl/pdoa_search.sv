// First-path search

module pdoa_search #(
  parameter int LANES = pdoa_pkg::LANES
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                start,
  input  logic                abort,
  input  logic [9:0]          cfg_window_start,
  input  logic [3:0]          cfg_window_log2,
  input  logic [7:0]          cfg_threshold,
  output logic                read_valid,
  output logic [LANES-1:0]    read_lane_valid,
  output logic [LANES*10-1:0] read_tap,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [LANES*48-1:0] read_data_a,
  input  logic [LANES*48-1:0] read_data_b,
  // verilator lint_on UNUSEDSIGNAL
  output logic                done,
  output logic [9:0]          lead_tap,
  output logic [9:0]          peak_tap,
  output logic                no_edge
);

  localparam int TAPS = pdoa_pkg::TAPS;
  localparam int POWER_W = pdoa_pkg::POWER_W;
  localparam int WINDOW_SUM_W = POWER_W + $clog2(LANES);
  localparam int NOISE_W = POWER_W + 8;
  localparam int THRESHOLD_W = POWER_W + 4;
  localparam int RECORD = 64;

  // The threshold settles five cycles after the last noise-window power
  // (cycle sum, total, floor, factor parts, threshold). A tap just past the
  // window can sit in the same power register, so every power is delayed
  // by five cycles before it is compared.
  localparam int THRESHOLD_DELAY = 5;

  // Stages behind the issue register: bank, data, products, chain sums, power
  localparam int STAGE_POWER = 5;
  localparam int STAGE_DELAYED = STAGE_POWER + THRESHOLD_DELAY;
  localparam int STAGE_CANDIDATE = STAGE_DELAYED + 1;

  // Reduce a sum below 2 * TAPS to a tap
  function automatic logic [9:0] wrap_tap(logic [10:0] value);
    if (value >= 11'(TAPS)) begin
      return value[9:0] - 10'(TAPS);
    end
    return value[9:0];
  endfunction

  // Square the signed upper byte
  function automatic logic [14:0] high_square_of(logic signed [7:0] high);
    return 15'(high * high);
  endfunction

  // Multiply the signed upper byte by the unsigned lower byte
  function automatic logic signed [16:0] cross_of(logic signed [7:0] high, logic [7:0] low);
    logic signed [16:0] product;
    product = high * $signed({1'b0, low});
    return product;
  endfunction

  // Square the unsigned lower byte
  function automatic logic [15:0] low_square_of(logic [7:0] low);
    logic [15:0] product;
    product = low * low;
    return product;
  endfunction

  // Weight the cross term by 2^9
  function automatic logic [31:0] cross_weighted(logic signed [16:0] term);
    return {{6{term[16]}}, term, 9'b0};
  endfunction

  // Find the highest set bit of eight
  // Bit 0 alone gives the same position as no bit, so it is not passed in.
  function automatic logic [2:0] highest_of_eight(logic [7:1] flags);
    logic [2:0] position;
    position[2] = |flags[7:4];
    position[1] = flags[7] | flags[6] | (!flags[5] & !flags[4] & (flags[3] | flags[2]));
    position[0] = flags[7] | (!flags[6] & flags[5]) | (!flags[6] & !flags[4] & flags[3])
                | (!flags[6] & !flags[4] & !flags[2] & flags[1]);
    return position;
  endfunction

  logic                        launch;
  logic                        gate_enable;
  logic                        gated_clk;

  logic [9:0]                  window_start;
  logic [3:0]                  window_log2;
  logic [10:0]                 window_size;
  logic [7:0]                  threshold_factor;

  logic [9:0]                  pass_base;
  logic [10:0]                 next_base;
  logic                        issue_last;
  logic [LANES-1:0]            lane_open;
  logic [9:0]                  first_tap [LANES];
  logic [9:0]                  step_tap [LANES];

  logic [STAGE_CANDIDATE:1]    stage_valid;
  logic [STAGE_CANDIDATE:1]    stage_last;

  logic [15:0]                 component [LANES][4];
  logic [30:0]                 square_parts [LANES][4];
  logic signed [16:0]          cross_term [LANES][4];
  logic [31:0]                 chain_power [LANES][2];
  logic [POWER_W-1:0]          power [LANES];

  logic [9:0]                  window_base;
  logic [LANES-1:0]            in_window;
  logic [WINDOW_SUM_W-1:0]     window_power_next;
  logic [WINDOW_SUM_W-1:0]     window_power;
  logic [NOISE_W-1:0]          noise_sum;
  logic [POWER_W-1:0]          noise_floor;
  logic [POWER_W+1:0]          factor_part [4];
  logic [THRESHOLD_W-1:0]      threshold;
  logic [POWER_W-1:0]          delayed_power [THRESHOLD_DELAY][LANES];

  logic [9:0]                  candidate_base;
  logic [10:0]                 lane_index [LANES];
  logic [POWER_W-1:0]          lane_power [LANES];
  logic [LANES-1:0]            eligible;
  logic [LANES-1:0]            crossing;
  logic [LANES-1:0]            lane_wins;
  logic [LANES-1:0]            beats [LANES];
  logic [POWER_W-1:0]          winner_power;
  logic [9:0]                  winner_index;

  logic                        candidate_any;
  logic [LANES-1:0]            candidate_wins;
  logic [LANES-1:0]            candidate_cross;
  logic [POWER_W-1:0]          candidate_power;
  logic [9:0]                  candidate_index;

  logic                        new_peak;
  logic                        peak_found;
  logic [POWER_W-1:0]          peak_power;
  logic [9:0]                  peak_index;
  logic [RECORD-1:0]           peak_record;
  logic [RECORD-2:0]           history;
  logic [RECORD-2:0]           history_next;
  logic [RECORD-1:0]           snapshot;

  logic [7:0]                  group_any;
  logic [2:0]                  group_top [8];
  logic [5:0]                  offset_next;
  logic [5:0]                  edge_offset;
  logic                        edge_found;
  logic [9:0]                  lead_index;
  logic [2:0]                  finish_step;

  // Register the start pulse
  // It clears most of the unit, so it is taken from a local register to keep its tree short.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      launch <= 1'b0;
    end else begin
      launch <= start & !abort;
    end
  end

  // Open the clock gate while a pass runs
  assign gate_enable = !rst_n | start | launch | read_valid | (|stage_valid) | (|finish_step);

  pdoa_clock_gate u_clock_gate (
    .clk(clk),
    .enable(gate_enable),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  // Capture the settings with the start pulse
  // The shadow registers sit at the far end of the block, so the pass uses local copies.
  always_ff @(posedge gated_clk) begin
    if (start) begin
      window_start <= cfg_window_start;
      window_log2 <= cfg_window_log2;
      window_size <= 11'd1 << cfg_window_log2;
      threshold_factor <= cfg_threshold;
    end
  end

  // Issue LANES pass indices a cycle
  assign next_base = 11'(pass_base) + 11'(LANES);
  assign issue_last = next_base >= 11'(TAPS);

  for (genvar k = 0; k < LANES; k++) begin : g_issue
    assign lane_open[k] = next_base + 11'(k) < 11'(TAPS);
    assign first_tap[k] = wrap_tap(11'(window_start) + 11'(k));
    assign step_tap[k] = wrap_tap(11'(read_tap[10*k +: 10]) + 11'(LANES));
  end

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      read_valid <= 1'b0;
      read_lane_valid <= '0;
    end else if (launch) begin
      read_valid <= 1'b1;
      read_lane_valid <= '1;
    end else if (!read_valid || issue_last) begin
      read_valid <= 1'b0;
      read_lane_valid <= '0;
    end else begin
      read_lane_valid <= lane_open;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      pass_base <= '0;
      read_tap <= '0;
    end else if (launch) begin
      pass_base <= '0;
      for (int k = 0; k < LANES; k++) begin
        read_tap[10*k +: 10] <= first_tap[k];
      end
    end else if (read_valid) begin
      pass_base <= next_base[9:0];
      for (int k = 0; k < LANES; k++) begin
        read_tap[10*k +: 10] <= step_tap[k];
      end
    end
  end

  // Track valid data and the last issue cycle down the pipeline
  always_ff @(posedge clk) begin
    if (!rst_n || abort || launch) begin
      stage_valid <= '0;
      stage_last <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGE_CANDIDATE-1:1], read_valid};
      stage_last <= {stage_last[STAGE_CANDIDATE-1:1], read_valid & issue_last};
    end
  end

  // Capture bits 23:8 of A I, A Q, B I, B Q
  always_ff @(posedge gated_clk) begin
    for (int k = 0; k < LANES; k++) begin
      component[k][0] <= read_data_a[48*k+8 +: 16];
      component[k][1] <= read_data_a[48*k+32 +: 16];
      component[k][2] <= read_data_b[48*k+8 +: 16];
      component[k][3] <= read_data_b[48*k+32 +: 16];
    end
  end

  // Form byte products of each component
  // The two byte squares occupy disjoint bits, so they are kept as one word.
  always_ff @(posedge gated_clk) begin
    for (int k = 0; k < LANES; k++) begin
      for (int c = 0; c < 4; c++) begin
        square_parts[k][c] <= {high_square_of(component[k][c][15:8]), low_square_of(component[k][c][7:0])};
        cross_term[k][c] <= cross_of(component[k][c][15:8], component[k][c][7:0]);
      end
    end
  end

  // Sum each chain's two squares
  always_ff @(posedge gated_clk) begin
    for (int k = 0; k < LANES; k++) begin
      for (int h = 0; h < 2; h++) begin
        chain_power[k][h] <= 32'(square_parts[k][2*h]) + 32'(square_parts[k][2*h+1])
                           + cross_weighted(cross_term[k][2*h]) + cross_weighted(cross_term[k][2*h+1]);
      end
    end
  end

  // Add the chains
  always_ff @(posedge gated_clk) begin
    for (int k = 0; k < LANES; k++) begin
      power[k] <= 33'(chain_power[k][0]) + 33'(chain_power[k][1]);
    end
  end

  // Count pass indices at the power and delayed stages
  always_ff @(posedge gated_clk) begin
    if (!rst_n || launch) begin
      window_base <= '0;
      candidate_base <= '0;
    end else begin
      if (stage_valid[STAGE_POWER]) begin
        window_base <= window_base + 10'(LANES);
      end
      if (stage_valid[STAGE_DELAYED]) begin
        candidate_base <= candidate_base + 10'(LANES);
      end
    end
  end

  // Sum this cycle's powers inside the noise window
  always_comb begin
    window_power_next = '0;
    for (int k = 0; k < LANES; k++) begin
      in_window[k] = stage_valid[STAGE_POWER] & (11'(window_base) + 11'(k) < window_size);
      if (in_window[k]) begin
        window_power_next = window_power_next + WINDOW_SUM_W'(power[k]);
      end
    end
  end

  // Accumulate the noise floor and threshold
  // The stages run freely, since only the final window total reaches a compare.
  always_ff @(posedge gated_clk) begin
    if (launch) begin
      window_power <= '0;
      noise_sum <= '0;
    end else begin
      window_power <= window_power_next;
      noise_sum <= noise_sum + NOISE_W'(window_power);
    end
    noise_floor <= POWER_W'(noise_sum >> window_log2);
    for (int p = 0; p < 4; p++) begin
      factor_part[p] <= noise_floor * threshold_factor[2*p +: 2];
    end
    threshold <= THRESHOLD_W'((NOISE_W'(factor_part[0]) + (NOISE_W'(factor_part[1]) << 2)
                             + (NOISE_W'(factor_part[2]) << 4) + (NOISE_W'(factor_part[3]) << 6)) >> 4);
  end

  // Delay powers until the threshold is final
  always_ff @(posedge gated_clk) begin
    delayed_power[0] <= power;
    for (int d = 1; d < THRESHOLD_DELAY; d++) begin
      delayed_power[d] <= delayed_power[d-1];
    end
  end

  // Pick this cycle's first maximum and its crossings
  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      lane_power[k] = delayed_power[THRESHOLD_DELAY-1][k];
      lane_index[k] = 11'(candidate_base) + 11'(k);
      eligible[k] = stage_valid[STAGE_DELAYED] & (lane_index[k] >= window_size) & (lane_index[k] < 11'(TAPS));
      crossing[k] = eligible[k] & (THRESHOLD_W'(lane_power[k]) > threshold);
    end

    for (int k = 0; k < LANES; k++) begin
      beats[k] = '0;
      for (int m = 0; m < k; m++) begin
        beats[k][m] = lane_power[k] > lane_power[m];
      end
    end

    for (int k = 0; k < LANES; k++) begin
      lane_wins[k] = eligible[k];
      for (int m = 0; m < LANES; m++) begin
        if (m < k) begin
          lane_wins[k] = lane_wins[k] & (!eligible[m] | beats[k][m]);
        end
        if (m > k) begin
          lane_wins[k] = lane_wins[k] & (!eligible[m] | !beats[m][k]);
        end
      end
    end

    winner_power = '0;
    winner_index = '0;
    for (int k = 0; k < LANES; k++) begin
      winner_power = winner_power | ({POWER_W{lane_wins[k]}} & lane_power[k]);
      winner_index = winner_index | ({10{lane_wins[k]}} & lane_index[k][9:0]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || abort || launch) begin
      candidate_any <= 1'b0;
    end else begin
      candidate_any <= |eligible;
    end
  end

  always_ff @(posedge gated_clk) begin
    candidate_wins <= lane_wins;
    candidate_cross <= crossing;
    candidate_power <= winner_power;
    candidate_index <= winner_index;
  end

  // Take the crossing record ending at the winning lane
  // Bit i of the record is the crossing at pass index j_peak - i.
  always_comb begin
    snapshot = '0;
    for (int k = 0; k < LANES; k++) begin
      for (int i = 0; i < RECORD; i++) begin
        if (i <= k) begin
          snapshot[i] = snapshot[i] | (candidate_wins[k] & candidate_cross[k-i]);
        end else begin
          snapshot[i] = snapshot[i] | (candidate_wins[k] & history[i-k-1]);
        end
      end
    end

    for (int i = 0; i < RECORD - 1; i++) begin
      if (i < LANES) begin
        history_next[i] = candidate_cross[LANES-1-i];
      end else begin
        history_next[i] = history[i-LANES];
      end
    end
  end

  // Update the peak, keeping the earlier of equal powers
  assign new_peak = candidate_any & (!peak_found | (candidate_power > peak_power));

  always_ff @(posedge clk) begin
    if (!rst_n || launch) begin
      peak_found <= 1'b0;
    end else if (new_peak) begin
      peak_found <= 1'b1;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (launch) begin
      history <= '0;
    end else if (stage_valid[STAGE_CANDIDATE]) begin
      history <= history_next;
    end
    if (new_peak) begin
      peak_power <= candidate_power;
      peak_index <= candidate_index;
      peak_record <= snapshot;
    end
  end

  // Step through the finish after the last peak update
  always_ff @(posedge clk) begin
    if (!rst_n || abort || launch) begin
      finish_step <= '0;
      done <= 1'b0;
    end else begin
      finish_step <= {finish_step[1:0], stage_valid[STAGE_CANDIDATE] & stage_last[STAGE_CANDIDATE]};
      done <= finish_step[2];
    end
  end

  // Find the earliest crossing in the record
  always_comb begin
    for (int g = 0; g < 8; g++) begin
      group_any[g] = |peak_record[8*g +: 8];
      group_top[g] = highest_of_eight(peak_record[8*g+1 +: 7]);
    end
    offset_next[5:3] = highest_of_eight(group_any[7:1]);
    offset_next[2:0] = group_top[offset_next[5:3]];
  end

  always_ff @(posedge gated_clk) begin
    edge_offset <= offset_next;
    edge_found <= |group_any;
    lead_index <= peak_index - 10'(edge_offset);
  end

  // Map pass indices back to taps
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      lead_tap <= '0;
      peak_tap <= '0;
      no_edge <= 1'b0;
    end else if (finish_step[2]) begin
      lead_tap <= wrap_tap(11'(window_start) + 11'(lead_index));
      peak_tap <= wrap_tap(11'(window_start) + 11'(peak_index));
      no_edge <= !edge_found;
    end
  end

endmodule
