-- Bank pipeline cycle model

const
  WAYS: 2;
  SECTORS: 2;
  WAIT_DEPTH: 3;
  BLOCKS: 3;
  LK_DEPTH: 2;
  FR_CREDITS: 2;
  RSP_CREDITS: 1;
  PATIENCE: 4;

type
  way_t: 0..WAYS-1;
  sector_t: 0..SECTORS-1;
  count_t: 1..SECTORS;
  -- Blocks and fill table rows are interchangeable, so symmetry reduction
  -- merges their permutations. Any free row serves a miss as well as the
  -- lowest-numbered one.
  block_t: scalarset(BLOCKS);
  slot_t: 0..WAIT_DEPTH-1;
  used_t: 0..WAIT_DEPTH;
  row_index_t: scalarset(WAIT_DEPTH);
  lookup_t: 0..WAIT_DEPTH;
  fifo_index_t: 0..LK_DEPTH-1;
  fifo_count_t: 0..LK_DEPTH;
  fr_credit_t: 0..FR_CREDITS;
  request_index_t: 0..FR_CREDITS-1;
  rsp_credit_t: 0..RSP_CREDITS;
  sent_t: 0..2;
  stall_t: 0..PATIENCE;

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

  entry_state_t: enum { WAITING, READING, READY };

  -- Block and lookup are ghost fields that name what the answer must be.
  -- Lookups are numbered from the oldest one in the queue.
  entry_t: record
    state: entry_state_t;
    row: row_index_t;
    sector: sector_t;
    data: sector_data_t;
    errored: boolean;
    block: block_t;
    lookup: lookup_t;
  end;

  -- Complete marks the line's last beat, and keep the rewrite's valid bit
  beat_t: record
    valid: boolean;
    way: way_t;
    sector: sector_t;
    row: row_index_t;
    errored: boolean;
    data: sector_data_t;
    complete: boolean;
    keep: boolean;
  end;

  request_t: record
    way: way_t;
    block: block_t;
    count: count_t;
  end;

  read_t: record
    busy: boolean;
    data: sector_data_t;
  end;

var
  -- block sizes from the metadata, fill request credits and whether reads
  -- can fail, fixed for a run
  line_count: array[block_t] of count_t;
  credit_limit: 1..FR_CREDITS;
  errors: boolean;

  -- lookup FIFO, head first, and whether the head read the tags at the
  -- last edge
  fifo: array[fifo_index_t] of block_t;
  fifo_count: fifo_count_t;
  stage: boolean;

  -- pending mask and row match registered at the head's read edge, and
  -- whether the lookup ahead committed as a miss at that edge
  stage_pending: array[way_t] of boolean;
  stage_join: boolean;
  stage_row: row_index_t;
  ahead_miss: boolean;

  -- tag and data SRAMs of the set
  tags: array[way_t] of tag_word_t;
  data: array[way_t] of array[sector_t] of sector_data_t;
  rotation: way_t;

  -- fill table and wait queue, queue head first
  table: array[row_index_t] of fill_row_t;
  queue: array[slot_t] of entry_t;
  used: used_t;

  -- fill beat in the match stage, the write stage and the forward stage
  fill_register: beat_t;
  write_stage: beat_t;
  forward_stage: beat_t;

  -- credits held by the bank
  fr_credits: fr_credit_t;
  rsp_credits: rsp_credit_t;

  -- fill requests held by the front end, oldest first, and reads in the
  -- fabric by ID
  requests: array[request_index_t] of request_t;
  request_count: fr_credit_t;
  reads: array[way_t] of array[sector_t] of read_t;

  -- ghost state for the checks and cover points
  next_lookup: lookup_t;
  expect_sector: sector_t;
  ahead_block: block_t;
  behind_own_miss: boolean;

  -- edges without a commit or an answer while the neighbours owe nothing
  stall: stall_t;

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

function busy(): boolean;
begin
  return fifo_count > 0 | used > 0 | exists r: row_index_t do table[r].busy end;
end;

function owed(): boolean;
begin
  return request_count > 0 | fill_register.valid | write_stage.valid | forward_stage.valid
         | rsp_credits < RSP_CREDITS
         | exists w: way_t do exists s: sector_t do reads[w][s].busy end end;
end;

