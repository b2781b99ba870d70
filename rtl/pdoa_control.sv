// Core state machine, shadows and result port

module pdoa_control
  import pdoa_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // Sample port
  input  logic                 rx_valid,
  output logic                 sample_accept,
  output logic                 preamble_start,
  output logic                 accumulate_enable,

  // Enable and fabric-domain configuration
  input  logic                 enable,
  input  logic [FREQ_W-1:0]    cfg_start_freq,
  input  logic [5:0]           cfg_gain_shift,
  input  logic [TAP_W-1:0]     cfg_window_start,
  input  logic [3:0]           cfg_window_log2,
  input  logic [7:0]           cfg_threshold,
  input  logic [ANGLE_W-1:0]   cfg_cal_offset,
  input  logic [511:0]         cfg_angle_table,

  // Configuration shadows
  output logic [FREQ_W-1:0]    start_freq,
  output logic [5:0]           gain_shift,
  output logic [TAP_W-1:0]     window_start,
  output logic [3:0]           window_log2,
  output logic [7:0]           threshold,
  output logic [ANGLE_W-1:0]   cal_offset,
  output logic [511:0]         angle_table,

  // Tracker
  output logic                 preload_request,
  input  logic                 preloaded,
  input  logic                 symbol_zero,

  // Accumulators
  input  logic                 saturated_a,
  input  logic                 saturated_b,
  output logic                 single_read_a,
  output logic                 single_read_b,
  output logic [TAP_W-1:0]     single_tap,
  input  logic [2*SUM_W-1:0]   single_data_a,
  input  logic [2*SUM_W-1:0]   single_data_b,

  // Search
  output logic                 search_start,
  output logic                 search_abort,
  input  logic                 search_done,
  input  logic [TAP_W-1:0]     lead_tap,
  input  logic [TAP_W-1:0]     peak_tap,
  input  logic                 no_edge,

  // CORDIC
  output logic                 cordic_valid,
  output logic [SUM_W-1:0]     cordic_x,
  output logic [SUM_W-1:0]     cordic_y,
  input  logic                 cordic_out_valid,
  input  logic [ANGLE_W-1:0]   cordic_phase,

  // Angle map
  output logic                 angle_valid,
  output logic [ANGLE_W-1:0]   angle_phase_a,
  output logic [ANGLE_W-1:0]   angle_phase_b,
  input  logic                 angle_out_valid,
  input  logic [ANGLE_W-1:0]   angle_pdoa,
  input  logic [ANGLE_W-1:0]   angle_value,

  // Result port
  output logic                 res_valid,
  input  logic                 res_ready,
  output logic [63:0]          res_data,

  // Host requests
  input  logic                 host_req,
  input  logic                 host_cir,
  input  logic [11:0]          host_addr,
  output logic                 host_ack,
  output logic [31:0]          host_rdata,
  output logic                 host_err
);

  state_t state;

  // Enable, shadows and sample port
  logic       loaded;
  logic       load;
  logic       shadow_clk;
  logic       ready;
  logic       rx_valid_last;
  logic       rise;
  logic       overrun;
  logic [7:0] overrun_count;

  // State sequence
  logic       aborting;
  logic [1:0] drain_count;
  logic       drain_done;
  logic       refetch_go;
  logic       returned_a;
  logic       returned_b;
  logic       phase_a_seen;

  // Result and status
  logic [TAP_W-1:0] result_tap;
  logic             result_no_edge;
  logic             result_valid;
  logic [63:0]      result;
  logic [2:0]       sequence_number;
  logic [TAP_W-1:0] status_peak;
  logic [31:0]      status_word;

  // Host requests
  logic               host_start;
  logic               host_issue;
  logic               host_busy;
  logic               host_chain;
  logic               host_component;
  logic [2*SUM_W-1:0] host_word;
  logic [SUM_W-1:0]   host_value;

  // Load the shadows once per enable
  assign load = enable & !loaded;

  always_ff @(posedge clk) begin
    if (!rst_n || !enable) begin
      loaded <= 1'b0;
    end else if (load) begin
      loaded <= 1'b1;
    end
  end

  pdoa_clock_gate u_shadow_gate (
    .clk(clk),
    .enable(load | !rst_n),
    .test_enable(scan_en),
    .gated_clk(shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    if (!rst_n) begin
      start_freq <= '0;
      gain_shift <= '0;
      window_start <= '0;
      window_log2 <= '0;
      threshold <= '0;
      cal_offset <= '0;
      angle_table <= '0;
    end else begin
      start_freq <= cfg_start_freq;
      gain_shift <= cfg_gain_shift;
      window_start <= cfg_window_start;
      window_log2 <= cfg_window_log2;
      threshold <= cfg_threshold;
      cal_offset <= cfg_cal_offset;
      angle_table <= cfg_angle_table;
    end
  end

  // Accept a preamble only on a rise while ready
  assign ready = (state == ST_IDLE) & enable & loaded & preloaded;
  assign rise = rx_valid & !rx_valid_last;
  assign sample_accept = rx_valid & ((state == ST_ACCUMULATE) | (ready & !rx_valid_last));
  assign overrun = rise & !ready;
  assign preload_request = (state == ST_IDLE) & loaded;
  assign accumulate_enable = (state == ST_ACCUMULATE) | (state == ST_DRAIN);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_valid_last <= 1'b0;
      preamble_start <= 1'b0;
    end else begin
      rx_valid_last <= rx_valid;
      preamble_start <= ready & rise;
    end
  end

  // Count dropped preambles
  // A rise in the cycle of a load still counts, because the load clears the count first.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      overrun_count <= 8'd0;
    end else if (load) begin
      overrun_count <= {7'd0, overrun};
    end else if (overrun && overrun_count != 8'hff) begin
      overrun_count <= overrun_count + 8'd1;
    end
  end

  // Step the core state
  assign drain_done = (drain_count == 2'd0);
  assign refetch_go = (state == ST_SEARCH) & enable & search_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= ST_IDLE;
      aborting <= 1'b0;
      drain_count <= 2'd0;
    end else begin
      case (state)
        ST_IDLE: begin
          aborting <= 1'b0;
          if (ready && rise) begin
            state <= ST_ACCUMULATE;
          end
        end
        ST_ACCUMULATE: begin
          if (!rx_valid || !enable) begin
            state <= ST_DRAIN;
            aborting <= !enable;
            drain_count <= 2'd3;
          end
        end
        ST_DRAIN: begin
          drain_count <= drain_count - 2'd1;
          if (!enable) begin
            aborting <= 1'b1;
          end
          if (drain_done) begin
            if (aborting || !enable) begin
              state <= ST_IDLE;
            end else if (symbol_zero) begin
              state <= ST_RESULT;
            end else begin
              state <= ST_SEARCH;
            end
          end
        end
        ST_SEARCH: begin
          if (!enable) begin
            state <= ST_DRAIN;
            aborting <= 1'b1;
            drain_count <= 2'd3;
          end else if (search_done) begin
            state <= ST_REFETCH;
          end
        end
        ST_REFETCH: begin
          if (!enable) begin
            state <= ST_DRAIN;
            aborting <= 1'b1;
            drain_count <= 2'd3;
          end else if (returned_b) begin
            state <= ST_PHASE;
          end
        end
        ST_PHASE: begin
          if (!enable) begin
            state <= ST_DRAIN;
            aborting <= 1'b1;
            drain_count <= 2'd3;
          end else if (angle_out_valid) begin
            state <= ST_RESULT;
          end
        end
        ST_RESULT: begin
          if (res_ready) begin
            state <= ST_IDLE;
          end
        end
        default: begin
          state <= ST_IDLE;
        end
      endcase
    end
  end

  // Start and abort the search pass
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      search_start <= 1'b0;
      search_abort <= 1'b0;
    end else begin
      search_start <= (state == ST_DRAIN) & drain_done & enable & !aborting & !symbol_zero;
      search_abort <= (state == ST_SEARCH) & !enable;
    end
  end

  // Read the first-path tap of chain A, then of chain B
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      single_read_a <= 1'b0;
      single_read_b <= 1'b0;
      returned_a <= 1'b0;
      returned_b <= 1'b0;
    end else begin
      single_read_a <= refetch_go | (host_issue & !host_addr[11]);
      single_read_b <= ((state == ST_REFETCH) & single_read_a & !host_busy) | (host_issue & host_addr[11]);
      returned_a <= single_read_a;
      returned_b <= single_read_b;
    end
  end

  always_ff @(posedge clk) begin
    if (refetch_go) begin
      single_tap <= lead_tap;
    end else if (host_issue) begin
      single_tap <= host_addr[10:1];
    end
  end

  always_ff @(posedge clk) begin
    if (refetch_go) begin
      result_tap <= lead_tap;
      result_no_edge <= no_edge;
    end
  end

  // Feed the CORDIC with chain A, then chain B
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cordic_valid <= 1'b0;
    end else begin
      cordic_valid <= (state == ST_REFETCH) & (returned_a | returned_b);
    end
  end

  always_ff @(posedge clk) begin
    if (returned_a) begin
      cordic_x <= single_data_a[SUM_W-1:0];
      cordic_y <= single_data_a[2*SUM_W-1:SUM_W];
    end else if (returned_b) begin
      cordic_x <= single_data_b[SUM_W-1:0];
      cordic_y <= single_data_b[2*SUM_W-1:SUM_W];
    end
  end

  // Collect both phases and start the angle map
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase_a_seen <= 1'b0;
      angle_valid <= 1'b0;
    end else begin
      angle_valid <= (state == ST_PHASE) & cordic_out_valid & phase_a_seen;
      if (state == ST_REFETCH) begin
        phase_a_seen <= 1'b0;
      end else if (state == ST_PHASE && cordic_out_valid) begin
        phase_a_seen <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == ST_PHASE && cordic_out_valid) begin
      if (phase_a_seen) begin
        angle_phase_b <= cordic_phase;
      end else begin
        angle_phase_a <= cordic_phase;
      end
    end
  end

  // Form the result word
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      result <= '0;
      sequence_number <= 3'd0;
      status_peak <= '0;
    end else begin
      if (state == ST_DRAIN && drain_done && enable && !aborting && symbol_zero) begin
        result_valid <= 1'b1;
        result <= {sequence_number, saturated_a | saturated_b, 1'b0, 1'b1, 58'd0};
        sequence_number <= sequence_number + 3'd1;
      end else if (state == ST_PHASE && enable && angle_out_valid) begin
        result_valid <= 1'b1;
        result <= {sequence_number, saturated_a | saturated_b, result_no_edge, 1'b0, result_tap,
                   angle_phase_a, angle_pdoa, angle_value};
        sequence_number <= sequence_number + 3'd1;
      end else if (state == ST_RESULT && res_ready) begin
        result_valid <= 1'b0;
      end
      if (refetch_go) begin
        status_peak <= peak_tap;
      end
    end
  end

  // Drop the valid at once when the core reset is asserted
  assign res_valid = result_valid & rst_n;
  assign res_data = result;

  // Answer host requests, CIR reads only in IDLE
  assign host_start = host_req & !host_ack & !host_busy;
  assign host_issue = host_start & host_cir & (state == ST_IDLE);
  assign host_word = host_chain ? single_data_b : single_data_a;
  assign host_value = host_component ? host_word[2*SUM_W-1:SUM_W] : host_word[SUM_W-1:0];

  assign status_word = {3'd0, result[63:61], status_peak, overrun_count, 2'd0,
                        overrun_count != 8'd0, loaded, ready, state};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      host_busy <= 1'b0;
      host_ack <= 1'b0;
      host_err <= 1'b0;
      host_rdata <= '0;
    end else begin
      host_ack <= 1'b0;
      if (host_issue) begin
        host_busy <= 1'b1;
      end else if (host_start) begin
        host_ack <= 1'b1;
        host_err <= host_cir;
        host_rdata <= host_cir ? 32'd0 : status_word;
      end else if (host_busy && (returned_a || returned_b)) begin
        host_busy <= 1'b0;
        host_ack <= 1'b1;
        host_err <= 1'b0;
        host_rdata <= 32'($signed(host_value));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (host_issue) begin
      host_chain <= host_addr[11];
      host_component <= host_addr[0];
    end
  end

endmodule
