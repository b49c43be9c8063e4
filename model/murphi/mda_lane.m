-- variant 0 is the planned lane, every other value breaks one rule:
-- 1 the queue rule before the coalesce fix, 2 no all-word write on a line's first write-back,
-- 3 no line-valid table, 4 no forwarding from history 2, 5 the issue rule counts only the new update
const
  variant : 0;
  instruments : 3;
  slots : 2;
  resets : 1;
  budget : 4;

type
  instrument_t : 0..instruments - 1;
  slot_t : 0..slots - 1;
  count_t : 0..slots;
  inflight_t : 0..5;
  reset_t : 0..resets;
  budget_t : 0..budget;
  field_t : enum { bid, ask };
  value_t : 0..1;
  line_t : array [field_t] of value_t;
  source_t : enum { from_ram, from_l3, from_history1, from_history2 };

  update_t : record
    instrument : instrument_t;
    field : field_t;
    value : value_t;
  end;

  -- l0: issued update, ram read address
  stage0_t : record
    valid : boolean;
    update : update_t;
  end;

  -- l1: ram output, registered forward select
  stage1_t : record
    valid : boolean;
    update : update_t;
    source : source_t;
    ram : line_t;
  end;

  -- l2: read register with its table bits
  stage2_t : record
    valid : boolean;
    update : update_t;
    source : source_t;
    read : line_t;
    line_valid : boolean;
    published : boolean;
  end;

  -- l3: merged line on its way to the ram and the queue
  stage3_t : record
    valid : boolean;
    update : update_t;
    line : line_t;
    changed : boolean;
    all_words : boolean;
  end;

  history_t : record
    valid : boolean;
    instrument : instrument_t;
    line : line_t;
  end;

  entry_t : record
    instrument : instrument_t;
    line : line_t;
  end;

  port_t : record
    valid : boolean;
    entry : entry_t;
  end;

var
  -- merge lane
  l0 : stage0_t;
  l1 : stage1_t;
  l2 : stage2_t;
  l3 : stage3_t;
  history1 : history_t;
  history2 : history_t;
  book : array [instrument_t] of line_t;
  line_valid : array [instrument_t] of boolean;
  published : array [instrument_t] of boolean;

  -- staging queue
  slot : array [slot_t] of entry_t;
  head : slot_t;
  count : count_t;
  queued : array [instrument_t] of boolean;
  queued_slot : array [instrument_t] of slot_t;
  read_stage : port_t;
  publish : port_t;

  -- reference and host
  reference : array [instrument_t] of line_t;
  touched : array [instrument_t] of boolean;
  host_line : array [instrument_t] of line_t;
  reset_count : reset_t;
  issued : budget_t;

procedure clear_lane();
begin
  l0.valid := false;
  undefine l0.update;
  l1.valid := false;
  undefine l1.update;
  undefine l1.source;
  undefine l1.ram;
  l2.valid := false;
  undefine l2.update;
  undefine l2.source;
  undefine l2.read;
  undefine l2.line_valid;
  undefine l2.published;
  l3.valid := false;
  undefine l3.update;
  undefine l3.line;
  undefine l3.changed;
  undefine l3.all_words;
  history1.valid := false;
  undefine history1.instrument;
  undefine history1.line;
  history2.valid := false;
  undefine history2.instrument;
  undefine history2.line;

  -- queue ram keeps its data, but no table points at it any more
  for s : slot_t do
    undefine slot[s];
  end;
  head := 0;
  count := 0;
  read_stage.valid := false;
  undefine read_stage.entry;
  publish.valid := false;
  undefine publish.entry;

  for i : instrument_t do
    line_valid[i] := false;
    published[i] := false;
    queued[i] := false;
    undefine queued_slot[i];
    touched[i] := false;
    for f : field_t do
      reference[i][f] := 0;
    end;
  end;
end;

startstate "power up"
begin
  clear_lane();
  for i : instrument_t do
    for f : field_t do
      book[i][f] := 0;
    end;
    undefine host_line[i];
  end;
  reset_count := 0;
  issued := 0;
end;

function inflight() : inflight_t;
var total : inflight_t;
begin
  total := 0;
  if l0.valid then total := total + 1; end;
  if l1.valid then total := total + 1; end;
  if l2.valid then total := total + 1; end;
  if l3.valid then total := total + 1; end;
  return total;
end;

function can_issue() : boolean;
begin
  if variant = 5 then
    return count < slots;
  end;
  return slots - count >= inflight() + 1;
end;

function zero_line() : line_t;
var line : line_t;
begin
  for f : field_t do
    line[f] := 0;
  end;
  return line;
end;

