// Queue lists, link RAM ports, discard walker and dequeue sequencer of one port.
module queue_mgr
  import bisque_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    command_valid,
  input  logic [1:0]              command_kind,
  input  logic [7:0]              command_address,
  input  cell_desc_t              command_desc,
  input  logic [7:0]              command_extra,
  input  logic [3:0]              command_queue,
  input  logic [7:0]              command_before,
  output logic                    command_pop,

  output logic                    link_a_read,
  output logic                    link_a_write,
  output logic [7:0]              link_a_address,
  output cell_desc_t              link_a_write_data,
  input  logic [7:0]              link_a_read_cell,
  input  logic [3:0]              link_a_read_stream,
  output logic                    link_b_read,
  output logic [7:0]              link_b_address,
  input  cell_desc_t              link_b_read_data,

  output logic [QUEUES-1:0]       has,
  output logic [QUEUES-1:0]       has_next,
  output logic                    pick_enable,
  input  logic                    pick_valid,
  input  logic [QUEUES-1:0]       pick_onehot,
  input  logic [3:0]              pick_queue,

  input  logic                    issue_ok,
  output logic                    issue_valid,
  output logic [7:0]              issue_cell,
  output logic [1:0]              issue_beat,
  output logic                    issue_first,
  output logic                    issue_last,
  output logic                    issue_cell_end,
  output logic                    issue_half,
  output logic [3:0]              issue_stream,
  output logic [3:0]              issue_queue,
  output logic                    issue_from_link,

  input  logic                    read_free_valid,
  input  logic [7:0]              read_free_cell,
  input  logic [3:0]              read_free_stream,
  output logic [1:0]              free_valid,
  output logic [1:0][7:0]         free_cell,
  output logic [1:0][3:0]         free_stream,

  output logic                    busy
);

  localparam logic [1:0] KIND_CHAIN        = 2'd0;
  localparam logic [1:0] KIND_APPEND       = 2'd1;
  localparam logic [1:0] KIND_CHAIN_APPEND = 2'd2;
  localparam logic [1:0] KIND_DISCARD      = 2'd3;

  // QUEUE STATE
  cell_desc_t [QUEUES-1:0]  head;            // first cell of the queue's first packet
  logic [QUEUES-1:0][7:0]   tail;            // last cell of the queue's last packet
  logic [QUEUES-1:0][8:0]   count;           // packets not yet picked
  logic [QUEUES-1:0]        increment;
  logic [QUEUES-1:0]        decrement;

  // COMMAND EXECUTION
  // An append to an empty queue sets the head register alone, so a chain-append of
  // a multi-cell packet then takes one cycle. Into a queue that holds packets it
  // takes two: the chain write, then the tail write.
  logic [QUEUES-1:0] command_onehot;
  logic              queue_has;
  logic [7:0]        queue_tail;
  cell_desc_t        first_desc;
  logic              is_chain;
  logic              is_append;
  logic              is_chain_append;
  logic              is_discard;
  logic              append_phase;
  logic              chain_step;
  logic              append_step;
  logic              append_to_ram;
  logic              append_to_head;
  cell_desc_t        append_desc;
  logic              write_port_a;
  logic [7:0]        write_address;
  cell_desc_t        write_data;
  logic              walk_active;
  logic              discard_pop;
  logic              discard_join;
  logic [7:0]        walk_last;
  cell_desc_t        join_desc;

  always_comb begin
    queue_tail = '0;
    for (int q = 0; q < QUEUES; q++) begin
      command_onehot[q] = command_queue == 4'(q);
      queue_tail = queue_tail | ({8{command_onehot[q]}} & tail[q]);
    end
  end

  assign queue_has = |(command_onehot & has);

  assign first_desc.id = command_extra;
  assign first_desc.fill = 3'd7;
  assign first_desc.eop = 1'b0;
  assign first_desc.stream = command_desc.stream;

  assign is_chain = command_valid & (command_kind == KIND_CHAIN);
  assign is_append = command_valid & (command_kind == KIND_APPEND);
  assign is_chain_append = command_valid & (command_kind == KIND_CHAIN_APPEND);
  assign is_discard = command_valid & (command_kind == KIND_DISCARD);

  assign chain_step = is_chain | (is_chain_append & !append_phase);
  assign append_step = is_append | (is_chain_append & (append_phase | !queue_has));
  assign append_to_ram = append_step & queue_has;
  assign append_to_head = append_step & !queue_has;
  assign append_desc = is_append ? command_desc : first_desc;

  assign join_desc.id = command_address;
  assign join_desc.fill = 3'd7;
  assign join_desc.eop = 1'b0;
  assign join_desc.stream = command_desc.stream;

  assign write_port_a = chain_step | append_to_ram | discard_join;
  assign write_address = chain_step ? command_address : (discard_join ? walk_last : queue_tail);
  assign write_data = chain_step ? command_desc : (discard_join ? join_desc : append_desc);

  assign command_pop = is_chain | append_step | discard_pop;
  assign increment = {QUEUES{append_step}} & command_onehot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      append_phase <= 1'b0;
    end else if (is_chain_append & !append_phase & queue_has) begin
      append_phase <= 1'b1;
    end else if (command_pop) begin
      append_phase <= 1'b0;
    end
  end

  // DISCARD WALKER
  // Port A reads the chain of an error-ended packet when no command writes, and
  // frees one cell a cycle. The next cell and its stream come straight from DOUT
  // when the walk keeps the port, and are held in walk_cell and walk_stream after
  // a stall.
  logic [7:0] walk_cell;
  logic [7:0] walk_remaining;    // cells after the one visited
  logic [3:0] walk_stream;
  logic [3:0] walk_last_stream;
  logic       walk_from_dout;
  logic [7:0] walk_visit;
  logic [3:0] walk_visit_stream;
  logic       walk_needs_read;
  logic       walk_step;
  logic       walk_read;
  logic       walk_ready;        // no walk, or its last cell is freed this cycle
  logic       walk_load;
  logic       single;            // the discard at the head has one cell
  logic       single_valid;
  logic [7:0] single_cell;
  logic [3:0] single_stream;

  // The last cell of an errored packet has no chain entry pointing at it, so it
  // is freed from single_cell in the cycle after its DISCARD leaves the FIFO, and
  // a walk in progress waits that cycle. The walk covers the cells from the first
  // to the one before the last, whose chain entries are all written.
  assign walk_visit = walk_from_dout ? link_a_read_cell : walk_cell;
  assign walk_visit_stream = walk_from_dout ? link_a_read_stream : walk_stream;
  assign walk_needs_read = walk_remaining >= 8'd2;
  assign walk_step = walk_active & !single_valid & (!walk_needs_read | !write_port_a);
  assign walk_read = walk_step & walk_needs_read;
  assign walk_ready = !walk_active | ((walk_remaining == 8'd0) & !single_valid);
  assign single = command_extra == 8'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      single_valid <= 1'b0;
      single_cell <= '0;
      single_stream <= '0;
    end else begin
      single_valid <= is_discard;
      if (is_discard) begin
        single_cell <= command_desc.id;
        single_stream <= command_desc.stream;
      end
    end
  end

  // JOINED WALKS
  // Every DISCARD leaves the command FIFO in the cycle it reaches the head. One of
  // two or more cells loads the walker when the walker is ready, and otherwise
  // joins the walk. Its one port A write links the walk's last cell to the
  // packet's first, and the packet's cells before its last are added to the walk.
  // The walk's last cell is visited only with no cells after it, so the entry is
  // written before it is read. A port holds 256 cells, so the count fits 8 bits.
  assign discard_pop = is_discard;
  assign discard_join = is_discard & !single & !walk_ready;
  assign walk_load = is_discard & !single & walk_ready;

  // WALKER UPDATE
  // A new walk loads in the cycle that frees the last cell of the one before. A
  // cell reached without a read is the walk's last, with its own stream.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walk_active <= 1'b0;
      walk_cell <= '0;
      walk_last <= '0;
      walk_last_stream <= '0;
      walk_remaining <= '0;
      walk_stream <= '0;
      walk_from_dout <= 1'b0;
    end else if (walk_load) begin
      walk_active <= 1'b1;
      walk_cell <= command_address;
      walk_last <= command_before;
      walk_last_stream <= command_desc.stream;
      walk_remaining <= command_extra - 8'd1;
      walk_stream <= command_desc.stream;
      walk_from_dout <= 1'b0;
    end else begin
      if (discard_join) begin
        walk_last <= command_before;
        walk_last_stream <= command_desc.stream;
      end
      if (walk_step) begin
        walk_remaining <= walk_remaining - 8'd1 + (discard_join ? command_extra : 8'd0);
        walk_active <= (walk_remaining != 8'd0) | discard_join;
        walk_from_dout <= walk_needs_read;
        if (walk_needs_read) begin
          walk_stream <= walk_visit_stream;
        end else begin
          walk_cell <= walk_last;
          walk_stream <= walk_last_stream;
        end
      end else if (walk_active) begin
        walk_remaining <= walk_remaining + (discard_join ? command_extra : 8'd0);
        walk_cell <= walk_visit;
        walk_stream <= walk_visit_stream;
        walk_from_dout <= 1'b0;
      end
    end
  end

  // LINK RAM PORT A
  assign link_a_write = write_port_a;
  assign link_a_read = walk_read;
  assign link_a_write_data = write_data;
  assign link_a_address = (walk_read & walk_from_dout) ? link_a_read_cell
                        : (write_port_a ? write_address : walk_cell);

  // DEQUEUE SEQUENCER
  // One beat is issued a cycle. A new cell comes from the next-cell register inside
  // a packet, else from a pick. A queue picked again right after a single-beat last
  // cell takes its new head from link RAM DOUT, or from the bypass register when
  // port A wrote that entry in the cycle of the read.
  logic              cell_active;     // the current cell has beats left
  logic [7:0]        current_cell;
  logic [1:0]        next_beat;
  logic [1:0]        last_beat;
  logic              current_eop;
  logic              current_odd;     // fill[0] of the current cell
  logic [3:0]        current_stream;
  logic [3:0]        current_queue;
  logic [QUEUES-1:0] current_onehot;
  logic              packet_follows;  // another packet of the queue was linked at the pick
  logic              link_read_valid;
  logic              link_read_eop;
  logic              link_read_follows;
  logic [QUEUES-1:0] link_read_onehot;
  logic              bypass_hit;
  logic              written_valid;   // port A wrote last cycle
  logic [7:0]        written_address;
  cell_desc_t        bypass_data;
  cell_desc_t        next_desc;
  cell_desc_t        link_data;

  logic              continue_beat;
  logic              need_cell;
  logic              start_next;
  logic              start_pick;
  logic              start_cell;
  logic              repick;
  (* keep *) logic   select_dout;
  logic              select_bypass;
  logic              select_head;
  logic              select_next;
  cell_desc_t        head_pick;
  (* keep *) cell_desc_t held_desc;
  cell_desc_t        new_desc;
  logic [7:0]        held_cell;
  logic              follows_pick;
  logic              cell_end;
  logic              eop_now;
  logic              odd_now;

  // The cell started last cycle is in current_cell, so the bypass compare works
  // from registers and stays off the DOUT path.
  assign bypass_hit = link_read_valid & written_valid & (written_address == current_cell);
  assign link_data = bypass_hit ? bypass_data : link_b_read_data;

  assign continue_beat = issue_ok & cell_active;
  assign need_cell = issue_ok & !cell_active;
  assign start_next = need_cell & !current_eop;
  assign pick_enable = need_cell & current_eop;
  assign start_pick = pick_enable & pick_valid;
  assign start_cell = start_next | start_pick;

  assign repick = link_read_valid & link_read_eop & link_read_follows & (|(pick_onehot & link_read_onehot));
  assign select_dout = start_pick & repick & !bypass_hit;
  assign select_bypass = start_pick & repick & bypass_hit;
  assign select_head = start_pick & !repick;
  assign select_next = start_next;

  always_comb begin
    head_pick = '0;
    for (int q = 0; q < QUEUES; q++) begin
      head_pick = head_pick | ({16{pick_onehot[q]}} & head[q]);
    end
  end

  // The link RAM term is ORed in last, so DOUT passes one gate on its way to the
  // link RAM read address. Synthesis knows no arrival time for the macro output
  // and would merge DOUT into the bypass choice, so held_desc and select_dout are
  // kept as nets of their own.
  assign held_desc = ({16{select_bypass}} & bypass_data)
                   | ({16{select_head}} & head_pick)
                   | ({16{select_next}} & next_desc);
  assign new_desc = ({16{select_dout}} & link_b_read_data) | held_desc;

  assign held_cell = held_desc.id | ({8{!start_cell}} & current_cell);

  assign link_b_read = start_cell;
  assign link_b_address = ({8{select_dout}} & link_b_read_data.id) | held_cell;

  assign follows_pick = |(pick_onehot & has_next);

  // The issue fields leave out the link RAM term. For a head taken from DOUT
  // (issue_from_link) egress decodes its own register of DOUT instead.
  assign cell_end = start_cell ? (held_desc.fill[2:1] == 2'd0) : (next_beat == last_beat);
  assign eop_now = start_cell ? held_desc.eop : current_eop;
  assign odd_now = start_cell ? held_desc.fill[0] : current_odd;

  assign issue_valid = continue_beat | start_cell;
  assign issue_cell = held_cell;
  assign issue_beat = start_cell ? 2'd0 : next_beat;
  assign issue_first = start_pick;
  assign issue_cell_end = cell_end;
  assign issue_last = cell_end & eop_now;
  assign issue_half = cell_end & !odd_now;
  assign issue_stream = start_cell ? held_desc.stream : current_stream;
  assign issue_queue = start_pick ? pick_queue : current_queue;
  assign issue_from_link = select_dout;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cell_active <= 1'b0;
      current_cell <= '0;
      next_beat <= '0;
      last_beat <= '0;
      current_eop <= 1'b1;
      current_odd <= 1'b0;
      current_stream <= '0;
      current_queue <= '0;
      current_onehot <= '0;
      packet_follows <= 1'b0;
    end else if (start_cell) begin
      cell_active <= new_desc.fill[2:1] != 2'd0;
      current_cell <= new_desc.id;
      next_beat <= 2'd1;
      last_beat <= new_desc.fill[2:1];
      current_eop <= new_desc.eop;
      current_odd <= new_desc.fill[0];
      current_stream <= new_desc.stream;
      if (start_pick) begin
        current_queue <= pick_queue;
        current_onehot <= pick_onehot;
        packet_follows <= follows_pick;
      end
    end else if (continue_beat) begin
      cell_active <= next_beat != last_beat;
      next_beat <= next_beat + 2'd1;
    end
  end

  // LINK READ RESULT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_read_valid <= 1'b0;
      link_read_eop <= 1'b0;
      link_read_follows <= 1'b0;
      link_read_onehot <= '0;
      written_valid <= 1'b0;
      written_address <= '0;
      bypass_data <= '0;
      next_desc <= '0;
    end else begin
      link_read_valid <= start_cell;
      written_valid <= write_port_a;
      if (start_cell) begin
        link_read_eop <= new_desc.eop;
        link_read_follows <= start_pick ? follows_pick : packet_follows;
        link_read_onehot <= start_pick ? pick_onehot : current_onehot;
      end
      if (write_port_a) begin
        written_address <= write_address;
        bypass_data <= write_data;
      end
      if (link_read_valid) begin
        next_desc <= link_data;
      end
    end
  end

  // QUEUE UPDATE
  logic [QUEUES-1:0] head_from_link;

  assign head_from_link = {QUEUES{link_read_valid & link_read_eop & link_read_follows}} & link_read_onehot;
  assign decrement = {QUEUES{start_pick}} & pick_onehot;

  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      has_next[q] = (|count[q][8:1]) | (has[q] & !decrement[q]) | increment[q];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      count <= '0;
      has <= '0;
    end else begin
      has <= has_next;
      for (int q = 0; q < QUEUES; q++) begin
        if (increment[q] != decrement[q]) begin
          count[q] <= count[q] + {{8{decrement[q]}}, 1'b1};
        end
        if (head_from_link[q]) begin
          head[q] <= link_data;
        end
        if (append_to_head & command_onehot[q]) begin
          head[q] <= append_desc;
        end
        if (increment[q]) begin
          tail[q] <= command_desc.id;
        end
      end
    end
  end

  // FREED CELLS
  // Slot 0 frees after the read of a cell's last beat, slot 1 after a walker visit
  // or a one-cell discard.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_valid <= '0;
      free_cell <= '0;
      free_stream <= '0;
    end else begin
      free_valid[0] <= read_free_valid;
      free_valid[1] <= walk_step | single_valid;
      if (read_free_valid) begin
        free_cell[0] <= read_free_cell;
        free_stream[0] <= read_free_stream;
      end
      if (single_valid) begin
        free_cell[1] <= single_cell;
        free_stream[1] <= single_stream;
      end else if (walk_step) begin
        free_cell[1] <= walk_visit;
        free_stream[1] <= walk_visit_stream;
      end
    end
  end

  assign busy = (|has) | cell_active | !current_eop | link_read_valid | written_valid | walk_active | single_valid | append_phase | (|free_valid);

  // ASSERTIONS
  assert property (@(posedge clk) disable iff (!rst_n) !(link_a_read & link_a_write));
  assert property (@(posedge clk) disable iff (!rst_n) ((decrement & ~has) == '0));
  assert property (@(posedge clk) disable iff (!rst_n)
    !(append_to_head & (|(head_from_link & command_onehot))));
  assert property (@(posedge clk) disable iff (!rst_n) !(start_pick & cell_active));
  assert property (@(posedge clk) disable iff (!rst_n) !(command_valid & ({1'b0, command_queue} >= 5'(QUEUES))));
  assert property (@(posedge clk) disable iff (!rst_n) !(discard_join & !walk_active));
  assert property (@(posedge clk) disable iff (!rst_n) !(discard_join & walk_step & (walk_remaining == 8'd0)));

  // Egress takes the whole cell from its DOUT register when issue_from_link is set,
  // so the held fields must be empty then.
  assert property (@(posedge clk) disable iff (!rst_n)
    !(select_dout & ((held_cell != '0) | (held_desc != '0))));

endmodule
