// Sample-to-write latency of both chains

module pdoa_latency_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int TAPS = 1016;
  localparam int SYMBOLS = 2;
  localparam int SAMPLES = SYMBOLS * TAPS;
  localparam int BANKS = 4;
  localparam int PLANNED = 5;
  localparam int LIMIT = 7;

  logic        core_clk = 1'b0;
  logic        fab_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        fab_rst_n = 1'b0;
  logic [7:0]  rxa_i = '0;
  logic [7:0]  rxa_q = '0;
  logic [7:0]  rxb_i = '0;
  logic [7:0]  rxb_q = '0;
  logic        rx_valid = 1'b0;
  logic        res_valid;
  logic [63:0] res_data;
  logic        ahb_hsel = 1'b0;
  logic [15:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic [11:0] scan_out;

  pdoa dut (
    .core_clk(core_clk),
    .fab_clk(fab_clk),
    .core_rst_n(core_rst_n),
    .fab_rst_n(fab_rst_n),
    .rxa_i(rxa_i),
    .rxa_q(rxa_q),
    .rxb_i(rxb_i),
    .rxb_q(rxb_q),
    .rx_valid(rx_valid),
    .res_valid(res_valid),
    .res_ready(1'b1),
    .res_data(res_data),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(3'd2),
    .ahb_hburst(3'd0),
    .ahb_hprot(4'd0),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hreadyout),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .scan_en(1'b0),
    .scan_in(12'd0),
    .scan_out(scan_out)
  );

  always #0.5 core_clk = ~core_clk;

  initial begin
    #1.37;
    forever #2.5 fab_clk = ~fab_clk;
  end

  // Bank write ports of both chains
  logic [BANKS-1:0] write_a;
  logic [BANKS-1:0] write_b;
  logic [7:0]       address_a [BANKS];
  logic [7:0]       address_b [BANKS];
  logic [47:0]      data_a [BANKS];
  logic [47:0]      data_b [BANKS];

  assign write_a[0] = dut.u_accumulator_a.g_bank[0].u_sram.enable & dut.u_accumulator_a.g_bank[0].u_sram.write;
  assign write_a[1] = dut.u_accumulator_a.g_bank[1].u_sram.enable & dut.u_accumulator_a.g_bank[1].u_sram.write;
  assign write_a[2] = dut.u_accumulator_a.g_bank[2].u_sram.enable & dut.u_accumulator_a.g_bank[2].u_sram.write;
  assign write_a[3] = dut.u_accumulator_a.g_bank[3].u_sram.enable & dut.u_accumulator_a.g_bank[3].u_sram.write;
  assign write_b[0] = dut.u_accumulator_b.g_bank[0].u_sram.enable & dut.u_accumulator_b.g_bank[0].u_sram.write;
  assign write_b[1] = dut.u_accumulator_b.g_bank[1].u_sram.enable & dut.u_accumulator_b.g_bank[1].u_sram.write;
  assign write_b[2] = dut.u_accumulator_b.g_bank[2].u_sram.enable & dut.u_accumulator_b.g_bank[2].u_sram.write;
  assign write_b[3] = dut.u_accumulator_b.g_bank[3].u_sram.enable & dut.u_accumulator_b.g_bank[3].u_sram.write;
  assign address_a[0] = dut.u_accumulator_a.g_bank[0].u_sram.address;
  assign address_a[1] = dut.u_accumulator_a.g_bank[1].u_sram.address;
  assign address_a[2] = dut.u_accumulator_a.g_bank[2].u_sram.address;
  assign address_a[3] = dut.u_accumulator_a.g_bank[3].u_sram.address;
  assign address_b[0] = dut.u_accumulator_b.g_bank[0].u_sram.address;
  assign address_b[1] = dut.u_accumulator_b.g_bank[1].u_sram.address;
  assign address_b[2] = dut.u_accumulator_b.g_bank[2].u_sram.address;
  assign address_b[3] = dut.u_accumulator_b.g_bank[3].u_sram.address;
  assign data_a[0] = dut.u_accumulator_a.g_bank[0].u_sram.write_data[47:0];
  assign data_a[1] = dut.u_accumulator_a.g_bank[1].u_sram.write_data[47:0];
  assign data_a[2] = dut.u_accumulator_a.g_bank[2].u_sram.write_data[47:0];
  assign data_a[3] = dut.u_accumulator_a.g_bank[3].u_sram.write_data[47:0];
  assign data_b[0] = dut.u_accumulator_b.g_bank[0].u_sram.write_data[47:0];
  assign data_b[1] = dut.u_accumulator_b.g_bank[1].u_sram.write_data[47:0];
  assign data_b[2] = dut.u_accumulator_b.g_bank[2].u_sram.write_data[47:0];
  assign data_b[3] = dut.u_accumulator_b.g_bank[3].u_sram.write_data[47:0];

  longint core_cycle = 0;
  longint capture_edge [SAMPLES];
  logic [31:0] sample_word [SAMPLES];
  int     captured = 0;
  bit     sending = 1'b0;
  int     write_count [2][TAPS];
  logic [23:0] sum_i [2][TAPS];
  logic [23:0] sum_q [2][TAPS];
  int     latency_min [2] = '{1000, 1000};
  int     latency_max [2] = '{-1, -1};
  int     writes [2] = '{0, 0};

  task automatic fail(input string message);
    $display("latency: FAIL at core cycle %0d: %s", core_cycle, message);
    $error("%s", message);
    $finish;
  endtask

  // Derotate by phase 0 (cosine 511, sine 0) and round half up
  function automatic logic [23:0] derotated(input logic [7:0] value);
    return 24'((int'($signed(value)) * 511 + 64) >>> 7);
  endfunction

  // Match a bank write to the sample of its tap and symbol
  task automatic take_write(input int chain, input int bank, input logic [7:0] address, input logic [47:0] data);
    int tap;
    int sample;
    int latency;
    logic [31:0] word;
    logic [23:0] want_i;
    logic [23:0] want_q;
    tap = 4 * address + bank;
    if (tap >= TAPS) fail($sformatf("chain %0d writes tap %0d", chain, tap));
    sample = write_count[chain][tap] * TAPS + tap;
    if (sample >= captured) fail($sformatf("chain %0d writes tap %0d before sample %0d was captured", chain, tap, sample));
    word = sample_word[sample];
    want_i = sum_i[chain][tap] + derotated(chain == 0 ? word[31:24] : word[15:8]);
    want_q = sum_q[chain][tap] + derotated(chain == 0 ? word[23:16] : word[7:0]);
    if (data !== {want_q, want_i})
      fail($sformatf("chain %0d tap %0d of sample %0d: wrote %h, expected %h", chain, tap, sample, data, {want_q, want_i}));
    sum_i[chain][tap] = want_i;
    sum_q[chain][tap] = want_q;
    latency = int'(core_cycle - capture_edge[sample]);
    if (latency < latency_min[chain]) latency_min[chain] = latency;
    if (latency > latency_max[chain]) latency_max[chain] = latency;
    write_count[chain][tap]++;
    writes[chain]++;
  endtask

  // Count edges, note port captures and bank writes at the same edge
  always @(posedge core_clk) begin
    core_cycle++;
    if (sending && rx_valid === 1'b1) begin
      capture_edge[captured] = core_cycle;
      sample_word[captured] = {rxa_i, rxa_q, rxb_i, rxb_q};
      captured++;
    end
    for (int b = 0; b < BANKS; b++) begin
      if (write_a[b] === 1'b1) take_write(0, b, address_a[b], data_a[b]);
      if (write_b[b] === 1'b1) take_write(1, b, address_b[b], data_b[b]);
      if ($isunknown({write_a[b], write_b[b]}) && core_rst_n === 1'b1 && core_cycle > 40)
        fail($sformatf("bank %0d write enable unknown", b));
    end
  end

  task automatic ahb_write(input logic [15:0] address, input logic [31:0] data);
    @(negedge fab_clk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b1;
    ahb_haddr = address;
    @(negedge fab_clk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = data;
    do @(posedge fab_clk); while (ahb_hreadyout !== 1'b1);
    if (ahb_hresp) fail($sformatf("write to %h refused", address));
  endtask

  initial begin
    bit ok;
    for (int c = 0; c < 2; c++) begin
      for (int t = 0; t < TAPS; t++) begin
        write_count[c][t] = 0;
        sum_i[c][t] = '0;
        sum_q[c][t] = '0;
      end
    end
    $display("latency: %0d samples of two symbols at start frequency 0", SAMPLES);

    // Reset, enable and wait until ready
    repeat (8) @(posedge fab_clk);
    #0.3 fab_rst_n = 1'b1;
    core_rst_n = 1'b1;
    repeat (4) @(posedge fab_clk);
    ahb_write(16'h0000, 32'h1);
    repeat (200) @(posedge core_clk);
    $display("latency: core enabled at cycle %0d", core_cycle);

    // Send distinct samples, then wait for the last writes
    @(negedge core_clk);
    sending = 1'b1;
    for (int n = 0; n < SAMPLES; n++) begin
      rxa_i = 8'(n);
      rxa_q = 8'(n * 7 + 3);
      rxb_i = 8'(-n * 5 + 11);
      rxb_q = 8'(n * 3 - 90);
      rx_valid = 1'b1;
      @(negedge core_clk);
    end
    rx_valid = 1'b0;
    repeat (20) @(posedge core_clk);
    sending = 1'b0;

    // Judge both chains
    ok = 1'b1;
    for (int c = 0; c < 2; c++) begin
      $display("latency: chain %s: %0d writes, %0d to %0d edges from the port register edge to the bank write",
               c == 0 ? "A" : "B", writes[c], latency_min[c], latency_max[c]);
      if (writes[c] != SAMPLES) begin
        $display("latency: chain %s wrote %0d of %0d samples", c == 0 ? "A" : "B", writes[c], SAMPLES);
        ok = 1'b0;
      end
      if (latency_min[c] != PLANNED || latency_max[c] != PLANNED) ok = 1'b0;
      if (latency_max[c] > LIMIT) ok = 1'b0;
    end
    if (latency_min[0] != latency_min[1] || latency_max[0] != latency_max[1]) ok = 1'b0;
    if (captured != SAMPLES) ok = 1'b0;
    if (!ok) fail($sformatf("latency must be exactly %0d edges in both chains, at most %0d", PLANNED, LIMIT));
    $display("FIGURE latency_edges %0d", latency_max[0]);
    $display("latency: PASS");
    $finish;
  end

  initial begin
    #50us;
    fail("watchdog");
  end

endmodule
