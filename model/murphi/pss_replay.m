-- Splitter replay and resume protocol

const
  LANES          : 2;
  READY_CODES    : 4;
  ROW_BEATS      : 2;
  FRAME_ROWS     : 8;
  OVERLAP_MAX    : 2;
  STORE_SIZE     : 8;

  -- Pixel link to beam link in this model's shorter pipeline
  LATENCY        : 7;
  RESUME_CYCLES  : 4;
  FRAME_GAP      : 1;

  -- Cycles of every link ready before an acceptance, for the fixed latency to apply
  READY_WINDOW   : 2;

  -- Cycles the stream may stay held while every link accepts
  STARVE_LIMIT   : 40;

  CONFIGS        : 5;

  -- Links may drop ready (1), or always accept (0) for traces without backpressure
  LINK_HOLD      : 1;

  -- Rule choices, where 0 is the rule of the specification and 1 a weaker one
  RESUME_RULE    : 0;
  PAUSE_RULE     : 0;
  FRAME_END_RULE : 0;

type
  lane_t     : 0..LANES-1;
  row_t      : 0..FRAME_ROWS-1;
  boundary_t : -1..FRAME_ROWS-1;
  index_t    : 0..ROW_BEATS-1;
  slot_t     : 0..OVERLAP_MAX-1;
  rows_t     : 0..OVERLAP_MAX;
  bank_t     : 0..1;
  age_t      : 0..LATENCY;
  kind_t     : enum { FULL, LIVE, STORED };
  address_t  : 0..STORE_SIZE-1;

  tag_t : record
    overlap     : boolean;
    overlap_row : slot_t;
    replay      : boolean;
    replay_last : slot_t;
  end;

  beat_t : record
    valid       : boolean;
    row         : row_t;
    index       : index_t;
    kind        : kind_t;
    overlap     : boolean;
    overlap_row : slot_t;
    replay      : boolean;
    replay_last : slot_t;
    clean       : boolean;
    age         : age_t;
  end;

  entry_t : record
    valid : boolean;
    row   : row_t;
  end;

  replay_t : record
    on    : boolean;
    bank  : bank_t;
    slot  : slot_t;
    index : index_t;
    last  : slot_t;
  end;

  expect_t : record
    row    : row_t;
    index  : index_t;
    replay : boolean;
    last   : row_t;
  end;

  config_t : record
    rows    : 1..FRAME_ROWS;
    overlap : rows_t;
    pitch   : 1..FRAME_ROWS;
    offset  : array [lane_t] of row_t;
  end;

  flags_t   : array [lane_t] of boolean;
  beats_t   : array [lane_t] of beat_t;
  tags_t    : array [lane_t] of tag_t;
  expects_t : array [lane_t] of expect_t;
  store_t   : array [address_t] of entry_t;

  -- Working copies for one clock edge
  lane_state_t : record
    in_reg       : beat_t;
    in_skid      : beat_t;
    mid          : beat_t;
    merge        : beat_t;
    out_main     : beat_t;
    out_skid     : beat_t;
    in_hold      : boolean;
    out_idle     : boolean;
    capture_bank : bank_t;
    capture_rows : rows_t;
    store        : store_t;
    replay       : replay_t;
  end;

  block_t : record
    running      : boolean;
    acc_row      : row_t;
    acc_index    : index_t;
    gap          : 0..FRAME_GAP;
    pix_ready    : boolean;
    pix_main     : beat_t;
    pix_skid     : beat_t;
    split        : beat_t;
    split_tag    : tags_t;
    paused       : boolean;
    stopped      : boolean;
    owed         : flags_t;
    owed_high    : flags_t;
    quiet        : 0..RESUME_CYCLES;
    hold_view    : boolean;
    in_hold_view : flags_t;
    idle_view    : flags_t;
    lane         : array [lane_t] of lane_state_t;
    link_main    : beats_t;
    link_skid    : beats_t;
    expect       : expects_t;
    since_low    : 0..READY_WINDOW;
    starve       : 0..STARVE_LIMIT;
  end;

-- Registers, kept flat so that the generated checker stays small

