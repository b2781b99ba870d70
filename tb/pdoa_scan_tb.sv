// Scan shift through every chain

module pdoa_scan_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 12;
  localparam int MAX_LENGTH = 4096;
  localparam int EXTRA = 200;

  logic              tester_clk = 1'b0;
  logic              scan_enable = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic              res_valid;
  logic [63:0]       res_data;
  logic              ahb_hreadyout;
  logic              ahb_hresp;
  logic [31:0]       ahb_hrdata;

  // Drive both clock ports from the tester clock and keep the resets released
  pdoa dut (
    .core_clk(tester_clk),
    .fab_clk(tester_clk),
    .core_rst_n(1'b1),
    .fab_rst_n(1'b1),
    .rxa_i(8'd0),
    .rxa_q(8'd0),
    .rxb_i(8'd0),
    .rxb_q(8'd0),
    .rx_valid(1'b0),
    .res_valid(res_valid),
    .res_ready(1'b0),
    .res_data(res_data),
    .ahb_hsel(1'b0),
    .ahb_haddr(16'd0),
    .ahb_htrans(2'd0),
    .ahb_hwrite(1'b0),
    .ahb_hsize(3'd2),
    .ahb_hburst(3'd0),
    .ahb_hprot(4'd0),
    .ahb_hwdata(32'd0),
    .ahb_hready(1'b1),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .scan_en(scan_enable),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  wire [CHAINS*MAX_LENGTH-1:0] cell_state;

  // Probe every scan flop in the order of the chain description
  pdoa_scan_order order (.state(cell_state));

  int          length [CHAINS];
  bit          invert [CHAINS];
  int          first_known [CHAINS];
  logic        pattern [CHAINS][MAX_LENGTH + EXTRA];
  int          shifts;
  int          errors;
  int          cell_errors;

  task automatic fail(input string message);
    $display("scan-sim: FAIL: %s", message);
    $error("%s", message);
    $finish;
  endtask

  initial begin
    int longest;
    int shortest;
    int seed;
    int period_ps;
    int shift_level;
    realtime half;
    logic expected;

    // Read the shift clock, the scan enable level, the chain lengths and inversions
    if (!$value$plusargs("period_ps=%d", period_ps)) fail("no shift clock period");
    if (!$value$plusargs("scan_en=%d", shift_level)) fail("no scan enable level");
    half = period_ps / 2000.0;
    scan_enable = 1'(shift_level);
    $display("scan-sim: shift clock %0d ps, scan_en %0d", period_ps, shift_level);

    longest = 0;
    shortest = MAX_LENGTH;
    for (int c = 0; c < CHAINS; c++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", c), length[c])) fail($sformatf("no length for chain %0d", c));
      if (!$value$plusargs($sformatf("invert%0d=%%d", c), invert[c])) fail($sformatf("no inversion for chain %0d", c));
      if (length[c] < 1 || length[c] > MAX_LENGTH) fail($sformatf("chain %0d length %0d", c, length[c]));
      if (length[c] > longest) longest = length[c];
      if (length[c] < shortest) shortest = length[c];
      first_known[c] = -1;
    end
    $display("scan-sim: %0d chains of %0d to %0d flops", CHAINS, shortest, longest);

    // Draw a pattern for each chain
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    shifts = longest + EXTRA;
    for (int c = 0; c < CHAINS; c++)
      for (int k = 0; k < shifts; k++) pattern[c][k] = 1'($urandom_range(0, 1));

    // Shift, driving while the clock is low and sampling after the rising edge
    // Every flop that the pattern has reached must hold its bit, as the
    // description's order and inversions give it.
    errors = 0;
    cell_errors = 0;
    for (int k = 0; k < shifts; k++) begin
      for (int c = 0; c < CHAINS; c++) scan_in[c] = pattern[c][k];
      #(half) tester_clk = 1'b1;
      #(half / 5);
      for (int c = 0; c < CHAINS; c++) begin
        for (int i = 0; i < length[c] && i <= k; i++) begin
          if (cell_state[c * MAX_LENGTH + i] !== pattern[c][k - i]) begin
            if (cell_errors < 10)
              $display("scan-sim: chain %0d shift %0d: flop %0d (%s) holds %b, expected %b", c, k, i,
                       order.cell_name(c * MAX_LENGTH + i), cell_state[c * MAX_LENGTH + i], pattern[c][k - i]);
            cell_errors++;
          end
        end
        if (first_known[c] < 0 && !$isunknown(scan_out[c])) first_known[c] = k;
        if (k >= length[c] - 1) begin
          expected = pattern[c][k - length[c] + 1] ^ invert[c];
          if (scan_out[c] !== expected) begin
            if (errors < 10)
              $display("scan-sim: chain %0d shift %0d: scan_out %b, expected %b", c, k, scan_out[c], expected);
            errors++;
          end
        end
      end
      #(half - half / 5) tester_clk = 1'b0;
      if (k % 100 == 99)
        $display("scan-sim: %0d of %0d shifts, %0d mismatches at scan_out, %0d in the flops", k + 1, shifts, errors, cell_errors);
    end

    // Compare the lengths, since the first known output follows the last unknown flop
    for (int c = 0; c < CHAINS; c++) begin
      $display("scan-sim: chain %0d: %0d flops listed, %0d shifts to the first known output, %s",
               c, length[c], first_known[c] + 1, invert[c] ? "inverting" : "not inverting");
      if (first_known[c] + 1 != length[c]) fail($sformatf("chain %0d shifts %0d flops, %0d listed", c, first_known[c] + 1, length[c]));
    end
    if (errors != 0) fail($sformatf("%0d mismatches at scan_out", errors));
    if (cell_errors != 0) fail($sformatf("%0d flop samples differ from the described order", cell_errors));
    if (longest - shortest > 1) fail($sformatf("chain lengths differ by %0d", longest - shortest));
    $display("scan-sim: PASS");
    $finish;
  end

endmodule
