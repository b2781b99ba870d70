// Unknown values after reset

module pdoa_xcheck_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int TAPS = 1016;
  localparam logic [15:0] ADDR_CTRL = 16'h0000;
  localparam logic [15:0] ADDR_STATUS = 16'h0004;
  localparam logic [15:0] ADDR_START_FREQ = 16'h0008;
  localparam logic [15:0] ADDR_CAL = 16'h0014;
  localparam logic [15:0] ADDR_CIR = 16'h4000;

  logic        core_clk = 1'b0;
  logic        fab_clk = 1'b0;
  logic        core_rst_n = 1'b1;
  logic        fab_rst_n = 1'b1;
  logic [7:0]  rxa_i = '0;
  logic [7:0]  rxa_q = '0;
  logic [7:0]  rxb_i = '0;
  logic [7:0]  rxb_q = '0;
  logic        rx_valid = 1'b0;
  logic        res_valid;
  logic        res_ready = 1'b1;
  logic [63:0] res_data;
  logic        ahb_hsel = 1'b0;
  logic [15:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'd2;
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
    .res_ready(res_ready),
    .res_data(res_data),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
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

  longint core_cycle = 0;
  longint checks = 0;
  longint results = 0;
  int     core_reset_edges = 0;
  int     fab_reset_edges = 0;
  bit     core_armed = 1'b0;
  bit     fab_armed = 1'b0;
  bit     read_phase = 1'b0;
  bit     phase_done = 1'b0;
  bit     phase_error = 1'b0;
  logic [31:0] phase_data;

  task automatic fail(input string message);
    $display("xcheck: FAIL at %0t ns: %s", $realtime, message);
    $error("%s", message);
    $finish;
  endtask

  // Check the core outputs once the core reset has reached the registers
  always @(posedge core_clk) begin
    core_cycle++;
    if (core_rst_n !== 1'b1) begin
      core_reset_edges++;
      if (core_reset_edges >= 2) core_armed = 1'b1;
    end else begin
      core_reset_edges = 0;
    end
    if (core_armed) begin
      if ($isunknown(res_valid)) fail($sformatf("res_valid is %b", res_valid));
      if (res_valid && $isunknown(res_data)) fail($sformatf("res_data is %h while res_valid is high", res_data));
      if (res_valid && res_ready) results++;
      checks++;
    end
  end

  // Check the AHB outputs once the fabric reset has reached the registers
  always @(posedge fab_clk) begin
    if (fab_rst_n !== 1'b1) begin
      fab_reset_edges++;
      if (fab_reset_edges >= 2) fab_armed = 1'b1;
    end else begin
      fab_reset_edges = 0;
    end
    // Require ready and OKAY at every edge of a fabric reset, from the first, as AHB-Lite asks of a slave in reset
    if (fab_rst_n === 1'b0 && {ahb_hreadyout, ahb_hresp} !== 2'b10)
      fail($sformatf("AHB response in the fabric reset is hreadyout %b hresp %b", ahb_hreadyout, ahb_hresp));
    if (fab_armed) begin
      if ($isunknown({ahb_hreadyout, ahb_hresp}))
        fail($sformatf("AHB response is hreadyout %b hresp %b", ahb_hreadyout, ahb_hresp));
      if (read_phase && ahb_hreadyout && !ahb_hresp && $isunknown(ahb_hrdata))
        fail($sformatf("ahb_hrdata is %h at the end of an OKAY read of %h", ahb_hrdata, ahb_haddr));
      checks++;
    end
  end

  // Run one transfer, address phase and then data phase
  task automatic ahb_transfer(input bit write, input logic [15:0] address, input logic [31:0] data,
                              output bit error, output logic [31:0] rdata);
    @(negedge fab_clk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_haddr = address;
    do @(posedge fab_clk); while (ahb_hreadyout !== 1'b1);
    @(negedge fab_clk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = data;
    read_phase = !write;
    do @(posedge fab_clk); while (ahb_hreadyout !== 1'b1);
    error = ahb_hresp;
    rdata = ahb_hrdata;
    if (error) @(posedge fab_clk);
    read_phase = 1'b0;
    checks++;
  endtask

  task automatic ahb_write(input logic [15:0] address, input logic [31:0] data);
    bit          error;
    logic [31:0] rdata;
    ahb_transfer(1'b1, address, data, error, rdata);
    if (error) fail($sformatf("write of %h to %h refused", data, address));
  endtask

  task automatic ahb_read(input logic [15:0] address, input bit error_allowed);
    bit          error;
    logic [31:0] rdata;
    ahb_transfer(1'b0, address, '0, error, rdata);
    if (error && !error_allowed) fail($sformatf("read of %h refused", address));
    $display("xcheck: read %h: %s %h", address, error ? "ERROR" : "OKAY", rdata);
  endtask

  // Send random samples, fewer than a symbol for a short result
  task automatic send_preamble(input int count);
    for (int n = 0; n < count; n++) begin
      @(negedge core_clk);
      {rxa_i, rxa_q, rxb_i, rxb_q} = $urandom();
      rx_valid = 1'b1;
    end
    @(negedge core_clk);
    rx_valid = 1'b0;
  endtask

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_result();
    longint taken;
    taken = results;
    for (int c = 0; c < 2000 && results == taken; c++) @(posedge core_clk);
    if (results == taken) fail("no result within 2000 core cycles");
    $display("xcheck: result %h taken at core cycle %0d", res_data, core_cycle);
  endtask

  task automatic enable_core();
    ahb_write(ADDR_CTRL, 32'h1);
    wait_core(100);
    ahb_read(ADDR_STATUS, 1'b0);
  endtask

  // Run a preamble through to its result, with reads on the way
  task automatic full_preamble(input int count);
    fork
      send_preamble(count);
      begin
        wait_core(200);
        ahb_read(ADDR_STATUS, 1'b0);
      end
    join
    wait_result();
    ahb_read(ADDR_STATUS, 1'b0);
    ahb_read(ADDR_CIR | 16'(17 << 3), 1'b0);
    ahb_read(ADDR_CIR | 16'(1 << 13) | 16'(1003 << 3) | 16'h4, 1'b0);
  endtask

  initial begin
    string release_first;
    if (!$value$plusargs("release=%s", release_first)) release_first = "core";
    $display("xcheck: four-state run from an unknown state, %s reset released first", release_first);

    // Let the unknown state run before any reset
    // The fabric-first run holds the fabric reset from the start, as at power-up, so that the slave's answer is
    // checked at the first edges of a reset that no fabric edge has preceded.
    if (release_first != "core") #0.1 fab_rst_n = 1'b0;
    wait_core(20);
    $display("xcheck: before any reset res_valid %b, ahb_hreadyout %b, ahb_hresp %b", res_valid, ahb_hreadyout, ahb_hresp);

    // Assert both resets, release one domain first
    $display("xcheck: power-up reset");
    core_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    repeat (10) @(posedge fab_clk);
    // The slave holds a transfer from the first cycle after its release until its reset has ended.
    if (release_first == "core") begin
      #0.3 core_rst_n = 1'b1;
      repeat (6) @(posedge fab_clk);
      #0.3 fab_rst_n = 1'b1;
      ahb_read(ADDR_START_FREQ, 1'b0);
    end else begin
      #0.3 fab_rst_n = 1'b1;
      ahb_read(ADDR_START_FREQ, 1'b0);
      repeat (6) @(posedge fab_clk);
      #0.3 core_rst_n = 1'b1;
    end
    repeat (4) @(posedge fab_clk);
    ahb_read(ADDR_CTRL, 1'b0);
    ahb_read(ADDR_STATUS, 1'b0);
    ahb_read(ADDR_START_FREQ, 1'b0);

    // Write the configuration, enable, run two symbols
    $display("xcheck: configuration and a two-symbol preamble");
    ahb_write(ADDR_START_FREQ, 32'h0_1234);
    ahb_write(ADDR_CAL, 32'h0000_0400);
    enable_core();
    full_preamble(2 * TAPS);

    // Reset the core alone in mid-preamble
    $display("xcheck: core reset in a preamble");
    fork
      send_preamble(1500);
      begin
        wait_core(600);
        core_rst_n = 1'b0;
        wait_core(5);
        #0.3 core_rst_n = 1'b1;
      end
    join
    wait_core(100);
    ahb_read(ADDR_STATUS, 1'b0);
    full_preamble(TAPS);

    // Reset the core alone with a result waiting
    $display("xcheck: core reset with a result waiting");
    res_ready = 1'b0;
    send_preamble(TAPS);
    wait_core(600);
    if (res_valid !== 1'b1) fail("result not offered");
    core_rst_n = 1'b0;
    wait_core(3);
    #0.3 core_rst_n = 1'b1;
    res_ready = 1'b1;
    wait_core(100);

    // Reset the fabric alone in a search
    $display("xcheck: fabric reset in a search");
    send_preamble(TAPS);
    wait_core(60);
    fab_rst_n = 1'b0;
    repeat (4) @(posedge fab_clk);
    #0.3 fab_rst_n = 1'b1;

    // Enable in the first cycle after the release; the next preamble needs it.
    enable_core();
    ahb_read(ADDR_CTRL, 1'b0);
    full_preamble(TAPS + 300);

    // Send a short preamble
    $display("xcheck: short preamble");
    full_preamble(600);

    if (!core_armed || !fab_armed) fail("a reset never reached its registers");
    if (results < 4) fail($sformatf("only %0d results taken", results));
    $display("xcheck: %0d checks, %0d results, %0d core cycles", checks, results, core_cycle);
    $display("xcheck: PASS");
    $finish;
  end

  // Watchdog
  initial begin
    #200us;
    fail("watchdog");
  end

endmodule
