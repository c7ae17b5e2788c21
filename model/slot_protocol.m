-- ============================================================================
-- slot_protocol.m : slot protocol between batcher, fabric and bank
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

const
  SLOTS       : 2;
  BUCKETS     : 3;
  PROBES      : 3;
  FETCH_DEPTH : 1;
  FILL_DEPTH  : 2;
  RESETS      : 2;

  -- A fill is 128 beats in the design. Two beats already give a half-filled
  -- slot and interleaved fills, which is all the protocol can tell apart.
  BEATS       : 2;

type
  Slot       : 0..SLOTS-1;
  Bucket     : 0..BUCKETS-1;
  Probe      : scalarset(PROBES);
  BeatIndex  : 0..BEATS-1;
  Generation : 0..1;
  Count      : 0..PROBES;
  Owed       : 0..SLOTS*BEATS;

  Stage : enum { FREE, BATCHER, BANK, DONE };

  -- retired and released are the two ends of a probe after its lookup
  ProbeState : record
    stage    : Stage;
    bucket   : Bucket;
    slot     : Slot;
    gen      : Generation;
    retired  : boolean;
    released : boolean;
  end;

  DirectoryEntry : record
    valid : boolean;
    tag   : Bucket;
    gen   : Generation;
    count : Count;
  end;

  -- stale marks a fill that no longer belongs to the slot's allocation
  FabricFetch : record
    active : boolean;
    stale  : boolean;
    sent   : 0..BEATS;
  end;

  FillBeat : record
    slot  : Slot;
    index : BeatIndex;
    stale : boolean;
  end;

  -- current marks a word written by the fill of the slot's own allocation
  BankSlot : record
    gen     : Generation;
    counter : BeatIndex;
    current : array [BeatIndex] of boolean;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  probe         : array [Probe] of ProbeState;
  order         : array [0..PROBES-1] of Probe;
  order_count   : 0..PROBES;

  directory     : array [Slot] of DirectoryEntry;
  flush_pending : boolean;
  fetch_queue   : array [0..FETCH_DEPTH-1] of Slot;
  fetch_count   : 0..FETCH_DEPTH;

  fabric        : array [Slot] of FabricFetch;

  owed          : Owed;
  dropping      : boolean;
  outstanding   : array [Slot] of boolean;
  arrived       : array [Slot] of 0..BEATS;

  fill_channel  : array [0..FILL_DEPTH-1] of FillBeat;
  fill_count    : 0..FILL_DEPTH;

  bank          : array [Slot] of BankSlot;
  bank_queue    : array [0..PROBES-1] of Probe;
  bank_count    : 0..PROBES;

  resets_left   : 0..RESETS;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function references(s : Slot) : Count;
var total : Count;
begin
  total := 0;
  for p : Probe do
    if (probe[p].stage = BANK | (probe[p].stage = DONE & !probe[p].released))
       & probe[p].slot = s then
      total := total + 1;
    end;
  end;
  return total;
end;

function beats_at_fabric() : Owed;
var total : Owed;
begin
  total := 0;
  for s : Slot do
    if fabric[s].active then
      total := total + BEATS - fabric[s].sent;
    end;
  end;
  return total;
end;

-- Hit, else free slots first, then resident ones, lowest index first.
-- SLOTS stands for no slot that can be taken.
function directory_choice(b : Bucket) : 0..SLOTS;
begin
  for s : Slot do
    if directory[s].valid & directory[s].tag = b then
      return s;
    end;
  end;
  for s : Slot do
    if !directory[s].valid & directory[s].count = 0 then
      return s;
    end;
  end;
  for s : Slot do
    if directory[s].valid & directory[s].count = 0 then
      return s;
    end;
  end;
  return SLOTS;
end;

function probes_in_batcher() : boolean;
begin
  return exists p : Probe do probe[p].stage = BATCHER endexists;
end;

procedure free_probe(p : Probe);
begin
  undefine probe[p];
  probe[p].stage := FREE;
end;

-- Core reset of batcher, crossbar, banks and reorder buffer
procedure core_reset();
begin
  for p : Probe do
    free_probe(p);
  end;
  order_count := 0;
  undefine order;

  -- Generations restart at 0 in the batcher and in every bank together.
  -- Keeping either copy across the reset lets a probe read before its fill.
  for s : Slot do
    undefine directory[s];
    directory[s].valid := false;
    directory[s].gen := 0;
    directory[s].count := 0;
    bank[s].gen := 0;
    bank[s].counter := 0;
    for i : BeatIndex do
      bank[s].current[i] := false;
    end;
    outstanding[s] := false;
    arrived[s] := 0;
    if fabric[s].active then
      fabric[s].stale := true;
    end;
  end;

  flush_pending := false;
  fetch_count := 0;
  undefine fetch_queue;
  fill_count := 0;
  undefine fill_channel;
  bank_count := 0;
  undefine bank_queue;

  dropping := owed != 0;
