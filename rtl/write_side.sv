// Write arbitration, open-packet contexts and port-A commands of one port.
module write_side
  import bisque_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  input  logic [3:0]          stage_valid,
  input  logic [3:0][1:0]     stage_vc,
  input  logic [3:0][63:0]    stage_data,
  input  logic [3:0][7:0]     stage_be,
  input  logic [3:0]          stage_sop,
  input  logic [3:0]          stage_eop,
  input  logic [3:0]          stage_err,
  input  logic [3:0][1:0]     stage_beat,
  output logic [3:0]          stage_pop,
  input  logic [15:0][3:0]    stream_queue,

  input  logic                command_room,      // at least three free FIFO entries

  input  logic                even_ready,
  input  logic [7:0]          even_cell,
  output logic                even_take,
  input  logic                odd_ready,
  input  logic [7:0]          odd_cell,
  output logic                odd_take,

  output logic [1:0]          bank_write,
  output logic [1:0][8:0]     bank_address,
  output logic [1:0][63:0]    bank_data,

  output logic [1:0]          command_valid,
  output logic [1:0][1:0]     command_kind,
  output logic [1:0][7:0]     command_address,
  output cell_desc_t [1:0]    command_desc,
  output logic [1:0][7:0]     command_extra,
  output logic [1:0][3:0]     command_queue,
  output logic [1:0][7:0]     command_before,     // cell before the last, for a DISCARD

  output logic                busy
);

  localparam logic [1:0] KIND_CHAIN        = 2'd0;
  localparam logic [1:0] KIND_APPEND       = 2'd1;
  localparam logic [1:0] KIND_CHAIN_APPEND = 2'd2;
  localparam logic [1:0] KIND_DISCARD      = 2'd3;

  function automatic logic [3:0] lowest_one(input logic [3:0] request);
    logic [3:0] below;
    below[0] = 1'b0;
    for (int i = 1; i < 4; i++) begin
      below[i] = below[i-1] | request[i-1];
    end
    return request & ~below;
  endfunction

  function automatic logic [3:0] highest_one(input logic [3:0] request);
    logic [3:0] above;
    above[3] = 1'b0;
    for (int i = 2; i >= 0; i--) begin
      above[i] = above[i+1] | request[i+1];
    end
    return request & ~above;
  endfunction

  function automatic logic [3:0] after_one(input logic [3:0] onehot);
    logic [3:0] above;
    above[0] = 1'b0;
    for (int i = 1; i < 4; i++) begin
      above[i] = above[i-1] | onehot[i-1];
    end
    return above;
  endfunction

  // First and last request in round-robin order, where mask holds the links after
  // the previous winner.
  function automatic logic [3:0] first_in_turn(input logic [3:0] request, input logic [3:0] mask);
    return (|(request & mask)) ? lowest_one(request & mask) : lowest_one(request);
  endfunction

  function automatic logic [3:0] last_in_turn(input logic [3:0] request, input logic [3:0] mask);
    return (|(request & ~mask)) ? highest_one(request & ~mask) : highest_one(request);
  endfunction

  function automatic logic two_or_more(input logic [3:0] request);
    logic across;
    across = (request[0] | request[1]) & (request[2] | request[3]);
    return across | (request[0] & request[1]) | (request[2] & request[3]);
  endfunction

  // INPUT REGISTERS
  // Each link's staging head is registered here before it takes part in the
  // arbitration, so no path runs from an ingress through the arbitration back to
  // an ingress or on to the bank data. The take is reported a cycle late and the
  // ingress has already shown its next entry by then. When a beat is refused, the
  // head shown in the following cycle is skipped, because the ingress shows the
  // refused entry again one cycle later.
  logic [3:0]       held;
  logic [3:0][63:0] held_data;
  logic [3:0][1:0]  held_words;         // byte enable bits 4 and 0
  logic [3:0][1:0]  held_vc;
  logic [3:0]       held_sop;
  logic [3:0]       held_eop;
  logic [3:0]       held_err;
  logic [3:0][1:0]  held_beat;
  logic [3:0]       taken;              // the head shown last cycle was loaded
  logic [3:0]       skip;               // the head shown now follows a refused one
  logic [3:0]       offered;
  logic [3:0]       release_held;
  logic [3:0]       load;

  // OPEN-PACKET CONTEXTS
  logic [3:0]      open;
  logic [3:0][7:0] current_cell;
  logic [3:0][7:0] previous_cell;
  logic [3:0][7:0] first_cell;
  logic [3:0][7:0] cells_minus_one;     // cells of the open packet minus one
  logic [1:0][3:0] order_mask;          // links after each bank's last winner
  logic [3:0]      prefer_odd;          // the link's last beat went to bank 0

  // PER-LINK REQUEST
  // A beat inside a cell must go to the bank of its cell. A beat that opens a cell,
  // or a close marker, may go to either bank. It asks for the bank after the link's
  // last beat, so every link alternates banks and the links settle into opposite
  // phases. A data beat that opens a cell asks for the other bank while the cell
  // register of its own bank is empty.
  logic [3:0]      carries_data;
  logic [3:0]      new_cell;
  logic [3:0]      fixed_bank;
  logic [3:0]      flexible;
  logic [3:0]      free_bank;
  logic [3:0]      request_bank;
  logic [1:0]      bank_ready;
  logic [1:0][3:0] wants;
  logic [1:0][3:0] flexible_wants;

  assign bank_ready = {odd_ready, even_ready};

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      carries_data[l] = held_words[l][0];
      new_cell[l] = carries_data[l] & (held_beat[l] == 2'd0);
      fixed_bank[l] = held_beat[l][0] ^ current_cell[l][0];
      flexible[l] = !carries_data[l] | new_cell[l];
      if (!carries_data[l]) begin
        free_bank[l] = prefer_odd[l];
      end else if (prefer_odd[l]) begin
        free_bank[l] = odd_ready | !even_ready;
      end else begin
        free_bank[l] = !even_ready & odd_ready;
      end
      request_bank[l] = flexible[l] ? free_bank[l] : fixed_bank[l];
      wants[0][l] = held[l] & command_room & !request_bank[l] & (!new_cell[l] | even_ready);
      wants[1][l] = held[l] & command_room & request_bank[l] & (!new_cell[l] | odd_ready);
      flexible_wants[0][l] = wants[0][l] & flexible[l];
      flexible_wants[1][l] = wants[1][l] & flexible[l];
    end
  end

  // ARBITRATION
  // Each bank runs its own round robin over the links asking for it. A bank that
  // nobody asks for borrows a flexible beat that the other bank does not pick. It
  // takes the last flexible beat in the other bank's order, which is not the other
  // bank's pick whenever any flexible beat besides that pick asks: the pick is the
  // first request in that order, so a last flexible beat equal to it would be the
  // only flexible one. The borrowed beat is thus chosen beside the pick, and only
  // the decision to borrow waits for the other bank's pick.
  logic [1:0][3:0] pick;
  logic [1:0][3:0] borrow;
  logic [1:0]      asked;
  logic [1:0]      can_borrow;
  logic [1:0][3:0] select;             // pick, or borrow when nobody asks
  logic [1:0][3:0] winner;
  logic [3:0]      grant;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      pick[b] = first_in_turn(wants[b], order_mask[b]);
      borrow[b] = last_in_turn(flexible_wants[1-b], order_mask[1-b]);
      asked[b] = |wants[b];
    end
    for (int b = 0; b < 2; b++) begin
      can_borrow[b] = bank_ready[b] & (|(flexible_wants[1-b] & ~pick[1-b]));
      select[b] = asked[b] ? pick[b] : borrow[b];
      if (asked[b]) begin
        winner[b] = pick[b];
      end else if (can_borrow[b]) begin
        winner[b] = borrow[b];
      end else begin
        winner[b] = '0;
      end
    end
  end

  assign grant = winner[0] | winner[1];

  // INPUT REGISTER UPDATE
  assign offered = stage_valid & ~skip;
  assign release_held = ~held | grant;
  assign load = offered & release_held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held <= '0;
      taken <= '0;
      skip <= '0;
    end else begin
      held <= load | (held & ~grant);
      taken <= load;
      skip <= offered & ~release_held;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_data <= '0;
      held_words <= '0;
      held_vc <= '0;
      held_sop <= '0;
      held_eop <= '0;
      held_err <= '0;
      held_beat <= '0;
    end else begin
      for (int l = 0; l < 4; l++) begin
        if (load[l]) begin
          held_data[l] <= stage_data[l];
          held_words[l] <= {stage_be[l][4], stage_be[l][0]};
          held_vc[l] <= stage_vc[l];
          held_sop[l] <= stage_sop[l];
          held_eop[l] <= stage_eop[l];
          held_err[l] <= stage_err[l];
          held_beat[l] <= stage_beat[l];
        end
      end
    end
  end

  assign stage_pop = taken;

  // CELL OF EACH BEAT
  logic [3:0][7:0] beat_cell;

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      if (!new_cell[l]) begin
        beat_cell[l] = current_cell[l];
      end else if (winner[1][l]) begin
        beat_cell[l] = odd_cell;
      end else begin
        beat_cell[l] = even_cell;
      end
    end
  end

  // The cell of a beat that wins bank b is known before the arbitration ends: a new
  // cell is that bank's prefetched cell. The bank outputs and command slots use
  // this form, so the winner only drives their final multiplexers.
  logic [1:0][7:0]      bank_cell;
  logic [1:0][3:0][7:0] slot_cell;

  assign bank_cell = {odd_cell, even_cell};

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      for (int l = 0; l < 4; l++) begin
        slot_cell[b][l] = new_cell[l] ? bank_cell[b] : current_cell[l];
      end
    end
  end

  assign even_take = |(winner[0] & new_cell);
  assign odd_take = |(winner[1] & new_cell);

  // PAYLOAD WRITES
  // The bank inputs are registered, so each beat reaches its macro one cycle after
  // arbitration. No read can meet it there: the beat's packet is appended only
  // through the command slots, a cycle later, and is picked and read after that.
  // The address and data multiplexers select by pick or borrow, and only the
  // write enable waits for the decision to borrow.
  logic [1:0]       write_now;
  logic [1:0][8:0]  address_now;
  logic [1:0][63:0] data_now;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      write_now[b] = |(winner[b] & carries_data);
      address_now[b] = '0;
      data_now[b] = '0;
      for (int l = 0; l < 4; l++) begin
        address_now[b] = address_now[b] | ({9{select[b][l]}} & {slot_cell[b][l], held_beat[l][1]});
        data_now[b] = data_now[b] | ({64{select[b][l]}} & held_data[l]);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_write <= '0;
      bank_address <= '0;
      bank_data <= '0;
    end else begin
      bank_write <= write_now;
      for (int b = 0; b < 2; b++) begin
        if (write_now[b]) begin
          bank_address[b] <= address_now[b];
          bank_data[b] <= data_now[b];
        end
      end
    end
  end

  // PER-LINK COMMANDS
  // A cell is chained to its predecessor once it is complete, and the first cell
  // goes into the append instead. An error end hands the whole open list to the
  // walker, naming its last cell, whose chain is never written, and the cell
  // before it.
  logic [3:0]           link_command;
  logic [3:0][1:0]      link_kind;
  logic [3:0][7:0]      count_after;
  logic [3:0][7:0]      previous_after;
  logic [3:0][7:0]      first_after;
  logic [3:0][3:0]      stream;
  logic [3:0]           several_cells;
  logic [3:0]           good_end;
  logic [3:0]           chain_only;
  logic [3:0]           discard;
  logic [3:0][3:0]      link_queue;
  logic [1:0][3:0][7:0] slot_first;
  logic [1:0][3:0][7:0] slot_address;
  cell_desc_t [1:0][3:0] slot_desc;
  logic [1:0][3:0][7:0] slot_extra;

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      stream[l] = {2'(l), held_vc[l]};

      if (held_sop[l]) begin
        count_after[l] = 8'd0;
        first_after[l] = beat_cell[l];
      end else begin
        count_after[l] = cells_minus_one[l] + {7'd0, new_cell[l]};
        first_after[l] = first_cell[l];
      end
      previous_after[l] = new_cell[l] ? current_cell[l] : previous_cell[l];
      several_cells[l] = count_after[l] != 8'd0;

      good_end[l] = held_eop[l] & !held_err[l] & carries_data[l];
      chain_only[l] = carries_data[l] & (held_beat[l] == 2'd3) & !held_eop[l] & !held_err[l] & several_cells[l];
      discard[l] = held_err[l] & (carries_data[l] | open[l]);
      link_command[l] = good_end[l] | chain_only[l] | discard[l];

      if (discard[l]) begin
        link_kind[l] = KIND_DISCARD;
      end else if (!good_end[l]) begin
        link_kind[l] = KIND_CHAIN;
      end else if (several_cells[l]) begin
        link_kind[l] = KIND_CHAIN_APPEND;
      end else begin
        link_kind[l] = KIND_APPEND;
      end
      link_queue[l] = stream_queue[stream[l]];

      // fields as seen from each bank
      for (int b = 0; b < 2; b++) begin
        slot_first[b][l] = held_sop[l] ? slot_cell[b][l] : first_cell[l];
        slot_address[b][l] = discard[l] ? slot_first[b][l] : previous_after[l];
        slot_desc[b][l].id = slot_cell[b][l];
        slot_desc[b][l].fill = {held_beat[l], held_words[l][1]};
        slot_desc[b][l].eop = good_end[l];
        slot_desc[b][l].stream = stream[l];
        slot_extra[b][l] = discard[l] ? count_after[l] : slot_first[b][l];
      end
    end
  end

  // COMMAND SLOTS
  // Slot b carries the command of bank b's winner, and a beat makes at most one.
  // As for the payload, the fields follow pick or borrow and only the valid bit
  // waits for the decision to borrow.
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      command_valid[b] = |(winner[b] & link_command);
      command_kind[b] = '0;
      command_address[b] = '0;
      command_desc[b] = '0;
      command_extra[b] = '0;
      command_queue[b] = '0;
      command_before[b] = '0;
      for (int l = 0; l < 4; l++) begin
        command_kind[b] = command_kind[b] | ({2{select[b][l]}} & link_kind[l]);
        command_address[b] = command_address[b] | ({8{select[b][l]}} & slot_address[b][l]);
        command_desc[b] = command_desc[b] | ({16{select[b][l]}} & slot_desc[b][l]);
        command_extra[b] = command_extra[b] | ({8{select[b][l]}} & slot_extra[b][l]);
        command_queue[b] = command_queue[b] | ({4{select[b][l]}} & link_queue[l]);
        command_before[b] = command_before[b] | ({8{select[b][l]}} & previous_after[l]);
      end
    end
  end

  // CONTEXT UPDATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open <= '0;
      current_cell <= '0;
      previous_cell <= '0;
      first_cell <= '0;
      cells_minus_one <= '0;
      order_mask <= '1;
      prefer_odd <= '0;
    end else begin
      for (int l = 0; l < 4; l++) begin
        if (grant[l]) begin
          prefer_odd[l] <= winner[0][l];
          open[l] <= (open[l] | held_sop[l]) & !held_eop[l] & !held_err[l];
          if (carries_data[l]) begin
            current_cell[l] <= beat_cell[l];
            first_cell[l] <= first_after[l];
            previous_cell[l] <= previous_after[l];
            cells_minus_one[l] <= count_after[l];
          end
        end
      end
      for (int b = 0; b < 2; b++) begin
        if (winner[b] != '0) begin
          order_mask[b] <= after_one(winner[b]);
        end
      end
    end
  end

  // CLOCK GATE REQUEST
  assign busy = (|held) | (|taken) | (|skip);

  // ASSERTIONS
  assert property (@(posedge clk) disable iff (!rst_n) ((winner[0] & winner[1]) == '0));
  assert property (@(posedge clk) disable iff (!rst_n) ((grant & ~held) == '0));
  for (genvar b = 0; b < 2; b++) begin : g_bank
    assert property (@(posedge clk) disable iff (!rst_n) ((winner[b] & (winner[b] - 4'd1)) == '0));
    assert property (@(posedge clk) disable iff (!rst_n) ((winner[b] & ~(wants[b] | flexible_wants[1-b])) == '0));
  end
  assert property (@(posedge clk) disable iff (!rst_n)
    !(even_take & !even_ready) & !(odd_take & !odd_ready));
  for (genvar l = 0; l < 4; l++) begin : g_check
    assert property (@(posedge clk) disable iff (!rst_n)
      !(grant[l] & carries_data[l] & !open[l] & !(held_sop[l] & (held_beat[l] == 2'd0))));
    assert property (@(posedge clk) disable iff (!rst_n)
      !(grant[l] & held_sop[l] & open[l]));
    assert property (@(posedge clk) disable iff (!rst_n)
      !(grant[l] & held_eop[l] & !carries_data[l]));
  end

endmodule
