-- the modelled channels sit in accept slots FIRST_SLOT and FIRST_SLOT + 2, so
-- that at most one partition loads a frame at each edge. stage numbers count
-- core cycles after the accept edge: the accept register is stage 1, and the
-- array command register and the first pipe entries are stage 2.

const
  -- size
  CHANNEL_COUNT: 2;
  FIRST_SLOT: 0;
  BANK_COUNT: 2;
  TAG_COUNT: 2;
  EXTRA_ENTRIES: 0;
  WRITES: true;
  WRITE_WORDS: 1;
  TX_RESETS: false;
  PAUSES: false;
  CORE_RESETS: false;

  -- timing
  BUSY_CYCLES: 3;
  CORE_RESET_CYCLES: 10;
  TX_RESET_CYCLES: 3;
  READY_LAG: 4;
  LATE_RESET_CYCLES: 5;
  PAUSE_GAP: 8;
  WAIT_LIMIT: 16;
  LATE_SLOTS: 1;

  -- rules under check
  OLDEST_RETURN_FIRST: true;
  DISCARD_UNTIL_READY: true;
  DISCARD_UNTIL_EMPTY: true;
  TAG_RULE: true;
  TAG_CHECK: true;
  PAIRED_READY: true;
  STATUS_IN_QUEUE: true;
  LATE_RESET: true;
  LATE_RESET_ENDS_WITH_CORE: true;
  CHECK_ORDER: true;
  CHECK_OWNERSHIP: true;
  CHECK_DISCARD: true;
  FREE_ENTRIES_UNDEFINED: true;

type
  Channel: 0 .. CHANNEL_COUNT - 1;
  Slot: 0 .. 3;
  Bank: scalarset(BANK_COUNT);
  Tag: 0 .. TAG_COUNT - 1;
  Word: 0 .. 1;
  Status: enum { OK, CONFLICT };
  Busy: 0 .. BUSY_CYCLES;
  Position: 0 .. TAG_COUNT + EXTRA_ENTRIES - 1;
  Count: 0 .. TAG_COUNT + EXTRA_ENTRIES;
  Operation: enum { READ, WRITE };
  Event: enum {
    QUIET,
    ASSERT_READY_FIRST, ASSERT_TOGETHER, ASSERT_TOP_FIRST,
    RELEASE_READY_FIRST, RELEASE,
    PAUSE
  };
  Follow: enum { NOTHING, TOP_ASSERT, READY_FALL, TOP_RELEASE, READY_RISE };
  Lag: 0 .. READY_LAG;

  Request: record
    valid: boolean;
    write: boolean;
    tag: Tag;
    bank: Bank;
    word: Word;
  end;

  Accepted: record
    valid: boolean;
    channel: Channel;
    write: boolean;
    tag: Tag;
    bank: Bank;
    word: Word;
  end;

  Command: record
    valid: boolean;
    write: boolean;
    bank: Bank;
  end;

  -- expect, conflict and the order lists are observers, not hardware
  StagedWrite: record
    valid: boolean;
    channel: Channel;
    tag: Tag;
    word: Word;
    expect: Word;
  end;

  TrackedRead: record
    valid: boolean;
    channel: Channel;
    tag: Tag;
    status: Status;
    conflict: boolean;
    word: Word;
    expect: Word;
  end;

  WaitingReturn: record
    tag: Tag;
    status: Status;
    conflict: boolean;
    expect: Word;
  end;

  ReturnRegister: record
    valid: boolean;
    stage: 1 .. 3;
    queued: boolean;
    taken: boolean;
    tag: Tag;
    status: Status;
    conflict: boolean;
    word: Word;
    expect: Word;
  end;

  ArrayAccess: record
    valid: boolean;
    bank: Bank;
  end;

  Link: record
    top_reset: boolean;
    ready: boolean;
    held: 0 .. TX_RESET_CYCLES;
    follow: Follow;
    lag: Lag;
    gap: 0 .. PAUSE_GAP;
  end;

