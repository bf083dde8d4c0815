-- every link is a queue kept in order and every agent takes one message per
-- rule, so any delay on any link is explored. slot timing is left to the
-- pipeline model, and here the top takes a request from any channel, one at a
-- time. the transmit FIFO has room for a return of every tag, so ret_ready
-- falls only around a reset.

const
  -- size
  CHANNEL_COUNT: 2;
  BANK_COUNT: 1;
  TAG_COUNT: 2;
  WRITES: true;
  WRITE_WORDS: 1;
  TX_RESETS: false;
  CORE_RESETS: false;

  -- link depths
  COMMAND_DEPTH: 2;
  TRACK_DEPTH: 2;
  TX_DEPTH: 2;

  -- rules under check
  READY_BEFORE_RESET: true;
  DISCARD_UNTIL_READY: true;
  LATE_RESET: true;
  RESET_OUTLASTS_READS: true;
  TAG_RULE: true;
  TAG_CHECK: true;
  WRITE_REUSE: false;

type
  Channel: scalarset(CHANNEL_COUNT);
  Bank: scalarset(BANK_COUNT);
  Tag: scalarset(TAG_COUNT);
  Word: 0 .. 1;
  Status: enum { OK, CONFLICT };
  TransmitState: enum { RUNNING, DRAINING, IN_RESET };

  Frame: record
    write: boolean;
    tag: Tag;
    bank: Bank;
    word: Word;
  end;

  -- conflict and expect are observers carried along for the checks
  ReturnFrame: record
    tag: Tag;
    status: Status;
    word: Word;
    conflict: boolean;
    expect: Word;
  end;

  Tracked: record
    channel: Channel;
    tag: Tag;
    status: Status;
    expect: Word;
  end;

  Staged: record
    channel: Channel;
    tag: Tag;
    expect: Word;
  end;

  WriteData: record
    word: Word;
    expect: Word;
  end;

  ArrayCommand: record
    write: boolean;
    bank: Bank;
  end;

var
  -- far end of each PHY channel
  requester: array [Channel] of record
    writing: array [Tag] of boolean;
    order: array [0 .. TAG_COUNT - 1] of Tag;
    reads: 0 .. TAG_COUNT;
  end;
  tx_reset: array [Channel] of boolean;
  core_reset: boolean;

  -- partitions, whose request register the requester fills directly
  request: array [Channel] of record
    valid: boolean;
    frame: Frame;
  end;
  transmit: array [Channel] of record
    state: TransmitState;
    ready: boolean;
    count: 0 .. TX_DEPTH;
    entry: array [0 .. TX_DEPTH - 1] of ReturnFrame;
  end;

  -- top
  accepted: record
    valid: boolean;
    channel: Channel;
    frame: Frame;
  end;
  busy: array [Bank] of boolean;
  in_flight: array [Channel] of array [Tag] of boolean;
  staging: array [Channel] of array [Tag] of Word;
  alignment: array [Channel] of array [Tag] of Word;
  staged: record
    count: 0 .. COMMAND_DEPTH;
    entry: array [0 .. COMMAND_DEPTH - 1] of Staged;
  end;
  tracked: record
    count: 0 .. TRACK_DEPTH;
    entry: array [0 .. TRACK_DEPTH - 1] of Tracked;
  end;
  queue: array [Channel] of record
    count: 0 .. TAG_COUNT;
    entry: array [0 .. TAG_COUNT - 1] of ReturnFrame;
  end;
  presented: array [Channel] of record
    valid: boolean;
    value: ReturnFrame;
  end;
  ready_seen: array [Channel] of boolean;
  reset_seen: array [Channel] of boolean;
  discard: array [Channel] of boolean;
  top_in_reset: boolean;

  -- array
  commands: record
    count: 0 .. COMMAND_DEPTH;
    entry: array [0 .. COMMAND_DEPTH - 1] of ArrayCommand;
  end;
  write_data: record
    count: 0 .. COMMAND_DEPTH;
    entry: array [0 .. COMMAND_DEPTH - 1] of WriteData;
  end;
  read_data: record
    count: 0 .. COMMAND_DEPTH;
    entry: array [0 .. COMMAND_DEPTH - 1] of Word;
  end;
  memory: array [Bank] of Word;
  written: array [Bank] of Word;

-- requester bookkeeping

