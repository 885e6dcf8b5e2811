-- SIZES
const
  CELLS: 3;                         -- pipeline run, 256 in the design
  BACKLOG_CELLS: 8;                 -- backlog run
  BACKLOG_PACKETS: 3;               -- packets a link sends in the backlog run
  ALL_CELLS: (CELLS > BACKLOG_CELLS) ? CELLS : BACKLOG_CELLS;
  QUEUES: 1;                        -- 8 in the design
  LINKS: 2;                         -- 4 in the design
  BEATS: 2;                         -- beats a cell, 4 in the design
  PACKET_CELLS: 2;                  -- longest good packet, one more cell for an error end
  PREFETCH_DEPTH: 2;                -- cells waiting per parity, as the design
  FIFO_DEPTH: 4;                    -- command FIFO storage, 16 in the design
  FIFO_STOP: 3;                     -- room flag clear below this many free entries, as the design
  SLOTS: 5;                         -- egress beats in flight, as the design
  DRAIN_CYCLES: 14;                 -- worst drain at this size, one less fails

-- FILL RUN
-- model.mk turns this on with ten cells for the room fault. No pick is made and
-- the links send only good packets, of one beat or, on link 0, of two cells, so
-- every CHAIN_APPEND finds packets in the queue and takes two cycles.
  FILL_ONLY: false;

-- FAULT RUNS
-- model.mk turns one of these on. The room flag then leaves out the commands that
-- enter the input slots in the same cycle, the walker steps while the one-cell
-- register holds free slot 1, or a DISCARD joins the walk without its link write.
  ROOM_WITHOUT_SLOTS: false;
  SINGLE_WITHOUT_PAUSE: false;
  JOIN_WITHOUT_WRITE: false;

type
  cell_t: 0..ALL_CELLS-1;
  bank_t: 0..1;
  queue_t: 0..QUEUES-1;
  link_t: 0..LINKS-1;
  fill_t: 1..BEATS;
  beats_t: 0..BEATS;
  count_t: 0..ALL_CELLS;
  extra_t: 0..ALL_CELLS-1;
  depth_t: 0..PREFETCH_DEPTH;
  fifo_index_t: 0..FIFO_DEPTH-1;

  descriptor_t: record              -- link RAM word and head register
    cell: cell_t;
    fill: fill_t;
    eop: boolean;
  end;

  kind_t: enum { CHAIN, APPEND, CHAIN_APPEND, DISCARD };

  command_t: record
    kind: kind_t;
    address: cell_t;                -- chained-to cell, DISCARD first cell
    descriptor: descriptor_t;       -- chained or appended cell, DISCARD last cell
    extra: extra_t;                 -- first cell, DISCARD cells minus one
    queue: queue_t;                 -- APPEND and CHAIN_APPEND
    before: cell_t;                 -- DISCARD cell before the last
  end;

  context_t: record
    open: boolean;
    queue: queue_t;
    first: cell_t;
    previous: cell_t;
    current: cell_t;
    cells: extra_t;                 -- cells of the open packet minus one
    beats: beats_t;                 -- beats written to the current cell
  end;

  -- a link's staging head; on a closed context a data beat starts a packet
  input_t: enum { NO_BEAT, DATA, DATA_GOOD, DATA_ERROR, CLOSE_MARKER };

  grant_t: enum { WAIT, BANK0, BANK1 };

  place_t: enum { UNUSED, FREE, PREFETCH, OPEN, CLOSED, DISCARDED, QUEUED, READING, RELEASED };

  list_t: record
    cells: array[extra_t] of cell_t;
    count: count_t;
  end;

var
  backlog: boolean;                       -- discard backlog run
  sent: array[link_t] of 0..BACKLOG_PACKETS;

  -- FREE CELLS
  free_map: array[cell_t] of boolean;
  prefetch: array[bank_t] of array[0..PREFETCH_DEPTH-1] of cell_t;
  prefetch_count: array[bank_t] of depth_t;

  -- WRITE SIDE
  held: array[link_t] of input_t;         -- input register per link
  context: array[link_t] of context_t;

  -- COMMAND FIFO
  slot_valid: array[bank_t] of boolean;   -- input slot per bank winner
  slot: array[bank_t] of command_t;
  fifo: array[fifo_index_t] of command_t;
  fifo_count: 0..FIFO_DEPTH;
  head_valid: boolean;                    -- head register
  head_command: command_t;
  room: boolean;

  -- PORT A
  append_phase: boolean;
  walk_active: boolean;
  walk_from_dout: boolean;
  walk_cell: cell_t;
  walk_last: cell_t;
  walk_remaining: extra_t;                -- cells after the one visited
  single_valid: boolean;                  -- last cell of a DISCARD, freed next cycle
  single_cell: cell_t;

  -- LINK RAM
  link_ram: array[cell_t] of descriptor_t;
  dout_a: cell_t;
  dout_b: descriptor_t;
  bypass_valid: boolean;                  -- port A wrote the entry port B read
  bypass: descriptor_t;

  -- QUEUES AND SCHEDULER
  head: array[queue_t] of descriptor_t;
  tail: array[queue_t] of cell_t;
  packets: array[queue_t] of count_t;     -- packets not yet picked
  seen: array[queue_t] of boolean;        -- holding last cycle, bounds the eligibility register

  -- DEQUEUE SEQUENCER
  cell_active: boolean;
  current_cell: cell_t;
  beats_left: beats_t;
  current_eop: boolean;
  current_queue: queue_t;
  packet_follows: boolean;
  link_read_valid: boolean;
  link_read_eop: boolean;
  link_read_follows: boolean;
  link_read_queue: queue_t;
  next_desc: descriptor_t;

  -- FREE REGISTERS
  free_read_valid: boolean;
  free_read: cell_t;
  free_walk_valid: boolean;
  free_walk: cell_t;

  -- EGRESS
  read_valid: boolean;                    -- read register
  read_cell: cell_t;
  read_cell_end: boolean;
  dout_valid: boolean;
  capture_valid: boolean;
  waiting: 0..SLOTS;                      -- skid buffer and output register

  -- REFERENCE
  place: array[cell_t] of place_t;
  successor: array[cell_t] of cell_t;
  cell_fill: array[cell_t] of fill_t;
  cell_eop: array[cell_t] of boolean;
  expected: array[queue_t] of list_t;
  walk_joins: 0..2;                       -- joins since the walk loaded, saturating
  joined: array[1..2] of cell_t;          -- entry a join wrote one and two cycles ago