procedure clear_beat(var b: beat_t);
begin
  undefine b;
  b.valid := false;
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

-- Check the queue head as an answer and free it
procedure answer();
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

-- Start after the init walk. Setups 0 to BLOCKS give every mix of block
-- sizes (the number of one-sector blocks) with two fill request credits,
-- so that two misses can commit on consecutive edges. The next setup
-- gives one credit, so that a miss can find none. The last one allows
-- error responses, which multiply the states by about 25, so it has one
-- mix only. Both have one block of one sector and two of two.
ruleset setup: 0..BLOCKS+2 do
  startstate "after the init walk"
  var
    n: 0..BLOCKS;
    single: 0..BLOCKS;
  begin
    single := 1;
    credit_limit := FR_CREDITS;
    errors := false;
    if setup <= BLOCKS then
      single := setup;
    elsif setup = BLOCKS + 1 then
      credit_limit := 1;
    else
      errors := true;
    end;
    n := 0;
    for b: block_t do
      if n < single then
        line_count[b] := 1;
      else
        line_count[b] := SECTORS;
      end;
      n := n + 1;
    end;
    undefine fifo;
    fifo_count := 0;
    stage := false;
    undefine stage_pending;
    undefine stage_join;
    undefine stage_row;
    ahead_miss := false;
    for w: way_t do
      undefine tags[w];
      tags[w].valid := false;
      for s: sector_t do
        undefine data[w][s];
        clear_read(w, s);
      end;
    end;
    rotation := 0;
    for r: row_index_t do
      clear_row(r);
    end;
    undefine queue;
    used := 0;
    clear_beat(fill_register);
    clear_beat(write_stage);
    clear_beat(forward_stage);
    fr_credits := credit_limit;
    rsp_credits := RSP_CREDITS;
    undefine requests;
    request_count := 0;
    next_lookup := 0;
    expect_sector := 0;
    undefine ahead_block;
    behind_own_miss := false;
    stall := 0;
  end;
end;

-- One clock edge, with its inputs: a lookup arriving on lk_, a beat
-- arriving on fill_ (way WAYS for none), a response credit from the
-- gather and the front end turning its oldest fill request into reads
procedure clock(arrive_valid: boolean; arrive: block_t; beat_way: 0..WAYS; beat_sector: sector_t;
                beat_bad: boolean; credit: boolean; issue: boolean);
var
  head: block_t;
  count: count_t;
  hit: boolean;
  join: boolean;
  miss: boolean;
  commit: boolean;
  way: way_t;
  row: row_index_t;
  found: boolean;
  candidate: boolean;
  read_now: boolean;
  reading: block_t;
  seen_pending: array[way_t] of boolean;
  seen_join: boolean;
  seen_row: row_index_t;
  tag_write: boolean;
  data_write: boolean;
  sent: sent_t;
  fresh: array[sector_t] of entry_t;
  beat: beat_t;
  complete: boolean;
  failed: boolean;
  w: way_t;