function reading(k: Channel; t: Tag): boolean;
begin
  for i := 0 to TAG_COUNT - 1 do
    if i < requester[k].reads then
      if requester[k].order[i] = t then
        return true;
      end;
    end;
  end;
  return false;
end;

procedure end_read(k: Channel; t: Tag);
var
  found: boolean;
begin
  found := false;
  for i := 0 to TAG_COUNT - 1 do
    if i < requester[k].reads then
      if !found & requester[k].order[i] = t then
        found := true;
      end;
      if found then
        if i + 1 < requester[k].reads then
          requester[k].order[i] := requester[k].order[i + 1];
        else
          undefine requester[k].order[i];
        end;
      end;
    end;
  end;
  assert found "read ended twice";
  requester[k].reads := requester[k].reads - 1;
end;

-- the requester learns of a dropped reuse from the flag, and stops waiting for it
procedure drop_reused_read(k: Channel; t: Tag);
var
  last: 0 .. TAG_COUNT;
begin
  last := TAG_COUNT;
  for i := 0 to TAG_COUNT - 1 do
    if i < requester[k].reads then
      if requester[k].order[i] = t then
        last := i;
      end;
    end;
  end;
  assert last < TAG_COUNT "dropped read was never sent";
  for i := 0 to TAG_COUNT - 2 do
    if i >= last & i + 1 < requester[k].reads then
      requester[k].order[i] := requester[k].order[i + 1];
    end;
  end;
  requester[k].reads := requester[k].reads - 1;
  undefine requester[k].order[requester[k].reads];
end;

procedure end_write(k: Channel; t: Tag);
begin
  requester[k].writing[t] := false;
end;

-- top bookkeeping

procedure free_read(k: Channel; t: Tag);
begin
  in_flight[k][t] := false;
  undefine alignment[k][t];
end;

procedure push_return(k: Channel; value: ReturnFrame);
begin
  assert queue[k].count < TAG_COUNT "return queue overflow";
  queue[k].entry[queue[k].count] := value;
  queue[k].count := queue[k].count + 1;
end;

procedure pop_return(k: Channel);
begin
  for i := 0 to TAG_COUNT - 2 do
    if i + 1 < queue[k].count then
      queue[k].entry[i] := queue[k].entry[i + 1];
    end;
  end;
  queue[k].count := queue[k].count - 1;
  undefine queue[k].entry[queue[k].count];
end;

procedure pop_tracked();
begin
  for i := 0 to TRACK_DEPTH - 2 do
    if i + 1 < tracked.count then
      tracked.entry[i] := tracked.entry[i + 1];
    end;
  end;
  tracked.count := tracked.count - 1;
  undefine tracked.entry[tracked.count];
end;

procedure pop_staged();
begin
  for i := 0 to COMMAND_DEPTH - 2 do
    if i + 1 < staged.count then
      staged.entry[i] := staged.entry[i + 1];
    end;
  end;
  staged.count := staged.count - 1;
  undefine staged.entry[staged.count];
end;

procedure pop_command();
begin
  for i := 0 to COMMAND_DEPTH - 2 do
    if i + 1 < commands.count then
      commands.entry[i] := commands.entry[i + 1];
    end;
  end;
  commands.count := commands.count - 1;
  undefine commands.entry[commands.count];
end;

procedure pop_write_data();
begin
  for i := 0 to COMMAND_DEPTH - 2 do
    if i + 1 < write_data.count then
      write_data.entry[i] := write_data.entry[i + 1];
    end;
  end;
  write_data.count := write_data.count - 1;
  undefine write_data.entry[write_data.count];
end;

procedure pop_read_data();
begin
  for i := 0 to COMMAND_DEPTH - 2 do
    if i + 1 < read_data.count then
      read_data.entry[i] := read_data.entry[i + 1];
    end;
  end;
  read_data.count := read_data.count - 1;
  undefine read_data.entry[read_data.count];
end;

procedure pop_transmit(k: Channel);
begin
  for i := 0 to TX_DEPTH - 1 do
    if i + 1 < transmit[k].count then
      transmit[k].entry[i] := transmit[k].entry[i + 1];
    end;
  end;
  transmit[k].count := transmit[k].count - 1;
  undefine transmit[k].entry[transmit[k].count];
end;

-- a return left in the transmit FIFO at a tx reset never reaches the PHY
procedure flush_transmit(k: Channel);
begin
  for i := 0 to TX_DEPTH - 1 do
    if i < transmit[k].count then
      end_read(k, transmit[k].entry[i].tag);
    end;
  end;
  undefine transmit[k].entry;
  transmit[k].count := 0;