-- INPUT DECODE
function ending(i: input_t): boolean;
begin
  return i = DATA_GOOD | i = DATA_ERROR;
end;

function good_end(i: input_t): boolean;
begin
  return i = DATA_GOOD;
end;

function error_end(i: input_t): boolean;
begin
  return i = DATA_ERROR | i = CLOSE_MARKER;
end;

function grant_bank(g: grant_t): bank_t;
begin
  if g = BANK1 then
    return 1;
  end;
  return 0;
end;

-- PORT STATE
function placed(p: place_t): count_t;
var
  total: count_t;
begin
  total := 0;
  for c: cell_t do
    if place[c] = p then
      total := total + 1;
    end;
  end;
  return total;
end;

function port_empty(): boolean;
begin
  return placed(UNUSED) + placed(FREE) + placed(PREFETCH) = ALL_CELLS & fifo_count = 0 & !head_valid &
         !slot_valid[0] & !slot_valid[1] & held[0] = NO_BEAT & held[1] = NO_BEAT &
         !context[0].open & !context[1].open & !walk_active & !single_valid & !append_phase &
         !cell_active & current_eop & !link_read_valid &
         !read_valid & !dout_valid & !capture_valid & waiting = 0 &
         !free_read_valid & !free_walk_valid;
end;

-- WRITE SIDE REQUESTS
function beat_index(l: link_t): beats_t;
begin
  if context[l].open then
    if context[l].beats < BEATS then
      return context[l].beats;
    end;
  end;
  return 0;
end;

function carries(l: link_t): boolean;
begin
  return held[l] != NO_BEAT & held[l] != CLOSE_MARKER;
end;

function opens_cell(l: link_t): boolean;
begin
  return carries(l) & beat_index(l) = 0;
end;

-- A beat inside a cell goes to the bank of its beat, a beat that opens a cell to
-- a bank with a prefetched cell, and a close marker to either bank.
function legal(l: link_t; b: bank_t): boolean;
begin
  if held[l] = NO_BEAT | !room then
    return false;
  end;
  if held[l] = CLOSE_MARKER then
    return true;
  end;
  if opens_cell(l) then
    return prefetch_count[b] > 0;
  end;
  return b = (beat_index(l) + context[l].current) % 2;
end;

function greedy_grant(l: link_t; other: grant_t): grant_t;
begin
  if legal(l, 0) & other != BANK0 then
    return BANK0;
  elsif legal(l, 1) & other != BANK1 then
    return BANK1;
  end;
  return WAIT;
end;

-- The arbiters' round-robin order and the links' bank preference are left free.
-- A beat waits only while the other link holds a bank that it could use.
function grants_allowed(g0: grant_t; g1: grant_t): boolean;
var
  g: array[link_t] of grant_t;
begin
  if backlog then
    return g0 = greedy_grant(0, WAIT) & g1 = greedy_grant(1, g0);
  end;
  g[0] := g0;
  g[1] := g1;
  if g0 != WAIT & g0 = g1 then
    return false;
  end;
  for l: link_t do
    if g[l] != WAIT then
      if !legal(l, grant_bank(g[l])) then
        return false;
      end;
    elsif legal(l, 0) | legal(l, 1) then
      if g[1-l] = WAIT then
        return false;
      end;
      if !legal(l, grant_bank(g[1-l])) then
        return false;
      end;
    end;
  end;
  return true;
end;

-- The staging head loads when the input register is empty or granted. What may
-- follow depends on the context after the granted beat.
function input_allowed(l: link_t; g: grant_t; i: input_t): boolean;
var
  open: boolean;
  full: boolean;
  beats: beats_t;
  cells: 0..PACKET_CELLS+1;
begin
  if held[l] != NO_BEAT & g = WAIT then
    return i = NO_BEAT;
  end;
  if i = NO_BEAT & !backlog then
    return true;
  end;
  open := context[l].open;
  full := false;
  beats := 0;
  cells := 0;
  if open then
    beats := context[l].beats;
    full := beats = BEATS;
    cells := context[l].cells + 1;
  end;
  if g != WAIT then
    if held[l] = CLOSE_MARKER | ending(held[l]) then
      open := false;
    elsif opens_cell(l) then
      open := true;
      beats := 1;
      full := BEATS = 1;
      cells := cells + 1;
    else
      beats := beats + 1;
      full := beats = BEATS;
    end;
  end;
  if i = CLOSE_MARKER then
    return open;
  end;
  -- The backlog run sends errored packets only, each ended on the first beat of
  -- its last cell.
  if backlog then
    if i = NO_BEAT then
      return !open | full;
    elsif i = DATA_GOOD | !open & sent[l] = BACKLOG_PACKETS then
      return false;
    elsif open & full & cells >= PACKET_CELLS then
      return i = DATA_ERROR & cells = PACKET_CELLS;
    end;
    return i = DATA | !open | full;
  end;
  if FILL_ONLY then
    if !open then
      return i = DATA_GOOD | l = 0 & i = DATA;
    elsif full then
      return i = DATA;
    end;
    return i = (cells = PACKET_CELLS & beats + 1 = BEATS ? DATA_GOOD : DATA);
  end;
  -- Link 1 sends packets of one cell to keep the state space within the run time.
  if l = 1 then
    return !(i = DATA & (open & !full ? beats + 1 = BEATS : BEATS = 1));
  end;
  if open & full & cells >= PACKET_CELLS then
    return i = DATA_ERROR & cells = PACKET_CELLS;
  end;
  return true;
end;

-- SCHEDULER AND EGRESS
function in_flight(): 0..SLOTS+3;
begin
  return waiting + (read_valid ? 1 : 0) + (dout_valid ? 1 : 0) + (capture_valid ? 1 : 0);
end;

function pick_enabled(): boolean;
begin
  return in_flight() < SLOTS & !cell_active & current_eop;
end;

-- The eligibility register holds the queue if it held a packet last cycle, so a
-- pick needs a packet now and then.
function pick_allowed(pick: boolean): boolean;
begin
  if !pick_enabled() | FILL_ONLY | backlog then
    return !pick;
  end;
  return pick = (seen[0] & packets[0] > 0);