var
  slot: Slot;
  core_reset: 0 .. CORE_RESET_CYCLES;
  reset_history: array [1 .. LATE_RESET_CYCLES] of boolean;

  partition: array [Channel] of record
    request: Request;
    ready_seen: boolean;
    shown: boolean;
  end;

  accepted: Accepted;
  busy: array [Bank] of Busy;
  command: Command;
  write_pipe: array [2 .. 6] of StagedWrite;
  read_pipe: array [2 .. 12] of TrackedRead;
  staging: array [Channel] of array [Tag] of Word;
  alignment: array [Channel] of array [Tag] of Word;
  in_flight: array [Channel] of array [Tag] of boolean;
  queue: array [Channel] of record
    count: Count;
    entry: array [Position] of WaitingReturn;
  end;
  returning: array [Channel] of ReturnRegister;
  discard: array [Channel] of boolean;
  waited: array [Channel] of 0 .. WAIT_LIMIT;
  link: array [Channel] of Link;

  array_write: array [1 .. 4] of ArrayAccess;
  array_read: array [1 .. 8] of ArrayAccess;
  memory: array [Bank] of Word;

  -- choices for the coming edge
  step: 0 .. 2;
  load: Request;
  chosen_channel: Channel;
  chosen_event: Event;
  chosen_lag: Lag;

  -- observers
  written: array [Bank] of Word;
  order: array [Channel] of record
    count: Count;
    tag: array [Position] of Tag;
  end;

function slot_of(k: Channel): Slot;
begin
  return (FIRST_SLOT + k * (4 / CHANNEL_COUNT)) % 4;
end;

function ready_now(k: Channel): boolean;
begin
  return link[k].ready & core_reset = 0;
end;

function released(k: Channel): boolean;
begin
  if PAIRED_READY then
    return partition[k].ready_seen & partition[k].shown;
  else
    return partition[k].ready_seen;
  end;
end;

function loads_now(k: Channel): boolean;
begin
  return slot = slot_of(k) | slot = (slot_of(k) + 1) % 4;
end;

function read_in_flight(k: Channel; t: Tag): boolean;
begin
  for i: Position do
    if i < order[k].count then
      if order[k].tag[i] = t then
        return true;
      end;
    end;
  end;
  return false;
end;

-- tags are interchangeable, so a channel that keeps the tag rule takes the lowest free one
function first_free_tag(k: Channel): Tag;
begin
  for t: Tag do
    if !read_in_flight(k, t) then
      return t;
    end;
  end;
  return 0;
end;

function link_quiet(k: Channel): boolean;
begin
  return !link[k].top_reset & link[k].ready & link[k].follow = NOTHING;
end;

function event_allowed(k: Channel; event: Event): boolean;
begin
  switch event
  case QUIET:
    return k = 0;
  case PAUSE:
    return PAUSES & core_reset = 0 & link_quiet(k) & link[k].gap = 0;
  case ASSERT_READY_FIRST, ASSERT_TOGETHER, ASSERT_TOP_FIRST:
    return TX_RESETS & core_reset = 0 & link_quiet(k);
  else
    return link[k].top_reset & link[k].follow = NOTHING & link[k].held = TX_RESET_CYCLES;
  end;
end;

function read_owners(k: Channel; t: Tag): 0 .. 16;
var
  owners: 0 .. 16;
begin
  owners := 0;
  for i := 2 to 12 do
    if read_pipe[i].valid then
      if read_pipe[i].channel = k & read_pipe[i].tag = t then
        owners := owners + 1;
      end;
    end;
  end;
  for i: Position do
    if i < queue[k].count then
      if queue[k].entry[i].tag = t then
        owners := owners + 1;
      end;
    end;
  end;
  if returning[k].valid then
    if !returning[k].queued & returning[k].tag = t then
      owners := owners + 1;
    end;
  end;
  return owners;
end;

function write_owners(k: Channel; t: Tag): 0 .. 4;
var
  owners: 0 .. 4;
begin
  owners := 0;
  if accepted.valid then
    if accepted.write & accepted.channel = k & accepted.tag = t then
      owners := owners + 1;
    end;
  end;
  for i := 2 to 4 do
    if write_pipe[i].valid then
      if write_pipe[i].channel = k & write_pipe[i].tag = t then
        owners := owners + 1;
      end;
    end;
  end;
  return owners;
end;

procedure undefine_read(var stage: TrackedRead);
begin
  undefine stage;
  stage.valid := false;
end;

procedure undefine_write(var stage: StagedWrite);
begin
  undefine stage;
  stage.valid := false;
end;

