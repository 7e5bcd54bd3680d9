-- Slice pipeline, one clock per rule firing, from the input queue to the result register

const
  TILES: 2;
  WAYS: 1;
  VALUES: 4;
  QUEUE: 3;
  BUFFER: 1;
  COUNT_MAX: 2;

type
  Tile: 0 .. TILES - 1;
  Way: 0 .. WAYS - 1;
  Value: 0 .. VALUES - 1;
  Position: 0 .. QUEUE - 1;
  Depth: 0 .. QUEUE;
  Count: 0 .. COUNT_MAX;

  -- expected is the mask after this quad in the sequential machine
  QueueEntry: record
    tile: Tile;
    covered: boolean;
    expected: Value;
  end;

  TagWord: record
    valid: array [Way] of boolean;
    tag: array [Way] of Tile;
  end;

  -- tag read done (end of cycle 4)
  ReadStage: record
    valid: boolean;
    position: Position;
    tags: TagWord;
  end;

  -- tag compare and mask read done (end of cycle 5)
  CompareStage: record
    valid: boolean;
    position: Position;
    way: Way;
    value: Value;
  end;

  -- merge done (end of cycle 6)
  MergeStage: record
    valid: boolean;
    position: Position;
    way: Way;
    merged: Value;
    change: boolean;
  end;

  -- result register (end of cycle 7)
  ResultStage: record
    valid: boolean;
    way: Way;
    value: Value;
  end;

  BufferEntry: record
    valid: boolean;
    way: Way;
    value: Value;
  end;

  FillState: enum { IDLE, DRAIN, REQUEST, WAIT };

var
  -- input queue, oldest at 0; entries below issued are in the pipeline
  queue: array [Position] of QueueEntry;
  queued: Depth;
  issued: Depth;

  read_stage: ReadStage;
  compare_stage: CompareStage;
  merge_stage: MergeStage;
  result_stage: ResultStage;

  -- tag RAM with its flops, mask RAM and its write buffer
  tags: TagWord;
  dirty: array [Way] of boolean;
  ram: array [Way] of Value;
  buffer: array [0 .. BUFFER - 1] of BufferEntry;

  -- fill and evict engine
  fill_state: FillState;
  fill_way: Way;
  fill_tile: Tile;
  fill_value: Value;
  writeback_full: boolean;
  writeback_tile: Tile;
  writeback_value: Value;
  memory: array [Tile] of Value;

  -- scoreboard of one entry, and the render output's view
  scoreboard_tile: Tile;
  scoreboard_count: Count;
  unretired: array [Tile] of Count;

  -- sequential reference
  latest: array [Tile] of Value;
  location: array [Way] of Value;

function expanded(value: Value): boolean;
begin
  return value >= VALUES / 2;
end;

function next_value(value: Value): Value;
begin
  return (value + 1) % VALUES;
end;

-- youngest buffered write of a location, else the RAM
function mask_read(way: Way): Value;
var value: Value;
begin
  value := ram[way];
  for i: 0 .. BUFFER - 1 do
    if buffer[i].valid & buffer[i].way = way then
      value := buffer[i].value;
    endif;
  endfor;
  return value;
end;

function buffer_empty(): boolean;
begin
  return forall i: 0 .. BUFFER - 1 do !buffer[i].valid endforall;
end;

startstate
begin
  undefine queue;
  queued := 0;
  issued := 0;

  undefine read_stage;
  read_stage.valid := false;
  undefine compare_stage;
  compare_stage.valid := false;
  undefine merge_stage;
  merge_stage.valid := false;
  undefine result_stage;
  result_stage.valid := false;

  undefine tags;
  for w: Way do
    tags.valid[w] := false;
    dirty[w] := false;
    ram[w] := 0;
    location[w] := 0;
  endfor;
  undefine buffer;
  for i: 0 .. BUFFER - 1 do
    buffer[i].valid := false;
  endfor;

  fill_state := IDLE;
  undefine fill_way;
  undefine fill_tile;
  undefine fill_value;
  writeback_full := false;
  undefine writeback_tile;
  undefine writeback_value;

  undefine scoreboard_tile;
  scoreboard_count := 0;
  for t: Tile do
    memory[t] := 0;
    unretired[t] := 0;
    latest[t] := 0;
  endfor;
end;

-- One firing is one clock edge. The parameters are the inputs of that cycle: a quad from
-- the dispatch queue, fill data from L2, a retire acknowledge and the write-back leaving.
ruleset arrive: boolean; arrive_tile: Tile; arrive_covered: boolean;
        fill_in: boolean; retire: boolean; writeback_out: boolean do
rule "clock"
  (arrive -> queued < QUEUE)
  & (!arrive -> arrive_tile = 0 & !arrive_covered)
  & (fill_in -> fill_state = WAIT)
  & (retire -> scoreboard_count > 0)
  & (writeback_out -> writeback_full & fill_state != WAIT)