end;

-- REFERENCE HELPERS
function packet_cells(first: cell_t; last: cell_t): list_t;
var
  result: list_t;
  cell: cell_t;
  done: boolean;
begin
  undefine result;
  result.count := 0;
  cell := first;
  done := false;
  for step: extra_t do
    if !done then
      result.cells[result.count] := cell;
      result.count := result.count + 1;
      if cell = last then
        done := true;
      else
        cell := successor[cell];
      end;
    end;
  end;
  assert done "packet list does not reach its last cell";
  return result;
end;

function eop_cells(list: list_t): count_t;
var
  total: count_t;
begin
  total := 0;
  for i: extra_t do
    if i < list.count then
      if cell_eop[list.cells[i]] then
        total := total + 1;
      end;
    end;
  end;
  return total;
end;

function queued_cells(): count_t;
var
  total: count_t;
begin
  total := 0;
  for q: queue_t do
    total := total + expected[q].count;
  end;
  return total;
end;

-- A list follows the successors, which are the cells allocated after each. A join
-- points the walk's last cell at the first cell of the joined packet.
function list_discarded(first: cell_t; last: cell_t; remaining: extra_t): boolean;
var
  cell: cell_t;
begin
  cell := first;
  for step: extra_t do
    if place[cell] != DISCARDED then
      return false;
    end;
    if step = remaining then
      return cell = last;
    end;
    if isundefined(successor[cell]) then
      return false;
    end;
    cell := successor[cell];
  end;
  return false;
end;

function list_holds(first: cell_t; remaining: extra_t; target: cell_t): boolean;
var
  cell: cell_t;
begin
  cell := first;
  for step: extra_t do
    if step <= remaining then
      if cell = target then
        return true;
      end;
      if step < remaining then
        cell := successor[cell];
      end;
    end;
  end;
  return false;
end;

function walk_visit(): cell_t;
begin
  if walk_from_dout then
    return dout_a;
  end;
  return walk_cell;
end;

function walked(target: cell_t): boolean;
begin
  if walk_active then
    return list_holds(walk_visit(), walk_remaining, target);
  end;
  return false;
end;

-- Every link entry that the walk follows holds the next cell, which a walk read
-- must find there.
function list_linked(first: cell_t; remaining: extra_t): boolean;
var
  cell: cell_t;
begin
  cell := first;
  for step: extra_t do
    if step < remaining then
      if isundefined(link_ram[cell].cell) then
        return false;
      end;
      if link_ram[cell].cell != successor[cell] then
        return false;
      end;
      cell := successor[cell];
    end;
  end;
  return true;
end;

function discard_cells(command: command_t): count_t;
begin
  if command.kind = DISCARD then
    return command.extra + 1;
  end;
  return 0;
end;

function discard_holds(command: command_t; target: cell_t): boolean;
begin
  if command.kind = DISCARD then
    return list_holds(command.address, command.extra, target);
  end;
  return false;
end;

-- Names of a cell in DISCARD commands not yet executed, the one-cell register and
-- the walk.
function names(target: cell_t): 0..FIFO_DEPTH+5;
var
  total: 0..FIFO_DEPTH+5;
begin
  total := 0;
  for b: bank_t do
    if slot_valid[b] then
      if discard_holds(slot[b], target) then
        total := total + 1;
      end;
    end;
  end;
  for i: fifo_index_t do
    if i < fifo_count then
      if discard_holds(fifo[i], target) then
        total := total + 1;
      end;
    end;
  end;
  if head_valid then
    if discard_holds(head_command, target) then
      total := total + 1;
    end;
  end;
  if single_valid then
    if single_cell = target then
      total := total + 1;
    end;
  end;
  if walked(target) then
    total := total + 1;
  end;
  return total;
end;

-- Cells named by DISCARD commands not yet executed, by the one-cell register and
-- by the walk.
function named_discards(): 0..4*ALL_CELLS;
var
  total: 0..4*ALL_CELLS;
begin
  total := 0;
  for b: bank_t do
    if slot_valid[b] then
      total := total + discard_cells(slot[b]);
    end;
  end;
  for i: fifo_index_t do
    if i < fifo_count then
      total := total + discard_cells(fifo[i]);
    end;
  end;
  if head_valid then
    total := total + discard_cells(head_command);
  end;
  if single_valid then
    total := total + 1;
  end;
  if walk_active then
    total := total + walk_remaining + 1;
  end;
  return total;
end;

procedure copy_descriptor(var target: descriptor_t; source: descriptor_t);
begin
  if isundefined(source.cell) then
    undefine target;
  else
    target := source;
  end;
end;

-- START
-- The pipeline run hands out CELLS cells. The backlog run hands out BACKLOG_CELLS
-- cells to errored packets only and makes no picks, so that DISCARDs reach the
-- head while a walk runs and join it.
procedure reset(run_backlog: boolean);
begin
  backlog := run_backlog;
  for l: link_t do
    sent[l] := 0;
  end;
  undefine prefetch;
  for c: cell_t do
    free_map[c] := c < (backlog ? BACKLOG_CELLS : CELLS);
    place[c] := free_map[c] ? FREE : UNUSED;
  end;
  for b: bank_t do
    prefetch_count[b] := 0;
    slot_valid[b] := false;
  end;
  undefine context;
  for l: link_t do
    held[l] := NO_BEAT;
    context[l].open := false;
  end;
  undefine slot;
  undefine fifo;
  fifo_count := 0;
  head_valid := false;
  undefine head_command;
  room := true;
  append_phase := false;
  walk_active := false;
  walk_from_dout := false;
  undefine walk_cell;
  undefine walk_last;
  undefine walk_remaining;
  single_valid := false;
  undefine single_cell;
  walk_joins := 0;
  undefine joined;
  undefine link_ram;
  undefine dout_a;
  undefine dout_b;
  bypass_valid := false;
  undefine bypass;
  undefine head;
  undefine tail;
  undefine expected;
  for q: queue_t do
    packets[q] := 0;
    seen[q] := false;
    expected[q].count := 0;
  end;
  cell_active := false;
  undefine current_cell;
  beats_left := 0;
  current_eop := true;
  undefine current_queue;
  undefine packet_follows;
  link_read_valid := false;
  undefine link_read_eop;
  undefine link_read_follows;
  undefine link_read_queue;
  undefine next_desc;
  free_read_valid := false;
  undefine free_read;
  free_walk_valid := false;
  undefine free_walk;
  read_valid := false;
  undefine read_cell;
  undefine read_cell_end;
  dout_valid := false;
  capture_valid := false;
  waiting := 0;
  undefine successor;
  undefine cell_fill;
  undefine cell_eop;