end;

procedure full_reset();
begin
  owed := 0;
  for s : Slot do
    undefine fabric[s];
    fabric[s].active := false;
  end;
  core_reset();
end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------

ruleset budget : 0..RESETS do
  startstate "full reset"
    full_reset();
    resets_left := budget;
  end;
end;

-- ----------------------------------------------------------------------------
-- Probe intake
-- ----------------------------------------------------------------------------

ruleset p : Probe; b : Bucket do
  rule "probe accepted"
    probe[p].stage = FREE & !flush_pending
  ==>
    probe[p].stage := BATCHER;
    probe[p].bucket := b;
    order[order_count] := p;
    order_count := order_count + 1;
  end;
end;

-- ----------------------------------------------------------------------------
-- Directory and dispatch
-- ----------------------------------------------------------------------------

-- Drain order is left free, which covers every order the window can give
ruleset p : Probe do
  rule "directory"
    probe[p].stage = BATCHER
    & fetch_count < FETCH_DEPTH
    & directory_choice(probe[p].bucket) < SLOTS
  ==>
  var chosen : Slot;
  begin
    chosen := directory_choice(probe[p].bucket);

    alias entry : directory[chosen] do
      if entry.valid & entry.tag = probe[p].bucket then
        entry.count := entry.count + 1;
      else
        assert references(chosen) = 0
          "slot reallocated while a probe refers to it";
        cover "resident slot taken for another bucket" entry.valid;
        entry.valid := true;
        entry.tag := probe[p].bucket;
        entry.gen := 1 - entry.gen;
        entry.count := 1;

        for i : BeatIndex do
          bank[chosen].current[i] := false;
        end;
        if fabric[chosen].active then
          fabric[chosen].stale := true;
        end;
        for i : 0..FILL_DEPTH-1 do
          if i < fill_count & fill_channel[i].slot = chosen then
            fill_channel[i].stale := true;
          end;
        end;

        fetch_queue[fetch_count] := chosen;
        fetch_count := fetch_count + 1;
      end;

      probe[p].stage := BANK;
      probe[p].slot := chosen;
      probe[p].gen := entry.gen;
    end;

    bank_queue[bank_count] := p;
    bank_count := bank_count + 1;
  end;
end;

-- ----------------------------------------------------------------------------
-- Fetch issue and fabric
-- ----------------------------------------------------------------------------

rule "fetch accepted"
  fetch_count > 0 & !dropping
==>
var s : Slot;
begin
  s := fetch_queue[0];
  for i : 0..FETCH_DEPTH-1 do
    if i + 1 < fetch_count then
      fetch_queue[i] := fetch_queue[i+1];
    else
      undefine fetch_queue[i];
    end;
  end;
  fetch_count := fetch_count - 1;

  if fabric[s].active then
    error "fetch for a slot whose previous fill is still owed";
  end;
  if outstanding[s] then
    error "tracker already holds a fetch for this slot";
  end;

  fabric[s].active := true;
  fabric[s].stale := false;
  fabric[s].sent := 0;

  owed := owed + BEATS;
  outstanding[s] := true;
  arrived[s] := 0;
end;

-- Beats of different fills interleave in any order, beats of one fill in order
ruleset s : Slot do
  rule "beat accepted"
    fabric[s].active & fill_count < FILL_DEPTH
  ==>
  var beat : FillBeat;
  begin
    beat.slot := s;
    beat.index := fabric[s].sent;
    beat.stale := fabric[s].stale;
    fabric[s].sent := fabric[s].sent + 1;
    if fabric[s].sent = BEATS then
      undefine fabric[s];
      fabric[s].active := false;
    end;

    if owed = 0 then
      error "beat with no beats owed";
    end;
    owed := owed - 1;

    if dropping then
      cover "owed beat dropped after a core reset" true;
      if owed = 0 then
        dropping := false;
      end;
    elsif !outstanding[s] then
      error "beat for a slot with no fetch outstanding";
    else
      arrived[s] := arrived[s] + 1;
      if arrived[s] = BEATS then
        outstanding[s] := false;
        arrived[s] := 0;
      end;
      fill_channel[fill_count] := beat;
      fill_count := fill_count + 1;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Bank
-- ----------------------------------------------------------------------------

rule "fill write"
  fill_count > 0
