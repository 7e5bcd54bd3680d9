-- Mask line exchange of one slice with L2, and the render-output write and retire rule

const
  TILES: 2;
  WAYS: 1;
  VALUES: 4;
  LINK_CREDITS: 4;
  LINE_FLITS: 2;
  ENTRIES: 1;
  COUNT_MAX: 2;
  WRITE_QUEUE: 2;
  UNRETIRED_MAX: 2;

type
  Tile: 0 .. TILES - 1;
  Way: 0 .. WAYS - 1;
  Value: 0 .. VALUES - 1;
  Entry: 0 .. ENTRIES - 1;
  Count: 0 .. COUNT_MAX;
  Credit: 0 .. LINK_CREDITS;
  FlitsLeft: 0 .. LINE_FLITS + 1;

  MessageType: enum { FILL_REQUEST, WRITE_BACK, FILL_DATA };
  FlitKind: enum { HEADER, DATA };

  -- A data flit carries the whole line value, so the four data flits are equal.
  Flit: record
    kind: FlitKind;
    message: MessageType;
    tile: Tile;
    value: Value;
  end;

  Link: record
    flits: array [0 .. LINK_CREDITS - 1] of Flit;
    count: 0 .. LINK_CREDITS;
    credits: Credit;
  end;

  Sender: record
    busy: boolean;
    message: MessageType;
    tile: Tile;
    value: Value;
    left: FlitsLeft;
  end;

  Receiver: record
    busy: boolean;
    message: MessageType;
    tile: Tile;
    left: FlitsLeft;
  end;

  Line: record
    valid: boolean;
    dirty: boolean;
    tile: Tile;
    value: Value;
  end;

  Write: record
    tile: Tile;
    value: Value;
    entry: Entry;
    layout_change: boolean;
  end;

var
  -- slice
  line: array [Way] of Line;
  lru: Way;
  quad_present: boolean;
  quad_tile: Tile;
  quad_covered: boolean;
  fill_pending: boolean;
  fill_sent: boolean;
  fill_way: Way;
  fill_tile: Tile;
  writeback_full: boolean;
  writeback_tile: Tile;
  writeback_value: Value;
  slice_tx: Sender;
  slice_rx: Receiver;

  -- scoreboard
  scoreboard_tile: array [Entry] of Tile;
  scoreboard_count: array [Entry] of Count;

  -- link, both directions
  to_l2: Link;
  to_slice: Link;

  -- L2
  memory: array [Tile] of Value;
  l2_rx: Receiver;
  answer_pending: boolean;
  answer_tile: Tile;
  answer_value: Value;
  l2_tx: Sender;

  -- writer output queue and render output
  write_queue: array [0 .. WRITE_QUEUE - 1] of Write;
  write_count: 0 .. WRITE_QUEUE;
  unretired: array [0 .. UNRETIRED_MAX - 1] of Write;
  unretired_count: 0 .. UNRETIRED_MAX;
  output_last: array [Tile] of Value;

  -- sequential reference
  latest: array [Tile] of Value;

function expanded(value: Value): boolean;
begin
  return value >= VALUES / 2;
end;

function next_value(value: Value): Value;
begin
  return (value + 1) % VALUES;
end;

function writeback_in_flight(tile: Tile): boolean;
begin
  return (writeback_full & writeback_tile = tile)
    | (l2_rx.busy & l2_rx.tile = tile)
    | exists i: 0 .. LINK_CREDITS - 1 do
        i < to_l2.count & to_l2.flits[i].kind = HEADER
        & to_l2.flits[i].message = WRITE_BACK & to_l2.flits[i].tile = tile
      endexists;
end;

-- link
procedure send_flit(var link: Link; var sender: Sender);
var flit: Flit;
begin
  assert link.credits > 0 "send without credit";
  assert link.count < LINK_CREDITS "receive buffer overflow";
  undefine flit;
  if sender.left = LINE_FLITS + 1 | sender.message = FILL_REQUEST then
    flit.kind := HEADER;
    flit.message := sender.message;
    flit.tile := sender.tile;
  else
    flit.kind := DATA;
    flit.value := sender.value;
  endif;
  link.flits[link.count] := flit;
  link.count := link.count + 1;
  link.credits := link.credits - 1;
  sender.left := sender.left - 1;
  if sender.left = 0 then
    undefine sender;
    sender.busy := false;
  endif;