end;

ruleset run_backlog: boolean do
  startstate "reset"
  begin
    reset(run_backlog);
  end;
end;

-- CYCLE
-- Every register is updated from its value at the start of the cycle: each
-- block reads the old state into locals, and the registers are written at the end.
procedure clock(i0: input_t; i1: input_t; g0: grant_t; g1: grant_t; ready: boolean; choice: boolean);
var
  inputs: array[link_t] of input_t;
  grants: array[link_t] of grant_t;

  -- port A
  command: command_t;
  queue_has: boolean;
  chain_step: boolean;
  append_step: boolean;
  append_to_head: boolean;
  append_queue: queue_t;
  append_desc: descriptor_t;
  walk_ready: boolean;
  walk_load: boolean;
  discard: boolean;
  single: boolean;
  join: boolean;
  added: extra_t;
  pop: boolean;
  phase_next: boolean;
  write_a: boolean;
  write_address: cell_t;
  write_data: descriptor_t;
  new_cells: list_t;

  -- walker
  visit: cell_t;
  needs_read: boolean;
  walk_step: boolean;
  walk_read: boolean;

  -- dequeue
  issue_ok: boolean;
  continue_beat: boolean;
  need_cell: boolean;
  start_next: boolean;
  start_pick: boolean;
  start_cell: boolean;
  repick: boolean;
  picked: queue_t;
  dequeue_queue: queue_t;
  link_data: descriptor_t;
  new_desc: descriptor_t;
  follows: boolean;
  issue_valid: boolean;
  issue_cell: cell_t;
  issue_cell_end: boolean;
  head_from_link: boolean;

  -- egress read register
  read_frees: boolean;
  read_freed: cell_t;

  -- write side
  taken: array[bank_t] of boolean;
  pushed: array[bank_t] of boolean;
  pushes: array[bank_t] of command_t;
  push_count: 0..2;
  bank: bank_t;
  h: input_t;
  cell: cell_t;
  new_cell: boolean;
  start: boolean;
  several: boolean;
  first_after: cell_t;
  previous_after: cell_t;
  count_after: 0..PACKET_CELLS;
  beats_after: beats_t;
  queue: queue_t;
  index: beats_t;

  -- command FIFO
  store_count: 0..2;
  load: boolean;

  -- free map
  refill: array[bank_t] of boolean;
  found: array[bank_t] of cell_t;
  searching: boolean;