procedure forget_read(k: Channel; t: Tag);
var
  found: boolean;
begin
  in_flight[k][t] := false;
  if FREE_ENTRIES_UNDEFINED then
    undefine alignment[k][t];
  end;

  found := false;
  for i: Position do
    if i < order[k].count then
      if !found & order[k].tag[i] = t then
        found := true;
      end;
      if found then
        if i + 1 < order[k].count then
          order[k].tag[i] := order[k].tag[i + 1];
        else
          undefine order[k].tag[i];
        end;
      end;
    end;
  end;
  assert found "a read left the bridge twice";
  order[k].count := order[k].count - 1;
end;

procedure push_return(k: Channel; t: Tag; status: Status; conflict: boolean; expect: Word);
begin
  assert queue[k].count < TAG_COUNT + EXTRA_ENTRIES "return queue overflow";
  alias waiting: queue[k].entry[queue[k].count] do
    waiting.tag := t;
    if STATUS_IN_QUEUE then
      waiting.status := status;
    else
      waiting.status := OK;
    end;
    waiting.conflict := conflict;
    waiting.expect := expect;
  end;
  queue[k].count := queue[k].count + 1;
end;

procedure pop_return(k: Channel);
begin
  for i: Position do
    if i + 1 < queue[k].count then
      queue[k].entry[i] := queue[k].entry[i + 1];
    end;
  end;
  queue[k].count := queue[k].count - 1;
  undefine queue[k].entry[queue[k].count];
end;

procedure start_return(k: Channel; t: Tag; status: Status; conflict: boolean; expect: Word; queued: boolean);
begin
  assert !returning[k].valid "return register still busy in the return slot";
  returning[k].valid := true;
  returning[k].stage := 1;
  returning[k].queued := queued;
  returning[k].taken := false;
  returning[k].tag := t;
  returning[k].status := status;
  returning[k].conflict := conflict;
  returning[k].expect := expect;
  if status = OK then
    assert !isundefined(alignment[k][t]) "RA entry read before its data was written";
    returning[k].word := alignment[k][t];
  else
    returning[k].word := 0;
  end;
end;

procedure clear_top();
begin
  undefine accepted;
  accepted.valid := false;
  for b: Bank do
    busy[b] := 0;
  end;
  undefine command;
  command.valid := false;
  for i := 2 to 12 do
    undefine_read(read_pipe[i]);
  end;
  for k: Channel do
    for t: Tag do
      in_flight[k][t] := false;
    end;
    undefine queue[k];
    queue[k].count := 0;
    undefine returning[k];
    returning[k].valid := false;
    discard[k] := false;
    waited[k] := 0;
    undefine order[k];
    order[k].count := 0;
    undefine partition[k].request;
    partition[k].request.valid := false;
    partition[k].ready_seen := false;
    partition[k].shown := false;
  end;
end;

procedure clock(load: Request; event_channel: Channel; event: Event; lag: Lag; reset_now: boolean);
var
  resetting: boolean;
  pipe_resetting: boolean;
  read_data: Word;
  issued: Command;
  new_read: TrackedRead;
  new_write: StagedWrite;
  new_accepted: Accepted;
  staged: StagedWrite;
  staged_word: Word;
  popped: boolean;
  waiting_before: boolean;
  discarding_before: boolean;
  releasing: boolean;
