-- Bank message model

const
  WAYS: 2;
  SECTORS: 2;
  WAIT_DEPTH: 3;
  BLOCKS: 3;

type
  way_t: 0..WAYS-1;
  sector_t: 0..SECTORS-1;
  count_t: 1..SECTORS;
  block_t: 0..BLOCKS-1;
  slot_t: 0..WAIT_DEPTH-1;
  used_t: 0..WAIT_DEPTH;
  row_index_t: 0..WAIT_DEPTH-1;
  lookup_t: 0..WAIT_DEPTH;

  -- The bad flag is ghost data that marks a sector whose read came back
  -- with an error, so the answer's error bit can be checked against it.
  sector_data_t: record
    block: block_t;
    sector: sector_t;
    bad: boolean;
  end;

  tag_word_t: record
    valid: boolean;
    tag: block_t;
    count: count_t;
  end;

  fill_row_t: record
    busy: boolean;
    way: way_t;
    tag: block_t;
    count: count_t;
    arrived: array[sector_t] of boolean;
    errored: array[sector_t] of boolean;
  end;

  entry_state_t: enum { WAITING, READY };

  -- Block and lookup are ghost fields that name what the answer must be.
  -- Lookups are numbered from the oldest one in the queue, so the numbers
  -- do not multiply the states.
  entry_t: record
    state: entry_state_t;
    row: row_index_t;
    sector: sector_t;
    data: sector_data_t;
    errored: boolean;
    block: block_t;
    lookup: lookup_t;
  end;

  request_t: record
    valid: boolean;
    way: way_t;
    block: block_t;
  end;

  read_t: record
    busy: boolean;
    data: sector_data_t;
  end;

var
  -- block sizes from the metadata, fixed for a run
  line_count: array[block_t] of count_t;

  -- lookup held on the input until the bank takes it
  held_valid: boolean;
  held_block: block_t;

  -- bank state
  tags: array[way_t] of tag_word_t;
  data: array[way_t] of array[sector_t] of sector_data_t;
  table: array[row_index_t] of fill_row_t;
  queue: array[slot_t] of entry_t;
  used: used_t;

  -- fill request on its way to the front end (one credit), and reads in
  -- flight in the fabric by ID
  request: request_t;
  reads: array[way_t] of array[sector_t] of read_t;

  -- ghost order state
  next_lookup: lookup_t;
  expect_sector: sector_t;

function pending(w: way_t): boolean;
begin
  for r: row_index_t do
    if table[r].busy & table[r].way = w then
      return true;
    end;
  end;
  return false;
end;

function row_of(w: way_t): row_index_t;
begin
  for r: row_index_t do
    if table[r].busy & table[r].way = w then
      return r;
    end;
  end;
  error "no fill table row holds the way";
end;

function hits(block: block_t): boolean;
begin
  for w: way_t do
    if !pending(w) & tags[w].valid & tags[w].tag = block then
      return true;
    end;
  end;
  return false;
end;

function hit_way(block: block_t): way_t;
begin
  for w: way_t do
    if !pending(w) & tags[w].valid & tags[w].tag = block then
      return w;
    end;
  end;
  error "no way hits";
end;

function joins(block: block_t): boolean;
begin
  for r: row_index_t do
    if table[r].busy & table[r].tag = block then
      return true;
    end;
  end;
  return false;
end;

function join_row(block: block_t): row_index_t;
begin
  for r: row_index_t do
    if table[r].busy & table[r].tag = block then
      return r;
    end;
  end;
  error "no fill table row holds the block";
end;

function waits_on(r: row_index_t): boolean;
begin
  for i: slot_t do
    if i < used then
      if queue[i].state = WAITING & queue[i].row = r then
        return true;
      end;
    end;
  end;
  return false;
end;

procedure clear_row(r: row_index_t);
begin
  undefine table[r];
  table[r].busy := false;
end;

procedure clear_read(w: way_t; s: sector_t);
begin
  undefine reads[w][s];
  reads[w][s].busy := false;
end;

procedure append(e: entry_t);
begin
  if used >= WAIT_DEPTH then
    error "wait queue overflow";
  end;
  queue[used] := e;
  used := used + 1;
end;

procedure accepted();
begin
  next_lookup := next_lookup + 1;
  held_valid := false;
  undefine held_block;
end;

