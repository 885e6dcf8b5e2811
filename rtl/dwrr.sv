// Deficit weighted round robin over the queues of one port.
module dwrr
  import bisque_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic [QUEUES-1:0][15:0]  quantum,
  input  logic [QUEUES-1:0]        has,            // queue holds a complete packet
  input  logic [QUEUES-1:0]        has_next,
  input  logic                     pick_enable,    // the read side takes a pick this cycle
  input  logic                     charge_valid,   // one beat of charge_queue was read
  input  logic [3:0]               charge_queue,
  output logic                     pick_valid,
  output logic [QUEUES-1:0]        pick_onehot,
  output logic [3:0]               pick_queue,
  output logic                     busy
);

  function automatic logic [QUEUES-1:0] lowest_one(input logic [QUEUES-1:0] request);
    logic [QUEUES-1:0] below;
    below[0] = 1'b0;
    for (int i = 1; i < QUEUES; i++) begin
      below[i] = below[i-1] | request[i-1];
    end
    return request & ~below;
  endfunction

  function automatic logic [QUEUES-1:0] after_one(input logic [QUEUES-1:0] onehot);
    logic [QUEUES-1:0] above;
    above[0] = 1'b0;
    for (int i = 1; i < QUEUES; i++) begin
      above[i] = above[i-1] | onehot[i-1];
    end
    return above;
  endfunction

  // STATE
  logic [QUEUES-1:0][16:0] deficit;         // two's complement
  logic [QUEUES-1:0]       eligible;        // registered from last cycle's state
  logic                    none_positive;   // no queue still holding had a positive deficit
  logic [QUEUES-1:0]       seen;            // queues holding when eligible was formed
  logic [QUEUES-1:0]       order_mask;      // queues after the last pick
  logic                    refilled;        // a refill was made last cycle

  // PICK
  // The pick works from registers only: last cycle's eligibility masked with the
  // current holding flags, then a rotating priority choice.
  logic [QUEUES-1:0] candidates;
  logic [QUEUES-1:0] masked;
  logic              masked_any;

  assign candidates = eligible & has;
  assign masked = candidates & order_mask;
  assign masked_any = |masked;
  assign pick_valid = |candidates;
  assign pick_onehot = masked_any ? lowest_one(masked) : lowest_one(candidates);

  always_comb begin
    pick_queue = '0;
    for (int q = 0; q < QUEUES; q++) begin
      pick_queue = pick_queue | ({4{pick_onehot[q]}} & 4'(q));
    end
  end

  // ELIGIBILITY
  // A positive queue that the pick of this cycle empties is not counted, so a
  // pick that needs a refill can follow a one-beat packet at once. Only has_next
  // comes from the pick, and the deficit compare stays on registers.
  logic [QUEUES-1:0] positive;
  logic              none_positive_next;

  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      positive[q] = has[q] & !deficit[q][16] & (deficit[q][15:0] != 16'd0);
    end
  end

  assign none_positive_next = !(|(positive & has_next));

  // DEFICITS
  // A refill adds the quantum to the queues that held packets when the
  // eligibility was formed, and is not repeated in the next cycle, whose
  // eligibility still shows the old deficits. A charge that meets a refill waits
  // one cycle in the deferred register, so each deficit needs one adder.
  logic                    pick;
  logic                    refill;
  logic                    deferred;
  logic [3:0]              deferred_queue;
  logic [QUEUES-1:0]       charge_one;
  logic [QUEUES-1:0]       charge_two;
  logic [QUEUES-1:0][16:0] step;
  logic [QUEUES-1:0][16:0] deficit_next;
  logic [QUEUES-1:0]       following;       // queues above the pick

  assign pick = pick_enable & pick_valid;
  assign refill = pick & none_positive & !refilled;

  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      logic now;
      logic held;
      now = charge_valid & (charge_queue == 4'(q));
      held = deferred & (deferred_queue == 4'(q));
      charge_one[q] = now ^ held;
      charge_two[q] = now & held;

      if (refill) begin
        step[q] = seen[q] ? {1'b0, quantum[q]} : 17'd0;
      end else begin
        step[q] = {{16{charge_one[q] | charge_two[q]}}, charge_one[q]};
      end

      if (!has_next[q]) begin
        deficit_next[q] = '0;
      end else if (!has[q]) begin
        deficit_next[q] = {1'b0, quantum[q]};
      end else begin
        deficit_next[q] = deficit[q] + step[q];
      end
    end
  end

  always_comb begin
    following = after_one(pick_onehot);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      deficit <= '0;
      eligible <= '0;
      none_positive <= 1'b1;
      seen <= '0;
      order_mask <= '1;
      refilled <= 1'b0;
      deferred <= 1'b0;
      deferred_queue <= '0;
    end else begin
      deficit <= deficit_next;
      eligible <= has & (positive | {QUEUES{none_positive_next}});
      none_positive <= none_positive_next;
      seen <= has;
      refilled <= refill;
      deferred <= refill & charge_valid;
      if (refill & charge_valid) begin
        deferred_queue <= charge_queue;
      end
      if (pick) begin
        order_mask <= following;
      end
    end
  end

  assign busy = (|has) | (|seen) | deferred | refilled | (|eligible);

  // ASSERTIONS
  assert property (@(posedge clk) disable iff (!rst_n) ((pick_onehot & (pick_onehot - 1'b1)) == '0));
  assert property (@(posedge clk) disable iff (!rst_n) !(refill & deferred));

endmodule