begin
  inputs[0] := i0;
  inputs[1] := i1;
  grants[0] := g0;
  grants[1] := g1;

  -- PORT A COMMAND
  -- The head register's command executes. A chain-append into a queue that holds
  -- packets takes two cycles: the chain write, then the tail write.
  chain_step := false;
  append_step := false;
  append_to_head := false;
  discard := false;
  single := false;
  join := false;
  walk_load := false;
  write_a := false;
  phase_next := append_phase;
  walk_ready := !walk_active;
  if walk_active then
    walk_ready := walk_remaining = 0 & (!single_valid | SINGLE_WITHOUT_PAUSE);
  end;
  if head_valid then
    command := head_command;
    if command.kind = APPEND | command.kind = CHAIN_APPEND then
      append_queue := command.queue;
      queue_has := packets[append_queue] > 0;
    end;
    switch command.kind
    case CHAIN:
      chain_step := true;
    case APPEND:
      append_step := true;
    case CHAIN_APPEND:
      chain_step := !append_phase;
      append_step := append_phase | !queue_has;
      cover "chain-append finds its queue drained" append_phase & !queue_has;
    case DISCARD:
      discard := true;
      single := command.extra = 0;
      walk_load := !single & walk_ready;
      join := !single & !walk_ready;
    end;

    if chain_step then
      assert place[command.address] = OPEN | place[command.address] = CLOSED | place[command.address] = DISCARDED "chain write to a cell outside its packet";
      assert command.descriptor.cell = successor[command.address] "chain names a cell that does not follow";
      write_a := true;
      write_address := command.address;
      write_data := command.descriptor;
    end;

    if append_step then
      if command.kind = APPEND then
        append_desc := command.descriptor;
      else
        append_desc.cell := command.extra;
        append_desc.fill := BEATS;
        append_desc.eop := false;
      end;
      if queue_has then
        assert !write_a "two port A writes in one cycle";
        assert place[tail[append_queue]] = QUEUED "append behind a cell that has left the queue";
        write_a := true;
        write_address := tail[append_queue];
        write_data := append_desc;
      else
        cover "append to an empty queue" true;
        append_to_head := true;
      end;
      new_cells := packet_cells(append_desc.cell, command.descriptor.cell);
      for i: extra_t do
        if i < new_cells.count then
          assert place[new_cells.cells[i]] = CLOSED "appended cell is not in a closed packet";
          place[new_cells.cells[i]] := QUEUED;
          expected[append_queue].cells[expected[append_queue].count] := new_cells.cells[i];
          expected[append_queue].count := expected[append_queue].count + 1;
        end;
      end;
    end;

    if discard then
      assert place[command.descriptor.cell] = DISCARDED "DISCARD names a last cell outside its packet";
      if !single then
        assert successor[command.before] = command.descriptor.cell "DISCARD names a cell before the last that does not precede it";
      end;
    end;

    -- The join links the walk's last cell to the packet's first cell through port A.
    if join & !JOIN_WITHOUT_WRITE then
      write_a := true;
      write_address := walk_last;
      write_data.cell := command.address;
      write_data.fill := BEATS;
      write_data.eop := false;
    end;

    if write_a & !join then
      assert !walked(write_address) "command writes an entry of the walk";
    end;

    pop := command.kind = CHAIN | append_step | discard;
    if command.kind = CHAIN_APPEND & !append_phase & queue_has then
      cover "chain-append in two cycles" true;
      phase_next := true;
    elsif pop then
      phase_next := false;
    end;
  else
    pop := false;
  end;

  cover "next walk loads as the last cell is freed" walk_load & walk_active;

  -- DISCARD WALKER
  -- A visit that needs the next cell from port A waits for a cycle with no
  -- command write. The walk's last cell is not read, since its entry is written
  -- only by a join. The one-cell register holds free slot 1, so the walk pauses
  -- in that cycle.
  walk_step := false;
  walk_read := false;
  if walk_active then
    if walk_from_dout then
      visit := dout_a;
    else
      visit := walk_cell;
    end;
    needs_read := walk_remaining >= 2;
    cover "one-cell register pauses the walk" single_valid;
    cover "walker keeps DOUT over a pause" walk_from_dout & single_valid;
    cover "walk waits for port A" needs_read & write_a & !join & !single_valid;
    cover "join write holds a walk read" needs_read & join & !single_valid;
    walk_step := (!single_valid | SINGLE_WITHOUT_PAUSE) & (!needs_read | !write_a);
    walk_read := walk_step & needs_read;
    assert !(walk_read & write_a) "port A reads and writes in one cycle";
    cover "walk reads after a read" walk_read & walk_from_dout;
    if walk_read then
      assert visit != walk_last "walk reads the entry of its last cell";
      if !isundefined(joined[2]) then
        cover "walk reads the entry a join wrote two cycles before" visit = joined[2];
      end;
    end;
    if walk_step then
      assert place[visit] = DISCARDED "discard walk reaches a cell outside its list";
      if walk_remaining = 0 then
        assert visit = walk_last "discard walk ends away from the last cell";
      end;
    end;
  end;

  -- JOINS
  if join then
    assert walk_active "DISCARD joins without a walk";
    assert !(walk_step & walk_remaining = 0) "DISCARD joins a walk that ends";
    cover "DISCARD joins a running walk" !single_valid;
    cover "join as the walk steps to its last cell" walk_step & walk_remaining = 1;
    cover "join while the last cell waits for the one-cell register" walk_remaining = 0 & single_valid;
    cover "second join on one walk" walk_joins > 0;
  end;

  -- DEQUEUE SEQUENCER
  issue_ok := in_flight() < SLOTS;
  cover "egress credit holds the read side" !issue_ok & (cell_active | !current_eop);
  continue_beat := issue_ok & cell_active;
  need_cell := issue_ok & !cell_active;
  start_next := need_cell & !current_eop;
  start_pick := need_cell & current_eop & choice;
  start_cell := start_next | start_pick;
  repick := false;
  if link_read_valid then
    if bypass_valid then
      link_data := bypass;
    else
      copy_descriptor(link_data, dout_b);
    end;
  else
    undefine link_data;
  end;

  if start_pick then
    picked := 0;
    dequeue_queue := picked;
    if link_read_valid then
      repick := link_read_eop & link_read_follows & link_read_queue = picked;
    end;
    if repick then
      cover "queue picked again from DOUT" !bypass_valid;
      cover "queue picked again through the bypass" bypass_valid;
      assert !isundefined(link_data.cell) "pick takes an undefined link RAM word";
      new_desc := link_data;
    else
      assert !isundefined(head[picked].cell) "pick takes a stale head register";
      new_desc := head[picked];
    end;
    follows := packets[picked] > 1 | (append_step & append_queue = picked);
  end;
  if start_next then
    dequeue_queue := current_queue;
    assert !isundefined(next_desc.cell) "next cell taken from an undefined link RAM word";
    new_desc := next_desc;
  end;

  if start_cell then
    assert expected[dequeue_queue].count > 0 "cell started from a queue that holds none";
    assert new_desc.cell = expected[dequeue_queue].cells[0] "dequeued cell is not the next one appended";
    assert new_desc.fill = cell_fill[new_desc.cell] "dequeued fill differs";
    assert new_desc.eop = cell_eop[new_desc.cell] "dequeued end flag differs";
    assert place[new_desc.cell] = QUEUED "dequeued cell is not queued";
    place[new_desc.cell] := READING;
    for i: extra_t do
      if i + 1 < expected[dequeue_queue].count then
        expected[dequeue_queue].cells[i] := expected[dequeue_queue].cells[i+1];
      end;
    end;
    expected[dequeue_queue].count := expected[dequeue_queue].count - 1;
    undefine expected[dequeue_queue].cells[expected[dequeue_queue].count];
    issue_cell := new_desc.cell;
    issue_cell_end := new_desc.fill = 1;
  elsif continue_beat then
    issue_cell := current_cell;
    issue_cell_end := beats_left = 1;
  end;
  issue_valid := continue_beat | start_cell;

  head_from_link := false;
  if link_read_valid then
    head_from_link := link_read_eop & link_read_follows;
  end;

  -- EGRESS READ REGISTER
  read_frees := false;
  if read_valid then
    assert place[read_cell] = READING "beat read from a cell that is not being read";
    if read_cell_end then
      read_frees := true;
      read_freed := read_cell;
    end;
  end;

  -- WRITE SIDE
  -- Each bank takes one beat, and each taken beat pushes at most one command
  -- into the slot of its bank.
  push_count := 0;
  undefine pushes;
  for b: bank_t do
    taken[b] := false;
    pushed[b] := false;
  end;
  for l: link_t do
    if grants[l] != WAIT then
      bank := grant_bank(grants[l]);
      h := held[l];
      index := beat_index(l);
      new_cell := opens_cell(l);
      start := carries(l) & !context[l].open;
      if new_cell then
        assert prefetch_count[bank] > 0 "cell taken from an empty prefetch queue";
        cell := prefetch[bank][0];
        taken[bank] := true;
        assert place[cell] = PREFETCH "allocated cell is not prefetched";
        place[cell] := OPEN;
        if context[l].open then
          successor[context[l].current] := cell;
        end;
        beats_after := 1;
      else
        cell := context[l].current;
        if carries(l) then
          beats_after := context[l].beats + 1;
        else
          beats_after := context[l].beats;
        end;
      end;
      cover "both banks take a new cell" taken[0] & taken[1];

      if start then
        count_after := 0;
        first_after := cell;
        queue := 0;
        undefine previous_after;
      else
        count_after := context[l].cells + (new_cell ? 1 : 0);
        first_after := context[l].first;
        queue := context[l].queue;
        if new_cell then
          previous_after := context[l].current;
        elsif isundefined(context[l].previous) then
          undefine previous_after;
        else
          previous_after := context[l].previous;
        end;
      end;
      several := count_after != 0;

      if carries(l) & (ending(h) | beats_after = BEATS) then
        cell_fill[cell] := beats_after;
        cell_eop[cell] := good_end(h);
      end;

      if error_end(h) then
        pushes[bank].kind := DISCARD;
        pushes[bank].address := first_after;
        pushes[bank].descriptor.cell := cell;
        pushes[bank].extra := count_after;
        if several then
          pushes[bank].before := previous_after;
        end;
        pushed[bank] := true;
      elsif good_end(h) then
        pushes[bank].kind := several ? CHAIN_APPEND : APPEND;
        if several then
          pushes[bank].address := previous_after;
        end;
        pushes[bank].descriptor.cell := cell;
        pushes[bank].descriptor.fill := beats_after;
        pushes[bank].descriptor.eop := true;
        pushes[bank].extra := first_after;
        pushes[bank].queue := queue;
        pushed[bank] := true;
      elsif index = BEATS - 1 & several then
        pushes[bank].kind := CHAIN;
        pushes[bank].address := previous_after;
        pushes[bank].descriptor.cell := cell;
        pushes[bank].descriptor.fill := BEATS;
        pushes[bank].descriptor.eop := false;
        pushed[bank] := true;
      end;
      if pushed[bank] then
        push_count := push_count + 1;
      end;

      if ending(h) | h = CLOSE_MARKER then
        new_cells := packet_cells(first_after, cell);
        for i: extra_t do
          if i < new_cells.count then
            place[new_cells.cells[i]] := (error_end(h) ? DISCARDED : CLOSED);
            if error_end(h) then
              undefine cell_fill[new_cells.cells[i]];
              undefine cell_eop[new_cells.cells[i]];
            end;
          end;
        end;
        undefine context[l];
        context[l].open := false;
      else
        context[l].open := true;
        context[l].queue := queue;
        context[l].first := first_after;
        if isundefined(previous_after) then
          undefine context[l].previous;
        else
          context[l].previous := previous_after;
        end;
        context[l].current := cell;
        context[l].cells := count_after;
        context[l].beats := beats_after;
      end;
    end;
  end;
  cover "room flag holds the write side" !room & (held[0] != NO_BEAT | held[1] != NO_BEAT);

  -- LINK RAM
  -- A port B read of the entry that port A writes in the same cycle gets
  -- undefined data from the macro, so the written word goes to the bypass register.
  if start_cell & !(new_desc.eop & !(start_pick ? follows : packet_follows)) then
    if write_a & write_address = new_desc.cell then
      cover "append behind the cell being dequeued" true;
      undefine dout_b;
      bypass_valid := true;
      bypass := write_data;
    else
      copy_descriptor(dout_b, link_ram[new_desc.cell]);
      bypass_valid := false;
      undefine bypass;
    end;
  else
    undefine dout_b;
    bypass_valid := false;
    undefine bypass;
  end;
  if walk_read then
    assert !isundefined(link_ram[visit].cell) "discard walk reads an unwritten entry";
    assert link_ram[visit].cell = successor[visit] "discard walk reads a wrong next cell";
    dout_a := link_ram[visit].cell;
  else
    undefine dout_a;
  end;
  if write_a then
    link_ram[write_address] := write_data;
  end;

  -- WALKER UPDATE
  -- The walk covers a packet's cells up to the one before the last. A join adds
  -- them behind walk_last, and the reference follows the join's link.
  if isundefined(joined[1]) then
    undefine joined[2];
  else
    joined[2] := joined[1];
  end;
  undefine joined[1];
  if walk_load then
    assert list_discarded(command.address, command.before, command.extra - 1) "walk loads a list that is not discarded";
    walk_active := true;
    walk_from_dout := false;
    walk_cell := command.address;
    walk_last := command.before;
    walk_remaining := command.extra - 1;
    walk_joins := 0;
  else
    added := 0;
    if join then
      assert list_discarded(command.address, command.before, command.extra - 1) "walk joins a list that is not discarded";
      successor[walk_last] := command.address;
      joined[1] := walk_last;
      added := command.extra;
    end;
    if walk_step & walk_remaining = 0 then
      walk_active := false;
      walk_from_dout := false;
      undefine walk_cell;
      undefine walk_last;
      undefine walk_remaining;
      walk_joins := 0;
    elsif walk_step then
      walk_remaining := walk_remaining - 1 + added;
      walk_from_dout := needs_read;
      if needs_read then
        undefine walk_cell;
      else
        walk_cell := walk_last;
      end;
    elsif walk_active then
      walk_remaining := walk_remaining + added;
      walk_cell := visit;
      walk_from_dout := false;
    end;
    if join then
      walk_last := command.before;
      if walk_joins < 2 then
        walk_joins := walk_joins + 1;
      end;
    end;
  end;
  append_phase := phase_next;

  -- HEAD REGISTERS, COUNTS AND TAILS
  for q: queue_t do
    seen[q] := packets[q] > 0;
  end;
  if head_from_link then
    assert !(append_to_head & append_queue = link_read_queue) "head register loaded by append and by DOUT";
    if start_pick & picked = link_read_queue then
      undefine head[link_read_queue];
    else
      cover "head register loaded from DOUT" true;
      copy_descriptor(head[link_read_queue], link_data);
    end;
  end;
  if start_pick then
    if !repick then
      undefine head[picked];
    end;
    packets[picked] := packets[picked] - 1;
  end;
  if append_to_head then
    head[append_queue] := append_desc;
  end;
  if append_step then
    packets[append_queue] := packets[append_queue] + 1;
    tail[append_queue] := command.descriptor.cell;
  end;
  for q: queue_t do
    if packets[q] = 0 then
      undefine tail[q];
    end;
  end;

  -- SEQUENCER UPDATE
  if link_read_valid & !link_read_eop then
    copy_descriptor(next_desc, link_data);
  elsif start_next then
    undefine next_desc;
  end;
  if start_cell then
    link_read_valid := true;
    link_read_eop := new_desc.eop;
    if start_pick then
      link_read_follows := follows;
    else
      link_read_follows := packet_follows;
    end;
    link_read_queue := dequeue_queue;
    cell_active := new_desc.fill > 1;
    beats_left := new_desc.fill - 1;
    current_eop := new_desc.eop;
    if new_desc.fill > 1 then
      current_cell := new_desc.cell;
    else
      undefine current_cell;
    end;
    if new_desc.eop then
      undefine current_queue;
      undefine packet_follows;
    elsif start_pick then
      current_queue := picked;
      packet_follows := follows;
    end;
  else
    link_read_valid := false;
    undefine link_read_eop;
    undefine link_read_follows;
    undefine link_read_queue;
    if continue_beat then
      beats_left := beats_left - 1;
      cell_active := beats_left > 0;
      if beats_left = 0 then
        undefine current_cell;
      end;
    end;
  end;

  -- PREFETCH QUEUES
  -- The refill searches the bitmap as it stood at the start of the cycle and
  -- depends only on the registered queue counts.
  for b: bank_t do
    refill[b] := false;
    undefine found[b];
    if prefetch_count[b] != PREFETCH_DEPTH then
      searching := true;
      for c: cell_t do
        if searching & free_map[c] & c % 2 = b then
          searching := false;
          refill[b] := true;
          found[b] := c;
        end;
      end;
    end;
  end;
  for b: bank_t do
    if taken[b] then
      for i: 0..PREFETCH_DEPTH-1 do
        if i + 1 < prefetch_count[b] then
          prefetch[b][i] := prefetch[b][i+1];
        end;
      end;
      prefetch_count[b] := prefetch_count[b] - 1;
      undefine prefetch[b][prefetch_count[b]];
    end;
    if refill[b] then
      prefetch[b][prefetch_count[b]] := found[b];
      prefetch_count[b] := prefetch_count[b] + 1;
      free_map[found[b]] := false;
      place[found[b]] := PREFETCH;
    end;
  end;

  -- FREES
  -- Last cycle's free registers reach the bitmap, this cycle's frees enter them.
  cover "two cells freed in one cycle" free_read_valid & free_walk_valid;
  if free_read_valid then
    assert place[free_read] = RELEASED "freed cell was not released";
    free_map[free_read] := true;
    place[free_read] := FREE;
  end;
  if free_walk_valid then
    assert place[free_walk] = RELEASED "freed cell was not released";
    free_map[free_walk] := true;
    place[free_walk] := FREE;
  end;
  free_read_valid := read_frees;
  if read_frees then
    place[read_freed] := RELEASED;
    free_read := read_freed;
  else
    undefine free_read;
  end;
  free_walk_valid := walk_step | single_valid;
  if walk_step then
    place[visit] := RELEASED;
  end;
  if single_valid then
    assert place[single_cell] = DISCARDED "one-cell register frees a cell outside its packet";
    assert !walk_step "free slot 1 drops a walked cell";
    place[single_cell] := RELEASED;
    free_walk := single_cell;
  elsif walk_step then
    free_walk := visit;
  else
    undefine free_walk;
  end;
  single_valid := discard;
  if discard then
    single_cell := command.descriptor.cell;
  else
    undefine single_cell;
  end;
  for c: cell_t do
    if place[c] = RELEASED then
      undefine link_ram[c];
      undefine successor[c];
      undefine cell_fill[c];
      undefine cell_eop[c];
    end;
  end;

  -- COMMAND FIFO
  -- Every valid slot is stored, and the head register loads the oldest entry,
  -- which is a slot's own command when the storage was empty.
  store_count := 0;
  for b: bank_t do
    if slot_valid[b] then
      store_count := store_count + 1;
    end;
  end;
  assert fifo_count + store_count <= FIFO_DEPTH "command FIFO overflows";
  for b: bank_t do
    if slot_valid[b] then
      fifo[fifo_count] := slot[b];
      fifo_count := fifo_count + 1;
    end;
  end;
  load := fifo_count > 0 & (!head_valid | pop);
  if !head_valid | pop then
    head_valid := false;
    undefine head_command;
  end;
  if load then
    head_valid := true;
    head_command := fifo[0];
    for i: fifo_index_t do
      if i + 1 < fifo_count then
        fifo[i] := fifo[i+1];
      end;
    end;
    fifo_count := fifo_count - 1;
    undefine fifo[fifo_count];
  end;
  if ROOM_WITHOUT_SLOTS then
    room := fifo_count <= FIFO_DEPTH - FIFO_STOP;
  else
    room := fifo_count + push_count <= FIFO_DEPTH - FIFO_STOP;
  end;
  for b: bank_t do
    slot_valid[b] := pushed[b];
    if pushed[b] then
      slot[b] := pushes[b];
    else
      undefine slot[b];
    end;
  end;

  -- INPUT REGISTERS
  for l: link_t do
    if held[l] = NO_BEAT | grants[l] != WAIT then
      if backlog & !context[l].open & inputs[l] != NO_BEAT & inputs[l] != CLOSE_MARKER then
        sent[l] := sent[l] + 1;
      end;
      held[l] := inputs[l];
    end;
  end;

  -- EGRESS PIPELINE
  -- The port takes the output register's beat when ready. A captured beat joins
  -- the skid buffer or the output register in the next cycle.
  if ready & waiting > 0 then
    waiting := waiting - 1;
  end;
  if capture_valid then
    waiting := waiting + 1;
  end;
  capture_valid := dout_valid;
  dout_valid := read_valid;
  read_valid := issue_valid;
  if issue_valid then
    read_cell := issue_cell;
    read_cell_end := issue_cell_end;
  else
    undefine read_cell;
    undefine read_cell_end;
  end;

  -- WALK LINKS
  -- Checked here rather than as an invariant, so that the drain's cycles are
  -- checked as well.
  if walk_active then
    assert list_linked(walk_visit(), walk_remaining) "walk runs through written link entries";
  end;