-- Start from cleared tags with every mix of block sizes
ruleset c0: count_t; c1: count_t; c2: count_t do
  startstate "after the init walk"
  begin
    line_count[0] := c0;
    line_count[1] := c1;
    line_count[2] := c2;
    held_valid := false;
    undefine held_block;
    for w: way_t do
      undefine tags[w];
      tags[w].valid := false;
      for s: sector_t do
        undefine data[w][s];
        clear_read(w, s);
      end;
    end;
    for r: row_index_t do
      clear_row(r);
    end;
    undefine queue;
    used := 0;
    undefine request;
    request.valid := false;
    next_lookup := 0;
    expect_sector := 0;
  end;
end;

-- Present a lookup
ruleset b: block_t do
  rule "front end presents a lookup"
    !held_valid
  ==>
  begin
    held_valid := true;
    held_block := b;
  end;
end;

-- Hit on a way that no row holds
rule "lookup hits"
  held_valid
  & used + line_count[held_block] <= WAIT_DEPTH
  & !joins(held_block)
  & hits(held_block)
==>
var
  w: way_t;
  e: entry_t;
begin
  w := hit_way(held_block);
  for s: sector_t do
    if s < line_count[held_block] then
      e.state := READY;
      undefine e.row;
      e.sector := s;
      e.data := data[w][s];
      e.errored := false;
      e.block := held_block;
      e.lookup := next_lookup;
      append(e);
    end;
  end;
  accepted();
end;

-- Join the row of a line whose fill is in flight
rule "lookup joins a row"
  held_valid
  & used + line_count[held_block] <= WAIT_DEPTH
  & joins(held_block)
==>
var
  r: row_index_t;
  e: entry_t;
begin
  r := join_row(held_block);
  for s: sector_t do
    if s < line_count[held_block] then
      e.sector := s;
      e.block := held_block;
      e.lookup := next_lookup;
      if table[r].arrived[s] then
        e.state := READY;
        undefine e.row;
        e.data := data[table[r].way][s];
        e.errored := table[r].errored[s];
      else
        e.state := WAITING;
        e.row := r;
        undefine e.data;
        undefine e.errored;
      end;
      append(e);
    end;
  end;
  accepted();
end;

-- Miss, with any victim that no row holds
ruleset v: way_t do
  rule "lookup misses"
    held_valid
    & used + line_count[held_block] <= WAIT_DEPTH
    & !joins(held_block)
    & !hits(held_block)
    & !pending(v)
    & !request.valid
  ==>
  var
    r: row_index_t;
    e: entry_t;
    found: boolean;
  begin
    -- leave the victim's old sectors undefined, so any later read of
    -- them is reported
    for s: sector_t do
      undefine data[v][s];
    end;

    -- allocate the lowest free row
    found := false;
    for i: row_index_t do
      if !found & !table[i].busy then
        r := i;
        found := true;
      end;
    end;
    if !found then
      error "miss finds no free fill table row";
    end;
    table[r].busy := true;
    table[r].way := v;
    table[r].tag := held_block;
    table[r].count := line_count[held_block];
    for s: sector_t do
      table[r].arrived[s] := false;
      table[r].errored[s] := false;
    end;

    -- queue the sectors and send the fill request
    for s: sector_t do
      if s < line_count[held_block] then
        e.state := WAITING;
        e.row := r;
        e.sector := s;
        undefine e.data;
        undefine e.errored;
        e.block := held_block;
        e.lookup := next_lookup;
        append(e);
      end;
    end;
    request.valid := true;
    request.way := v;
    request.block := held_block;
    accepted();
  end;
end;

-- Turn the fill request into one read per sector
rule "front end sends the reads"
  request.valid
==>
begin
  for s: sector_t do
    if s < line_count[request.block] then
      if reads[request.way][s].busy then
        error "a read ID is outstanding twice";
      end;
      reads[request.way][s].busy := true;
      reads[request.way][s].data.block := request.block;
      reads[request.way][s].data.sector := s;
      reads[request.way][s].data.bad := false;
    end;
  end;
  undefine request;
  request.valid := false;
end;

