-- Vertex cache slot life cycle

-- Model one set of three ways. With two ways, the two vertices that a waiting assembly keeps in the window would fill
-- the set, and the model would deadlock where the real four ways do not. The indices are a scalarset, which the
-- checker reduces by symmetry.
const
  NUM_WAYS : 3;
  NUM_INDICES : 4;
  WINDOW_DEPTH : 3;
  BATCH_SIZE : 2;
  MAX_OPEN_TRIANGLES : 2;
  INPUT_LENGTH : 8;
  EXPECTED_DEPTH : WINDOW_DEPTH + 2;

type
  IndexValue : scalarset(NUM_INDICES);
  SlotId : 0..NUM_WAYS - 1;
  SlotChoice : 0..NUM_WAYS;
  WindowPosition : 0..WINDOW_DEPTH - 1;
  WindowCount : 0..WINDOW_DEPTH;
  OpenPosition : 0..MAX_OPEN_TRIANGLES - 1;
  OpenCount : 0..MAX_OPEN_TRIANGLES;
  ExpectedPosition : 0..EXPECTED_DEPTH - 1;
  ExpectedCount : 0..EXPECTED_DEPTH;
  Corner : 0..2;
  Topology : enum {List, Strip};
  Phase : enum {Unused, Batched, Launched, Shaded};
  EntryKind : enum {Vertex, Restart, DrawEnd, Configuration};
  ItemKind : enum {IndexItem, RestartItem, LastItem, ListItem, StripItem, StopItem};
  BeatKind : enum {NoBeat, TriangleBeat, EndBeat};

  Slot : record
    valid : boolean;
    tag : IndexValue;
    phase : Phase;
    data : IndexValue;
    window_pin : 0..WINDOW_DEPTH;
    triangle_pin : 0..3 * MAX_OPEN_TRIANGLES;
  end;

  Launch : record
    busy : boolean;
    index : IndexValue;
  end;

  Item : record
    kind : ItemKind;
    index : IndexValue;
  end;

  Entry : record
    kind : EntryKind;
    slot : SlotId;
    index : IndexValue;
    topology : Topology;
    ends_draw : boolean;
  end;

  Triangle : record
    slots : array [Corner] of SlotId;
    indices : array [Corner] of IndexValue;
  end;

  Beat : record
    kind : BeatKind;
    triangle : Triangle;
  end;

  Expected : record
    kind : BeatKind;
    indices : array [Corner] of IndexValue;
  end;

var
  slots : array [SlotId] of Slot;
  shader : array [SlotId] of Launch;
  batch_count : 0..BATCH_SIZE;

  pending_valid : boolean;
  pending : Item;
  inputs_left : 0..INPUT_LENGTH;
  draw_started : boolean;

  window : array [WindowPosition] of Entry;
  window_count : WindowCount;
  topology : Topology;
  parity : 0..1;
  open_count : OpenCount;

  a2 : Beat;
  a3 : Beat;

  received : array [OpenPosition] of Triangle;
  received_count : OpenCount;

  reference_topology : Topology;
  reference_run : array [0..1] of IndexValue;
  reference_run_length : 0..2;
  reference_parity : 0..1;
  expected : array [ExpectedPosition] of Expected;
  expected_count : ExpectedCount;

-- Tag store

function is_free(s : SlotId) : boolean;
begin
  return slots[s].window_pin = 0
       & slots[s].triangle_pin = 0
       & slots[s].phase != Batched
       & slots[s].phase != Launched;
end;

function hit_slot(i : IndexValue) : SlotChoice;
begin
  for s : SlotId do
    if slots[s].valid & slots[s].tag = i then
      return s;
    endif;
  endfor;
  return NUM_WAYS;
end;

function victim_slot() : SlotChoice;
begin
  -- Prefer an invalid free way, then the lowest-numbered free way
  for s : SlotId do
    if is_free(s) & !slots[s].valid then
      return s;
    endif;
  endfor;
  for s : SlotId do
    if is_free(s) then
      return s;
    endif;
  endfor;
  return NUM_WAYS;
end;

-- Pins

procedure raise_window_pin(s : SlotId);
begin
  slots[s].window_pin := slots[s].window_pin + 1;
end;

procedure lower_window_pin(s : SlotId);
begin
  assert slots[s].window_pin > 0 "window retirement of a slot without a window pin";
  slots[s].window_pin := slots[s].window_pin - 1;
end;

procedure raise_triangle_pin(s : SlotId);
begin
  slots[s].triangle_pin := slots[s].triangle_pin + 1;
end;

procedure release_pin(s : SlotId);
begin
  assert slots[s].triangle_pin > 0 "release of a slot without a triangle pin";
  slots[s].triangle_pin := slots[s].triangle_pin - 1;
end;

