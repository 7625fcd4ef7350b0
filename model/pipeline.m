-- Marooner-TDU slice pipeline model: one slice, one quad and attachment, clocked cycle by cycle

const
  SUBPASSES      : 2;
  PIXELS         : 2;
  FULL_MASK      : 3;
  QUEUE_DEPTH    : 2;
  DESCRIPTORS    : 2;
  CLAIM_LIMIT    : 2;
  RASTER_WRITES  : 3;

  -- Writes of subpass 0 never park, because no claim comes before them, so one is enough.
  FIRST_SUBPASS_WRITES : 1;
  RESPONSE_DEPTH : 2;

  -- stands for 8
  AGE_LIMIT      : 1;

  -- design-review fixes
  DR01_FIXED     : true;
  DR03_FIXED     : true;
  DR04_FIXED     : true;

  -- The raster hold also covers a marker that is in S1 and has not yet counted.
  MARKER_HOLD_IN_S1 : true;

  -- stated bypass and stall
  FORWARD        : true;
  PARTIAL_BUBBLE : true;

  NEVER          : SUBPASSES;
  COMPUTE_CHOICES : 6;

type
  subpass_t      : 0..SUBPASSES-1;
  level_t        : 0..SUBPASSES;
  pixel_t        : 0..PIXELS-1;
  mask_t         : 1..FULL_MASK;
  desc_t         : 0..DESCRIPTORS-1;
  slot_t         : 0..QUEUE_DEPTH-1;
  raster_value_t : 1..SUBPASSES*RASTER_WRITES;
  value_t        : 0..SUBPASSES*RASTER_WRITES+DESCRIPTORS;
  age_t          : 0..AGE_LIMIT;

  entry_t : record
    lw : level_t;
    pw : 0..QUEUE_DEPTH;
    pc : 0..CLAIM_LIMIT;
  end;

  quad_entry_t : array[pixel_t] of entry_t;

  parked_t : record
    mask    : mask_t;
    subpass : subpass_t;
    data    : raster_value_t;
    copy    : 0..CLAIM_LIMIT;
  end;

  op_t : enum { IDLE, RASTER_WRITE, MARKER, REPLAY, CLAIM, CLAIM_END, READ, WRITE, RELEASE };

  check_t : record
    op         : op_t;
    subpass    : subpass_t;
    mask       : mask_t;
    data       : raster_value_t;
    slot       : slot_t;
    count      : 1..CLAIM_LIMIT;
    wg         : desc_t;
    release    : boolean;
    read_entry : quad_entry_t;
    forward    : boolean;
  end;

  colour_op_t : enum { NO_ACCESS, FULL_WRITE, PARTIAL_WRITE, COLOUR_READ };

  colour_stage_t : record
    valid    : boolean;
    op       : colour_op_t;
    respond  : boolean;
    mask     : mask_t;
    data     : value_t;
    expected : array[pixel_t] of value_t;
  end;

  merge_stage_t : record
    valid  : boolean;
    merged : array[pixel_t] of value_t;
  end;

  raster_req_t : record
    valid   : boolean;
    is_end  : boolean;
    subpass : subpass_t;
    mask    : mask_t;
    data    : raster_value_t;
  end;

  compute_kind_t : enum { C_READ, C_WRITE, C_RELEASE };

  compute_req_t : record
    valid   : boolean;
    wg      : desc_t;
    kind    : compute_kind_t;
    mask    : mask_t;
    release : boolean;
    age     : age_t;
  end;

  sbop_req_t : record
    valid        : boolean;
    is_claim_end : boolean;
    subpass      : subpass_t;
    count        : 1..CLAIM_LIMIT;
    age          : age_t;
  end;

  wg_state_t : enum { WAITING, FIRST_SENT, FINAL_SENT, FINISHED };

  workgroup_t : record
    subpass : subpass_t;
    state   : wg_state_t;
  end;

  pick_t : enum { PICK_NONE, PICK_REPLAY, PICK_RASTER, PICK_CLAIM, PICK_COMPUTE };