begin
  resetting := reset_now | core_reset > 0;
  if !LATE_RESET then
    pipe_resetting := resetting;
  elsif LATE_RESET_ENDS_WITH_CORE then
    pipe_resetting := resetting & reset_history[LATE_RESET_CYCLES];
  else
    pipe_resetting := reset_history[LATE_RESET_CYCLES];
  end;

  -- array write data
  if write_pipe[6].valid != array_write[4].valid then
    if array_write[4].valid then
      error "write command without its data 4 cycles later";
    else
      error "write data without a write command";
    end;
  end;
  if write_pipe[6].valid then
    assert write_pipe[6].word = write_pipe[6].expect "array got another word than the write's";
  end;

  -- array read data, sampled before this edge's write
  undefine read_data;
  if array_read[8].valid then
    read_data := memory[array_read[8].bank];
  end;
  if !resetting then
    if array_read[8].valid & !(read_pipe[10].valid & read_pipe[10].status = OK) then
      error "read data with no read waiting for it";
    end;
    if !array_read[8].valid & read_pipe[10].valid & read_pipe[10].status = OK then
      error "read issued but no data came back";
    end;
  end;

  -- request port handshake as the partition sees it
  for k: Channel do
    if !resetting & released(k) then
      assert accepted.valid & accepted.channel = k "partition released a frame that the top never took";
      assert partition[k].request.valid "partition released an empty register";
      assert accepted.tag = partition[k].request.tag & accepted.write = partition[k].request.write
        "partition released another frame than the top took";
    end;
    if !resetting & accepted.valid & accepted.channel = k then
      assert released(k) "top took a frame that the partition keeps";
    end;
  end;

  -- return port
  for k: Channel do
    if returning[k].valid & returning[k].stage = 2 & ready_now(k) & !resetting then
      returning[k].taken := true;
      if returning[k].conflict then
        assert returning[k].status = CONFLICT "conflicting read returned with status OK";
        assert returning[k].word = 0 "conflicting read returned data";
      else
        assert returning[k].status = OK "good read returned with status CONFLICT";
        assert returning[k].word = returning[k].expect "read returned another word than the last written";
      end;
      if CHECK_ORDER then
        assert order[k].count > 0 & order[k].tag[0] = returning[k].tag
          "return overtook an earlier read of its channel";
      end;
    end;
  end;

  -- issue decision
  undefine issued;
  issued.valid := false;
  undefine new_read;
  new_read.valid := false;
  undefine new_write;
  new_write.valid := false;
  undefine staged;
  staged.valid := false;
  undefine staged_word;
  if accepted.valid & !resetting then
    alias request: accepted do
      if TAG_CHECK & in_flight[request.channel][request.tag] then
        -- reused tag: dropped, flagged and counted
        if request.write & FREE_ENTRIES_UNDEFINED then
          undefine staging[request.channel][request.tag];
        end;
      elsif busy[request.bank] > 0 then
        if request.write & FREE_ENTRIES_UNDEFINED then
          undefine staging[request.channel][request.tag];
        end;
        if !request.write then
          new_read.valid := true;
          new_read.channel := request.channel;
          new_read.tag := request.tag;
          new_read.status := CONFLICT;
          new_read.conflict := true;
          new_read.expect := 0;
        end;
      else
        issued.valid := true;
        issued.write := request.write;
        issued.bank := request.bank;
        if request.write then
          new_write.valid := true;
          new_write.channel := request.channel;
          new_write.tag := request.tag;
          new_write.expect := request.word;
          staged.valid := true;
          staged.channel := request.channel;
          staged.tag := request.tag;
          staged_word := request.word;
        else
          new_read.valid := true;
          new_read.channel := request.channel;
          new_read.tag := request.tag;
          new_read.status := OK;
          new_read.conflict := false;
          new_read.expect := written[request.bank];
        end;
      end;
    end;
  end;

  -- busy counters
  for b: Bank do
    if resetting then
      busy[b] := 0;
    elsif issued.valid & issued.bank = b then
      busy[b] := BUSY_CYCLES;
    elsif busy[b] > 0 then
      busy[b] := busy[b] - 1;
    end;
  end;
  if issued.valid & issued.write then
    written[issued.bank] := new_write.expect;
  end;

  -- array, which the core reset does not reach
  if array_write[4].valid then
    memory[array_write[4].bank] := write_pipe[6].word;
  end;
  for i := 4 to 2 by -1 do
    array_write[i] := array_write[i - 1];
  end;
  for i := 8 to 2 by -1 do
    array_read[i] := array_read[i - 1];
  end;
  undefine array_write[1];
  array_write[1].valid := false;
  undefine array_read[1];
  array_read[1].valid := false;
  if command.valid then
    if command.write then
      array_write[1].valid := true;
      array_write[1].bank := command.bank;
    else
      array_read[1].valid := true;
      array_read[1].bank := command.bank;
    end;
  end;
  if resetting then
    undefine command;
    command.valid := false;
  else
    command := issued;
  end;

  -- write-data pipe: WS is read at the edge that ends stage 4
  for i := 6 to 3 by -1 do
    write_pipe[i] := write_pipe[i - 1];
  end;
  if write_pipe[5].valid then
    write_pipe[5].word := staging[write_pipe[5].channel][write_pipe[5].tag];
    if FREE_ENTRIES_UNDEFINED then
      undefine staging[write_pipe[5].channel][write_pipe[5].tag];
    end;
  end;
  if resetting then
    undefine_write(write_pipe[2]);
  else
    write_pipe[2] := new_write;
  end;

  -- WS is written at the edge that ends the issue cycle, after this edge's read of an older word
  if staged.valid then
    staging[staged.channel][staged.tag] := staged_word;
  end;
  if pipe_resetting then
    for i := 2 to 6 do
      undefine_write(write_pipe[i]);
    end;
  end;

  -- returns
  for k: Channel do
    popped := false;
    waiting_before := queue[k].count > 0;
    discarding_before := discard[k];

    if returning[k].valid then
      if returning[k].stage = 3 then
        if returning[k].taken then
          if returning[k].queued then
            assert queue[k].entry[0].tag = returning[k].tag "return queue head changed in transit";
            pop_return(k);
            popped := true;
          end;
          forget_read(k, returning[k].tag);
        elsif !returning[k].queued then
          push_return(k, returning[k].tag, returning[k].status, returning[k].conflict, returning[k].expect);
        end;
        undefine returning[k];
        returning[k].valid := false;
      else
        returning[k].stage := returning[k].stage + 1;
      end;
    end;

    -- one discard per cycle, so the head waits while a new return is discarded in its slot
    if discard[k] & !popped & queue[k].count > 0 & !(returning[k].valid & returning[k].queued)
       & !(slot = slot_of(k) & read_pipe[12].valid) then
      forget_read(k, queue[k].entry[0].tag);
      pop_return(k);
      popped := true;
    end;

    if slot = slot_of(k) then
      alias new: read_pipe[12] do
        if discard[k] then
          if new.valid then
            forget_read(k, new.tag);
          end;
        elsif OLDEST_RETURN_FIRST then
          if new.valid then
            assert queue[k].count <= LATE_SLOTS "a new return queued behind too many others to meet the read latency";
            push_return(k, new.tag, new.status, new.conflict, new.expect);
          end;
          if queue[k].count > 0 then
            alias head: queue[k].entry[0] do
              start_return(k, head.tag, head.status, head.conflict, head.expect, true);
            end;
          end;
        else
          if new.valid then
            start_return(k, new.tag, new.status, new.conflict, new.expect, false);
          elsif queue[k].count > 0 then
            alias head: queue[k].entry[0] do
              start_return(k, head.tag, head.status, head.conflict, head.expect, true);
            end;
          end;
        end;
      end;
    end;

    if queue[k].count = 0 | popped then
      waited[k] := 0;
    else
      assert waited[k] + 1 < WAIT_LIMIT "a waiting return was passed over for WAIT_LIMIT cycles";
      waited[k] := waited[k] + 1;
    end;

    -- the queue is judged as it was before this edge, as the top's flop sees it
    if DISCARD_UNTIL_READY & DISCARD_UNTIL_EMPTY then
      discard[k] := link[k].top_reset | (discard[k] & (!ready_now(k) | waiting_before));
    elsif DISCARD_UNTIL_READY then
      discard[k] := link[k].top_reset | (discard[k] & !ready_now(k));
    else
      discard[k] := link[k].top_reset;
    end;
    if discarding_before & !discard[k] & CHECK_DISCARD then
      assert queue[k].count = 0 "a return waiting at a tx reset outlived the discard";
    end;
  end;

  -- RA is written at the end of stage 11, after the return slot has read it
  if read_pipe[11].valid & read_pipe[11].status = OK then
    alignment[read_pipe[11].channel][read_pipe[11].tag] := read_pipe[11].word;
  end;

  for i := 12 to 3 by -1 do
    read_pipe[i] := read_pipe[i - 1];
  end;
  if read_pipe[11].valid & read_pipe[11].status = OK then
    read_pipe[11].word := read_data;
  end;
  read_pipe[2] := new_read;
  if new_read.valid then
    in_flight[new_read.channel][new_read.tag] := true;
    assert order[new_read.channel].count < TAG_COUNT + EXTRA_ENTRIES "more reads in flight than tags";
    order[new_read.channel].tag[order[new_read.channel].count] := new_read.tag;
    order[new_read.channel].count := order[new_read.channel].count + 1;
  end;

  -- accept
  undefine new_accepted;
  new_accepted.valid := false;
  for k: Channel do
    if !resetting & slot = slot_of(k) & partition[k].request.valid then
      alias request: partition[k].request do
        new_accepted.valid := true;
        new_accepted.channel := k;
        new_accepted.write := request.write;
        new_accepted.tag := request.tag;
        new_accepted.bank := request.bank;
        new_accepted.word := request.word;
      end;
    end;
  end;
  accepted := new_accepted;

  -- partitions
  for k: Channel do
    if resetting then
      undefine partition[k].request;
      partition[k].request.valid := false;
      partition[k].ready_seen := false;
      partition[k].shown := false;
    else
      releasing := released(k);
      partition[k].shown := partition[k].request.valid;
      if releasing then
        undefine partition[k].request;
        partition[k].request.valid := false;
      end;
      partition[k].ready_seen := slot = slot_of(k);
      if load.valid & loads_now(k) then
        partition[k].request := load;
      end;
    end;
  end;

  -- links
  for k: Channel do
    alias port: link[k] do
      switch port.follow
      case TOP_ASSERT:
        port.top_reset := true;
        port.follow := NOTHING;
      case READY_FALL:
        port.ready := false;
        port.follow := NOTHING;
      case TOP_RELEASE:
        port.top_reset := false;
        port.follow := NOTHING;
      case READY_RISE:
        if port.lag > 0 then
          port.lag := port.lag - 1;
        else
          port.ready := true;
          port.follow := NOTHING;
        end;
      else
      end;
      if k = event_channel then
        switch event
        case PAUSE:
          port.ready := false;
          port.follow := READY_RISE;
          port.lag := 0;
          port.gap := PAUSE_GAP;
        case ASSERT_READY_FIRST:
          port.ready := false;
          port.follow := TOP_ASSERT;
        case ASSERT_TOGETHER:
          port.ready := false;
          port.top_reset := true;
        case ASSERT_TOP_FIRST:
          port.top_reset := true;
          port.follow := READY_FALL;
        case RELEASE_READY_FIRST:
          port.ready := true;
          port.follow := TOP_RELEASE;
        case RELEASE:
          port.top_reset := false;
          if lag = 0 then
            port.ready := true;
          else
            port.follow := READY_RISE;
            port.lag := lag - 1;
          end;
        else
        end;
      end;
      if port.top_reset then
        if port.held < TX_RESET_CYCLES then
          port.held := port.held + 1;
        end;
      else
        port.held := 0;
      end;
      if port.gap > 0 & !(k = event_channel & event = PAUSE) then
        port.gap := port.gap - 1;
      end;
    end;
  end;

  -- core reset
  for i := LATE_RESET_CYCLES to 2 by -1 do
    reset_history[i] := reset_history[i - 1];
  end;
  reset_history[1] := resetting;
  if resetting then
    clear_top();
    slot := 0;
  else
    slot := (slot + 1) % 4;
  end;
  if reset_now then
    core_reset := CORE_RESET_CYCLES - 1;
  elsif core_reset > 0 then
    core_reset := core_reset - 1;
  end;
