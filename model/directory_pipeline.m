-- ============================================================================
-- directory_pipeline.m : directory and reorder-buffer pipeline, cycle by cycle
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

-- Buckets 0 and 1 share the one slot of bank 0, bucket 2 is on bank 1.
-- Below four probes the sweep never closes. At four probes the liveness
-- pass takes too long, so it is run on a three-probe copy instead.
const
  BANKS       : 2;
  SLOTS       : 1;
  BUCKETS     : 3;
  PROBES      : 4;
  WINDOW      : 2;
  ENTRIES     : 2;
  FETCH_DEPTH : 1;
  BEATS       : 2;

  -- Bank 0 is a west bank and bank 1 an east bank of the floorplan
  WEST        : 0;
  EAST        : 1;

type
  Bank       : 0..BANKS-1;
  Slot       : 0..SLOTS-1;
  Bucket     : 0..BUCKETS-1;
  Probe      : scalarset(PROBES);
  Entry      : 0..ENTRIES-1;
  Credit     : 0..ENTRIES;
  BeatIndex  : 0..BEATS-1;
  Generation : 0..1;
  Count      : 0..PROBES;
  Age        : 0..WINDOW;
  Waited     : 0..3*WINDOW;

  ProbeState : record
    busy     : boolean;
    bucket   : Bucket;
    entry    : Entry;
    slot     : Slot;
    gen      : Generation;
    refers   : boolean;
  end;

  Register : record
    valid : boolean;
    probe : Probe;
  end;

  -- waited counts every drain since insertion, for the bound check only
  WindowEntry : record
    probe  : Probe;
    sweep  : boolean;
    age    : Age;
    waited : Waited;
  end;

  DirectoryEntry : record
    valid : boolean;
    tag   : Bucket;
    gen   : Generation;
    count : Count;
  end;

  Fetch : record
    bank : Bank;
    slot : Slot;
  end;

  Beat : record
    valid : boolean;
    bank  : Bank;
    slot  : Slot;
    index : BeatIndex;
  end;

  BankSlot : record
    gen     : Generation;
    counter : BeatIndex;
    current : array [BeatIndex] of boolean;
  end;

  RobEntry : record
    valid : boolean;
    owner : Probe;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  probe          : array [Probe] of ProbeState;
  accepted       : array [0..PROBES-1] of Probe;
  accepted_count : 0..PROBES;

  -- batcher
  allocation     : Register;
  insertion      : Register;
  window         : array [0..WINDOW-1] of WindowEntry;
  window_count   : 0..WINDOW;
  last_valid     : boolean;
  last_bucket    : Bucket;
  drain          : Register;
  dispatch       : Register;
  directory      : array [Bank] of array [Slot] of DirectoryEntry;
  fetch_queue    : array [0..FETCH_DEPTH-1] of Fetch;
  fetch_count    : 0..FETCH_DEPTH;
  tail           : array [Bank] of Entry;
  credits        : array [Bank] of Credit;
  credit_return  : array [Bank] of boolean;

  -- crossbar and spines
  crossbar_in    : Register;
  spine_west     : Register;
  spine_east     : Register;
  release        : array [Bank] of Register;
  return_west    : Register;
  rob_write      : array [Bank] of Register;

  -- fill path and beat tracker
  fabric_active  : array [Bank] of array [Slot] of boolean;
  fabric_sent    : array [Bank] of array [Slot] of 0..BEATS;
  outstanding    : array [Bank] of array [Slot] of boolean;
  arrived        : array [Bank] of array [Slot] of 0..BEATS;
  bucket_in      : Beat;
  fill_west      : Beat;
  fill_east      : Beat;
  fill_in        : array [Bank] of Beat;

  -- banks
  bank_slot      : array [Bank] of array [Slot] of BankSlot;
  bank_in        : array [Bank] of Register;
  queue          : array [Bank] of array [0..ENTRIES-1] of Probe;
  queue_count    : array [Bank] of 0..ENTRIES;
  read           : array [Bank] of Register;
  compare        : array [Bank] of Register;
  result         : array [Bank] of Register;

  -- reorder buffer
  rob            : array [Bank] of array [Entry] of RobEntry;
  head           : array [Bank] of Entry;
  order          : array [0..PROBES-1] of Bank;
  order_count    : 0..PROBES;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function bank_of(b : Bucket) : Bank;
