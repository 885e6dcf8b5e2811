// Core half of the register bridge, on the free-running core clock.
module bridge_core (
  input  logic        clk,
  input  logic        rst_n,

  output logic        core_ready,         // low while this half is in reset
  input  logic        fabric_ready,       // asynchronous to clk
  input  logic        request,            // asynchronous to clk
  input  logic [9:0]  request_address,
  input  logic        request_write,
  input  logic [24:0] request_data,       // bits above the map fields unused
  output logic        acknowledge,
  output logic [31:0] response_data,
  output logic        response_error,

  output logic        access_valid,
  output logic        access_commit_next, // a commit follows in the next cycle
  output logic        access_sample,      // a read is sampled at the end of this cycle
  output logic        access_refused,     // verdict of the write checks, held
  output logic        access_write,
  output logic [9:0]  access_address,
  output logic [24:0] access_data,
  input  logic [31:0] access_read_data,
  input  logic        access_error,

  output logic        busy
);

  typedef enum logic [2:0] {
    IDLE,
    CHECK_1,
    CHECK_2,
    CHECK_3,
    COMMIT
  } state_t;

  state_t state;
  state_t state_next;

  // FABRIC HALF STATUS
  logic request_sync;
  logic fabric_alive;
  logic pending;

  sync_bit u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_sync)
  );

  sync_bit u_fabric_alive_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (fabric_ready),
    .q     (fabric_alive)
  );

  assign pending = request_sync != acknowledge;

  // ACCESS SEQUENCE
  // The copy of the request is only trusted once the synchronized fabric
  // reset has stayed high for three cycles after it, because a fabric reset
  // just before the copy can clear part of the fabric registers.
  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (pending) begin
          state_next = CHECK_1;
        end
      end
      CHECK_1: begin
        state_next = CHECK_2;
      end
      CHECK_2: begin
        state_next = CHECK_3;
      end
      CHECK_3: begin
        state_next = COMMIT;
      end
      default: begin
        state_next = IDLE;
      end
    endcase

    if (!fabric_alive) begin
      state_next = IDLE;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= IDLE;
      core_ready <= 1'b0;
    end else begin
      state      <= state_next;
      core_ready <= 1'b1;
    end
  end

  // A fabric reset clears the fabric's request, so the acknowledge is
  // cleared to match while the reset is seen here.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
    end else if (!fabric_alive) begin
      acknowledge <= 1'b0;
    end else if (state == COMMIT) begin
      acknowledge <= !acknowledge;
    end
  end

  // REQUEST COPY AND RESPONSE
  logic capture;

  assign capture = (state == IDLE) & pending & fabric_alive;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_address <= '0;
      access_write   <= 1'b0;
      access_data    <= '0;
    end else if (capture) begin
      access_address <= request_address;
      access_write   <= request_write;
      access_data    <= request_data;
    end
  end

  // The write data and the read data have registers of their own, because
  // the write checks and the fabric half sit far apart.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      response_data <= '0;
    end else if ((state == COMMIT) & !access_write) begin
      response_data <= access_read_data;
    end
  end

  // The register file samples a read one cycle ahead of the commit. Its
  // load enable comes from this flop because it spreads over the die.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_sample <= 1'b0;
    end else begin
      access_sample <= (state_next == CHECK_3) & !access_write;
    end
  end

  // The verdict is taken one cycle ahead of the commit, so that the write
  // checks and the write enables of the register file are timed apart.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      response_error <= 1'b0;
    end else if (state == CHECK_3) begin
      response_error <= access_error;
    end
  end

  assign access_valid       = state == COMMIT;
  assign access_commit_next = (state == CHECK_3) & fabric_alive;
  assign access_refused     = response_error;
  assign busy               = pending | (state != IDLE);

  // ASSERTIONS
  assert property (@(posedge clk) disable iff (!rst_n) !access_sample | ((state == CHECK_3) & !access_write));

endmodule