==>
var beat : FillBeat;
begin
  beat := fill_channel[0];
  for i : 0..FILL_DEPTH-1 do
    if i + 1 < fill_count then
      fill_channel[i] := fill_channel[i+1];
    else
      undefine fill_channel[i];
    end;
  end;
  fill_count := fill_count - 1;

  alias target : bank[beat.slot] do
    if beat.stale then
      error "beat of an earlier fill written into the slot";
    end;
    if beat.index != target.counter then
      error "beat written at another position than it carries";
    end;
    target.current[target.counter] := true;
    if target.counter = BEATS-1 then
      target.counter := 0;
      target.gen := 1 - target.gen;
    else
      target.counter := target.counter + 1;
    end;
  end;
end;

rule "lookup"
  bank_count > 0 & bank[probe[bank_queue[0]].slot].gen = probe[bank_queue[0]].gen
==>
var p : Probe;
begin
  p := bank_queue[0];
  for i : 0..PROBES-1 do
    if i + 1 < bank_count then
      bank_queue[i] := bank_queue[i+1];
    else
      undefine bank_queue[i];
    end;
  end;
  bank_count := bank_count - 1;

  alias target : bank[probe[p].slot] do
    for i : BeatIndex do
      if !target.current[i] then
        error "lookup read a word that its own fill has not written";
      end;
    end;
    if target.counter != 0 then
      error "lookup of a half-filled slot";
    end;
  end;

  probe[p].stage := DONE;
  probe[p].retired := false;
  probe[p].released := false;
  undefine probe[p].gen;
end;

-- ----------------------------------------------------------------------------
-- Release and retirement
-- ----------------------------------------------------------------------------

-- A probe is reused only after its release arrives. The pipeline model
-- shows that the release always arrives before the probe retires.
ruleset p : Probe do
  rule "release"
    probe[p].stage = DONE & !probe[p].released
  ==>
    alias entry : directory[probe[p].slot] do
      if entry.count = 0 then
        error "release of a slot with no reference";
      end;
      entry.count := entry.count - 1;
    end;
    if probe[p].retired then
      free_probe(p);
    else
      probe[p].released := true;
      undefine probe[p].slot;
    end;
  end;
end;

rule "retire"
  order_count > 0 & probe[order[0]].stage = DONE
==>
var p : Probe;
begin
  p := order[0];
  for i : 0..PROBES-1 do
    if i + 1 < order_count then
      order[i] := order[i+1];
    else
      undefine order[i];
    end;
  end;
  order_count := order_count - 1;

  if probe[p].released then
    free_probe(p);
  else
    probe[p].retired := true;
  end;
end;

-- ----------------------------------------------------------------------------
-- Flush
-- ----------------------------------------------------------------------------

rule "flush written"
  !flush_pending
==>
  flush_pending := true;
end;

rule "flush ends"
  flush_pending & !probes_in_batcher()
  & forall s : Slot do directory[s].count = 0 endforall
==>
  if fetch_count != 0 then
    error "flush with a fetch still queued";
  end;
  cover "flush forgets a resident bucket"
    exists s : Slot do directory[s].valid endexists;
  for s : Slot do
    directory[s].valid := false;
    undefine directory[s].tag;
  end;
  flush_pending := false;
end;

-- ----------------------------------------------------------------------------
-- Resets
-- ----------------------------------------------------------------------------

rule "core reset"
  resets_left > 0
==>
  resets_left := resets_left - 1;
  core_reset();
end;

rule "full reset"
  resets_left > 0
==>
  resets_left := resets_left - 1;
  full_reset();
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

ruleset s : Slot do
  invariant "reference count matches references"
    directory[s].count = references(s);
end;

ruleset s : Slot do
  invariant "tracker and fabric agree"
    !dropping -> (outstanding[s] = (fabric[s].active & !fabric[s].stale));
end;

invariant "owed count matches the fabric"
  owed = beats_at_fabric();

invariant "no bucket resident twice"
  forall s : Slot do forall t : Slot do
    (s != t & directory[s].valid & directory[t].valid)
      -> directory[s].tag != directory[t].tag
  endforall endforall;

cover "probe waits on a half-filled slot"
  exists p : Probe do
    probe[p].stage = BANK
    & bank[probe[p].slot].counter != 0
    & bank[probe[p].slot].gen != probe[p].gen
  endexists;

cover "fetch queued while owed beats are dropped"
  dropping & fetch_count > 0;

cover "drain stalled with every slot referenced"
  exists p : Probe do
    probe[p].stage = BATCHER & directory_choice(probe[p].bucket) = SLOTS
  endexists;

cover "fills of two slots interleaved"
  forall s : Slot do
    fabric[s].active & !fabric[s].stale & fabric[s].sent = 1
  endforall;

-- Resets free every probe, so these are decided in the states with no
-- reset left, which the start state's budget makes cover every history.
ruleset p : Probe do
  liveness "probe retires"
    probe[p].stage = FREE;
end;

liveness "flush ends"
  !flush_pending;

liveness "owed beats drain"
  !dropping;