var
  -- slice state
  score             : quad_entry_t;
  colour            : array[pixel_t] of value_t;
  queue             : array[slot_t] of parked_t;
  queued            : 0..QUEUE_DEPTH;
  markers           : level_t;
  claim_ends        : level_t;
  retired           : level_t;
  raster_in         : raster_req_t;
  compute_in        : compute_req_t;
  sbop_in           : sbop_req_t;
  s1                : check_t;
  s2                : colour_stage_t;
  s3                : merge_stage_t;
  raster_responses  : 0..RESPONSE_DEPTH;
  compute_responses : 0..RESPONSE_DEPTH;

  -- sequential shadow of the colour store, written in check order
  shadow            : array[pixel_t] of value_t;

  -- environment: raster source, dispatcher and workgroups
  raster_subpass    : level_t;
  raster_issued     : 0..RASTER_WRITES;
  desc_count        : 0..DESCRIPTORS;
  workgroups        : array[desc_t] of workgroup_t;
  claimed           : level_t;
  claim_sent        : boolean;

-- masks and data values

function covers(mask : mask_t; p : pixel_t) : boolean;
var weight : 1..FULL_MASK+1;
begin
  weight := 1;
  for i : pixel_t do
    if i < p then
      weight := weight * 2;
    end;
  end;
  return (mask / weight) % 2 = 1;
end;

function overlaps(a : mask_t; b : mask_t) : boolean;
begin
  return exists p : pixel_t do covers(a, p) & covers(b, p) end;
end;

function compute_value(w : desc_t) : value_t;
begin
  return SUBPASSES * RASTER_WRITES + 1 + w;
end;

function is_compute_value(v : value_t) : boolean;
begin
  return v > SUBPASSES * RASTER_WRITES;
end;

function value_subpass(v : value_t) : level_t;
begin
  if v = 0 then
    return NEVER;
  elsif is_compute_value(v) then
    return workgroups[v - SUBPASSES * RASTER_WRITES - 1].subpass;
  else
    return (v - 1) / RASTER_WRITES;
  end;
end;

function order_key(v : value_t) : 0..2*SUBPASSES*(RASTER_WRITES+1);
begin
  if v = 0 then
    return 0;
  elsif is_compute_value(v) then
    return (2 * value_subpass(v) + 1) * (RASTER_WRITES + 1);
  else
    return 2 * value_subpass(v) * (RASTER_WRITES + 1) + 1 + (v - 1) % RASTER_WRITES;
  end;
end;

-- environment views

function claims_of(s : subpass_t) : 0..DESCRIPTORS;
var k : 0..DESCRIPTORS;
begin
  k := 0;
  for w : desc_t do
    if w < desc_count then
      if workgroups[w].subpass = s then
        k := k + 1;
      end;
    end;
  end;
  return k;
end;

function is_live(w : desc_t) : boolean;
begin
  return w < desc_count & (workgroups[w].state = FIRST_SENT | workgroups[w].state = FINAL_SENT);
end;

function earlier_finished(s : subpass_t) : boolean;
begin
  return forall w : desc_t do
    w >= desc_count | workgroups[w].subpass >= s | workgroups[w].state = FINISHED
  end;
end;

function raster_pending(s : subpass_t) : boolean;
begin
  return (raster_in.valid & !raster_in.is_end & raster_in.subpass <= s)
       | (exists i : slot_t do i < queued & queue[i].subpass <= s end);
end;

-- scoreboard functions

function max_claims(e : quad_entry_t) : 0..CLAIM_LIMIT;
var k : 0..CLAIM_LIMIT;
begin
  k := 0;
  for p : pixel_t do
    if e[p].pc > k then
      k := e[p].pc;
    end;
  end;
  return k;
end;

function parked_on(p : pixel_t) : 0..QUEUE_DEPTH;
var n : 0..QUEUE_DEPTH;
begin
  n := 0;
  for i : slot_t do
    if i < queued then
      if covers(queue[i].mask, p) then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function uses_scoreboard(op : op_t) : boolean;
begin
  return op != IDLE & op != MARKER & op != CLAIM_END;
end;

function writes_colour(op : op_t) : boolean;
begin
  return op = RASTER_WRITE | op = REPLAY | op = WRITE;