begin
  hit := false;
  join := false;
  miss := false;
  commit := false;
  tag_write := false;
  data_write := false;
  undefine fresh;
  undefine reading;
  undefine seen_pending;
  undefine seen_join;
  undefine seen_row;

  -- Sort the head in the tag stage by the registered compare and the tag
  -- words
  if stage then
    head := fifo[0];
    count := line_count[head];
    if stage_join then
      join := true;
      row := stage_row;
      if !table[row].busy | table[row].tag != head then
        error "registered row match names another line";
      end;
      way := table[row].way;
    end;
    if !join then
      for x: way_t do
        if !stage_pending[x] & tags[x].valid & tags[x].tag = head then
          hit := true;
          way := x;
        end;
      end;
    end;
    miss := !join & !hit;

    -- choose a victim: lowest invalid way, else rotation order
    found := false;
    if miss then
      for x: way_t do
        if !found & !stage_pending[x] & !tags[x].valid then
          way := x;
          found := true;
        end;
      end;
      for k: 0..WAYS-1 do
        w := (rotation + k) % WAYS;
        if !found & !stage_pending[w] then
          way := w;
          found := true;
        end;
      end;
    end;

    -- commit or replay
    if ahead_miss then
      cover "replay behind a miss in the set" true;
      if ahead_block = head then
        behind_own_miss := true;
      end;
    elsif used + count > WAIT_DEPTH then
      cover "replay, queue short" true;
    elsif miss & !found then
      cover "replay, every way pending" true;
    elsif miss & fr_credits = 0 then
      cover "replay, no fill request credit" true;
    else
      commit := true;
    end;

    -- build the new entries from the state before the edge
    if commit then
      if miss then
        found := false;
        for r: row_index_t do
          if !found & !table[r].busy then
            row := r;
            found := true;
          end;
        end;
        if !found then
          error "miss finds no free fill table row";
        end;
      end;
      for s: sector_t do
        if s < count then
          fresh[s].sector := s;
          fresh[s].block := head;
          if hit | (join & (s >= table[row].count | table[row].arrived[s])) then
            fresh[s].state := READING;
            fresh[s].data := data[way][s];
            if hit then
              fresh[s].errored := false;
            else
              fresh[s].errored := table[row].errored[s];
            end;
          else
            fresh[s].state := WAITING;
            fresh[s].row := row;
          end;
        end;
      end;

      if join then
        cover "join after a replay behind the miss of its block"
          behind_own_miss;
        cover "join takes an arrived sector and waits on another"
          exists s: sector_t do s < count & table[row].arrived[s] end
          & exists s: sector_t do s < count & !table[row].arrived[s] end;
        cover "join of a one-sector line whose beat is in the match stage"
          table[row].count = 1 & fill_register.valid & fill_register.way = way;
        cover "join of a line whose last beat is in the match stage"
          fill_register.valid & fill_register.way = way
          & forall s: sector_t do
              (s < table[row].count & s != fill_register.sector) -> table[row].arrived[s]
            end;
      end;
    end;
  end;

  -- Read the tags for the next unread lookup, unless the fill register
  -- holds a beat or a completed line's tag word is written at this edge.
  -- The read behind a lookup that replays is thrown away, so it is left
  -- out.
  if stage then
    candidate := commit & (fifo_count >= 2 | arrive_valid);
  else
    candidate := fifo_count >= 1 | arrive_valid;
  end;
  read_now := candidate & !fill_register.valid & !(write_stage.valid & write_stage.complete);
  if candidate & fill_register.valid then
    cover "fill slot holds a lookup back" true;
  end;
  if candidate & !fill_register.valid & write_stage.valid & write_stage.complete then
    cover "rewrite holds a lookup back" true;
  end;
  if read_now & !stage & fifo_count = 0 then
    cover "lookup reads the tags on arrival" true;
  end;

  -- Compare the lookup read at this edge with the rows busy before the edge
  -- and not freed at it. The row that the head takes at this edge is not
  -- seen.
  if read_now then
    if stage & fifo_count >= 2 then
      reading := fifo[1];
    elsif !stage & fifo_count >= 1 then
      reading := fifo[0];
    else
      reading := arrive;
    end;
    seen_join := false;
    for x: way_t do
      seen_pending[x] := false;
    end;
    for r: row_index_t do
      if table[r].busy & !(write_stage.valid & write_stage.complete & write_stage.row = r) then
        seen_pending[table[r].way] := true;
        if table[r].tag = reading then
          seen_join := true;
          seen_row := r;
        end;
      end;
    end;
  end;

  -- Load the response register from the queue head
  sent := 0;
  if rsp_credits > 0 & used > 0 then
    if queue[0].state = READING then
      cover "response bypass from the data read" true;
      sent := 1;
      if used > 1 & queue[1].state = READING then
        sent := 2;
      end;
    elsif queue[0].state = READY then
      sent := 1;
      if used > 1 & queue[1].state = READY then
        sent := 2;
      end;
    end;
  end;
  if sent = 2 then
    cover "beat holds two sectors" true;
  end;
  for i: sent_t do
    if i > 0 & i <= sent then
      answer();
    end;
  end;
  if sent > 0 then
    rsp_credits := rsp_credits - 1;
  end;
  if credit then
    rsp_credits := rsp_credits + 1;
  end;

  -- Forward the beat in the forward stage to the entries waiting on it
  if forward_stage.valid then
    for i: slot_t do
      if i < used then
        if queue[i].state = READING then
          error "forward and line read reach the queue at one edge";
        end;
        if queue[i].state = WAITING & queue[i].row = forward_stage.row
           & queue[i].sector = forward_stage.sector then
          queue[i].state := READY;
          undefine queue[i].row;
          queue[i].data := forward_stage.data;
          queue[i].errored := forward_stage.errored;
        end;
      end;
    end;
  end;
  clear_beat(forward_stage);

  -- Move the data read at the last edge into its entries
  for i: slot_t do
    if i < used then
      if queue[i].state = READING then
        queue[i].state := READY;
      end;
    end;
  end;

  -- Match the beat in the fill register to its row
  clear_beat(beat);
  if fill_register.valid then
    beat := fill_register;
    found := false;
    for r: row_index_t do
      if table[r].busy & table[r].way = beat.way & beat.sector < table[r].count then
        beat.row := r;
        found := true;
      end;
    end;
    if !found then
      error "fill beat matches no fill table row";
    end;
    if table[beat.row].arrived[beat.sector] then
      error "second fill beat for one sector";
    end;
    if exists s: sector_t do s < beat.sector & !table[beat.row].arrived[s] end then
      cover "beat arrives ahead of a lower sector" true;
    end;
    table[beat.row].arrived[beat.sector] := true;
    table[beat.row].errored[beat.sector] := beat.errored;

    -- load the rewrite register after the line's last sector
    complete := true;
    failed := false;
    for s: sector_t do
      if s < table[beat.row].count then
        if !table[beat.row].arrived[s] then
          complete := false;
        end;
        if table[beat.row].arrived[s] & table[beat.row].errored[s] then
          failed := true;
        end;
      end;
    end;
    beat.complete := complete;
    beat.keep := !failed;
  end;
  clear_beat(fill_register);

  -- Write the beat in the write stage, and complete its line
  if write_stage.valid then
    data_write := true;
    data[write_stage.way][write_stage.sector] := write_stage.data;
    if write_stage.complete then
      tag_write := true;
      tags[write_stage.way].valid := write_stage.keep;
      tags[write_stage.way].tag := table[write_stage.row].tag;
      tags[write_stage.way].count := table[write_stage.row].count;
      if !write_stage.keep then
        cover "line completes with an error" true;
      end;
      clear_row(write_stage.row);
    end;
    forward_stage := write_stage;
  end;
  write_stage := beat;

  -- Check the SRAM ports
  if read_now & tag_write then
    error "tag SRAMs read and written at one edge";
  end;
  if commit & data_write then
    error "data SRAMs read and written at one edge";
  end;
  if commit & tag_write then
    error "lookup commits at an edge that frees a fill table row";
  end;

  -- Issue one read per sector of the oldest fill request
  if issue then
    for s: sector_t do
      if s < requests[0].count then
        if reads[requests[0].way][s].busy then
          error "a read ID is outstanding twice";
        end;
        reads[requests[0].way][s].busy := true;
        reads[requests[0].way][s].data.block := requests[0].block;
        reads[requests[0].way][s].data.sector := s;
        reads[requests[0].way][s].data.bad := false;
      end;
    end;
    for i: request_index_t do
      if i + 1 < request_count then
        requests[i] := requests[i + 1];
      end;
    end;
    undefine requests[request_count - 1];
    request_count := request_count - 1;
    fr_credits := fr_credits + 1;
  end;

  -- Commit the head
  if commit then
    for s: sector_t do
      if s < count then
        fresh[s].lookup := next_lookup;
        if used >= WAIT_DEPTH then
          error "wait queue overflow";
        end;
        queue[used] := fresh[s];
        used := used + 1;
      end;
    end;
    next_lookup := next_lookup + 1;

    if miss then
      for s: sector_t do
        undefine data[way][s];
      end;
      table[row].busy := true;
      table[row].way := way;
      table[row].tag := head;
      table[row].count := count;
      for s: sector_t do
        table[row].arrived[s] := false;
        table[row].errored[s] := false;
      end;
      rotation := (rotation + 1) % WAYS;
      if request_count >= credit_limit then
        error "front end holds more fill requests than its credits";
      end;
      fr_credits := fr_credits - 1;
      requests[request_count].way := way;
      requests[request_count].block := head;
      requests[request_count].count := count;
      request_count := request_count + 1;
    end;

    for i: fifo_index_t do
      if i + 1 < fifo_count then
        fifo[i] := fifo[i + 1];
      end;
    end;
    undefine fifo[fifo_count - 1];
    fifo_count := fifo_count - 1;
    behind_own_miss := false;
  end;

  -- Take the arriving lookup into the FIFO
  if arrive_valid then
    fifo[fifo_count] := arrive;
    fifo_count := fifo_count + 1;
  end;

  -- Register the compare, and the miss ahead, for the lookup read now
  stage := read_now;
  undefine stage_pending;
  undefine stage_join;
  undefine stage_row;
  if read_now then
    stage_pending := seen_pending;
    stage_join := seen_join;
    if seen_join then
      stage_row := seen_row;
    end;
  end;
  ahead_miss := read_now & commit & miss;
  if ahead_miss then
    ahead_block := head;
  else
    undefine ahead_block;
  end;

  -- Capture the arriving beat
  if beat_way < WAYS then
    fill_register.valid := true;
    fill_register.way := beat_way;
    fill_register.sector := beat_sector;
    undefine fill_register.row;
    undefine fill_register.complete;
    undefine fill_register.keep;
    fill_register.errored := beat_bad;
    fill_register.data := reads[beat_way][beat_sector].data;
    fill_register.data.bad := beat_bad;
    clear_read(beat_way, beat_sector);
  end;

  -- Require progress. With no read, request, beat or credit owed to it,
  -- a bank that holds work must commit or answer within a few edges.
  if commit | sent > 0 | !busy() | owed() then
    stall := 0;
  elsif stall + 1 = PATIENCE then
    error "bank makes no progress while nothing is owed to it";
  else
    stall := stall + 1;
  end;