var
  cfg          : config_t;
  running      : boolean;
  acc_row      : row_t;
  acc_index    : index_t;
  gap          : 0..FRAME_GAP;
  pix_ready    : boolean;
  pix_main     : beat_t;
  pix_skid     : beat_t;
  split        : beat_t;
  split_tag    : tags_t;
  paused       : boolean;
  stopped      : boolean;
  owed         : flags_t;
  owed_high    : flags_t;
  quiet        : 0..RESUME_CYCLES;
  hold_view    : boolean;
  in_hold_view : flags_t;
  idle_view    : flags_t;
  in_reg       : beats_t;
  in_skid      : beats_t;
  mid          : beats_t;
  merge        : beats_t;
  out_main     : beats_t;
  out_skid     : beats_t;
  in_hold      : flags_t;
  out_idle     : flags_t;
  capture_bank : array [lane_t] of bank_t;
  capture_rows : array [lane_t] of rows_t;
  store        : array [lane_t] of store_t;
  replay       : array [lane_t] of replay_t;
  link_main    : beats_t;
  link_skid    : beats_t;
  expect       : expects_t;
  since_low    : 0..READY_WINDOW;
  starve       : 0..STARVE_LIMIT;

procedure load(var s : block_t);
begin
  s.running := running;
  s.acc_row := acc_row;
  s.acc_index := acc_index;
  s.gap := gap;
  s.pix_ready := pix_ready;
  s.pix_main := pix_main;
  s.pix_skid := pix_skid;
  s.split := split;
  s.split_tag := split_tag;
  s.paused := paused;
  s.stopped := stopped;
  s.owed := owed;
  s.owed_high := owed_high;
  s.quiet := quiet;
  s.hold_view := hold_view;
  s.in_hold_view := in_hold_view;
  s.idle_view := idle_view;
  s.link_main := link_main;
  s.link_skid := link_skid;
  s.expect := expect;
  s.since_low := since_low;
  s.starve := starve;
  for k : lane_t do
    s.lane[k].in_reg := in_reg[k];
    s.lane[k].in_skid := in_skid[k];
    s.lane[k].mid := mid[k];
    s.lane[k].merge := merge[k];
    s.lane[k].out_main := out_main[k];
    s.lane[k].out_skid := out_skid[k];
    s.lane[k].in_hold := in_hold[k];
    s.lane[k].out_idle := out_idle[k];
    s.lane[k].capture_bank := capture_bank[k];
    s.lane[k].capture_rows := capture_rows[k];
    s.lane[k].store := store[k];
    s.lane[k].replay := replay[k];
  endfor;
end;

procedure save(var n : block_t);
begin
  running := n.running;
  acc_row := n.acc_row;
  acc_index := n.acc_index;
  gap := n.gap;
  pix_ready := n.pix_ready;
  pix_main := n.pix_main;
  pix_skid := n.pix_skid;
  split := n.split;
  split_tag := n.split_tag;
  paused := n.paused;
  stopped := n.stopped;
  owed := n.owed;
  owed_high := n.owed_high;
  quiet := n.quiet;
  hold_view := n.hold_view;
  in_hold_view := n.in_hold_view;
  idle_view := n.idle_view;
  link_main := n.link_main;
  link_skid := n.link_skid;
  expect := n.expect;
  since_low := n.since_low;
  starve := n.starve;
  for k : lane_t do
    in_reg[k] := n.lane[k].in_reg;
    in_skid[k] := n.lane[k].in_skid;
    mid[k] := n.lane[k].mid;
    merge[k] := n.lane[k].merge;
    out_main[k] := n.lane[k].out_main;
    out_skid[k] := n.lane[k].out_skid;
    in_hold[k] := n.lane[k].in_hold;
    out_idle[k] := n.lane[k].out_idle;
    capture_bank[k] := n.lane[k].capture_bank;
    capture_rows[k] := n.lane[k].capture_rows;
    store[k] := n.lane[k].store;
    replay[k] := n.lane[k].replay;
  endfor;
end;

-- Stripe rules

