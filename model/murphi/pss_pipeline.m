-- Splitter and lane pipeline, cycle by cycle

const
  LANES          : 2;
  READY_CODES    : 4;
  ROW_BEATS      : 2;
  FRAME_ROWS     : 8;
  OVERLAP_MAX    : 2;
  STORE_SIZE     : 8;
  LATENCY        : 12;
  RESUME_CYCLES  : 4;
  FRAME_GAP      : 1;

  -- Cycles of every link ready before an acceptance, for the fixed latency to apply
  READY_WINDOW   : 3;

  -- Cycles the stream may stay held while every link accepts
  STARVE_LIMIT   : 48;

  CONFIGS        : 3;

  -- Links may drop ready (1), or always accept (0) for traces without backpressure
  LINK_HOLD      : 1;

  -- Transport slice size, and the fill at which it raises out_hold
  TRANSPORT_ENTRIES : 3;
  TRANSPORT_HOLD    : 2;
  SLICE_MAX         : 3;

  -- Stall enable from the output slice after the edge (0) or before it (1)
  RUN_RULE       : 0;

  -- Registers from out_hold to the splitter's stop, 1 or 2
  HOLD_DELAY     : 1;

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
  stage_t    : 4..8;
  fill_t     : 0..SLICE_MAX;
  entries_t  : 0..SLICE_MAX-1;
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

  line_t : record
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
    links   : 1..LANES;
    overlap : rows_t;
    pitch   : 1..FRAME_ROWS;
    offset  : array [lane_t] of row_t;
  end;

  flags_t   : array [lane_t] of boolean;
  tags_t    : array [lane_t] of tag_t;
  expects_t : array [lane_t] of expect_t;
  queue_t   : array [entries_t] of beat_t;
  stages_t  : array [stage_t] of beat_t;
  lines_t   : array [index_t] of line_t;
  store_t   : array [address_t] of entry_t;

  -- Working copies for one clock edge
  slice_t : record
    fill  : fill_t;
    entry : queue_t;
  end;

  lane_state_t : record
    in_reg       : beat_t;
    in_skid      : beat_t;
    stage        : stages_t;
    merge        : beat_t;
    output       : slice_t;
    run          : boolean;
    hold_seen    : boolean;
    in_hold      : boolean;
    out_idle     : boolean;
    line         : lines_t;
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
    hold_early   : boolean;
    hold_view    : boolean;
    in_hold_view : flags_t;
    idle_view    : flags_t;
    lane         : array [lane_t] of lane_state_t;
    transport    : array [lane_t] of slice_t;
    beam         : array [lane_t] of slice_t;
    expect       : expects_t;
    since_low    : 0..READY_WINDOW;
    starve       : 0..STARVE_LIMIT;
  end;

-- Registers, kept flat so that the generated checker stays small

