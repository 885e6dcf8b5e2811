// Datapath of one output port: write side, queues, scheduler, egress and their RAMs.
module port_path
  import bisque_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic [3:0]               stage_valid,
  input  logic [3:0][1:0]          stage_vc,
  input  logic [3:0][63:0]         stage_data,
  input  logic [3:0][7:0]          stage_be,
  input  logic [3:0]               stage_sop,
  input  logic [3:0]               stage_eop,
  input  logic [3:0]               stage_err,
  input  logic [3:0][1:0]          stage_beat,
  output logic [3:0]               stage_pop,
  input  logic [15:0][3:0]         stream_queue,
  input  logic [15:0]              stream_remap,
  input  logic [15:0][1:0]         stream_out_vc,
  input  logic [QUEUES-1:0][15:0]  quantum,
  output logic                     port_valid,
  input  logic                     port_ready,
  output logic [63:0]              port_data,
  output logic [7:0]               port_be,
  output logic                     port_last,
  output logic [1:0]               port_vc,
  output logic [5:0]               port_dt,
  output logic [1:0]               cell_freed,
  output logic [1:0][3:0]          cell_freed_stream,
  output logic                     packet_sent,
  output logic                     busy
);

  localparam int COMMAND_WIDTH = 46;

  // WRITE SIDE
  logic             command_room;
  logic             even_ready;
  logic [7:0]       even_cell;
  logic             even_take;
  logic             odd_ready;
  logic [7:0]       odd_cell;
  logic             odd_take;
  logic [1:0]       bank_write;
  logic [1:0][8:0]  bank_write_address;
  logic [1:0][63:0] bank_write_data;
  logic [1:0]       push;
  logic [1:0][1:0]  push_kind;
  logic [1:0][7:0]  push_address;
  cell_desc_t [1:0] push_desc;
  logic [1:0][7:0]  push_extra;
  logic [1:0][3:0]  push_queue;
  logic [1:0][7:0]  push_before;
  logic             write_busy;

  write_side u_write_side (
    .clk             (clk),
    .rst_n           (rst_n),
    .stage_valid     (stage_valid),
    .stage_vc        (stage_vc),
    .stage_data      (stage_data),
    .stage_be        (stage_be),
    .stage_sop       (stage_sop),
    .stage_eop       (stage_eop),
    .stage_err       (stage_err),
    .stage_beat      (stage_beat),
    .stage_pop       (stage_pop),
    .stream_queue    (stream_queue),
    .command_room    (command_room),
    .even_ready      (even_ready),
    .even_cell       (even_cell),
    .even_take       (even_take),
    .odd_ready       (odd_ready),
    .odd_cell        (odd_cell),
    .odd_take        (odd_take),
    .bank_write      (bank_write),
    .bank_address    (bank_write_address),
    .bank_data       (bank_write_data),
    .command_valid   (push),
    .command_kind    (push_kind),
    .command_address (push_address),
    .command_desc    (push_desc),
    .command_extra   (push_extra),
    .command_queue   (push_queue),
    .command_before  (push_before),
    .busy            (write_busy)
  );

  // COMMAND FIFO
  logic [1:0][COMMAND_WIDTH-1:0] push_data;
  logic [COMMAND_WIDTH-1:0]      head_data;
  logic                          head_valid;
  logic                          head_pop;
  logic                          fifo_busy;
  logic [1:0]                    head_kind;
  logic [7:0]                    head_address;
  cell_desc_t                    head_desc;
  logic [7:0]                    head_extra;
  logic [3:0]                    head_queue;
  logic [7:0]                    head_before;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      push_data[s] = {push_kind[s], push_address[s], push_desc[s], push_extra[s], push_queue[s], push_before[s]};
    end
  end

  command_fifo #(
    .WIDTH (COMMAND_WIDTH),
    .DEPTH (16)
  ) u_command_fifo (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (push),
    .push_data  (push_data),
    .pop        (head_pop),
    .head_valid (head_valid),
    .head_data  (head_data),
    .room       (command_room),
    .busy       (fifo_busy)
  );

  assign {head_kind, head_address, head_desc, head_extra, head_queue, head_before} = head_data;

  // FREE CELLS
  logic [1:0]      free_valid;
  logic [1:0][7:0] free_cell;
  logic [1:0][3:0] free_stream;
  logic            map_busy;

  free_map u_free_map (
    .clk        (clk),
    .rst_n      (rst_n),
    .even_take  (even_take),
    .odd_take   (odd_take),
    .even_ready (even_ready),
    .even_cell  (even_cell),
    .odd_ready  (odd_ready),
    .odd_cell   (odd_cell),
    .free_valid (free_valid),
    .free_cell  (free_cell),
    .busy       (map_busy)
  );

  assign cell_freed = free_valid;
  assign cell_freed_stream = free_stream;

  // QUEUE MANAGER
  logic              link_a_read;
  logic              link_a_write;
  logic [7:0]        link_a_address;
  cell_desc_t        link_a_write_data;
  logic [7:0]        link_a_read_cell;
  logic [3:0]        link_a_read_stream;
  logic [3:0]        unused_link_a_bits;   // fill and end are not needed by the walker
  logic              link_b_read;
  logic [7:0]        link_b_address;
  cell_desc_t        link_b_read_data;
  logic [QUEUES-1:0] has;
  logic [QUEUES-1:0] has_next;
  logic              pick_enable;
  logic              pick_valid;
  logic [QUEUES-1:0] pick_onehot;
  logic [3:0]        pick_queue;
  logic              issue_ok;
  logic              issue_valid;
  logic [7:0]        issue_cell;
  logic [1:0]        issue_beat;
  logic              issue_first;
  logic              issue_last;
  logic              issue_cell_end;
  logic              issue_half;
  logic [3:0]        issue_stream;
  logic [3:0]        issue_queue;
  logic              issue_from_link;
  logic              read_free_valid;
  logic [7:0]        read_free_cell;
  logic [3:0]        read_free_stream;
  logic              queue_busy;

  queue_mgr u_queue_mgr (
    .clk               (clk),
    .rst_n             (rst_n),
    .command_valid     (head_valid),
    .command_kind      (head_kind),
    .command_address   (head_address),
    .command_desc      (head_desc),
    .command_extra     (head_extra),
    .command_queue     (head_queue),
    .command_before    (head_before),
    .command_pop       (head_pop),
    .link_a_read       (link_a_read),
    .link_a_write      (link_a_write),
    .link_a_address    (link_a_address),
    .link_a_write_data (link_a_write_data),
    .link_a_read_cell  (link_a_read_cell),
    .link_a_read_stream (link_a_read_stream),
    .link_b_read       (link_b_read),
    .link_b_address    (link_b_address),
    .link_b_read_data  (link_b_read_data),
    .has               (has),
    .has_next          (has_next),
    .pick_enable       (pick_enable),
    .pick_valid        (pick_valid),
    .pick_onehot       (pick_onehot),
    .pick_queue        (pick_queue),
    .issue_ok          (issue_ok),
    .issue_valid       (issue_valid),
    .issue_cell        (issue_cell),
    .issue_beat        (issue_beat),
    .issue_first       (issue_first),
    .issue_last        (issue_last),
    .issue_cell_end    (issue_cell_end),
    .issue_half        (issue_half),
    .issue_stream      (issue_stream),
    .issue_queue       (issue_queue),
    .issue_from_link   (issue_from_link),
    .read_free_valid   (read_free_valid),
    .read_free_cell    (read_free_cell),
    .read_free_stream  (read_free_stream),
    .free_valid        (free_valid),
    .free_cell         (free_cell),
    .free_stream       (free_stream),
    .busy              (queue_busy)
  );

  // SCHEDULER
  logic       charge_valid;
  logic [3:0] charge_queue;
  logic       scheduler_busy;

  dwrr u_dwrr (
    .clk          (clk),
    .rst_n        (rst_n),
    .quantum      (quantum),
    .has          (has),
    .has_next     (has_next),
    .pick_enable  (pick_enable),
    .charge_valid (charge_valid),
    .charge_queue (charge_queue),
    .pick_valid   (pick_valid),
    .pick_onehot  (pick_onehot),
    .pick_queue   (pick_queue),
    .busy         (scheduler_busy)
  );

  // EGRESS
  logic [1:0]       bank_read;
  logic [8:0]       bank_read_address;
  logic [1:0][63:0] bank_read_data;
  logic             egress_busy;

  egress u_egress (
    .clk              (clk),
    .rst_n            (rst_n),
    .issue_valid      (issue_valid),
    .issue_cell       (issue_cell),
    .issue_beat       (issue_beat),
    .issue_first      (issue_first),
    .issue_last       (issue_last),
    .issue_cell_end   (issue_cell_end),
    .issue_half       (issue_half),
    .issue_stream     (issue_stream),
    .issue_queue      (issue_queue),
    .issue_from_link  (issue_from_link),
    .stream_remap     (stream_remap),
    .stream_out_vc    (stream_out_vc),
    .link_desc        (link_b_read_data),
    .issue_ok         (issue_ok),
    .bank_read        (bank_read),
    .read_address     (bank_read_address),
    .bank_read_data   (bank_read_data),
    .read_free_valid  (read_free_valid),
    .read_free_cell   (read_free_cell),
    .read_free_stream (read_free_stream),
    .charge_valid     (charge_valid),
    .charge_queue     (charge_queue),
    .port_valid       (port_valid),
    .port_ready       (port_ready),
    .port_data        (port_data),
    .port_be          (port_be),
    .port_last        (port_last),
    .port_vc          (port_vc),
    .port_dt          (port_dt),
    .packet_sent      (packet_sent),
    .busy             (egress_busy)
  );

  // PAYLOAD BANKS
  sram_payload u_bank0 (
    .clk           (clk),
    .write_enable  (bank_write[0]),
    .write_address (bank_write_address[0]),
    .write_data    (bank_write_data[0]),
    .read_enable   (bank_read[0]),
    .read_address  (bank_read_address),
    .read_data     (bank_read_data[0])
  );

  sram_payload u_bank1 (
    .clk           (clk),
    .write_enable  (bank_write[1]),
    .write_address (bank_write_address[1]),
    .write_data    (bank_write_data[1]),
    .read_enable   (bank_read[1]),
    .read_address  (bank_read_address),
    .read_data     (bank_read_data[1])
  );

  // LINK RAM
  sram_link u_link (
    .clk          (clk),
    .a_read       (link_a_read),
    .a_write      (link_a_write),
    .a_address    (link_a_address),
    .a_write_data (link_a_write_data),
    .a_read_data  ({link_a_read_cell, unused_link_a_bits, link_a_read_stream}),
    .b_read       (link_b_read),
    .b_address    (link_b_address),
    .b_read_data  (link_b_read_data)
  );

  // CLOCK GATE REQUEST
  assign busy = write_busy | fifo_busy | map_busy | queue_busy | scheduler_busy | egress_busy;

  // ASSERTIONS
  // Reads leave from one register, one beat a cycle, so each bank sees at most one
  // read a cycle.
  assert property (@(posedge clk) disable iff (!rst_n) (bank_read != 2'b11));

  // Bank writes reach the macros a cycle after arbitration. A read issued in the
  // cycle a write lands on its address would return the old beat.
  for (genvar b = 0; b < 2; b++) begin : g_write_first
    assert property (@(posedge clk) disable iff (!rst_n)
      !(bank_read[b] & bank_write[b] & (bank_read_address == bank_write_address[b])));
  end

endmodule