begin
  if b < BUCKETS - BANKS + 1 then
    return 0;
  end;
  return b - (BUCKETS - BANKS);
end;

function references(k : Bank; s : Slot) : Count;
var total : Count;
begin
  total := 0;
  for p : Probe do
    if probe[p].busy & probe[p].refers
       & bank_of(probe[p].bucket) = k & probe[p].slot = s then
      total := total + 1;
    end;
  end;
  return total;
end;

-- Hit, else free slots first, then resident ones, lowest index first.
-- SLOTS stands for no slot that can be taken.
function directory_choice(b : Bucket) : 0..SLOTS;
var k : Bank;
begin
  k := bank_of(b);
  for s : Slot do
    if directory[k][s].valid & directory[k][s].tag = b then
      return s;
    end;
  end;
  for s : Slot do
    if !directory[k][s].valid & directory[k][s].count = 0 then
      return s;
    end;
  end;
  for s : Slot do
    if directory[k][s].valid & directory[k][s].count = 0 then
      return s;
    end;
  end;
  return SLOTS;
end;

function generation_agrees(k : Bank; p : Probe) : boolean;
begin
  return bank_slot[k][probe[p].slot].gen = probe[p].gen;
end;

function free_probe() : boolean;
begin
  return exists p : Probe do !probe[p].busy endexists;
end;

procedure vacate(var r : Register);
begin
  r.valid := false;
  undefine r.probe;
end;

procedure load(var r : Register; p : Probe);
begin
  r.valid := true;
  r.probe := p;
end;

procedure vacate_beat(var b : Beat);
begin
  undefine b;
  b.valid := false;
end;

-- Line-store read, with the data check
procedure line_read(k : Bank; p : Probe);
begin
  alias target : bank_slot[k][probe[p].slot] do
    for i : BeatIndex do
      if !target.current[i] then
        error "lookup read a word that its own fill has not written";
      end;
    end;
    if target.counter != 0 then
      error "lookup of a half-filled slot";
    end;
  end;
  load(read[k], p);
end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------

startstate "reset"
  for p : Probe do
    undefine probe[p];
    probe[p].busy := false;
  end;
  undefine accepted;
  accepted_count := 0;

  vacate(allocation);
  vacate(insertion);
  undefine window;
  window_count := 0;
  last_valid := false;
  undefine last_bucket;
  vacate(drain);
  vacate(dispatch);
  undefine fetch_queue;
  fetch_count := 0;

  vacate(crossbar_in);
  vacate(spine_west);
  vacate(spine_east);
  vacate(return_west);
  vacate_beat(bucket_in);
  vacate_beat(fill_west);
  vacate_beat(fill_east);

  for k : Bank do
    for s : Slot do
      undefine directory[k][s];
      directory[k][s].valid := false;
      directory[k][s].gen := 0;
      directory[k][s].count := 0;
      fabric_active[k][s] := false;
      fabric_sent[k][s] := 0;
      outstanding[k][s] := false;
      arrived[k][s] := 0;
      bank_slot[k][s].gen := 0;
      bank_slot[k][s].counter := 0;
      for i : BeatIndex do
        bank_slot[k][s].current[i] := false;
      end;
    end;
    tail[k] := 0;
    credits[k] := ENTRIES;
    credit_return[k] := false;
    vacate(release[k]);
    vacate(rob_write[k]);
    vacate_beat(fill_in[k]);
    vacate(bank_in[k]);
    undefine queue[k];
    queue_count[k] := 0;
    vacate(read[k]);
    vacate(compare[k]);
    vacate(result[k]);
    for e : Entry do
      undefine rob[k][e];
      rob[k][e].valid := false;
    end;
    head[k] := 0;
  end;
  undefine order;
  order_count := 0;
end;

-- ----------------------------------------------------------------------------
-- One clock cycle
-- ----------------------------------------------------------------------------

-- Every stage reads the registers as they stood at the start of the cycle,
-- so stages are evaluated from the reorder buffer back to the intake.