end;

procedure pop_flit(var link: Link);
begin
  for i: 0 .. LINK_CREDITS - 2 do
    if i + 1 < link.count then
      link.flits[i] := link.flits[i + 1];
    endif;
  endfor;
  undefine link.flits[link.count - 1];
  link.count := link.count - 1;
  assert link.credits < LINK_CREDITS "credit overflow";
  link.credits := link.credits + 1;
end;

procedure start_message(var sender: Sender; message: MessageType; tile: Tile; value: Value);
begin
  sender.busy := true;
  sender.message := message;
  sender.tile := tile;
  if message = FILL_REQUEST then
    sender.left := 1;
    undefine sender.value;
  else
    sender.left := LINE_FLITS + 1;
    sender.value := value;
  endif;
end;

startstate
begin
  undefine line;
  for w: Way do
    line[w].valid := false;
    line[w].dirty := false;
  endfor;
  lru := 0;
  quad_present := false;
  undefine quad_tile;
  undefine quad_covered;
  fill_pending := false;
  fill_sent := false;
  undefine fill_way;
  undefine fill_tile;
  writeback_full := false;
  undefine writeback_tile;
  undefine writeback_value;
  undefine slice_tx;
  slice_tx.busy := false;
  undefine slice_rx;
  slice_rx.busy := false;

  undefine scoreboard_tile;
  for e: Entry do
    scoreboard_count[e] := 0;
  endfor;

  undefine to_l2;
  to_l2.count := 0;
  to_l2.credits := LINK_CREDITS;
  undefine to_slice;
  to_slice.count := 0;
  to_slice.credits := LINK_CREDITS;

  for t: Tile do
    memory[t] := 0;
    output_last[t] := 0;
    latest[t] := 0;
  endfor;
  undefine l2_rx;
  l2_rx.busy := false;
  answer_pending := false;
  undefine answer_tile;
  undefine answer_value;
  undefine l2_tx;
  l2_tx.busy := false;

  undefine write_queue;
  write_count := 0;
  undefine unretired;
  unretired_count := 0;
end;

-- quad arrival
ruleset t: Tile; covered: boolean do
  rule "quad arrives"
    !quad_present
  ==>
  begin
    quad_present := true;
    quad_tile := t;
    quad_covered := covered;
  end;
endruleset;

-- tag lookup: miss
rule "miss"
  quad_present & !fill_pending
  & !exists w: Way do line[w].valid & line[w].tile = quad_tile endexists
==>
var victim: Way;
begin
  victim := lru;
  for w: Way do
    if !line[w].valid then
      victim := w;
    endif;
  endfor;

  -- A dirty victim needs the write-back buffer, so the miss waits until it is empty.
  if line[victim].valid & line[victim].dirty then
    if writeback_full then
      return;
    endif;
    writeback_full := true;
    writeback_tile := line[victim].tile;
    writeback_value := line[victim].value;
  endif;

  undefine line[victim];
  line[victim].valid := false;
  line[victim].dirty := false;
  fill_pending := true;
  fill_sent := false;
  fill_way := victim;
  fill_tile := quad_tile;
end;