var
  cfg            : config_t;
  running        : boolean;
  acc_row        : row_t;
  acc_index      : index_t;
  gap            : 0..FRAME_GAP;
  pix_ready      : boolean;
  pix_main       : beat_t;
  pix_skid       : beat_t;
  split          : beat_t;
  split_tag      : tags_t;
  paused         : boolean;
  stopped        : boolean;
  owed           : flags_t;
  owed_high      : flags_t;
  quiet          : 0..RESUME_CYCLES;
  hold_early     : boolean;
  hold_view      : boolean;
  in_hold_view   : flags_t;
  idle_view      : flags_t;
  in_reg         : array [lane_t] of beat_t;
  in_skid        : array [lane_t] of beat_t;
  stage          : array [lane_t] of stages_t;
  merge          : array [lane_t] of beat_t;
  output         : array [lane_t] of queue_t;
  output_fill    : array [lane_t] of fill_t;
  run            : flags_t;
  hold_seen      : flags_t;
  in_hold        : flags_t;
  out_idle       : flags_t;
  line           : array [lane_t] of lines_t;
  capture_bank   : array [lane_t] of bank_t;
  capture_rows   : array [lane_t] of rows_t;
  store          : array [lane_t] of store_t;
  replay         : array [lane_t] of replay_t;
  transport      : array [lane_t] of queue_t;
  transport_fill : array [lane_t] of fill_t;
  beam           : array [lane_t] of queue_t;
  beam_fill      : array [lane_t] of fill_t;
  expect         : expects_t;
  since_low      : 0..READY_WINDOW;
  starve         : 0..STARVE_LIMIT;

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
  s.hold_early := hold_early;
  s.hold_view := hold_view;
  s.in_hold_view := in_hold_view;
  s.idle_view := idle_view;
  s.expect := expect;
  s.since_low := since_low;
  s.starve := starve;
  for k : lane_t do
    s.lane[k].in_reg := in_reg[k];
    s.lane[k].in_skid := in_skid[k];
    s.lane[k].stage := stage[k];
    s.lane[k].merge := merge[k];
    s.lane[k].output.entry := output[k];
    s.lane[k].output.fill := output_fill[k];
    s.lane[k].run := run[k];
    s.lane[k].hold_seen := hold_seen[k];
    s.lane[k].in_hold := in_hold[k];
    s.lane[k].out_idle := out_idle[k];
    s.lane[k].line := line[k];
    s.lane[k].capture_bank := capture_bank[k];
    s.lane[k].capture_rows := capture_rows[k];
    s.lane[k].store := store[k];
    s.lane[k].replay := replay[k];
    s.transport[k].entry := transport[k];
    s.transport[k].fill := transport_fill[k];
    s.beam[k].entry := beam[k];
    s.beam[k].fill := beam_fill[k];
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
  hold_early := n.hold_early;
  hold_view := n.hold_view;
  in_hold_view := n.in_hold_view;
  idle_view := n.idle_view;
  expect := n.expect;
  since_low := n.since_low;
  starve := n.starve;
  for k : lane_t do
    in_reg[k] := n.lane[k].in_reg;
    in_skid[k] := n.lane[k].in_skid;
    stage[k] := n.lane[k].stage;
    merge[k] := n.lane[k].merge;
    output[k] := n.lane[k].output.entry;
    output_fill[k] := n.lane[k].output.fill;
    run[k] := n.lane[k].run;
    hold_seen[k] := n.lane[k].hold_seen;
    in_hold[k] := n.lane[k].in_hold;
    out_idle[k] := n.lane[k].out_idle;
    line[k] := n.lane[k].line;
    capture_bank[k] := n.lane[k].capture_bank;
    capture_rows[k] := n.lane[k].capture_rows;
    store[k] := n.lane[k].store;
    replay[k] := n.lane[k].replay;
    transport[k] := n.transport[k].entry;
    transport_fill[k] := n.transport[k].fill;
    beam[k] := n.beam[k].entry;
    beam_fill[k] := n.beam[k].fill;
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

-- Beats and register slices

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

procedure clear_slice(var q : slice_t);
begin
  q.fill := 0;
  for i : entries_t do
    clear_beat(q.entry[i]);
  endfor;
end;

-- Shift the head out when taken, then append an arriving beat
procedure move_slice(var q : slice_t; take : boolean; arrive : beat_t; size : fill_t; var lost : boolean);
begin
  lost := false;
  if take then
    for i : entries_t do
      if i < SLICE_MAX - 1 then
        q.entry[i] := q.entry[i + 1];
      endif;
    endfor;
    clear_beat(q.entry[SLICE_MAX - 1]);
    q.fill := q.fill - 1;
  endif;
  if arrive.valid then
    if q.fill = size then
      lost := true;
    else
      q.entry[q.fill] := arrive;
      q.fill := q.fill + 1;
    endif;
  endif;
end;

procedure age_slice(var q : slice_t; low : boolean);
begin
  for i : entries_t do
    age_beat(q.entry[i], low);
  endfor;
end;

function block_empty(var b : block_t) : boolean;
begin
  if b.pix_main.valid | b.pix_skid.valid | b.split.valid then
    return false;
  endif;
  for k : lane_t do
    if b.transport[k].fill > 0 | b.beam[k].fill > 0 | b.lane[k].output.fill > 0 then
      return false;
    endif;
    if b.lane[k].in_reg.valid | b.lane[k].in_skid.valid | b.lane[k].merge.valid then
      return false;
    endif;
    for s : stage_t do
      if b.lane[k].stage[s].valid then
        return false;
      endif;
    endfor;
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