end;

-- S0 arbitration, evaluated on the registers at the start of the cycle

function replay_ready(e : slot_t) : boolean;
begin
  if e >= queued then
    return false;
  elsif s1.op = REPLAY & s1.slot = e then
    return false;
  elsif exists i : slot_t do i < e & overlaps(queue[i].mask, queue[e].mask) end then
    return false;
  elsif DR01_FIXED then
    return queue[e].copy = 0;
  else
    return forall p : pixel_t do !covers(queue[e].mask, p) | score[p].pc = 0 end;
  end;
end;

function colour_busy() : boolean;
begin
  return PARTIAL_BUBBLE & writes_colour(s1.op) & s1.mask != FULL_MASK;
end;

-- The hold after a marker; without the DR-04 fix it ends once the dispatcher has sent the claims.
function raster_open() : boolean;
var open : boolean;
begin
  if DR04_FIXED then
    open := markers = claim_ends;
  else
    open := markers <= claimed + (claim_sent ? 1 : 0);
  end;
  if MARKER_HOLD_IN_S1 & s1.op = MARKER then
    open := false;
  end;
  return open;
end;

function s1_raster_writes() : 0..1;
begin
  return s1.op = RASTER_WRITE ? 1 : 0;
end;

function compute_in_flight() : 0..3;
begin
  return (s1.op = READ | s1.op = WRITE | s1.op = RELEASE ? 1 : 0) + (s2.valid & s2.respond ? 1 : 0);
end;

-- Without the DR-03 fix S0 only needs one free entry, and a write that must park on a full queue holds S1.
function s1_stalled() : boolean;
begin
  return !DR03_FIXED & s1.op = RASTER_WRITE & queued = QUEUE_DEPTH
       & (exists p : pixel_t do covers(s1.mask, p) & (score[p].pc != 0 | score[p].pw != 0) end);
end;

function raster_can_go() : boolean;
begin
  if !raster_in.valid | !raster_open() then
    return false;
  elsif raster_in.is_end then
    return true;
  elsif DR03_FIXED then
    return QUEUE_DEPTH - queued > s1_raster_writes()
         & raster_responses + s1_raster_writes() < RESPONSE_DEPTH & !colour_busy();
  else
    return QUEUE_DEPTH - queued > 0
         & raster_responses + s1_raster_writes() < RESPONSE_DEPTH & !colour_busy();
  end;
end;

function compute_can_go() : boolean;
begin
  return compute_in.valid & compute_responses + compute_in_flight() < RESPONSE_DEPTH
       & (compute_in.kind = C_RELEASE | !colour_busy());
end;

function pick() : pick_t;
var claim_aged : boolean; compute_aged : boolean;
begin
  if s1_stalled() then
    return PICK_NONE;
  end;
  if !colour_busy() & (exists e : slot_t do replay_ready(e) end) then
    return PICK_REPLAY;
  end;
  claim_aged := sbop_in.valid & sbop_in.age = AGE_LIMIT;
  compute_aged := compute_can_go() & compute_in.age = AGE_LIMIT;
  if claim_aged & (!compute_aged | sbop_in.age >= compute_in.age) then
    return PICK_CLAIM;
  elsif compute_aged then
    return PICK_COMPUTE;
  elsif raster_can_go() then
    return PICK_RASTER;
  elsif sbop_in.valid then
    return PICK_CLAIM;
  elsif compute_can_go() then
    return PICK_COMPUTE;
  else
    return PICK_NONE;
  end;
end;

function oldest_replay() : slot_t;
var found : boolean; e : slot_t;
begin
  found := false;
  e := 0;
  for i : slot_t do
    if !found & replay_ready(i) then
      found := true;
      e := i;
    end;
  end;
  return e;
end;

-- environment offers

function raster_offer_ok(ra : 0..FULL_MASK+1) : boolean;
begin
  if ra = 0 then
    return true;
  elsif raster_subpass = SUBPASSES then
    return false;
  elsif ra = FULL_MASK + 1 then
    return true;
  else
    return raster_issued < RASTER_WRITES & (raster_subpass > 0 | raster_issued < FIRST_SUBPASS_WRITES);
  end;
