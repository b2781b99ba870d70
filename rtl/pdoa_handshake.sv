// Four-phase request crossing

module pdoa_handshake (
  input  logic        src_clk,
  input  logic        src_rst_n,
  input  logic        src_start,
  input  logic [12:0] src_data,
  output logic        src_busy,
  output logic        src_done,
  output logic [32:0] src_resp,
  input  logic        src_abort,
  input  logic        dst_clk,
  input  logic        dst_rst_n,
  output logic        dst_req,
  output logic [12:0] dst_data,
  input  logic        dst_ack,
  input  logic [32:0] dst_resp
);

  typedef enum logic [1:0] {
    SOURCE_IDLE,
    SOURCE_REQUEST,
    SOURCE_RELEASE
  } source_state_t;

  // Source side
  source_state_t source_state;
  logic          request;
  logic          answered;
  logic [12:0]   request_data;
  logic          acknowledge_synced;
  logic [32:0]   response_taken;

  // Destination side
  logic          request_synced;
  logic [3:0]    settle_count;
  logic          settled;
  logic          pending;
  logic          withdrawn;
  logic          acknowledge;
  logic [12:0]   request_taken;
  logic [32:0]   response_held;

  // Synchronize the two control bits
  pdoa_sync #(.WIDTH(1)) u_request_sync (
    .clk(dst_clk),
    .rst_n(dst_rst_n),
    .async_in(request),
    .sync_out(request_synced)
  );

  pdoa_sync #(.WIDTH(1)) u_acknowledge_sync (
    .clk(src_clk),
    .rst_n(src_rst_n),
    .async_in(acknowledge),
    .sync_out(acknowledge_synced)
  );

  // Hold the request data from start to the next start
  always_ff @(posedge src_clk) begin
    if (source_state == SOURCE_IDLE && src_start) begin
      request_data <= src_data;
    end
  end

  // Run the source sequence
  // An abort drops the request at once, and the source is idle again once
  // the acknowledge is low. The destination drops a late answer (below).
  always_ff @(posedge src_clk) begin
    if (!src_rst_n) begin
      source_state <= SOURCE_IDLE;
      request <= 1'b0;
      answered <= 1'b0;
    end else begin
      answered <= 1'b0;
      case (source_state)
        SOURCE_IDLE: begin
          if (src_start) begin
            request <= 1'b1;
            source_state <= SOURCE_REQUEST;
          end
        end

        SOURCE_REQUEST: begin
          if (src_abort) begin
            request <= 1'b0;
            source_state <= SOURCE_RELEASE;
          end else if (acknowledge_synced) begin
            request <= 1'b0;
            answered <= 1'b1;
            source_state <= SOURCE_RELEASE;
          end
        end

        default: begin
          if (!acknowledge_synced) begin
            source_state <= SOURCE_IDLE;
          end
        end
      endcase
    end
  end

  // Take the held answer once the acknowledge is seen
  always_ff @(posedge src_clk) begin
    if (!src_rst_n) begin
      response_taken <= '0;
    end else if (source_state == SOURCE_REQUEST && acknowledge_synced && !src_abort) begin
      response_taken <= response_held;
    end
  end

  assign src_busy = source_state != SOURCE_IDLE;
  assign src_done = answered;
  assign src_resp = response_taken;

  // Hold off requests for 16 cycles after a destination reset
  // An acknowledge cut short by the reset can still reach the source for two
  // source cycles (10 ns), and a source that takes it drops its request. The
  // wait keeps that request from being served twice and the held answer from
  // changing while the source takes it.
  always_ff @(posedge dst_clk) begin
    if (!dst_rst_n) begin
      settle_count <= '0;
    end else if (!settled) begin
      settle_count <= settle_count + 4'd1;
    end
  end

  assign settled = &settle_count;

  // Serve one request at a time on the destination side
  // A request withdrawn by an abort or a source reset before the core
  // answers is still completed towards the core, but its answer is dropped
  // and no acknowledge is raised. Otherwise a late answer could arrive after
  // the source has gone idle and be taken for its next request.
  always_ff @(posedge dst_clk) begin
    if (!dst_rst_n) begin
      pending <= 1'b0;
      withdrawn <= 1'b0;
      acknowledge <= 1'b0;
      request_taken <= '0;
    end else if (pending) begin
      if (!request_synced) begin
        withdrawn <= 1'b1;
      end
      if (dst_ack) begin
        pending <= 1'b0;
        acknowledge <= request_synced && !withdrawn;
      end
    end else if (acknowledge) begin
      if (!request_synced) begin
        acknowledge <= 1'b0;
      end
    end else if (request_synced && settled) begin
      pending <= 1'b1;
      withdrawn <= 1'b0;
      request_taken <= request_data;
    end
  end

  // Hold the answer
  // This register has no reset, because a core reset must not change it
  // while the source may still be taking it.
  always_ff @(posedge dst_clk) begin
    if (pending && dst_ack && request_synced && !withdrawn) begin
      response_held <= dst_resp;
    end
  end

  assign dst_req = pending;
  assign dst_data = request_taken;

endmodule