end;

function ready_level(k: Channel): boolean;
begin
  return transmit[k].state = RUNNING & !core_reset;
end;

function write_commands(): 0 .. COMMAND_DEPTH;
var
  writes: 0 .. COMMAND_DEPTH;
begin
  writes := 0;
  for i := 0 to COMMAND_DEPTH - 1 do
    if i < commands.count then
      if commands.entry[i].write then
        writes := writes + 1;
      end;
    end;
  end;
  return writes;
end;

function read_commands(): 0 .. COMMAND_DEPTH;
var
  reads: 0 .. COMMAND_DEPTH;
begin
  reads := 0;
  for i := 0 to COMMAND_DEPTH - 1 do
    if i < commands.count then
      if !commands.entry[i].write then
        reads := reads + 1;
      end;
    end;
  end;
  return reads;
end;

function read_owners(k: Channel; t: Tag): 0 .. 8;
var
  owners: 0 .. 8;
begin
  owners := 0;
  for i := 0 to TRACK_DEPTH - 1 do
    if i < tracked.count then
      if tracked.entry[i].channel = k & tracked.entry[i].tag = t then
        owners := owners + 1;
      end;
    end;
  end;
  for i := 0 to TAG_COUNT - 1 do
    if i < queue[k].count then
      if queue[k].entry[i].tag = t then
        owners := owners + 1;
      end;
    end;
  end;
  if presented[k].valid then
    if presented[k].value.tag = t then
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
    if accepted.channel = k & accepted.frame.write & accepted.frame.tag = t then
      owners := owners + 1;
    end;
  end;
  for i := 0 to COMMAND_DEPTH - 1 do
    if i < staged.count then
      if staged.entry[i].channel = k & staged.entry[i].tag = t then
        owners := owners + 1;
      end;
    end;
  end;
  return owners;
end;

function conflict_due(): boolean;
begin
  if tracked.count = 0 then
    return false;
  end;
  return tracked.entry[0].status = CONFLICT;
end;

function command_runnable(): boolean;
begin
  if commands.count = 0 then
    return false;
  elsif commands.entry[0].write then
    return write_data.count > 0;
  else
    return read_data.count < COMMAND_DEPTH;
  end;
end;

function drained(): boolean;
begin
  return !accepted.valid & staged.count = 0 & tracked.count = 0
    & commands.count = 0 & write_data.count = 0 & read_data.count = 0
    & forall k: Channel do
        requester[k].reads = 0 & !request[k].valid & transmit[k].count = 0
        & queue[k].count = 0 & !presented[k].valid
        & forall t: Tag do
            !requester[k].writing[t] & !in_flight[k][t]
          end
      end;
end;

function write_staged(k: Channel; t: Tag): boolean;
begin
  for i := 0 to COMMAND_DEPTH - 1 do
    if i < staged.count then
      if staged.entry[i].channel = k & staged.entry[i].tag = t then
        return true;
      end;
    end;
  end;
  return false;
end;

procedure clear_core();
begin
  undefine accepted;
  accepted.valid := false;
  for b: Bank do
    busy[b] := false;
  end;
  undefine tracked;
  tracked.count := 0;
  if !LATE_RESET then
    for i := 0 to COMMAND_DEPTH - 1 do
      if i < staged.count then
        undefine staging[staged.entry[i].channel][staged.entry[i].tag];
      end;
    end;
    undefine staged;
    staged.count := 0;
  end;
  for k: Channel do
    for t: Tag do
      in_flight[k][t] := false;
      undefine alignment[k][t];
      if !write_staged(k, t) then
        end_write(k, t);
      end;
    end;
    undefine requester[k].order;
    requester[k].reads := 0;
    undefine request[k].frame;
    request[k].valid := false;
    undefine transmit[k].entry;
    transmit[k].count := 0;
    transmit[k].ready := false;
    undefine queue[k];
    queue[k].count := 0;
    undefine presented[k].value;
    presented[k].valid := false;
    ready_seen[k] := false;
    discard[k] := reset_seen[k];
  end;
end;

