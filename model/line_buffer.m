const
  RING: 8;
  MAX_JUMP: 2;
  -- false: one holding register per bank (the plan), true: one in-order
  -- two-entry queue that writes one word a cycle
  SINGLE_QUEUE: false;
  -- true: writer at most 3 words in 4 cycles, reader at most every second cycle
  TX_PATTERN: false;

type
  Pointer: 0..2 * RING - 1;
  Bank: 0..1;
  Row: 0..RING / 2 - 1;
  Word: 0..2 * RING;
  Jump: 0..MAX_JUMP;

  Hold: record
    full: boolean;
    address: Pointer;
  end;

var
  write_pointer: Pointer;
  commit_pointer: Pointer;
  reader_commit: Pointer;
  read_pointer: Pointer;

  bank: array [Bank] of array [Row] of Word;
  hold: array [Bank] of Hold;
  queue: array [0..1] of Pointer;
  queue_count: 0..2;

  wrote: array [1..3] of boolean;
  read_last: boolean;

-- pointer arithmetic with wrap bit
function distance(upper: Pointer; lower: Pointer): 0..2 * RING - 1;
begin
  return (upper + 2 * RING - lower) % (2 * RING);
end;

function bank_of(address: Pointer): Bank;
begin
  return address % 2;
end;

function row_of(address: Pointer): Row;
begin
  return (address / 2) % (RING / 2);
end;

function hole(): Word;
begin
  return 2 * RING;
end;

-- the written word carries its own address as data tag
procedure land(address: Pointer; var port_used: array [Bank] of boolean; reading: boolean; read_bank: Bank);
begin
  assert !port_used[bank_of(address)] & !(reading & read_bank = bank_of(address))
    "second access to a single-port bank in one cycle";
  assert isundefined(bank[bank_of(address)][row_of(address)])
    "write over a word the reader has not taken";
  bank[bank_of(address)][row_of(address)] := address;
  port_used[bank_of(address)] := true;
end;

function lowest_held(limit: Pointer): Pointer;
var lowest: Pointer;
begin
  lowest := limit;
  if SINGLE_QUEUE then
    if queue_count > 0 & distance(queue[0], read_pointer) < distance(lowest, read_pointer) then
      lowest := queue[0];
    end;
  else
    for b: Bank do
      if hold[b].full & distance(hold[b].address, read_pointer) < distance(lowest, read_pointer) then
        lowest := hold[b].address;
      end;
    end;
  end;
  return lowest;
end;

procedure pop_queue();
begin
  if queue_count = 2 then
    queue[0] := queue[1];
  else
    undefine queue[0];
  end;
  undefine queue[1];
  queue_count := queue_count - 1;
end;

startstate
begin
  write_pointer := 0;
  commit_pointer := 0;
  reader_commit := 0;
  read_pointer := 0;
  undefine bank;
  for b: Bank do
    hold[b].full := false;
    undefine hold[b].address;
  end;
  undefine queue;
  queue_count := 0;
  for i: 1..3 do
    wrote[i] := false;
  end;
  read_last := false;
  if !TX_PATTERN then
    undefine wrote;
    undefine read_last;
  end;
end;

ruleset offer: boolean; jump: Jump; do_read: boolean; do_commit: boolean do
  rule "cycle"
    (offer | jump = 0)
    & (!TX_PATTERN | jump = 0)
    & (jump = 0 | (commit_pointer = write_pointer
                   & distance(write_pointer, read_pointer) + jump <= RING))
    & (!do_read | distance(reader_commit, read_pointer) > 0)
    & (!TX_PATTERN | !do_read | !read_last)
    & (!TX_PATTERN | !offer | !(wrote[1] & wrote[2] & wrote[3]))
  ==>
  var
    read_bank: Bank;
    reading: boolean;
    drained: array [Bank] of boolean;
    port_used: array [Bank] of boolean;
    address: Pointer;
    accepted: boolean;
    release_pointer: Pointer;
  begin
    release_pointer := read_pointer;

    -- read, which wins its bank
    reading := do_read;
    if reading then
      read_bank := bank_of(read_pointer);
      assert !isundefined(bank[read_bank][row_of(read_pointer)])
        "read of a word that has not landed";
      assert bank[read_bank][row_of(read_pointer)] = read_pointer
        | bank[read_bank][row_of(read_pointer)] = hole()
        "read data is not the word written at that address";
      undefine bank[read_bank][row_of(read_pointer)];
      read_pointer := (read_pointer + 1) % (2 * RING);
    end;

    -- drain holding registers into banks not read
    for b: Bank do
      drained[b] := false;
      port_used[b] := false;
    end;
    if SINGLE_QUEUE then
      if queue_count > 0 & !(reading & bank_of(queue[0]) = read_bank) then
        drained[bank_of(queue[0])] := true;
        land(queue[0], port_used, reading, read_bank);
        pop_queue();
      end;
    else
      for b: Bank do
        if hold[b].full & !(reading & b = read_bank) then
          land(hold[b].address, port_used, reading, read_bank);
          hold[b].full := false;
          undefine hold[b].address;
          drained[b] := true;
        end;
      end;
    end;

    -- skipped words of a lost frame are never written
    for j: Jump do
      if j < jump then
        bank[bank_of((write_pointer + j) % (2 * RING))][row_of((write_pointer + j) % (2 * RING))] := hole();
      end;
    end;
    write_pointer := (write_pointer + jump) % (2 * RING);
    if jump > 0 then
      commit_pointer := write_pointer;
    end;

    -- write port
    accepted := false;
    if offer & distance(write_pointer, release_pointer) < RING then
      address := write_pointer;
      if SINGLE_QUEUE then
        if queue_count = 0 & !drained[0] & !drained[1] & !(reading & bank_of(address) = read_bank) then
          land(address, port_used, reading, read_bank);
          accepted := true;
        elsif queue_count < 2 then
          queue[queue_count] := address;
          queue_count := queue_count + 1;
          accepted := true;
        end;
      else
        if !drained[bank_of(address)] & !(reading & bank_of(address) = read_bank) then
          land(address, port_used, reading, read_bank);
          accepted := true;
        elsif !(hold[bank_of(address)].full & reading & bank_of(address) = read_bank) then
          assert !hold[bank_of(address)].full "holding register overflow";
          hold[bank_of(address)].full := true;
          hold[bank_of(address)].address := address;
          accepted := true;
        end;
      end;
      -- a refusal needs two writes to one bank in successive cycles, which
      -- only a jump over an odd number of words can give
      assert accepted | jump > 0 "write refused while the ring has space";
      if accepted then
        write_pointer := (write_pointer + 1) % (2 * RING);
      end;
    end;

    -- commit, passed on only below every word still held
    if do_commit then
      commit_pointer := write_pointer;
    end;
    reader_commit := lowest_held(commit_pointer);

    -- pattern history
    if TX_PATTERN then
      wrote[3] := wrote[2];
      wrote[2] := wrote[1];
      wrote[1] := offer;
      read_last := do_read;
    end;
  end;
end;

invariant "reader commit within written words"
  distance(reader_commit, read_pointer) <= distance(write_pointer, read_pointer);

liveness "ring can fill"
  distance(write_pointer, read_pointer) = RING;

liveness "ring can drain"
  read_pointer = write_pointer & reader_commit = write_pointer;
