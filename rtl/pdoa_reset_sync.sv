// Reset synchronizer

module pdoa_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  output logic released,
  output logic sync_rst_n
);

  logic stage1;
  logic stage2;
  logic release_seen;

  // Assert at once, release on the second edge; these flops stay off the scan chains
  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // Tell logic one edge after the port rises, from a first stage of its own
  // The chain's first stage may feed nothing but the second, so a parallel flop serves
  // logic that must know of the release before the reset ends.
  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      release_seen <= 1'b0;
    end else begin
      release_seen <= 1'b1;
    end
  end

  assign released = release_seen;
  assign sync_rst_n = stage2;

endmodule