==>
var hold: boolean;
    commit: boolean;
    miss: boolean;
    mask_read_done: boolean;
    steer_tile: Tile;
    steer_covered: boolean;
    tile: Tile;
    base: Value;
    hit: boolean;
    hit_way: Way;
    next_read: ReadStage;
    next_compare: CompareStage;
    next_merge: MergeStage;
    next_result: ResultStage;
    next_issued: Depth;
    old_buffer: array [0 .. BUFFER - 1] of BufferEntry;
    placed: boolean;
    old_tags: TagWord;
    victim_ok: boolean;
begin
  undefine next_read;
  next_read.valid := false;
  undefine next_compare;
  next_compare.valid := false;
  undefine next_merge;
  next_merge.valid := false;
  undefine next_result;
  next_result.valid := false;
  next_issued := issued;
  hold := false;
  commit := false;
  miss := false;
  mask_read_done := false;
  old_buffer := buffer;
  old_tags := tags;

  -- steer and scoreboard check
  if merge_stage.valid then
    assert merge_stage.position = 0 "result out of order";
    steer_tile := queue[0].tile;
    steer_covered := queue[0].covered;
    if steer_covered & scoreboard_count > 0 then
      if scoreboard_tile != steer_tile then
        hold := true;
      elsif merge_stage.change | scoreboard_count = COUNT_MAX then
        hold := true;
      endif;
    endif;
    commit := !hold;
  endif;

  -- A hold squashes the quads behind the held one, and they issue again afterwards.
  if hold then
    next_issued := 1;
  endif;

  -- merge, with bypass from the quads ahead
  if compare_stage.valid & !hold then
    base := compare_stage.value;
    if result_stage.valid & result_stage.way = compare_stage.way then
      base := result_stage.value;
    endif;
    if merge_stage.valid & merge_stage.way = compare_stage.way then
      base := merge_stage.merged;
    endif;
    next_merge.valid := true;
    next_merge.position := compare_stage.position;
    next_merge.way := compare_stage.way;
    if queue[compare_stage.position].covered then
      next_merge.merged := next_value(base);
    else
      next_merge.merged := base;
    endif;
    next_merge.change := expanded(base) != expanded(next_merge.merged);
  endif;

  -- tag compare and mask read
  if read_stage.valid & !hold then
    assert read_stage.tags = tags "quad compares a tag word read before a fill";
    assert fill_state = IDLE "quad in the tag stage during a fill";
    tile := queue[read_stage.position].tile;
    hit := false;
    for w: Way do
      if tags.valid[w] & tags.tag[w] = tile then
        hit := true;
        hit_way := w;
      endif;
    endfor;
    if hit then
      next_compare.valid := true;
      next_compare.position := read_stage.position;
      next_compare.way := hit_way;
      next_compare.value := mask_read(hit_way);
      mask_read_done := true;
    else
      -- The missing quad and the one issued behind it are squashed and replayed after the fill.
      miss := true;
      next_issued := read_stage.position;
      fill_state := DRAIN;
      fill_tile := tile;
      fill_way := 0;
      for w: Way do
        if !tags.valid[w] then
          fill_way := w;
        endif;
      endfor;
    endif;
  endif;

  -- issue and tag read
  if !hold & !miss & fill_state = IDLE & issued < queued then
    next_read.valid := true;
    next_read.position := issued;
    next_read.tags := tags;
    next_issued := issued + 1;
  endif;

  -- write buffer drains in a cycle without a mask read
  if !mask_read_done then
    placed := false;
    for i: 0 .. BUFFER - 1 do
      if !placed & buffer[i].valid then
        ram[buffer[i].way] := buffer[i].value;
        placed := true;
      endif;
    endfor;
    if placed then
      for i: 0 .. BUFFER - 1 do
        if i + 1 < BUFFER then
          buffer[i] := buffer[i + 1];
        endif;
      endfor;
      undefine buffer[BUFFER - 1];
      buffer[BUFFER - 1].valid := false;
    endif;
  endif;

  -- commit: mask write, scoreboard, result
  if commit then
    assert merge_stage.merged = queue[0].expected "merged mask differs from the sequential model";
    next_result.valid := true;
    next_result.way := merge_stage.way;
    next_result.value := merge_stage.merged;
    if steer_covered then
      placed := false;
      for i: 0 .. BUFFER - 1 do
        if !placed & buffer[i].valid & buffer[i].way = merge_stage.way then
          buffer[i].value := merge_stage.merged;
          placed := true;
        endif;
      endfor;
      for i: 0 .. BUFFER - 1 do
        if !placed & !buffer[i].valid then
          buffer[i].valid := true;
          buffer[i].way := merge_stage.way;
          buffer[i].value := merge_stage.merged;
          placed := true;
        endif;
      endfor;
      assert placed "write buffer full";
      location[merge_stage.way] := merge_stage.merged;
      dirty[merge_stage.way] := true;

      assert !(merge_stage.change & unretired[steer_tile] > 0) "layout change passed an unretired write";
      unretired[steer_tile] := unretired[steer_tile] + 1;
      scoreboard_tile := steer_tile;
      scoreboard_count := scoreboard_count + 1;
    endif;

    -- release the queue entry
    for i: 0 .. QUEUE - 2 do
      queue[i] := queue[i + 1];
    endfor;
    undefine queue[QUEUE - 1];
    queued := queued - 1;
    next_issued := next_issued - 1;
    if next_merge.valid then
      next_merge.position := next_merge.position - 1;
    endif;
    if next_compare.valid then
      next_compare.position := next_compare.position - 1;
    endif;
    if next_read.valid then
      next_read.position := next_read.position - 1;
    endif;
  endif;

  if hold then
    next_merge := merge_stage;
  endif;

  -- fill engine, on the state before this edge
  if fill_state = DRAIN & !miss then
    -- The victim is read only after the quads ahead of the miss have written it and the
    -- write buffer has drained, so the line that leaves holds their merges.
    if !read_stage.valid & !compare_stage.valid & !merge_stage.valid
       & forall i: 0 .. BUFFER - 1 do !old_buffer[i].valid endforall then
      victim_ok := true;
      if old_tags.valid[fill_way] & dirty[fill_way] then
        if writeback_full then
          victim_ok := false;
        else
          writeback_full := true;
          writeback_tile := old_tags.tag[fill_way];
          writeback_value := ram[fill_way];
        endif;
      endif;
      if victim_ok then
        tags.valid[fill_way] := false;
        undefine tags.tag[fill_way];
        dirty[fill_way] := false;
        fill_state := REQUEST;
      endif;
    endif;
  elsif fill_state = REQUEST then
    -- L2 keeps per-tile order, so the request sees every write-back already sent.
    if !(writeback_full & writeback_tile = fill_tile) then
      fill_value := memory[fill_tile];
      fill_state := WAIT;
    endif;
  elsif fill_state = WAIT & fill_in then
    assert buffer_empty() "fill overtakes a buffered write";
    tags.valid[fill_way] := true;
    tags.tag[fill_way] := fill_tile;
    dirty[fill_way] := false;
    ram[fill_way] := fill_value;
    location[fill_way] := fill_value;
    fill_state := IDLE;
    undefine fill_way;
    undefine fill_tile;
    undefine fill_value;
  endif;

  if writeback_out then
    memory[writeback_tile] := writeback_value;
    writeback_full := false;
    undefine writeback_tile;
    undefine writeback_value;
  endif;

  -- retire acknowledge
  if retire then
    assert unretired[scoreboard_tile] > 0 "retire without an unretired write";
    unretired[scoreboard_tile] := unretired[scoreboard_tile] - 1;
    scoreboard_count := scoreboard_count - 1;
  endif;
  if scoreboard_count = 0 then
    undefine scoreboard_tile;
  endif;

  -- quad from the dispatch queue
  if arrive then
    if arrive_covered then
      latest[arrive_tile] := next_value(latest[arrive_tile]);
    endif;
    queue[queued].tile := arrive_tile;
    queue[queued].covered := arrive_covered;
    queue[queued].expected := latest[arrive_tile];
    queued := queued + 1;
  endif;

  read_stage := next_read;
  compare_stage := next_compare;
  merge_stage := next_merge;
  result_stage := next_result;
  issued := next_issued;
end;
endruleset;

-- the write buffer never loses a write
invariant "location differs from its last write"
  forall w: Way do !tags.valid[w] | mask_read(w) = location[w] endforall;

-- final masks equal the sequential model's once the slice is empty
invariant "final mask differs from the sequential model"
  queued = 0 & fill_state = IDLE ->
    forall t: Tile do
      (exists w: Way do tags.valid[w] & tags.tag[w] = t endexists
       & forall w: Way do !(tags.valid[w] & tags.tag[w] = t) | mask_read(w) = latest[t] endforall)
      | (!(exists w: Way do tags.valid[w] & tags.tag[w] = t endexists)
         & ((writeback_full & writeback_tile = t & writeback_value = latest[t])
            | (!(writeback_full & writeback_tile = t) & memory[t] = latest[t])))
    endforall;

invariant "tile cached twice"
  forall a: Way do forall b: Way do
    a = b | !tags.valid[a] | !tags.valid[b] | tags.tag[a] != tags.tag[b]
  endforall endforall;

invariant "issue pointer out of range"
  issued <= queued;

-- deadlock
liveness "drains"
  queued = 0 & fill_state = IDLE & !writeback_full & scoreboard_count = 0;
