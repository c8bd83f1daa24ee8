// Register access crossing
module ugs_cdc (
  input  logic        pclk,
  input  logic        capture,
  input  logic [11:0] apb_paddr,
  input  logic [13:0] apb_pwdata,
  input  logic        apb_pwrite,
  input  logic        request,
  output logic        acknowledge_sync,
  output logic [31:0] response_data,
  output logic        response_error,

  input  logic        clk,
  input  logic        rst,
  input  logic        apb_ready,
  input  logic        core_ready,
  output logic        access,
  output logic [11:0] access_address,
  output logic [13:0] access_write_data,
  output logic        access_write,
  input  logic        access_done,
  input  logic [31:0] access_read_data,
  input  logic        access_error
);

  typedef enum logic [1:0] {
    CORE_IDLE,
    CORE_BUSY,
    CORE_ACKNOWLEDGE
  } core_state_type;

  core_state_type core_state;
  logic           request_sync;
  logic           armed;
  logic           abandoned;
  logic           core_ready_sync;
  logic           reset_seen;
  logic           acknowledge;

  // Hold the request on the pclk side
  always_ff @(posedge pclk) begin
    if (capture) begin
      access_address <= apb_paddr;
      access_write_data <= apb_pwdata;
      access_write <= apb_pwrite;
    end
  end

  ugs_sync u_request_sync (
    .clk      (clk),
    .async_in (request),
    .sync_out (request_sync)
  );

  ugs_sync u_acknowledge_sync (
    .clk      (pclk),
    .async_in (acknowledge),
    .sync_out (acknowledge_sync)
  );

  ugs_sync u_core_ready_sync (
    .clk      (clk),
    .async_in (core_ready),
    .sync_out (core_ready_sync)
  );

  // Wait for the APB side to see the core reset
  // The APB side's copy of the core reset falls a few pclk edges after rst_n, and a short core reset can end
  // before that. A request raised in between will fail on the APB side, so it must not be served.
  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b0;
    end else if (!core_ready_sync) begin
      reset_seen <= 1'b1;
    end
  end

  // Arm only after the request has been seen low
  // A request left high by a transfer that a reset cut short must not be served twice. After either reset
  // the core waits for the request line to fall, in any state, so that an access still outstanding when the
  // APB side was reset cannot keep it from arming.
  always_ff @(posedge clk) begin
    if (rst || !apb_ready) begin
      armed <= 1'b0;
    end else if (reset_seen && !request_sync) begin
      armed <= 1'b1;
    end
  end

  // Mark an access that an APB reset overtook
  // Its access completes in the core, but the APB side has forgotten it, so no acknowledge is given. A
  // request that reaches the core meanwhile is a new transfer, and is served once the old access is done.
  always_ff @(posedge clk) begin
    if (rst || (core_state != CORE_BUSY)) begin
      abandoned <= 1'b0;
    end else if (!apb_ready) begin
      abandoned <= 1'b1;
    end
  end

  assign access = (core_state == CORE_IDLE) && armed && apb_ready && request_sync;

  // Serve the request and hold the response
  always_ff @(posedge clk) begin
    if (rst) begin
      core_state <= CORE_IDLE;
      acknowledge <= 1'b0;
    end else begin
      case (core_state)
        CORE_IDLE: begin
          if (access && access_done) begin
            acknowledge <= 1'b1;
            core_state <= CORE_ACKNOWLEDGE;
          end else if (access) begin
            core_state <= CORE_BUSY;
          end
        end
        CORE_BUSY: begin
          if (access_done) begin
            if (apb_ready && !abandoned) begin
              acknowledge <= 1'b1;
              core_state <= CORE_ACKNOWLEDGE;
            end else begin
              core_state <= CORE_IDLE;
            end
          end
        end
        default: begin
          if (!request_sync || !apb_ready) begin
            acknowledge <= 1'b0;
            core_state <= CORE_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if ((access || (core_state == CORE_BUSY)) && access_done) begin
      response_data <= access_read_data;
      response_error <= access_error;
    end
  end

endmodule