end;

startstate "after reset"
begin
  step := 0;
  undefine load;
  load.valid := false;
  undefine chosen_channel;
  undefine chosen_event;
  undefine chosen_lag;
  slot := 0;
  core_reset := 0;
  for i := 1 to LATE_RESET_CYCLES do
    reset_history[i] := false;
  end;
  clear_top();
  for i := 2 to 6 do
    undefine_write(write_pipe[i]);
  end;
  for k: Channel do
    for t: Tag do
      if FREE_ENTRIES_UNDEFINED then
        undefine staging[k][t];
        undefine alignment[k][t];
      else
        staging[k][t] := 0;
        alignment[k][t] := 0;
      end;
    end;
    link[k].top_reset := false;
    link[k].ready := true;
    link[k].held := 0;
    link[k].follow := NOTHING;
    link[k].lag := 0;
    link[k].gap := 0;
  end;
  for i := 1 to 4 do
    undefine array_write[i];
    array_write[i].valid := false;
  end;
  for i := 1 to 8 do
    undefine array_read[i];
    array_read[i].valid := false;
  end;
  for b: Bank do
    memory[b] := 0;
    written[b] := 0;
  end;
end;

-- each cycle picks the partition's next frame, then a link event, then clocks

ruleset operation: Operation; bank: Bank; tag: Tag; word: Word do
  rule "load a frame"
    step = 0
    & (operation = READ -> word = 0)
    & (operation = WRITE -> word >= 2 - WRITE_WORDS)
    & (operation = WRITE -> WRITES)
    & core_reset = 0
    & exists k: Channel do
        loads_now(k) & (!partition[k].request.valid | released(k))
        & (TAG_RULE -> tag = first_free_tag(k))
      end
  ==>
  begin
    load.valid := true;
    load.write := operation = WRITE;
    load.tag := tag;
    load.bank := bank;
    load.word := word;
    step := 1;
  end;