end;

-- A beat that opens a cell is sent only with a credit, so a cell freed and not
-- yet handed out must stand for it. Held beats that open a cell keep theirs.
function opens_after(l: link_t; g: grant_t; i: input_t): boolean;
var
  open: boolean;
  full: boolean;
begin
  if i = NO_BEAT | i = CLOSE_MARKER then
    return false;
  end;
  if held[l] != NO_BEAT & g = WAIT then
    return false;
  end;
  open := context[l].open;
  full := false;
  if open then
    full := context[l].beats = BEATS;
  end;
  if g != WAIT then
    if held[l] = CLOSE_MARKER | ending(held[l]) then
      open := false;
    elsif opens_cell(l) then
      open := true;
      full := BEATS = 1;
    else
      full := context[l].beats + 1 = BEATS;
    end;
  end;
  return !open | full;
end;

function credits_allowed(i0: input_t; i1: input_t; g0: grant_t; g1: grant_t): boolean;
var
  spare: 0..ALL_CELLS;
  wanted: 0..4;
begin
  spare := placed(FREE) + placed(PREFETCH) + placed(RELEASED);
  wanted := 0;
  for l: link_t do
    if opens_cell(l) then
      wanted := wanted + 1;
    end;
  end;
  if opens_after(0, g0, i0) then
    wanted := wanted + 1;
  end;
  if opens_after(1, g1, i1) then
    wanted := wanted + 1;
  end;
  return wanted <= spare;
