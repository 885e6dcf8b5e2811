// Configuration and status block behind the AHB-Lite slave.
module csr
  import bisque_pkg::*;
(
  input  logic                                core_clk,
  input  logic                                regs_clk,
  input  logic                                core_rst_n,
  input  logic                                fabric_clk,
  input  logic                                fabric_rst_n,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                                test_mode,        // scan bypass is in reset_sync
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic                                ahb_hsel,
  input  logic [11:0]                         ahb_haddr,
  input  logic [1:0]                          ahb_htrans,
  input  logic                                ahb_hwrite,
  input  logic [2:0]                          ahb_hsize,
  input  logic [31:0]                         ahb_hwdata,
  input  logic                                ahb_hready,
  output logic                                ahb_hreadyout,
  output logic                                ahb_hresp,
  output logic [31:0]                         ahb_hrdata,

  output logic [15:0]                         stream_enable,
  output logic [15:0]                         stream_port,
  output logic [15:0][3:0]                    stream_queue,
  output logic [15:0][8:0]                    stream_alloc,
  output logic [15:0]                         stream_remap,
  output logic [15:0][1:0]                    stream_out_vc,
  output logic [1:0][bisque_pkg::QUEUES-1:0][15:0] quantum,
  output logic [15:0]                         timeout_cycles,
  output logic                                grant_valid,
  output logic [3:0]                          grant_stream,
  output logic [8:0]                          grant_cells,

  input  logic [15:0][8:0]                    cells_in_use,
  input  logic [15:0][8:0]                    granted,
  input  logic [3:0]                          packet_event,
  input  logic [3:0][1:0]                     packet_event_vc,
  input  logic [3:0][1:0]                     packet_event_kind,
  input  logic [1:0]                          packet_sent,

  output logic                                busy
);

  // BRIDGE SIGNALS
  logic        request;
  logic [9:0]  request_address;
  logic        request_write;
  logic        acknowledge;
  logic [31:0] response_data;
  logic        response_error;
  logic        access_valid;
  logic        access_commit_next;
  logic        access_sample;
  logic        access_refused;
  logic        access_write;
  logic [9:0]  access_address;
  logic [24:0] access_data;
  logic [31:0] access_read_data;
  logic        access_error;
  logic        bridge_busy;
  logic        regs_busy;
  logic        fabric_ready;
  logic        core_ready;

  // FABRIC HALF
  ahb_front u_ahb_front (
    .clk             (fabric_clk),
    .rst_n           (fabric_rst_n),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .ahb_hrdata      (ahb_hrdata),
    .fabric_ready    (fabric_ready),
    .core_ready      (core_ready),
    .request         (request),
    .request_address (request_address),
    .request_write   (request_write),
    .acknowledge     (acknowledge),
    .response_data   (response_data),
    .response_error  (response_error)
  );

  // CORE HALF
  bridge_core u_bridge_core (
    .clk                (core_clk),
    .rst_n              (core_rst_n),
    .core_ready         (core_ready),
    .fabric_ready       (fabric_ready),
    .request            (request),
    .request_address    (request_address),
    .request_write      (request_write),
    .request_data       (ahb_hrdata[24:0]),
    .acknowledge        (acknowledge),
    .response_data      (response_data),
    .response_error     (response_error),
    .access_valid       (access_valid),
    .access_commit_next (access_commit_next),
    .access_sample      (access_sample),
    .access_refused     (access_refused),
    .access_write       (access_write),
    .access_address     (access_address),
    .access_data        (access_data),
    .access_read_data   (access_read_data),
    .access_error       (access_error),
    .busy               (bridge_busy)
  );

  // REGISTERS AND COUNTERS
  csr_regs u_csr_regs (
    .clk                (regs_clk),
    .rst_n              (core_rst_n),
    .access_valid       (access_valid),
    .access_commit_next (access_commit_next),
    .access_sample      (access_sample),
    .access_write       (access_write),
    .access_address     (access_address),
    .access_data        (access_data),
    .access_read_data   (access_read_data),
    .access_error       (access_error),
    .access_refused     (access_refused),
    .stream_enable      (stream_enable),
    .stream_port        (stream_port),
    .stream_queue       (stream_queue),
    .stream_alloc       (stream_alloc),
    .stream_remap       (stream_remap),
    .stream_out_vc      (stream_out_vc),
    .quantum            (quantum),
    .timeout_cycles     (timeout_cycles),
    .grant_valid        (grant_valid),
    .grant_stream       (grant_stream),
    .grant_cells        (grant_cells),
    .cells_in_use       (cells_in_use),
    .granted            (granted),
    .packet_event       (packet_event),
    .packet_event_vc    (packet_event_vc),
    .packet_event_kind  (packet_event_kind),
    .packet_sent        (packet_sent),
    .busy               (regs_busy)
  );

  assign busy = bridge_busy | regs_busy;

endmodule