end;

rule "load nothing"
  step = 0
==>
begin
  step := 1;
end;

ruleset event_channel: Channel; event: Event; lag: Lag do
  rule "link event"
    step = 1 & event_allowed(event_channel, event) & (event != RELEASE -> lag = 0)
  ==>
  begin
    chosen_channel := event_channel;
    chosen_event := event;
    chosen_lag := lag;
    step := 2;
  end;
end;

ruleset reset_now: boolean do
  rule "clock"
    step = 2 & (reset_now -> CORE_RESETS & core_reset = 0)
  ==>
  begin
    clock(load, chosen_channel, chosen_event, chosen_lag, reset_now);
    undefine load;
    load.valid := false;
    undefine chosen_channel;
    undefine chosen_event;
    undefine chosen_lag;
    step := 0;
  end;
end;

assume "channels keep the tag rule"
  TAG_RULE ->
    forall k: Channel do
      (slot = slot_of(k) & core_reset = 0 & partition[k].request.valid)
        -> !read_in_flight(k, partition[k].request.tag)
    end;

invariant "one read owns each RA entry"
  CHECK_OWNERSHIP ->
  forall k: Channel do
    forall t: Tag do
      read_owners(k, t) <= 1
    end
  end;

invariant "one write owns each WS entry"
  CHECK_OWNERSHIP ->
  forall k: Channel do
    forall t: Tag do
      write_owners(k, t) <= 1
    end
  end;