end;

-- Inputs the neighbours can give at an edge. Error responses are drawn
-- only in the error setup and on sector 0, to keep the run short.
function legal(beat_way: 0..WAYS; beat_sector: sector_t; beat_bad: boolean;
               credit: boolean; issue: boolean): boolean;
begin
  return (beat_way = WAYS -> (beat_sector = 0 & !beat_bad))
         & (beat_way < WAYS -> reads[beat_way][beat_sector].busy)
         & (beat_bad -> (errors & beat_sector = 0))
         & (credit -> rsp_credits < RSP_CREDITS)
         & (issue -> request_count > 0);
end;

ruleset beat_way: 0..WAYS; beat_sector: sector_t; beat_bad: boolean; credit: boolean; issue: boolean do
  rule "clock edge"
    legal(beat_way, beat_sector, beat_bad, credit, issue)
  ==>
  var
    none: block_t;
  begin
    undefine none;
    clock(false, none, beat_way, beat_sector, beat_bad, credit, issue);
  end;

  ruleset arrive: block_t do
    rule "clock edge with a lookup"
      fifo_count < LK_DEPTH & legal(beat_way, beat_sector, beat_bad, credit, issue)
    ==>
    begin
      clock(true, arrive, beat_way, beat_sector, beat_bad, credit, issue);
    end;
  end;
