-- variant 0 is the planned protocol, every other value breaks one rule:
-- 1 no published table, 2 drained ignores the publish chain and output register,
-- 3 the link arbiter holds lines of a disabled slice instead of dropping them,
-- 4 the lane port takes the youngest relay entry, 5 a change coalesces into a slot under head read
const
  variant : 0;
  feeds : 2;
  instruments : 2;
  slots : 2;
  relay_depth : 2;
  budget : 2;
  total : 3;
  rounds : 2;

type
  feed_t : 0..feeds - 1;
  instrument_t : 0..instruments - 1;
  slot_t : 0..slots - 1;
  count_t : 0..slots;
  depth_t : 0..relay_depth;
  position_t : 0..relay_depth - 1;
  sequence_t : 0..budget;
  version_t : 0..total;
  base_t : 0..1;
  round_t : 0..rounds;
  kind_t : enum { same, change };
  slot_state_t : enum { empty, waiting, reading };
  host_state_t : enum { running, disabling, disabled, polling, rebasing, rebased, enabling };
  register_request_t : enum { no_request, write_disable, write_enable, write_base, read_status };
  register_response_t : enum { no_response, write_done, status_busy, status_drained };

  update_t : record
    feed : feed_t;
    instrument : instrument_t;
    kind : kind_t;
    sequence : sequence_t;
  end;

  line_t : record
    instrument : instrument_t;
    version : version_t;
  end;

  stage_t : record
    valid : boolean;
    line : line_t;
  end;

  request_t : record
    valid : boolean;
    line : line_t;
    base : base_t;
  end;

  relay_t : record
    count : depth_t;
    entry : array [position_t] of update_t;
  end;

  slot_record_t : record
    state : slot_state_t;
    line : line_t;
  end;

var
  -- feeds, ingress and relays
  sent : array [feed_t] of sequence_t;
  relay : array [feed_t] of relay_t;

  -- lane
  lane_port_valid : boolean;
  lane_port : update_t;
  applied : array [feed_t] of sequence_t;
  book : array [instrument_t] of version_t;
  published : array [instrument_t] of boolean;

  -- staging queue
  slot : array [slot_t] of slot_record_t;
  head : slot_t;
  count : count_t;
  queued : array [instrument_t] of boolean;
  queued_slot : array [instrument_t] of slot_t;

  -- publish chain and link
  publish : stage_t;
  chain : stage_t;
  output : request_t;
  host_line : array [base_t] of array [instrument_t] of version_t;

  -- registers and host software
  enable : boolean;
  slice_enable : boolean;
  base : base_t;
  host : host_state_t;
  host_round : round_t;
  register_request : register_request_t;
  register_response : register_response_t;
  touched : array [instrument_t] of boolean;

function slice_empty() : boolean;
begin
  for f : feed_t do
    if relay[f].count != 0 then
      return false;
    end;
  end;
  return !lane_port_valid & count = 0 & !publish.valid;
end;

function chain_empty() : boolean;
begin
  return !chain.valid & !output.valid;
end;

function drained() : boolean;
begin
  if variant = 2 then
    return !enable & !slice_enable & slice_empty();
  end;
  return !enable & !slice_enable & slice_empty() & chain_empty();
end;

procedure clear_relay(f : feed_t);
begin
  for p : position_t do
    undefine relay[f].entry[p];
  end;
end;

startstate "reset"
begin
  for f : feed_t do
    sent[f] := 0;
    applied[f] := 0;
    relay[f].count := 0;
    clear_relay(f);
  end;
  lane_port_valid := false;
  undefine lane_port;
  for i : instrument_t do
    book[i] := 0;
    published[i] := false;
    queued[i] := false;
    undefine queued_slot[i];
    touched[i] := false;
    for b : base_t do
      undefine host_line[b][i];
    end;
  end;
  for s : slot_t do
    slot[s].state := empty;
    undefine slot[s].line;
  end;
  head := 0;
  count := 0;
  publish.valid := false;
  undefine publish.line;
  chain.valid := false;
  undefine chain.line;
  output.valid := false;
  undefine output.line;
  undefine output.base;

  -- the host enables the slice once before traffic
  enable := true;
  slice_enable := true;
  base := 0;
  host := running;
  host_round := 0;
  register_request := no_request;
  register_response := no_response;
