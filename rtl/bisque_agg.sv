// Camera link aggregation hub: four links in, two CSI-2 ports out, AHB-Lite control.
module bisque_agg
  import bisque_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        fabric_clk,
  input  logic        fabric_rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,

  input  logic        link0_valid,
  input  logic [31:0] link0_data,
  input  logic        link0_start,
  input  logic        link0_end,
  input  logic        link0_err,
  input  logic [1:0]  link0_vc,
  output logic [3:0]  link0_credit,

  input  logic        link1_valid,
  input  logic [31:0] link1_data,
  input  logic        link1_start,
  input  logic        link1_end,
  input  logic        link1_err,
  input  logic [1:0]  link1_vc,
  output logic [3:0]  link1_credit,

  input  logic        link2_valid,
  input  logic [31:0] link2_data,
  input  logic        link2_start,
  input  logic        link2_end,
  input  logic        link2_err,
  input  logic [1:0]  link2_vc,
  output logic [3:0]  link2_credit,

  input  logic        link3_valid,
  input  logic [31:0] link3_data,
  input  logic        link3_start,
  input  logic        link3_end,
  input  logic        link3_err,
  input  logic [1:0]  link3_vc,
  output logic [3:0]  link3_credit,

  output logic        port0_valid,
  input  logic        port0_ready,
  output logic [63:0] port0_data,
  output logic [7:0]  port0_be,
  output logic        port0_last,
  output logic [1:0]  port0_vc,
  output logic [5:0]  port0_dt,

  output logic        port1_valid,
  input  logic        port1_ready,
  output logic [63:0] port1_data,
  output logic [7:0]  port1_be,
  output logic        port1_last,
  output logic [1:0]  port1_vc,
  output logic [5:0]  port1_dt,

  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata
);

  // SCAN
  // Chains are stitched after placement; the RTL only reserves the ports.
  assign scan_out = '0;

  // RESETS
  logic core_rst_sync_n;
  logic fabric_rst_sync_n;

  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_sync_n)
  );

  reset_sync u_fabric_reset (
    .clk       (fabric_clk),
    .rst_n_in  (fabric_rst_n),
    .test_mode (test_mode),
    .rst_n_out (fabric_rst_sync_n)
  );

  // LINK PINS AS ARRAYS
  logic [LINKS-1:0]       link_valid;
  logic [LINKS-1:0][31:0] link_data;
  logic [LINKS-1:0]       link_start;
  logic [LINKS-1:0]       link_end;
  logic [LINKS-1:0]       link_err;
  logic [LINKS-1:0][1:0]  link_vc;
  logic [LINKS-1:0][3:0]  link_credit;

  assign link_valid = {link3_valid, link2_valid, link1_valid, link0_valid};
  assign link_data  = {link3_data, link2_data, link1_data, link0_data};
  assign link_start = {link3_start, link2_start, link1_start, link0_start};
  assign link_end   = {link3_end, link2_end, link1_end, link0_end};
  assign link_err   = {link3_err, link2_err, link1_err, link0_err};
  assign link_vc    = {link3_vc, link2_vc, link1_vc, link0_vc};

  assign link0_credit = link_credit[0];
  assign link1_credit = link_credit[1];
  assign link2_credit = link_credit[2];
  assign link3_credit = link_credit[3];

  // CONFIGURATION AND STATUS
  logic [STREAMS-1:0]                  stream_enable;
  logic [STREAMS-1:0]                  stream_port;
  logic [STREAMS-1:0][3:0]             stream_queue;
  logic [STREAMS-1:0][8:0]             stream_alloc;
  logic [STREAMS-1:0]                  stream_remap;
  logic [STREAMS-1:0][1:0]             stream_out_vc;
  logic [PORTS-1:0][QUEUES-1:0][15:0]  quantum;
  logic [15:0]                         timeout_cycles;
  logic                                grant_valid;
  logic [3:0]                          grant_stream;
  logic [8:0]                          grant_cells;
  logic [STREAMS-1:0][8:0]             cells_in_use;
  logic [STREAMS-1:0][8:0]             granted;
  logic [STREAMS-1:0]                  credit_pending;
  logic [STREAMS-1:0]                  credit_zero;

  // INGRESS TO PORTS AND CREDITS
  logic [LINKS-1:0]       stage_valid;
  logic [LINKS-1:0]       stage_port;
  logic [LINKS-1:0][1:0]  stage_vc;
  logic [LINKS-1:0][63:0] stage_data;
  logic [LINKS-1:0][7:0]  stage_be;
  logic [LINKS-1:0]       stage_sop;
  logic [LINKS-1:0]       stage_eop;
  logic [LINKS-1:0]       stage_err;
  logic [LINKS-1:0][1:0]  stage_beat;
  logic [LINKS-1:0]       stage_pop;
  logic [PORTS-1:0][LINKS-1:0] stage_valid_port;
  logic [PORTS-1:0][LINKS-1:0] stage_pop_port;

  logic [LINKS-1:0]       cell_framed;
  logic [LINKS-1:0][1:0]  cell_framed_vc;
  logic [LINKS-1:0]       cell_dropped;
  logic [LINKS-1:0][1:0]  cell_dropped_vc;
  logic [LINKS-1:0]       packet_event;
  logic [LINKS-1:0][1:0]  packet_event_vc;
  logic [LINKS-1:0][1:0]  packet_event_kind;
  logic [LINKS-1:0]       input_valid;
  logic [LINKS-1:0]       link_busy;

  logic [PORTS-1:0][1:0]      cell_freed;
  logic [PORTS-1:0][1:0][3:0] cell_freed_stream;
  logic [PORTS-1:0]           packet_sent;
  logic [PORTS-1:0]           port_busy;

  logic credit_busy;
  logic csr_busy;

  // CLOCK GATE ENABLES
  // Each root gate enable comes straight from a flop on the free-running
  // clock, because the enable loses the tree's insertion delay from the period.
  // The gates stay open during reset, so every register sees clock edges while
  // its reset is held and no gated register starts from an unknown state.
  logic [LINKS-1:0] link_enable_next;
  logic [LINKS-1:0] link_enable;
  logic [PORTS-1:0] port_enable_next;
  logic [PORTS-1:0] port_enable;
  logic             regs_enable_next;
  logic             regs_enable;

  assign link_enable_next = link_valid | input_valid | link_busy;

  for (genvar p = 0; p < PORTS; p++) begin : g_port_enable
    assign port_enable_next[p] = port_busy[p] | (|stage_valid_port[p]) | (|link_enable);
  end

  assign regs_enable_next = (|link_enable_next) | (|link_enable)
                          | (|port_enable_next) | (|port_enable)
                          | credit_busy | csr_busy;

  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      link_enable <= '1;
      port_enable <= '1;
      regs_enable <= 1'b1;
    end else begin
      link_enable <= link_enable_next;
      port_enable <= port_enable_next;
      regs_enable <= regs_enable_next;
    end
  end

  // ROOT CLOCK GATES
  logic [LINKS-1:0] link_clk;
  logic [LINKS-1:0] input_clk;
  logic [PORTS-1:0] port_clk;
  logic             regs_clk;

  for (genvar l = 0; l < LINKS; l++) begin : g_link_gate
    clock_gate u_link_gate (
      .clk         (core_clk),
      .enable      (link_enable[l]),
      .test_enable (scan_en),
      .gclk        (link_clk[l])
    );

    // Always enabled, so the input registers arrive with the gated registers
    clock_gate u_input_gate (
      .clk         (core_clk),
      .enable      (1'b1),
      .test_enable (scan_en),
      .gclk        (input_clk[l])
    );
  end

  for (genvar p = 0; p < PORTS; p++) begin : g_port_gate
    clock_gate u_port_gate (
      .clk         (core_clk),
      .enable      (port_enable[p]),
      .test_enable (scan_en),
      .gclk        (port_clk[p])
    );
  end

  clock_gate u_regs_gate (
    .clk         (core_clk),
    .enable      (regs_enable),
    .test_enable (scan_en),
    .gclk        (regs_clk)
  );

  // LINK INGRESS
  for (genvar l = 0; l < LINKS; l++) begin : g_link
    ingress u_ingress (
      .clk               (link_clk[l]),
      .clk_input         (input_clk[l]),
      .rst_n             (core_rst_sync_n),
      .link_valid        (link_valid[l]),
      .link_data         (link_data[l]),
      .link_start        (link_start[l]),
      .link_end          (link_end[l]),
      .link_err          (link_err[l]),
      .link_vc           (link_vc[l]),
      .stream_enable     (stream_enable[4*l +: 4]),
      .stream_port       (stream_port[4*l +: 4]),
      .timeout_cycles    (timeout_cycles),
      .credit_zero       (credit_zero[4*l +: 4]),
      .cells_in_use      (cells_in_use[4*l +: 4]),
      .credit_pending    (credit_pending[4*l +: 4]),
      .stage_valid       (stage_valid[l]),
      .stage_port        (stage_port[l]),
      .stage_vc          (stage_vc[l]),
      .stage_data        (stage_data[l]),
      .stage_be          (stage_be[l]),
      .stage_sop         (stage_sop[l]),
      .stage_eop         (stage_eop[l]),
      .stage_err         (stage_err[l]),
      .stage_beat        (stage_beat[l]),
      .stage_pop         (stage_pop[l]),
      .cell_framed       (cell_framed[l]),
      .cell_framed_vc    (cell_framed_vc[l]),
      .cell_dropped      (cell_dropped[l]),
      .cell_dropped_vc   (cell_dropped_vc[l]),
      .packet_event      (packet_event[l]),
      .packet_event_vc   (packet_event_vc[l]),
      .packet_event_kind (packet_event_kind[l]),
      .input_valid       (input_valid[l]),
      .busy              (link_busy[l])
    );

    assign stage_valid_port[0][l] = stage_valid[l] & ~stage_port[l];
    assign stage_valid_port[1][l] = stage_valid[l] & stage_port[l];
    assign stage_pop[l] = stage_pop_port[0][l] | stage_pop_port[1][l];
  end

  // OUTPUT PORTS
  logic [PORTS-1:0]       port_valid;
  logic [PORTS-1:0]       port_ready;
  logic [PORTS-1:0][63:0] port_data;
  logic [PORTS-1:0][7:0]  port_be;
  logic [PORTS-1:0]       port_last;
  logic [PORTS-1:0][1:0]  port_vc;
  logic [PORTS-1:0][5:0]  port_dt;

  assign port_ready = {port1_ready, port0_ready};

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    port_path u_port (
      .clk               (port_clk[p]),
      .rst_n             (core_rst_sync_n),
      .stage_valid       (stage_valid_port[p]),
      .stage_vc          (stage_vc),
      .stage_data        (stage_data),
      .stage_be          (stage_be),
      .stage_sop         (stage_sop),
      .stage_eop         (stage_eop),
      .stage_err         (stage_err),
      .stage_beat        (stage_beat),
      .stage_pop         (stage_pop_port[p]),
      .stream_queue      (stream_queue),
      .stream_remap      (stream_remap),
      .stream_out_vc     (stream_out_vc),
      .quantum           (quantum[p]),
      .port_valid        (port_valid[p]),
      .port_ready        (port_ready[p]),
      .port_data         (port_data[p]),
      .port_be           (port_be[p]),
      .port_last         (port_last[p]),
      .port_vc           (port_vc[p]),
      .port_dt           (port_dt[p]),
      .cell_freed        (cell_freed[p]),
      .cell_freed_stream (cell_freed_stream[p]),
      .packet_sent       (packet_sent[p]),
      .busy              (port_busy[p])
    );
  end

  assign port0_valid = port_valid[0];
  assign port0_data  = port_data[0];
  assign port0_be    = port_be[0];
  assign port0_last  = port_last[0];
  assign port0_vc    = port_vc[0];
  assign port0_dt    = port_dt[0];
  assign port1_valid = port_valid[1];
  assign port1_data  = port_data[1];
  assign port1_be    = port_be[1];
  assign port1_last  = port_last[1];
  assign port1_vc    = port_vc[1];
  assign port1_dt    = port_dt[1];

  // CREDIT RETURN
  credit_return u_credit_return (
    .clk               (regs_clk),
    .rst_n             (core_rst_sync_n),
    .cell_framed       (cell_framed),
    .cell_framed_vc    (cell_framed_vc),
    .cell_dropped      (cell_dropped),
    .cell_dropped_vc   (cell_dropped_vc),
    .cell_freed        (cell_freed),
    .cell_freed_stream (cell_freed_stream),
    .grant_valid       (grant_valid),
    .grant_stream      (grant_stream),
    .grant_cells       (grant_cells),
    .link_credit       (link_credit),
    .cells_in_use      (cells_in_use),
    .granted           (granted),
    .credit_pending    (credit_pending),
    .credit_zero       (credit_zero),
    .busy              (credit_busy)
  );

  // REGISTERS AND AHB-LITE
  csr u_csr (
    .core_clk          (core_clk),
    .regs_clk          (regs_clk),
    .core_rst_n        (core_rst_sync_n),
    .fabric_clk        (fabric_clk),
    .fabric_rst_n      (fabric_rst_sync_n),
    .test_mode         (test_mode),
    .ahb_hsel          (ahb_hsel),
    .ahb_haddr         (ahb_haddr),
    .ahb_htrans        (ahb_htrans),
    .ahb_hwrite        (ahb_hwrite),
    .ahb_hsize         (ahb_hsize),
    .ahb_hwdata        (ahb_hwdata),
    .ahb_hready        (ahb_hready),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hresp         (ahb_hresp),
    .ahb_hrdata        (ahb_hrdata),
    .stream_enable     (stream_enable),
    .stream_port       (stream_port),
    .stream_queue      (stream_queue),
    .stream_alloc      (stream_alloc),
    .stream_remap      (stream_remap),
    .stream_out_vc     (stream_out_vc),
    .quantum           (quantum),
    .timeout_cycles    (timeout_cycles),
    .grant_valid       (grant_valid),
    .grant_stream      (grant_stream),
    .grant_cells       (grant_cells),
    .cells_in_use      (cells_in_use),
    .granted           (granted),
    .packet_event      (packet_event),
    .packet_event_vc   (packet_event_vc),
    .packet_event_kind (packet_event_kind),
    .packet_sent       (packet_sent),
    .busy              (csr_busy)
  );

endmodule