function boundary_of(k : lane_t; r : row_t) : boundary_t;
begin
  if cfg.overlap = 0 then
    return -1;
  endif;
  for b : 1..FRAME_ROWS-1 do
    if b >= cfg.offset[k] & b < cfg.rows then
      if (b - cfg.offset[k]) % cfg.pitch = 0 & b <= r & r < b + cfg.overlap then
        return b;
      endif;
    endif;
  endfor;
  return -1;
end;

function lane_tag(k : lane_t; r : row_t; j : index_t) : tag_t;
var
  t : tag_t;
  b : boundary_t;
begin
  undefine t;
  t.overlap := false;
  t.replay := false;
  b := boundary_of(k, r);
  if b >= 0 then
    t.overlap := true;
    t.overlap_row := r - b;
    if j = ROW_BEATS - 1 & (r = b + cfg.overlap - 1 | r = cfg.rows - 1) then
      t.replay := true;
      t.replay_last := r - b;
    endif;
  endif;
  return t;
end;

-- Count rows replayed after row r, written apart from the tag logic
function replay_rows(k : lane_t; r : row_t) : rows_t;
var
  last : 0..FRAME_ROWS+OVERLAP_MAX;
begin
  if cfg.overlap = 0 then
    return 0;
  endif;
  for b : 1..FRAME_ROWS-1 do
    if b >= cfg.offset[k] & b < cfg.rows then
      if (b - cfg.offset[k]) % cfg.pitch = 0 then
        last := b + cfg.overlap - 1;
        if last > cfg.rows - 1 then
          last := cfg.rows - 1;
        endif;
        if last = r then
          return r - b + 1;
        endif;
      endif;
    endif;
  endfor;
  return 0;
end;

-- Address slot i, beat j of a bank
function address(b : bank_t; i : slot_t; j : index_t) : address_t;
begin
  return (b * OVERLAP_MAX + i) * ROW_BEATS + j;
end;

-- Beats

procedure clear_beat(var b : beat_t);
begin
  undefine b;
  b.valid := false;
end;

procedure age_beat(var b : beat_t; low : boolean);
begin
  if b.valid then
    if b.clean then
      if low then
        b.clean := false;
        undefine b.age;
      else
        assert b.age < LATENCY "latency: clean beat held past the fixed latency";
        b.age := b.age + 1;
      endif;
    endif;
  endif;
end;

function block_empty(var b : block_t) : boolean;
begin
  if b.pix_main.valid | b.pix_skid.valid | b.split.valid then
    return false;
  endif;
  for k : lane_t do
    if b.link_main[k].valid | b.link_skid[k].valid then
      return false;
    endif;
    if b.lane[k].in_reg.valid | b.lane[k].in_skid.valid | b.lane[k].mid.valid then
      return false;
    endif;
    if b.lane[k].merge.valid | b.lane[k].out_main.valid | b.lane[k].out_skid.valid then
      return false;
    endif;
    if b.lane[k].replay.on | b.lane[k].in_hold then
      return false;
    endif;
  endfor;
  return true;
end;

-- Check one beat taken by beam link k

procedure next_live_row(var e : expect_t);
begin
  e.replay := false;
  undefine e.last;
  e.index := 0;
  if e.row = cfg.rows - 1 then
    e.row := 0;
  else
    e.row := e.row + 1;
  endif;
end;

procedure deliver(var n : block_t; k : lane_t; b : beat_t);
var
  e : expect_t;
  m : rows_t;
begin
  e := n.expect[k];
  assert b.row = e.row "data: row out of order";
  assert b.index = e.index "data: beat out of order in its row";
  if e.replay then
    assert b.kind = STORED "order: live beat where a replay beat was due";
  elsif boundary_of(k, e.row) >= 0 then
    assert b.kind = LIVE "data: overlap row without its live share";
  else
    assert b.kind = FULL "data: replay or share where a full row was due";
  endif;
  if b.clean then
    assert b.age = LATENCY "latency: clean beat off the fixed latency";
  endif;

  -- Advance to the next beat due
  if e.index < ROW_BEATS - 1 then
    e.index := e.index + 1;
  elsif e.replay then
    if e.row = e.last then
      next_live_row(e);
    else
      e.row := e.row + 1;
      e.index := 0;
    endif;
  else
    m := replay_rows(k, e.row);
    if m > 0 then
      e.replay := true;
      e.last := e.row;
      e.row := e.row - m + 1;
      e.index := 0;
    else
      next_live_row(e);
    endif;
  endif;
  n.expect[k] := e;