end;

-- Ordering rules of the bank specification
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

invariant "every busy row has a waiting entry"
  forall r: row_index_t do
    table[r].busy -> waits_on(r)
  end;

invariant "a waiting entry waits on its own line"
  forall i: slot_t do
    (i < used & queue[i].state = WAITING)
    -> ((table[queue[i].row].busy
         & table[queue[i].row].tag = queue[i].block
         & !table[queue[i].row].arrived[queue[i].sector])
        | (write_stage.valid
           & write_stage.row = queue[i].row
           & write_stage.sector = queue[i].sector
           & write_stage.data.block = queue[i].block)
        | (forward_stage.valid
           & forward_stage.row = queue[i].row
           & forward_stage.sector = queue[i].sector
           & forward_stage.data.block = queue[i].block))
  end;

invariant "fill requests and reads belong to a row"
  (forall i: request_index_t do
     i < request_count
     -> (pending(requests[i].way)
         & table[row_of(requests[i].way)].tag = requests[i].block
         & forall s: sector_t do !table[row_of(requests[i].way)].arrived[s] end)
   end)
  & (forall w: way_t do
       forall s: sector_t do
         reads[w][s].busy
         -> (pending(w)
             & !table[row_of(w)].arrived[s]
             & reads[w][s].data.block = table[row_of(w)].tag)
       end
     end);

invariant "credits balance"
  fr_credits + request_count = credit_limit;