-- tag lookup: hit, merge and steer
ruleset w: Way do
  rule "merge"
    quad_present & line[w].valid & line[w].tile = quad_tile
  ==>
  var old: Value;
      new: Value;
      change: boolean;
      entry: Entry;
      found: boolean;
      write: Write;
  begin
    old := line[w].value;
    assert old = latest[quad_tile] "merge into a stale mask";

    -- a quad without coverage leaves the line clean and writes nothing
    if !quad_covered then
      quad_present := false;
      undefine quad_tile;
      undefine quad_covered;
      return;
    endif;

    new := next_value(old);
    change := expanded(old) != expanded(new);

    -- scoreboard check
    found := false;
    for e: Entry do
      if !found & scoreboard_count[e] > 0 & scoreboard_tile[e] = quad_tile then
        found := true;
        entry := e;
      endif;
    endfor;
    if found then
      if change | scoreboard_count[entry] = COUNT_MAX then
        return;
      endif;
    else
      for e: Entry do
        if !found & scoreboard_count[e] = 0 then
          found := true;
          entry := e;
        endif;
      endfor;
      if !found then
        return;
      endif;
    endif;
    if write_count = WRITE_QUEUE then
      return;
    endif;

    scoreboard_tile[entry] := quad_tile;
    scoreboard_count[entry] := scoreboard_count[entry] + 1;
    write.tile := quad_tile;
    write.value := new;
    write.entry := entry;
    write.layout_change := change;
    write_queue[write_count] := write;
    write_count := write_count + 1;

    line[w].value := new;
    line[w].dirty := true;
    latest[quad_tile] := new;
    if WAYS > 1 then
      lru := (w + 1) % WAYS;
    endif;
    quad_present := false;
    undefine quad_tile;
    undefine quad_covered;
  end;
endruleset;

-- flush of a dirty line
ruleset w: Way do
  rule "flush"
    !quad_present & !fill_pending & !writeback_full
    & line[w].valid & line[w].dirty
  ==>
  begin
    writeback_full := true;
    writeback_tile := line[w].tile;
    writeback_value := line[w].value;
    line[w].dirty := false;
  end;
endruleset;

-- slice transmit
rule "send fill request"
  !slice_tx.busy & fill_pending & !fill_sent
  & !(writeback_full & writeback_tile = fill_tile)
==>
begin
  start_message(slice_tx, FILL_REQUEST, fill_tile, 0);
  fill_sent := true;
end;

-- The write-back waits only for a fill that was already requested. A fill that waits
-- for this write-back of its own tile has not been requested yet.
rule "send write-back"
  !slice_tx.busy & writeback_full & !(fill_pending & fill_sent)
==>
begin
  start_message(slice_tx, WRITE_BACK, writeback_tile, writeback_value);
end;

rule "slice sends flit"
  slice_tx.busy & to_l2.credits > 0
==>
var last_writeback: boolean;
begin
  last_writeback := slice_tx.message = WRITE_BACK & slice_tx.left = 1;
  send_flit(to_l2, slice_tx);
  if last_writeback then
    writeback_full := false;
    undefine writeback_tile;
    undefine writeback_value;
  endif;
end;

-- L2 receive
rule "L2 takes flit"
  to_l2.count > 0
  & !(to_l2.flits[0].kind = HEADER & to_l2.flits[0].message = FILL_REQUEST & answer_pending)
==>
begin
  alias flit: to_l2.flits[0] do
    if !l2_rx.busy then
      assert flit.kind = HEADER "L2 got a data flit without a header";
      assert flit.message != FILL_DATA "L2 got fill data";
      if flit.message = FILL_REQUEST then
        -- answered from the memory as it stands, so earlier messages of the tile apply first
        answer_pending := true;
        answer_tile := flit.tile;
        answer_value := memory[flit.tile];
      else
        l2_rx.busy := true;
        l2_rx.message := WRITE_BACK;
        l2_rx.tile := flit.tile;
        l2_rx.left := LINE_FLITS;
      endif;
    else
      assert flit.kind = DATA "L2 got a header inside a write-back";
      l2_rx.left := l2_rx.left - 1;
      if l2_rx.left = 0 then
        memory[l2_rx.tile] := flit.value;
        undefine l2_rx;
        l2_rx.busy := false;
      endif;
    endif;
  end;
  pop_flit(to_l2);
end;

-- L2 transmit
rule "L2 answers fill"
  answer_pending & !l2_tx.busy
==>
begin
  start_message(l2_tx, FILL_DATA, answer_tile, answer_value);
  answer_pending := false;
  undefine answer_tile;
  undefine answer_value;