-- one core_clk edge
procedure edge(issue : boolean; update : update_t; ready : boolean);
var next_l1 : stage1_t;
var next_l2 : stage2_t;
var next_l3 : stage3_t;
var base : line_t;
var base_published : boolean;
var i : instrument_t;
var reading : boolean;
var read_entry : entry_t;
var coalesce : boolean;
var allocate : boolean;
var tail : slot_t;
begin
  -- l0 to l1: ram read and forward select
  next_l1.valid := l0.valid;
  if l0.valid then
    i := l0.update.instrument;
    next_l1.update := l0.update;
    next_l1.ram := book[i];
    if l1.valid & l1.update.instrument = i then
      next_l1.source := from_l3;
    elsif l2.valid & l2.update.instrument = i then
      next_l1.source := from_history1;
    elsif l3.valid & l3.update.instrument = i then
      next_l1.source := from_history2;
    else
      next_l1.source := from_ram;
    end;
  end;

  -- l1 to l2: read register, zero while the line is not valid
  next_l2.valid := l1.valid;
  if l1.valid then
    i := l1.update.instrument;
    next_l2.update := l1.update;
    next_l2.source := l1.source;
    next_l2.line_valid := line_valid[i];
    next_l2.published := published[i];
    if line_valid[i] | variant = 3 then
      next_l2.read := l1.ram;
    else
      next_l2.read := zero_line();
    end;
  end;

  -- l2 to l3: youngest match, field merge, change compare
  next_l3.valid := l2.valid;
  if l2.valid then
    base_published := true;
    switch l2.source
    case from_l3:
      base := l3.line;
    case from_history1:
      base := history1.line;
    case from_history2:
      if variant = 4 then
        base := l2.read;
        base_published := l2.published;
      else
        base := history2.line;
      end;
    case from_ram:
      base := l2.read;
      base_published := l2.published;
    end;
    next_l3.update := l2.update;
    next_l3.changed := base[l2.update.field] != l2.update.value | !base_published;
    base[l2.update.field] := l2.update.value;
    next_l3.line := base;
    next_l3.all_words := !l2.line_valid & variant != 2;
  end;

  -- publish port and read stage
  if publish.valid & ready then
    host_line[publish.entry.instrument] := publish.entry.line;
    publish.valid := false;
    undefine publish.entry;
  end;
  if read_stage.valid & !publish.valid then
    publish := read_stage;
    read_stage.valid := false;
    undefine read_stage.entry;
  end;

  -- head read, data returns old on a same-edge write
  reading := count > 0 & !read_stage.valid;
  if reading then
    read_entry := slot[head];
  end;

  -- l3: write-back and enqueue
  coalesce := false;
  allocate := false;
  if l3.valid then
    i := l3.update.instrument;
    for f : field_t do
      if l3.all_words | f = l3.update.field then
        book[i][f] := l3.line[f];
      end;
    end;
    line_valid[i] := true;
    published[i] := true;

    reference[i][l3.update.field] := l3.update.value;
    if l3.line != reference[i] then
      error "merged line differs from the reference";
    end;
    touched[i] := true;

    if l3.changed then
      if queued[i] & (!reading | queued_slot[i] != head | variant = 1) then
        coalesce := true;
        slot[queued_slot[i]].line := l3.line;
      else
        if count = slots then
          error "staging queue overflow";
        end;
        allocate := true;
        tail := (head + count) % slots;
        slot[tail].instrument := i;
        slot[tail].line := l3.line;
      end;
    end;
  end;

  -- queued bit cleared by the head read, allocation wins
  if reading then
    if queued[read_entry.instrument] & queued_slot[read_entry.instrument] = head then
      queued[read_entry.instrument] := false;
      undefine queued_slot[read_entry.instrument];
    end;
    read_stage.valid := true;
    read_stage.entry := read_entry;
    head := (head + 1) % slots;
    count := count - 1;
  end;
  if allocate then
    queued[i] := true;
    queued_slot[i] := tail;
    count := count + 1;
  end;

  -- stage shift
  history2 := history1;
  history1.valid := l3.valid;
  if l3.valid then
    history1.instrument := l3.update.instrument;
    history1.line := l3.line;
  else
    undefine history1.instrument;
    undefine history1.line;
  end;
  l3 := next_l3;
  l2 := next_l2;
  l1 := next_l1;
  l0.valid := issue;
  if issue then
    l0.update := update;
  else
    undefine l0.update;
  end;

  -- idle slots hold no state worth telling apart
  for s : slot_t do
    if (s + slots - head) % slots >= count then
      undefine slot[s];
    end;
  end;
end;

ruleset i : instrument_t; f : field_t; v : value_t; ready : boolean do
  rule "edge with issue"
    issued < budget & can_issue()
  ==>
  var update : update_t;
  begin
    issued := issued + 1;
    update.instrument := i;
    update.field := f;
    update.value := v;
    edge(true, update, ready);
  end;
end;

ruleset ready : boolean do
  rule "edge without issue"
    true
  ==>
  var update : update_t;
  begin
    undefine update;
    edge(false, update, ready);
  end;
end;

rule "core reset"
  reset_count < resets
==>
begin
  clear_lane();
  reset_count := reset_count + 1;
end;

-- checks
function lane_empty() : boolean;
begin
  return inflight() = 0 & count = 0 & !read_stage.valid & !publish.valid;
end;

invariant "queued table points at a waiting slot"
  forall i : instrument_t do
    queued[i] -> ((queued_slot[i] + slots - head) % slots < count & slot[queued_slot[i]].instrument = i)
  endforall;

invariant "host copy is current once the lane drains"
  lane_empty()
  -> forall i : instrument_t do
       touched[i] -> (!isundefined(host_line[i][bid]) & host_line[i] = reference[i])
     endforall;

liveness "lane drains"
  lane_empty();