end;

-- Step one lane by one clock edge

procedure step_lane(var n : block_t; var s : block_t; k : lane_t; link_ready : boolean);
var
  l     : lane_state_t;
  c     : lane_state_t;
  tag   : tag_t;
  move  : boolean;
  take  : boolean;
  fresh : beat_t;
  ramp  : beat_t;
  entry : entry_t;
  slot  : address_t;
  last  : boolean;
begin
  l := s.lane[k];
  c := n.lane[k];
  last := false;

  -- Take the splitter's beat with this lane's tag
  fresh := s.split;
  if fresh.valid then
    tag := s.split_tag[k];
    fresh.overlap := tag.overlap;
    if tag.overlap then
      fresh.overlap_row := tag.overlap_row;
    endif;
    fresh.replay := tag.replay;
    if tag.replay then
      fresh.replay_last := tag.replay_last;
    endif;
    if l.in_hold then
      error "message: beat arrived while the lane owes or runs a replay";
    endif;
  endif;

  -- Move the output slice
  move := !l.out_skid.valid;
  take := move & l.merge.valid;
  if !l.out_main.valid | link_ready then
    if l.out_skid.valid then
      c.out_main := l.out_skid;
    elsif take then
      c.out_main := l.merge;
    else
      clear_beat(c.out_main);
    endif;
    clear_beat(c.out_skid);
  elsif take then
    c.out_skid := l.merge;
  endif;

  if move then
    -- Fill the merge from the boundary buffer or the live path
    if l.replay.on then
      if l.mid.valid then
        error "ownership: live beat reached the merge during a replay";
      endif;
      slot := address(l.replay.bank, l.replay.slot, l.replay.index);
      entry := l.store[slot];
      if !entry.valid then
        error "data: replay of a slot that holds no row";
      endif;
      clear_beat(c.merge);
      c.merge.valid := true;
      c.merge.row := entry.row;
      c.merge.index := l.replay.index;
      c.merge.kind := STORED;
      c.merge.clean := false;
      undefine c.store[slot];
      c.store[slot].valid := false;
      if l.replay.index < ROW_BEATS - 1 then
        c.replay.index := l.replay.index + 1;
      elsif l.replay.slot < l.replay.last then
        c.replay.slot := l.replay.slot + 1;
        c.replay.index := 0;
      else
        last := true;
        undefine c.replay;
        c.replay.on := false;
      endif;
    elsif l.mid.valid then
      c.merge := l.mid;
      undefine c.merge.overlap_row;
      undefine c.merge.replay_last;
      if l.mid.replay then
        c.replay.on := true;
        c.replay.bank := l.capture_bank;
        c.replay.slot := 0;
        c.replay.index := 0;
        c.replay.last := l.mid.replay_last;
        c.capture_bank := 1 - l.capture_bank;
        c.capture_rows := 0;
      endif;
    else
      clear_beat(c.merge);
    endif;

    -- Apply the overlap ramp and capture the stored share
    ramp := l.in_reg;
    if ramp.valid then
      if ramp.overlap then
        if ramp.overlap_row != l.capture_rows then
          error "message: overlap row out of step with the capture";
        endif;
        slot := address(l.capture_bank, ramp.overlap_row, ramp.index);
        if c.store[slot].valid then
          error "data: capture over a row not yet replayed";
        endif;
        c.store[slot].valid := true;
        c.store[slot].row := ramp.row;
        if ramp.index = ROW_BEATS - 1 then
          c.capture_rows := l.capture_rows + 1;
        endif;
        if ramp.replay & ramp.replay_last + 1 != c.capture_rows then
          error "message: replay length differs from the rows captured";
        endif;
        ramp.kind := LIVE;
      else
        if l.capture_rows != 0 then
          error "message: full row inside an overlap capture";
        endif;
        ramp.kind := FULL;
      endif;
    endif;
    c.mid := ramp;

    -- Refill the input register from the skid first
    if l.in_skid.valid then
      c.in_reg := l.in_skid;
      c.in_skid := fresh;
    else
      c.in_reg := fresh;
      clear_beat(c.in_skid);
    endif;
  else
    -- Catch one beat in the skid while stalled
    if fresh.valid then
      if l.in_skid.valid then
        error "data: beat lost at a stalled lane input";
      endif;
      c.in_skid := fresh;
    endif;
  endif;

  -- Drive the lane's status registers
  c.in_hold := (fresh.valid & fresh.replay) | (l.in_hold & !last);
  c.out_idle := !c.in_hold & !c.replay.on & !c.in_reg.valid & !c.in_skid.valid & !c.mid.valid
                & !c.merge.valid & !c.out_main.valid & !c.out_skid.valid;
  n.lane[k] := c;
