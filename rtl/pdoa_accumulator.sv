// CIR accumulator of one chain

module pdoa_accumulator
  import pdoa_pkg::TAP_W, pdoa_pkg::DEROT_W, pdoa_pkg::SUM_W;
  import pdoa_pkg::BANKS, pdoa_pkg::WORD_ADDR_W, pdoa_pkg::WORD_W;
#(
  parameter int LANES = pdoa_pkg::LANES
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  // Core control
  input  logic                      clock_enable,
  input  logic                      clear_saturation,
  output logic                      saturated,

  // Write tag from the tracker (edge 1)
  input  logic                      write_valid,
  input  logic [TAP_W-1:0]          write_tap,
  input  logic                      write_first,

  // Derotated sample (edge 2)
  input  logic signed [DEROT_W-1:0] sample_i,
  input  logic signed [DEROT_W-1:0] sample_q,

  // Search lanes
  input  logic                      lane_read_valid,
  input  logic [LANES-1:0]          lane_valid,
  input  logic [LANES*TAP_W-1:0]    lane_tap,
  output logic [LANES*2*SUM_W-1:0]  lane_data,

  // Single reads for REFETCH and the host
  input  logic                      single_read,
  input  logic [TAP_W-1:0]          single_tap,
  output logic [2*SUM_W-1:0]        single_data,

  // Adder input, for the tracker
  output logic                      observe_valid,
  output logic [TAP_W-1:0]          observe_tap,
  output logic signed [DEROT_W-1:0] observe_i,
  output logic signed [DEROT_W-1:0] observe_q
);

  localparam int PAIR_W = 2 * SUM_W;
  localparam logic signed [SUM_W-1:0] SUM_MAX = {1'b0, {(SUM_W - 1){1'b1}}};
  localparam logic signed [SUM_W-1:0] SUM_MIN = {1'b1, {(SUM_W - 1){1'b0}}};

  logic gated_clk;

  // Read stage (edge 2)
  logic [BANKS-1:0] read_select;
  logic [TAP_W-1:0] read_tap;
  logic             read_first;

  // Add stage (edge 3)
  logic [BANKS-1:0]          add_select;
  logic [BANKS-1:0]          old_select;
  logic [TAP_W-1:0]          add_tap;
  logic signed [DEROT_W-1:0] add_i;
  logic signed [DEROT_W-1:0] add_q;
  logic [PAIR_W-1:0]         old_word;
  logic signed [SUM_W-1:0]   old_i;
  logic signed [SUM_W-1:0]   old_q;
  logic signed [SUM_W:0]     total_i;
  logic signed [SUM_W:0]     total_q;
  logic                      overflow_i;
  logic                      overflow_q;

  // Write stage (edge 4)
  logic [BANKS-1:0]         write_select;
  logic [WORD_ADDR_W-1:0]   write_word;
  logic signed [SUM_W-1:0]  sum_i;
  logic signed [SUM_W-1:0]  sum_q;

  // Bank ports
  logic [BANKS-1:0]       bank_enable;
  logic [BANKS-1:0]       bank_write;
  logic [WORD_ADDR_W-1:0] bank_address [BANKS];
  logic [WORD_W-1:0]      bank_read_data [BANKS];
  logic [WORD_W-1:0]      bank_write_data;
  logic [BANKS-1:0]       single_hit;
  logic [BANKS-1:0]       single_select;
  logic [BANKS-1:0]       lane_hit [LANES];
  logic [BANKS-1:0]       lane_select [LANES];

  // Gate the sample and sum registers outside ACCUMULATE and DRAIN
  pdoa_clock_gate u_clock_gate (
    .clk(clk),
    .enable(clock_enable | !rst_n),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  // Select the bank of each tap (edge 2)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_select <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        read_select[b] <= write_valid && (write_tap[1:0] == 2'(b));
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    read_tap <= write_tap;
    read_first <= write_first;
  end

  // Hold the sample beside the banks while the old sum is read (edge 3)
  // The first-symbol forcing rides on the bank select, to keep it off the adder path.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      add_select <= '0;
      old_select <= '0;
    end else begin
      add_select <= read_select;
      old_select <= read_select & {BANKS{!read_first}};
    end
  end

  always_ff @(posedge gated_clk) begin
    add_tap <= read_tap;
    add_i <= sample_i;
    add_q <= sample_q;
  end

  // Take the old sum, zero in the first symbol
  always_comb begin
    old_word = '0;
    for (int b = 0; b < BANKS; b++) begin
      if (old_select[b]) begin
        old_word = old_word | bank_read_data[b][PAIR_W-1:0];
      end
    end
  end

  assign old_i = old_word[SUM_W-1:0];
  assign old_q = old_word[PAIR_W-1:SUM_W];

  // Add and saturate to 24 bits (edge 4)
  assign total_i = (SUM_W + 1)'(old_i) + (SUM_W + 1)'(add_i);
  assign total_q = (SUM_W + 1)'(old_q) + (SUM_W + 1)'(add_q);
  assign overflow_i = total_i[SUM_W] != total_i[SUM_W-1];
  assign overflow_q = total_q[SUM_W] != total_q[SUM_W-1];

  always_ff @(posedge gated_clk) begin
    write_word <= add_tap[TAP_W-1:2];
    if (overflow_i) begin
      sum_i <= total_i[SUM_W] ? SUM_MIN : SUM_MAX;
    end else begin
      sum_i <= total_i[SUM_W-1:0];
    end
    if (overflow_q) begin
      sum_q <= total_q[SUM_W] ? SUM_MIN : SUM_MAX;
    end else begin
      sum_q <= total_q[SUM_W-1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_select <= '0;
    end else begin
      write_select <= add_select;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear_saturation) begin
      saturated <= 1'b0;
    end else if (|add_select && (overflow_i || overflow_q)) begin
      saturated <= 1'b1;
    end
  end

  assign observe_valid = |add_select;
  assign observe_tap = add_tap;
  assign observe_i = add_i;
  assign observe_q = add_q;

  // Find the bank of each read
  // The lanes of one cycle read consecutive taps, so they never share a bank.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      single_hit[b] = single_read && (single_tap[1:0] == 2'(b));
      for (int k = 0; k < LANES; k++) begin
        lane_hit[k][b] = lane_read_valid && lane_valid[k] && (lane_tap[TAP_W*k +: 2] == 2'(b));
      end
    end
  end

  // Drive the banks, the write first
  // The schedule never puts two accesses on one bank at one edge, so the order only shapes the address mux.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_enable[b] = write_select[b] | read_select[b] | single_hit[b];
      bank_write[b] = write_select[b];
      if (write_select[b]) begin
        bank_address[b] = write_word;
      end else if (read_select[b]) begin
        bank_address[b] = read_tap[TAP_W-1:2];
      end else if (single_hit[b]) begin
        bank_address[b] = single_tap[TAP_W-1:2];
      end else begin
        bank_address[b] = '0;
        for (int k = 0; k < LANES; k++) begin
          if (lane_hit[k][b]) begin
            bank_address[b] = bank_address[b] | lane_tap[TAP_W*k+2 +: WORD_ADDR_W];
          end
        end
      end
      for (int k = 0; k < LANES; k++) begin
        bank_enable[b] = bank_enable[b] | lane_hit[k][b];
      end
    end
  end

  assign bank_write_data = {(WORD_W - PAIR_W)'(0), sum_q, sum_i};

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    pdoa_sram u_sram (
      .clk(clk),
      .enable(bank_enable[b]),
      .write(bank_write[b]),
      .address(bank_address[b]),
      .write_data(bank_write_data),
      .read_data(bank_read_data[b])
    );
  end

  // Return read data from the bank that took the address
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      single_select <= '0;
      for (int k = 0; k < LANES; k++) begin
        lane_select[k] <= '0;
      end
    end else begin
      single_select <= single_hit;
      for (int k = 0; k < LANES; k++) begin
        lane_select[k] <= lane_hit[k];
      end
    end
  end

  always_comb begin
    single_data = '0;
    lane_data = '0;
    for (int b = 0; b < BANKS; b++) begin
      if (single_select[b]) begin
        single_data = single_data | bank_read_data[b][PAIR_W-1:0];
      end
      for (int k = 0; k < LANES; k++) begin
        if (lane_select[k][b]) begin
          lane_data[PAIR_W*k +: PAIR_W] = lane_data[PAIR_W*k +: PAIR_W] | bank_read_data[b][PAIR_W-1:0];
        end
      end
    end
  end

endmodule
