// AHB-Lite slave front end of the register block, on the fabric clock.
module ahb_front
  import bisque_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  ahb_htrans,         // SEQ and NONSEQ are served alike
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,         // also holds the write data for the core

  output logic        fabric_ready,       // low while this half is in reset
  input  logic        core_ready,         // asynchronous to clk
  output logic        request,            // toggles once per transfer
  output logic [9:0]  request_address,    // word address
  output logic        request_write,
  input  logic        acknowledge,        // asynchronous to clk
  input  logic [31:0] response_data,
  input  logic        response_error
);

  typedef enum logic [2:0] {
    IDLE,
    ERROR_FIRST,
    ERROR_LAST,
    DATA,
    WAIT_ACK,
    CONFIRM_1,
    CONFIRM_2,
    CONFIRM_3
  } state_t;

  state_t state;
  state_t state_next;

  // CORE HALF STATUS
  logic       acknowledge_sync;
  logic       core_alive;
  logic [1:0] settle;
  logic       status_known;
  logic       core_down;

  sync_bit u_acknowledge_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  sync_bit u_core_alive_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (core_ready),
    .q     (core_alive)
  );

  // The synchronized core reset is only valid two cycles after our own
  // reset. Until then a transfer waits rather than being refused, so an
  // access right after a fabric reset alone still completes.
  assign status_known = settle[1];
  assign fabric_ready = settle[0];
  assign core_down    = status_known & !core_alive;

  // ADDRESS DECODE
  logic [9:0] address_word;
  logic       address_fixed;
  logic       address_map;
  logic       address_quantum;
  logic       address_counter;
  logic       address_sent;
  logic       address_status;
  logic       address_known;
  logic       address_read_only;
  logic       transfer_start;
  logic       transfer_refused;

  assign address_word      = ahb_haddr[11:2];
  assign address_fixed     = (address_word[9:2] == 8'h00) & (address_word[1:0] != 2'd3);
  assign address_map       = address_word[9:4] == 6'h01;
  assign address_quantum   = (address_word[9:5] == 5'h01) & ({1'b0, address_word[3:0]} < 5'(QUEUES));
  assign address_counter   = address_word[9:6] == 4'h1;
  assign address_sent      = address_word[9:1] == 9'h040;
  assign address_status    = address_word[9:4] == 6'h0C;
  assign address_known     = address_fixed | address_map | address_quantum
                           | address_counter | address_sent | address_status;
  assign address_read_only = (address_word[9:1] == 9'h000) | address_status;

  assign transfer_start   = ahb_hsel & ahb_htrans[1] & ahb_hready;
  assign transfer_refused = !address_known
                          | (ahb_hsize != 3'b010)
                          | (ahb_haddr[1:0] != 2'b00)
                          | (ahb_hwrite & address_read_only);

  // TRANSFER SEQUENCE
  logic acknowledged;
  logic accept;
  logic refuse;
  logic launch;
  logic fail;
  logic finish;
  logic hreadyout_next;
  logic hresp_next;
  logic response_capture;
  logic response_refused;                 // copy of the core verdict

  assign acknowledged     = acknowledge_sync == request;
  assign response_capture = (state == WAIT_ACK) & acknowledged;

  always_comb begin
    state_next     = state;
    hreadyout_next = ahb_hreadyout;
    hresp_next     = ahb_hresp;
    accept         = 1'b0;
    refuse         = 1'b0;
    launch         = 1'b0;
    fail           = 1'b0;
    finish         = 1'b0;

    case (state)
      IDLE, ERROR_LAST: begin
        if (transfer_start & (transfer_refused | core_down)) begin
          refuse = 1'b1;
        end else if (transfer_start) begin
          accept = 1'b1;
        end else begin
          finish = 1'b1;
        end
      end
      ERROR_FIRST: begin
        state_next     = ERROR_LAST;
        hreadyout_next = 1'b1;
      end
      // A transfer taken before the core status was known waits here, and is
      // refused if the core is then in reset. Launched, its request would stay
      // low and match the acknowledge at once, so it could end OKAY unserved.
      DATA: begin
        if (core_down) begin
          fail = 1'b1;
        end else if (status_known) begin
          launch = 1'b1;
        end
      end
      // The read data and verdict are taken on the acknowledge, but a core
      // reset just before it may have cleared them. The response waits three
      // cycles, long enough for that reset to show through its synchronizer.
      WAIT_ACK: begin
        if (acknowledged) begin
          state_next = CONFIRM_1;
        end
      end
      CONFIRM_1: begin
        state_next = CONFIRM_2;
      end
      CONFIRM_2: begin
        state_next = CONFIRM_3;
      end
      default: begin
        if (core_down | response_refused) begin
          fail = 1'b1;
        end else begin
          finish = 1'b1;
        end
      end
    endcase

    if (accept) begin
      state_next     = DATA;
      hreadyout_next = 1'b0;
      hresp_next     = 1'b0;
    end

    if (launch) begin
      state_next = WAIT_ACK;
    end

    if (refuse | fail) begin
      state_next     = ERROR_FIRST;
      hreadyout_next = 1'b0;
      hresp_next     = 1'b1;
    end

    if (finish) begin
      state_next     = IDLE;
      hreadyout_next = 1'b1;
      hresp_next     = 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state         <= IDLE;
      settle        <= 2'b00;
      ahb_hreadyout <= 1'b1;
      ahb_hresp     <= 1'b0;
    end else begin
      state         <= state_next;
      settle        <= {settle[0], 1'b1};
      ahb_hreadyout <= hreadyout_next;
      ahb_hresp     <= hresp_next;
    end
  end

  // REQUEST TO THE CORE HALF
  // A core reset clears the core's acknowledge, so the request is cleared
  // to match as soon as the reset is seen here. A transfer that was waiting
  // then sees its acknowledge and is refused at the end of the confirmation,
  // because the core reset outlasts it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request <= 1'b0;
    end else if (core_down) begin
      request <= 1'b0;
    end else if (launch) begin
      request <= !request;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_address <= '0;
      request_write   <= 1'b0;
    end else if (accept) begin
      request_address <= address_word;
      request_write   <= ahb_hwrite;
    end
  end

  // VERDICT COPY
  // The core reset clears response_error asynchronously, so the response is
  // decided from this copy and never from the core register itself.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      response_refused <= 1'b0;
    end else if (response_capture) begin
      response_refused <= response_error;
    end
  end

  // READ AND WRITE DATA
  // The write data waits in the read data register, which a write does not
  // use, and the core half copies it from there.
  logic write_data_capture;
  logic read_data_capture;

  assign write_data_capture = (state == DATA) & request_write;
  assign read_data_capture  = response_capture & !request_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ahb_hrdata <= '0;
    end else if (write_data_capture) begin
      ahb_hrdata <= ahb_hwdata;
    end else if (read_data_capture) begin
      ahb_hrdata <= response_data;
    end
  end

endmodule