end;

-- In the backlog run a link idles only before its first packet and while it
-- lacks a credit.
function must_send(l: link_t; g: grant_t): boolean;
var
  open: boolean;
begin
  if held[l] != NO_BEAT & g = WAIT then
    return false;
  end;
  if !input_allowed(l, g, DATA) & !input_allowed(l, g, DATA_ERROR) then
    return false;
  end;
  open := context[l].open;
  if g != WAIT then
    open := !(held[l] = CLOSE_MARKER | ending(held[l]));
  end;
  return open | sent[l] > 0;
end;

-- Cheap tests come first, since the guard runs for every combination of choices.
function cycle_allowed(i0: input_t; i1: input_t; g0: grant_t; g1: grant_t; ready: boolean; choice: boolean): boolean;
begin
  if ready & waiting = 0 then
    return false;
  end;
  if g0 != WAIT & g0 = g1 then
    return false;
  end;
  if (g0 != WAIT | g1 != WAIT) & !room then
    return false;
  end;
  if (held[0] = NO_BEAT & g0 != WAIT) | (held[1] = NO_BEAT & g1 != WAIT) then
    return false;
  end;
  if i0 = CLOSE_MARKER | i1 = CLOSE_MARKER then
    return false;
  end;
  if (held[0] != NO_BEAT & g0 = WAIT & i0 != NO_BEAT) | (held[1] != NO_BEAT & g1 = WAIT & i1 != NO_BEAT) then
    return false;
  end;
  if !pick_allowed(choice) then
    return false;
  end;
  if !grants_allowed(g0, g1) then
    return false;
  end;
  if !input_allowed(0, g0, i0) | !input_allowed(1, g1, i1) then
    return false;
  end;
  if backlog then
    if i0 = NO_BEAT & must_send(0, g0) & credits_allowed(DATA, i1, g0, g1) then
      return false;
    end;
    if i1 = NO_BEAT & must_send(1, g1) & credits_allowed(i0, DATA, g0, g1) then
      return false;
    end;
  end;
  return credits_allowed(i0, i1, g0, g1);