-- Deliver a fill beat in any order, good or with an error response
ruleset w: way_t; s: sector_t; bad: boolean do
  rule "fabric returns a fill beat"
    reads[w][s].busy
  ==>
  var
    beat: sector_data_t;
    r: row_index_t;
    complete: boolean;
    failed: boolean;
  begin
    beat := reads[w][s].data;
    beat.bad := bad;
    clear_read(w, s);

    -- a beat that no row expects is an error in the model
    if !pending(w) then
      error "fill beat matches no fill table row";
    end;
    r := row_of(w);
    if s >= table[r].count then
      error "fill beat beyond the line's sector count";
    end;
    if table[r].arrived[s] then
      error "second fill beat for one sector";
    end;

    -- write the sector and forward it to every waiting entry
    data[w][s] := beat;
    table[r].arrived[s] := true;
    table[r].errored[s] := bad;
    for i: slot_t do
      if i < used then
        if queue[i].state = WAITING & queue[i].row = r & queue[i].sector = s then
          queue[i].state := READY;
          undefine queue[i].row;
          queue[i].data := beat;
          queue[i].errored := bad;
        end;
      end;
    end;

    -- rewrite the tag word once every sector is in, valid only without errors
    complete := true;
    failed := false;
    for i: sector_t do
      if i < table[r].count then
        if !table[r].arrived[i] then
          complete := false;
        end;
        if table[r].arrived[i] & table[r].errored[i] then
          failed := true;
        end;
      end;
    end;
    if complete then
      tags[w].valid := !failed;
      tags[w].tag := table[r].tag;
      tags[w].count := table[r].count;
      if failed then
        for i: sector_t do
          undefine data[w][i];
        end;
      end;
      clear_row(r);
    end;
  end;
end;

-- Answer the oldest entry
rule "bank answers"
  used > 0 & queue[0].state = READY
==>
var
  last: boolean;
begin
  if queue[0].lookup != 0 | queue[0].sector != expect_sector then
    error "answer out of lookup order";
  end;
  if queue[0].data.block != queue[0].block | queue[0].data.sector != queue[0].sector then
    error "answer carries another line's sector";
  end;
  if queue[0].errored != queue[0].data.bad then
    error "answer error flag differs from the read's response";
  end;

  last := queue[0].sector + 1 = line_count[queue[0].block];
  for i: slot_t do
    if i + 1 < used then
      queue[i] := queue[i + 1];
    end;
  end;
  undefine queue[used - 1];
  used := used - 1;

  -- renumber the lookups once the oldest one is complete
  if last then
    expect_sector := 0;
    next_lookup := next_lookup - 1;
    for i: slot_t do
      if i < used then
        queue[i].lookup := queue[i].lookup - 1;
      end;
    end;
  else
    expect_sector := expect_sector + 1;
  end;
end;

-- Ordering rules
invariant "one row per way and one per tag"
  forall r: row_index_t do
    forall q: row_index_t do
      (r != q & table[r].busy & table[q].busy)
      -> (table[r].way != table[q].way & table[r].tag != table[q].tag)
    end
  end;

invariant "valid tags of ways that are not pending are distinct"
  forall w: way_t do
    (tags[w].valid & !pending(w))
    -> ((forall x: way_t do
           (x != w & tags[x].valid & !pending(x)) -> tags[x].tag != tags[w].tag
         end)
        & (forall r: row_index_t do
             table[r].busy -> table[r].tag != tags[w].tag
           end))
  end;

-- So the table never needs more rows than the queue has entries
invariant "every busy row has a waiting entry"
  forall r: row_index_t do
    table[r].busy -> waits_on(r)
  end;

invariant "a waiting entry waits on its own line"
  forall i: slot_t do
    (i < used & queue[i].state = WAITING)
    -> (table[queue[i].row].busy
        & table[queue[i].row].tag = queue[i].block
        & !table[queue[i].row].arrived[queue[i].sector])
  end;

invariant "fill request and reads belong to a row"
  (request.valid
   -> (pending(request.way)
       & table[row_of(request.way)].tag = request.block
       & forall s: sector_t do !table[row_of(request.way)].arrived[s] end))
  & (forall w: way_t do
       forall s: sector_t do
         reads[w][s].busy
         -> (pending(w)
             & !table[row_of(w)].arrived[s]
             & reads[w][s].data.block = table[row_of(w)].tag)
       end
     end);

-- Deadlock: from every state the bank can drain
liveness "every lookup is answered"
  used = 0 & !held_valid;