end;

function compute_offer_ok(ca : 0..DESCRIPTORS*COMPUTE_CHOICES) : boolean;
var w : desc_t; c : 1..COMPUTE_CHOICES;
begin
  if ca = 0 then
    return true;
  end;
  w := (ca - 1) / COMPUTE_CHOICES;
  c := (ca - 1) % COMPUTE_CHOICES + 1;
  if w >= desc_count then
    return false;
  elsif workgroups[w].state = WAITING then
    return (forall i : desc_t do i >= w | workgroups[i].state != WAITING end)
         & retired > workgroups[w].subpass
         & (forall i : desc_t do !is_live(i) | workgroups[i].subpass >= workgroups[w].subpass end);
  elsif workgroups[w].state = FIRST_SENT then
    return c >= 3;
  else
    return false;
  end;
end;

function sbop_offer_ok() : boolean;
begin
  return claimed < SUBPASSES & markers > claimed;
end;

function tile_finished() : boolean;
begin
  return raster_subpass = SUBPASSES & !raster_in.valid & claimed = SUBPASSES & !sbop_in.valid
       & !compute_in.valid & queued = 0 & s1.op = IDLE & !s2.valid & !s3.valid
       & (forall w : desc_t do w >= desc_count | workgroups[w].state = FINISHED end);
end;

-- check-stage actions

procedure check_raster_owner(s : subpass_t);
begin
  if !earlier_finished(s) then
    error "raster write overwrote a quad that an earlier-subpass workgroup has not released";
  end;
end;

procedure write_shadow(p : pixel_t; v : value_t);
begin
  if order_key(v) < order_key(shadow[p]) | (order_key(v) = order_key(shadow[p]) & !is_compute_value(v)) then
    error "a write overtook a later write of the sequential order";
  end;
  shadow[p] := v;
end;

procedure start_colour_write(mask : mask_t; v : value_t; respond : boolean);
begin
  s2.valid := true;
  s2.op := (mask = FULL_MASK ? FULL_WRITE : PARTIAL_WRITE);
  s2.respond := respond;
  s2.mask := mask;
  s2.data := v;
end;

procedure apply_release();
begin
  for p : pixel_t do
    if score[p].pc = 0 then
      error "pending compute reads below zero";
    end;
    score[p].pc := score[p].pc - 1;
  end;
  for i : slot_t do
    if i < queued then
      if queue[i].copy > 0 then
        queue[i].copy := queue[i].copy - 1;
      end;
    end;
  end;
end;

procedure remove_parked(e : slot_t);
begin
  for i : slot_t do
    if i >= e & i + 1 < queued then
      queue[i] := queue[i + 1];
    end;
  end;
  queued := queued - 1;
  undefine queue[queued];
end;

procedure check_compute(s : subpass_t);
begin
  if !earlier_finished(s) then
    error "compute access overlaps a workgroup of an earlier subpass";
  end;
  if raster_pending(s) then
    error "compute access ahead of a raster write of its own or an earlier subpass";
  end;
  for p : pixel_t do
    if score[p].lw != NEVER & score[p].lw > s then
      error "compute access sees a write of a later subpass";
    end;
  end;
end;