end;

ruleset i0: input_t; i1: input_t; g0: grant_t; g1: grant_t; ready: boolean; choice: boolean do
  rule "cycle"
    cycle_allowed(i0, i1, g0, g1, ready, choice)
  ==>
  begin
    clock(i0, i1, g0, g1, ready, choice);
  end;
end;

-- The backlog run starts over from reset once its packets have left the port.
rule "restart"
  backlog & sent[0] = BACKLOG_PACKETS & sent[1] = BACKLOG_PACKETS & port_empty()
==>
begin
  reset(true);
end;

-- DRAIN
-- From every state the links close their open packets, as a silence timeout
-- would, and the port stays ready. The port must then empty within DRAIN_CYCLES.
rule "drain"
  !FILL_ONLY & !port_empty()
==>
var
  inputs: array[link_t] of input_t;
  grants: array[link_t] of grant_t;
  choice: boolean;
  cycles: 0..DRAIN_CYCLES;
begin
  cycles := 0;
  for step: 1..DRAIN_CYCLES do
    if !port_empty() then
      cycles := step;
      grants[0] := greedy_grant(0, WAIT);
      grants[1] := greedy_grant(1, grants[0]);
      for l: link_t do
        inputs[l] := NO_BEAT;
        if input_allowed(l, grants[l], CLOSE_MARKER) then
          inputs[l] := CLOSE_MARKER;
        end;
      end;
      choice := pick_allowed(true);
      clock(inputs[0], inputs[1], grants[0], grants[1], waiting > 0, choice);
    end;
  end;
  assert port_empty() "port does not drain";
  cover "drain takes every cycle allowed" cycles = DRAIN_CYCLES;
end;

-- PROPERTIES
invariant "free map matches the free cells"
  forall c: cell_t do
    free_map[c] = (place[c] = FREE)
  end;

invariant "prefetch queues hold prefetched cells of their parity"
  (forall b: bank_t do
    forall i: 0..PREFETCH_DEPTH-1 do
      i < prefetch_count[b] -> (place[prefetch[b][i]] = PREFETCH & prefetch[b][i] % 2 = b)
    end
  end) &
  placed(PREFETCH) = prefetch_count[0] + prefetch_count[1];

invariant "queued cells are the appended ones"
  placed(QUEUED) = queued_cells();

invariant "packet count matches the queue"
  forall q: queue_t do
    packets[q] + ((!current_eop & current_queue = q) ? 1 : 0) = eop_cells(expected[q])
  end;

invariant "open contexts own their cells"
  forall l: link_t do
    context[l].open -> (place[context[l].current] = OPEN & place[context[l].first] = OPEN)
  end;

invariant "egress holds at most its slots"
  in_flight() <= SLOTS;

invariant "frees in flight are released cells"
  placed(RELEASED) = (free_read_valid ? 1 : 0) + (free_walk_valid ? 1 : 0);

invariant "every discarded cell is named once"
  placed(DISCARDED) = named_discards() &
  (forall c: cell_t do
    place[c] = DISCARDED -> names(c) = 1
  end);

invariant "walk holds a discarded list"
  walk_active -> list_discarded(walk_visit(), walk_last, walk_remaining);

invariant "one-cell register holds a discarded cell"
  single_valid -> place[single_cell] = DISCARDED;