procedure pin_triangle(t : Triangle);
begin
  for k : Corner do
    raise_triangle_pin(t.slots[k]);
  endfor;
end;

-- Launch batch

procedure close_batch();
begin
  for s : SlotId do
    if slots[s].phase = Batched then
      assert !shader[s].busy "launch of a slot whose vertex is still in flight";
      slots[s].phase := Launched;
      shader[s].busy := true;
      shader[s].index := slots[s].tag;
    endif;
  endfor;
  batch_count := 0;
end;

-- Window

procedure push_vertex(s : SlotId; i : IndexValue);
begin
  window[window_count].kind := Vertex;
  window[window_count].slot := s;
  window[window_count].index := i;
  window_count := window_count + 1;
end;

procedure push_marker(kind : EntryKind);
begin
  window[window_count].kind := kind;
  window_count := window_count + 1;
end;

procedure push_configuration(t : Topology; ends : boolean);
begin
  window[window_count].kind := Configuration;
  window[window_count].topology := t;
  window[window_count].ends_draw := ends;
  window_count := window_count + 1;
end;

procedure pop_entry();
begin
  for p := 0 to WINDOW_DEPTH - 2 do
    window[p] := window[p + 1];
  endfor;
  undefine window[WINDOW_DEPTH - 1];
  window_count := window_count - 1;
end;

function is_marker(p : WindowPosition) : boolean;
begin
  return p < window_count & window[p].kind != Vertex;
end;

function is_vertex(p : WindowPosition) : boolean;
begin
  return p < window_count & window[p].kind = Vertex;
end;

function is_shaded_vertex(p : WindowPosition) : boolean;
begin
  return is_vertex(p) & slots[window[p].slot].phase = Shaded;
end;

function sends_end_beat(p : WindowPosition) : boolean;
begin
  return window[p].kind = DrawEnd | (window[p].kind = Configuration & window[p].ends_draw);
end;

-- Slots that entries and unreleased triangles name

function triangle_names(t : Triangle; s : SlotId) : boolean;
begin
  return exists k : Corner do t.slots[k] = s endexists;
end;

function is_named(s : SlotId) : boolean;
begin
  return (exists p : WindowPosition do is_vertex(p) & window[p].slot = s endexists)
       | (a2.kind = TriangleBeat & triangle_names(a2.triangle, s))
       | (a3.kind = TriangleBeat & triangle_names(a3.triangle, s))
       | (exists n : OpenPosition do n < received_count & triangle_names(received[n], s) endexists);
end;

function holds_triangle(t : Triangle) : boolean;
begin
  return forall k : Corner do
           slots[t.slots[k]].phase = Shaded
           & slots[t.slots[k]].tag = t.indices[k]
           & slots[t.slots[k]].data = t.indices[k]
         endforall;
end;

-- Reference assembly in draw order

procedure expect_triangle(a : IndexValue; b : IndexValue; c : IndexValue);
begin
  assert expected_count < EXPECTED_DEPTH "expected beat queue overflow";
  expected[expected_count].kind := TriangleBeat;
  expected[expected_count].indices[0] := a;
  expected[expected_count].indices[1] := b;
  expected[expected_count].indices[2] := c;
  expected_count := expected_count + 1;
end;

procedure expect_end();
begin
  assert expected_count < EXPECTED_DEPTH "expected beat queue overflow";
  expected[expected_count].kind := EndBeat;
  expected_count := expected_count + 1;
end;

procedure reference_restart();
begin
  undefine reference_run;
  reference_run_length := 0;
  reference_parity := 0;
end;

procedure reference_index(i : IndexValue);
begin
  if reference_run_length < 2 then
    reference_run[reference_run_length] := i;
    reference_run_length := reference_run_length + 1;
  elsif reference_topology = List then
    expect_triangle(reference_run[0], reference_run[1], i);
    reference_restart();
  else
    if reference_parity = 0 then
      expect_triangle(reference_run[0], reference_run[1], i);
    else
      expect_triangle(reference_run[1], reference_run[0], i);
    endif;
    reference_parity := 1 - reference_parity;
    reference_run[0] := reference_run[1];
    reference_run[1] := i;
  endif;
end;

-- Batch closing conditions

-- Check every vertex of the triangle that assembly forms, not only the oldest entry
function assembly_waits_on_batch() : boolean;
begin
  if !is_vertex(0) | is_marker(1) | (is_vertex(1) & is_marker(2)) then
    return false;
  endif;
  return exists p : Corner do
           p < window_count & slots[window[p].slot].phase = Batched
         endexists;
end;

function miss_waits_on_batch() : boolean;
begin
  return pending_valid
       & pending.kind = IndexItem
       & window_count < WINDOW_DEPTH
       & hit_slot(pending.index) = NUM_WAYS
       & victim_slot() = NUM_WAYS
       & exists s : SlotId do slots[s].phase = Batched endexists;