startstate "after reset"
begin
  core_reset := false;
  top_in_reset := false;
  for k: Channel do
    for t: Tag do
      requester[k].writing[t] := false;
      in_flight[k][t] := false;
      undefine staging[k][t];
      undefine alignment[k][t];
    end;
    undefine requester[k].order;
    requester[k].reads := 0;
    tx_reset[k] := false;
    undefine request[k].frame;
    request[k].valid := false;
    transmit[k].state := RUNNING;
    transmit[k].ready := true;
    undefine transmit[k].entry;
    transmit[k].count := 0;
    undefine queue[k];
    queue[k].count := 0;
    undefine presented[k].value;
    presented[k].valid := false;
    ready_seen[k] := true;
    reset_seen[k] := false;
    discard[k] := false;
  end;
  undefine accepted;
  accepted.valid := false;
  for b: Bank do
    busy[b] := false;
    memory[b] := 0;
    written[b] := 0;
  end;
  undefine staged;
  staged.count := 0;
  undefine tracked;
  tracked.count := 0;
  undefine commands;
  commands.count := 0;
  undefine write_data;
  write_data.count := 0;
  undefine read_data;
  read_data.count := 0;
end;

-- requester

ruleset k: Channel; write: boolean; t: Tag; b: Bank; word: Word do
  rule "requester sends a frame"
    !request[k].valid & !core_reset
    & (write -> WRITES & word >= 2 - WRITE_WORDS)
    & (!write -> word = 0)
    & (!write -> requester[k].reads < TAG_COUNT)
    & (TAG_RULE | !WRITE_REUSE -> !requester[k].writing[t])
    & (TAG_RULE -> !reading(k, t))
  ==>
  begin
    request[k].valid := true;
    request[k].frame.write := write;
    request[k].frame.tag := t;
    request[k].frame.bank := b;
    request[k].frame.word := word;
    if write then
      requester[k].writing[t] := true;
    else
      requester[k].order[requester[k].reads] := t;
      requester[k].reads := requester[k].reads + 1;
    end;
  end;
end;

ruleset k: Channel do
  rule "requester takes a return frame"
    transmit[k].count > 0
  ==>
  begin
    alias value: transmit[k].entry[0] do
      if !reading(k, value.tag) then
        error "return frame for a tag with no read";
      end;
      assert requester[k].order[0] = value.tag "return overtook an earlier read of its channel";
      if value.conflict then
        assert value.status = CONFLICT & value.word = 0 "conflicting read returned as good";
      else
        assert value.status = OK & value.word = value.expect "read returned another word than the last written";
      end;
      end_read(k, value.tag);
    end;
    pop_transmit(k);
  end;
end;

-- top

ruleset k: Channel do
  rule "top accepts a request"
    request[k].valid & !accepted.valid & !top_in_reset
  ==>
  begin
    accepted.valid := true;
    accepted.channel := k;
    accepted.frame := request[k].frame;
    if request[k].frame.write then
      staging[k][request[k].frame.tag] := request[k].frame.word;
    end;
    undefine request[k].frame;
    request[k].valid := false;
  end;
end;

rule "top issues or flags a conflict"
  accepted.valid & !top_in_reset
  & commands.count < COMMAND_DEPTH & tracked.count < TRACK_DEPTH & staged.count < COMMAND_DEPTH
==>
begin
  alias k: accepted.channel; frame: accepted.frame do
    if TAG_CHECK & in_flight[k][frame.tag] then
      -- reused tag: dropped, flagged and counted
      if frame.write then
        undefine staging[k][frame.tag];
        end_write(k, frame.tag);
      else
        drop_reused_read(k, frame.tag);
      end;
    elsif busy[frame.bank] then
      if frame.write then
        undefine staging[k][frame.tag];
        end_write(k, frame.tag);
      else
        in_flight[k][frame.tag] := true;
        tracked.entry[tracked.count].channel := k;
        tracked.entry[tracked.count].tag := frame.tag;
        tracked.entry[tracked.count].status := CONFLICT;
        tracked.entry[tracked.count].expect := 0;
        tracked.count := tracked.count + 1;
      end;
    else
      busy[frame.bank] := true;
      commands.entry[commands.count].write := frame.write;
      commands.entry[commands.count].bank := frame.bank;
      commands.count := commands.count + 1;
      if frame.write then
        staged.entry[staged.count].channel := k;
        staged.entry[staged.count].tag := frame.tag;
        staged.entry[staged.count].expect := frame.word;
        staged.count := staged.count + 1;
        written[frame.bank] := frame.word;
      else
        in_flight[k][frame.tag] := true;
        tracked.entry[tracked.count].channel := k;
        tracked.entry[tracked.count].tag := frame.tag;
        tracked.entry[tracked.count].status := OK;
        tracked.entry[tracked.count].expect := written[frame.bank];
        tracked.count := tracked.count + 1;
      end;
    end;
  end;
  undefine accepted;
  accepted.valid := false;