end;

-- Step the whole block by one clock edge

procedure step(offer : boolean; code : 0..READY_CODES-1);
var
  s         : block_t;
  n         : block_t;
  ready     : flags_t;
  bits      : 0..READY_CODES-1;
  low       : boolean;
  accept    : boolean;
  issue     : boolean;
  fresh     : beat_t;
  pause_now : boolean;
  common    : boolean;
  owed_done : boolean;
  cond      : boolean;
  resume    : boolean;
  complete  : boolean;
  link_in   : boolean;
  send      : boolean;
  tag       : tag_t;
begin
  load(s);
  n := s;

  -- Decode the links' ready inputs
  bits := code;
  low := false;
  for k : lane_t do
    ready[k] := bits % 2 = 1;
    bits := bits / 2;
    if !ready[k] then
      low := true;
    endif;
  endfor;

  -- Move the top's link slices and take beats on the links
  for k : lane_t do
    link_in := !s.link_skid[k].valid;
    send := s.lane[k].out_main.valid & link_in;
    if s.link_main[k].valid & ready[k] then
      deliver(n, k, s.link_main[k]);
    endif;
    if !s.link_main[k].valid | ready[k] then
      if s.link_skid[k].valid then
        n.link_main[k] := s.link_skid[k];
      elsif send then
        n.link_main[k] := s.lane[k].out_main;
      else
        clear_beat(n.link_main[k]);
      endif;
      clear_beat(n.link_skid[k]);
    elsif send then
      n.link_skid[k] := s.lane[k].out_main;
    endif;
    step_lane(n, s, k, link_in);
  endfor;

  -- Accept a pixel beat and decide the pause on the same edge
  accept := offer & s.pix_ready;
  clear_beat(fresh);
  pause_now := false;
  if accept then
    fresh.valid := true;
    fresh.row := s.acc_row;
    fresh.index := s.acc_index;
    fresh.clean := s.since_low = READY_WINDOW;
    if fresh.clean then
      fresh.age := 0;
    endif;
    for k : lane_t do
      tag := lane_tag(k, s.acc_row, s.acc_index);
      if tag.replay then
        pause_now := true;
        n.owed[k] := true;
        n.owed_high[k] := false;
      endif;
    endfor;
    if s.acc_index = ROW_BEATS - 1 then
      n.acc_index := 0;
      if s.acc_row = cfg.rows - 1 then
        pause_now := true;
        n.running := false;
        n.acc_row := 0;
      else
        n.acc_row := s.acc_row + 1;
      endif;
    else
      n.acc_index := s.acc_index + 1;
    endif;
    if pause_now then
      n.paused := true;
    endif;
  endif;

  -- Issue to the lanes unless the links hold the stream
  issue := s.pix_main.valid & !s.stopped & !s.hold_view;
  if issue then
    n.split := s.pix_main;
    for k : lane_t do
      n.split_tag[k] := lane_tag(k, s.pix_main.row, s.pix_main.index);
    endfor;
  else
    clear_beat(n.split);
    undefine n.split_tag;
  endif;
  if !s.pix_main.valid | issue then
    if s.pix_skid.valid then
      n.pix_main := s.pix_skid;
    else
      n.pix_main := fresh;
    endif;
    clear_beat(n.pix_skid);
  elsif accept then
    if s.pix_skid.valid then
      error "data: beat lost at the pixel input slice";
    endif;
    n.pix_skid := fresh;
  endif;

  -- Register the lanes' status for the splitter
  n.hold_view := false;
  for k : lane_t do
    if s.link_skid[k].valid then
      n.hold_view := true;
    endif;
    n.in_hold_view[k] := s.lane[k].in_hold;
    n.idle_view[k] := s.lane[k].out_idle;
    if s.in_hold_view[k] & !s.owed[k] then
      error "message: in_hold from a lane that owes no replay";
    endif;
    if s.owed[k] & s.in_hold_view[k] then
      n.owed_high[k] := true;
    endif;
  endfor;
  if s.hold_view then
    n.stopped := true;
  endif;

  -- Evaluate the resume rule on the registered views
  common := !s.hold_view & !s.split.valid;
  owed_done := true;
  for k : lane_t do
    if !s.idle_view[k] | s.in_hold_view[k] then
      common := false;
    endif;
    if s.link_main[k].valid | s.link_skid[k].valid then
      common := false;
    endif;
    if s.owed[k] & !s.owed_high[k] then
      owed_done := false;
    endif;
  endfor;

  if RESUME_RULE = 1 then
    -- Weaker: every lane idle for one cycle
    cond := s.paused | s.stopped;
    for k : lane_t do
      if !s.idle_view[k] | s.in_hold_view[k] then
        cond := false;
      endif;
    endfor;
  elsif PAUSE_RULE = 1 then
    -- Weaker: one resume ends a stop and a pause together
    cond := (s.paused | s.stopped) & common & owed_done;
  elsif s.stopped then
    cond := common;
  elsif s.paused then
    cond := common & owed_done & !s.pix_main.valid & !s.pix_skid.valid;
  else
    cond := false;
  endif;
  if FRAME_END_RULE = 1 & !s.running & s.paused then
    -- Weaker: complete the frame once the lanes are idle
    cond := owed_done;
    for k : lane_t do
      if !s.idle_view[k] | s.in_hold_view[k] then
        cond := false;
      endif;
    endfor;
  endif;

  resume := false;
  if cond then
    if RESUME_RULE = 1 | s.quiet + 1 >= RESUME_CYCLES then
      resume := true;
      n.quiet := 0;
    else
      n.quiet := s.quiet + 1;
    endif;
  else
    n.quiet := 0;
  endif;

  -- End a stop first, then a pause, which completes the frame after its last beat
  complete := false;
  if resume then
    if s.stopped & RESUME_RULE = 0 & PAUSE_RULE = 0 & !(FRAME_END_RULE = 1 & !s.running) then
      n.stopped := false;
    else
      complete := !s.running & s.paused;
      n.stopped := false;
      n.paused := false;
      for k : lane_t do
        n.owed[k] := false;
        n.owed_high[k] := false;
      endfor;
    endif;
  endif;

  -- Complete the frame and start the next after the snapshot gap
  if complete then
    if !block_empty(s) then
      error "frame end: frame completed while a beat is still in the block";
    endif;
    n.gap := FRAME_GAP;
  endif;
  if s.gap > 0 then
    n.gap := s.gap - 1;
    if s.gap = 1 then
      n.running := true;
      n.acc_row := 0;
      n.acc_index := 0;
    endif;
  endif;
  n.pix_ready := n.running & !n.paused & !n.stopped & !n.pix_skid.valid & n.gap = 0;

  -- Age clean beats, and mark every beat in flight when a link holds
  if low then
    n.since_low := 0;
  elsif s.since_low < READY_WINDOW then
    n.since_low := s.since_low + 1;
  endif;
  age_beat(n.pix_main, low);
  age_beat(n.pix_skid, low);
  age_beat(n.split, low);
  for k : lane_t do
    age_beat(n.link_main[k], low);
    age_beat(n.link_skid[k], low);
    age_beat(n.lane[k].in_reg, low);
    age_beat(n.lane[k].in_skid, low);
    age_beat(n.lane[k].mid, low);
    age_beat(n.lane[k].merge, low);
    age_beat(n.lane[k].out_main, low);
    age_beat(n.lane[k].out_skid, low);
  endfor;

  -- Watch for a stream that never resumes while every link accepts
  if !low & !s.pix_ready then
    if s.starve + 1 >= STARVE_LIMIT then
      error "deadlock: stream held while every link accepts";
    endif;
    n.starve := s.starve + 1;
  else
    n.starve := 0;
  endif;

  save(n);
