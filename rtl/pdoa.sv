// Marlstone-PDOA top level

module pdoa
  import pdoa_pkg::*;
(
  input  logic        core_clk,
  input  logic        fab_clk,
  input  logic        core_rst_n,
  input  logic        fab_rst_n,

  // Samples, west edge
  input  logic [7:0]  rxa_i,
  input  logic [7:0]  rxa_q,
  input  logic [7:0]  rxb_i,
  input  logic [7:0]  rxb_q,
  input  logic        rx_valid,

  // Result, east edge
  output logic        res_valid,
  input  logic        res_ready,
  output logic [63:0] res_data,

  // AHB-Lite, north edge
  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [2:0]  ahb_hburst,
  input  logic [3:0]  ahb_hprot,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  // Scan, south edge
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [11:0] scan_out
);

  // Resets
  logic core_reset_n;
  logic fab_reset_n;
  logic fab_port_released;

  // Crossings
  logic cfg_enable;
  logic core_enable;
  logic core_enable_seen;
  logic core_in_reset;

  // Fabric-domain configuration
  logic [FREQ_W-1:0]  cfg_start_freq;
  logic [5:0]         cfg_gain_shift;
  logic [TAP_W-1:0]   cfg_window_start;
  logic [3:0]         cfg_window_log2;
  logic [7:0]         cfg_threshold;
  logic [ANGLE_W-1:0] cfg_cal_offset;
  logic [511:0]       cfg_angle_table;

  // Core-domain shadows
  logic [FREQ_W-1:0]  start_freq;
  logic [5:0]         gain_shift;
  logic [TAP_W-1:0]   window_start;
  logic [3:0]         window_log2;
  logic [7:0]         threshold;
  logic [ANGLE_W-1:0] cal_offset;
  logic [511:0]       angle_table;

  // Port registers
  logic signed [SAMPLE_W-1:0] port_a_i;
  logic signed [SAMPLE_W-1:0] port_a_q;
  logic signed [SAMPLE_W-1:0] port_b_i;
  logic signed [SAMPLE_W-1:0] port_b_q;
  logic                       port_valid;

  // Tracker and accumulation
  logic                      sample_accept;
  logic                      preamble_start;
  logic                      accumulate_enable;
  logic                      preload_request;
  logic                      preloaded;
  logic                      symbol_zero;
  logic signed [TRIG_W-1:0]  cosine;
  logic signed [TRIG_W-1:0]  sine;
  logic                      write_valid;
  logic [TAP_W-1:0]          write_tap;
  logic                      write_first;
  logic signed [DEROT_W-1:0] derotated_a_i;
  logic signed [DEROT_W-1:0] derotated_a_q;
  logic signed [DEROT_W-1:0] derotated_b_i;
  logic signed [DEROT_W-1:0] derotated_b_q;
  logic                      observe_valid;
  logic [TAP_W-1:0]          observe_tap;
  logic signed [DEROT_W-1:0] observe_i;
  logic signed [DEROT_W-1:0] observe_q;
  logic                      saturated_a;
  logic                      saturated_b;

  // Bank reads
  logic                     lane_read_valid;
  logic [LANES-1:0]         lane_valid;
  logic [LANES*TAP_W-1:0]   lane_tap;
  logic [LANES*2*SUM_W-1:0] lane_data_a;
  logic [LANES*2*SUM_W-1:0] lane_data_b;
  logic                     single_read_a;
  logic                     single_read_b;
  logic [TAP_W-1:0]         single_tap;
  logic [2*SUM_W-1:0]       single_data_a;
  logic [2*SUM_W-1:0]       single_data_b;

  // Search, phase and angle
  logic               search_start;
  logic               search_abort;
  logic               search_done;
  logic [TAP_W-1:0]   lead_tap;
  logic [TAP_W-1:0]   peak_tap;
  logic               no_edge;
  logic               cordic_valid;
  logic [SUM_W-1:0]   cordic_x;
  logic [SUM_W-1:0]   cordic_y;
  logic               cordic_out_valid;
  logic [ANGLE_W-1:0] cordic_phase;
  logic               angle_valid;
  logic [ANGLE_W-1:0] angle_phase_a;
  logic [ANGLE_W-1:0] angle_phase_b;
  logic               angle_out_valid;
  logic [ANGLE_W-1:0] angle_pdoa;
  logic [ANGLE_W-1:0] angle_value;

  // Host requests
  logic        host_start;
  logic [12:0] host_data;
  logic        host_abort;
  logic        host_busy;
  logic        host_done;
  logic [32:0] host_resp;
  logic        host_req;
  logic        host_cir;
  logic [11:0] host_addr;
  logic        host_ack;
  logic [31:0] host_rdata;
  logic        host_err;

  // Scan chains are stitched in the layout
  assign scan_out = '0;

  // Synchronize the resets
  /* verilator lint_off PINCONNECTEMPTY */
  pdoa_reset_sync u_core_reset_sync (
    .clk(core_clk),
    .async_rst_n(core_rst_n),
    .released(),
    .sync_rst_n(core_reset_n)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  pdoa_reset_sync u_fab_reset_sync (
    .clk(fab_clk),
    .async_rst_n(fab_rst_n),
    .released(fab_port_released),
    .sync_rst_n(fab_reset_n)
  );

  // Cross the enable and the core state
  pdoa_sync u_enable_sync (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .async_in(cfg_enable),
    .sync_out(core_enable)
  );

  pdoa_sync u_enable_seen_sync (
    .clk(fab_clk),
    .rst_n(fab_reset_n),
    .async_in(core_enable),
    .sync_out(core_enable_seen)
  );

  pdoa_sync u_core_reset_state_sync (
    .clk(fab_clk),
    .rst_n(fab_reset_n),
    .async_in(!core_reset_n),
    .sync_out(core_in_reset)
  );

  // Capture the samples beside the pins (edge 0)
  always_ff @(posedge core_clk) begin
    port_a_i <= rxa_i;
    port_a_q <= rxa_q;
    port_b_i <= rxb_i;
    port_b_q <= rxb_q;
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= rx_valid;
    end
  end

  pdoa_tracker u_tracker (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .sample_accept(sample_accept),
    .preload_request(preload_request),
    .preloaded(preloaded),
    .symbol_zero(symbol_zero),
    .start_freq(start_freq),
    .gain_shift(gain_shift),
    .cosine(cosine),
    .sine(sine),
    .write_valid(write_valid),
    .write_tap(write_tap),
    .write_first(write_first),
    .observe_valid(observe_valid),
    .observe_tap(observe_tap),
    .observe_i(observe_i),
    .observe_q(observe_q)
  );

  pdoa_derotator u_derotator_a (
    .clk(core_clk),
    .sample_i(port_a_i),
    .sample_q(port_a_q),
    .cosine(cosine),
    .sine(sine),
    .derotated_i(derotated_a_i),
    .derotated_q(derotated_a_q)
  );

  pdoa_derotator u_derotator_b (
    .clk(core_clk),
    .sample_i(port_b_i),
    .sample_q(port_b_q),
    .cosine(cosine),
    .sine(sine),
    .derotated_i(derotated_b_i),
    .derotated_q(derotated_b_q)
  );

  pdoa_accumulator #(
    .LANES(LANES)
  ) u_accumulator_a (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .clock_enable(accumulate_enable),
    .clear_saturation(preamble_start),
    .saturated(saturated_a),
    .write_valid(write_valid),
    .write_tap(write_tap),
    .write_first(write_first),
    .sample_i(derotated_a_i),
    .sample_q(derotated_a_q),
    .lane_read_valid(lane_read_valid),
    .lane_valid(lane_valid),
    .lane_tap(lane_tap),
    .lane_data(lane_data_a),
    .single_read(single_read_a),
    .single_tap(single_tap),
    .single_data(single_data_a),
    .observe_valid(observe_valid),
    .observe_tap(observe_tap),
    .observe_i(observe_i),
    .observe_q(observe_q)
  );

  // Chain B's adder input has no reader
  /* verilator lint_off PINCONNECTEMPTY */
  pdoa_accumulator #(
    .LANES(LANES)
  ) u_accumulator_b (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .clock_enable(accumulate_enable),
    .clear_saturation(preamble_start),
    .saturated(saturated_b),
    .write_valid(write_valid),
    .write_tap(write_tap),
    .write_first(write_first),
    .sample_i(derotated_b_i),
    .sample_q(derotated_b_q),
    .lane_read_valid(lane_read_valid),
    .lane_valid(lane_valid),
    .lane_tap(lane_tap),
    .lane_data(lane_data_b),
    .single_read(single_read_b),
    .single_tap(single_tap),
    .single_data(single_data_b),
    .observe_valid(),
    .observe_tap(),
    .observe_i(),
    .observe_q()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  pdoa_search #(
    .LANES(LANES)
  ) u_search (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .start(search_start),
    .abort(search_abort),
    .cfg_window_start(window_start),
    .cfg_window_log2(window_log2),
    .cfg_threshold(threshold),
    .read_valid(lane_read_valid),
    .read_lane_valid(lane_valid),
    .read_tap(lane_tap),
    .read_data_a(lane_data_a),
    .read_data_b(lane_data_b),
    .done(search_done),
    .lead_tap(lead_tap),
    .peak_tap(peak_tap),
    .no_edge(no_edge)
  );

  pdoa_cordic u_cordic (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .in_valid(cordic_valid),
    .in_x(cordic_x),
    .in_y(cordic_y),
    .out_valid(cordic_out_valid),
    .out_phase(cordic_phase)
  );

  pdoa_angle u_angle (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .in_valid(angle_valid),
    .phase_a(angle_phase_a),
    .phase_b(angle_phase_b),
    .cal_offset(cal_offset),
    .angle_table(angle_table),
    .out_valid(angle_out_valid),
    .pdoa(angle_pdoa),
    .angle(angle_value)
  );

  pdoa_control u_control (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .rx_valid(port_valid),
    .sample_accept(sample_accept),
    .preamble_start(preamble_start),
    .accumulate_enable(accumulate_enable),
    .enable(core_enable),
    .cfg_start_freq(cfg_start_freq),
    .cfg_gain_shift(cfg_gain_shift),
    .cfg_window_start(cfg_window_start),
    .cfg_window_log2(cfg_window_log2),
    .cfg_threshold(cfg_threshold),
    .cfg_cal_offset(cfg_cal_offset),
    .cfg_angle_table(cfg_angle_table),
    .start_freq(start_freq),
    .gain_shift(gain_shift),
    .window_start(window_start),
    .window_log2(window_log2),
    .threshold(threshold),
    .cal_offset(cal_offset),
    .angle_table(angle_table),
    .preload_request(preload_request),
    .preloaded(preloaded),
    .symbol_zero(symbol_zero),
    .saturated_a(saturated_a),
    .saturated_b(saturated_b),
    .single_read_a(single_read_a),
    .single_read_b(single_read_b),
    .single_tap(single_tap),
    .single_data_a(single_data_a),
    .single_data_b(single_data_b),
    .search_start(search_start),
    .search_abort(search_abort),
    .search_done(search_done),
    .lead_tap(lead_tap),
    .peak_tap(peak_tap),
    .no_edge(no_edge),
    .cordic_valid(cordic_valid),
    .cordic_x(cordic_x),
    .cordic_y(cordic_y),
    .cordic_out_valid(cordic_out_valid),
    .cordic_phase(cordic_phase),
    .angle_valid(angle_valid),
    .angle_phase_a(angle_phase_a),
    .angle_phase_b(angle_phase_b),
    .angle_out_valid(angle_out_valid),
    .angle_pdoa(angle_pdoa),
    .angle_value(angle_value),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_data(res_data),
    .host_req(host_req),
    .host_cir(host_cir),
    .host_addr(host_addr),
    .host_ack(host_ack),
    .host_rdata(host_rdata),
    .host_err(host_err)
  );

  pdoa_ahb u_ahb (
    .clk(fab_clk),
    .rst_n(fab_reset_n),
    .port_released(fab_port_released),
    .scan_en(scan_en),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hburst(ahb_hburst),
    .ahb_hprot(ahb_hprot),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .core_enable_seen(core_enable_seen),
    .core_in_reset(core_in_reset),
    .cfg_enable(cfg_enable),
    .cfg_start_freq(cfg_start_freq),
    .cfg_gain_shift(cfg_gain_shift),
    .cfg_window_start(cfg_window_start),
    .cfg_window_log2(cfg_window_log2),
    .cfg_threshold(cfg_threshold),
    .cfg_cal_offset(cfg_cal_offset),
    .cfg_angle_table(cfg_angle_table),
    .host_start(host_start),
    .host_data(host_data),
    .host_abort(host_abort),
    .host_busy(host_busy),
    .host_done(host_done),
    .host_resp(host_resp)
  );

  pdoa_handshake u_handshake (
    .src_clk(fab_clk),
    .src_rst_n(fab_reset_n),
    .src_start(host_start),
    .src_data(host_data),
    .src_busy(host_busy),
    .src_done(host_done),
    .src_resp(host_resp),
    .src_abort(host_abort),
    .dst_clk(core_clk),
    .dst_rst_n(core_reset_n),
    .dst_req(host_req),
    .dst_data({host_cir, host_addr}),
    .dst_ack(host_ack),
    .dst_resp({host_err, host_rdata})
  );

endmodule
