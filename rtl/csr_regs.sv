// Configuration registers, packet counters and write checks, on the registers clock.
module csr_regs
  import bisque_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,

  input  logic                                access_valid,
  input  logic                                access_commit_next, // a commit follows in the next cycle
  input  logic                                access_sample,      // a read is sampled at the end of this cycle
  input  logic                                access_write,
  input  logic [9:0]                          access_address,   // word address
  input  logic [24:0]                         access_data,      // bits above the map fields unused
  output logic [31:0]                         access_read_data,
  output logic                                access_error,
  input  logic                                access_refused,   // access_error as registered a cycle earlier

  output logic [STREAMS-1:0]                  stream_enable,
  output logic [STREAMS-1:0]                  stream_port,
  output logic [STREAMS-1:0][3:0]             stream_queue,
  output logic [STREAMS-1:0][8:0]             stream_alloc,
  output logic [STREAMS-1:0]                  stream_remap,
  output logic [STREAMS-1:0][1:0]             stream_out_vc,
  output logic [PORTS-1:0][QUEUES-1:0][15:0]  quantum,
  output logic [15:0]                         timeout_cycles,
  output logic                                grant_valid,
  output logic [3:0]                          grant_stream,
  output logic [8:0]                          grant_cells,

  input  logic [STREAMS-1:0][8:0]             cells_in_use,
  input  logic [STREAMS-1:0][8:0]             granted,
  input  logic [LINKS-1:0]                    packet_event,
  input  logic [LINKS-1:0][1:0]               packet_event_vc,
  input  logic [LINKS-1:0][1:0]               packet_event_kind,
  input  logic [PORTS-1:0]                    packet_sent,

  output logic                                busy              // grant or event still to be applied
);

  localparam logic [31:0] ID_VALUE       = 32'hB15C_A602;
  localparam logic [31:0] CONFIG_VALUE   = {7'd0, 9'(CELLS), 11'd0, 5'(QUEUES)};
  localparam logic [15:0] TIMEOUT_RESET  = 16'd4096;
  localparam logic [15:0] QUANTUM_RESET  = 16'd1028;
  localparam int          COUNT_KINDS    = 4;   // good, error, truncated, dropped

  // REGISTERED ADDRESS DECODE
  // The access address holds from the bridge's capture to the commit. It is
  // copied in the first check cycle and decoded in the second, and the
  // bridge clocks both, so every select has settled a cycle before the
  // commit strobes and the read registers take it. The reset values decode
  // address 0, which is the access address after reset.
  logic [9:0]                          select_address;
  logic                                fixed_access;
  logic                                map_access;
  logic                                quantum_access;
  logic                                counter_access;
  logic                                sent_access;
  logic                                status_access;
  logic [1:0]                          fixed_index;
  logic                                quantum_port;
  logic                                sent_port;
  logic [STREAMS-1:0]                  stream_select;
  logic [PORTS-1:0][QUEUES-1:0]        quantum_select;   // one set beside each port's quanta
  logic [STREAMS-1:0][COUNT_KINDS-1:0] counter_select;
  logic [3:0]                          target_stream;

  assign target_stream = access_address[3:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_address <= '0;
      fixed_access   <= 1'b1;
      map_access     <= 1'b0;
      quantum_access <= 1'b0;
      counter_access <= 1'b0;
      sent_access    <= 1'b0;
      status_access  <= 1'b0;
      fixed_index    <= 2'd0;
      quantum_port   <= 1'b0;
      sent_port      <= 1'b0;
      stream_select  <= STREAMS'(1);
      quantum_select <= (PORTS * QUEUES)'(1);
      counter_select <= (STREAMS * COUNT_KINDS)'(1);
    end else begin
      select_address <= access_address;
      fixed_access   <= select_address[9:2] == 8'h00;
      map_access     <= select_address[9:4] == 6'h01;
      quantum_access <= select_address[9:5] == 5'h01;
      counter_access <= select_address[9:6] == 4'h1;
      sent_access    <= select_address[9:1] == 9'h040;
      status_access  <= select_address[9:4] == 6'h0C;
      fixed_index    <= select_address[1:0];
      quantum_port   <= select_address[4];
      sent_port      <= select_address[0];
      stream_select  <= STREAMS'(1) << select_address[3:0];
      for (int p = 0; p < PORTS; p++) begin
        for (int q = 0; q < QUEUES; q++) begin
          quantum_select[p][q] <= select_address[4:0] == 5'(p * 16 + q);
        end
      end
      counter_select <= (STREAMS * COUNT_KINDS)'(1) << select_address[5:0];
    end
  end

  // NEW MAP FIELDS
  logic       new_port;
  logic [3:0] new_queue;

  assign new_port  = access_data[4];
  assign new_queue = access_data[11:8];

  // WRITE DATA
  // The registers, and the check steps after the first, take the write
  // data from a copy made in the first check cycle, so the bridge's data
  // register drives only the first check stage. A read leaves the copy
  // alone.
  logic [24:0] write_data;
  logic        write_port;
  logic [3:0]  write_queue;
  logic [8:0]  write_alloc;
  logic [2:0]  write_vc_map;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_data <= '0;
    end else if (access_write) begin
      write_data <= access_data;
    end
  end

  assign write_port  = write_data[4];
  assign write_queue = write_data[11:8];
  assign write_alloc = write_data[24:16];
  assign write_vc_map = write_data[14:12];

  // WRITE CHECK PIPELINE
  // The access fields hold from the capture until the commit, and the bridge
  // takes the verdict in its third cycle after the capture. The checks are
  // therefore split over two free-running register stages and a last step
  // into the bridge's verdict register. The map and the quanta change only
  // at a commit, so every stage sees the state that the write will meet.

  // first stage, target fields and pair sums
  // The pair sums take every stream on the new port, the target included,
  // so that they do not wait for the address decode. The second stage
  // takes the target's own share back out. Each pair is added before the
  // port compare picks the sum, one of the two or zero, so the spread of
  // the new port bit runs beside the adder rather than ahead of it.
  logic [STREAMS-1:0]      on_port;
  logic [STREAMS-1:0]      stream_holds_cells;
  logic [7:0][9:0]         sum_pair_next;
  logic [PORTS-1:0][15:0][15:0] quantum_padded;

  for (genvar s = 0; s < STREAMS; s++) begin : g_on_port
    assign on_port[s]            = stream_port[s] == new_port;
    assign stream_holds_cells[s] = cells_in_use[s] != 9'd0;
  end

  for (genvar i = 0; i < 8; i++) begin : g_sum_pair
    logic [9:0] pair_both;

    assign pair_both = 10'(stream_alloc[2*i]) + 10'(stream_alloc[2*i+1]);

    always_comb begin
      case (on_port[2*i+1:2*i])
        2'b11:   sum_pair_next[i] = pair_both;
        2'b01:   sum_pair_next[i] = 10'(stream_alloc[2*i]);
        2'b10:   sum_pair_next[i] = 10'(stream_alloc[2*i+1]);
        default: sum_pair_next[i] = 10'd0;
      endcase
    end
  end

  for (genvar p = 0; p < PORTS; p++) begin : g_quantum_port_pad
    for (genvar q = 0; q < 16; q++) begin : g_quantum_queue_pad
      if (q < QUEUES) begin : g_used
        assign quantum_padded[p][q] = quantum[p][q];
      end else begin : g_unused
        assign quantum_padded[p][q] = 16'd0;
      end
    end
  end

  logic [7:0][9:0] sum_pair;
  logic            target_enable;
  logic            target_port;
  logic [3:0]      target_queue;
  logic [8:0]      target_alloc;
  logic            target_holds_cells;
  logic [8:0]      target_granted;
  logic [2:0]      target_vc_map;
  logic [PORTS-1:0][13:0] map_quarter;   // quarter quantum of the new queue, one per port

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_pair           <= '0;
      target_enable      <= 1'b0;
      target_port        <= 1'b0;
      target_queue       <= '0;
      target_alloc       <= '0;
      target_holds_cells <= 1'b0;
      target_granted     <= '0;
      target_vc_map      <= '0;
      map_quarter        <= '0;
    end else begin
      sum_pair           <= sum_pair_next;
      target_enable      <= stream_enable[target_stream];
      target_port        <= stream_port[target_stream];
      target_queue       <= stream_queue[target_stream];
      target_alloc       <= stream_alloc[target_stream];
      target_holds_cells <= stream_holds_cells[target_stream];
      target_granted     <= granted[target_stream];
      target_vc_map      <= {stream_remap[target_stream], stream_out_vc[target_stream]};
      for (int p = 0; p < PORTS; p++) begin
        map_quarter[p] <= quantum_padded[p][new_queue][15:2];
      end
    end
  end

  // second stage, half sums, own share, map rules and quantum rule
  // A queue's quantum must be at least four beats per cell of the largest
  // allocation mapped to it, plus four, which holds when every such
  // allocation is below a quarter of the quantum. Every write keeps the rule,
  // so a map write checks only its own stream against the quantum of its
  // new queue, and a quantum write checks every stream mapped to its queue.
  logic [1:0][11:0]   sum_half_next;
  logic [STREAMS-1:0] quantum_over;
  logic               quantum_over_next;
  logic [8:0]         own_share;
  logic [9:0]         alloc_delta_next;
  logic               placement_change;
  logic               alloc_change;
  logic               vc_map_change;
  logic               error_rules_next;

  for (genvar i = 0; i < 2; i++) begin : g_sum_half
    assign sum_half_next[i] = 12'(sum_pair[4*i]) + 12'(sum_pair[4*i+1])
                            + 12'(sum_pair[4*i+2]) + 12'(sum_pair[4*i+3]);
  end

  assign own_share        = (target_port == write_port) ? target_alloc : 9'd0;
  assign alloc_delta_next = 10'(write_alloc) - 10'(own_share);
  assign placement_change = (write_port != target_port) | (write_queue != target_queue);
  assign alloc_change     = write_alloc != target_alloc;
  assign vc_map_change    = write_vc_map != target_vc_map;
  assign error_rules_next = (target_enable & (placement_change | alloc_change | vc_map_change))
                          | (target_holds_cells & (placement_change | vc_map_change))
                          | (write_alloc > 9'(CELLS))
                          | (write_alloc < target_granted)
                          | ({1'b0, write_queue} >= 5'(QUEUES))
                          | (14'(write_alloc) >= map_quarter[write_port]);

  for (genvar s = 0; s < STREAMS; s++) begin : g_quantum_over
    assign quantum_over[s] = (stream_port[s] == select_address[4])
                           & (stream_queue[s] == select_address[3:0])
                           & (14'(stream_alloc[s]) >= write_data[15:2]);
  end

  assign quantum_over_next = (write_data[15:2] == 14'd0) | (|quantum_over);

  logic [1:0][11:0] sum_half;
  logic [9:0]       alloc_delta;   // new allocation minus own share, signed
  logic             error_rules;
  logic             quantum_error;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_half      <= '0;
      alloc_delta   <= '0;
      error_rules   <= 1'b0;
      quantum_error <= 1'b0;
    end else begin
      sum_half      <= sum_half_next;
      alloc_delta   <= alloc_delta_next;
      error_rules   <= error_rules_next;
      quantum_error <= quantum_over_next;
    end
  end

  // verdict step, port total
  // The 13-bit sum wraps the signed delta, and is exact because the true
  // total, with the target's own share taken out, lies in 0 to 8191.
  logic [12:0] port_total;
  logic        map_error;

  assign port_total = 13'(sum_half[0]) + 13'(sum_half[1]) + {{3{alloc_delta[9]}}, alloc_delta};
  assign map_error  = error_rules | (port_total > 13'(CELLS));

  assign access_error = access_write & ((map_access & map_error) | (quantum_access & quantum_error));

  // COMMIT STROBES
  // Each register group gets its write strobe from a flop set in the cycle
  // before the commit, so the commit only ANDs it with a registered select.
  // A map write still waits for the verdict, which is registered in the
  // bridge in that same cycle.
  logic              write_next;
  logic              timeout_commit;
  logic              map_commit;
  logic [PORTS-1:0]  quantum_commit;
  logic              counter_commit;
  logic [PORTS-1:0]  sent_commit;
  logic              map_accept;

  assign write_next = access_commit_next & access_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      timeout_commit <= 1'b0;
      map_commit     <= 1'b0;
      quantum_commit <= '0;
      counter_commit <= 1'b0;
      sent_commit    <= '0;
    end else begin
      timeout_commit <= write_next & fixed_access & (fixed_index == 2'd2);
      map_commit     <= write_next & map_access;
      counter_commit <= write_next & counter_access;
      for (int p = 0; p < PORTS; p++) begin
        quantum_commit[p] <= write_next & quantum_access & (quantum_port == 1'(p)) & !quantum_error;
        sent_commit[p]    <= write_next & sent_access & (sent_port == 1'(p));
      end
    end
  end

  assign map_accept = map_commit & !access_refused;

  // TIMEOUT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      timeout_cycles <= TIMEOUT_RESET;
    end else if (timeout_commit) begin
      timeout_cycles <= write_data[15:0];
    end
  end

  // STREAM MAP
  for (genvar s = 0; s < STREAMS; s++) begin : g_map
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        stream_enable[s] <= 1'b0;
        stream_port[s]   <= 1'((s * PORTS) / STREAMS);
        stream_queue[s]  <= 4'(s % QUEUES);
        stream_alloc[s]  <= 9'd0;
        stream_remap[s]  <= 1'b0;
        stream_out_vc[s] <= 2'd0;
      end else if (map_accept & stream_select[s]) begin
        stream_enable[s] <= write_data[0];
        stream_port[s]   <= write_data[4];
        stream_queue[s]  <= write_data[11:8];
        stream_alloc[s]  <= write_data[24:16];
        stream_remap[s]  <= write_data[14];
        stream_out_vc[s] <= write_data[13:12];
      end
    end
  end

  // QUANTA
  for (genvar p = 0; p < PORTS; p++) begin : g_quantum_port
    for (genvar q = 0; q < QUEUES; q++) begin : g_quantum_queue
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          quantum[p][q] <= QUANTUM_RESET;
        end else if (quantum_commit[p] & quantum_select[p][q]) begin
          quantum[p][q] <= write_data[15:0];
        end
      end
    end
  end

  // GRANT ON ENABLE
  // The grant is sent from its own registers, because the access fields are
  // placed with the bridge and credit return sits far from it.
  logic grant_next;

  assign grant_next = map_accept & write_data[0] & !target_enable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grant_valid  <= 1'b0;
      grant_stream <= '0;
      grant_cells  <= '0;
    end else begin
      grant_valid <= grant_next;
      if (grant_next) begin
        grant_stream <= target_stream;
        grant_cells  <= write_data[24:16];
      end
    end
  end

  // EVENT REGISTERS
  // The link events are registered beside the counters before they are
  // counted, because the ingress units sit far from the counters. A count
  // therefore lands one cycle after its event.
  logic [LINKS-1:0]      event_valid;
  logic [LINKS-1:0][1:0] event_vc;
  logic [LINKS-1:0][1:0] event_kind;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_valid <= '0;
      event_vc    <= '0;
      event_kind  <= '0;
    end else begin
      event_valid <= packet_event;
      for (int l = 0; l < LINKS; l++) begin
        if (packet_event[l]) begin
          event_vc[l]   <= packet_event_vc[l];
          event_kind[l] <= packet_event_kind[l];
        end
      end
    end
  end

  assign busy = grant_valid | (|event_valid);

  // PACKET COUNTERS
  // Each link reports at most one event a cycle, so each link and kind
  // shares one saturating incrementer among the link's four streams. A
  // clear in the same cycle as an event leaves the counter at one.
  logic [STREAMS-1:0][COUNT_KINDS-1:0][15:0] event_count;
  logic [LINKS-1:0][COUNT_KINDS-1:0][15:0]   event_selected;
  logic [LINKS-1:0][COUNT_KINDS-1:0][15:0]   event_incremented;
  logic [LINKS-1:0][COUNT_KINDS-1:0]         event_full;

  for (genvar l = 0; l < LINKS; l++) begin : g_link_count
    for (genvar k = 0; k < COUNT_KINDS; k++) begin : g_kind_step
      assign event_selected[l][k]    = event_count[4*l + event_vc[l]][k];
      assign event_incremented[l][k] = event_selected[l][k] + 16'd1;
      assign event_full[l][k]        = &event_selected[l][k];
    end
  end

  for (genvar s = 0; s < STREAMS; s++) begin : g_stream_count
    for (genvar k = 0; k < COUNT_KINDS; k++) begin : g_kind_count
      logic count_event;
      logic count_step;
      logic count_clear;

      assign count_event = event_valid[s/4]
                         & (event_vc[s/4] == 2'(s % 4))
                         & (event_kind[s/4] == 2'(k));
      assign count_step  = count_event & !event_full[s/4][k];
      assign count_clear = counter_commit & counter_select[s][k];

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          event_count[s][k] <= 16'd0;
        end else if (count_clear) begin
          event_count[s][k] <= {15'd0, count_event};
        end else if (count_step) begin
          event_count[s][k] <= event_incremented[s/4][k];
        end
      end
    end
  end

  // SENT COUNTERS
  logic [PORTS-1:0][15:0] sent_count;

  for (genvar p = 0; p < PORTS; p++) begin : g_sent_count
    logic sent_clear;
    logic sent_step;

    assign sent_clear = sent_commit[p];
    assign sent_step  = packet_sent[p] & !(&sent_count[p]);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        sent_count[p] <= 16'd0;
      end else if (sent_clear) begin
        sent_count[p] <= {15'd0, packet_sent[p]};
      end else if (sent_step) begin
        sent_count[p] <= sent_count[p] + 16'd1;
      end
    end
  end

  // READ DATA
  // A read takes two registered steps. In the cycle before the commit each
  // group of registers has its word registered near it, from AND-OR trees
  // on the one-hot selects, and the commit ORs the group words into the
  // bridge's response register.
  logic [15:0] counter_word;
  logic [15:0] sent_word;
  logic [PORTS-1:0][15:0] quantum_word;
  logic [24:0] map_word;
  logic [24:0] status_word;
  logic        timeout_read;

  always_comb begin
    counter_word = '0;
    quantum_word = '0;
    map_word     = '0;
    status_word  = '0;
    for (int s = 0; s < STREAMS; s++) begin
      map_word    = map_word | ({25{stream_select[s]}}
                  & {stream_alloc[s], 1'b0, stream_remap[s], stream_out_vc[s], stream_queue[s], 3'd0, stream_port[s], 3'd0, stream_enable[s]});
      status_word = status_word | ({25{stream_select[s]}} & {granted[s], 7'd0, cells_in_use[s]});
      for (int k = 0; k < COUNT_KINDS; k++) begin
        counter_word = counter_word | ({16{counter_select[s][k]}} & event_count[s][k]);
      end
    end
    for (int p = 0; p < PORTS; p++) begin
      for (int q = 0; q < QUEUES; q++) begin
        quantum_word[p] = quantum_word[p] | ({16{quantum_select[p][q]}} & quantum[p][q]);
      end
    end
  end

  assign sent_word    = sent_count[sent_port];
  assign timeout_read = fixed_access & fixed_index[1];

  logic [15:0] count_read;      // counters, sent counters and TIMEOUT
  logic [PORTS-1:0][15:0] quantum_read;   // one per port, beside its quanta
  logic [24:0] stream_read;     // MAP and STATUS

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_read   <= '0;
      quantum_read <= '0;
      stream_read  <= '0;
    end else if (access_sample) begin
      count_read   <= ({16{counter_access}} & counter_word)
                    | ({16{sent_access}} & sent_word)
                    | ({16{timeout_read}} & timeout_cycles);
      for (int p = 0; p < PORTS; p++) begin
        quantum_read[p] <= {16{quantum_access}} & quantum_word[p];
      end
      stream_read  <= ({25{map_access}} & map_word) | ({25{status_access}} & status_word);
    end
  end

  assign access_read_data = ({32{fixed_access & (fixed_index == 2'd0)}} & ID_VALUE)
                          | ({32{fixed_access & (fixed_index == 2'd1)}} & CONFIG_VALUE)
                          | {16'd0, count_read}
                          | {16'd0, quantum_read[0] | quantum_read[1]}
                          | {7'd0, stream_read};

  // ASSERTIONS
  // The selects and strobes stand for the access that the bridge commits.
  assert property (@(posedge clk) disable iff (!rst_n)
    !access_valid | ((stream_select == STREAMS'(1) << access_address[3:0])
                   & (counter_select == (STREAMS * COUNT_KINDS)'(1) << access_address[5:0])
                   & (fixed_index == access_address[1:0])
                   & (quantum_port == access_address[4])
                   & (sent_port == access_address[0])));
  for (genvar p = 0; p < PORTS; p++) begin : g_quantum_select_check
    for (genvar q = 0; q < QUEUES; q++) begin : g_queue
      assert property (@(posedge clk) disable iff (!rst_n)
        !access_valid | (quantum_select[p][q] == (access_address[4:0] == 5'(p * 16 + q))));
    end
  end
  assert property (@(posedge clk) disable iff (!rst_n)
    !(timeout_commit | map_commit | (|quantum_commit) | counter_commit | (|sent_commit)) | (access_valid & access_write));
  assert property (@(posedge clk) disable iff (!rst_n)
    !(access_valid & access_write) | (write_data == access_data));
  assert property (@(posedge clk) disable iff (!rst_n)
    !access_valid | (counter_commit == (access_write & (access_address[9:6] == 4'h1))));
  assert property (@(posedge clk) disable iff (!rst_n)
    !access_valid | (map_accept == (access_write & (access_address[9:4] == 6'h01) & !access_refused)));
  assert property (@(posedge clk) disable iff (!rst_n)
    !access_valid | ((|quantum_commit) == (access_write & (access_address[9:5] == 5'h01) & !access_refused)));

endmodule