end;

-- feed and ingress
ruleset f : feed_t; i : instrument_t; k : kind_t do
  rule "feed sends update"
    sent[f] < budget & sent[0] + sent[1] < total & relay[f].count < relay_depth
  ==>
  var update : update_t;
  begin
    sent[f] := sent[f] + 1;
    if enable then
      update.feed := f;
      update.instrument := i;
      update.kind := k;
      update.sequence := sent[f];
      relay[f].entry[relay[f].count] := update;
      relay[f].count := relay[f].count + 1;
    end;
  end;
end;

-- lane port round-robin
ruleset f : feed_t do
  rule "lane port takes relay head"
    relay[f].count > 0 & !lane_port_valid
  ==>
  var taken : position_t;
  begin
    taken := 0;
    if variant = 4 then
      taken := relay[f].count - 1;
    end;
    lane_port := relay[f].entry[taken];
    lane_port_valid := true;
    for p : position_t do
      if p >= taken & p + 1 < relay[f].count then
        relay[f].entry[p] := relay[f].entry[p + 1];
      end;
    end;
    relay[f].count := relay[f].count - 1;
    undefine relay[f].entry[relay[f].count];
  end;
end;

-- merge and enqueue
procedure enqueue(line : line_t);
var tail : slot_t;
begin
  if queued[line.instrument] & slot[queued_slot[line.instrument]].state = waiting then
    slot[queued_slot[line.instrument]].line := line;
    return;
  end;
  if queued[line.instrument] & slot[queued_slot[line.instrument]].state = reading & variant = 5 then
    error "change coalesced into a slot under head read";
  end;
  if count = slots then
    error "staging queue overflow";
  end;
  tail := (head + count) % slots;
  if slot[tail].state != empty then
    error "tail slot not free";
  end;
  slot[tail].state := waiting;
  slot[tail].line := line;
  count := count + 1;
  queued[line.instrument] := true;
  queued_slot[line.instrument] := tail;
end;

function queue_can_take(i : instrument_t) : boolean;
begin
  return count < slots | (queued[i] & slot[queued_slot[i]].state = waiting);
end;

rule "lane merges update"
  lane_port_valid & queue_can_take(lane_port.instrument)
==>
var i : instrument_t;
var changed : boolean;
var line : line_t;
begin
  i := lane_port.instrument;
  if lane_port.sequence <= applied[lane_port.feed] then
    error "updates of one feed merged out of order";
  end;
  applied[lane_port.feed] := lane_port.sequence;

  changed := lane_port.kind = change;
  if variant != 1 & !published[i] then
    changed := true;
  end;
  if lane_port.kind = change then
    book[i] := book[i] + 1;
  end;
  if slice_enable then
    published[i] := true;
    if enable then
      touched[i] := true;
    end;
  end;

  if changed then
    line.instrument := i;
    line.version := book[i];
    enqueue(line);
  end;
  lane_port_valid := false;
  undefine lane_port;
end;

-- head read and return
rule "head read issues"
  count > 0 & slot[head].state = waiting & !publish.valid
==>
begin
  slot[head].state := reading;
end;

rule "head read returns"
  slot[head].state = reading
==>
var i : instrument_t;
begin
  i := slot[head].line.instrument;
  publish.valid := true;
  publish.line := slot[head].line;
  if queued[i] & queued_slot[i] = head then
    queued[i] := false;
    undefine queued_slot[i];
  end;
  slot[head].state := empty;
  undefine slot[head].line;
  head := (head + 1) % slots;
  count := count - 1;
end;

-- publish chain
rule "chain takes line"
  publish.valid & !chain.valid