end;

-- Stand in for the idle count once index fetch has no more to send
-- A stall never counts as idle here, so the other rules alone must close a batch that a stall waits on.
function input_idle() : boolean;
begin
  return !pending_valid & inputs_left = 0;
end;

function can_accept() : boolean;
begin
  if window_count = WINDOW_DEPTH then
    return false;
  endif;
  if pending.kind != IndexItem then
    return true;
  endif;
  return hit_slot(pending.index) < NUM_WAYS | victim_slot() < NUM_WAYS;
end;

-- End state

function quiescent() : boolean;
begin
  return input_idle()
       & batch_count = 0
       & open_count = 0
       & a2.kind = NoBeat
       & a3.kind = NoBeat
       & expected_count = 0
       & (forall s : SlotId do !shader[s].busy endforall)
       & (forall p : WindowPosition do !is_marker(p) endforall)
       & window_count < 3
       & (forall p : WindowPosition do p >= window_count | is_shaded_vertex(p) endforall);
end;

startstate
begin
  for s : SlotId do
    slots[s].valid := false;
    undefine slots[s].tag;
    slots[s].phase := Unused;
    undefine slots[s].data;
    slots[s].window_pin := 0;
    slots[s].triangle_pin := 0;
    shader[s].busy := false;
    undefine shader[s].index;
  endfor;
  batch_count := 0;

  pending_valid := false;
  undefine pending;
  inputs_left := INPUT_LENGTH;
  draw_started := false;

  undefine window;
  window_count := 0;
  topology := List;
  parity := 0;
  open_count := 0;

  undefine a2;
  a2.kind := NoBeat;
  undefine a3;
  a3.kind := NoBeat;

  undefine received;
  received_count := 0;

  reference_topology := List;
  undefine reference_run;
  reference_run_length := 0;
  reference_parity := 0;
  undefine expected;
  expected_count := 0;
end;

-- Index fetch offers the next item or stops

ruleset i : IndexValue do
  rule "offer index"
    !pending_valid & inputs_left > 0
  ==>
  begin
    pending_valid := true;
    pending.kind := IndexItem;
    pending.index := i;
    inputs_left := inputs_left - 1;
  end;
endruleset;

ruleset kind : ItemKind do
  rule "offer"
    !pending_valid & inputs_left > 0 & kind != IndexItem
  ==>
  begin
    if kind = StopItem then
      inputs_left := 0;
    else
      pending_valid := true;
      pending.kind := kind;
      inputs_left := inputs_left - 1;
    endif;
  end;
endruleset;

-- Scanner looks up or passes on the pending item

rule "accept"
  pending_valid & can_accept()
==>
var
  i : IndexValue;
  choice : SlotChoice;
  s : SlotId;
begin
  switch pending.kind
  case IndexItem:
    i := pending.index;
    choice := hit_slot(i);
    if choice = NUM_WAYS then
      choice := victim_slot();
      s := choice;
      assert slots[s].phase != Batched & slots[s].phase != Launched "allocation of a slot awaiting its return";
      slots[s].valid := true;
      slots[s].tag := i;
      slots[s].phase := Batched;
      undefine slots[s].data;
      batch_count := batch_count + 1;
    else
      s := choice;
    endif;
    raise_window_pin(s);
    push_vertex(s, i);
    reference_index(i);
    draw_started := true;
    if batch_count = BATCH_SIZE then
      close_batch();
    endif;
  case RestartItem:
    push_marker(Restart);
    reference_restart();
    draw_started := true;
  case LastItem:
    push_marker(DrawEnd);
    reference_restart();
    expect_end();
    draw_started := false;
    close_batch();
  case ListItem, StripItem:
    if pending.kind = ListItem then
      push_configuration(List, draw_started);
      reference_topology := List;
    else
      push_configuration(Strip, draw_started);
      reference_topology := Strip;
    endif;
    reference_restart();
    if draw_started then
      expect_end();
    endif;
    draw_started := false;
    for s2 : SlotId do
      slots[s2].valid := false;
    endfor;
    close_batch();
  endswitch;
  pending_valid := false;
  undefine pending;
end;

-- Launch closes the open batch

rule "close batch"
  batch_count > 0 & (assembly_waits_on_batch() | miss_waits_on_batch() | input_idle())
==>
begin
  close_batch();
end;

-- Shader returns a vertex, last beat marks the slot shaded

ruleset s : SlotId do
  rule "return"
    shader[s].busy
  ==>
  begin
    assert slots[s].phase = Launched "return to a slot that is not awaiting one";
    slots[s].phase := Shaded;
    slots[s].data := shader[s].index;
    shader[s].busy := false;
    undefine shader[s].index;
  end;
endruleset;

-- A1 retires a marker, sending an end-of-draw beat for a draw end