procedure step_lane(var n : block_t; var s : block_t; k : lane_t);
var
  l       : lane_state_t;
  c       : lane_state_t;
  tag     : tag_t;
  fresh   : beat_t;
  arrive  : beat_t;
  ramp    : beat_t;
  leaving : beat_t;
  entry   : entry_t;
  slot    : address_t;
  last    : boolean;
  send    : boolean;
  lost    : boolean;
  busy    : boolean;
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

  -- Move the output slice, whose ready is the registered out_hold
  send := l.output.fill > 0 & !l.hold_seen;
  clear_beat(arrive);
  if l.run then
    arrive := l.merge;
  endif;
  move_slice(c.output, send, arrive, 2, lost);
  if lost then
    error "data: beat lost at the lane output slice";
  endif;

  -- Check the boundary buffer: one access a macro pair a cycle
  leaving := l.stage[8];
  if l.run & leaving.valid & leaving.overlap then
    if l.replay.on & l.replay.bank = l.capture_bank & l.replay.index % 2 = leaving.index % 2 then
      error "memory: capture write and replay read on one macro pair";
    endif;
    if leaving.replay & leaving.index % 2 = 0 then
      error "memory: capture write and first replay read on one macro pair";
    endif;
  endif;

  if l.run then
    -- Fill the merge from the boundary buffer or from stage 8
    if l.replay.on then
      if leaving.valid then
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
    elsif leaving.valid then
      -- Write the stored share as the beat leaves stage 8
      if leaving.overlap then
        if leaving.overlap_row != l.capture_rows then
          error "message: overlap row out of step with the capture";
        endif;
        slot := address(l.capture_bank, leaving.overlap_row, leaving.index);
        if l.store[slot].valid then
          error "data: capture over a row not yet replayed";
        endif;
        c.store[slot].valid := true;
        c.store[slot].row := leaving.row;
        if leaving.index = ROW_BEATS - 1 then
          c.capture_rows := l.capture_rows + 1;
        endif;
        if leaving.replay & leaving.replay_last + 1 != c.capture_rows then
          error "message: replay length differs from the rows captured";
        endif;
      elsif l.capture_rows != 0 then
        error "message: full row inside an overlap capture";
      endif;
      c.merge := leaving;
      undefine c.merge.overlap_row;
      undefine c.merge.replay_last;
      if leaving.replay then
        c.replay.on := true;
        c.replay.bank := l.capture_bank;
        c.replay.slot := 0;
        c.replay.index := 0;
        c.replay.last := leaving.replay_last;
        c.capture_bank := 1 - l.capture_bank;
        c.capture_rows := 0;
      endif;
    else
      clear_beat(c.merge);
    endif;

    -- Apply the overlap ramp into stage 8
    ramp := l.stage[7];
    if ramp.valid then
      if ramp.overlap then
        ramp.kind := LIVE;
      else
        ramp.kind := FULL;
      endif;
    endif;
    c.stage[8] := ramp;
    c.stage[7] := l.stage[6];
    c.stage[6] := l.stage[5];
    c.stage[5] := l.stage[4];

    -- Write the line buffer from stage 4, read it for the beat in the input register
    if l.stage[4].valid then
      c.line[l.stage[4].index].valid := true;
      c.line[l.stage[4].index].row := l.stage[4].row;
    endif;
    if l.in_reg.valid then
      if l.stage[4].valid & l.stage[4].index = l.in_reg.index then
        error "memory: line buffer read and write on one address";
      endif;
      if l.in_reg.row > 0 then
        if !l.line[l.in_reg.index].valid then
          error "data: line buffer read before the previous row was written";
        elsif l.line[l.in_reg.index].row + 1 != l.in_reg.row then
          error "data: line buffer holds another row than the previous one";
        endif;
      endif;
    endif;
    c.stage[4] := l.in_reg;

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

  -- Register the stall enable, out_hold and the status outputs
  if RUN_RULE = 0 then
    c.run := c.output.fill < 2;
  else
    c.run := l.output.fill < 2;
  endif;
  c.hold_seen := s.transport[k].fill >= TRANSPORT_HOLD;
  c.in_hold := (fresh.valid & fresh.replay) | (l.in_hold & !last);
  busy := c.in_hold | c.replay.on | c.in_reg.valid | c.in_skid.valid | c.merge.valid | c.output.fill > 0;
  for i : stage_t do
    if c.stage[i].valid then
      busy := true;
    endif;
  endfor;
  c.out_idle := !busy;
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
  forward   : boolean;
  arrive    : beat_t;
  lost      : boolean;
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

  for k : lane_t do
    -- Take a beat on the beam link
    if s.beam[k].fill > 0 & ready[k] then
      deliver(n, k, s.beam[k].entry[0]);
    endif;

    -- Move the beam output slice, whose ready toward the transport slice is registered
    forward := s.transport[k].fill > 0 & s.beam[k].fill < 2;
    clear_beat(arrive);
    if forward then
      arrive := s.transport[k].entry[0];
    endif;
    move_slice(n.beam[k], s.beam[k].fill > 0 & ready[k], arrive, 2, lost);
    if lost then
      error "data: beat lost at the beam output slice";
    endif;

    -- Move the transport slice
    clear_beat(arrive);
    if s.lane[k].output.fill > 0 & !s.lane[k].hold_seen then
      arrive := s.lane[k].output.entry[0];
    endif;
    move_slice(n.transport[k], forward, arrive, TRANSPORT_ENTRIES, lost);
    if lost then
      error "data: beat lost at the transport slice";
    endif;

    step_lane(n, s, k);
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

  -- Register the lanes' status and the OR of out_hold for the splitter
  n.hold_early := false;
  for k : lane_t do
    if s.transport[k].fill >= TRANSPORT_HOLD then
      n.hold_early := true;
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
  if HOLD_DELAY = 1 then
    n.hold_view := n.hold_early;
  else
    n.hold_view := s.hold_early;
  endif;
  if s.hold_view then
    n.stopped := true;
  endif;

  -- Evaluate the resume rule on the registered views
  common := !s.hold_view & !s.hold_early & !s.split.valid;
  owed_done := true;
  for k : lane_t do
    if !s.idle_view[k] | s.in_hold_view[k] then
      common := false;
    endif;
    if s.transport[k].fill > 0 | s.beam[k].fill > 0 then
      common := false;
    endif;
    if s.owed[k] & !s.owed_high[k] then
      owed_done := false;
    endif;
  endfor;
  if s.stopped then
    cond := common;
  elsif s.paused then
    cond := common & owed_done & !s.pix_main.valid & !s.pix_skid.valid;
  else
    cond := false;
  endif;

  resume := false;
  if cond then
    if s.quiet + 1 >= RESUME_CYCLES then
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
    if s.stopped then
      n.stopped := false;
    else
      complete := !s.running;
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
    age_slice(n.transport[k], low);
    age_slice(n.beam[k], low);
    age_slice(n.lane[k].output, low);
    age_beat(n.lane[k].in_reg, low);
    age_beat(n.lane[k].in_skid, low);
    age_beat(n.lane[k].merge, low);
    for i : stage_t do
      age_beat(n.lane[k].stage[i], low);
    endfor;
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
    cfg.links := 2;
    cfg.rows := 4;
    cfg.overlap := 1;
    cfg.pitch := 3;
    cfg.offset[0] := 1;
    cfg.offset[1] := 2;
  case 1:
    cfg.links := 2;
    cfg.rows := 4;
    cfg.overlap := 2;
    cfg.pitch := 2;
    cfg.offset[0] := 0;
    cfg.offset[1] := 1;
  case 2:
    cfg.links := 1;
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
    n.hold_early := false;
    n.hold_view := false;
    for k : lane_t do
      n.owed[k] := false;
      n.owed_high[k] := false;
      n.in_hold_view[k] := false;
      n.idle_view[k] := true;
      clear_slice(n.transport[k]);
      clear_slice(n.beam[k]);
      clear_slice(n.lane[k].output);
      clear_beat(n.lane[k].in_reg);
      clear_beat(n.lane[k].in_skid);
      clear_beat(n.lane[k].merge);
      for i : stage_t do
        clear_beat(n.lane[k].stage[i]);
      endfor;
      n.lane[k].run := true;
      n.lane[k].hold_seen := false;
      n.lane[k].in_hold := false;
      n.lane[k].out_idle := true;
      for j : index_t do
        n.lane[k].line[j].valid := false;
      endfor;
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
    code = READY_CODES - 1 | (LINK_HOLD = 1 & (cfg.links = 2 | code = READY_CODES - 2))
  ==>
  begin
    step(offer, code);
  end;