end;

ruleset b: Bank do
  rule "bank busy time ends"
    busy[b]
  ==>
  begin
    busy[b] := false;
  end;
end;

rule "top reads a staged write word"
  staged.count > 0 & write_data.count < COMMAND_DEPTH
==>
begin
  alias entry: staged.entry[0] do
    write_data.entry[write_data.count].word := staging[entry.channel][entry.tag];
    write_data.entry[write_data.count].expect := entry.expect;
    write_data.count := write_data.count + 1;
    undefine staging[entry.channel][entry.tag];
    end_write(entry.channel, entry.tag);
  end;
  pop_staged();
end;

procedure complete_conflict();
var
  value: ReturnFrame;
begin
  alias entry: tracked.entry[0] do
    value.tag := entry.tag;
    value.status := CONFLICT;
    undefine value.word;
    value.conflict := true;
    value.expect := 0;
    push_return(entry.channel, value);
  end;
  pop_tracked();
end;

rule "top takes read data"
  read_data.count > 0
==>
var
  value: ReturnFrame;
begin
  -- conflicting reads issued earlier are due before this data
  while conflict_due() & !top_in_reset do
    complete_conflict();
  end;

  if top_in_reset then
    -- ignored in reset
  elsif tracked.count = 0 then
    error "read data with no read waiting for it";
  else
    alias entry: tracked.entry[0] do
      alignment[entry.channel][entry.tag] := read_data.entry[0];
      value.tag := entry.tag;
      value.status := OK;
      undefine value.word;
      value.conflict := false;
      value.expect := entry.expect;
      push_return(entry.channel, value);
    end;
    pop_tracked();
  end;
  pop_read_data();
end;

rule "top completes a conflicting read in its turn"
  conflict_due() & !top_in_reset
==>
begin
  complete_conflict();
end;

ruleset k: Channel do
  rule "top presents the oldest return"
    !presented[k].valid & queue[k].count > 0 & !discard[k] & ready_seen[k] & !top_in_reset
  ==>
  begin
    presented[k].valid := true;
    presented[k].value := queue[k].entry[0];
    if queue[k].entry[0].status = OK then
      assert !isundefined(alignment[k][queue[k].entry[0].tag]) "RA entry read before its data was written";
      presented[k].value.word := alignment[k][queue[k].entry[0].tag];
    else
      presented[k].value.word := 0;
    end;
    pop_return(k);
  end;

  rule "return transfers"
    presented[k].valid & transmit[k].ready
  ==>
  begin
    if transmit[k].state = IN_RESET then
      error "return transferred into a transmit side in reset";
    end;
    assert transmit[k].count < TX_DEPTH "return transferred into a full transmit FIFO";
    transmit[k].entry[transmit[k].count] := presented[k].value;
    transmit[k].count := transmit[k].count + 1;
    free_read(k, presented[k].value.tag);
    undefine presented[k].value;
    presented[k].valid := false;
  end;

  -- the top sees ret_ready low at its boundary and keeps the return first in line
  rule "return is not taken"
    presented[k].valid & !transmit[k].ready
  ==>
  begin
    for i := TAG_COUNT - 1 to 1 by -1 do
      if i <= queue[k].count then
        queue[k].entry[i] := queue[k].entry[i - 1];
      end;
    end;
    assert queue[k].count < TAG_COUNT "return queue overflow";
    queue[k].entry[0] := presented[k].value;
    undefine queue[k].entry[0].word;
    queue[k].count := queue[k].count + 1;
    undefine presented[k].value;
    presented[k].valid := false;
  end;

  rule "top samples ret_ready"
    ready_seen[k] != transmit[k].ready
  ==>
  begin
    ready_seen[k] := transmit[k].ready;
  end;

  rule "top discards a waiting return"
    discard[k] & queue[k].count > 0
  ==>
  begin
    free_read(k, queue[k].entry[0].tag);
    end_read(k, queue[k].entry[0].tag);
    pop_return(k);
  end;
end;

-- array

rule "array runs a command"
  command_runnable()
