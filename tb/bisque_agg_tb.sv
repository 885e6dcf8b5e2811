`timescale 1ns/1ps

module bisque_agg_tb;

  // CONSTANTS

  localparam int LINKS = 4;
  localparam int PORTS = 2;
  localparam int STREAMS = 16;
  localparam int CELLS = 256;
  localparam real RESET_NS = 160.0;       // specification's minimum reset length
  localparam real FABRIC_PERIOD = 20.0;
  localparam real FABRIC_PHASE = 3.7;
  localparam int LATENCY_LIMIT = 12;
  localparam int LATENCY_EMPTY = 11;      // budget, last word in to first beat out
  localparam int READ_TO_SHOW = 3;        // read issue to the beat shown: RAM read, DOUT capture, output register
  localparam int ERROR_TO_FREE = 5;       // error end at the pins to the walker's first free
  localparam int SKID_SLOTS = 5;          // beats issued and not yet taken
  localparam int QUIET_CYCLES = 64;
  localparam int MAX_WAITS = 16;

  localparam int END_GOOD = 0;
  localparam int END_ERR = 1;
  localparam int END_NONE = 2;
  localparam int END_BOTH = 3;

  localparam int OUT_GOOD = 1;
  localparam int OUT_ERROR = 2;
  localparam int OUT_TRUNC = 4;
  localparam int OUT_DROP = 8;

  localparam int CORRUPT_NONE = 0;
  localparam int CORRUPT_CRC = 1;
  localparam int CORRUPT_PAYLOAD = 2;

  localparam logic [5:0] DT_FS = 6'h00;
  localparam logic [5:0] DT_FE = 6'h01;
  localparam logic [5:0] DT_LS = 6'h02;
  localparam logic [5:0] DT_LE = 6'h03;
  localparam logic [5:0] DT_RAW8 = 6'h2A;
  localparam logic [5:0] DT_RAW10 = 6'h2B;
  localparam logic [5:0] DT_YUV422 = 6'h1E;
  localparam logic [5:0] DT_RGB888 = 6'h24;
  localparam logic [5:0] DT_RAW12 = 6'h2C;
  localparam logic [5:0] DT_RAW14 = 6'h2D;

  localparam int AHB_XFER = 0;
  localparam int AHB_IDLE = 1;
  localparam int AHB_BUSY = 2;
  localparam int AHB_OTHER = 3;
  localparam int AHB_SEQ = 4;

  localparam int OWNER_NONE = 0;
  localparam int OWNER_DUT = 1;
  localparam int OWNER_OTHER = 2;

  localparam int READY_LOW = 0;
  localparam int READY_HIGH = 1;
  localparam int READY_RANDOM = 2;

  localparam int RESP_OKAY = 0;            // served, 1 to 16 wait states
  localparam int RESP_REFUSED = 1;         // ERROR at once
  localparam int RESP_RULE = 2;            // ERROR after the wait states
  localparam int RESP_EITHER = 3;          // OKAY or ERROR allowed

  localparam int COUNT_PACKETS = 0;
  localparam int COUNT_ERRORS = 1;
  localparam int COUNT_TRUNCATED = 2;
  localparam int COUNT_DROPPED = 3;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CONFIG = 12'h004;
  localparam logic [11:0] ADDR_TIMEOUT = 12'h008;
  localparam logic [31:0] ID_VALUE = 32'hB15C_A602;
  localparam int QUANTUM_RESET = 1028;
  localparam int TIMEOUT_RESET = 4096;

  // CLOCKS

  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic fabric_rst_n = 1'b1;
  real core_period = 8.51;
  longint cyc = 0;                        // core_clk rising edges so far
  longint fedge = 0;                      // fabric_clk rising edges so far

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 8.51;
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin
    #(FABRIC_PHASE);
    forever begin
      #(FABRIC_PERIOD / 2.0);
      fabric_clk = ~fabric_clk;
    end
  end

  always @(posedge core_clk)
    cyc <= cyc + 1;

  always @(posedge fabric_clk)
    fedge <= fedge + 1;

  // DUT PINS

  logic [3:0] link_valid = '0;
  logic [31:0] link_data [LINKS];
  logic [3:0] link_start = '0;
  logic [3:0] link_end = '0;
  logic [3:0] link_err = '0;
  logic [1:0] link_vc [LINKS];
  wire [3:0] link_credit [LINKS];

  wire [1:0] port_valid;
  logic [1:0] port_ready = '0;
  wire [63:0] port_data [PORTS];
  wire [7:0] port_be [PORTS];
  wire [1:0] port_last;
  wire [1:0] port_vc [PORTS];
  wire [5:0] port_dt [PORTS];

  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = '0;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'b010;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready = 1'b1;              // HREADY of the bus: the selected slave's HREADYOUT
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire [31:0] ahb_hrdata;

  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  initial begin
    for (int l = 0; l < LINKS; l++) begin
      link_data[l] = '0;
      link_vc[l] = '0;
    end
  end

  bisque_agg dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .fabric_clk(fabric_clk),
    .fabric_rst_n(fabric_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .link0_valid(link_valid[0]),
    .link0_data(link_data[0]),
    .link0_start(link_start[0]),
    .link0_end(link_end[0]),
    .link0_err(link_err[0]),
    .link0_vc(link_vc[0]),
    .link0_credit(link_credit[0]),
    .link1_valid(link_valid[1]),
    .link1_data(link_data[1]),
    .link1_start(link_start[1]),
    .link1_end(link_end[1]),
    .link1_err(link_err[1]),
    .link1_vc(link_vc[1]),
    .link1_credit(link_credit[1]),
    .link2_valid(link_valid[2]),
    .link2_data(link_data[2]),
    .link2_start(link_start[2]),
    .link2_end(link_end[2]),
    .link2_err(link_err[2]),
    .link2_vc(link_vc[2]),
    .link2_credit(link_credit[2]),
    .link3_valid(link_valid[3]),
    .link3_data(link_data[3]),
    .link3_start(link_start[3]),
    .link3_end(link_end[3]),
    .link3_err(link_err[3]),
    .link3_vc(link_vc[3]),
    .link3_credit(link_credit[3]),
    .port0_valid(port_valid[0]),
    .port0_ready(port_ready[0]),
    .port0_data(port_data[0]),
    .port0_be(port_be[0]),
    .port0_last(port_last[0]),
    .port0_vc(port_vc[0]),
    .port0_dt(port_dt[0]),
    .port1_valid(port_valid[1]),
    .port1_ready(port_ready[1]),
    .port1_data(port_data[1]),
    .port1_be(port_be[1]),
    .port1_last(port_last[1]),
    .port1_vc(port_vc[1]),
    .port1_dt(port_dt[1]),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata)
  );

  // The bench's processes set these, and module code alone drives the pins from them, so that
  // the simulator schedules the logic behind every input.
  logic [3:0] want_link_valid = '0;
  logic [31:0] want_link_data [LINKS];
  logic [3:0] want_link_start = '0;
  logic [3:0] want_link_end = '0;
  logic [3:0] want_link_err = '0;
  logic [1:0] want_link_vc [LINKS];
  logic [1:0] want_port_ready = '0;
  logic want_ahb_hsel = 1'b0;
  logic [11:0] want_ahb_haddr = '0;
  logic [1:0] want_ahb_htrans = '0;
  logic want_ahb_hwrite = 1'b0;
  logic [2:0] want_ahb_hsize = 3'b010;
  logic [31:0] want_ahb_hwdata = '0;
  logic want_ahb_hready = 1'b1;
  logic want_core_rst_n = 1'b1;
  logic want_fabric_rst_n = 1'b1;
  event apply_inputs;

  initial begin
    for (int l = 0; l < LINKS; l++) begin
      want_link_data[l] = '0;
      want_link_vc[l] = '0;
    end
  end

  always @(apply_inputs) begin
    core_rst_n = want_core_rst_n;
    fabric_rst_n = want_fabric_rst_n;
    ahb_hsel = want_ahb_hsel;
    ahb_haddr = want_ahb_haddr;
    ahb_htrans = want_ahb_htrans;
    ahb_hwrite = want_ahb_hwrite;
    ahb_hsize = want_ahb_hsize;
    ahb_hready = want_ahb_hready;
  end

  // Outputs as sampled at the falling edge, where the bench judges them.
  logic [3:0] seen_credit [LINKS];
  logic [1:0] seen_valid;
  logic [63:0] seen_data [PORTS];
  logic [7:0] seen_be [PORTS];
  logic [1:0] seen_last;
  logic [1:0] seen_vc [PORTS];
  logic [5:0] seen_dt [PORTS];
  logic seen_hreadyout;
  logic seen_hresp;
  logic [31:0] seen_hrdata;

  // FAILURES AND RANDOM NUMBERS

  int errors = 0;
  string first_failure = "";
  string test_name = "workload";
  bit run_complete = 0;
  bit armed = 0;                          // outputs are judged once the first reset has acted
  int unsigned rng_state = 32'h2545_F491;
  bit trace_ahb = 0;
  bit trace_links = 0;

  initial begin
    wait (errors > 0);
    #3000;
    Bench::finish_run();
  end

  // PACKETS

  class Job;
    int link;
    int vc;
    int stream;
    int seq;
    logic [31:0] words[$];
    logic [2:0] flags[$];                // raw words only: start, end, err
    int end_kind;
    int outcome;
    int gap;
    int pause_at;
    int pause_cycles;
    int spacing;                         // idle cycles before every word after the first
    bit raw;
    bit measure;
    bit empty_port;                      // sent to an idle port with ready high
    bit optional;
    int port;
    int port_vc;                         // VC at the port, from the map when the packet started
    bit started;
    bit done;
    bit aborted;
    bit seen;
    bit received;
    bit lost;
    longint first_edge;
    longint last_edge;
    function new();
      link = 0;
      vc = 0;
      stream = 0;
      seq = 0;
      end_kind = END_GOOD;
      outcome = OUT_GOOD;
      gap = 0;
      pause_at = -1;
      pause_cycles = 0;
      spacing = 0;
      raw = 0;
      measure = 0;
      empty_port = 0;
      optional = 0;
      port = 0;
      port_vc = 0;
      started = 0;
      done = 0;
      aborted = 0;
      seen = 0;
      received = 0;
      lost = 0;
      first_edge = 0;
      last_edge = 0;
    endfunction
    function int cells();
      return (words.size() + 7) / 8;
    endfunction
  endclass

  class JobQueue;
    Job q[$];
  endclass

  class WordQueue;
    logic [31:0] w[$];
  endclass

  class EdgeQueue;
    longint e[$];
  endclass

  // MODEL OF THE REGISTERS

  int queues = 16;
  bit m_en [STREAMS];
  int m_en_state [STREAMS];              // 0 disabled, 1 enabled, 2 changing
  int en_settle [STREAMS];
  int m_port [STREAMS];
  int m_queue [STREAMS];
  int m_alloc [STREAMS];
  int m_vc_map [STREAMS];                // bits [14:12], remap and output VC
  int m_granted [STREAMS];
  int m_quantum [PORTS][16];
  int m_timeout = TIMEOUT_RESET;

  // LINK STATE AND SCOREBOARD

  JobQueue link_jobs [LINKS];
  Job link_cur [LINKS];
  int link_idx [LINKS];
  int link_wait [LINKS];
  int link_pause [LINKS];
  int link_space [LINKS];
  int link_stalls [LINKS];
  int held [LINKS][4];                    // credits each link holds per VC
  bit junk_on = 1;

  JobQueue expected [STREAMS];            // good packets still to leave, in order
  JobQueue joblog [STREAMS];              // packets started since the counters were cleared
  int rx_good [STREAMS];
  int rx_port [PORTS];
  int next_seq [STREAMS];
  longint last_activity = 0;

  // measurements
  bit latency_on = 0;
  int latency_max = -1;
  int latency_count = 0;
  bit credit_measure = 0;
  EdgeQueue cell_end_edges [STREAMS];
  EdgeQueue credit_edges [STREAMS];
  int credit_max = -1000;
  int credit_pairs = 0;
  Job discard_job = null;
  int discard_k = 0;
  int discard_max = -1000;
  int discard_credits = 0;
  longint shown_edge [PORTS];             // edge at which the beat now at the port was first shown
  longint word_edge [LINKS];              // edge that sampled the link's last word

  initial begin
    for (int l = 0; l < LINKS; l++) begin
      link_jobs[l] = new;
      link_cur[l] = null;
      link_idx[l] = 0;
      link_wait[l] = 0;
      link_pause[l] = 0;
      link_space[l] = 0;
      link_stalls[l] = 0;
      for (int v = 0; v < 4; v++)
        held[l][v] = 0;
    end
    for (int s = 0; s < STREAMS; s++) begin
      expected[s] = new;
      joblog[s] = new;
      cell_end_edges[s] = new;
      credit_edges[s] = new;
      rx_good[s] = 0;
      next_seq[s] = 0;
    end
    for (int p = 0; p < PORTS; p++)
      rx_port[p] = 0;
    Bench::reset_model();
  end

  // LINK DRIVERS AND CREDIT MONITOR

  always @(negedge core_clk) begin
    for (int l = 0; l < LINKS; l++)
      seen_credit[l] = link_credit[l];
    seen_valid = port_valid;
    seen_last = port_last;
    for (int p = 0; p < PORTS; p++) begin
      seen_data[p] = port_data[p];
      seen_be[p] = port_be[p];
      seen_vc[p] = port_vc[p];
      seen_dt[p] = port_dt[p];
    end
    if (armed) begin
      Bench::credit_monitor();
      Bench::credit_match();
      for (int s = 0; s < STREAMS; s++)
        if (en_settle[s] > 0) begin
          en_settle[s]--;
          if (en_settle[s] == 0)
            m_en_state[s] = m_en[s];
        end
    end
    for (int l = 0; l < LINKS; l++)
      Bench::drive_link(l);
    for (int p = 0; p < PORTS; p++)
      Bench::egress_cycle(p);
    link_valid = want_link_valid;
    link_start = want_link_start;
    link_end = want_link_end;
    link_err = want_link_err;
    for (int l = 0; l < LINKS; l++) begin
      link_data[l] = want_link_data[l];
      link_vc[l] = want_link_vc[l];
    end
    port_ready = want_port_ready;
    if (trace_links) begin
      for (int l = 0; l < LINKS; l++) begin
        if (link_valid[l])
          $display("link %0d cycle %0d: word %h start %0d end %0d err %0d vc %0d", l, cyc + 1, link_data[l],
                   link_start[l], link_end[l], link_err[l], link_vc[l]);
        if (seen_credit[l] != 0)
          $display("link %0d cycle %0d: credit %b", l, cyc, seen_credit[l]);
      end
      for (int p = 0; p < PORTS; p++)
        if (seen_valid[p])
          $display("port %0d cycle %0d: beat %h be %h last %0d vc %0d dt %h ready %0d", p, cyc + 1, seen_data[p],
                   seen_be[p], seen_last[p], seen_vc[p], seen_dt[p], port_ready[p]);
    end
  end

  // EGRESS MONITORS

  int ready_mode [PORTS];
  int ready_percent [PORTS];
  bit idle_rule [PORTS];
  int idle_slack = LATENCY_LIMIT;          // cycles a finished packet may wait before an idle cycle fails
  bit rx_active [PORTS];
  Job rx_job [PORTS];
  WordQueue rx_words [PORTS];
  int rx_beats [PORTS];
  int rx_stream [PORTS];
  logic [1:0] rx_vc [PORTS];
  logic [5:0] rx_dt [PORTS];
  bit stall_prev [PORTS];
  logic [63:0] stall_data [PORTS];
  logic [7:0] stall_be [PORTS];
  logic stall_last [PORTS];
  logic [1:0] stall_vc [PORTS];
  logic [5:0] stall_dt [PORTS];
  longint window_low = 0;                 // beats moving at edges in (low, high] are counted
  longint window_high = 0;
  longint window_beats [PORTS];
  longint window_stream_beats [STREAMS];
  longint first_beat_edge [PORTS];
  longint last_beat_edge [PORTS];
  longint beats_total [PORTS];

  initial begin
    for (int p = 0; p < PORTS; p++) begin
      ready_mode[p] = READY_HIGH;
      ready_percent[p] = 100;
      idle_rule[p] = 0;
      rx_active[p] = 0;
      rx_job[p] = null;
      rx_words[p] = new;
      rx_beats[p] = 0;
      rx_stream[p] = 0;
      rx_vc[p] = '0;
      rx_dt[p] = '0;
      stall_prev[p] = 0;
      stall_data[p] = '0;
      stall_be[p] = '0;
      stall_last[p] = 1'b0;
      stall_vc[p] = '0;
      stall_dt[p] = '0;
      window_beats[p] = 0;
      first_beat_edge[p] = 0;
      shown_edge[p] = 0;
      last_beat_edge[p] = 0;
      beats_total[p] = 0;
    end
    for (int s = 0; s < STREAMS; s++)
      window_stream_beats[s] = 0;
  end


  // AHB-LITE MASTER

  class AhbOp;
    int kind;
    bit write;
    logic [11:0] addr;
    logic [31:0] wdata;
    logic [2:0] size;
    int other_waits;
    bit accepted;
    bit done;
    bit aborted;
    bit err;
    logic [31:0] rdata;
    int waits;
    longint accept_edge;
    longint done_edge;
    longint accept_cyc;
    longint done_cyc;
    function new();
      kind = AHB_XFER;
      write = 0;
      addr = '0;
      wdata = '0;
      size = 3'b010;
      other_waits = 0;
      accepted = 0;
      done = 0;
      aborted = 0;
      err = 0;
      rdata = '0;
      waits = 0;
      accept_edge = 0;
      done_edge = 0;
      accept_cyc = 0;
      done_cyc = 0;
    endfunction
  endclass

  AhbOp ahb_queue[$];
  AhbOp ahb_addr_op = null;
  AhbOp ahb_data_op = null;
  bit ahb_data_new = 0;
  bit ahb_direct = 0;
  int bus_owner = OWNER_NONE;
  int owner_next = OWNER_NONE;
  logic other_ready = 1'b1;
  int other_left = 0;
  bit err_first = 0;
  longint ahb_progress = 0;               // edge of the last transfer that ended
  longint ahb_handled = -1;               // edge count when the master last ran


  always @(negedge fabric_clk) begin
    ahb_handled = fedge;
    seen_hreadyout = ahb_hreadyout;
    seen_hresp = ahb_hresp;
    seen_hrdata = ahb_hrdata;
    if (trace_ahb)
      $display("ahb %0.1f edge %0d: sel %0d trans %0d write %0d addr %h size %0d wdata %h ready %0d | readyout %0d resp %0d rdata %h",
               $realtime, fedge, ahb_hsel, ahb_htrans, ahb_hwrite, ahb_haddr, ahb_hsize, ahb_hwdata, ahb_hready,
               ahb_hreadyout, ahb_hresp, ahb_hrdata);
    if (!fabric_rst_n) begin
      Bench::ahb_reset_master();
      if (armed && (ahb_hreadyout != 1'b1 || ahb_hresp != 1'b0 || ahb_hrdata != '0))
        Bench::fail("AHB outputs are not 1, 0 and 0 during the fabric reset");
    end else if (!armed) begin
      Bench::ahb_drive_idle();
    end else begin
      Bench::ahb_cycle();
    end
    ahb_hsel = want_ahb_hsel;
    ahb_haddr = want_ahb_haddr;
    ahb_htrans = want_ahb_htrans;
    ahb_hwrite = want_ahb_hwrite;
    ahb_hsize = want_ahb_hsize;
    ahb_hwdata = want_ahb_hwdata;
    ahb_hready = want_ahb_hready;
  end

  // Reads queued here are issued back to back and compared by run_reads.
  logic [11:0] check_addr[$];
  logic [31:0] check_value[$];
  string check_name[$];

  // TRAFFIC SOURCES

  bit feed_on = 0;
  bit feed_stream [STREAMS];
  int feed_max_words [STREAMS];
  int feed_error_percent = 0;
  int feed_gap_max = 20;
  int feed_words [LINKS];                 // fixed packet size per link when above 0
  int feed_gap [LINKS];                   // idle cycles before each fixed-size packet
  int feed_pattern = 0;                   // 1 for line start, line, line end
  int feed_phase [LINKS];
  int feed_first_gap [LINKS];

  initial begin
    for (int s = 0; s < STREAMS; s++) begin
      feed_stream[s] = 0;
      feed_max_words[s] = 64;
    end
    for (int l = 0; l < LINKS; l++) begin
      feed_words[l] = 0;
      feed_gap[l] = 0;
      feed_phase[l] = 0;
      feed_first_gap[l] = 0;
    end
  end

  // MAIN

  initial begin : main
    int seed;
    real limit_ns;
    trace_ahb = $test$plusargs("trace_ahb");
    trace_links = $test$plusargs("trace_links");
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if ($value$plusargs("seed=%d", seed))
      rng_state = 32'h2545_F491 ^ (seed * 32'h9E37_79B9);
    if (rng_state == 0)
      rng_state = 1;
    case (test_name)
      "workload": limit_ns = 400000.0;
      "ahb": limit_ns = 1000000.0;
      "saturation": limit_ns = 4000000.0;
      "odd_lengths": limit_ns = 1500000.0;
      default: limit_ns = 600000.0;
    endcase
    fork
      begin
        #(limit_ns);
        Bench::fail($sformatf("watchdog: test %s still running after %0.0f ns", test_name, limit_ns));
        Bench::finish_run();
      end
    join_none
    Bench::crc_self_test();
    Bench::power_on_reset();
    Bench::read_config();
    case (test_name)
      "workload": Bench::test_workload();
      "latency": Bench::test_latency();
      "errors": Bench::test_errors();
      "short": Bench::test_short();
      "dwrr": Bench::test_dwrr();
      "ahb": Bench::test_ahb();
      "reset_core": Bench::test_reset_core();
      "reset_fabric": Bench::test_reset_fabric();
      "reset_both": Bench::test_reset_both();
      "overflow": Bench::test_overflow();
      "saturation": Bench::test_saturation();
      "remap": Bench::test_remap();
      "discard_queue": Bench::test_discard_queue();
      "discard_burst": Bench::test_discard_burst();
      "discard_latency": Bench::test_discard_latency();
      "reset_both_first": Bench::test_reset_both_first();
      "pick_refill": Bench::test_pick_refill();
      "verdict_reset": Bench::test_verdict_reset();
      "walk_single": Bench::test_walk_single();
      "room_limit": Bench::test_room_limit();
      "discard_walks": Bench::test_discard_walks();
      "odd_lengths": Bench::test_odd_lengths();
      default: Bench::fail($sformatf("unknown test %s", test_name));
    endcase
    run_complete = 1;
    Bench::finish_run();
  end

  class Bench;

    // FAILURES AND RANDOM NUMBERS

    static function automatic void fail(string message);
      errors++;
      if (errors == 1)
        first_failure = message;
      if (errors <= 25)
        $display("CHECK FAILED at %0.1f ns, core cycle %0d: %s", $realtime, cyc, message);
    endfunction

    static function automatic void note(string message);
      $display("note: %s", message);
    endfunction

    static function automatic void finish_run();
      $display("FIGURE cycles %0d", cyc);
      if (errors == 0 && run_complete) begin
        $display("test %s: all checks held", test_name);
        $display("BENCH PASS");
      end else if (errors == 0) begin
        $display("BENCH FAIL: test %s did not complete", test_name);
      end else begin
        $display("first failure: %s", first_failure);
        $display("BENCH FAIL: test %s, %0d failed checks", test_name, errors);
      end
      $finish;
    endfunction

    static function automatic int unsigned rnd();
      rng_state = rng_state ^ (rng_state << 13);
      rng_state = rng_state ^ (rng_state >> 17);
      rng_state = rng_state ^ (rng_state << 5);
      return rng_state;
    endfunction

    static function automatic int rnd_range(int low, int high);
      if (high <= low)
        return low;
      return low + int'(rnd() % (high - low + 1));
    endfunction

    static function automatic int min_int(int a, int b);
      return (a < b) ? a : b;
    endfunction

    static function automatic int max_int(int a, int b);
      return (a > b) ? a : b;
    endfunction

    // CRC-16/MCRF4XX

    static function automatic logic [15:0] crc_bits(logic [15:0] crc, logic [31:0] value, int bits);
      logic mix;
      for (int i = 0; i < bits; i++) begin
        mix = crc[0] ^ value[i];
        crc = crc >> 1;
        if (mix)
          crc = crc ^ 16'h8408;
      end
      return crc;
    endfunction

    static function automatic void crc_self_test();
      logic [15:0] crc;
      crc = 16'hFFFF;
      crc = crc_bits(crc, 32'h3433_3231, 32);
      crc = crc_bits(crc, 32'h3837_3635, 32);
      crc = crc_bits(crc, 32'h0000_0039, 8);
      if (crc !== 16'h6F91)
        fail($sformatf("bench CRC of \"123456789\" is %h, not 6F91", crc));
    endfunction

    // MODEL OF THE REGISTERS

    static function automatic void reset_model();
      for (int s = 0; s < STREAMS; s++) begin
        m_en[s] = 0;
        m_en_state[s] = 0;
        en_settle[s] = 0;
        m_port[s] = s / 8;
        m_queue[s] = s % queues;
        m_alloc[s] = 0;
        m_vc_map[s] = 0;
        m_granted[s] = 0;
      end
      for (int p = 0; p < PORTS; p++)
        for (int q = 0; q < 16; q++)
          m_quantum[p][q] = QUANTUM_RESET;
      m_timeout = TIMEOUT_RESET;
    endfunction

    static function automatic logic [11:0] addr_map(int s);
      return 12'h040 + 12'(4 * s);
    endfunction

    static function automatic logic [11:0] addr_quantum(int p, int q);
      return ((p == 0) ? 12'h080 : 12'h0C0) + 12'(4 * q);
    endfunction

    static function automatic logic [11:0] addr_counter(int s, int kind);
      return 12'h100 + 12'(16 * s + 4 * kind);
    endfunction

    static function automatic logic [11:0] addr_sent(int p);
      return 12'h200 + 12'(4 * p);
    endfunction

    static function automatic logic [11:0] addr_status(int s);
      return 12'h300 + 12'(4 * s);
    endfunction

    static function automatic logic [31:0] map_word(bit en, int port, int queue_number, int alloc, int vc_map = 0);
      logic [31:0] value;
      value = '0;
      value[0] = en;
      value[4] = port[0];
      value[11:8] = queue_number[3:0];
      value[14:12] = vc_map[2:0];
      value[24:16] = alloc[8:0];
      return value;
    endfunction

    static function automatic logic [31:0] model_map(int s);
      return map_word(m_en[s], m_port[s], m_queue[s], m_alloc[s], m_vc_map[s]);
    endfunction

    static function automatic int map_vc(int s);
      return (m_vc_map[s] >= 4) ? m_vc_map[s] % 4 : s % 4;
    endfunction

    static function automatic int largest_alloc(int port, int queue_number, int skip);
      int biggest;
      biggest = 0;
      for (int t = 0; t < STREAMS; t++)
        if (t != skip && m_port[t] == port && m_queue[t] == queue_number && m_alloc[t] > biggest)
          biggest = m_alloc[t];
      return biggest;
    endfunction

    // Rules a to f of the register map, from the model.
    static function automatic bit map_refused(int s, logic [31:0] value, bit holds_cells);
      int port;
      int queue_number;
      int alloc;
      int sum;
      bit change;
      bit remap_change;
      port = value[4];
      queue_number = value[11:8];
      alloc = value[24:16];
      remap_change = int'(value[14:12]) != m_vc_map[s];
      change = (port != m_port[s]) || (queue_number != m_queue[s]) || (alloc != m_alloc[s]) || remap_change;
      if (!change)
        return 0;
      if (m_en[s])
        return 1;
      if (holds_cells && (port != m_port[s] || queue_number != m_queue[s] || remap_change))
        return 1;
      if (alloc > CELLS || alloc < m_granted[s])
        return 1;
      sum = alloc;
      for (int t = 0; t < STREAMS; t++)
        if (t != s && m_port[t] == port)
          sum += m_alloc[t];
      if (sum > CELLS)
        return 1;
      if (queue_number >= queues)
        return 1;
      if (m_quantum[port][queue_number] < 4 * max_int(alloc, largest_alloc(port, queue_number, s)) + 4)
        return 1;
      return 0;
    endfunction

    static function automatic bit quantum_refused(int p, int q, logic [31:0] value);
      return int'(value[15:0]) < 4 * largest_alloc(p, q, -1) + 4;
    endfunction

    // LINK STATE AND SCOREBOARD

    static function automatic Job make_packet(int link, int vc, logic [5:0] dt, int words, int end_kind = END_GOOD,
                                       int outcome = OUT_GOOD, int corrupt = CORRUPT_NONE);
      Job j;
      logic [15:0] crc;
      logic [31:0] word;
      int bit_index;
      int word_index;
      j = new;
      j.link = link;
      j.vc = vc;
      j.stream = 4 * link + vc;
      j.seq = next_seq[j.stream];
      next_seq[j.stream] = (next_seq[j.stream] + 1) % 65536;
      j.end_kind = end_kind;
      j.outcome = outcome;
      word = '0;
      word[5:0] = dt;
      word[7:6] = vc[1:0];
      word[9:8] = link[1:0];
      word[15:10] = 6'(rnd());
      word[31:16] = j.seq[15:0];
      j.words.push_back(word);
      if (words >= 2) begin
        crc = 16'hFFFF;
        for (int i = 1; i < words - 1; i++) begin
          word = rnd();
          j.words.push_back(word);
          crc = crc_bits(crc, word, 32);
        end
        word = {16'(rnd()), crc};
        bit_index = rnd() % 16;
        if (corrupt == CORRUPT_CRC)
          word[bit_index] = ~word[bit_index];
        j.words.push_back(word);
        if (corrupt == CORRUPT_PAYLOAD && words >= 3) begin
          word_index = rnd_range(1, words - 2);
          bit_index = rnd() % 32;
          word = j.words[word_index];
          word[bit_index] = ~word[bit_index];
          j.words[word_index] = word;
        end
      end
      return j;
    endfunction

    static function automatic Job send(int link, int vc, logic [5:0] dt, int words, int end_kind = END_GOOD,
                                int outcome = OUT_GOOD, int corrupt = CORRUPT_NONE, int gap = 0);
      Job j;
      j = make_packet(link, vc, dt, words, end_kind, outcome, corrupt);
      j.gap = gap;
      link_jobs[link].q.push_back(j);
      return j;
    endfunction

    static function automatic void send_job(Job j);
      link_jobs[j.link].q.push_back(j);
    endfunction

    // Words driven regardless of credits, for a link that the core reset has cleared.
    static function automatic void send_raw(int link, int words, int gap);
      Job j;
      j = new;
      j.link = link;
      j.vc = rnd() % 4;
      j.stream = 4 * link + j.vc;
      j.raw = 1;
      j.gap = gap;
      for (int i = 0; i < words; i++) begin
        j.words.push_back(rnd());
        j.flags.push_back(3'(rnd()));
      end
      link_jobs[link].q.push_back(j);
    endfunction

    static function automatic void packet_started(Job j);
      int s;
      s = j.stream;
      j.started = 1;
      if (j.raw)
        return;
      if (m_en_state[s] == 0)
        j.outcome = OUT_DROP;
      else if (m_en_state[s] == 2)
        j.outcome = j.outcome | OUT_DROP;
      j.port = m_port[s];
      j.port_vc = map_vc(s);
      joblog[s].q.push_back(j);
      if ((j.outcome & OUT_GOOD) != 0) begin
        j.optional = (j.outcome != OUT_GOOD);
        expected[s].q.push_back(j);
      end
    endfunction

    // LINK DRIVERS AND CREDIT MONITOR

    static function automatic void credit_monitor();
      int s;
      int discard_delay;
      for (int l = 0; l < LINKS; l++)
        for (int v = 0; v < 4; v++)
          if (seen_credit[l][v] == 1'b1) begin
            s = 4 * l + v;
            last_activity = cyc;
            if (!want_core_rst_n) begin
              fail($sformatf("credit pulse on link %0d VC %0d during core reset", l, v));
            end else begin
              held[l][v]++;
              if (held[l][v] > m_granted[s])
                fail($sformatf("link %0d VC %0d holds %0d credits, above the %0d granted to stream %0d",
                               l, v, held[l][v], m_granted[s], s));
              if (credit_measure)
                credit_edges[s].e.push_back(cyc);
              if (discard_job != null && discard_job.stream == s && discard_job.done) begin
                discard_delay = int'(cyc - discard_job.last_edge) - discard_k;
                if (discard_delay != ERROR_TO_FREE + READ_TO_SHOW)
                  fail($sformatf("credit %0d of a discarded %0d-cell packet on stream %0d came %0d cycles after the error end, not %0d + %0d",
                                 discard_k, discard_job.cells(), s, int'(cyc - discard_job.last_edge),
                                 ERROR_TO_FREE + READ_TO_SHOW, discard_k));
                discard_max = max_int(discard_max, discard_delay);
                discard_k++;
                discard_credits++;
              end
            end
          end
    endfunction

    // The read of a cell's last beat, which frees the cell, is issued READ_TO_SHOW cycles before
    // that beat is shown at the port. The credit must come at the edge the beat is shown, so the
    // figure counts READ_TO_SHOW cycles from the free.
    static function automatic void credit_match();
      int delay;
      for (int s = 0; s < STREAMS; s++)
        while (cell_end_edges[s].e.size() > 0 && credit_edges[s].e.size() > 0) begin
          delay = int'(credit_edges[s].e.pop_front() - cell_end_edges[s].e.pop_front());
          if (delay != 0)
            fail($sformatf("stream %0d: credit %0d cycles from the edge its cell's last beat was shown, not 0", s, delay));
          credit_max = max_int(credit_max, delay + READ_TO_SHOW);
          credit_pairs++;
        end
    endfunction

    static function automatic void drive_link(int l);
      Job j;
      int idx;
      bit send_word;
      bit last;
      send_word = 0;
      j = link_cur[l];
      if (j == null && link_jobs[l].q.size() > 0) begin
        j = link_jobs[l].q.pop_front();
        link_cur[l] = j;
        link_idx[l] = 0;
        link_wait[l] = j.gap;
        link_pause[l] = j.pause_cycles;
        link_space[l] = 0;
      end
      if (j != null) begin
        if (link_wait[l] > 0)
          link_wait[l]--;
        else if (link_idx[l] == j.pause_at && link_pause[l] > 0)
          link_pause[l]--;
        else if (link_space[l] > 0)
          link_space[l]--;
        else if (j.raw)
          send_word = 1;
        else if (link_idx[l] % 8 == 0) begin
          if (held[l][j.vc] > 0) begin
            held[l][j.vc]--;
            send_word = 1;
          end else begin
            link_stalls[l]++;
          end
        end else begin
          send_word = 1;
        end
      end
      if (send_word) begin
        idx = link_idx[l];
        last = (idx == j.words.size() - 1);
        want_link_valid[l] = 1'b1;
        want_link_data[l] = j.words[idx];
        want_link_vc[l] = j.vc[1:0];
        if (j.raw) begin
          want_link_start[l] = j.flags[idx][2];
          want_link_end[l] = j.flags[idx][1];
          want_link_err[l] = j.flags[idx][0];
        end else begin
          want_link_start[l] = (idx == 0);
          want_link_end[l] = last && (j.end_kind == END_GOOD || j.end_kind == END_BOTH);
          want_link_err[l] = last && (j.end_kind == END_ERR || j.end_kind == END_BOTH);
        end
        if (idx == 0)
          packet_started(j);
        if (last) begin
          j.last_edge = cyc + 1;
          j.done = 1;
          link_cur[l] = null;
        end
        link_idx[l] = idx + 1;
        word_edge[l] = cyc + 1;
        link_space[l] = j.spacing;
      end else begin
        want_link_valid[l] = 1'b0;
        if (junk_on) begin
          want_link_data[l] = rnd();
          want_link_start[l] = rnd() % 2;
          want_link_end[l] = rnd() % 2;
          want_link_err[l] = rnd() % 2;
          want_link_vc[l] = 2'(rnd());
        end else begin
          want_link_data[l] = '0;
          want_link_start[l] = 1'b0;
          want_link_end[l] = 1'b0;
          want_link_err[l] = 1'b0;
          want_link_vc[l] = '0;
        end
      end
    endfunction

    // EGRESS MONITORS

    static function automatic Job match_expected(int p, logic [31:0] header);
      int s;
      int seq;
      Job j;
      s = 4 * int'(header[9:8]) + int'(header[7:6]);
      seq = int'(header[31:16]);
      while (expected[s].q.size() > 0 && expected[s].q[0].seq != seq && expected[s].q[0].optional) begin
        expected[s].q[0].lost = 1;
        void'(expected[s].q.pop_front());
      end
      if (expected[s].q.size() == 0) begin
        fail($sformatf("port %0d sent a packet of stream %0d, sequence %0d, that was not expected", p, s, seq));
        return null;
      end
      if (expected[s].q[0].seq != seq) begin
        fail($sformatf("port %0d sent stream %0d sequence %0d where sequence %0d was due",
                       p, s, seq, expected[s].q[0].seq));
        return null;
      end
      j = expected[s].q.pop_front();
      return j;
    endfunction

    static function automatic void finish_packet(int p);
      Job j;
      j = rx_job[p];
      rx_port[p]++;
      if (j != null) begin
        if (j.port != p)
          fail($sformatf("stream %0d sequence %0d left on port %0d, mapped to port %0d", j.stream, j.seq, p, j.port));
        if (rx_words[p].w.size() != j.words.size()) begin
          fail($sformatf("stream %0d sequence %0d left with %0d words, sent with %0d",
                         j.stream, j.seq, rx_words[p].w.size(), j.words.size()));
        end else begin
          for (int i = 0; i < j.words.size(); i++)
            if (rx_words[p].w[i] != j.words[i]) begin
              fail($sformatf("stream %0d sequence %0d word %0d is %h, sent %h",
                             j.stream, j.seq, i, rx_words[p].w[i], j.words[i]));
              break;
            end
        end
        rx_good[j.stream]++;
        j.received = 1;
      end
      rx_active[p] = 0;
      rx_job[p] = null;
    endfunction

    static function automatic void take_beat(int p);
      longint edge_now;
      logic [31:0] header;
      Job j;
      int delay;
      edge_now = cyc + 1;
      beats_total[p]++;
      if (edge_now > window_low && edge_now <= window_high)
        window_beats[p]++;
      if (first_beat_edge[p] == 0)
        first_beat_edge[p] = edge_now;
      last_beat_edge[p] = edge_now;
      if (!rx_active[p]) begin
        rx_active[p] = 1;
        rx_words[p].w.delete();
        rx_beats[p] = 0;
        header = seen_data[p][31:0];
        rx_vc[p] = seen_vc[p];
        rx_dt[p] = seen_dt[p];
        rx_stream[p] = 4 * int'(header[9:8]) + int'(header[7:6]);
        if (seen_dt[p] != header[5:0])
          fail($sformatf("port %0d data type %h, packet header says %h", p, seen_dt[p], header[5:0]));
        j = match_expected(p, header);
        rx_job[p] = j;
        if (j != null) begin
          if (seen_vc[p] != j.port_vc)
            fail($sformatf("port %0d VC %0d, stream %0d sequence %0d is mapped to VC %0d", p, seen_vc[p], j.stream,
                           j.seq, j.port_vc));
          j.seen = 1;
          j.first_edge = edge_now;
          if (j.measure && latency_on) begin
            delay = int'(edge_now - j.last_edge);
            if (j.empty_port && delay != LATENCY_EMPTY)
              fail($sformatf("port %0d: first beat %0d cycles after the last word on an empty port, not %0d", p, delay,
                             LATENCY_EMPTY));
            latency_max = max_int(latency_max, delay);
            latency_count++;
          end
        end
      end else if (seen_vc[p] != rx_vc[p] || seen_dt[p] != rx_dt[p]) begin
        fail($sformatf("port %0d VC or data type changed inside a packet", p));
      end
      if (edge_now > window_low && edge_now <= window_high)
        window_stream_beats[rx_stream[p]]++;
      if (seen_be[p] == 8'hFF) begin
        rx_words[p].w.push_back(seen_data[p][31:0]);
        rx_words[p].w.push_back(seen_data[p][63:32]);
      end else if (seen_be[p] == 8'h0F && seen_last[p]) begin
        rx_words[p].w.push_back(seen_data[p][31:0]);
      end else begin
        fail($sformatf("port %0d byte enables %h on a beat with last %0d", p, seen_be[p], seen_last[p]));
      end
      if (credit_measure && (rx_beats[p] % 4 == 3 || seen_last[p])) begin
        if (edge_now - shown_edge[p] != 1)
          fail($sformatf("port %0d: a timed cell's last beat waited %0d cycles at the port", p, edge_now - shown_edge[p] - 1));
        cell_end_edges[rx_stream[p]].e.push_back(shown_edge[p]);
      end
      rx_beats[p]++;
      if (seen_last[p])
        finish_packet(p);
    endfunction

    // With ready high, a port must not idle while a packet that ended idle_slack cycles ago is
    // still waiting for it.
    static function automatic void check_idle(int p);
      Job j;
      for (int s = 0; s < STREAMS; s++)
        for (int i = 0; i < expected[s].q.size(); i++) begin
          j = expected[s].q[i];
          if (!j.optional && j.port == p && j.done && j.last_edge + idle_slack <= cyc + 1) begin
            fail($sformatf("port %0d idle with ready high while stream %0d sequence %0d, ended at cycle %0d, waits",
                           p, s, j.seq, j.last_edge));
            idle_rule[p] = 0;
            return;
          end
        end
    endfunction

    static function automatic bit choose_ready(int p);
      case (ready_mode[p])
        READY_LOW: return 1'b0;
        READY_HIGH: return 1'b1;
        default: return (rnd() % 100) < ready_percent[p];
      endcase
    endfunction

    static function automatic void egress_cycle(int p);
      bit ready;
      ready = choose_ready(p);
      if (!armed) begin
        want_port_ready[p] = 1'b0;
        return;
      end
      if (seen_valid[p] == 1'b1)
        last_activity = cyc;
      if (!want_core_rst_n) begin
        if (seen_valid[p] == 1'b1)
          fail($sformatf("port %0d valid during core reset", p));
        rx_active[p] = 0;
        rx_job[p] = null;
        stall_prev[p] = 0;
        want_port_ready[p] = ready;
        return;
      end
      if (stall_prev[p]) begin
        if (seen_valid[p] != 1'b1)
          fail($sformatf("port %0d withdrew valid before ready", p));
        else if (seen_data[p] != stall_data[p] || seen_be[p] != stall_be[p] || seen_last[p] != stall_last[p]
                 || seen_vc[p] != stall_vc[p] || seen_dt[p] != stall_dt[p])
          fail($sformatf("port %0d changed its beat while waiting for ready", p));
      end
      if (seen_valid[p] == 1'b1 && !stall_prev[p])
        shown_edge[p] = cyc;
      if (seen_valid[p] == 1'b1 && ready)
        take_beat(p);
      else if (seen_valid[p] != 1'b1 && ready && idle_rule[p])
        check_idle(p);
      stall_prev[p] = (seen_valid[p] == 1'b1) && !ready;
      stall_data[p] = seen_data[p];
      stall_be[p] = seen_be[p];
      stall_last[p] = seen_last[p];
      stall_vc[p] = seen_vc[p];
      stall_dt[p] = seen_dt[p];
      want_port_ready[p] = ready;
    endfunction

    // AHB-LITE MASTER

    static function automatic AhbOp ahb_op(int kind, bit write, logic [11:0] addr, logic [31:0] wdata);
      AhbOp op;
      op = new;
      op.kind = kind;
      op.write = write;
      op.addr = addr;
      op.wdata = wdata;
      return op;
    endfunction

    static function automatic void ahb_drive_address(AhbOp op);
      want_ahb_haddr = op.addr;
      want_ahb_hwrite = op.write;
      want_ahb_hsize = op.size;
      case (op.kind)
        AHB_XFER: begin
          want_ahb_hsel = 1'b1;
          want_ahb_htrans = 2'b10;
        end
        AHB_SEQ: begin
          want_ahb_hsel = 1'b1;
          want_ahb_htrans = 2'b11;
        end
        AHB_IDLE: begin
          want_ahb_hsel = 1'b1;
          want_ahb_htrans = 2'b00;
        end
        AHB_BUSY: begin
          want_ahb_hsel = 1'b1;
          want_ahb_htrans = 2'b01;
        end
        default: begin
          want_ahb_hsel = 1'b0;
          want_ahb_htrans = 2'b10;
        end
      endcase
    endfunction

    static function automatic void ahb_drive_idle();
      want_ahb_hsel = 1'b0;
      want_ahb_htrans = 2'b00;
      want_ahb_haddr = 12'(rnd());
      want_ahb_hwrite = rnd() % 2;
      want_ahb_hsize = 3'b010;
    endfunction

    static function automatic void ahb_take_address(longint taken_at);
      ahb_data_op = ahb_addr_op;
      ahb_addr_op = null;
      ahb_data_new = 1;
      if (ahb_data_op == null) begin
        owner_next = OWNER_NONE;
      end else begin
        ahb_data_op.accepted = 1;
        ahb_data_op.accept_edge = taken_at;
        ahb_data_op.accept_cyc = cyc;
        owner_next = (ahb_data_op.kind == AHB_OTHER) ? OWNER_OTHER : OWNER_DUT;
      end
    endfunction

    // The master shares the fabric reset, so a reset ends whatever it had on the bus.
    static function automatic void ahb_reset_master();
      if (ahb_addr_op != null) begin
        ahb_addr_op.aborted = 1;
        ahb_addr_op.done = 1;
      end
      if (ahb_data_op != null) begin
        ahb_data_op.aborted = 1;
        ahb_data_op.done = 1;
      end
      ahb_addr_op = null;
      ahb_data_op = null;
      ahb_data_new = 0;
      ahb_direct = 0;
      bus_owner = OWNER_NONE;
      owner_next = OWNER_NONE;
      err_first = 0;
      other_ready = 1'b1;
      other_left = 0;
      want_ahb_hsel = 1'b0;
      want_ahb_htrans = 2'b00;
      want_ahb_hready = 1'b1;
    endfunction

    static function automatic void ahb_cycle();
      bit hr;
      bit rs;
      if (ahb_direct) begin
        ahb_direct = 0;
        ahb_take_address(fedge);
      end
      bus_owner = owner_next;
      if (ahb_data_new) begin
        ahb_data_new = 0;
        if (ahb_data_op != null) begin
          want_ahb_hwdata = ahb_data_op.write ? ahb_data_op.wdata : rnd();
          if (ahb_data_op.kind == AHB_OTHER)
            other_left = ahb_data_op.other_waits;
        end
      end
      other_ready = !(bus_owner == OWNER_OTHER && other_left > 0);
      if (!other_ready)
        other_left--;
      if (ahb_addr_op == null) begin
        if (ahb_queue.size() > 0) begin
          ahb_addr_op = ahb_queue.pop_front();
          ahb_drive_address(ahb_addr_op);
        end else begin
          ahb_drive_idle();
        end
      end
      hr = (bus_owner == OWNER_DUT) ? seen_hreadyout : ((bus_owner == OWNER_OTHER) ? other_ready : 1'b1);
      want_ahb_hready = hr;
      rs = (bus_owner == OWNER_DUT) ? seen_hresp : 1'b0;
      if (bus_owner == OWNER_DUT) begin
        if (err_first && !(rs && hr))
          fail("AHB ERROR response lacks its second cycle");
        if (!err_first && rs && hr)
          fail("AHB ERROR response without its first cycle");
        if (ahb_data_op != null && ahb_data_op.kind != AHB_XFER && ahb_data_op.kind != AHB_SEQ && !(hr && !rs))
          fail("AHB IDLE or BUSY transfer not given OKAY with no wait state");
        err_first = rs && !hr;
      end else begin
        err_first = 0;
        if (seen_hreadyout != 1'b1 || seen_hresp != 1'b0)
          fail($sformatf("AHB slave drives HREADYOUT %0d HRESP %0d in a cycle that is not its data phase",
                         seen_hreadyout, seen_hresp));
      end
      if (hr) begin
        if (ahb_data_op != null) begin
          ahb_data_op.err = rs;
          if (!ahb_data_op.write)
            ahb_data_op.rdata = seen_hrdata;
          ahb_data_op.done_edge = fedge + 1;
          ahb_data_op.done_cyc = cyc;
          ahb_data_op.done = 1;
          ahb_progress = fedge;
        end
        ahb_take_address(fedge + 1);
      end else if (ahb_data_op != null) begin
        if (!rs)
          ahb_data_op.waits++;
        if (ahb_data_op.waits == 200)
          fail($sformatf("AHB transfer to %h held in wait states for 200 cycles", ahb_data_op.addr));
      end
    endfunction

    static task automatic ahb_wait(AhbOp op);
      longint start;
      start = fedge;
      while (!op.done) begin
        @(negedge fabric_clk);
        if (fedge - ((ahb_progress > start) ? ahb_progress : start) > 400) begin
          fail($sformatf("AHB transfer to %h never ended", op.addr));
          return;
        end
      end
    endtask

    static task automatic ahb_run(AhbOp op);
      ahb_queue.push_back(op);
      ahb_wait(op);
    endtask

    static function automatic void check_response(AhbOp op, int expect_resp, string what);
      if (op.aborted) begin
        fail($sformatf("%s: transfer aborted", what));
        return;
      end
      case (expect_resp)
        RESP_OKAY: begin
          if (op.err)
            fail($sformatf("%s: ERROR where OKAY was due", what));
          else if (op.waits < 1 || op.waits > MAX_WAITS)
            fail($sformatf("%s: %0d wait states, not 1 to %0d", what, op.waits, MAX_WAITS));
        end
        RESP_REFUSED: begin
          if (!op.err)
            fail($sformatf("%s: OKAY where ERROR was due", what));
          else if (op.waits != 0)
            fail($sformatf("%s: ERROR after %0d wait states, due at once", what, op.waits));
        end
        RESP_RULE: begin
          if (!op.err)
            fail($sformatf("%s: OKAY where ERROR was due", what));
          else if (op.waits > MAX_WAITS)
            fail($sformatf("%s: ERROR after %0d wait states", what, op.waits));
        end
        default: begin
          if (op.waits > MAX_WAITS)
            fail($sformatf("%s: %0d wait states", what, op.waits));
          else if (!op.err && op.waits < 1)
            fail($sformatf("%s: OKAY with no wait state", what));
        end
      endcase
    endfunction

    static task automatic reg_write(logic [11:0] addr, logic [31:0] data, int expect_resp, string what);
      AhbOp op;
      op = ahb_op(AHB_XFER, 1, addr, data);
      ahb_run(op);
      check_response(op, expect_resp, what);
    endtask

    static task automatic reg_read(logic [11:0] addr, output logic [31:0] data, input int expect_resp, input string what);
      AhbOp op;
      op = ahb_op(AHB_XFER, 0, addr, '0);
      ahb_run(op);
      check_response(op, expect_resp, what);
      data = op.rdata;
    endtask

    static function automatic void expect_read(logic [11:0] addr, logic [31:0] value, string name);
      check_addr.push_back(addr);
      check_value.push_back(value);
      check_name.push_back(name);
    endfunction

    static task automatic run_reads(string tag);
      AhbOp ops[$];
      AhbOp op;
      for (int i = 0; i < check_addr.size(); i++) begin
        op = ahb_op(AHB_XFER, 0, check_addr[i], '0);
        ops.push_back(op);
        ahb_queue.push_back(op);
      end
      if (ops.size() > 0)
        ahb_wait(ops[ops.size() - 1]);
      for (int i = 0; i < ops.size(); i++) begin
        check_response(ops[i], RESP_OKAY, $sformatf("%s: read of %s", tag, check_name[i]));
        if (!ops[i].err && ops[i].done && ops[i].rdata != check_value[i])
          fail($sformatf("%s: %s reads %h, expected %h", tag, check_name[i], ops[i].rdata, check_value[i]));
      end
      check_addr.delete();
      check_value.delete();
      check_name.delete();
    endtask

    // REGISTER ACCESS THROUGH THE MODEL

    static task automatic map_write(int s, bit en, int port, int queue_number, int alloc, bit holds_cells = 0,
                                    int vc_map = 0);
      logic [31:0] value;
      bit refused;
      AhbOp op;
      value = map_word(en, port, queue_number, alloc, vc_map);
      refused = map_refused(s, value, holds_cells);
      if (!refused) begin
        // A new VC map is accepted only on a disabled stream without cells, so every packet
        // stored from here on carries it.
        m_vc_map[s] = vc_map;
        if (en && alloc > m_granted[s])
          m_granted[s] = alloc;
        if (en != m_en[s]) begin
          m_en_state[s] = 2;
          en_settle[s] = 0;
        end
      end
      op = ahb_op(AHB_XFER, 1, addr_map(s), value);
      ahb_run(op);
      check_response(op, refused ? RESP_RULE : RESP_OKAY,
                     $sformatf("MAP[%0d] write %h", s, value));
      if (!refused) begin
        m_en[s] = en;
        m_port[s] = port;
        m_queue[s] = queue_number;
        m_alloc[s] = alloc;
        if (m_en_state[s] == 2)
          en_settle[s] = 2;
      end
    endtask

    static task automatic quantum_write(int p, int q, int value);
      bit refused;
      AhbOp op;
      refused = quantum_refused(p, q, value);
      op = ahb_op(AHB_XFER, 1, addr_quantum(p, q), value);
      ahb_run(op);
      check_response(op, refused ? RESP_RULE : RESP_OKAY, $sformatf("QUANTUM%0d[%0d] write %0d", p, q, value));
      if (!refused)
        m_quantum[p][q] = value & 16'hFFFF;
    endtask

    static task automatic timeout_write(int value);
      reg_write(ADDR_TIMEOUT, value, RESP_OKAY, "TIMEOUT write");
      m_timeout = value & 16'hFFFF;
    endtask

    static task automatic cycles(int n);
      repeat (n) @(negedge core_clk);
    endtask

    static task automatic fabric_cycles(int n);
      repeat (n) @(negedge fabric_clk);
    endtask

    static task automatic wait_grants(int s);
      int l;
      int v;
      longint start;
      l = s / 4;
      v = s % 4;
      start = cyc;
      while (held[l][v] != m_granted[s]) begin
        @(negedge core_clk);
        if (cyc - start > 4 * CELLS + 200) begin
          fail($sformatf("stream %0d holds %0d credits, %0d granted", s, held[l][v], m_granted[s]));
          return;
        end
      end
    endtask

    static task automatic open_stream(int s, int port, int queue_number, int alloc);
      map_write(s, 1, port, queue_number, alloc);
      wait_grants(s);
    endtask

    static function automatic void set_ready(int p, int mode, int percent = 100);
      ready_mode[p] = mode;
      ready_percent[p] = percent;
    endfunction

    static task automatic wait_job(Job j, int limit = 100000);
      longint start;
      start = cyc;
      while (!j.done) begin
        @(negedge core_clk);
        if (cyc - start > limit) begin
          fail($sformatf("link %0d never finished sending stream %0d sequence %0d", j.link, j.stream, j.seq));
          return;
        end
      end
    endtask

    // DRAIN AND CONSERVATION CHECKS

    static function automatic bit links_busy();
      for (int l = 0; l < LINKS; l++)
        if (link_cur[l] != null || link_jobs[l].q.size() > 0)
          return 1;
      return 0;
    endfunction

    static function automatic bit packets_due();
      for (int s = 0; s < STREAMS; s++)
        for (int i = 0; i < expected[s].q.size(); i++)
          if (!expected[s].q[i].optional)
            return 1;
      for (int p = 0; p < PORTS; p++)
        if (rx_active[p])
          return 1;
      return 0;
    endfunction

    static function automatic bit credits_home();
      for (int s = 0; s < STREAMS; s++)
        if (held[s / 4][s % 4] != m_granted[s])
          return 0;
      return 1;
    endfunction

    static function automatic void report_drain(string tag);
      for (int l = 0; l < LINKS; l++)
        if (link_cur[l] != null || link_jobs[l].q.size() > 0)
          fail($sformatf("%s: link %0d still has %0d packets to send (stalled %0d cycles for credit)",
                         tag, l, link_jobs[l].q.size() + (link_cur[l] != null), link_stalls[l]));
      for (int s = 0; s < STREAMS; s++)
        for (int i = 0; i < expected[s].q.size(); i++)
          if (!expected[s].q[i].optional) begin
            fail($sformatf("%s: stream %0d sequence %0d (%0d words) never left its port",
                           tag, s, expected[s].q[i].seq, expected[s].q[i].words.size()));
            break;
          end
      for (int s = 0; s < STREAMS; s++)
        if (held[s / 4][s % 4] != m_granted[s])
          fail($sformatf("%s: credit conservation, stream %0d link holds %0d credits after draining, %0d granted",
                         tag, s, held[s / 4][s % 4], m_granted[s]));
    endfunction

    static task automatic drain(string tag, int limit = 20000);
      longint start;
      start = cyc;
      forever begin
        @(negedge core_clk);
        if (!links_busy() && !packets_due() && cyc - last_activity >= QUIET_CYCLES && credits_home())
          break;
        if (cyc - start > limit) begin
          report_drain(tag);
          break;
        end
      end
      for (int s = 0; s < STREAMS; s++)
        while (expected[s].q.size() > 0) begin
          expected[s].q[0].lost = 1;
          void'(expected[s].q.pop_front());
        end
    endtask

    // Counter values follow from each started packet's possible outcomes.
    static task automatic check_counters(string tag);
      int lower [4];
      int upper [4];
      int mask;
      int outcome_bit [4];
      int started;
      AhbOp ops[$];
      AhbOp op;
      int value [4];
      outcome_bit[0] = OUT_GOOD;
      outcome_bit[1] = OUT_ERROR;
      outcome_bit[2] = OUT_TRUNC;
      outcome_bit[3] = OUT_DROP;
      for (int s = 0; s < STREAMS; s++)
        for (int k = 0; k < 4; k++) begin
          op = ahb_op(AHB_XFER, 0, addr_counter(s, k), '0);
          ops.push_back(op);
          ahb_queue.push_back(op);
        end
      for (int p = 0; p < PORTS; p++) begin
        op = ahb_op(AHB_XFER, 0, addr_sent(p), '0);
        ops.push_back(op);
        ahb_queue.push_back(op);
      end
      ahb_wait(ops[ops.size() - 1]);
      for (int i = 0; i < ops.size(); i++)
        check_response(ops[i], RESP_OKAY, $sformatf("%s: counter read %h", tag, ops[i].addr));
      for (int s = 0; s < STREAMS; s++) begin
        started = joblog[s].q.size();
        for (int k = 0; k < 4; k++) begin
          lower[k] = 0;
          upper[k] = 0;
          value[k] = int'(ops[4 * s + k].rdata);
        end
        for (int i = 0; i < started; i++) begin
          mask = joblog[s].q[i].outcome;
          for (int k = 0; k < 4; k++) begin
            if (mask == outcome_bit[k])
              lower[k]++;
            if ((mask & outcome_bit[k]) != 0)
              upper[k]++;
          end
        end
        if (value[0] != min_int(rx_good[s], 65535))
          fail($sformatf("%s: PACKETS[%0d] is %0d, %0d good packets left the ports", tag, s, value[0], rx_good[s]));
        for (int k = 1; k < 4; k++)
          if (value[k] < min_int(lower[k], 65535) || value[k] > min_int(upper[k], 65535))
            fail($sformatf("%s: %s[%0d] is %0d, expected %0d to %0d", tag,
                           (k == 1) ? "ERRORS" : ((k == 2) ? "TRUNCATED" : "DROPPED"), s, value[k], lower[k], upper[k]));
        if (started < 65535 && value[0] + value[1] + value[2] + value[3] != started)
          fail($sformatf("%s: stream %0d counters add up to %0d, %0d packets were started", tag, s,
                         value[0] + value[1] + value[2] + value[3], started));
      end
      for (int p = 0; p < PORTS; p++)
        if (int'(ops[4 * STREAMS + p].rdata) != min_int(rx_port[p], 65535))
          fail($sformatf("%s: SENT[%0d] is %0d, %0d packets left the port", tag, p, ops[4 * STREAMS + p].rdata, rx_port[p]));
    endtask

    static function automatic int counter_count(int s, int kind);
      int outcome_bit;
      int n;
      outcome_bit = (kind == COUNT_ERRORS) ? OUT_ERROR : ((kind == COUNT_TRUNCATED) ? OUT_TRUNC : OUT_DROP);
      n = 0;
      for (int i = 0; i < joblog[s].q.size(); i++)
        if ((joblog[s].q[i].outcome & outcome_bit) != 0)
          n++;
      return n;
    endfunction

    static task automatic check_registers(string tag);
      logic [31:0] config_value;
      config_value = '0;
      config_value[4:0] = 5'(queues);
      config_value[24:16] = 9'd256;
      expect_read(ADDR_ID, ID_VALUE, "ID");
      expect_read(ADDR_CONFIG, config_value, "CONFIG");
      expect_read(ADDR_TIMEOUT, m_timeout, "TIMEOUT");
      for (int s = 0; s < STREAMS; s++)
        expect_read(addr_map(s), model_map(s), $sformatf("MAP[%0d]", s));
      for (int p = 0; p < PORTS; p++)
        for (int q = 0; q < queues; q++)
          expect_read(addr_quantum(p, q), m_quantum[p][q], $sformatf("QUANTUM%0d[%0d]", p, q));
      for (int s = 0; s < STREAMS; s++)
        expect_read(addr_status(s), {7'd0, 9'(m_granted[s]), 16'd0}, $sformatf("STATUS[%0d]", s));
      run_reads(tag);
      check_counters(tag);
    endtask

    static task automatic clear_counters();
      AhbOp ops[$];
      AhbOp op;
      for (int s = 0; s < STREAMS; s++)
        for (int k = 0; k < 4; k++) begin
          op = ahb_op(AHB_XFER, 1, addr_counter(s, k), rnd());
          ops.push_back(op);
          ahb_queue.push_back(op);
        end
      for (int p = 0; p < PORTS; p++) begin
        op = ahb_op(AHB_XFER, 1, addr_sent(p), rnd());
        ops.push_back(op);
        ahb_queue.push_back(op);
      end
      ahb_wait(ops[ops.size() - 1]);
      for (int i = 0; i < ops.size(); i++)
        check_response(ops[i], RESP_OKAY, $sformatf("counter clear %h", ops[i].addr));
      for (int s = 0; s < STREAMS; s++) begin
        joblog[s].q.delete();
        rx_good[s] = 0;
      end
      for (int p = 0; p < PORTS; p++)
        rx_port[p] = 0;
    endtask

    // RESETS

    // Resets change well away from both clocks' edges.
    static function automatic real edge_distance(real now);
      real half;
      real phase;
      real core_gap;
      real fabric_gap;
      half = core_period / 2.0;
      phase = now - half * $floor(now / half);
      core_gap = (phase < half - phase) ? phase : half - phase;
      phase = (now - FABRIC_PHASE) - 10.0 * $floor((now - FABRIC_PHASE) / 10.0);
      fabric_gap = (phase < 10.0 - phase) ? phase : 10.0 - phase;
      return (core_gap < fabric_gap) ? core_gap : fabric_gap;
    endfunction

    static task automatic away_from_edges();
      while (edge_distance($realtime) < 1.2)
        #0.7;
    endtask

    static function automatic void flush_core();
      for (int s = 0; s < STREAMS; s++) begin
        while (expected[s].q.size() > 0) begin
          expected[s].q[0].lost = 1;
          void'(expected[s].q.pop_front());
        end
        joblog[s].q.delete();
        cell_end_edges[s].e.delete();
        credit_edges[s].e.delete();
        rx_good[s] = 0;
      end
      for (int l = 0; l < LINKS; l++) begin
        if (link_cur[l] != null) begin
          link_cur[l].done = 1;
          link_cur[l].aborted = 1;
        end
        link_cur[l] = null;
        while (link_jobs[l].q.size() > 0) begin
          link_jobs[l].q[0].done = 1;
          link_jobs[l].q[0].aborted = 1;
          void'(link_jobs[l].q.pop_front());
        end
        for (int v = 0; v < 4; v++)
          held[l][v] = 0;
      end
      for (int p = 0; p < PORTS; p++) begin
        rx_active[p] = 0;
        rx_job[p] = null;
        rx_port[p] = 0;
        stall_prev[p] = 0;
      end
      discard_job = null;
      reset_model();
    endfunction

    // The link receivers clear their credit counts with the core reset.
    static function automatic void assert_core_reset();
      want_core_rst_n = 1'b0;
      -> apply_inputs;
      flush_core();
    endfunction

    static function automatic void assert_fabric_reset();
      want_fabric_rst_n = 1'b0;
      ahb_reset_master();
      -> apply_inputs;
    endfunction

    // Places op's address phase at rising edge k of fabric_clk after base, the edge count
    // at a reset pin's change, or as soon as the bus allows when an earlier transfer ends
    // after that edge. The master drives an address at the falling edge before the rising
    // edge that samples it. Once the master has run at that falling edge, the pins are driven
    // at once. The edge counter is written after the rising edge's processes run, so it is
    // waited on directly.
    static task automatic access_at_edge(AhbOp op, longint base, int k);
      if (fabric_clk == 1'b0 && fedge == base + k - 1 && ahb_handled == fedge && ahb_addr_op == null
          && ahb_queue.size() == 0) begin
        ahb_addr_op = op;
        ahb_drive_address(op);
        ahb_direct = 1;
        -> apply_inputs;
      end else begin
        wait (fedge >= base + k - 1);
        ahb_queue.push_front(op);
      end
    endtask

    // The resets fall at 1 ns, before the first clock edge, so that every asynchronous reset
    // sees a falling edge and no clocked check runs on state that was never reset.
    static task automatic power_on_reset();
      #1;
      assert_core_reset();
      assert_fabric_reset();
      #30;
      armed = 1;
      #200;
      away_from_edges();
      want_core_rst_n = 1'b1;
      -> apply_inputs;
      want_fabric_rst_n = 1'b1;
      -> apply_inputs;
      fabric_cycles(8);
    endtask

    static task automatic read_config();
      logic [31:0] value;
      reg_read(ADDR_ID, value, RESP_OKAY, "ID read");
      if (value != ID_VALUE)
        fail($sformatf("ID reads %h", value));
      reg_read(ADDR_CONFIG, value, RESP_OKAY, "CONFIG read");
      if (value[4:0] < 8 || value[4:0] > 16) begin
        fail($sformatf("CONFIG gives %0d queues", value[4:0]));
      end else begin
        queues = value[4:0];
      end
      if (value[24:16] != 9'd256 || value[31:25] != 0 || value[15:5] != 0)
        fail($sformatf("CONFIG reads %h", value));
      reset_model();
    endtask

    // TRAFFIC SOURCES

    static function automatic logic [5:0] long_type();
      logic [5:0] types [6];
      types[0] = DT_YUV422;
      types[1] = DT_RGB888;
      types[2] = DT_RAW8;
      types[3] = DT_RAW10;
      types[4] = DT_RAW12;
      types[5] = DT_RAW14;
      return types[rnd() % 6];
    endfunction

    static function automatic Job random_job(int l);
      int vcs[$];
      int vc;
      int s;
      int words;
      int r;
      Job j;
      logic [5:0] short_types [4];
      short_types[0] = DT_FS;
      short_types[1] = DT_FE;
      short_types[2] = DT_LS;
      short_types[3] = DT_LE;
      for (int v = 0; v < 4; v++)
        if (feed_stream[4 * l + v])
          vcs.push_back(v);
      if (vcs.size() == 0)
        return null;
      vc = vcs[rnd() % vcs.size()];
      s = 4 * l + vc;
      if (feed_words[l] > 0) begin
        j = make_packet(l, vc, long_type(), feed_words[l]);
        j.gap = feed_gap[l];
        return j;
      end
      r = rnd() % 100;
      if (r < 35)
        words = 1;
      else if (r < 75)
        words = rnd_range(2, min_int(40, feed_max_words[s]));
      else
        words = rnd_range(2, feed_max_words[s]);
      r = rnd() % 100;
      if (words == 1)
        j = make_packet(l, vc, short_types[rnd() % 4], 1);
      else if (r < feed_error_percent / 2)
        j = make_packet(l, vc, DT_RAW8, words, END_GOOD, OUT_ERROR, CORRUPT_CRC);
      else if (r < feed_error_percent)
        j = make_packet(l, vc, DT_RAW10, words, END_ERR, OUT_ERROR);
      else
        j = make_packet(l, vc, long_type(), words);
      j.gap = (rnd() % 2) ? 0 : rnd_range(1, feed_gap_max);
      return j;
    endfunction

    static function automatic Job pattern_job(int l);
      Job j;
      int s;
      s = 4 * l;
      case (feed_phase[l])
        0: j = make_packet(l, 0, DT_LS, 1);
        1: j = make_packet(l, 0, DT_RAW8, 602);
        default: j = make_packet(l, 0, DT_LE, 1);
      endcase
      feed_phase[l] = (feed_phase[l] + 1) % 3;
      j.gap = feed_first_gap[l];
      feed_first_gap[l] = 0;
      return j;
    endfunction

    static task automatic feeder();
      Job j;
      while (feed_on) begin
        for (int l = 0; l < LINKS; l++)
          while (feed_on && link_jobs[l].q.size() < 3) begin
            j = (feed_pattern == 1) ? pattern_job(l) : random_job(l);
            if (j == null)
              break;
            send_job(j);
          end
        @(negedge core_clk);
      end
    endtask

    static function automatic void stop_feed();
      feed_on = 0;
      for (int l = 0; l < LINKS; l++)
        while (link_jobs[l].q.size() > 0) begin
          link_jobs[l].q[0].done = 1;
          link_jobs[l].q[0].aborted = 1;
          void'(link_jobs[l].q.pop_front());
        end
    endfunction

    // TEST HELPERS

    static task automatic wait_received(Job j, int limit = 20000);
      longint start;
      start = cyc;
      while (!j.received && !j.aborted) begin
        @(negedge core_clk);
        if (cyc - start > limit) begin
          fail($sformatf("stream %0d sequence %0d (%0d words) did not leave its port within %0d cycles",
                         j.stream, j.seq, j.words.size(), limit));
          return;
        end
      end
    endtask

    static task automatic wait_links_idle(int limit = 50000);
      longint start;
      start = cyc;
      while (links_busy()) begin
        @(negedge core_clk);
        if (cyc - start > limit) begin
          report_drain("links never finished");
          return;
        end
      end
    endtask

    // Queues j on an idle link so that its first word is sampled at edge first. The link driver
    // takes it at the next falling edge.
    static task automatic send_at(Job j, longint first);
      @(negedge core_clk);
      #1;
      j.gap = int'(first - cyc - 2);
      if (j.gap < 0 || link_cur[j.link] != null || link_jobs[j.link].q.size() > 0)
        fail($sformatf("stream %0d packet cannot start at edge %0d from cycle %0d", j.stream, first, cyc));
      send_job(j);
    endtask

    // Edge of the first credit of stream s after edge from, found by the credit log.
    static task automatic first_credit(int s, longint from, output longint edge_found);
      longint start;
      start = cyc;
      edge_found = -1;
      while (edge_found < 0 && cyc - start < 2000) begin
        @(negedge core_clk);
        #1;
        if (seen_credit[s / 4][s % 4] == 1'b1 && cyc > from)
          edge_found = cyc;
      end
      if (edge_found < 0)
        fail($sformatf("stream %0d: no credit after cycle %0d", s, from));
    endtask

    // Core edges up to time t: the first rises at half a period.
    static function automatic longint core_edges_at(real t);
      return longint'($floor((t - core_period / 2.0) / core_period)) + 1;
    endfunction

    static function automatic real fabric_edge_time(longint n);
      return FABRIC_PHASE + 10.0 + 20.0 * real'(n - 1);
    endfunction

    static function automatic void set_idle_rule(bit on);
      for (int p = 0; p < PORTS; p++)
        idle_rule[p] = on;
    endfunction

    static function automatic void set_both_ready(int mode, int percent = 100);
      for (int p = 0; p < PORTS; p++)
        set_ready(p, mode, percent);
    endfunction

    static task automatic start_feed();
      feed_on = 1;
      fork
        feeder();
      join_none
    endtask

    static function automatic void clear_feed();
      feed_pattern = 0;
      feed_error_percent = 0;
      feed_gap_max = 20;
      for (int s = 0; s < STREAMS; s++) begin
        feed_stream[s] = 0;
        feed_max_words[s] = 64;
      end
      for (int l = 0; l < LINKS; l++)
        feed_words[l] = 0;
    endfunction

    // WORKLOAD

    static task automatic test_workload();
      int streams [LINKS];
      longint window_cycles;
      real full_start;
      real full_end;
      real idle_start;
      real idle_end;
      longint slower;
      streams[0] = 0;
      streams[1] = 4;
      streams[2] = 8;
      streams[3] = 12;
      for (int l = 0; l < LINKS; l++)
        open_stream(streams[l], l / 2, streams[l] % queues, 128);

      // Egress is held off first so that both ports start the window with a backlog.
      set_both_ready(READY_LOW);
      feed_pattern = 1;
      feed_first_gap[0] = 0;
      feed_first_gap[1] = 290;
      feed_first_gap[2] = 150;
      feed_first_gap[3] = 440;
      start_feed();
      cycles(1200);
      set_both_ready(READY_HIGH);
      cycles(800);
      set_idle_rule(1);

      // sustained window
      window_cycles = longint'(20000.0 / core_period);
      window_low = cyc + 2;
      window_high = window_low + window_cycles;
      while (cyc < window_low)
        @(negedge core_clk);
      full_start = $realtime - core_period / 2.0;
      while (cyc < window_high)
        @(negedge core_clk);
      full_end = $realtime - core_period / 2.0;
      cycles(2);
      stop_feed();
      set_idle_rule(0);
      drain("workload", 30000);
      check_counters("workload");
      slower = (window_beats[0] < window_beats[1]) ? window_beats[0] : window_beats[1];
      note($sformatf("window of %0d cycles: port 0 moved %0d beats, port 1 %0d", window_cycles, window_beats[0],
                     window_beats[1]));

      // blanking with clocks running
      junk_on = 0;
      cycles(4);
      idle_start = $realtime;
      #10000;
      idle_end = $realtime;
      junk_on = 1;
      $display("FIGURE port_gbps %0.3f", 64.0 * real'(slower) / (full_end - full_start));
      $display("FIGURE full_start_ns %0.1f", full_start);
      $display("FIGURE full_end_ns %0.1f", full_end);
      $display("FIGURE idle_start_ns %0.1f", idle_start);
      $display("FIGURE idle_end_ns %0.1f", idle_end);
    endtask

    // LATENCY

    // The free of a cell is not visible at the pins. Its credit is checked against the edge at
    // which the cell's last beat was shown at the port, and the free lies READ_TO_SHOW cycles
    // before that edge. Latency on an empty port, the credit at the shown edge and the refill
    // after a stall hold the offsets of that derivation at the pins.
    static task automatic test_latency();
      int streams [4];
      int sizes [12];
      Job j;
      Job big;
      Job second;
      Job third;
      Job held_packet;
      longint ready_edge;
      int s;
      streams[0] = 0;
      streams[1] = 5;
      streams[2] = 10;
      streams[3] = 15;
      sizes[0] = 1;
      sizes[1] = 2;
      sizes[2] = 3;
      sizes[3] = 7;
      sizes[4] = 8;
      sizes[5] = 9;
      sizes[6] = 16;
      sizes[7] = 17;
      sizes[8] = 33;
      sizes[9] = 64;
      sizes[10] = 1;
      sizes[11] = 2;
      open_stream(0, 0, 0, 181);
      open_stream(5, 0, 5 % queues, 75);
      open_stream(10, 1, 10 % queues, 128);
      open_stream(15, 1, 15 % queues, 128);
      quantum_write(0, 0, 4 * 181 + 3);
      quantum_write(0, 0, 4 * 181 + 4);
      set_both_ready(READY_HIGH);
      latency_on = 1;
      credit_measure = 1;

      // one packet at a time on an empty port
      for (int i = 0; i < 12; i++) begin
        s = streams[i % 4];
        j = send(s / 4, s % 4, (sizes[i] == 1) ? DT_FS : DT_RAW8, sizes[i]);
        j.measure = 1;
        j.empty_port = 1;
        wait_received(j);
        cycles(24);
      end

      // Ready held low until SKID_SLOTS beats wait, then raised. The beats after them can only be
      // read once the first moves, and must still follow with no gap, so a read reaches the port
      // within SKID_SLOTS cycles of the move that frees its slot.
      credit_measure = 0;
      set_ready(1, READY_LOW);
      held_packet = send(2, 2, DT_RAW8, 48);
      wait_job(held_packet);
      cycles(40);
      set_ready(1, READY_HIGH);
      ready_edge = cyc + 1;
      wait_received(held_packet);
      if (held_packet.first_edge != ready_edge || last_beat_edge[1] - held_packet.first_edge != 23)
        fail($sformatf("24 beats held behind ready moved from edge %0d to %0d, ready rose for edge %0d",
                       held_packet.first_edge, last_beat_edge[1], ready_edge));
      cycles(24);
      credit_match();
      credit_measure = 1;

      // a 721-beat packet and more behind it on a queue at its minimum quantum
      big = send(0, 0, DT_RAW8, 1442);
      big.measure = 1;
      second = send(0, 0, DT_RAW10, 400);
      third = send(0, 0, DT_LS, 1);
      wait_received(third, 40000);
      drain("latency, long packets");
      j = send(0, 0, DT_LE, 1);
      j.measure = 1;
      j.empty_port = 1;
      wait_received(j);
      cycles(24);

      // a packet of the full allocation
      big = send(0, 0, DT_RAW8, 8 * 181);
      big.measure = 1;
      wait_received(big, 40000);
      drain("latency, full allocation");
      j = send(0, 0, DT_FE, 1);
      j.measure = 1;
      j.empty_port = 1;
      wait_received(j);
      j = send(3, 3, DT_RAW8, 5);
      j.measure = 1;
      j.empty_port = 1;
      wait_received(j);
      drain("latency");
      credit_match();
      for (int t = 0; t < STREAMS; t++)
        if (cell_end_edges[t].e.size() != credit_edges[t].e.size())
          fail($sformatf("stream %0d: %0d cells left the port but %0d credits came back", t,
                         cell_end_edges[t].e.size() + credit_pairs, credit_edges[t].e.size() + credit_pairs));
      check_counters("latency");
      if (latency_count == 0 || credit_pairs == 0)
        fail("no latency measured");
      note($sformatf("%0d packets timed, %0d credits timed", latency_count, credit_pairs));
      $display("FIGURE latency_cycles %0d", latency_max);
      $display("FIGURE credit_cycles %0d", credit_max);
      note("credit_cycles counts from the read of the cell's last beat, which frees the cell");
    endtask

    // ERRORS

    static task automatic test_errors();
      Job j;
      Job first;
      Job second;
      int sizes [11];
      int words;
      longint start;
      timeout_write(64);
      open_stream(0, 0, 0, 128);
      open_stream(1, 0, 1, 16);
      open_stream(4, 0, 4, 112);
      open_stream(8, 1, 8 % queues, 128);
      for (int t = 2; t < STREAMS; t++)
        if (t != 4 && t != 8)
          open_stream(t, 1, t % queues, 10);
      set_both_ready(READY_HIGH);

      // CRC failures
      void'(send(0, 0, DT_RAW8, 24));
      void'(send(0, 0, DT_RAW8, 24, END_GOOD, OUT_ERROR, CORRUPT_CRC));
      void'(send(0, 0, DT_RAW8, 17, END_GOOD, OUT_ERROR, CORRUPT_PAYLOAD));
      void'(send(0, 0, DT_RAW8, 2));
      void'(send(0, 0, DT_RAW8, 2, END_GOOD, OUT_ERROR, CORRUPT_CRC));
      void'(send(2, 0, DT_RAW10, 33, END_GOOD, OUT_ERROR, CORRUPT_CRC));
      void'(send(2, 0, DT_RAW10, 10));
      void'(send(0, 0, DT_RAW8, 10));
      drain("CRC failures");

      // error ends
      void'(send(0, 0, DT_RAW8, 21, END_ERR, OUT_ERROR));
      void'(send(0, 0, DT_FS, 1, END_ERR, OUT_ERROR));
      void'(send(0, 0, DT_RAW8, 5));
      void'(send(0, 0, DT_RAW8, 12, END_BOTH, OUT_ERROR));
      void'(send(0, 0, DT_LE, 1, END_BOTH, OUT_ERROR));
      void'(send(0, 0, DT_RAW8, 7));
      drain("error ends");

      // start inside a packet
      void'(send(0, 0, DT_RAW8, 30, END_NONE, OUT_TRUNC));
      void'(send(0, 0, DT_RAW8, 20));
      void'(send(0, 0, DT_RAW8, 15, END_NONE, OUT_TRUNC));
      void'(send(0, 1, DT_RAW8, 12));
      void'(send(0, 0, DT_RAW8, 9, END_NONE, OUT_TRUNC));
      void'(send(0, 0, DT_LS, 1));
      drain("start inside a packet");

      // silence timeout, set to 64 cycles
      j = make_packet(0, 0, DT_RAW8, 32, END_GOOD, OUT_TRUNC);
      j.pause_at = 12;
      j.pause_cycles = 72;
      send_job(j);
      void'(send(0, 0, DT_RAW8, 9));
      j = make_packet(0, 0, DT_RAW8, 32);
      j.pause_at = 12;
      j.pause_cycles = 56;
      send_job(j);
      void'(send(0, 0, DT_RAW8, 10, END_NONE, OUT_TRUNC));
      void'(send(0, 0, DT_RAW8, 3, END_GOOD, OUT_GOOD, CORRUPT_NONE, 200));
      drain("silence timeout");

      // silence timeout on every link, and words spaced just under it
      for (int l = 0; l < LINKS; l++) begin
        j = make_packet(l, 3 - l, DT_RAW8, 24, END_GOOD, OUT_TRUNC);
        j.pause_at = 9 + l;
        j.pause_cycles = 70;
        send_job(j);
        j = make_packet(l, 3 - l, DT_RAW10, 7);
        j.spacing = 58;
        send_job(j);
        j = make_packet(l, 3 - l, DT_RAW8, 12, END_NONE, OUT_TRUNC);
        j.spacing = 50;
        send_job(j);
        void'(send(l, 3 - l, DT_RAW8, 3, END_GOOD, OUT_GOOD, CORRUPT_NONE, 90));
        j = make_packet(l, 3 - l, DT_RAW8, 20);
        j.pause_at = 15 - l;
        j.pause_cycles = 55;
        send_job(j);
      end
      drain("silence timeout on every link");

      // truncations of every VC of every link, with the close marker on either word of a beat,
      // two links at a time so that no port takes more than two links at full rate
      for (int pair = 0; pair < LINKS / 2; pair++) begin
        for (int l = 2 * pair; l < 2 * pair + 2; l++)
          for (int k = 0; k < 8; k++) begin
            void'(send(l, (k + 1 + l) % 4, DT_RAW8, 3 + k % 4));
            void'(send(l, (k + l) % 4, DT_RAW8, 14 + k, END_NONE, OUT_TRUNC));
            void'(send(l, (k + 2 + l) % 4, DT_RAW10, 5 + 2 * k, END_NONE, OUT_TRUNC));
            void'(send(l, (k + 3 + l) % 4, DT_LS, 1));
          end
        drain($sformatf("truncations on every VC of links %0d and %0d", 2 * pair, 2 * pair + 1));
      end

      // timeout off, then a TIMEOUT write during a silence
      timeout_write(0);
      j = make_packet(0, 0, DT_RAW8, 40);
      j.pause_at = 20;
      j.pause_cycles = 300;
      send_job(j);
      drain("timeout off");
      j = make_packet(0, 0, DT_RAW8, 40, END_GOOD, OUT_TRUNC);
      j.pause_at = 20;
      j.pause_cycles = 600;
      send_job(j);
      start = cyc;
      while (!(link_cur[0] == j && link_idx[0] == 20) && cyc - start < 1000)
        @(negedge core_clk);
      cycles(100);
      timeout_write(64);
      wait_job(j);
      drain("TIMEOUT written during a silence");
      timeout_lowered();

      // egress ready held low past the timeout while the link waits for credits
      set_ready(0, READY_LOW);
      first = send(0, 1, DT_RAW8, 80);
      second = send(0, 1, DT_RAW8, 80);
      start = cyc;
      while (!(link_cur[0] == second && held[0][1] == 0) && cyc - start < 2000)
        @(negedge core_clk);
      if (link_cur[0] != second)
        fail("link 0 never ran out of credits behind a held port");
      cycles(5 * 64);
      set_ready(0, READY_HIGH);
      wait_received(second);
      drain("ready held low past the timeout");

      // packets of exactly and above the allocation
      void'(send(0, 1, DT_RAW8, 128));
      drain("packet of the full allocation");
      void'(send(0, 1, DT_RAW8, 160, END_GOOD, OUT_TRUNC));
      void'(send(0, 1, DT_RAW8, 20));
      drain("packet above the allocation");

      // a disabled stream drops whole packets and returns their credits
      map_write(4, 0, 0, 4, 112);
      cycles(4);
      void'(send(1, 0, DT_RAW8, 30));
      void'(send(1, 0, DT_LS, 1));
      drain("disabled stream");
      map_write(4, 1, 0, 4, 112);
      cycles(40);
      void'(send(1, 0, DT_RAW8, 9));
      drain("stream enabled again");

      // errored packets of 1 cell to the full allocation
      sizes[0] = 1;
      sizes[1] = 2;
      sizes[2] = 3;
      sizes[3] = 5;
      sizes[4] = 8;
      sizes[5] = 13;
      sizes[6] = 21;
      sizes[7] = 34;
      sizes[8] = 55;
      sizes[9] = 91;
      sizes[10] = 128;
      for (int i = 0; i < 11; i++) begin
        words = 8 * sizes[i] - (i % 3);
        if (i % 2 == 0)
          j = make_packet(0, 0, DT_RAW8, words, END_GOOD, OUT_ERROR, CORRUPT_CRC);
        else
          j = make_packet(0, 0, DT_RAW8, words, END_ERR, OUT_ERROR);
        discard_job = j;
        discard_k = 0;
        send_job(j);
        wait_job(j);
        start = cyc;
        while (discard_k < j.cells() && cyc - start < 2000)
          @(negedge core_clk);
        if (discard_k != j.cells())
          fail($sformatf("errored packet of %0d cells returned %0d credits", j.cells(), discard_k));
        discard_job = null;
        cycles(8);
      end
      drain("errored packets");

      // Error ends and close markers wait on link 3 while a discard from link 2 holds the command
      // FIFO of port 1. Link 3's staging FIFO fills, and once the walk ends every entry in it is
      // shown from storage, so an error end passes through each FIFO position.
      j = send(2, 0, DT_RAW8, 8 * 100 - 3, END_ERR, OUT_ERROR);
      wait_job(j);
      for (int i = 0; i < 24; i++)
        if (i % 5 == 4)
          void'(send(3, i % 4, DT_RAW8, 2, END_NONE, OUT_TRUNC));
        else
          void'(send(3, i % 4, DT_FS, 1, END_ERR, OUT_ERROR | OUT_TRUNC));
      drain("error ends queued behind a discard");
      check_registers("errors");
      $display("FIGURE discard_credit_cycles %0d", discard_max);
      $display("FIGURE discard_free_credit_cycles %0d", discard_max - ERROR_TO_FREE);
    endtask

    // A silence that reaches the value closes its packet in the cycle it does, and the close is
    // seen ERROR_TO_FREE + READ_TO_SHOW cycles later as the first credit of its discard.
    static task automatic silence_close(int l, int vc, output longint closed, output longint last_word);
      Job j;
      longint credit_edge;
      j = make_packet(l, vc, DT_RAW8, 13, END_GOOD, OUT_TRUNC);
      j.pause_at = 12;
      j.pause_cycles = m_timeout + 100;
      send_job(j);
      while (!(link_cur[l] == j && link_idx[l] == 12))
        @(negedge core_clk);
      last_word = word_edge[l];
      first_credit(4 * l + vc, last_word, credit_edge);
      closed = credit_edge - ERROR_TO_FREE - READ_TO_SHOW;
      wait_job(j);
    endtask

    // The TIMEOUT write reaches the core at a cycle that the pins do not show. Link 0 has been
    // silent for long, so its close marks the first cycle in which the new value acts. Link 2's
    // silence reaches the new value one cycle before that close, in it, or one cycle after. Each
    // write is placed 851 fabric cycles after the one before, exactly 2000 core cycles, so it
    // crosses to the core in the same cycle of its trial.
    static task automatic timeout_lowered();
      longint last_word;
      longint closed;
      longint base_edge;
      longint base_cycle;
      longint first_base;
      longint settle;
      longint close_first;
      longint close_second;
      longint last_first;
      longint last_second;
      longint credit_first;
      longint credit_second;
      longint target;
      real next_core;
      int offset;
      Job first;
      Job second;
      AhbOp op;

      // normal close of both links
      timeout_write(64);
      for (int l = 0; l < LINKS; l += 2) begin
        silence_close(l, 0, closed, last_word);
        if (closed != last_word + 64)
          fail($sformatf("link %0d: silence of 64 closed at edge %0d, last word at %0d", l, closed, last_word));
      end
      drain("silence of the TIMEOUT value");

      // a fabric edge with a core edge 2.5 to 6 ns after it
      first_base = fedge + 120;
      next_core = core_period * (real'(core_edges_at(fabric_edge_time(first_base))) + 0.5);
      while (next_core - fabric_edge_time(first_base) < 2.5 || next_core - fabric_edge_time(first_base) > 6.0) begin
        first_base++;
        next_core = core_period * (real'(core_edges_at(fabric_edge_time(first_base))) + 0.5);
      end

      offset = 0;
      for (int trial = 0; trial < 4; trial++) begin
        timeout_write(4000);
        base_edge = first_base + 851 * trial;
        base_cycle = core_edges_at(fabric_edge_time(base_edge));
        first = make_packet(0, 0, DT_RAW8, 13, END_GOOD, OUT_TRUNC);
        first.pause_at = 12;
        first.pause_cycles = 600;
        send_at(first, base_cycle - 200);
        second = null;
        target = 0;
        if (trial > 0) begin
          target = base_cycle + offset + trial - 2;
          second = make_packet(2, 0, DT_RAW8, 13, END_GOOD, OUT_TRUNC);
          second.pause_at = 12;
          second.pause_cycles = 300;
          send_at(second, target - 64 - 11);
        end
        op = ahb_op(AHB_XFER, 1, ADDR_TIMEOUT, 64);
        access_at_edge(op, base_edge - 1, 1);
        fork
          first_credit(0, base_cycle, credit_first);
          if (second != null)
            first_credit(8, base_cycle, credit_second);
        join
        ahb_wait(op);
        check_response(op, RESP_OKAY, "TIMEOUT lowered during a silence");
        m_timeout = 64;
        close_first = credit_first - ERROR_TO_FREE - READ_TO_SHOW;
        last_first = word_edge[0];
        if (close_first - last_first < 64)
          fail($sformatf("link 0 closed %0d cycles into its silence, under the new TIMEOUT", close_first - last_first));
        if (close_first < op.accept_cyc || close_first > op.done_cyc)
          fail($sformatf("link 0 closed at edge %0d, outside the write's address phase %0d and response %0d",
                         close_first, op.accept_cyc, op.done_cyc));
        if (trial == 0) begin
          offset = int'(close_first - base_cycle);
          note($sformatf("TIMEOUT lowered: the new value acts %0d core cycles after the address phase, %0d before the response",
                         close_first - op.accept_cyc, op.done_cyc - close_first));
        end else if (close_first != base_cycle + offset) begin
          fail($sformatf("trial %0d: link 0 closed %0d cycles after the write's address phase, %0d in the first trial",
                         trial, close_first - base_cycle, offset));
        end
        if (second != null) begin
          close_second = credit_second - ERROR_TO_FREE - READ_TO_SHOW;
          last_second = word_edge[2];
          if (last_second + 64 != target)
            fail($sformatf("trial %0d: link 2's silence reaches 64 at edge %0d, %0d was planned", trial,
                           last_second + 64, target));
          if (close_second != ((target > close_first) ? target : close_first))
            fail($sformatf("TIMEOUT lowered: link 2's silence reached 64 at edge %0d, %0d from link 0's close, and closed at %0d",
                           target, target - close_first, close_second));
          wait_job(second);
        end
        wait_job(first);
        drain("TIMEOUT lowered during a silence");
      end
    endtask

    // DISCARDS

    // Link 0 ends a 128-cell packet and then a 3-cell packet with err, so the second discard
    // arrives while the first is still being walked. The good packets of both links that follow
    // must all leave whole.
    static task automatic test_discard_queue();
      Job good[$];
      int lost;
      open_stream(0, 0, 0, 128);
      open_stream(1, 0, 1, 64);
      open_stream(4, 0, 4, 64);
      set_both_ready(READY_HIGH);
      lost = 0;
      for (int rep = 0; rep < 4; rep++) begin
        good.delete();
        void'(send(0, 0, DT_RAW8, 1024, END_ERR, OUT_ERROR));
        void'(send(0, 1, DT_RAW10, 20, END_ERR, OUT_ERROR));
        for (int i = 0; i < 4; i++)
          good.push_back(send(0, 1, DT_RAW12, 64));
        for (int i = 0; i < 22; i++)
          good.push_back(send(1, 0, DT_YUV422, 64));
        drain($sformatf("repetition %0d of two discards behind each other", rep));
        for (int i = 0; i < good.size(); i++)
          lost += !good[i].received;
      end
      note($sformatf("%0d of 104 good packets behind two discards were lost", lost));
      check_counters("discard queue");
    endtask

    // Sixteen one-word packets with start and err on one word, on each of two links of one port,
    // and at once a good 30-word packet on each link.
    static task automatic test_discard_burst();
      logic [5:0] types [4];
      Job tail [2];
      int lost;
      types[0] = DT_FS;
      types[1] = DT_LS;
      types[2] = DT_LE;
      types[3] = DT_FE;
      open_stream(0, 0, 0, 32);
      open_stream(4, 0, 4, 32);
      set_both_ready(READY_HIGH);
      lost = 0;
      for (int rep = 0; rep < 10; rep++) begin
        for (int l = 0; l < 2; l++) begin
          for (int i = 0; i < 16; i++)
            void'(send(l, 0, types[(i + l) % 4], 1, END_ERR, OUT_ERROR));
          tail[l] = send(l, 0, DT_RAW8, 30);
        end
        drain($sformatf("repetition %0d of 32 one-word error ends", rep));
        for (int l = 0; l < 2; l++)
          lost += !tail[l].received;
      end
      note($sformatf("%0d of 20 good packets after one-word error ends were lost", lost));
      check_counters("discard burst");
    endtask

    // A packet ends in err on link 0, and five cycles later a 20-word packet ends in err on link 1,
    // followed at once by a one-word packet on link 1. The port is otherwise idle, so that packet
    // must leave within the latency limit.
    static task automatic test_discard_latency();
      int sizes [4];
      int words;
      int delay;
      longint start;
      Job first;
      Job second;
      Job probe;
      sizes[0] = 8;
      sizes[1] = 32;
      sizes[2] = 64;
      sizes[3] = 128;
      open_stream(0, 0, 0, 128);
      open_stream(4, 0, 4, 8);
      set_both_ready(READY_HIGH);
      for (int i = 0; i < 4; i++) begin
        words = 8 * sizes[i];
        first = make_packet(0, 0, DT_RAW8, words, END_ERR, OUT_ERROR);
        second = make_packet(1, 0, DT_RAW10, 20, END_ERR, OUT_ERROR);
        probe = make_packet(1, 0, DT_LS, 1);
        start = cyc + 4;
        send_at(first, start);
        send_at(second, start + words - 1 + 5 - 19);
        send_job(probe);
        wait_received(probe, 4 * words + 200);
        if (second.last_edge != first.last_edge + 5 || probe.last_edge != second.last_edge + 1)
          fail($sformatf("%0d-cell discard: error ends at edges %0d and %0d, probe at %0d", sizes[i],
                         first.last_edge, second.last_edge, probe.last_edge));
        if (probe.received) begin
          delay = int'(probe.first_edge - probe.last_edge);
          note($sformatf("one-word packet behind a %0d-cell and a 3-cell discard left %0d cycles after its word",
                         sizes[i], delay));
          if (delay > LATENCY_LIMIT)
            fail($sformatf("one-word packet behind a %0d-cell and a 3-cell discard left %0d cycles after its word, limit %0d",
                           sizes[i], delay, LATENCY_LIMIT));
        end
        drain($sformatf("%0d-cell discard", sizes[i]));
      end
      check_counters("discard latency");
    endtask

    // Discard credits of one port, taken at the pins until each walked stream has returned
    // walk_cells credits and the one-cell streams single_cells. The window must hold no other
    // free of these streams, and no walk may need a port A read while a command writes. Discards
    // free one cell a cycle, and such a walk pauses only while another discard frees a cell, so
    // each walk's credits span walk_cells cycles plus one for each credit of the other streams
    // among them. A stream number below 0 leaves out the second walk or the second one-cell
    // stream. paused counts the one-cell credits among the walks' credits.
    static task automatic check_walk_pauses(string tag, int walk_first, int walk_second, int single_first,
                                            int single_second, int walk_cells, int single_cells, output int paused);
      int walk_stream [2];
      int walked [2];
      longint first_walk [2];
      longint last_walk [2];
      longint single_edges[$];
      longint walk_edges [2][$];
      longint start;
      int walks;
      int singles;
      int walk_now;
      int single_now;
      int among;
      bit done;
      walk_stream[0] = walk_first;
      walk_stream[1] = walk_second;
      walks = (walk_second >= 0) ? 2 : 1;
      for (int w = 0; w < 2; w++) begin
        walked[w] = 0;
        first_walk[w] = -1;
        last_walk[w] = -1;
      end
      singles = 0;
      paused = 0;
      start = cyc;
      done = 0;
      while (!done && cyc - start < 2000) begin
        @(negedge core_clk);
        #1;
        walk_now = 0;
        for (int w = 0; w < walks; w++)
          if (seen_credit[walk_stream[w] / 4][walk_stream[w] % 4] == 1'b1) begin
            if (first_walk[w] < 0)
              first_walk[w] = cyc;
            last_walk[w] = cyc;
            walk_edges[w].push_back(cyc);
            walked[w]++;
            walk_now++;
          end
        single_now = int'(seen_credit[single_first / 4][single_first % 4]);
        if (single_second >= 0)
          single_now += int'(seen_credit[single_second / 4][single_second % 4]);
        if (walk_now + single_now > 1)
          fail($sformatf("%s: %0d discard credits at edge %0d, one cell a cycle is freed from discards", tag,
                         walk_now + single_now, cyc));
        for (int i = 0; i < single_now; i++)
          single_edges.push_back(cyc);
        singles += single_now;
        done = singles >= single_cells;
        for (int w = 0; w < walks; w++)
          if (walked[w] < walk_cells)
            done = 0;
      end
      if (singles != single_cells)
        fail($sformatf("%s: %0d of %0d one-cell credits came back", tag, singles, single_cells));
      for (int w = 0; w < walks; w++) begin
        if (walked[w] != walk_cells) begin
          fail($sformatf("%s: %0d of %0d credits of the walk of stream %0d came back", tag, walked[w], walk_cells,
                         walk_stream[w]));
          continue;
        end
        among = 0;
        for (int i = 0; i < single_edges.size(); i++)
          if (single_edges[i] > first_walk[w] && single_edges[i] < last_walk[w])
            among++;
        paused += among;
        if (walks == 2)
          for (int i = 0; i < walk_edges[1 - w].size(); i++)
            if (walk_edges[1 - w][i] > first_walk[w] && walk_edges[1 - w][i] < last_walk[w])
              among++;
        if (last_walk[w] - first_walk[w] + 1 != walk_cells + among)
          fail($sformatf("%s: credits of the %0d-cell walk of stream %0d span %0d cycles with %0d other discard credits among them",
                         tag, walk_cells, walk_stream[w], last_walk[w] - first_walk[w] + 1, among));
      end
    endtask

    // Link 0 ends a 16-cell packet with err, and while it is walked links 1 and 2 each end 16
    // one-word packets with err, one a cycle, from a different offset in each repetition. Then a
    // one-word error end falls between two-cell error ends on the other two links, about one
    // cycle from each.
    static task automatic test_walk_single();
      logic [5:0] types [4];
      int offsets [8];
      int words;
      int offset;
      int paused;
      int paused_total;
      int overlaps;
      int paused_trials;
      longint start;
      longint error_edge;
      Job walked;
      Job first [2];
      Job last [2];
      Job two;
      Job one;
      Job second;
      types[0] = DT_FS;
      types[1] = DT_LS;
      types[2] = DT_LE;
      types[3] = DT_FE;
      offsets[0] = 0;
      offsets[1] = 1;
      offsets[2] = 2;
      offsets[3] = 5;
      offsets[4] = 8;
      offsets[5] = 11;
      offsets[6] = 14;
      offsets[7] = 15;
      open_stream(0, 0, 0, 32);
      open_stream(4, 0, 1, 32);
      open_stream(8, 0, 2, 32);
      open_stream(1, 0, 3, 8);
      open_stream(5, 0, 3, 8);
      open_stream(9, 0, 3, 8);
      set_both_ready(READY_HIGH);

      // one-word error ends during a 16-cell walk
      overlaps = 0;
      paused_total = 0;
      for (int rep = 0; rep < 8; rep++) begin
        words = 128 - rep;
        start = cyc + 8;
        error_edge = start + words - 1;
        walked = make_packet(0, 0, DT_RAW8, words, END_ERR, OUT_ERROR);
        send_at(walked, start);
        for (int l = 1; l < 3; l++) begin
          first[l - 1] = make_packet(l, 0, types[l], 1, END_ERR, OUT_ERROR);
          send_at(first[l - 1], error_edge + offsets[rep]);
          for (int i = 1; i < 16; i++)
            last[l - 1] = send(l, 0, types[(i + l) % 4], 1, END_ERR, OUT_ERROR);
        end
        check_walk_pauses($sformatf("one-word error ends %0d cycles after a 16-cell one", offsets[rep]), 0, -1, 4, 8,
                          16, 32, paused);
        for (int l = 0; l < 2; l++)
          if (first[l].last_edge != error_edge + offsets[rep] || last[l].last_edge != error_edge + offsets[rep] + 15)
            fail($sformatf("link %0d sent its one-word error ends at edges %0d to %0d, planned %0d to %0d", l + 1,
                           first[l].last_edge, last[l].last_edge, error_edge + offsets[rep],
                           error_edge + offsets[rep] + 15));
        if (walked.last_edge != error_edge)
          fail($sformatf("link 0 ended its %0d-word packet at edge %0d, planned %0d", words, walked.last_edge,
                         error_edge));
        overlaps += (paused > 0);
        paused_total += paused;
        for (int l = 0; l < 3; l++)
          void'(send(l, 0, DT_RAW10, 24 + 3 * l));
        drain($sformatf("16-cell walk with one-word error ends from offset %0d", offsets[rep]));
      end
      note($sformatf("the 16-cell walk paused for %0d one-cell discards in %0d of 8 repetitions", paused_total,
                     overlaps));
      if (overlaps == 0)
        fail("no one-cell discard was freed during a walk");

      // A one-word error end right after a two-cell one, and a second two-cell error end one cycle
      // after that, so that the next walk is due while the one-cell discard holds the last cell.
      // The good packets behind them use VC 1, which keeps their credits out of the count.
      paused_trials = 0;
      for (int trial = 0; trial < 12; trial++) begin
        offset = trial / 3 - 1;
        words = 9 + (3 * trial) % 8;
        start = cyc + 30;
        error_edge = start + words - 1;
        two = make_packet(trial % 3, 0, DT_RAW10, words, END_ERR, OUT_ERROR);
        one = make_packet((trial + 1) % 3, 0, DT_LE, 1, END_ERR, OUT_ERROR);
        second = make_packet((trial + 2) % 3, 0, DT_RAW12, 25 - words, END_ERR, OUT_ERROR);
        send_at(two, start);
        send_at(second, error_edge + offset + 1 - second.words.size() + 1);
        send_at(one, error_edge + offset);
        void'(send(two.link, 1, DT_RAW12, 20));
        void'(send(one.link, 1, DT_RAW14, 21));
        void'(send(second.link, 1, DT_YUV422, 22));
        check_walk_pauses($sformatf("one-word error end %0d cycles after a %0d-word one", offset, words), two.stream,
                          second.stream, one.stream, -1, 2, 1, paused);
        if (two.last_edge != error_edge || one.last_edge != error_edge + offset
            || second.last_edge != error_edge + offset + 1)
          fail($sformatf("error ends at edges %0d, %0d and %0d, planned %0d, %0d and %0d", two.last_edge,
                         one.last_edge, second.last_edge, error_edge, error_edge + offset, error_edge + offset + 1));
        paused_trials += (paused > 0);
        drain($sformatf("one-word error end %0d cycles after a %0d-word one", offset, words));
      end
      note($sformatf("a one-cell discard was freed during a two-cell walk in %0d of 12 trials", paused_trials));
      if (paused_trials == 0)
        fail("no one-cell discard was freed during a two-cell walk");
      check_counters("one-cell discards during walks");
    endtask

    // Link 0 ends a 100-cell packet with err and then 24 two-cell packets with err on its other
    // VC, one every 10 to 12 cycles, so that far more walks wait than the walker takes while
    // link 1 sends good packets back to back. A DISCARD must never hold the commands behind it,
    // so nothing of either link may be truncated.
    static task automatic test_discard_walks();
      int streams [3];
      int errored [3];
      int started [3];
      int counted [3];
      int truncated [3];
      int words;
      int packets;
      int lost;
      int stalls;
      logic [31:0] value;
      longint start;
      string tag;
      Job walked;
      Job first;
      Job good[$];
      streams[0] = 0;
      streams[1] = 1;
      streams[2] = 4;
      errored[0] = 1;
      errored[1] = 24;
      errored[2] = 0;
      open_stream(0, 0, 0, 100);
      open_stream(1, 0, 1, 40);
      open_stream(4, 0, 2, 64);
      set_both_ready(READY_HIGH);
      for (int rep = 0; rep < 4; rep++) begin
        words = (rep < 2) ? 2 : 64;
        packets = (rep < 2) ? 600 : 40;
        tag = $sformatf("repetition %0d with %0d-word packets on link 1", rep, words);
        started[0] = 1;
        started[1] = 30;
        started[2] = packets;
        clear_counters();
        good.delete();
        stalls = link_stalls[0];

        // link 0: one long and 24 short error ends, then good packets
        start = cyc + 8;
        walked = make_packet(0, 0, DT_RAW8, 800, END_ERR, OUT_ERROR | OUT_TRUNC);
        send_at(walked, start);
        for (int i = 0; i < 24; i++)
          void'(send(0, 1, DT_RAW10, 10 + 2 * (i % 2), END_ERR, OUT_ERROR | OUT_TRUNC));
        for (int i = 0; i < 6; i++)
          good.push_back(send(0, 1, DT_RAW12, 16, END_GOOD, OUT_GOOD | OUT_TRUNC));

        // link 1: good packets from the same cycle
        first = make_packet(1, 0, DT_YUV422, words, END_GOOD, OUT_GOOD | OUT_TRUNC);
        send_at(first, start);
        good.push_back(first);
        for (int i = 1; i < packets; i++)
          good.push_back(send(1, 0, DT_YUV422, words, END_GOOD, OUT_GOOD | OUT_TRUNC));

        drain(tag);
        if (walked.last_edge != start + 799)
          fail($sformatf("%s: link 0 ended its 800-word packet at edge %0d, planned %0d", tag, walked.last_edge,
                         start + 799));
        lost = 0;
        for (int i = 0; i < good.size(); i++)
          lost += !good[i].received;

        // Read every figure before judging, because the first failure ends the run soon after.
        for (int k = 0; k < 3; k++) begin
          reg_read(addr_counter(streams[k], COUNT_ERRORS), value, RESP_OKAY,
                   $sformatf("ERRORS[%0d] read", streams[k]));
          counted[k] = value;
          reg_read(addr_counter(streams[k], COUNT_TRUNCATED), value, RESP_OKAY,
                   $sformatf("TRUNCATED[%0d] read", streams[k]));
          truncated[k] = value;
        end
        for (int k = 0; k < 3; k++) begin
          if (truncated[k] != 0)
            fail($sformatf("%s: TRUNCATED[%0d] is %0d of %0d packets", tag, streams[k], truncated[k], started[k]));
          if (counted[k] != errored[k])
            fail($sformatf("%s: ERRORS[%0d] is %0d, %0d packets ended with err", tag, streams[k], counted[k],
                           errored[k]));
        end
        if (lost != 0)
          fail($sformatf("%s: %0d of %0d good packets were lost", tag, lost, good.size()));
        check_counters(tag);
        note($sformatf("%s: link 0 sent its last packet at cycle %0d after waiting %0d cycles for credit, link 1 at cycle %0d",
                       tag, int'(good[5].last_edge - start), link_stalls[0] - stalls,
                       int'(good[good.size() - 1].last_edge - start)));
      end
    endtask

    // COMMAND FIFO

    // Port 0 keeps its packets with ready low while links 0 and 1 send bursts of one-word packets
    // and link 2 ends a two-cell packet 4 to 8 cycles into each burst, all into one queue, so that
    // the FIFO reaches its room limit while a CHAIN_APPEND takes two cycles at its head. Port 1
    // then takes bursts of 16 while five errored packets join a 40-cell walk, and the packets
    // that staging FIFO overflow truncates are counted.
    static task automatic test_room_limit();
      logic [5:0] types [4];
      logic [31:0] value;
      Job first [2][5];
      Job last [2][5];
      Job chained [5];
      longint planned [5];
      longint start;
      longint error_edge;
      int trial;
      int words;
      int truncated;
      Job walked;
      Job j;
      types[0] = DT_FS;
      types[1] = DT_LS;
      types[2] = DT_LE;
      types[3] = DT_FE;
      open_stream(0, 0, 0, 96);
      open_stream(4, 0, 0, 96);
      open_stream(8, 0, 0, 32);
      set_both_ready(READY_HIGH);

      // Two-cell packets into a queue held at the room limit. Each burst is one packet per link
      // short of the specified 16, so that with the CHAIN_APPEND's second cycle the FIFO gets no
      // more work than that burst. Link 2 sends its last word alone after a pause, so that no
      // third link runs at full rate.
      for (int round = 0; round < 4; round++) begin
        set_ready(0, READY_LOW);
        start = cyc + 40;
        for (int l = 0; l < 2; l++)
          for (int k = 0; k < 5; k++)
            for (int i = 0; i < 15; i++) begin
              j = make_packet(l, 0, types[(i + l) % 4], 1);
              if (i == 0)
                first[l][k] = j;
              if (i == 14)
                last[l][k] = j;
              if (k > 0 && i == 0)
                j.gap = 33;
              if (k == 0 && i == 0)
                send_at(j, start);
              else
                send_job(j);
            end
        for (int k = 0; k < 5; k++) begin
          trial = 5 * round + k;
          words = 9 + trial % 8;
          chained[k] = make_packet(2, 0, long_type(), words);
          chained[k].pause_at = words - 1;
          planned[k] = start + 48 * k + 4 + trial % 5;
          chained[k].pause_cycles = int'(planned[k] - (start + 48 * k - 20)) - words + 1;
          if (k == 0) begin
            send_at(chained[k], start - 20);
          end else begin
            chained[k].gap = int'(start + 48 * k - 20 - planned[k - 1]) - 1;
            send_job(chained[k]);
          end
        end
        wait_links_idle();
        for (int k = 0; k < 5; k++) begin
          for (int l = 0; l < 2; l++)
            if (first[l][k].last_edge != start + 48 * k || last[l][k].last_edge != start + 48 * k + 14)
              fail($sformatf("round %0d: link %0d sent burst %0d at edges %0d to %0d, planned %0d to %0d", round, l, k,
                             first[l][k].last_edge, last[l][k].last_edge, start + 48 * k, start + 48 * k + 14));
          if (chained[k].last_edge != planned[k])
            fail($sformatf("round %0d: link 2 ended its %0d-word packet at edge %0d, planned %0d", round,
                           chained[k].words.size(), chained[k].last_edge, planned[k]));
        end
        cycles(16);
        set_ready(0, READY_HIGH);
        drain($sformatf("round %0d of two-cell packets at the room limit", round));
      end
      check_counters("two-cell packets at the room limit");

      // discards joining a walk, port 1
      open_stream(1, 1, 1, 48);
      open_stream(5, 1, 1, 64);
      open_stream(9, 1, 1, 64);
      open_stream(13, 1, 1, 32);
      set_ready(1, READY_LOW);
      start = cyc + 40;
      error_edge = start + 319;
      walked = make_packet(0, 1, DT_RAW8, 320, END_ERR, OUT_ERROR);
      send_at(walked, start);
      for (int l = 1; l < 3; l++)
        for (int k = 0; k < 3; k++)
          for (int i = 0; i < 16; i++) begin
            j = make_packet(l, 1, types[(i + l) % 4], 1, END_GOOD, OUT_GOOD | OUT_TRUNC);
            if (k > 0 && i == 0)
              j.gap = 32;
            if (k == 0 && i == 0)
              send_at(j, error_edge + 1);
            else
              send_job(j);
          end
      for (int i = 0; i < 5; i++) begin
        j = make_packet(3, 1, DT_RAW10, 9 + i, END_ERR, OUT_ERROR | OUT_TRUNC);
        if (i == 0)
          send_at(j, error_edge - 6);
        else
          send_job(j);
      end
      wait_links_idle();
      if (walked.last_edge != error_edge)
        fail($sformatf("link 0 ended its 40-cell packet at edge %0d, planned %0d", walked.last_edge, error_edge));

      // Good packets follow once every discarded cell is back and the FIFO has drained.
      start = cyc;
      while ((held[0][1] != m_granted[1] || held[3][1] != m_granted[13]) && cyc - start < 2000)
        @(negedge core_clk);
      if (held[0][1] != m_granted[1] || held[3][1] != m_granted[13])
        fail($sformatf("streams 1 and 13 hold %0d and %0d credits 2000 cycles after the discards, %0d and %0d granted",
                       held[0][1], held[3][1], m_granted[1], m_granted[13]));
      cycles(32);
      for (int l = 0; l < LINKS; l++) begin
        void'(send(l, 1, DT_RAW12, 20 + l));
        void'(send(l, 1, DT_LS, 1));
      end
      wait_links_idle();
      set_ready(1, READY_HIGH);
      drain("a DISCARD held at the head");
      check_counters("room limit");
      truncated = 0;
      for (int s = 5; s < 14; s += 4) begin
        reg_read(addr_counter(s, COUNT_TRUNCATED), value, RESP_OKAY, $sformatf("TRUNCATED[%0d] read", s));
        truncated += value;
      end
      note($sformatf("%0d packets of links 1 to 3 were truncated during the walk", truncated));
    endtask

    // WRITE SIDE

    // Links 0 and 1 of port 0 each send good packets of one length back to back, both from the
    // same cycle. A link with odd-length packets needs more than one beat every two cycles, so a
    // beat refused while the other bank is idle soon overflows its staging FIFO.
    static task automatic test_odd_lengths();
      int lengths [9][2];
      int totals [9];
      int packets [2];
      int stalls [2];
      int lost [2];
      int truncated [2];
      logic [31:0] value;
      longint start;
      string tag;
      Job j;
      Job sent[$];
      lengths = '{'{3, 64}, '{3, 9}, '{5, 64}, '{7, 64}, '{9, 64}, '{11, 63}, '{10, 9}, '{255, 64}, '{511, 512}};
      totals = '{3000, 3000, 3000, 3000, 3000, 3000, 3000, 12000, 12000};
      open_stream(0, 0, 0, 128);
      open_stream(4, 0, 1, 128);
      set_both_ready(READY_HIGH);
      for (int row = 0; row < 9; row++) begin
        tag = $sformatf("%0d-word packets on link 0 and %0d-word on link 1", lengths[row][0], lengths[row][1]);
        clear_counters();
        sent.delete();
        start = cyc + 8;
        for (int l = 0; l < 2; l++) begin
          packets[l] = totals[row] / lengths[row][l];
          stalls[l] = link_stalls[l];
          for (int i = 0; i < packets[l]; i++) begin
            j = make_packet(l, 0, long_type(), lengths[row][l], END_GOOD, OUT_GOOD | OUT_TRUNC);
            sent.push_back(j);
            if (i == 0)
              send_at(j, start);
            else
              send_job(j);
          end
        end
        drain(tag, 2 * totals[row]);

        for (int l = 0; l < 2; l++)
          lost[l] = 0;
        for (int i = 0; i < sent.size(); i++)
          lost[sent[i].link] += !sent[i].received;
        for (int l = 0; l < 2; l++) begin
          reg_read(addr_counter(4 * l, COUNT_TRUNCATED), value, RESP_OKAY, $sformatf("TRUNCATED[%0d] read", 4 * l));
          truncated[l] = value;
          stalls[l] = link_stalls[l] - stalls[l];
        end
        for (int l = 0; l < 2; l++) begin
          if (truncated[l] != 0)
            fail($sformatf("%s: TRUNCATED[%0d] is %0d of link %0d's %0d packets", tag, 4 * l, truncated[l], l,
                           packets[l]));
          if (lost[l] != 0)
            fail($sformatf("%s: %0d of link %0d's %0d packets were lost", tag, lost[l], l, packets[l]));
        end
        check_counters(tag);
        note($sformatf("%s: %0d and %0d packets delivered, links waited %0d and %0d cycles for credit", tag,
                       packets[0] - lost[0], packets[1] - lost[1], stalls[0], stalls[1]));
      end
    endtask

    // SHORT PACKETS

    static task automatic test_short();
      logic [5:0] types [4];
      Job burst[$];
      Job j;
      Job x;
      Job line_end;
      Job line_start;
      Job y;
      longint low;
      longint high;
      int offsets [3];
      types[0] = DT_FS;
      types[1] = DT_LS;
      types[2] = DT_LE;
      types[3] = DT_FE;
      offsets[0] = 0;
      offsets[1] = 1;
      offsets[2] = 3;
      for (int s = 0; s < 8; s++)
        open_stream(s, 0, s % queues, 32);
      open_stream(8, 1, 8 % queues, 64);
      open_stream(12, 1, 12 % queues, 64);
      open_stream(13, 1, 13 % queues, 64);
      set_both_ready(READY_HIGH);
      set_idle_rule(1);

      // 16 one-word packets on each of two links, back to back
      for (int rep = 0; rep < 3; rep++) begin
        burst.delete();
        for (int l = 0; l < 2; l++)
          for (int i = 0; i < 16; i++)
            burst.push_back(send(l, i % 4, types[(i / 4 + l) % 4], 1, END_GOOD, OUT_GOOD, CORRUPT_NONE,
                                 (i == 0 && l == 1) ? offsets[rep] : 0));
        for (int i = 0; i < burst.size(); i++)
          wait_received(burst[i]);
        low = burst[0].first_edge;
        high = low;
        for (int i = 0; i < burst.size(); i++) begin
          low = (burst[i].first_edge < low) ? burst[i].first_edge : low;
          high = (burst[i].first_edge > high) ? burst[i].first_edge : high;
        end
        if (high - low != 31)
          fail($sformatf("burst %0d of 32 one-word packets took %0d cycles at the port", rep, high - low + 1));
        cycles(24);
      end

      // alternating one-word packets of two streams on one link
      burst.delete();
      for (int i = 0; i < 32; i++)
        burst.push_back(send(0, i % 2, (i % 2) ? DT_LE : DT_LS, 1));
      for (int i = 0; i < burst.size(); i++)
        wait_received(burst[i]);
      if (burst[31].first_edge - burst[0].first_edge != 31)
        fail($sformatf("32 alternating one-word packets took %0d cycles at the port",
                       burst[31].first_edge - burst[0].first_edge + 1));
      cycles(24);

      // two links, each alternating two streams
      burst.delete();
      for (int i = 0; i < 16; i++) begin
        burst.push_back(send(0, 2 + i % 2, types[i % 4], 1));
        burst.push_back(send(1, 2 + i % 2, types[(i + 1) % 4], 1));
      end
      for (int i = 0; i < burst.size(); i++)
        wait_received(burst[i]);
      low = burst[0].first_edge;
      high = low;
      for (int i = 0; i < burst.size(); i++) begin
        low = (burst[i].first_edge < low) ? burst[i].first_edge : low;
        high = (burst[i].first_edge > high) ? burst[i].first_edge : high;
      end
      if (high - low != 31)
        fail($sformatf("two links of alternating one-word packets took %0d cycles at the port", high - low + 1));
      cycles(24);

      // line end and line start of one stream queued behind another stream's packet
      for (int d = 0; d < 12; d++) begin
        x = send(2, 0, DT_RAW8, 40);
        line_end = send(3, 0, DT_LE, 1, END_GOOD, OUT_GOOD, CORRUPT_NONE, 40 + d);
        line_start = send(3, 0, DT_LS, 1);
        y = send(3, 0, DT_RAW10, 10);
        wait_received(y);
        wait_received(x);
        if (!(x.first_edge < line_end.first_edge && line_end.first_edge < line_start.first_edge))
          fail($sformatf("offset %0d: line end and line start did not follow the packet ahead of them", d));
        else if (line_start.first_edge - x.first_edge != 21)
          fail($sformatf("offset %0d: line start left %0d cycles after the 20-beat packet ahead began",
                         d, line_start.first_edge - x.first_edge));
        cycles(30);
      end
      drain("short packets");
      set_idle_rule(0);
      check_counters("short packets");
    endtask

    // DWRR

    static task automatic test_dwrr();
      longint window_cycles;
      longint total;
      real share [3];
      real target [3];
      Job j;

      // quantum rule
      open_stream(0, 0, 1, 32);
      open_stream(4, 0, 2, 32);
      open_stream(8, 0, 3, 32);
      open_stream(12, 0, 3, 32);
      quantum_write(0, 1, 131);
      quantum_write(0, 1, 0);
      quantum_write(0, 1, 132);
      quantum_write(0, 2, 132);
      quantum_write(0, 3, 264);
      quantum_write(1, 5, 100);
      map_write(9, 0, 1, 5, 25);
      map_write(9, 0, 1, 5, 24);
      quantum_write(1, 5, 99);
      quantum_write(1, 5, 3);
      map_write(9, 0, 1, 9 % queues, 24);
      quantum_write(1, 5, 4);
      map_write(9, 0, 1, 9 % queues, 0);

      // three backlogged queues with quanta 1:1:2
      set_both_ready(READY_HIGH);
      set_idle_rule(1);
      feed_stream[0] = 1;
      feed_stream[4] = 1;
      feed_stream[8] = 1;
      feed_stream[12] = 1;
      feed_words[0] = 40;
      feed_words[1] = 26;
      feed_words[2] = 48;
      feed_words[3] = 32;
      // Queues 1 and 2 are offered twice their share, so they stay backlogged. The gaps on the
      // two links of queue 3 keep the offered total within two beats a cycle. A finished packet
      // may still wait behind three other staging FIFOs of 5 beats, hence the wider idle slack.
      feed_gap[2] = 16;
      feed_gap[3] = 10;
      idle_slack = 24;
      start_feed();
      cycles(1500);
      window_cycles = 8 * (132 + 132 + 264);
      for (int s = 0; s < STREAMS; s++)
        window_stream_beats[s] = 0;
      window_low = cyc + 2;
      window_high = window_low + window_cycles;
      while (cyc < window_high + 2)
        @(negedge core_clk);
      total = window_stream_beats[0] + window_stream_beats[4] + window_stream_beats[8] + window_stream_beats[12];
      share[0] = real'(window_stream_beats[0]) / real'(total);
      share[1] = real'(window_stream_beats[4]) / real'(total);
      share[2] = real'(window_stream_beats[8] + window_stream_beats[12]) / real'(total);
      target[0] = 0.25;
      target[1] = 0.25;
      target[2] = 0.5;
      note($sformatf("DWRR shares over %0d beats: %0.4f %0.4f %0.4f for quanta 132 132 264", total, share[0], share[1],
                     share[2]));
      if (total < window_cycles - 8)
        fail($sformatf("port 0 moved %0d beats in %0d cycles with three backlogged queues", total, window_cycles));
      for (int q = 0; q < 3; q++)
        if (share[q] < target[q] - 0.03 || share[q] > target[q] + 0.03)
          fail($sformatf("queue %0d took %0.4f of the port, quantum share %0.2f", q + 1, share[q], target[q]));

      // a backlogged stream disabled while the others send
      map_write(4, 0, 0, 2, 32);
      cycles(1200);
      stop_feed();
      drain("disabled backlogged stream");
      map_write(4, 1, 0, 2, 32);
      cycles(40);
      j = send(1, 0, DT_RAW8, 26);
      wait_received(j);
      drain("stream enabled again");

      // Port 1 with the last VC of every link, each in a queue that no other stream of its
      // link uses, and quanta 1:2:1:2
      clear_feed();
      open_stream(3, 1, 0, 32);
      open_stream(7, 1, 3, 32);
      open_stream(11, 1, 4, 32);
      open_stream(15, 1, 7, 32);
      quantum_write(1, 0, 132);
      quantum_write(1, 3, 264);
      quantum_write(1, 4, 132);
      quantum_write(1, 7, 264);
      feed_stream[3] = 1;
      feed_stream[7] = 1;
      feed_stream[11] = 1;
      feed_stream[15] = 1;
      feed_words[0] = 40;
      feed_words[1] = 26;
      feed_words[2] = 48;
      feed_words[3] = 32;
      for (int l = 0; l < LINKS; l++)
        feed_gap[l] = 0;
      start_feed();
      cycles(1500);
      window_cycles = 8 * (132 + 264 + 132 + 264);
      for (int s = 0; s < STREAMS; s++)
        window_stream_beats[s] = 0;
      window_low = cyc + 2;
      window_high = window_low + window_cycles;
      while (cyc < window_high + 2)
        @(negedge core_clk);
      total = window_stream_beats[3] + window_stream_beats[7] + window_stream_beats[11] + window_stream_beats[15];
      note($sformatf("port 1 DWRR shares over %0d beats: %0.4f %0.4f %0.4f %0.4f for quanta 132 264 132 264", total,
                     real'(window_stream_beats[3]) / real'(total), real'(window_stream_beats[7]) / real'(total),
                     real'(window_stream_beats[11]) / real'(total), real'(window_stream_beats[15]) / real'(total)));
      if (total < window_cycles - 8)
        fail($sformatf("port 1 moved %0d beats in %0d cycles with four backlogged queues", total, window_cycles));
      for (int l = 0; l < LINKS; l++) begin
        share[0] = real'(window_stream_beats[4 * l + 3]) / real'(total);
        share[1] = (l % 2 == 0) ? 1.0 / 6.0 : 2.0 / 6.0;
        if (share[0] < share[1] - 0.03 || share[0] > share[1] + 0.03)
          fail($sformatf("stream %0d took %0.4f of port 1, quantum share %0.3f", 4 * l + 3, share[0], share[1]));
      end
      stop_feed();
      drain("port 1 shares");
      set_idle_rule(0);
      check_counters("dwrr");
    endtask

    // Queue X (quantum 12) holds three 8-beat packets, so its deficit is -4 after two of them. A
    // one-word packet for queue Y (quantum 8) arrives while they leave, at a different cycle in
    // each trial. Where Y is picked between X's second and third packet, X needs a refill for its
    // third. With ready high the port must not idle until X's last packet has left.
    static task automatic test_pick_refill();
      Job order[$];
      Job x [3];
      Job y;
      Job j;
      longint start;
      int between;
      int last_x;
      int position;
      int idle;
      open_stream(1, 0, 1, 2);
      open_stream(5, 0, 1, 2);
      open_stream(9, 0, 1, 2);
      open_stream(13, 0, 2, 1);
      quantum_write(0, 1, 12);
      quantum_write(0, 2, 8);
      set_both_ready(READY_HIGH);
      between = 0;
      for (int trial = 0; trial < 16; trial++) begin
        for (int l = 0; l < 3; l++)
          x[l] = make_packet(l, 1, DT_RAW8, 16);
        y = make_packet(3, 1, DT_FS, 1);
        start = cyc + 8;
        for (int l = 0; l < 3; l++)
          send_at(x[l], start);
        send_at(y, start + 20 + trial);
        for (int l = 0; l < 3; l++)
          wait_received(x[l]);
        wait_received(y);

        // departure order
        order.delete();
        for (int l = 0; l < 3; l++)
          order.push_back(x[l]);
        order.push_back(y);
        order.sort() with (item.first_edge);
        last_x = 0;
        for (int i = 0; i < 4; i++)
          if (order[i] != y)
            last_x = i;
        position = 0;
        for (int i = 0; i < 4; i++)
          if (order[i] == y)
            position = i;
        if (position == 2)
          between++;

        // back to back up to X's last packet
        for (int i = 1; i <= last_x; i++) begin
          j = order[i - 1];
          idle = int'(order[i].first_edge - j.first_edge) - (j.words.size() + 1) / 2;
          if (idle != 0)
            fail($sformatf("trial %0d: %0d idle cycles at port 0 before stream %0d sequence %0d, whose last word came at edge %0d, with ready high (Y's word at edge %0d, leaving %0d of 4)",
                           trial, idle, order[i].stream, order[i].seq, order[i].last_edge, y.last_edge, position + 1));
        end
        drain($sformatf("trial %0d of a pick that needs a refill", trial));
      end
      note($sformatf("the one-word packet left between the second and third packet of queue X in %0d of 16 trials",
                     between));
      if (between == 0)
        fail("the one-word packet never left between the second and third packet of queue X");
      check_counters("pick refill");
    endtask

    // AHB-LITE SLAVE

    static task automatic test_ahb();
      logic [31:0] value;
      AhbOp ops[$];
      AhbOp op;
      Job j;
      logic [11:0] unmapped[$];
      logic [31:0] patterns[$];

      check_registers("reset values");

      // transfers refused at once
      for (int size = 0; size < 8; size++)
        if (size != 2) begin
          op = ahb_op(AHB_XFER, 0, ADDR_ID, '0);
          op.size = 3'(size);
          ahb_run(op);
          check_response(op, RESP_REFUSED, $sformatf("ID read of size %0d", size));
          op = ahb_op(AHB_XFER, 1, ADDR_TIMEOUT, 32'h0000_0155);
          op.size = 3'(size);
          ahb_run(op);
          check_response(op, RESP_REFUSED, $sformatf("TIMEOUT write of size %0d", size));
        end
      unmapped = '{12'h001, 12'h002, 12'h003, 12'h00A, 12'h041, 12'h10E, 12'h303,
                   12'h00C, 12'h010, 12'h020, 12'h03C, 12'h208, 12'h20C, 12'h280, 12'h2FC,
                   12'h340, 12'h344, 12'h3FC, 12'h400, 12'h7F0, 12'h800, 12'hFFC};
      if (queues < 16) begin
        unmapped.push_back(addr_quantum(0, queues));
        unmapped.push_back(addr_quantum(0, 15));
        unmapped.push_back(addr_quantum(1, queues));
        unmapped.push_back(addr_quantum(1, 15));
      end
      for (int i = 0; i < unmapped.size(); i++) begin
        op = ahb_op(AHB_XFER, 0, unmapped[i], '0);
        ahb_run(op);
        check_response(op, RESP_REFUSED, $sformatf("read of %h", unmapped[i]));
        op = ahb_op(AHB_XFER, 1, unmapped[i], 32'hFFFF_FFFF);
        ahb_run(op);
        check_response(op, RESP_REFUSED, $sformatf("write of %h", unmapped[i]));
      end
      reg_write(ADDR_ID, 32'h0, RESP_REFUSED, "ID write");
      reg_write(ADDR_CONFIG, 32'h0, RESP_REFUSED, "CONFIG write");
      reg_write(addr_status(3), 32'h01FF_01FF, RESP_REFUSED, "STATUS[3] write");
      reg_write(addr_status(15), 32'h01FF_01FF, RESP_REFUSED, "STATUS[15] write");
      check_registers("after refused transfers");

      // TIMEOUT, unlisted bits and quantum limits
      reg_write(ADDR_TIMEOUT, 32'hFFFF_1234, RESP_OKAY, "TIMEOUT write with upper bits");
      m_timeout = 32'h1234;
      if (map_refused(11, 32'hFEE0_F0EE, 0))
        fail("bench: MAP[11] pattern breaks a rule");
      reg_write(addr_map(11), 32'hFEE0_F0EE, RESP_OKAY, "MAP[11] write with unlisted bits");
      m_port[11] = 0;
      m_queue[11] = 0;
      m_vc_map[11] = 7;
      m_alloc[11] = 9'h0E0;
      expect_read(ADDR_TIMEOUT, m_timeout, "TIMEOUT");
      expect_read(addr_map(11), model_map(11), "MAP[11]");
      run_reads("unlisted bits");
      map_write(11, 0, 1, 11 % queues, 0);
      timeout_write(0);
      timeout_write(TIMEOUT_RESET);
      quantum_write(0, 3, 4);
      quantum_write(0, 3, 3);
      quantum_write(0, 3, 0);
      quantum_write(1, 7, 32'hFFFF);
      quantum_write(1, 7, 32'h0001_0404);
      quantum_write(0, 3, QUANTUM_RESET);
      quantum_write(1, 7, QUANTUM_RESET);

      // every bit of every quantum, set and cleared
      patterns = '{32'h0000_FFFF, 32'hFFFF_5555, 32'h0000_AAAA, 32'h0000_0F0F, 32'h0000_F0F0, QUANTUM_RESET};
      foreach (patterns[k]) begin
        for (int p = 0; p < PORTS; p++)
          for (int q = 0; q < queues; q++)
            quantum_write(p, q, patterns[k] ^ ((k < 5) ? 32'(q + 16 * p) : 32'd0));
        for (int p = 0; p < PORTS; p++)
          for (int q = 0; q < queues; q++)
            expect_read(addr_quantum(p, q), m_quantum[p][q], $sformatf("QUANTUM%0d[%0d]", p, q));
        run_reads($sformatf("quantum pattern %0d", k));
      end

      // IDLE, BUSY, SEQ and back-to-back transfers
      ops.delete();
      ops.push_back(ahb_op(AHB_IDLE, 0, ADDR_ID, '0));
      ops.push_back(ahb_op(AHB_XFER, 0, ADDR_ID, '0));
      ops.push_back(ahb_op(AHB_BUSY, 1, ADDR_TIMEOUT, '0));
      ops.push_back(ahb_op(AHB_XFER, 1, ADDR_TIMEOUT, 32'h0000_0155));
      ops.push_back(ahb_op(AHB_XFER, 0, ADDR_TIMEOUT, '0));
      ops.push_back(ahb_op(AHB_SEQ, 0, ADDR_TIMEOUT, '0));
      ops.push_back(ahb_op(AHB_IDLE, 1, ADDR_TIMEOUT, 32'h0000_0999));
      ops.push_back(ahb_op(AHB_XFER, 1, addr_quantum(1, 1), 32'h0000_0200));
      ops.push_back(ahb_op(AHB_XFER, 0, addr_quantum(1, 1), '0));
      ops.push_back(ahb_op(AHB_XFER, 0, ADDR_ID, '0));
      ops.push_back(ahb_op(AHB_SEQ, 1, addr_map(9), map_word(0, 1, 1, 3)));
      ops.push_back(ahb_op(AHB_XFER, 0, addr_map(9), '0));
      ops.push_back(ahb_op(AHB_XFER, 0, ADDR_CONFIG, '0));
      ops.push_back(ahb_op(AHB_IDLE, 0, ADDR_CONFIG, '0));
      if (map_refused(9, map_word(0, 1, 1, 3), 0))
        fail("bench: MAP[9] pattern breaks a rule");
      for (int i = 0; i < ops.size(); i++)
        ahb_queue.push_back(ops[i]);
      ahb_wait(ops[ops.size() - 1]);
      for (int i = 0; i < ops.size(); i++)
        if (ops[i].kind == AHB_XFER || ops[i].kind == AHB_SEQ)
          check_response(ops[i], RESP_OKAY, $sformatf("back-to-back transfer %0d", i));
      if (ops[1].rdata != ID_VALUE)
        fail($sformatf("back-to-back ID read gives %h", ops[1].rdata));
      if (ops[4].rdata != 32'h155 || ops[5].rdata != 32'h155)
        fail($sformatf("TIMEOUT read right after its write gives %h and %h", ops[4].rdata, ops[5].rdata));
      if (ops[8].rdata != 32'h200)
        fail($sformatf("QUANTUM1[1] read right after its write gives %h", ops[8].rdata));
      if (ops[11].rdata != map_word(0, 1, 1, 3))
        fail($sformatf("MAP[9] read right after its write gives %h", ops[11].rdata));
      m_timeout = 32'h155;
      m_quantum[1][1] = 32'h200;
      m_port[9] = 1;
      m_queue[9] = 1;
      m_alloc[9] = 3;

      // HREADY from another slave: address phases wait, write data belongs to its own phase
      ops.delete();
      op = ahb_op(AHB_OTHER, 1, ADDR_TIMEOUT, 32'hDEAD_BEEF);
      op.other_waits = 3;
      ops.push_back(op);
      ops.push_back(ahb_op(AHB_XFER, 1, ADDR_TIMEOUT, 32'h0000_0777));
      op = ahb_op(AHB_OTHER, 0, ADDR_ID, '0);
      op.other_waits = 2;
      ops.push_back(op);
      ops.push_back(ahb_op(AHB_XFER, 0, ADDR_TIMEOUT, '0));
      op = ahb_op(AHB_OTHER, 1, ADDR_TIMEOUT, 32'h0000_BEEF);
      ops.push_back(op);
      ops.push_back(ahb_op(AHB_XFER, 0, ADDR_TIMEOUT, '0));
      for (int i = 0; i < ops.size(); i++)
        ahb_queue.push_back(ops[i]);
      ahb_wait(ops[ops.size() - 1]);
      check_response(ops[1], RESP_OKAY, "TIMEOUT write behind another slave's wait states");
      check_response(ops[3], RESP_OKAY, "TIMEOUT read behind another slave's wait states");
      check_response(ops[5], RESP_OKAY, "TIMEOUT read after another slave's write");
      if (ops[3].rdata != 32'h777 || ops[5].rdata != 32'h777)
        fail($sformatf("TIMEOUT written behind another slave reads %h and %h", ops[3].rdata, ops[5].rdata));
      m_timeout = 32'h777;

      // MAP rules
      map_write(9, 0, 1, 9 % queues, 257);
      map_write(2, 0, 0, 2, 200);
      map_write(3, 0, 0, 3, 57);
      map_write(3, 0, 0, 3, 56);
      map_write(3, 0, 0, 3, 0);
      if (queues < 16) begin
        map_write(2, 0, 0, queues, 200);
        map_write(2, 0, 0, 15, 0);
      end
      map_write(2, 0, 0, 2, 100);
      quantum_write(0, 2, 403);
      quantum_write(0, 2, 404);
      map_write(6, 0, 0, 2, 101);
      map_write(6, 0, 0, 2, 100);
      quantum_write(0, 2, 403);
      map_write(6, 0, 0, 6, 100);
      map_write(6, 0, 0, 6, 0);
      map_write(2, 0, 0, 2, 0);
      quantum_write(0, 2, QUANTUM_RESET);
      map_write(9, 1, 1, 1, 3);
      wait_grants(9);
      map_write(9, 1, 1, 1, 4);
      map_write(9, 1, 0, 1, 3);
      map_write(9, 1, 1, 2, 3);
      map_write(9, 1, 1, 1, 3);
      map_write(9, 0, 1, 1, 3);
      map_write(9, 0, 1, 1, 3);

      // grants on enable
      map_write(10, 1, 1, 10 % queues, 10);
      wait_grants(10);
      map_write(10, 0, 1, 10 % queues, 10);
      map_write(10, 0, 1, 10 % queues, 16);
      cycles(40);
      if (held[2][2] != 10)
        fail($sformatf("stream 10 holds %0d credits, 10 before it was enabled again", held[2][2]));
      map_write(10, 1, 1, 10 % queues, 16);
      wait_grants(10);
      map_write(10, 0, 1, 10 % queues, 16);
      map_write(10, 0, 1, 10 % queues, 12);
      map_write(10, 1, 1, 10 % queues, 16);
      cycles(40);
      if (held[2][2] != 16)
        fail($sformatf("stream 10 holds %0d credits after enabling again, allocation 16", held[2][2]));

      // rule b while the stream holds cells
      set_ready(1, READY_LOW);
      j = send(2, 2, DT_RAW8, 20);
      wait_job(j);
      cycles(30);
      reg_read(addr_status(10), value, RESP_OKAY, "STATUS[10] read");
      if (value[24:16] != 16 || value[8:0] < 1 || value[8:0] > 3 || value[31:25] != 0 || value[15:9] != 0)
        fail($sformatf("STATUS[10] reads %h with one 3-cell packet held behind a port at ready low", value));
      map_write(10, 0, 1, 10 % queues, 16);
      map_write(10, 0, 0, 10 % queues, 16, 1);
      map_write(10, 0, 1, (10 + 1) % queues, 16, 1);
      set_ready(1, READY_HIGH);
      wait_received(j);
      drain("rule b");
      map_write(10, 0, 0, 10 % queues, 16);
      map_write(10, 0, 1, 10 % queues, 16);

      // counters clear on write
      expect_read(addr_counter(10, COUNT_PACKETS), 1, "PACKETS[10]");
      expect_read(addr_sent(1), 1, "SENT[1]");
      run_reads("counters");
      reg_write(addr_counter(10, COUNT_PACKETS), 32'h1234_5678, RESP_OKAY, "PACKETS[10] clear");
      reg_write(addr_sent(1), 32'h0, RESP_OKAY, "SENT[1] clear");
      joblog[10].q.delete();
      rx_good[10] = 0;
      rx_port[1] = 0;
      check_registers("end of AHB test");
    endtask

    // VC REMAP

    static task automatic test_remap();
      Job j;
      Job held_job;
      logic [31:0] value;

      check_registers("reset values");

      // streams on their own VCs, 2 and 6 both on VC 2 of port 0
      open_stream(2, 0, 2, 32);
      open_stream(6, 0, 6, 32);
      open_stream(9, 1, 1, 32);
      feed_stream[2] = 1;
      feed_stream[6] = 1;
      feed_stream[9] = 1;
      feed_max_words[2] = 120;
      feed_max_words[6] = 120;
      set_both_ready(READY_RANDOM, 80);
      start_feed();
      cycles(300);

      // links 0 and 1 on VC 0 into port 0, remapped to VCs 0 and 2, in mid traffic
      map_write(0, 1, 0, 0, 32, 0, 3'b100);
      map_write(4, 1, 0, 4, 32, 0, 3'b110);
      wait_grants(0);
      wait_grants(4);
      feed_stream[0] = 1;
      feed_stream[4] = 1;
      cycles(2000);
      stop_feed();
      drain("remapped streams in mid traffic");
      for (int s = 0; s < 8; s += 4)
        if (rx_good[s] < 10)
          fail($sformatf("stream %0d sent only %0d packets in mid traffic", s, rx_good[s]));

      // rule a on each bit of [14:12], with the streams enabled and empty
      for (int b = 0; b < 3; b++) begin
        map_write(0, 1, 0, 0, 32, 0, 3'b100 ^ (1 << b));
        map_write(4, 1, 0, 4, 32, 0, 3'b110 ^ (1 << b));
      end

      // rule b on each bit, with stream 4 disabled and its packet held behind port 0
      set_ready(0, READY_LOW);
      j = send(1, 0, DT_RAW8, 20);
      wait_job(j);
      cycles(30);
      map_write(4, 0, 0, 4, 32, 0, 3'b110);
      reg_read(addr_status(4), value, RESP_OKAY, "STATUS[4] read");
      if (value[8:0] == 0)
        fail($sformatf("STATUS[4] reads %h with a 3-cell packet held behind port 0", value));
      for (int b = 0; b < 3; b++)
        map_write(4, 0, 0, 4, 32, 1, 3'b110 ^ (1 << b));
      map_write(4, 0, 0, 4, 32, 1, 3'b110);
      set_ready(0, READY_HIGH);
      wait_received(j);
      drain("rule b on the VC map");

      // The five beats of a packet wait in the egress after both its cells are freed. A remap
      // then is accepted and must not reach them.
      map_write(4, 1, 0, 4, 32, 0, 3'b110);
      wait_grants(4);
      set_ready(0, READY_LOW);
      held_job = send(1, 0, DT_RAW10, 10);
      wait_job(held_job);
      cycles(40);
      map_write(4, 0, 0, 4, 32, 0, 3'b110);
      expect_read(addr_status(4), {7'd0, 9'(m_granted[4]), 16'd0}, "STATUS[4]");
      run_reads("beats of freed cells waiting at port 0");
      map_write(4, 0, 0, 4, 32, 0, 3'b101);
      if (seen_valid[0] != 1'b1 || seen_vc[0] != 2'd2 || held_job.seen)
        fail($sformatf("port 0 valid %0d VC %0d before ready rises, with stream 4's packet waiting", seen_valid[0],
                       seen_vc[0]));
      set_ready(0, READY_HIGH);
      wait_received(held_job);
      drain("beats read before a remap");

      // remaps after the streams drain, then traffic again
      // Stream 0 keeps its own VC, because its output VC bits are set without bit 14.
      map_write(0, 0, 0, 0, 32, 0, 3'b100);
      map_write(0, 1, 0, 0, 32, 0, 3'b011);
      map_write(4, 1, 0, 4, 32, 0, 3'b101);
      map_write(9, 0, 1, 1, 32);
      map_write(9, 1, 1, 1, 32, 0, 3'b111);
      wait_grants(0);
      wait_grants(4);
      wait_grants(9);
      set_both_ready(READY_RANDOM, 80);
      start_feed();
      cycles(1500);
      stop_feed();
      drain("traffic after the remaps");
      check_registers("after the remaps");

      // a core reset clears the VC maps
      core_reset_alone();
      check_registers("after a core reset");
      open_stream(4, 0, 4, 32);
      open_stream(9, 1, 1, 32);
      void'(send(1, 0, DT_RAW12, 30));
      void'(send(2, 1, DT_RAW12, 30));
      drain("own VCs after a core reset");
      check_counters("remap");
    endtask

    // COUNTER SATURATION

    static task automatic saturate(int link, int vc, int count, int end_kind, int outcome);
      int remaining;
      Job j;
      remaining = count;
      while (remaining > 0) begin
        while (link_jobs[link].q.size() < 3 && remaining > 0) begin
          j = make_packet(link, vc, DT_FS, 1, end_kind, outcome);
          send_job(j);
          remaining--;
        end
        @(negedge core_clk);
      end
    endtask

    static task automatic test_saturation();
      timeout_write(64);
      open_stream(0, 0, 0, 8);
      map_write(0, 0, 0, 0, 8);
      open_stream(5, 0, 5 % queues, 16);
      open_stream(10, 1, 10 % queues, 16);
      open_stream(15, 1, 15 % queues, 16);
      set_both_ready(READY_HIGH);
      cycles(4);
      fork
        saturate(0, 0, 65540, END_GOOD, OUT_GOOD);
        saturate(1, 1, 65540, END_ERR, OUT_ERROR);
        saturate(2, 2, 65540, END_NONE, OUT_TRUNC);
      join
      drain("saturation of drops, errors and truncations", 200000);
      saturate(3, 3, 65540, END_GOOD, OUT_GOOD);
      drain("saturation of packets", 200000);
      check_counters("saturated counters");
      clear_counters();
      check_counters("counters cleared");
    endtask

    // CORE RESET

    static task automatic test_reset_core();
      AhbOp op;
      AhbOp after;
      AhbOp late;
      longint base;
      real asserted;
      longint span;
      open_stream(0, 0, 0, 64);
      open_stream(5, 0, 5 % queues, 64);
      open_stream(10, 1, 10 % queues, 64);
      open_stream(15, 1, 15 % queues, 64);
      feed_stream[0] = 1;
      feed_stream[5] = 1;
      feed_stream[10] = 1;
      feed_stream[15] = 1;
      feed_max_words[0] = 300;
      feed_max_words[5] = 300;
      feed_max_words[10] = 300;
      feed_max_words[15] = 300;
      feed_error_percent = 10;
      set_both_ready(READY_RANDOM, 75);
      start_feed();
      cycles(700);

      // core reset alone in mid-traffic, with words at the link pins throughout
      feed_on = 0;
      @(negedge core_clk);
      #1;
      away_from_edges();
      asserted = $realtime;
      assert_core_reset();
      for (int l = 0; l < LINKS; l++)
        send_raw(l, 14, 1);
      #(RESET_NS);
      away_from_edges();
      want_core_rst_n = 1'b1;
      -> apply_inputs;
      base = fedge;
      op = ahb_op(AHB_XFER, 1, ADDR_TIMEOUT, 32'h0000_0123);
      access_at_edge(op, base, 1);
      ahb_wait(op);
      check_response(op, RESP_EITHER, "TIMEOUT write in the first cycle after a core reset");
      if (op.err && op.waits != 0)
        fail("ERROR in the first cycle after a core reset came after wait states");
      if (!op.err)
        m_timeout = 32'h123;
      fabric_cycles(4);
      check_registers("after a core reset in mid-traffic");

      // transfers during a core reset are refused at once
      away_from_edges();
      asserted = $realtime;
      base = fedge;
      assert_core_reset();
      op = ahb_op(AHB_XFER, 0, ADDR_ID, '0);
      access_at_edge(op, base, 3);
      ahb_wait(op);
      check_response(op, RESP_REFUSED, "ID read from edge 3 of a core reset");
      op = ahb_op(AHB_XFER, 1, addr_map(0), map_word(1, 0, 0, 8));
      ahb_run(op);
      if (op.accept_edge <= base + 7)
        check_response(op, RESP_REFUSED, "MAP[0] write during a core reset");
      while ($realtime < asserted + RESET_NS)
        #1;
      away_from_edges();
      want_core_rst_n = 1'b1;
      -> apply_inputs;
      fabric_cycles(6);
      expect_read(addr_map(0), model_map(0), "MAP[0]");
      run_reads("after writes during a core reset");

      // a core reset in each cycle of a bridge write
      op = ahb_op(AHB_XFER, 1, ADDR_TIMEOUT, 32'h0000_0200);
      ahb_run(op);
      check_response(op, RESP_OKAY, "TIMEOUT write");
      span = op.done_cyc - op.accept_cyc;
      note($sformatf("a bridge write takes %0d core cycles from its address phase", span));
      for (int k = 0; k <= span + 2; k++) begin
        op = ahb_op(AHB_XFER, 1, ADDR_TIMEOUT, 32'h0000_0300 + k);
        ahb_queue.push_back(op);
        while (!op.accepted && !op.done)
          @(negedge core_clk);
        repeat (k) @(negedge core_clk);
        #1;
        away_from_edges();
        asserted = $realtime;
        base = fedge;
        assert_core_reset();
        ahb_wait(op);
        if (op.done_edge > base + 10 && op.accept_edge <= base + 2)
          fail($sformatf("offset %0d: a transfer taken at edge %0d after a core reset's fall ended with %s at edge %0d, due by edge 10",
                         k, op.accept_edge - base, op.err ? "ERROR" : "OKAY", op.done_edge - base));
        if (op.accept_edge >= base + 3)
          check_response(op, RESP_REFUSED, $sformatf("offset %0d: write taken during a core reset", k));
        else if (op.done_edge > base)
          check_response(op, RESP_EITHER, $sformatf("offset %0d: write around a core reset", k));
        else
          check_response(op, RESP_OKAY, $sformatf("offset %0d: write before a core reset", k));
        while ($realtime < asserted + RESET_NS)
          #1;
        away_from_edges();
        want_core_rst_n = 1'b1;
        -> apply_inputs;
        base = fedge;
        after = ahb_op(AHB_XFER, 0, ADDR_TIMEOUT, '0);
        access_at_edge(after, base, 1);
        ahb_wait(after);
        check_response(after, RESP_EITHER, $sformatf("offset %0d: read at edge 1 after a core reset", k));
        if (after.err && after.waits != 0)
          fail($sformatf("offset %0d: ERROR at edge 1 after a core reset came after wait states", k));
        if (!after.err && after.rdata != TIMEOUT_RESET)
          fail($sformatf("offset %0d: TIMEOUT reads %h after a core reset around its write", k, after.rdata));
        late = ahb_op(AHB_XFER, 0, ADDR_TIMEOUT, '0);
        access_at_edge(late, base, 5);
        ahb_wait(late);
        check_response(late, RESP_OKAY, $sformatf("offset %0d: read at edge 5 after a core reset", k));
        if (!late.err && late.rdata != TIMEOUT_RESET)
          fail($sformatf("offset %0d: TIMEOUT reads %h at edge 5 after a core reset", k, late.rdata));
        fabric_cycles(2);
      end
      check_registers("after the core reset sweep");

      // traffic after reconfiguration
      open_stream(0, 0, 0, 64);
      open_stream(5, 0, 5 % queues, 64);
      open_stream(10, 1, 10 % queues, 64);
      open_stream(15, 1, 15 % queues, 64);
      start_feed();
      cycles(1000);
      stop_feed();
      drain("traffic after a core reset");
      check_registers("traffic after a core reset");
    endtask

    // A QUANTUM write of 3 is refused by the core. The core reset falls at a step of 2.5 ns
    // through the write, so that it meets the acknowledge and the verdict at every phase of the
    // fabric clock. An ID read follows the write back to back.
    static task automatic test_verdict_reset();
      AhbOp op;
      AhbOp next_op;
      AhbOp check;
      longint fall_base;
      longint rise_base;
      longint span;
      real asserted;
      real target;
      int okay_count;
      op = ahb_op(AHB_XFER, 1, addr_quantum(0, 3), 3);
      ahb_run(op);
      check_response(op, RESP_RULE, "QUANTUM0[3] write of 3");
      span = op.done_edge - op.accept_edge;
      note($sformatf("a refused QUANTUM write takes %0d fabric cycles from its address phase", span));
      okay_count = 0;
      for (int step = 0; step < 8 * (span + 2); step++) begin
        op = ahb_op(AHB_XFER, 1, addr_quantum(0, 3), 3);
        next_op = ahb_op(AHB_XFER, 0, ADDR_ID, '0);
        ahb_queue.push_back(op);
        ahb_queue.push_back(next_op);
        wait (op.accepted || op.done);
        target = fabric_edge_time(op.accept_edge) + 2.5 * real'(step);
        if (target > $realtime)
          #(target - $realtime);
        away_from_edges();
        asserted = $realtime;
        fall_base = fedge;
        assert_core_reset();
        rise_base = -1;
        fork
          ahb_wait(next_op);
          begin
            while ($realtime < asserted + RESET_NS)
              #1;
            away_from_edges();
            want_core_rst_n = 1'b1;
            -> apply_inputs;
            rise_base = fedge;
          end
        join

        // the refused write
        if (!op.err) begin
          okay_count++;
          fail($sformatf("step %0d: refused QUANTUM0[3] write ended OKAY, the core reset fell %0.1f ns after its address phase and %0d edges before its end",
                         step, asserted - fabric_edge_time(op.accept_edge), op.done_edge - fall_base));
        end
        if (op.done_edge > fall_base + 10 && op.accept_edge <= fall_base + 2)
          fail($sformatf("step %0d: refused write taken at edge %0d of a core reset's fall ended at edge %0d, due by edge 10",
                         step, op.accept_edge - fall_base, op.done_edge - fall_base));

        // the read behind it
        if (next_op.accept_edge > rise_base + 4) begin
          check_response(next_op, RESP_OKAY, $sformatf("step %0d: ID read after the refused write", step));
        end else if (next_op.accept_edge > rise_base) begin
          check_response(next_op, RESP_EITHER, $sformatf("step %0d: ID read after the refused write", step));
          if (next_op.err && next_op.waits != 0)
            fail($sformatf("step %0d: ERROR at edge %0d after the core reset's rise came after wait states", step,
                           next_op.accept_edge - rise_base));
        end else if (next_op.accept_edge >= fall_base + 3) begin
          check_response(next_op, RESP_REFUSED, $sformatf("step %0d: ID read after the refused write", step));
        end else begin
          check_response(next_op, RESP_EITHER, $sformatf("step %0d: ID read after the refused write", step));
        end
        if (!next_op.err && next_op.rdata != ID_VALUE)
          fail($sformatf("step %0d: ID read behind the refused write gives %h", step, next_op.rdata));

        // nothing written
        wait (fedge >= rise_base + 4);
        check = ahb_op(AHB_XFER, 0, addr_quantum(0, 3), '0);
        ahb_run(check);
        check_response(check, RESP_OKAY, $sformatf("step %0d: QUANTUM0[3] read after the core reset", step));
        if (check.rdata != QUANTUM_RESET)
          fail($sformatf("step %0d: QUANTUM0[3] reads %h after a refused write and a core reset", step, check.rdata));
      end
      note($sformatf("%0d of %0d refused writes ended OKAY", okay_count, 8 * (span + 2)));
      check_registers("after the verdict sweep");
    endtask

    // FABRIC RESET

    static task automatic test_reset_fabric();
      AhbOp op;
      AhbOp first;
      AhbOp check;
      longint base;
      real asserted;
      longint span;
      logic [31:0] old_value;
      logic [31:0] new_value;
      logic [31:0] pattern_a;
      logic [31:0] pattern_b;
      open_stream(0, 0, 0, 64);
      open_stream(4, 0, 4, 64);
      open_stream(8, 1, 8 % queues, 64);
      open_stream(12, 1, 12 % queues, 64);
      feed_stream[0] = 1;
      feed_stream[4] = 1;
      feed_stream[8] = 1;
      feed_stream[12] = 1;
      feed_max_words[0] = 200;
      feed_max_words[4] = 200;
      feed_max_words[8] = 200;
      feed_max_words[12] = 200;
      feed_error_percent = 10;
      set_both_ready(READY_RANDOM, 80);
      start_feed();
      cycles(400);

      // fabric reset alone in mid-traffic
      away_from_edges();
      asserted = $realtime;
      assert_fabric_reset();
      #(RESET_NS);
      away_from_edges();
      want_fabric_rst_n = 1'b1;
      -> apply_inputs;
      base = fedge;
      op = ahb_op(AHB_XFER, 1, ADDR_TIMEOUT, 32'h0000_0456);
      access_at_edge(op, base, 1);
      ahb_wait(op);
      if (op.err || op.waits != 0 || op.aborted)
        fail("a transfer at edge 1 after a fabric reset did not get OKAY with no wait state");
      first = ahb_op(AHB_XFER, 0, addr_map(0), '0);
      access_at_edge(first, base, 3);
      ahb_wait(first);
      check_response(first, RESP_OKAY, "MAP[0] read at edge 3 after a fabric reset");
      if (first.rdata != model_map(0))
        fail($sformatf("MAP[0] reads %h after a fabric reset", first.rdata));
      expect_read(ADDR_TIMEOUT, m_timeout, "TIMEOUT, written while the slave was in reset");
      run_reads("after a fabric reset");

      // the slave is still in reset at edge 2 after the rise
      for (int step = 1; step <= 2; step++) begin
        away_from_edges();
        assert_fabric_reset();
        #(RESET_NS);
        away_from_edges();
        want_fabric_rst_n = 1'b1;
        -> apply_inputs;
        base = fedge;
        op = ahb_op(AHB_XFER, 1, addr_quantum(step - 1, 6), 32'h0000_1357 + step);
        access_at_edge(op, base, step);
        ahb_wait(op);
        if (op.err || op.waits != 0 || op.aborted)
          fail($sformatf("a transfer at edge %0d after a fabric reset did not get OKAY with no wait state", step));
        first = ahb_op(AHB_XFER, 0, addr_quantum(step - 1, 6), '0);
        access_at_edge(first, base, 3);
        ahb_wait(first);
        check_response(first, RESP_OKAY, $sformatf("QUANTUM%0d[6] read at edge 3 after a fabric reset", step - 1));
        if (first.rdata != m_quantum[step - 1][6])
          fail($sformatf("QUANTUM%0d[6] reads %h after a write at edge %0d of a fabric reset's rise", step - 1,
                         first.rdata, step));
      end

      // a fabric reset in each cycle of a bridge write, to MAP and to QUANTUM
      pattern_a = map_word(0, 0, 3, 5);
      pattern_b = map_word(0, 1, 12 % queues, 10);
      for (int target = 0; target < 2; target++) begin
        op = (target == 0) ? ahb_op(AHB_XFER, 1, addr_map(14), pattern_a)
                           : ahb_op(AHB_XFER, 1, addr_quantum(1, 5), 32'h5A5A);
        ahb_run(op);
        check_response(op, RESP_OKAY, "sweep start");
        if (target == 0) begin
          m_port[14] = 0;
          m_queue[14] = 3;
          m_alloc[14] = 5;
        end else begin
          m_quantum[1][5] = 32'h5A5A;
        end
        span = op.done_cyc - op.accept_cyc;
        for (int k = 0; k <= span + 2; k++) begin
          if (target == 0) begin
            old_value = model_map(14);
            new_value = (old_value == pattern_a) ? pattern_b : pattern_a;
            if (map_refused(14, new_value, 0))
              fail("bench: MAP[14] pattern breaks a rule");
            op = ahb_op(AHB_XFER, 1, addr_map(14), new_value);
          end else begin
            old_value = m_quantum[1][5];
            new_value = (old_value == 32'h5A5A) ? 32'hA5A5 : 32'h5A5A;
            op = ahb_op(AHB_XFER, 1, addr_quantum(1, 5), new_value);
          end
          ahb_queue.push_back(op);
          while (!op.accepted && !op.done)
            @(negedge core_clk);
          repeat (k) @(negedge core_clk);
          #1;
          away_from_edges();
          asserted = $realtime;
          assert_fabric_reset();
          while ($realtime < asserted + RESET_NS)
            #1;
          away_from_edges();
          want_fabric_rst_n = 1'b1;
          -> apply_inputs;
          base = fedge;
          first = ahb_op(AHB_XFER, 0, op.addr, '0);
          access_at_edge(first, base, 3);
          ahb_wait(first);
          check_response(first, RESP_OKAY, $sformatf("offset %0d: read at edge 3 after a fabric reset", k));
          if (first.rdata != old_value && first.rdata != new_value)
            fail($sformatf("offset %0d: %h reads %h after a fabric reset during its write of %h over %h",
                           k, op.addr, first.rdata, new_value, old_value));
          fabric_cycles(4);
          check = ahb_op(AHB_XFER, 0, op.addr, '0);
          ahb_run(check);
          check_response(check, RESP_OKAY, "read after the sweep step");
          if (check.rdata != first.rdata)
            fail($sformatf("offset %0d: %h changed from %h to %h after the fabric reset", k, op.addr, first.rdata,
                           check.rdata));
          if (target == 0) begin
            m_port[14] = first.rdata[4];
            m_queue[14] = first.rdata[11:8];
            m_vc_map[14] = first.rdata[14:12];
            m_alloc[14] = first.rdata[24:16];
          end else begin
            m_quantum[1][5] = first.rdata[15:0];
          end
        end
      end
      stop_feed();
      drain("traffic through fabric resets");
      check_registers("after fabric resets");
    endtask

    // BOTH RESETS

    static function automatic int pick_free_stream(bit used [STREAMS]);
      int s;
      s = rnd() % STREAMS;
      while (used[s])
        s = (s + 1) % STREAMS;
      return s;
    endfunction

    static task automatic random_configuration(output int chosen [$]);
      bit used [STREAMS];
      int s;
      int port;
      int queue_number;
      int alloc;
      chosen.delete();
      for (int t = 0; t < STREAMS; t++) begin
        used[t] = 0;
        feed_stream[t] = 0;
      end
      for (int n = rnd_range(2, 4); n > 0; n--) begin
        s = pick_free_stream(used);
        used[s] = 1;
        port = rnd() % 2;
        queue_number = rnd() % queues;
        alloc = rnd_range(8, 64);
        if (m_quantum[port][queue_number] < 4 * 64 + 4 || rnd() % 2 == 0)
          quantum_write(port, queue_number, 4 * 64 + 4 + rnd() % 600);
        if (!map_refused(s, map_word(1, port, queue_number, alloc), 0)) begin
          map_write(s, 1, port, queue_number, alloc);
          chosen.push_back(s);
          feed_stream[s] = 1;
          feed_max_words[s] = min_int(8 * alloc, 240);
        end
      end
      timeout_write(rnd_range(200, 3000));
    endtask

    static task automatic test_reset_both();
      AhbOp op;
      AhbOp first;
      AhbOp late;
      longint base;
      real asserted;
      longint span;
      int chosen [$];
      int kind;

      op = ahb_op(AHB_XFER, 1, ADDR_TIMEOUT, 32'h0000_0321);
      ahb_run(op);
      check_response(op, RESP_OKAY, "TIMEOUT write");
      m_timeout = 32'h321;
      span = op.done_cyc - op.accept_cyc;
      feed_error_percent = 15;
      for (int k = 0; k <= span + 2; k++) begin
        random_configuration(chosen);
        for (int i = 0; i < chosen.size(); i++)
          wait_grants(chosen[i]);
        set_both_ready(READY_RANDOM, rnd_range(60, 100));
        start_feed();
        cycles(rnd_range(150, 400));

        // a write on the bridge when both resets fall
        kind = (chosen.size() > 0) ? rnd() % 3 : 0;
        if (kind == 0)
          op = ahb_op(AHB_XFER, 1, ADDR_TIMEOUT, rnd() & 32'hFFFF);
        else if (kind == 1)
          op = ahb_op(AHB_XFER, 1, addr_quantum(rnd() % 2, rnd() % queues), 32'hF000 + rnd() % 4096);
        else
          op = ahb_op(AHB_XFER, 0, addr_status(chosen[0]), '0);
        ahb_queue.push_back(op);
        while (!op.accepted && !op.done)
          @(negedge core_clk);
        repeat (k) @(negedge core_clk);
        #1;
        away_from_edges();
        feed_on = 0;
        asserted = $realtime;
        assert_core_reset();
        assert_fabric_reset();
        for (int l = 0; l < LINKS; l++)
          send_raw(l, 12, 1);
        while ($realtime < asserted + RESET_NS)
          #1;
        away_from_edges();
        want_core_rst_n = 1'b1;
        -> apply_inputs;
        want_fabric_rst_n = 1'b1;
        -> apply_inputs;
        base = fedge;
        first = ahb_op(AHB_XFER, 0, ADDR_TIMEOUT, '0);
        access_at_edge(first, base, 3);
        ahb_wait(first);
        check_response(first, RESP_EITHER, $sformatf("offset %0d: read at edge 3 after both resets", k));
        if (first.err && first.waits != 0)
          fail($sformatf("offset %0d: ERROR after both resets came after wait states", k));
        if (!first.err && first.rdata != TIMEOUT_RESET)
          fail($sformatf("offset %0d: TIMEOUT reads %h after both resets", k, first.rdata));
        late = ahb_op(AHB_XFER, 0, ADDR_TIMEOUT, '0);
        access_at_edge(late, base, 5);
        ahb_wait(late);
        check_response(late, RESP_OKAY, $sformatf("offset %0d: read at edge 5 after both resets", k));
        if (late.rdata != TIMEOUT_RESET)
          fail($sformatf("offset %0d: TIMEOUT reads %h at edge 5 after both resets", k, late.rdata));
        for (int i = 0; i < chosen.size(); i++) begin
          expect_read(addr_map(chosen[i]), model_map(chosen[i]), $sformatf("MAP[%0d]", chosen[i]));
          expect_read(addr_status(chosen[i]), 0, $sformatf("STATUS[%0d]", chosen[i]));
          expect_read(addr_counter(chosen[i], COUNT_PACKETS), 0, $sformatf("PACKETS[%0d]", chosen[i]));
          expect_read(addr_quantum(m_port[chosen[i]], m_queue[chosen[i]]), QUANTUM_RESET, "QUANTUM");
        end
        expect_read(addr_sent(0), 0, "SENT[0]");
        expect_read(addr_sent(1), 0, "SENT[1]");
        run_reads($sformatf("offset %0d: after both resets", k));
      end
      check_registers("after the reset sweep");

      // traffic after both resets
      random_configuration(chosen);
      for (int i = 0; i < chosen.size(); i++)
        wait_grants(chosen[i]);
      set_both_ready(READY_RANDOM, 85);
      start_feed();
      cycles(800);
      stop_feed();
      drain("traffic after both resets");
      check_registers("traffic after both resets");
    endtask

    // Both resets fall together. The fabric reset rises first and the core reset 20 to 60 ns
    // later, and the master starts a transfer at edge 3 after the fabric reset's rise, the first
    // edge at which the slave takes one. Reads and writes alternate over MAP[3], TIMEOUT and
    // QUANTUM0[0].
    static task automatic test_reset_both_first();
      AhbOp op;
      AhbOp check;
      longint fabric_base;
      longint core_base;
      longint taken;
      real asserted;
      real delay;
      bit write;
      int target;
      logic [11:0] addr;
      logic [31:0] reset_value;
      logic [31:0] value;
      logic [31:0] expect_value;
      string name;
      string access;
      string answer;
      int core_low;
      int core_rising;
      core_low = 0;
      core_rising = 0;
      for (int trial = 0; trial < 34; trial++) begin
        delay = 20.0 + 2.5 * real'(trial / 2);
        write = trial % 2;
        access = "read";
        if (write)
          access = "write";
        target = (trial / 2) % 3;
        case (target)
          0: begin
            addr = addr_map(3);
            reset_value = map_word(0, 0, 3, 0);
            value = map_word(0, 0, 3, 1 + trial);
            name = "MAP[3]";
          end
          1: begin
            addr = ADDR_TIMEOUT;
            reset_value = TIMEOUT_RESET;
            value = 32'h0000_0100 + trial;
            name = "TIMEOUT";
          end
          default: begin
            addr = addr_quantum(0, 0);
            reset_value = QUANTUM_RESET;
            value = 32'h0000_2000 + trial;
            name = "QUANTUM0[0]";
          end
        endcase

        // both resets, the fabric reset released first
        away_from_edges();
        asserted = $realtime;
        assert_core_reset();
        assert_fabric_reset();
        while ($realtime < asserted + RESET_NS)
          #1;
        away_from_edges();
        asserted = $realtime;
        want_fabric_rst_n = 1'b1;
        -> apply_inputs;
        fabric_base = fedge;
        core_base = -1;
        op = ahb_op(AHB_XFER, write, addr, write ? value : '0);
        fork
          begin
            access_at_edge(op, fabric_base, 3);
            ahb_wait(op);
          end
          begin
            while ($realtime < asserted + delay)
              #0.5;
            away_from_edges();
            want_core_rst_n = 1'b1;
            -> apply_inputs;
            core_base = fedge;
          end
        join

        // the transfer at edge 3
        taken = op.accept_edge - core_base;
        if (op.accept_edge != fabric_base + 3)
          fail($sformatf("trial %0d: %s transfer taken at edge %0d after the fabric reset's rise, not 3", trial, name,
                         op.accept_edge - fabric_base));
        if (taken <= 0) begin
          core_low++;
          check_response(op, RESP_RULE, $sformatf("trial %0d: %s %s with the core reset low at its address phase",
                                                  trial, name, access));
        end else if (taken <= 4) begin
          core_rising++;
          check_response(op, RESP_EITHER, $sformatf("trial %0d: %s transfer at edge %0d after the core reset's rise",
                                                    trial, name, taken));
        end else begin
          check_response(op, RESP_OKAY, $sformatf("trial %0d: %s transfer at edge %0d after the core reset's rise",
                                                  trial, name, taken));
        end
        if (!write && !op.err && op.rdata != reset_value)
          fail($sformatf("trial %0d: %s reads %h at edge %0d after the core reset's rise (%0.1f ns after the fabric reset's), reset value %h",
                         trial, name, op.rdata, taken, delay, reset_value));

        // the write's effect
        wait (fedge >= core_base + 4);
        check = ahb_op(AHB_XFER, 0, addr, '0);
        ahb_run(check);
        check_response(check, RESP_OKAY, $sformatf("trial %0d: %s read after both resets", trial, name));
        expect_value = (write && !op.err) ? value : reset_value;
        answer = "OKAY";
        if (op.err)
          answer = "ERROR";
        if (check.rdata != expect_value)
          fail($sformatf("trial %0d: %s reads %h after a %s with %s at edge %0d after the core reset's rise, expected %h",
                         trial, name, check.rdata, access, answer, taken, expect_value));
        if (check.rdata == value) begin
          case (target)
            0: m_alloc[3] = 1 + trial;
            1: m_timeout = value;
            default: m_quantum[0][0] = value;
          endcase
        end
      end
      note($sformatf("%0d transfers with the core reset low at their address phase, %0d at edges 1 to 4 after its rise",
                     core_low, core_rising));
      if (core_low == 0 || core_rising == 0)
        fail("the release sweep missed a case");
      check_registers("after the release sweep");
    endtask

    // OVERFLOW

    static task automatic core_reset_alone();
      real asserted;
      away_from_edges();
      asserted = $realtime;
      assert_core_reset();
      while ($realtime < asserted + RESET_NS)
        #1;
      away_from_edges();
      want_core_rst_n = 1'b1;
      -> apply_inputs;
      fabric_cycles(8);
    endtask

    // Three links send one-word packets back to back while the fourth sends long packets, so
    // the command FIFO backs up behind the appends and the long packets' chains wait in it.
    static task automatic burst_mix(string tag, int target);
      Job long_jobs[$];
      int lost;
      logic [5:0] types [4];
      types[0] = DT_FS;
      types[1] = DT_LS;
      types[2] = DT_LE;
      types[3] = DT_FE;
      for (int l = 0; l < LINKS; l++)
        if (l == target) begin
          long_jobs.push_back(send(l, 0, DT_RAW12, 120, END_GOOD, OUT_GOOD | OUT_TRUNC, CORRUPT_NONE, 6));
          long_jobs.push_back(send(l, 0, DT_RGB888, 97, END_GOOD, OUT_GOOD | OUT_TRUNC));
          long_jobs.push_back(send(l, 0, DT_RAW14, 150, END_GOOD, OUT_GOOD | OUT_TRUNC));
        end else begin
          for (int i = 0; i < 96; i++)
            void'(send(l, 0, types[(i + l) % 4], 1, END_GOOD, OUT_GOOD | OUT_TRUNC));
        end
      wait_links_idle();
      for (int l = 0; l < LINKS; l++)
        void'(send(l, 0, DT_YUV422, 18 + l, END_GOOD, OUT_GOOD, CORRUPT_NONE, 40));
      drain(tag);
      lost = 0;
      for (int i = 0; i < long_jobs.size(); i++)
        lost += !long_jobs[i].received;
      note($sformatf("%s: %0d of 3 long packets on link %0d were truncated", tag, lost, target));
    endtask

    static task automatic test_overflow();
      logic [5:0] types [4];
      logic [31:0] value;
      int truncated;
      Job big [LINKS];
      longint start;
      bit waiting;
      types[0] = DT_FS;
      types[1] = DT_LS;
      types[2] = DT_LE;
      types[3] = DT_FE;
      set_both_ready(READY_HIGH);

      // a packet of the full 256-cell allocation on each port
      open_stream(2, 0, 2, CELLS);
      open_stream(14, 1, 14 % queues, CELLS);
      void'(send(0, 2, DT_RAW8, 8 * CELLS));
      void'(send(0, 2, DT_LE, 1));
      void'(send(3, 2, DT_RAW12, 8 * CELLS - 1));
      void'(send(3, 2, DT_LE, 1));
      drain("packets of 256 cells", 40000);
      check_counters("packets of 256 cells");
      core_reset_alone();

      // Credit exhaustion with egress held off past the timeout. Each link's open packet waits
      // for credits that its stream's queued packets will free, so the timer must pause. A held
      // port has already issued the reads of its first cell, which frees it, so a link may get
      // one cell further.
      timeout_write(64);
      for (int v = 0; v < 4; v++) begin
        for (int l = 0; l < LINKS; l++)
          open_stream(4 * l + v, l / 2, (4 * l + v) % queues, 32);
        set_both_ready(READY_LOW);
        for (int l = 0; l < LINKS; l++) begin
          void'(send(l, v, DT_RGB888, 64));
          void'(send(l, v, DT_RAW12, 63));
          big[l] = send(l, v, DT_RAW14, 8 * 24 - l);
        end
        start = cyc;
        waiting = 0;
        while (!waiting && cyc - start < 3000) begin
          @(negedge core_clk);
          waiting = 1;
          for (int l = 0; l < LINKS; l++)
            if (!(link_cur[l] == big[l] && link_idx[l] >= 128 && link_idx[l] % 8 == 0 && held[l][v] == 0))
              waiting = 0;
        end
        if (!waiting)
          for (int l = 0; l < LINKS; l++)
            if (!(link_cur[l] == big[l] && link_idx[l] >= 128 && link_idx[l] % 8 == 0 && held[l][v] == 0))
              fail($sformatf("VC %0d: link %0d never ran out of credits inside its third packet (word %0d, %0d credits)",
                             v, l, link_idx[l], held[l][v]));
        cycles(5 * 64);
        set_both_ready(READY_HIGH);
        drain($sformatf("VC %0d: credit exhaustion behind a held port", v));

        // an open packet holding every cell of its stream is cut
        for (int l = 0; l < LINKS; l++) begin
          void'(send(l, v, DT_RAW8, 8 * 36, END_GOOD, OUT_TRUNC));
          void'(send(l, v, DT_RAW10, 11));
        end
        drain($sformatf("VC %0d: packets above the allocation", v));
      end
      check_counters("credit exhaustion");
      core_reset_alone();
      set_both_ready(READY_HIGH);

      // four links at full rate on one port
      open_stream(0, 0, 0, 64);
      open_stream(4, 0, 4, 64);
      open_stream(8, 0, 8 % queues, 64);
      open_stream(12, 0, 12 % queues, 64);
      set_both_ready(READY_HIGH);
      set_idle_rule(1);
      idle_slack = 24;
      for (int l = 0; l < LINKS; l++)
        for (int i = 0; i < 4; i++)
          void'(send(l, 0, DT_RAW8, 200));
      drain("four links on one port");

      // Odd lengths cost a half-filled beat, so four links at full rate offer just over two
      // beats a cycle. Any packet lost must then be a counted truncation.
      set_idle_rule(0);
      for (int l = 0; l < LINKS; l++)
        for (int i = 0; i < 6; i++)
          void'(send(l, 0, DT_RAW10, 33 + 2 * l, END_GOOD, OUT_GOOD | OUT_TRUNC));
      drain("four links on one port, odd lengths");
      check_counters("four links on one port");

      // each link overflowed inside a long packet, port 0
      for (int l = 0; l < LINKS; l++)
        burst_mix("port 0 bursts", l);
      check_counters("port 0 bursts");
      idle_slack = LATENCY_LIMIT;

      // links 2 and 3 back on port 1
      map_write(8, 0, 0, 8 % queues, 64);
      map_write(12, 0, 0, 12 % queues, 64);
      map_write(8, 0, 1, 8 % queues, 64);
      map_write(12, 0, 1, 12 % queues, 64);
      map_write(8, 1, 1, 8 % queues, 64);
      map_write(12, 1, 1, 12 % queues, 64);
      cycles(40);

      // port 1 over-offered with one-word packets while port 0 carries long ones
      truncated = 0;
      reg_read(addr_counter(8, COUNT_TRUNCATED), value, RESP_OKAY, "TRUNCATED[8] read");
      truncated -= value;
      reg_read(addr_counter(12, COUNT_TRUNCATED), value, RESP_OKAY, "TRUNCATED[12] read");
      truncated -= value;
      for (int i = 0; i < 6; i++)
        void'(send(0, 0, DT_RAW8, 200));
      for (int i = 0; i < 3; i++)
        void'(send(1, 0, DT_RAW10, 150));
      cycles(100);
      for (int l = 2; l < 4; l++)
        for (int i = 0; i < 64; i++)
          void'(send(l, 0, types[i % 4], 1, END_GOOD, OUT_GOOD | OUT_TRUNC));
      wait_links_idle();
      cycles(100);
      for (int l = 2; l < 4; l++) begin
        void'(send(l, 0, DT_RAW8, 100));
        for (int i = 0; i < 4; i++)
          void'(send(l, 0, types[i], 1, END_GOOD, OUT_GOOD, CORRUPT_NONE, 4));
      end
      drain("over-offered links");
      set_idle_rule(0);
      check_counters("overflow");
      reg_read(addr_counter(8, COUNT_TRUNCATED), value, RESP_OKAY, "TRUNCATED[8] read");
      truncated += value;
      reg_read(addr_counter(12, COUNT_TRUNCATED), value, RESP_OKAY, "TRUNCATED[12] read");
      truncated += value;
      note($sformatf("%0d of 128 one-word packets offered two a cycle to port 1 were truncated", truncated));
      if (truncated == 0)
        fail("128 one-word packets offered two a cycle for 64 cycles overflowed no staging FIFO");

      // each link overflowed inside a long packet, port 1
      map_write(0, 0, 0, 0, 64);
      map_write(4, 0, 0, 4, 64);
      map_write(0, 0, 1, 0, 64);
      map_write(4, 0, 1, 4, 64);
      map_write(0, 1, 1, 0, 64);
      map_write(4, 1, 1, 4, 64);
      cycles(40);
      for (int l = 0; l < LINKS; l++)
        burst_mix("port 1 bursts", l);
      check_counters("port 1 bursts");
    endtask

  endclass

endmodule