-- One access in S1. Returns true when S1 must hold.
function run_check() : boolean;
var entry : quad_entry_t; park : boolean; s : subpass_t; dropped : boolean;
begin
  if s1.op = IDLE then
    return false;
  end;

  if uses_scoreboard(s1.op) then
    if s1.forward & FORWARD then
      entry := score;
    else
      entry := s1.read_entry;
    end;
    if entry != score then
      error "the check used a stale scoreboard entry";
    end;
  end;

  switch s1.op
  case RASTER_WRITE:
    if s1.subpass != markers then
      error "raster write out of order with its end marker";
    end;
    park := exists p : pixel_t do covers(s1.mask, p) & (score[p].pc != 0 | score[p].pw != 0) end;
    if park then
      if queued = QUEUE_DEPTH then
        if DR03_FIXED then
          error "raster write reached the check with the queue full";
        end;
        return true;
      end;
      for p : pixel_t do
        if covers(s1.mask, p) then
          score[p].pw := score[p].pw + 1;
        end;
      end;
      queue[queued].mask := s1.mask;
      queue[queued].subpass := s1.subpass;
      queue[queued].data := s1.data;
      queue[queued].copy := max_claims(score);
      queued := queued + 1;
    else
      check_raster_owner(s1.subpass);
      for p : pixel_t do
        if covers(s1.mask, p) then
          write_shadow(p, s1.data);
          score[p].lw := s1.subpass;
        end;
      end;
      start_colour_write(s1.mask, s1.data, false);
    end;
    if raster_responses = RESPONSE_DEPTH then
      error "raster response queue overflow";
    end;
    raster_responses := raster_responses + 1;

  case MARKER:
    if s1.subpass != markers then
      error "end marker out of order";
    end;
    markers := markers + 1;

  case REPLAY:
    if !DR01_FIXED & (exists p : pixel_t do covers(s1.mask, p) & score[p].pc != 0 end) then
      -- parks again
    else
      check_raster_owner(s1.subpass);
      for p : pixel_t do
        if covers(s1.mask, p) then
          if score[p].pw = 0 then
            error "pending raster writes below zero";
          end;
          score[p].pw := score[p].pw - 1;
          write_shadow(p, s1.data);
          score[p].lw := s1.subpass;
        end;
      end;
      start_colour_write(s1.mask, s1.data, false);
      remove_parked(s1.slot);
    end;

  case CLAIM:
    if markers <= s1.subpass | claim_ends != s1.subpass then
      error "claim before its marker or after its claim end";
    end;
    for p : pixel_t do
      if score[p].pc + s1.count > CLAIM_LIMIT then
        error "pending compute reads past the limit";
      end;
      score[p].pc := score[p].pc + s1.count;
    end;

  case CLAIM_END:
    if markers <= s1.subpass | claim_ends != s1.subpass then
      error "claim end out of order";
    end;
    claim_ends := claim_ends + 1;

  case READ:
    s := s1.subpass;
    check_compute(s);
    s2.valid := true;
    s2.op := COLOUR_READ;
    s2.respond := true;
    for p : pixel_t do
      s2.expected[p] := shadow[p];
    end;
    if s1.release then
      apply_release();
    end;

  case WRITE:
    s := s1.subpass;
    check_compute(s);
    dropped := exists p : pixel_t do covers(s1.mask, p) & score[p].pc = 0 end;
    if dropped then
      error "compute write to a quad without claims";
    end;
    for p : pixel_t do
      if covers(s1.mask, p) then
        write_shadow(p, compute_value(s1.wg));
        score[p].lw := s;
      end;
    end;
    start_colour_write(s1.mask, compute_value(s1.wg), true);
    if s1.release then
      apply_release();
    end;

  case RELEASE:
    s2.valid := true;
    s2.op := NO_ACCESS;
    s2.respond := true;
    apply_release();
  end;

  if (s1.op = READ | s1.op = WRITE) & s1.release | s1.op = RELEASE then
    workgroups[s1.wg].state := FINISHED;
  end;
  return false;
end;

-- S2 and S3: the colour store has one port

procedure run_colour();
begin
  if s3.valid then
    if s2.valid & s2.op != NO_ACCESS then
      error "colour store read and written in one cycle";
    end;
    for p : pixel_t do
      colour[p] := s3.merged[p];
    end;
  end;
  undefine s3;
  s3.valid := false;

  if s2.valid then
    switch s2.op
    case FULL_WRITE:
      for p : pixel_t do
        colour[p] := s2.data;
      end;
    case PARTIAL_WRITE:
      s3.valid := true;
      for p : pixel_t do
        s3.merged[p] := (covers(s2.mask, p) ? s2.data : colour[p]);
      end;
    case COLOUR_READ:
      for p : pixel_t do
        if colour[p] != s2.expected[p] then
          error "compute read returned data other than the last write checked before it";
        end;
      end;
    case NO_ACCESS:
    end;
    if s2.respond then
      if compute_responses = RESPONSE_DEPTH then
        error "compute response queue overflow";
      end;
      compute_responses := compute_responses + 1;
    end;
  end;
  undefine s2;
  s2.valid := false;