==>
begin
  chain := publish;
  publish.valid := false;
  undefine publish.line;
end;

rule "arbiter drops line of disabled slice"
  chain.valid & !enable & variant != 3
==>
begin
  chain.valid := false;
  undefine chain.line;
end;

rule "arbiter loads output register"
  chain.valid & enable & !output.valid
==>
begin
  output.valid := true;
  output.line := chain.line;
  output.base := base;
  chain.valid := false;
  undefine chain.line;
end;

-- link with back-pressure
rule "link accepts request"
  output.valid
==>
var i : instrument_t;
begin
  i := output.line.instrument;
  if output.base != base then
    error "line sent to a base that the host has rewritten";
  end;
  if !isundefined(host_line[output.base][i]) then
    if output.line.version < host_line[output.base][i] then
      error "older line published after a newer one";
    end;
  end;
  host_line[output.base][i] := output.line.version;
  output.valid := false;
  undefine output.line;
  undefine output.base;
end;

-- slice copy of the enable
rule "slice takes enable"
  slice_enable != enable
==>
begin
  slice_enable := enable;
  if !slice_enable then
    for i : instrument_t do
      published[i] := false;
    end;
  end;
end;

-- register file
rule "register file serves request"
  register_request != no_request & register_response = no_response & slice_enable = enable
==>
begin
  switch register_request
  case write_disable:
    enable := false;
    register_response := write_done;
  case write_enable:
    enable := true;
    for i : instrument_t do
      touched[i] := false;
    end;
    register_response := write_done;
  case write_base:
    if enable then
      error "base written while the slice is enabled";
    end;
    base := 1 - base;
    for i : instrument_t do
      undefine host_line[base][i];
    end;
    register_response := write_done;
  case read_status:
    if drained() then
      register_response := status_drained;
    else
      register_response := status_busy;
    end;
  end;
  register_request := no_request;
end;

-- host software
rule "host disables slice"
  host = running & register_request = no_request & host_round < rounds
==>
begin
  host_round := host_round + 1;
  register_request := write_disable;
  host := disabling;
end;

rule "host enables slice"
  (host = disabled | host = rebased) & register_request = no_request
==>
begin
  register_request := write_enable;
  host := enabling;
end;

rule "host reads status"
  (host = disabled | host = polling) & register_request = no_request
==>
begin
  register_request := read_status;
  host := polling;
end;

rule "host takes response"
  register_response != no_response
==>
begin
  switch host
  case disabling:
    if register_response != write_done then
      error "host expected a write response";
    end;
    host := disabled;
  case enabling:
    if register_response != write_done then
      error "host expected a write response";
    end;
    host := running;
  case rebasing:
    if register_response != write_done then
      error "host expected a write response";
    end;
    host := rebased;
  case polling:
    if register_response = status_drained then
      register_request := write_base;
      host := rebasing;
    elsif register_response != status_busy then
      error "host expected a status";
    end;
  else
    error "response in a host state that expects none";
  end;
  register_response := no_response;
end;

-- checks
function live_slots() : count_t;
var live : count_t;
begin
  live := 0;
  for s : slot_t do
    if slot[s].state != empty then
      live := live + 1;
    end;
  end;
  return live;
end;

invariant "queue count matches slots"
  count = live_slots();

invariant "queued table points at a live slot"
  forall i : instrument_t do
    queued[i] -> (slot[queued_slot[i]].state != empty & slot[queued_slot[i]].line.instrument = i)
  endforall;

invariant "queued line is the current line"
  forall s : slot_t do
    slot[s].state = waiting -> slot[s].line.version = book[slot[s].line.instrument]
  endforall;

invariant "host copy is current once traffic stops"
  (enable & slice_enable & slice_empty() & chain_empty())
  -> forall i : instrument_t do
       touched[i] -> (!isundefined(host_line[base][i]) & host_line[base][i] = book[i])
     endforall;

liveness "traffic drains"
  slice_empty() & chain_empty();
