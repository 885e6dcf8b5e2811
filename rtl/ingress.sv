// Link ingress with input register, CRC check, end decision, cell framing and staging FIFO.
module ingress (
  input  logic            clk,
  input  logic            clk_input,
  input  logic            rst_n,
  input  logic            link_valid,
  input  logic [31:0]     link_data,
  input  logic            link_start,
  input  logic            link_end,
  input  logic            link_err,
  input  logic [1:0]      link_vc,
  input  logic [3:0]      stream_enable,
  input  logic [3:0]      stream_port,
  input  logic [15:0]     timeout_cycles,
  input  logic [3:0]      credit_zero,
  input  logic [3:0][8:0] cells_in_use,
  input  logic [3:0]      credit_pending,
  output logic            stage_valid,
  output logic            stage_port,
  output logic [1:0]      stage_vc,
  output logic [63:0]     stage_data,
  output logic [7:0]      stage_be,
  output logic            stage_sop,
  output logic            stage_eop,
  output logic            stage_err,
  output logic [1:0]      stage_beat,
  input  logic            stage_pop,
  output logic            cell_framed,
  output logic [1:0]      cell_framed_vc,
  output logic            cell_dropped,
  output logic [1:0]      cell_dropped_vc,
  output logic            packet_event,
  output logic [1:0]      packet_event_vc,
  output logic [1:0]      packet_event_kind,
  output logic            input_valid,
  output logic            busy
);

  localparam int DEPTH = 7;  // staging FIFO entries of one beat

  localparam logic [1:0] KIND_GOOD      = 2'd0;
  localparam logic [1:0] KIND_ERROR     = 2'd1;
  localparam logic [1:0] KIND_TRUNCATED = 2'd2;
  localparam logic [1:0] KIND_DROPPED   = 2'd3;

  function automatic logic [2:0] advance(input logic [2:0] index, input logic [1:0] step);
    logic [3:0] sum;
    sum = {1'b0, index} + {2'b00, step};
    if (sum >= 4'(DEPTH)) begin
      sum = sum - 4'(DEPTH);
    end
    return sum[2:0];
  endfunction

  function automatic logic [DEPTH-1:0] rotate(input logic [DEPTH-1:0] select);
    return {select[DEPTH-2:0], select[DEPTH-1]};
  endfunction

  // INPUT REGISTER
  // The data register loads only on a valid word, so an idle link does not toggle it.
  logic        in_valid;
  logic [31:0] in_data;
  logic        in_start;
  logic        in_end;
  logic        in_err;
  logic [1:0]  in_vc;

  always_ff @(posedge clk_input or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= link_valid;
    end
  end

  always_ff @(posedge clk_input or negedge rst_n) begin
    if (!rst_n) begin
      in_data  <= '0;
      in_start <= 1'b0;
      in_end   <= 1'b0;
      in_err   <= 1'b0;
      in_vc    <= '0;
    end else if (link_valid) begin
      in_data  <= link_data;
      in_start <= link_start;
      in_end   <= link_end;
      in_err   <= link_err;
      in_vc    <= link_vc;
    end
  end

  assign input_valid = in_valid;

  // PACKET STATE
  logic        packet_open;   // an enabled packet is being stored
  logic        started;       // a start was seen since reset
  logic [2:0]  word_index;    // index of the next word within its cell
  logic [1:0]  packet_vc;
  logic        packet_port;
  logic [8:0]  open_cells;    // cells framed by the open packet
  logic [15:0] crc;
  logic [15:0] silence;
  logic        silence_expired;  // the next running idle cycle closes the packet
  logic        silence_pause;

  // STAGING FIFO STATE
  // Write pointer names the entry being filled; it is committed once both words
  // are in or the packet closes.
  logic [DEPTH-1:0][31:0] entry_low;
  logic [DEPTH-1:0][31:0] entry_high;
  logic [DEPTH-1:0]       entry_full;
  logic [DEPTH-1:0]       entry_marker;
  logic [DEPTH-1:0]       entry_sop;
  logic [DEPTH-1:0]       entry_eop;
  logic [DEPTH-1:0]       entry_err;
  logic [DEPTH-1:0][1:0]  entry_vc;
  logic [DEPTH-1:0]       entry_port;
  logic [DEPTH-1:0][1:0]  entry_beat;
  logic [DEPTH-1:0]       read_select;   // oldest entry, one-hot
  logic [DEPTH-1:0]       next_select;   // entry after those shown, one-hot
  logic [2:0]             write_ptr;
  logic [2:0]             committed;
  logic                   waiting;       // the head shown last cycle awaits its take or refusal

  // EVENT STATE
  logic       event_pending;
  logic [1:0] pending_vc;
  logic [1:0] pending_kind;

  // CRC STEP
  logic [15:0] crc_step;

  crc16_word u_crc (
    .crc_in  (crc),
    .data    (in_data),
    .crc_out (crc_step)
  );

  // END DECISION
  logic        half;
  logic        accepted;
  logic        refused;
  logic        ends;
  logic        word_bad;
  logic        new_enabled;
  logic        pause_condition;
  logic        silence_run;
  logic [15:0] silence_next;
  logic [16:0] silence_after;
  logic        timeout_close;
  logic        start_close;
  logic        close_flush;
  logic        close_marker;
  logic        high_word;
  logic        low_candidate;
  logic [3:0]  occupied;
  logic [3:0]  needed;
  logic        fits;
  logic        low_word;
  logic        overflow;
  logic        marker;
  logic        close_commit;
  logic [1:0]  commit_count;
  logic [2:0]  low_index;
  logic        framed_now;
  logic [1:0]  word_vc;
  logic        dropped_now;
  logic        first_port;
  logic [1:0]  first_beat;
  logic        end_good;
  logic        end_bad;

  assign half = packet_open & word_index[0];
  assign accepted = waiting & stage_pop;
  assign refused = waiting & !stage_pop;
  assign ends = in_end | in_err;
  assign word_bad = in_err | (!in_start & (crc != in_data[15:0]));
  assign new_enabled = stream_enable[in_vc];

  // The timer waits only while the stream holds no credit and some other cell or
  // pending credit will bring one back, so a packet that holds every cell of its
  // stream is still cut. Pause and expiry are registered to keep the credit status
  // off the path into the FIFO write enables.
  assign pause_condition = credit_zero[packet_vc] & ((cells_in_use[packet_vc] > open_cells) | credit_pending[packet_vc]);
  assign silence_run = packet_open & !in_valid & (timeout_cycles != 16'd0) & !silence_pause;
  assign silence_next = silence + 16'd1;
  assign silence_after = {1'b0, silence} + 17'd2;
  assign timeout_close = silence_run & silence_expired;

  assign start_close = in_valid & in_start & packet_open;
  assign close_flush = (start_close | timeout_close) & half;
  assign close_marker = (start_close | timeout_close) & !half;

  // A beat that leaves its packet open must also leave one entry free, so a later
  // truncation always finds room for its close marker. A take reported in the same
  // cycle is not counted, so the write sides' registers stay off the FIFO write enables.
  assign high_word = in_valid & !in_start & half;
  assign low_candidate = in_valid & (in_start ? new_enabled : (packet_open & !half));
  assign occupied = {1'b0, committed} + {3'b000, half} + {3'b000, close_marker};
  assign needed = ends ? 4'd1 : 4'd2;
  assign fits = (occupied + needed) <= 4'(DEPTH);
  assign low_word = low_candidate & fits;
  assign overflow = low_candidate & !fits;
  assign marker = close_marker | (overflow & !in_start);
  assign close_commit = marker | close_flush;
  assign commit_count = {1'b0, close_commit} + {1'b0, high_word} + {1'b0, low_word & ends};
  assign low_index = start_close ? advance(write_ptr, 2'd1) : write_ptr;

  // fields of a beat's first word and of the word that ends it
  assign first_port = in_start ? stream_port[in_vc] : packet_port;
  assign first_beat = in_start ? 2'd0 : word_index[2:1];
  assign end_good = ends & !word_bad;
  assign end_bad = ends & word_bad;

  // CELL FRAMING
  assign framed_now = in_valid & (in_start | (started & (word_index == 3'd0)));
  assign word_vc = in_start ? in_vc : packet_vc;
  assign dropped_now = framed_now & !low_word;

  // PACKET EVENTS
  // A start inside an open packet can end two packets in one cycle; the second
  // event waits one cycle in the pending register.
  logic       event_first;
  logic       event_second;
  logic [1:0] second_kind;
  logic       emit_valid;
  logic [1:0] emit_vc;
  logic [1:0] emit_kind;
  logic       keep_valid;
  logic [1:0] keep_vc;
  logic [1:0] keep_kind;

  assign event_first = start_close | timeout_close;
  assign event_second = (in_valid & in_start & !new_enabled) | overflow | ((high_word | low_word) & ends);

  always_comb begin
    if (in_start & !new_enabled) begin
      second_kind = KIND_DROPPED;
    end else if (overflow) begin
      second_kind = KIND_TRUNCATED;
    end else if (word_bad) begin
      second_kind = KIND_ERROR;
    end else begin
      second_kind = KIND_GOOD;
    end
  end

  always_comb begin
    emit_valid = event_pending | event_first | event_second;
    keep_valid = (event_pending & (event_first | event_second)) | (event_first & event_second);
    if (event_pending) begin
      emit_vc   = pending_vc;
      emit_kind = pending_kind;
    end else if (event_first) begin
      emit_vc   = packet_vc;
      emit_kind = KIND_TRUNCATED;
    end else begin
      emit_vc   = word_vc;
      emit_kind = second_kind;
    end
    if (event_pending & event_first) begin
      keep_vc   = packet_vc;
      keep_kind = KIND_TRUNCATED;
    end else begin
      keep_vc   = word_vc;
      keep_kind = second_kind;
    end
  end

  // PACKET STATE UPDATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      packet_open <= 1'b0;
      started     <= 1'b0;
      word_index  <= '0;
      packet_vc   <= '0;
      packet_port <= 1'b0;
    end else if (in_valid) begin
      packet_open <= (low_word | high_word) & !ends;
      word_index  <= in_start ? 3'd1 : word_index + 3'd1;
      if (in_start) begin
        started     <= 1'b1;
        packet_vc   <= in_vc;
        packet_port <= stream_port[in_vc];
      end
    end else if (timeout_close) begin
      packet_open <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_cells <= '0;
    end else if (in_valid & in_start) begin
      open_cells <= 9'd1;
    end else if (framed_now & packet_open & (open_cells != 9'h1FF)) begin
      open_cells <= open_cells + 9'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      crc <= 16'hFFFF;
    end else if (in_valid & in_start) begin
      crc <= 16'hFFFF;
    end else if (in_valid & packet_open & !ends) begin
      crc <= crc_step;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      silence         <= '0;
      silence_expired <= 1'b0;
    end else if (in_valid) begin
      silence         <= '0;
      silence_expired <= timeout_cycles == 16'd1;
    end else if (timeout_close) begin
      silence         <= '0;
      silence_expired <= 1'b0;
    end else if (silence_run) begin
      silence         <= silence_next;
      silence_expired <= silence_after >= {1'b0, timeout_cycles};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      silence_pause <= 1'b0;
    end else if (packet_open) begin
      silence_pause <= pause_condition;
    end
  end

  // STAGING FIFO UPDATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= '0;
      committed <= '0;
    end else begin
      write_ptr <= advance(write_ptr, commit_count);
      committed <= committed + {1'b0, commit_count} - {2'b00, accepted};
    end
  end

  logic [DEPTH-1:0][31:0] low_next;
  logic [DEPTH-1:0][31:0] high_next;
  logic [DEPTH-1:0]       full_next;
  logic [DEPTH-1:0]       marker_next;
  logic [DEPTH-1:0]       sop_next;
  logic [DEPTH-1:0]       eop_next;
  logic [DEPTH-1:0]       err_next;
  logic [DEPTH-1:0][1:0]  vc_next;
  logic [DEPTH-1:0]       port_next;
  logic [DEPTH-1:0][1:0]  beat_next;

  always_comb begin
    low_next    = entry_low;
    high_next   = entry_high;
    full_next   = entry_full;
    marker_next = entry_marker;
    sop_next    = entry_sop;
    eop_next    = entry_eop;
    err_next    = entry_err;
    vc_next     = entry_vc;
    port_next   = entry_port;
    beat_next   = entry_beat;
    for (int i = 0; i < DEPTH; i++) begin

      // close marker carrying no data
      if (marker & (write_ptr == 3'(i))) begin
        marker_next[i] = 1'b1;
        full_next[i]   = 1'b0;
        sop_next[i]    = 1'b0;
        eop_next[i]    = 1'b0;
        err_next[i]    = 1'b1;
        vc_next[i]     = packet_vc;
        port_next[i]   = packet_port;
        beat_next[i]   = word_index[2:1];
      end

      // held word closed as an error end
      if (close_flush & (write_ptr == 3'(i))) begin
        err_next[i] = 1'b1;
      end

      // first word of a beat
      if (low_word & (low_index == 3'(i))) begin
        low_next[i]    = in_data;
        marker_next[i] = 1'b0;
        full_next[i]   = 1'b0;
        sop_next[i]    = in_start;
        eop_next[i]    = end_good;
        err_next[i]    = end_bad;
        vc_next[i]     = word_vc;
        port_next[i]   = first_port;
        beat_next[i]   = first_beat;
      end

      // second word of a beat
      if (high_word & (write_ptr == 3'(i))) begin
        high_next[i] = in_data;
        full_next[i] = 1'b1;
        eop_next[i]  = end_good;
        err_next[i]  = end_bad;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_low    <= '0;
      entry_high   <= '0;
      entry_full   <= '0;
      entry_marker <= '0;
      entry_sop    <= '0;
      entry_eop    <= '0;
      entry_err    <= '0;
      entry_vc     <= '0;
      entry_port   <= '0;
      entry_beat   <= '0;
    end else begin
      entry_low    <= low_next;
      entry_high   <= high_next;
      entry_full   <= full_next;
      entry_marker <= marker_next;
      entry_sop    <= sop_next;
      entry_eop    <= eop_next;
      entry_err    <= err_next;
      entry_vc     <= vc_next;
      entry_port   <= port_next;
      entry_beat   <= beat_next;
    end
  end

  // FIFO HEAD
  // The head is a register, so the write sides see flops and not the storage
  // multiplexer. A write side reports a take one cycle after the head was shown, so
  // the head moves on to the next entry without waiting for it. A refusal makes the
  // write side skip the head shown meanwhile, and the refused entry is shown again.
  // The next entry is shown early only if it goes to the same port, because the
  // other port's write side would not know to skip it.
  function automatic logic [7:0] beat_enables(input logic is_marker, input logic is_full);
    if (is_marker) begin
      return 8'h00;
    end else if (is_full) begin
      return 8'hFF;
    end
    return 8'h0F;
  endfunction

  // The candidates are read through registered one-hot selects. An entry written
  // in this cycle is taken from the word being written.
  logic        at_write;
  logic        at_low;
  logic        low_hit;
  logic        high_hit;
  logic        marker_hit;
  logic        flush_hit;
  logic [31:0] stored_low;
  logic [31:0] stored_high;
  logic        stored_full;
  logic        stored_marker;
  logic        stored_sop;
  logic        stored_eop;
  logic        stored_err;
  logic [1:0]  stored_vc;
  logic        stored_port;
  logic [1:0]  stored_beat;
  logic [63:0] again_data;
  logic [15:0] again_flags;
  logic        next_ready;
  logic [63:0] next_data;
  logic        next_full;
  logic        next_marker;
  logic        next_sop;
  logic        next_eop;
  logic        next_err;
  logic [1:0]  next_vc;
  logic        next_port;
  logic [1:0]  next_beat;

  always_comb begin
    stored_low    = '0;
    stored_high   = '0;
    stored_full   = 1'b0;
    stored_marker = 1'b0;
    stored_sop    = 1'b0;
    stored_eop    = 1'b0;
    stored_err    = 1'b0;
    stored_vc     = '0;
    stored_port   = 1'b0;
    stored_beat   = '0;
    again_data    = '0;
    again_flags   = '0;
    for (int i = 0; i < DEPTH; i++) begin
      stored_low    = stored_low | ({32{next_select[i]}} & entry_low[i]);
      stored_high   = stored_high | ({32{next_select[i]}} & entry_high[i]);
      stored_full   = stored_full | (next_select[i] & entry_full[i]);
      stored_marker = stored_marker | (next_select[i] & entry_marker[i]);
      stored_sop    = stored_sop | (next_select[i] & entry_sop[i]);
      stored_eop    = stored_eop | (next_select[i] & entry_eop[i]);
      stored_err    = stored_err | (next_select[i] & entry_err[i]);
      stored_vc     = stored_vc | ({2{next_select[i]}} & entry_vc[i]);
      stored_port   = stored_port | (next_select[i] & entry_port[i]);
      stored_beat   = stored_beat | ({2{next_select[i]}} & entry_beat[i]);
      again_data    = again_data | ({64{read_select[i]}} & {entry_high[i], entry_low[i]});
      again_flags   = again_flags | ({16{read_select[i]}} & {entry_port[i], entry_vc[i],
                                      beat_enables(entry_marker[i], entry_full[i]),
                                      entry_sop[i], entry_eop[i], entry_err[i], entry_beat[i]});
    end
  end

  // Writes that land on the next entry. The next entry is at the write pointer
  // only while every stored entry is shown, and then at most two are stored, so a
  // word always fits. The head logic uses the request ahead of the room check to
  // keep that check off the head's path.
  assign at_write = next_select[write_ptr];
  assign at_low = start_close ? next_select[advance(write_ptr, 2'd1)] : at_write;
  assign low_hit = low_candidate & at_low;
  assign high_hit = high_word & at_write;
  assign marker_hit = close_marker & at_write;
  assign flush_hit = close_flush & at_write;

  assign next_data = {high_hit ? in_data : stored_high, low_hit ? in_data : stored_low};
  assign next_full = high_hit | (stored_full & !low_hit & !marker_hit);
  assign next_marker = marker_hit | (stored_marker & !low_hit);
  assign next_sop = low_hit ? in_start : (stored_sop & !marker_hit);
  assign next_eop = (low_hit | high_hit) ? end_good : (stored_eop & !marker_hit);
  assign next_err = (low_hit | high_hit) ? end_bad : (stored_err | marker_hit | flush_hit);
  assign next_vc = low_hit ? word_vc : (marker_hit ? packet_vc : stored_vc);
  assign next_port = low_hit ? first_port : (marker_hit ? packet_port : stored_port);
  assign next_beat = low_hit ? first_beat : (marker_hit ? word_index[2:1] : stored_beat);

  // An entry at the write pointer is ready once this cycle's write commits it.
  assign next_ready = (!at_write | high_hit | flush_hit | marker_hit | (low_hit & ends))
                    & !(stage_valid & (next_port != stage_port));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      stage_data  <= '0;
      {stage_port, stage_vc, stage_be, stage_sop, stage_eop, stage_err, stage_beat} <= {3'b000, 8'h0F, 5'b00000};
    end else if (refused) begin
      stage_valid <= 1'b1;
      stage_data  <= again_data;
      {stage_port, stage_vc, stage_be, stage_sop, stage_eop, stage_err, stage_beat} <= again_flags;
    end else begin
      stage_valid <= next_ready;
      stage_data  <= next_data;
      {stage_port, stage_vc, stage_be, stage_sop, stage_eop, stage_err, stage_beat} <=
        {next_port, next_vc, beat_enables(next_marker, next_full), next_sop, next_eop, next_err, next_beat};
    end
  end

  // A refusal shows the oldest entry again, so the entry after it is next.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting     <= 1'b0;
      read_select <= DEPTH'(1);
      next_select <= DEPTH'(1);
    end else begin
      waiting <= stage_valid & !refused;
      if (accepted) begin
        read_select <= rotate(read_select);
      end
      if (refused) begin
        next_select <= rotate(read_select);
      end else if (next_ready) begin
        next_select <= rotate(next_select);
      end
    end
  end

  // PULSE OUTPUTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cell_framed       <= 1'b0;
      cell_framed_vc    <= '0;
      cell_dropped      <= 1'b0;
      cell_dropped_vc   <= '0;
      packet_event      <= 1'b0;
      packet_event_vc   <= '0;
      packet_event_kind <= '0;
      event_pending     <= 1'b0;
      pending_vc        <= '0;
      pending_kind      <= '0;
    end else begin
      cell_framed   <= framed_now;
      cell_dropped  <= dropped_now;
      packet_event  <= emit_valid;
      event_pending <= keep_valid;
      if (framed_now) begin
        cell_framed_vc <= word_vc;
      end
      if (dropped_now) begin
        cell_dropped_vc <= word_vc;
      end
      if (emit_valid) begin
        packet_event_vc   <= emit_vc;
        packet_event_kind <= emit_kind;
      end
      if (keep_valid) begin
        pending_vc   <= keep_vc;
        pending_kind <= keep_kind;
      end
    end
  end

  // CLOCK GATE REQUEST
  assign busy = in_valid | packet_open | stage_valid | waiting | event_pending | cell_framed | cell_dropped | packet_event;

  // ASSERTIONS
  // The head register must match the stored entry after the one awaiting its take,
  // and the next select must point past the entries shown.
  logic [1:0]       ahead;
  logic [DEPTH-1:0] shown_select;
  logic [DEPTH-1:0] past_shown;
  logic [63:0]      shown_data;
  logic [15:0]      shown_flags;
  logic [15:0]      stage_flags;

  assign ahead = {1'b0, waiting} + {1'b0, stage_valid};
  assign shown_select = waiting ? rotate(read_select) : read_select;
  assign past_shown = stage_valid ? rotate(shown_select) : shown_select;
  assign stage_flags = {stage_port, stage_vc, stage_be, stage_sop, stage_eop, stage_err, stage_beat};

  always_comb begin
    shown_data  = '0;
    shown_flags = '0;
    for (int i = 0; i < DEPTH; i++) begin
      shown_data  = shown_data | ({64{shown_select[i]}} & {entry_high[i], entry_low[i]});
      shown_flags = shown_flags | ({16{shown_select[i]}} & {entry_port[i], entry_vc[i],
                                   beat_enables(entry_marker[i], entry_full[i]),
                                   entry_sop[i], entry_eop[i], entry_err[i], entry_beat[i]});
    end
  end

  always @(posedge clk) assert ((occupied + {3'b000, overflow & !in_start}) <= 4'(DEPTH));
  always @(posedge clk) assert (!(event_pending & event_first & event_second));
  assert property (@(posedge clk) disable iff (!rst_n) ((read_select & (read_select - 1'b1)) == '0) & (read_select != '0));
  assert property (@(posedge clk) disable iff (!rst_n) ((next_select & (next_select - 1'b1)) == '0) & (next_select != '0));
  assert property (@(posedge clk) disable iff (!rst_n) (next_select == past_shown));
  assert property (@(posedge clk) disable iff (!rst_n) (at_write == (committed == {1'b0, ahead})));
  assert property (@(posedge clk) disable iff (!rst_n) !(at_low & low_candidate & !fits));
  assert property (@(posedge clk) disable iff (!rst_n) !(at_write & overflow));
  always @(posedge clk) assert (!(stage_pop & !waiting));
  always @(posedge clk) assert (!waiting | (committed != 3'd0));
  always @(posedge clk) assert (!stage_valid | (committed > {2'b00, waiting}));
  always @(posedge clk) assert ((committed == 3'd0) | stage_valid | waiting);
  always @(posedge clk) assert (!stage_valid | (stage_data == shown_data));
  always @(posedge clk) assert (!stage_valid | (stage_flags == shown_flags));

endmodule
