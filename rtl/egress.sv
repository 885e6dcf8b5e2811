// Payload read, DOUT capture and the output skid buffer of one port.
module egress
  import bisque_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  input  logic             issue_valid,
  input  logic [7:0]       issue_cell,
  input  logic [1:0]       issue_beat,
  input  logic             issue_first,
  input  logic             issue_last,
  input  logic             issue_cell_end,
  input  logic             issue_half,
  input  logic [3:0]       issue_stream,
  input  logic [3:0]       issue_queue,
  input  logic             issue_from_link,   // the beat opens the cell in link_desc
  input  cell_desc_t       link_desc,         // link RAM port B DOUT
  input  logic [15:0]      stream_remap,
  input  logic [15:0][1:0] stream_out_vc,
  output logic             issue_ok,

  output logic [1:0]       bank_read,
  output logic [8:0]       read_address,
  input  logic [1:0][63:0] bank_read_data,

  output logic             read_free_valid,
  output logic [7:0]       read_free_cell,
  output logic [3:0]       read_free_stream,
  output logic             charge_valid,
  output logic [3:0]       charge_queue,

  output logic             port_valid,
  input  logic             port_ready,
  output logic [63:0]      port_data,
  output logic [7:0]       port_be,
  output logic             port_last,
  output logic [1:0]       port_vc,
  output logic [5:0]       port_dt,
  output logic             packet_sent,
  output logic             busy
);

  // Beats issued and not yet taken at the port. Five cover the four cycles from
  // issue to the output register plus the cycle the credit takes to return.
  localparam logic [2:0] SLOTS = 3'd5;

  // READ REGISTER
  logic       read_valid;
  logic [7:0] read_cell;
  logic       read_high;
  logic       read_bank;
  logic       read_first;
  logic       read_last;
  logic       read_cell_end;
  logic       read_half;
  logic [3:0] read_stream;
  logic [3:0] read_queue;
  logic       read_from_link;
  cell_desc_t read_link;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_cell <= '0;
      read_high <= 1'b0;
      read_bank <= 1'b0;
      read_first <= 1'b0;
      read_last <= 1'b0;
      read_cell_end <= 1'b0;
      read_half <= 1'b0;
      read_stream <= '0;
      read_queue <= '0;
      read_from_link <= 1'b0;
    end else begin
      read_valid <= issue_valid;
      if (issue_valid) begin
        read_cell <= issue_cell;
        read_high <= issue_beat[1];
        read_bank <= issue_beat[0] ^ issue_cell[0];
        read_first <= issue_first;
        read_last <= issue_last;
        read_cell_end <= issue_cell_end;
        read_half <= issue_half;
        read_stream <= issue_stream;
        read_queue <= issue_queue;
        read_from_link <= issue_from_link;
      end
    end
  end

  // The link RAM DOUT arrives late in the cycle, so it is registered as it is,
  // every cycle, and a head taken from it is decoded after the register.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_link <= '0;
    end else begin
      read_link <= link_desc;
    end
  end

  // BEAT BEING READ
  logic       link_cell_end;
  logic [7:0] fetch_cell;
  logic       fetch_bank;
  logic       fetch_last;
  logic       fetch_cell_end;
  logic       fetch_half;
  logic [3:0] fetch_stream;
  logic [1:0] fetch_vc;

  assign link_cell_end = read_link.fill[2:1] == 2'd0;

  assign fetch_cell = read_from_link ? read_link.id : read_cell;
  assign fetch_bank = read_from_link ? read_link.id[0] : read_bank;
  assign fetch_last = read_from_link ? (link_cell_end & read_link.eop) : read_last;
  assign fetch_cell_end = read_from_link ? link_cell_end : read_cell_end;
  assign fetch_half = read_from_link ? (link_cell_end & !read_link.fill[0]) : read_half;
  assign fetch_stream = read_from_link ? read_link.stream : read_stream;

  // The VC is looked up here, while the beat's cell is still counted as held, so
  // a remap after the cell is freed cannot reach beats already read.
  assign fetch_vc = stream_remap[fetch_stream] ? stream_out_vc[fetch_stream] : fetch_stream[1:0];

  assign bank_read[0] = read_valid & !fetch_bank;
  assign bank_read[1] = read_valid & fetch_bank;
  assign read_address = {fetch_cell, read_high};

  assign read_free_valid = read_valid & fetch_cell_end;
  assign read_free_cell = fetch_cell;
  assign read_free_stream = fetch_stream;
  assign charge_valid = read_valid;
  assign charge_queue = read_queue;

  // DOUT STAGE
  logic       dout_valid;
  logic       dout_bank;
  logic       dout_first;
  logic       dout_last;
  logic       dout_half;
  logic [1:0] dout_vc;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dout_valid <= 1'b0;
      dout_bank <= 1'b0;
      dout_first <= 1'b0;
      dout_last <= 1'b0;
      dout_half <= 1'b0;
      dout_vc <= '0;
    end else begin
      dout_valid <= read_valid;
      if (read_valid) begin
        dout_bank <= fetch_bank;
        dout_first <= read_first;
        dout_last <= fetch_last;
        dout_half <= fetch_half;
        dout_vc <= fetch_vc;
      end
    end
  end

  // CAPTURE
  // Each bank's DOUT goes straight into a register of its own in every cycle, with
  // no logic in front, so the register can sit beside its macros. The bank is
  // selected after the register.
  logic [1:0][63:0] bank_capture;
  logic             capture_valid;
  logic             capture_bank;
  logic             capture_first;
  logic             capture_last;
  logic             capture_half;
  logic [1:0]       capture_vc;
  logic [63:0]      capture_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_capture <= '0;
    end else begin
      bank_capture <= bank_read_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
      capture_bank <= 1'b0;
      capture_first <= 1'b0;
      capture_last <= 1'b0;
      capture_half <= 1'b0;
      capture_vc <= '0;
    end else begin
      capture_valid <= dout_valid;
      if (dout_valid) begin
        capture_bank <= dout_bank;
        capture_first <= dout_first;
        capture_last <= dout_last;
        capture_half <= dout_half;
        capture_vc <= dout_vc;
      end
    end
  end

  assign capture_data = capture_bank ? bank_capture[1] : bank_capture[0];

  // DATA TYPE
  logic [5:0] type_hold;
  logic [5:0] capture_type;

  assign capture_type = capture_first ? capture_data[5:0] : type_hold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      type_hold <= '0;
    end else if (capture_valid) begin
      type_hold <= capture_type;
    end
  end

  // SKID BUFFER
  // Every captured beat is written at the write pointer, also when it goes on to
  // the output register at once, so no skid register waits for port_ready. A beat
  // that goes on at once advances both pointers and leaves the count unchanged.
  logic [3:0][63:0] skid_data;
  logic [3:0]       skid_last;
  logic [3:0]       skid_half;
  logic [3:0][1:0]  skid_vc;
  logic [3:0][5:0]  skid_type;
  logic [1:0]       skid_read;
  logic [1:0]       skid_write;
  logic [2:0]       skid_count;
  logic [2:0]       skid_count_in;   // with the captured beat
  logic             stored;          // the skid buffer holds a beat
  logic             stored_next;
  logic             available;       // a beat waits for the output register
  logic             load;

  // Only this gate lies between port_ready and the output register's enables.
  assign load = available & (!port_valid | port_ready);
  assign skid_count_in = skid_count + 3'(capture_valid);
  assign stored_next = load ? (skid_count_in >= 3'd2) : (skid_count_in != 3'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_data <= '0;
      skid_last <= '0;
      skid_half <= '0;
      skid_vc <= '0;
      skid_type <= '0;
      skid_read <= '0;
      skid_write <= '0;
      skid_count <= '0;
      stored <= 1'b0;
      available <= 1'b0;
    end else begin
      if (capture_valid) begin
        skid_data[skid_write] <= capture_data;
        skid_last[skid_write] <= capture_last;
        skid_half[skid_write] <= capture_half;
        skid_vc[skid_write] <= capture_vc;
        skid_type[skid_write] <= capture_type;
        skid_write <= skid_write + 2'd1;
      end
      if (load) begin
        skid_read <= skid_read + 2'd1;
      end
      skid_count <= skid_count_in - 3'(load);
      stored <= stored_next;
      available <= stored_next | dout_valid;
    end
  end

  // NEXT BEAT
  // The oldest stored beat, else the captured one, chosen from registers alone.
  logic [63:0] next_data;
  logic        next_last;
  logic        next_half;
  logic [1:0]  next_vc;
  logic [5:0]  next_type;

  assign next_data = stored ? skid_data[skid_read] : capture_data;
  assign next_last = stored ? skid_last[skid_read] : capture_last;
  assign next_half = stored ? skid_half[skid_read] : capture_half;
  assign next_vc = stored ? skid_vc[skid_read] : capture_vc;
  assign next_type = stored ? skid_type[skid_read] : capture_type;

  // OUTPUT REGISTER
  logic port_be_high;
  logic port_be_low;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      port_data <= '0;
      port_be_high <= 1'b0;
      port_be_low <= 1'b0;
      port_last <= 1'b0;
      port_vc <= '0;
      port_dt <= '0;
    end else begin
      if (!port_valid | port_ready) begin
        port_valid <= available;
      end
      if (load) begin
        port_data <= next_data;
        port_be_high <= !next_half;
        port_be_low <= 1'b1;
        port_last <= next_last;
        port_vc <= next_vc;
        port_dt <= next_type;
      end
    end
  end

  assign port_be = {{4{port_be_high}}, {4{port_be_low}}};

  // CREDITS AND SENT PULSE
  logic [2:0] credit;
  logic       taken;

  assign taken = port_valid & port_ready;
  assign issue_ok = credit != 3'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit <= SLOTS;
      packet_sent <= 1'b0;
    end else begin
      credit <= credit - 3'(issue_valid) + 3'(taken);
      packet_sent <= taken & port_last;
    end
  end

  assign busy = read_valid | dout_valid | capture_valid | port_valid | stored | packet_sent;

  // ASSERTIONS
  assert property (@(posedge clk) disable iff (!rst_n) !(issue_valid & !issue_ok));
  assert property (@(posedge clk) disable iff (!rst_n) (bank_read != 2'b11));

  // A full skid buffer must hand its oldest beat on in the cycle a new one lands.
  assert property (@(posedge clk) disable iff (!rst_n) !(capture_valid & !load & (skid_count == 3'd4)));
  assert property (@(posedge clk) disable iff (!rst_n) (skid_count <= 3'd4));
  assert property (@(posedge clk) disable iff (!rst_n) ((skid_write - skid_read) == skid_count[1:0]));
  assert property (@(posedge clk) disable iff (!rst_n) (stored == (skid_count != 3'd0)));
  assert property (@(posedge clk) disable iff (!rst_n) (available == (stored | capture_valid)));

endmodule