ruleset arrival : 0..BUCKETS; beat_choice : 0..BANKS*SLOTS;
        fetch_ready : boolean; result_ready : boolean do
  rule "cycle"
    (arrival < BUCKETS -> free_probe())
    & (beat_choice < BANKS*SLOTS
       -> fabric_active[beat_choice / SLOTS][beat_choice % SLOTS])
    & (fetch_ready -> fetch_count > 0)
    & (result_ready -> order_count > 0)
  ==>
  var retire_bank      : Bank;
      released_slot    : array [Bank] of Slot;
      released         : array [Bank] of boolean;
      fill_write       : array [Bank] of boolean;
      p                : Probe;
      k                : Bank;
      s                : 0..SLOTS;
      advanced         : boolean;
      sweep_end        : boolean;
      closed           : boolean;
      last_now_valid   : boolean;
      last_now         : Bucket;
      position         : 0..WINDOW;
      fresh            : WindowEntry;
      new_credit       : array [Bank] of boolean;
      fetch_popped     : boolean;
      window_was_full  : boolean;
  begin

    -- retirement
    for b : Bank do
      new_credit[b] := false;
    end;
    cover "retirement waits for an older probe"
      order_count > 0 & !rob[order[0]][head[order[0]]].valid
      & exists b : Bank do exists e : Entry do rob[b][e].valid endexists endexists;
    if result_ready then
      retire_bank := order[0];
      alias entry : rob[retire_bank][head[retire_bank]] do
        if entry.valid then
          p := entry.owner;
          if accepted[0] != p then
            error "result retired out of acceptance order";
          end;
          if probe[p].refers then
            error "probe retired before its release reached the batcher";
          end;
          undefine entry;
          entry.valid := false;
          head[retire_bank] := (head[retire_bank] + 1) % ENTRIES;
          for i : 0..PROBES-1 do
            if i + 1 < order_count then
              order[i] := order[i+1];
            else
              undefine order[i];
            end;
            if i + 1 < accepted_count then
              accepted[i] := accepted[i+1];
            else
              undefine accepted[i];
            end;
          end;
          order_count := order_count - 1;
          accepted_count := accepted_count - 1;
          new_credit[retire_bank] := true;
          undefine probe[p];
          probe[p].busy := false;
        end;
      end;
    end;

    -- reorder-buffer macro write
    for b : Bank do
      if rob_write[b].valid then
        p := rob_write[b].probe;
        alias entry : rob[b][probe[p].entry] do
          if entry.valid | entry.owner != p then
            error "result written over another probe's entry";
          end;
          entry.valid := true;
        end;
      end;
    end;

    -- return spine and reorder-buffer write register
    rob_write[EAST] := result[EAST];
    rob_write[WEST] := return_west;
    return_west := result[WEST];

    -- releases reach the batcher one register after the bank result
    for b : Bank do
      released[b] := release[b].valid;
      if release[b].valid then
        p := release[b].probe;
        released_slot[b] := probe[p].slot;
        probe[p].refers := false;
      else
        undefine released_slot[b];
      end;
      release[b] := result[b];
    end;

    -- bank pipelines
    for b : Bank do
      result[b] := compare[b];
      compare[b] := read[b];
      vacate(read[b]);

      fill_write[b] := fill_in[b].valid;
      if fill_in[b].valid then
        alias target : bank_slot[b][fill_in[b].slot] do
          if fill_in[b].index != target.counter then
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

      -- fill writes have priority over lookups
      if queue_count[b] > 0 then
        p := queue[b][0];
        if !fill_write[b] & generation_agrees(b, p) then
          line_read(b, p);
          for i : 0..ENTRIES-1 do
            if i + 1 < queue_count[b] then
              queue[b][i] := queue[b][i+1];
            else
              undefine queue[b][i];
            end;
          end;
          queue_count[b] := queue_count[b] - 1;
        end;
        cover "probe waits in the bank queue for its fill"
          !generation_agrees(b, p);
        cover "lookup held by a fill write"
          fill_write[b] & generation_agrees(b, p);
      end;

      if bank_in[b].valid then
        p := bank_in[b].probe;
        if queue_count[b] = 0 & !read[b].valid & !fill_write[b]
           & generation_agrees(b, p) then
          cover "lookup straight from the bank input register" true;
          line_read(b, p);
        else
          if queue_count[b] = ENTRIES then
            error "bank queue overflow";
          end;
          queue[b][queue_count[b]] := p;
          queue_count[b] := queue_count[b] + 1;
        end;
      end;
    end;

    -- dispatch spines
    vacate(bank_in[WEST]);
    vacate(bank_in[EAST]);
    if spine_east.valid then
      bank_in[EAST] := spine_east;
    end;
    vacate(spine_east);
    if spine_west.valid then
      if bank_of(probe[spine_west.probe].bucket) = WEST then
        bank_in[WEST] := spine_west;
      else
        spine_east := spine_west;
      end;
    end;
    spine_west := crossbar_in;
    crossbar_in := dispatch;

    -- fill spines, as deep as the dispatch path to each bank
    vacate_beat(fill_in[WEST]);
    vacate_beat(fill_in[EAST]);
    if fill_east.valid then
      fill_in[EAST] := fill_east;
    end;
    vacate_beat(fill_east);
    if fill_west.valid then
      if fill_west.bank = WEST then
        fill_in[WEST] := fill_west;
      else
        fill_east := fill_west;
      end;
    end;
    fill_west := bucket_in;

    -- beat from the fabric into the bucket input register
    vacate_beat(bucket_in);
    if beat_choice < BANKS*SLOTS then
      k := beat_choice / SLOTS;
      s := beat_choice % SLOTS;
      if !outstanding[k][s] then
        error "beat for a slot with no fetch outstanding";
      end;
      bucket_in.valid := true;
      bucket_in.bank := k;
      bucket_in.slot := s;
      bucket_in.index := fabric_sent[k][s];
      fabric_sent[k][s] := fabric_sent[k][s] + 1;
      if fabric_sent[k][s] = BEATS then
        fabric_active[k][s] := false;
        fabric_sent[k][s] := 0;
      end;
      arrived[k][s] := arrived[k][s] + 1;
      if arrived[k][s] = BEATS then
        outstanding[k][s] := false;
        arrived[k][s] := 0;
      end;
    end;

    -- fetch issue from the queue's output register
    fetch_popped := false;
    if fetch_ready then
      k := fetch_queue[0].bank;
      s := fetch_queue[0].slot;
      if fabric_active[k][s] | outstanding[k][s] then
        error "fetch for a slot whose previous fill is still owed";
      end;
      fabric_active[k][s] := true;
      fabric_sent[k][s] := 0;
      outstanding[k][s] := true;
      arrived[k][s] := 0;
      fetch_popped := true;
    end;

    -- directory and dispatch
    vacate(dispatch);
    advanced := !drain.valid;
    if drain.valid then
      p := drain.probe;
      k := bank_of(probe[p].bucket);
      s := directory_choice(probe[p].bucket);
      cover "drain stalled with every slot referenced" s = SLOTS;
      cover "directory held on a full fetch queue" fetch_count = FETCH_DEPTH;
      if s < SLOTS & fetch_count < FETCH_DEPTH then
        alias entry : directory[k][s] do
          if entry.valid & entry.tag = probe[p].bucket then
            cover "hit and release on one slot in one cycle"
              released[k] & released_slot[k] = s;
            entry.count := entry.count + 1;
          else
            if entry.count != 0 | references(k, s) != 0 then
              error "slot reallocated while a probe refers to it";
            end;
            cover "resident slot taken for another bucket" entry.valid;
            entry.valid := true;
            entry.tag := probe[p].bucket;
            entry.gen := 1 - entry.gen;
            entry.count := 1;
            for i : BeatIndex do
              bank_slot[k][s].current[i] := false;
            end;
            if fetch_count = FETCH_DEPTH then
              error "fetch queue overflow";
            end;
            fetch_queue[fetch_count].bank := k;
            fetch_queue[fetch_count].slot := s;
            fetch_count := fetch_count + 1;
          end;
          probe[p].slot := s;
          probe[p].gen := entry.gen;
          probe[p].refers := true;
        end;
        load(dispatch, p);
        vacate(drain);
        advanced := true;
      end;
    end;

    if fetch_popped then
      for i : 0..FETCH_DEPTH-1 do
        if i + 1 < fetch_count then
          fetch_queue[i] := fetch_queue[i+1];
        else
          undefine fetch_queue[i];
        end;
      end;
      fetch_count := fetch_count - 1;
    end;

    -- releases, after the directory has read the counts
    for b : Bank do
      if released[b] then
        alias entry : directory[b][released_slot[b]] do
          if entry.count = 0 then
            error "release of a slot with no reference";
          end;
          entry.count := entry.count - 1;
        end;
      end;
    end;

    -- window sweep and drain
    window_was_full := window_count = WINDOW;
    sweep_end := window_count > 0 & window[0].sweep;
    closed := exists i : 0..WINDOW-1 do
                i < window_count & window[i].age = WINDOW endexists;
    if sweep_end then
      for i : 0..WINDOW-1 do
        if i < window_count then
          window[i].sweep := false;
        end;
      end;
    end;
    last_now_valid := last_valid & !sweep_end;
    if last_now_valid then
      last_now := last_bucket;
    else
      undefine last_now;
    end;

    if window_count > 0 & advanced then
      p := window[0].probe;
      if last_now_valid & probe[p].bucket < last_now then
        error "window head fell within a sweep";
      end;
      cover "one bucket drained twice within a sweep"
        PROBES < 4 | (last_now_valid & probe[p].bucket = last_now);
      load(drain, p);
      last_now_valid := true;
      last_now := probe[p].bucket;
      for i : 0..WINDOW-1 do
        if i + 1 < window_count then
          window[i] := window[i+1];
          if window[i].age < WINDOW then
            window[i].age := window[i].age + 1;
          end;
          if window[i].waited = 3*WINDOW - 1 then
            error "probe waited in the window past its bound";
          end;
          window[i].waited := window[i].waited + 1;
        else
          undefine window[i];
        end;
      end;
      window_count := window_count - 1;
    end;
    last_valid := last_now_valid;
    if last_now_valid then
      last_bucket := last_now;
    else
      undefine last_bucket;
    end;

    -- window insertion, never into a window that was full at the cycle start
    advanced := !insertion.valid;
    if insertion.valid & !window_was_full then
      p := insertion.probe;
      fresh.probe := p;
      fresh.age := 0;
      fresh.waited := 0;
      fresh.sweep := closed | (last_now_valid & probe[p].bucket <= last_now);
      cover "sweep closed by a saturated entry" PROBES < 4 | closed;

      position := window_count;
      for i := WINDOW-1 to 0 by -1 do
        if i < window_count then
          if (window[i].sweep & !fresh.sweep)
             | (window[i].sweep = fresh.sweep
                & probe[window[i].probe].bucket > probe[p].bucket) then
            position := i;
          end;
        end;
      end;
      for i := WINDOW-1 to 1 by -1 do
        if i > position & i <= window_count then
          window[i] := window[i-1];
        end;
      end;
      window[position] := fresh;
      window_count := window_count + 1;
      vacate(insertion);
      advanced := true;
    end;

    -- allocation of a reorder-buffer entry
    if allocation.valid & advanced then
      p := allocation.probe;
      k := bank_of(probe[p].bucket);
      cover "allocation stalled on credits" credits[k] = 0;
      if credits[k] > 0 then
        if rob[k][tail[k]].valid | !isundefined(rob[k][tail[k]].owner) then
          error "entry allocated before it retired";
        end;
        rob[k][tail[k]].owner := p;
        probe[p].entry := tail[k];
        tail[k] := (tail[k] + 1) % ENTRIES;
        credits[k] := credits[k] - 1;
        order[order_count] := k;
        order_count := order_count + 1;
        load(insertion, p);
        vacate(allocation);
      end;
    end;

    for b : Bank do
      if credit_return[b] then
        credits[b] := credits[b] + 1;
      end;
      credit_return[b] := new_credit[b];
    end;

    -- intake
    if arrival < BUCKETS & !allocation.valid then
      for q : Probe do
        if !probe[q].busy & !allocation.valid then
          probe[q].busy := true;
          probe[q].bucket := arrival;
          probe[q].refers := false;
          accepted[accepted_count] := q;
          accepted_count := accepted_count + 1;
          load(allocation, q);
        end;
      end;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

ruleset k : Bank; s : Slot do
  invariant "reference count matches references"
    directory[k][s].count = references(k, s);
end;

invariant "order queue holds the banks in acceptance order"
  order_count <= accepted_count
  & forall i : 0..PROBES-1 do
      i < order_count -> order[i] = bank_of(probe[accepted[i]].bucket)
    endforall;

ruleset p : Probe do
  liveness "probe retires"
    PROBES > 3 | !probe[p].busy;
end;