rule "A1 retires a marker"
  window_count > 0
  & window[0].kind != Vertex
  & (!sends_end_beat(0) | a2.kind = NoBeat)
==>
begin
  if sends_end_beat(0) then
    a2.kind := EndBeat;
  endif;
  if window[0].kind = Configuration then
    topology := window[0].topology;
  endif;
  parity := 0;
  pop_entry();
end;

-- A1 drops vertices that a marker leaves without a triangle

rule "A1 drops a vertex"
  is_vertex(0) & (is_marker(1) | (is_vertex(1) & is_marker(2)))
==>
begin
  lower_window_pin(window[0].slot);
  pop_entry();
end;

-- A1 forms a triangle and hands it to A2

rule "A1 forms a triangle"
  is_shaded_vertex(0) & is_shaded_vertex(1) & is_shaded_vertex(2)
  & open_count < MAX_OPEN_TRIANGLES
  & a2.kind = NoBeat
==>
var
  order : array [Corner] of WindowPosition;
  t : Triangle;
begin
  -- Swap the first two vertices of odd strip triangles
  order[0] := 0;
  order[1] := 1;
  order[2] := 2;
  if topology = Strip & parity = 1 then
    order[0] := 1;
    order[1] := 0;
  endif;
  for k : Corner do
    t.slots[k] := window[order[k]].slot;
    t.indices[k] := window[order[k]].index;
  endfor;

  -- Pin the triangle in the clock that retires its entries
  -- The counts take both steps from one register, so the slot shows no free clock between them.
  pin_triangle(t);
  if topology = List then
    for k : Corner do
      lower_window_pin(window[0].slot);
      pop_entry();
    endfor;
  else
    lower_window_pin(window[0].slot);
    pop_entry();
    parity := 1 - parity;
  endif;

  open_count := open_count + 1;
  a2.kind := TriangleBeat;
  a2.triangle := t;
end;

-- A2 reads the positions and loads the tri_ register

rule "A2 loads A3"
  a2.kind != NoBeat & a3.kind = NoBeat
==>
begin
  a3 := a2;
  undefine a2;
  a2.kind := NoBeat;
end;

-- A3 sends on tri_ once setup raises tri_ready

rule "A3 sends on tri_"
  a3.kind != NoBeat
==>
begin
  -- Check data and draw order
  assert expected_count > 0 "beat that the draws do not form";
  assert expected[0].kind = a3.kind "end-of-draw beat out of place";
  if a3.kind = TriangleBeat then
    for k : Corner do
      assert slots[a3.triangle.slots[k]].data = a3.triangle.indices[k] "triangle vertex holds another index";
      assert expected[0].indices[k] = a3.triangle.indices[k] "triangle out of draw order";
    endfor;
  endif;
  for e := 0 to EXPECTED_DEPTH - 2 do
    expected[e] := expected[e + 1];
  endfor;
  undefine expected[EXPECTED_DEPTH - 1];
  expected_count := expected_count - 1;

  -- Hand a triangle to setup
  if a3.kind = TriangleBeat then
    received[received_count] := a3.triangle;
    received_count := received_count + 1;
  endif;
  undefine a3;
  a3.kind := NoBeat;
end;

-- Setup releases a triangle it has received

ruleset n : OpenPosition do
  rule "release"
    n < received_count
  ==>
  begin
    for k : Corner do
      release_pin(received[n].slots[k]);
    endfor;
    for m : OpenPosition do
      if m >= n & m + 1 < received_count then
        received[m] := received[m + 1];
      endif;
    endfor;
    received_count := received_count - 1;
    undefine received[received_count];
    open_count := open_count - 1;
  end;
endruleset;

-- Input finished and every vertex drained

rule "idle"
  quiescent()
==>
begin
end;

-- Ownership

invariant "window entry names a slot that holds its index"
  forall p : WindowPosition do
    p >= window_count | window[p].kind != Vertex | slots[window[p].slot].tag = window[p].index
  endforall;

invariant "unreleased triangle names a shaded slot that holds its index"
  (a2.kind != TriangleBeat | holds_triangle(a2.triangle))
  & (a3.kind != TriangleBeat | holds_triangle(a3.triangle))
  & forall n : OpenPosition do n >= received_count | holds_triangle(received[n]) endforall;

invariant "slot named by a window entry or an unreleased triangle is not free"
  forall s : SlotId do
    !is_named(s) | !is_free(s)
  endforall;

invariant "no two valid ways of a set hold one index"
  forall s1 : SlotId do
    forall s2 : SlotId do
      s1 >= s2
      | !slots[s1].valid
      | !slots[s2].valid
      | slots[s1].tag != slots[s2].tag
    endforall
  endforall;

-- Deadlock freedom

liveness "every started draw drains"
  quiescent();