-- reachability of the cases the checks are about

cover "a conflicting read is returned"
  !(CHANNEL_COUNT = 2 | BUSY_CYCLES >= 4)
  | exists k: Channel do
      returning[k].valid & returning[k].stage = 2 & returning[k].conflict
    end;

cover "a return waits in its queue"
  !(PAUSES | TX_RESETS)
  | exists k: Channel do
      queue[k].count > 0 & !discard[k]
    end;

cover "a waiting return is discarded"
  !TX_RESETS
  | exists k: Channel do
      queue[k].count > 0 & discard[k]
    end;

cover "discarding outlasts the top's copy of the tx reset"
  !TX_RESETS
  | exists k: Channel do
      discard[k] & !link[k].top_reset & !link[k].ready
    end;

cover "discarding goes on after ret_ready rises until the queue is empty"
  !(TX_RESETS & DISCARD_UNTIL_EMPTY)
  | exists k: Channel do
      discard[k] & !link[k].top_reset & link[k].ready & queue[k].count > 0
    end;

cover "a reused tag reaches the issue decision"
  TAG_RULE | !TAG_CHECK
  | (accepted.valid & in_flight[accepted.channel][accepted.tag]);

cover "a write reuses its tag at the edge that reads the staged word"
  !WRITES
  | exists k: Channel do
      slot = slot_of(k) & partition[k].request.valid & partition[k].request.write
      & write_pipe[4].valid & write_pipe[4].channel = k
      & write_pipe[4].tag = partition[k].request.tag
    end;

cover "a frame is loaded in its own slot"
  exists k: Channel do
    slot = (slot_of(k) + 1) % 4 & partition[k].request.valid & !partition[k].shown
  end;

cover "a request is accepted just after a core reset"
  !CORE_RESETS | (accepted.valid & reset_history[LATE_RESET_CYCLES]);

cover "write data reaches the array during a core reset"
  !(CORE_RESETS & WRITES) | (core_reset > 0 & write_pipe[6].valid);

cover "read data arrives during a core reset"
  !CORE_RESETS | (core_reset > 0 & array_read[8].valid);
