// Port-A command FIFO with a two-slot input register and a registered head.
module command_fifo #(
  parameter int WIDTH = 46,
  parameter int DEPTH = 16
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [1:0]            push,
  input  logic [1:0][WIDTH-1:0] push_data,
  input  logic                  pop,
  output logic                  head_valid,
  output logic [WIDTH-1:0]      head_data,
  output logic                  room,           // three or more free entries, registered
  output logic                  busy
);

  localparam int POINTER = $clog2(DEPTH);
  localparam int HALF = DEPTH / 2;

  // INPUT SLOTS
  // The write side's commands are registered first, so its arbitration never
  // reaches the FIFO storage. While the storage is empty the head register loads
  // straight from the slots.
  logic [1:0]            slot_valid;
  logic [1:0][WIDTH-1:0] slot_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid <= '0;
      slot_data <= '0;
    end else begin
      slot_valid <= push;
      for (int s = 0; s < 2; s++) begin
        if (push[s]) begin
          slot_data[s] <= push_data[s];
        end
      end
    end
  end

  // STORAGE
  // Entries alternate between two banks, so the two entries written in a cycle
  // always land in different banks and every entry needs only a load enable.
  logic [1:0][HALF-1:0][WIDTH-1:0] entry;
  logic [POINTER-1:0]              write_pointer;
  logic [1:0][HALF-1:0]            read_onehot;     // read pointer, one-hot in entry order
  logic [POINTER:0]                count_next;
  logic [POINTER:0]                count;
  logic                            empty;           // count == 0, registered
  logic [1:0]                      store_count;
  logic [WIDTH-1:0]                first_data;
  logic                            second_store;
  logic [1:0]                      bank_load;
  logic [1:0][POINTER-2:0]         bank_index;
  logic [1:0][WIDTH-1:0]           bank_data;
  logic [POINTER-2:0]              second_index;

  // Every valid slot is stored. While the storage is empty the first slot lands at
  // the read pointer, so a head load in that cycle simply steps over it and the
  // stores never wait for the load.
  assign store_count = 2'(slot_valid[0]) + 2'(slot_valid[1]);
  assign first_data = slot_valid[0] ? slot_data[0] : slot_data[1];
  assign second_store = slot_valid[0] & slot_valid[1];
  assign second_index = write_pointer[POINTER-1:1] + (POINTER-1)'(write_pointer[0]);

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      if (write_pointer[0] == 1'(b)) begin
        bank_load[b] = slot_valid != 2'b00;
        bank_index[b] = write_pointer[POINTER-1:1];
        bank_data[b] = first_data;
      end else begin
        bank_load[b] = second_store;
        bank_index[b] = second_index;
        bank_data[b] = slot_data[1];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        for (int i = 0; i < HALF; i++) begin
          if (bank_load[b] & (bank_index[b] == (POINTER-1)'(i))) begin
            entry[b][i] <= bank_data[b];
          end
        end
      end
    end
  end

  // POINTERS
  // Slots count as taken entries in the registered room flag, so the FIFO never
  // overflows a cycle later. The flag is formed for each number of pushes ahead of
  // the write side's arbitration, which then only selects one.
  logic                            load;            // the head register takes the next command
  logic                            room_none;
  logic                            room_one;
  logic                            room_two;
  logic [POINTER:0]                count_stored;

  // The empty flag selects the head's source for all its bits, so it comes from a
  // register. Both outcomes are formed before the head load is known.
  assign count_stored = count + (POINTER+1)'(store_count);
  assign count_next = count_stored - (POINTER+1)'(load);
  assign room_none = count_next <= (POINTER+1)'(DEPTH - 3);
  assign room_one = count_next <= (POINTER+1)'(DEPTH - 4);
  assign room_two = count_next <= (POINTER+1)'(DEPTH - 5);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_onehot <= (2*HALF)'(1);
      count <= '0;
      empty <= 1'b1;
      room <= 1'b1;
    end else begin
      write_pointer <= write_pointer + POINTER'(store_count);
      if (load) begin
        read_onehot <= {read_onehot[0], read_onehot[1][HALF-2:0], read_onehot[1][HALF-1]};
      end
      count <= count_next;
      empty <= load ? (count_stored == (POINTER+1)'(1)) : (count_stored == '0);
      case (push)
        2'b00:   room <= room_none;
        2'b11:   room <= room_two;
        default: room <= room_one;
      endcase
    end
  end

  // HEAD
  // The head is a register, so the queue manager starts from flops and not from
  // the storage multiplexer. A command takes one cycle more through an empty FIFO.
  logic [WIDTH-1:0] stored_head;
  logic             next_valid;
  logic [WIDTH-1:0] next_data;

  always_comb begin
    stored_head = '0;
    for (int b = 0; b < 2; b++) begin
      for (int i = 0; i < HALF; i++) begin
        stored_head = stored_head | ({WIDTH{read_onehot[b][i]}} & entry[b][i]);
      end
    end
  end

  assign next_valid = !empty | (slot_valid != 2'b00);
  assign next_data = empty ? first_data : stored_head;
  assign load = next_valid & (!head_valid | pop);

  // The head data loads whether or not a command is there, so the empty flag only
  // selects its source. With nothing to load it takes slot_data[1], which holds
  // still until the next push.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      head_data <= '0;
    end else if (!head_valid | pop) begin
      head_valid <= next_valid;
      head_data <= next_data;
    end
  end

  assign busy = head_valid | next_valid;

  // ASSERTIONS
  assert property (@(posedge clk) disable iff (!rst_n)
    (count + (POINTER+1)'(store_count)) <= (POINTER+1)'(DEPTH));
  assert property (@(posedge clk) disable iff (!rst_n) !(pop & !head_valid));
  assert property (@(posedge clk) disable iff (!rst_n) (empty == (count == '0)));
  assert property (@(posedge clk) disable iff (!rst_n) ((read_onehot & (read_onehot - 1'b1)) == '0) & (read_onehot != '0));

endmodule