==>
begin
  alias command: commands.entry[0] do
    if command.write then
      assert write_data.entry[0].word = write_data.entry[0].expect "array got another word than the write's";
      memory[command.bank] := write_data.entry[0].word;
      pop_write_data();
    else
      read_data.entry[read_data.count] := memory[command.bank];
      read_data.count := read_data.count + 1;
    end;
  end;
  pop_command();
end;

-- transmit resets

ruleset k: Channel do
  rule "tx reset asserted"
    TX_RESETS & !core_reset & transmit[k].state = RUNNING
    & forall j: Channel do !tx_reset[j] & !reset_seen[j] & !discard[j] end
  ==>
  begin
    tx_reset[k] := true;
    if READY_BEFORE_RESET then
      transmit[k].ready := false;
      transmit[k].state := DRAINING;
    else
      transmit[k].state := IN_RESET;
      flush_transmit(k);
    end;
  end;

  rule "partition ready falls late"
    !READY_BEFORE_RESET & transmit[k].state = IN_RESET & transmit[k].ready
  ==>
  begin
    transmit[k].ready := false;
  end;

  rule "partition transmit side enters reset"
    transmit[k].state = DRAINING
  ==>
  begin
    transmit[k].state := IN_RESET;
    flush_transmit(k);
  end;

  rule "top sees the tx reset"
    tx_reset[k] & !reset_seen[k]
  ==>
  begin
    reset_seen[k] := true;
    discard[k] := true;
  end;

  rule "tx reset released"
    tx_reset[k] & reset_seen[k] & transmit[k].state = IN_RESET & !transmit[k].ready
  ==>
  begin
    tx_reset[k] := false;
  end;

  rule "partition transmit side leaves reset"
    !tx_reset[k] & transmit[k].state = IN_RESET & !core_reset
  ==>
  begin
    transmit[k].state := RUNNING;
    transmit[k].ready := true;
  end;

  rule "partition ret_ready rises after a core reset"
    !transmit[k].ready & ready_level(k)
  ==>
  begin
    transmit[k].ready := true;
  end;

  rule "top sees the tx reset end"
    !tx_reset[k] & reset_seen[k]
  ==>
  begin
    reset_seen[k] := false;
    if !DISCARD_UNTIL_READY then
      discard[k] := false;
    end;
  end;

  -- only with no return of the channel left waiting or out on the bus, so that none outlives the reset
  rule "top stops discarding"
    DISCARD_UNTIL_READY & discard[k] & !reset_seen[k] & ready_seen[k]
    & queue[k].count = 0 & !presented[k].valid
  ==>
  begin
    discard[k] := false;
  end;
end;

-- core reset

rule "core reset asserted"
  CORE_RESETS & !core_reset
==>
begin
  core_reset := true;
  top_in_reset := true;
  clear_core();
end;

rule "core reset released"
  core_reset
  & (RESET_OUTLASTS_READS -> read_commands() = 0 & read_data.count = 0)
  & (LATE_RESET -> staged.count = 0)
==>
begin
  core_reset := false;
  top_in_reset := false;
end;

invariant "one read owns each RA entry"
  forall k: Channel do
    forall t: Tag do
      read_owners(k, t) <= 1
    end
  end;

invariant "one write owns each WS entry"
  forall k: Channel do
    forall t: Tag do
      write_owners(k, t) <= 1
    end
  end;

invariant "write data only for write commands"
  write_data.count <= write_commands();

liveness "the bridge can always drain"
  drained();

-- reachability of the cases the checks are about

cover "a conflicting read is returned"
  exists k: Channel do
    presented[k].valid & presented[k].value.conflict
  end;

cover "a waiting return is discarded"
  !TX_RESETS
  | exists k: Channel do
      queue[k].count > 0 & discard[k]
    end;

cover "a return is left in the transmit FIFO as the reset starts"
  !TX_RESETS
  | exists k: Channel do
      transmit[k].state = DRAINING & transmit[k].count > 0
    end;

cover "a reused tag reaches the issue decision"
  TAG_RULE | !TAG_CHECK
  | (accepted.valid & in_flight[accepted.channel][accepted.frame.tag]);

cover "write data is sent during a core reset"
  !(CORE_RESETS & WRITES) | (core_reset & write_data.count > 0);

cover "read data arrives during a core reset"
  !CORE_RESETS | (top_in_reset & read_data.count > 0);