end;

-- start of tile, for every set of up to two descriptors on the bin

ruleset n : 0..DESCRIPTORS; a : subpass_t; b : subpass_t do
  startstate "tile start"
  begin
    for p : pixel_t do
      score[p].lw := NEVER;
      score[p].pw := 0;
      score[p].pc := 0;
      colour[p] := 0;
      shadow[p] := 0;
    end;
    undefine queue;
    queued := 0;
    markers := 0;
    claim_ends := 0;
    retired := 0;
    undefine raster_in;
    raster_in.valid := false;
    undefine compute_in;
    compute_in.valid := false;
    undefine sbop_in;
    sbop_in.valid := false;
    undefine s1;
    s1.op := IDLE;
    undefine s2;
    s2.valid := false;
    undefine s3;
    s3.valid := false;
    raster_responses := 0;
    compute_responses := 0;

    raster_subpass := 0;
    raster_issued := 0;
    desc_count := n;
    undefine workgroups;
    if n >= 1 then
      workgroups[0].subpass := a;
      workgroups[0].state := WAITING;
    end;
    if n = 2 then
      workgroups[1].subpass := (b < a ? a : b);
      workgroups[1].state := WAITING;
    end;
    claimed := 0;
    claim_sent := false;
  end;
end;

-- One clock cycle. The parameters are what the environment offers in this cycle, and an offer
-- enters its input register at the end of the cycle if the register is free by then.
--   ra: 0 nothing, 1 to FULL_MASK a raster write with that mask, FULL_MASK+1 the end marker
--   ca: 0 nothing, else workgroup (ca-1)/6 and access (ca-1)%6+1, where 1 is a read and 2 a full
--       write without release, and 3 a read, 4 a full write, 5 a write of pixel 0 and 6 a
--       standalone release, each the workgroup's last access
--   sa: the dispatcher offers its next claim or claim end