end;

-- The lane's input skid is needed only with a second register before the stop
invariant "input skid unused with one hold register"
  HOLD_DELAY = 2 | forall k : lane_t do !in_skid[k].valid endforall;

-- Reach every case that the checks are meant for

cover "rasterizer idle before a replay point"
  paused & (pix_main.valid | split.valid)
  & forall k : lane_t do idle_view[k] & !in_hold[k] endforall;

cover "beat caught in a stalled lane's skid"
  HOLD_DELAY = 1 | exists k : lane_t do in_skid[k].valid endexists;

cover "lane output slice full"
  exists k : lane_t do output_fill[k] = 2 endexists;

cover "transport slice full"
  exists k : lane_t do transport_fill[k] = TRANSPORT_ENTRIES endexists;

cover "replay stalled by a link"
  exists k : lane_t do replay[k].on & !run[k] endexists;

cover "two lanes replay in one pause"
  forall k : lane_t do replay[k].on endforall;

cover "cut-short replay at the frame end"
  exists k : lane_t do replay[k].on & replay[k].last + 1 < cfg.overlap endexists;

cover "stop while a replay point waits in the pixel slice"
  stopped & paused & pix_main.valid;

cover "link stalled at the frame end"
  !running & gap = 0 & stopped;

cover "clean beat on a link"
  exists k : lane_t do beam_fill[k] > 0 & beam[k][0].clean endexists;

cover "frame completed"
  gap > 0;