end;

-- Reset into the first frame of one configuration

procedure configure(c : 0..CONFIGS-1);
begin
  switch c
  case 0:
    cfg.rows := 4;
    cfg.overlap := 1;
    cfg.pitch := 2;
    cfg.offset[0] := 1;
    cfg.offset[1] := 2;
  case 1:
    cfg.rows := 4;
    cfg.overlap := 2;
    cfg.pitch := 2;
    cfg.offset[0] := 0;
    cfg.offset[1] := 1;
  case 2:
    cfg.rows := 4;
    cfg.overlap := 2;
    cfg.pitch := 3;
    cfg.offset[0] := 1;
    cfg.offset[1] := 1;
  case 3:
    cfg.rows := 4;
    cfg.overlap := 1;
    cfg.pitch := 1;
    cfg.offset[0] := 0;
    cfg.offset[1] := 2;
  case 4:
    cfg.rows := 8;
    cfg.overlap := 0;
    cfg.pitch := 1;
    cfg.offset[0] := 0;
    cfg.offset[1] := 0;
  endswitch;
end;

ruleset c : 0..CONFIGS-1 do
  startstate "frame start"
  var
    n : block_t;
  begin
    undefine n;
    configure(c);
    n.running := true;
    n.acc_row := 0;
    n.acc_index := 0;
    n.gap := 0;
    n.pix_ready := true;
    clear_beat(n.pix_main);
    clear_beat(n.pix_skid);
    clear_beat(n.split);
    n.paused := false;
    n.stopped := false;
    n.quiet := 0;
    n.hold_view := false;
    for k : lane_t do
      n.owed[k] := false;
      n.owed_high[k] := false;
      n.in_hold_view[k] := false;
      n.idle_view[k] := true;
      clear_beat(n.link_main[k]);
      clear_beat(n.link_skid[k]);
      clear_beat(n.lane[k].in_reg);
      clear_beat(n.lane[k].in_skid);
      clear_beat(n.lane[k].mid);
      clear_beat(n.lane[k].merge);
      clear_beat(n.lane[k].out_main);
      clear_beat(n.lane[k].out_skid);
      n.lane[k].in_hold := false;
      n.lane[k].out_idle := true;
      n.lane[k].capture_bank := 0;
      n.lane[k].capture_rows := 0;
      for a : address_t do
        n.lane[k].store[a].valid := false;
      endfor;
      n.lane[k].replay.on := false;
      n.expect[k].row := 0;
      n.expect[k].index := 0;
      n.expect[k].replay := false;
    endfor;
    n.since_low := READY_WINDOW;
    n.starve := 0;
    save(n);
  end;
end;

-- Clock with any rasterizer offer and any pattern of link ready

ruleset offer : boolean; code : 0..READY_CODES-1 do
  rule "clock"
    LINK_HOLD = 1 | code = READY_CODES - 1
  ==>
  begin
    step(offer, code);
  end;
end;

-- Reach every case that the checks are meant for

cover "rasterizer idle before a replay point"
  paused & (pix_main.valid | split.valid)
  & forall k : lane_t do idle_view[k] & !in_hold[k] endforall;

cover "replay stalled by a link"
  exists k : lane_t do replay[k].on & out_skid[k].valid endexists;

cover "two lanes replay in one pause"
  forall k : lane_t do replay[k].on endforall;

cover "cut-short replay at the frame end"
  exists k : lane_t do replay[k].on & replay[k].last + 1 < cfg.overlap endexists;

cover "stop while a replay point waits in the pixel slice"
  stopped & paused & pix_main.valid;

cover "link stalled at the frame end"
  !running & gap = 0 & stopped;

cover "clean beat on a link"
  exists k : lane_t do link_main[k].valid & link_main[k].clean endexists;

cover "frame completed"
  gap > 0;