ruleset ra : 0..FULL_MASK+1; ca : 0..DESCRIPTORS*COMPUTE_CHOICES; sa : boolean do
  rule "clock"
    raster_offer_ok(ra) & compute_offer_ok(ca) & (!sa | sbop_offer_ok())
  ==>
  var
    choice : pick_t;
    e : slot_t;
    picked : check_t;
    old_score : quad_entry_t;
    stalled : boolean;
    retire_next : boolean;
    removed : boolean;
    removed_slot : slot_t;
    queued_before : 0..QUEUE_DEPTH;
    w : desc_t;
    c : 1..COMPUTE_CHOICES;
  begin
    -- S0 decision and registered reports on the state at the start of the cycle
    choice := pick();
    undefine picked;
    picked.op := IDLE;
    old_score := score;
    retire_next := retired < SUBPASSES & markers > retired & claim_ends > retired
                 & !(exists i : slot_t do i < queued & queue[i].subpass <= retired end)
                 & !((s1.op = RASTER_WRITE | s1.op = REPLAY) & s1.subpass <= retired);

    switch choice
    case PICK_REPLAY:
      e := oldest_replay();
      picked.op := REPLAY;
      picked.subpass := queue[e].subpass;
      picked.mask := queue[e].mask;
      picked.data := queue[e].data;
      picked.slot := e;
    case PICK_RASTER:
      picked.subpass := raster_in.subpass;
      if raster_in.is_end then
        picked.op := MARKER;
      else
        picked.op := RASTER_WRITE;
        picked.mask := raster_in.mask;
        picked.data := raster_in.data;
      end;
    case PICK_CLAIM:
      picked.subpass := sbop_in.subpass;
      if sbop_in.is_claim_end then
        picked.op := CLAIM_END;
      else
        picked.op := CLAIM;
        picked.count := sbop_in.count;
      end;
    case PICK_COMPUTE:
      picked.wg := compute_in.wg;
      picked.subpass := workgroups[compute_in.wg].subpass;
      picked.release := compute_in.release;
      switch compute_in.kind
      case C_READ:
        picked.op := READ;
      case C_WRITE:
        picked.op := WRITE;
        picked.mask := compute_in.mask;
      case C_RELEASE:
        picked.op := RELEASE;
      end;
    case PICK_NONE:
    end;

    if uses_scoreboard(picked.op) then
      picked.read_entry := old_score;
      picked.forward := uses_scoreboard(s1.op);
    end;

    -- The response queues are read out, one entry a cycle each, before this cycle's responses enter.
    if raster_responses > 0 then
      raster_responses := raster_responses - 1;
    end;
    if compute_responses > 0 then
      compute_responses := compute_responses - 1;
    end;

    -- back end, then the check
    run_colour();
    queued_before := queued;
    if s1.op = REPLAY then
      removed_slot := s1.slot;
    end;
    stalled := run_check();
    removed := queued < queued_before;

    if stalled then
      if choice != PICK_NONE then
        error "S0 moved while S1 held";
      end;
    else
      if removed & picked.op = REPLAY then
        if picked.slot > removed_slot then
          picked.slot := picked.slot - 1;
        end;
      end;
      s1 := picked;
    end;

    if retire_next then
      retired := retired + 1;
    end;


    -- input registers: taken, aged or refilled
    if choice = PICK_RASTER then
      undefine raster_in;
      raster_in.valid := false;
    end;
    if choice = PICK_CLAIM then
      undefine sbop_in;
      sbop_in.valid := false;
    elsif sbop_in.valid & sbop_in.age < AGE_LIMIT then
      sbop_in.age := sbop_in.age + 1;
    end;
    if choice = PICK_COMPUTE then
      undefine compute_in;
      compute_in.valid := false;
    elsif compute_in.valid & compute_in.age < AGE_LIMIT then
      compute_in.age := compute_in.age + 1;
    end;

    if ra != 0 & !raster_in.valid then
      raster_in.valid := true;
      raster_in.subpass := raster_subpass;
      if ra = FULL_MASK + 1 then
        raster_in.is_end := true;
        raster_subpass := raster_subpass + 1;
      else
        raster_in.is_end := false;
        raster_in.mask := ra;
        raster_issued := raster_issued + 1;
        raster_in.data := 1 + raster_subpass * RASTER_WRITES + raster_issued - 1;
      end;
    end;

    if sa & !sbop_in.valid then
      sbop_in.valid := true;
      sbop_in.age := 0;
      sbop_in.subpass := claimed;
      if !claim_sent & claims_of(claimed) > 0 then
        sbop_in.is_claim_end := false;
        sbop_in.count := claims_of(claimed);
        claim_sent := true;
      else
        sbop_in.is_claim_end := true;
        claimed := claimed + 1;
        claim_sent := false;
      end;
    end;

    if ca != 0 & !compute_in.valid then
      w := (ca - 1) / COMPUTE_CHOICES;
      c := (ca - 1) % COMPUTE_CHOICES + 1;
      compute_in.valid := true;
      compute_in.wg := w;
      compute_in.age := 0;
      compute_in.release := c >= 3;
      switch c
      case 1, 3:
        compute_in.kind := C_READ;
      case 2, 4:
        compute_in.kind := C_WRITE;
        compute_in.mask := FULL_MASK;
      case 5:
        compute_in.kind := C_WRITE;
        compute_in.mask := 1;
      case 6:
        compute_in.kind := C_RELEASE;
      end;
      workgroups[w].state := (c >= 3 ? FINAL_SENT : FIRST_SENT);
    end;
  end;
end;

-- invariants

invariant "last writer recorded equals the sequential last writer"
  forall p : pixel_t do score[p].lw = value_subpass(shadow[p]) end;

invariant "pending raster writes equal the parked entries"
  forall p : pixel_t do score[p].pw = parked_on(p) end;

invariant "claims uniform over the quad"
  forall p : pixel_t do score[p].pc = score[0].pc end;

invariant "claim copy never above the claims"
  forall i : slot_t do i >= queued | queue[i].copy <= score[0].pc end;

invariant "colour store equals the sequential shadow at the end"
  !tile_finished() | (forall p : pixel_t do colour[p] = shadow[p] end);

liveness "tile finishes"
  tile_finished();