end;

rule "L2 sends flit"
  l2_tx.busy & to_slice.credits > 0
==>
begin
  send_flit(to_slice, l2_tx);
end;

-- slice receive
rule "slice takes flit"
  to_slice.count > 0
==>
begin
  alias flit: to_slice.flits[0] do
    if !slice_rx.busy then
      assert flit.kind = HEADER "slice got a data flit without a header";
      assert flit.message = FILL_DATA "slice got a request";
      assert fill_pending & fill_sent & flit.tile = fill_tile "fill data nobody asked for";
      slice_rx.busy := true;
      slice_rx.message := FILL_DATA;
      slice_rx.tile := flit.tile;
      slice_rx.left := LINE_FLITS;
    else
      assert flit.kind = DATA "slice got a header inside fill data";
      slice_rx.left := slice_rx.left - 1;
      if slice_rx.left = 0 then
        line[fill_way].valid := true;
        line[fill_way].dirty := false;
        line[fill_way].tile := fill_tile;
        line[fill_way].value := flit.value;
        fill_pending := false;
        fill_sent := false;
        undefine fill_way;
        undefine fill_tile;
        undefine slice_rx;
        slice_rx.busy := false;
      endif;
    endif;
  end;
  pop_flit(to_slice);
end;

-- render output takes a write
rule "render output takes write"
  write_count > 0
==>
begin
  alias write: write_queue[0] do
    assert write.value = next_value(output_last[write.tile]) "write lost or out of order";
    assert !(write.layout_change
             & exists u: 0 .. UNRETIRED_MAX - 1 do
                 u < unretired_count & unretired[u].tile = write.tile
               endexists)
      "layout change passed an unretired write";
    assert unretired_count < UNRETIRED_MAX "more unretired writes than the scoreboard counts";
    output_last[write.tile] := write.value;
    unretired[unretired_count] := write;
    unretired_count := unretired_count + 1;
  end;
  for i: 0 .. WRITE_QUEUE - 2 do
    if i + 1 < write_count then
      write_queue[i] := write_queue[i + 1];
    endif;
  endfor;
  undefine write_queue[write_count - 1];
  write_count := write_count - 1;
end;

-- retire acknowledge, in any order
ruleset u: 0 .. UNRETIRED_MAX - 1 do
  rule "retire"
    u < unretired_count
  ==>
  begin
    alias entry: unretired[u].entry do
      assert scoreboard_count[entry] > 0 & scoreboard_tile[entry] = unretired[u].tile
        "retire acknowledge for a tile that the entry does not hold";
      scoreboard_count[entry] := scoreboard_count[entry] - 1;
      if scoreboard_count[entry] = 0 then
        undefine scoreboard_tile[entry];
      endif;
    end;
    for i: 0 .. UNRETIRED_MAX - 2 do
      if i >= u & i + 1 < unretired_count then
        unretired[i] := unretired[i + 1];
      endif;
    endfor;
    undefine unretired[unretired_count - 1];
    unretired_count := unretired_count - 1;
  end;
endruleset;

-- ownership and data
invariant "tile cached twice"
  forall a: Way do forall b: Way do
    a = b | !line[a].valid | !line[b].valid | line[a].tile != line[b].tile
  endforall endforall;

invariant "cached line is not the latest"
  forall w: Way do !line[w].valid | line[w].value = latest[line[w].tile] endforall;

invariant "clean line differs from L2"
  forall w: Way do
    !line[w].valid | line[w].dirty | writeback_in_flight(line[w].tile)
    | line[w].value = memory[line[w].tile]
  endforall;

-- credits
invariant "slice credits lost"
  to_l2.credits + to_l2.count = LINK_CREDITS;

invariant "L2 credits lost"
  to_slice.credits + to_slice.count = LINK_CREDITS;

-- deadlock
liveness "drains"
  !quad_present & !fill_pending & !writeback_full & !slice_tx.busy & !l2_tx.busy
  & to_l2.count = 0 & to_slice.count = 0 & write_count = 0 & unretired_count = 0;
