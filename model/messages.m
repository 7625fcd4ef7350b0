-- Marooner-TDU message model: raster stream, dispatcher, slices and workgroups on one bin

const
  SUBPASSES      : 2;
  SLICES         : 2;
  PIXELS         : 2;
  FULL_MASK      : 3;
  QUEUE_DEPTH    : 2;
  DESCRIPTORS    : 2;
  LINKS          : 2;
  LAUNCH_CREDITS : 1;
  RASTER_WRITES  : 3;
  CHANNEL_DEPTH  : 2;

  -- The dispatcher holds a claim that would take a pixel past this count.
  -- It stands for 31, and the descriptor after it on one subpass and bin is skipped.
  CLAIM_LIMIT    : 1;

  -- design-review fixes
  DR01_FIXED     : true;
  DR02_FIXED     : true;
  DR04_FIXED     : true;
  DR04_MARKER_IN_STREAM : true;

  NEVER          : SUBPASSES;

type
  subpass_t  : 0..SUBPASSES-1;
  level_t    : 0..SUBPASSES;
  slice_t    : scalarset(SLICES);
  pixel_t    : 0..PIXELS-1;
  mask_t     : 1..FULL_MASK;
  desc_t     : 0..DESCRIPTORS-1;
  link_t     : scalarset(LINKS);
  raster_value_t : 1..SUBPASSES*RASTER_WRITES;
  value_t    : 0..SUBPASSES*RASTER_WRITES+DESCRIPTORS;
  slot_t     : 0..QUEUE_DEPTH-1;
  channel_t  : 0..CHANNEL_DEPTH-1;

  entry_t : record
    lw : level_t;
    pw : 0..QUEUE_DEPTH;
    pc : 0..CLAIM_LIMIT;
  end;

  parked_t : record
    mask    : mask_t;
    subpass : subpass_t;
    data    : raster_value_t;
    copy    : 0..CLAIM_LIMIT;
  end;

  raster_msg_t : record
    is_end  : boolean;
    subpass : subpass_t;
    mask    : mask_t;
    data    : raster_value_t;
  end;

  sbop_msg_t : record
    is_claim_end : boolean;
    subpass      : subpass_t;
    count        : 1..CLAIM_LIMIT;
  end;

  slice_state_t : record
    entry        : array[pixel_t] of entry_t;
    colour       : array[pixel_t] of value_t;
    queue        : array[slot_t] of parked_t;
    queued       : 0..QUEUE_DEPTH;
    raster_in    : array[channel_t] of raster_msg_t;
    raster_count : 0..CHANNEL_DEPTH;
    sbop_in      : array[channel_t] of sbop_msg_t;
    sbop_count   : 0..CHANNEL_DEPTH;
    markers      : level_t;
    marker_path  : 0..SUBPASSES;
    claim_ends   : level_t;
    raster_seq   : 0..RASTER_WRITES;
  end;

  status_t : enum { WAITING, RUNNING, DONE_SENT, FINISHED };
  access_t : enum { UNTOUCHED, TOUCHED, RELEASED };

  workgroup_t : record
    subpass : subpass_t;
    link    : link_t;
    status  : status_t;
    access  : array[slice_t] of access_t;
  end;

var
  slices         : array[slice_t] of slice_state_t;

  -- raster source
  raster_subpass : level_t;
  raster_issued  : 0..RASTER_WRITES;

  -- dispatcher
  workgroups     : array[desc_t] of workgroup_t;
  loaded         : 0..DESCRIPTORS;
  launched       : 0..DESCRIPTORS;
  next_open      : level_t;
  claimed        : level_t;
  claim_sent     : boolean;
  outstanding    : 0..CLAIM_LIMIT;
  retired        : level_t;
  credits        : array[link_t] of 0..LAUNCH_CREDITS;

-- functions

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

-- Data values: 0 never written, then raster writes by subpass and their order in the slice, then workgroups.
function raster_value(s : subpass_t; seq : 1..RASTER_WRITES) : raster_value_t;
begin
  return 1 + s * RASTER_WRITES + seq - 1;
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

-- Position of a write in the sequential order: raster writes of s in stream order, then compute of s.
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

function claims_of(s : subpass_t) : 0..DESCRIPTORS;
var k : 0..DESCRIPTORS;
begin
  k := 0;
  for w : desc_t do
    if w < loaded then
      if workgroups[w].subpass = s then
        k := k + 1;
      end;
    end;
  end;
  return k;
end;

function is_live(w : desc_t) : boolean;
begin
  return w < loaded & (workgroups[w].status = RUNNING | workgroups[w].status = DONE_SENT);
end;

function has_released(w : desc_t; sl : slice_t) : boolean;
begin
  if workgroups[w].status = FINISHED | workgroups[w].status = DONE_SENT then
    return true;
  elsif workgroups[w].status = RUNNING then
    return workgroups[w].access[sl] = RELEASED;
  else
    return false;
  end;
end;

-- every loaded workgroup of a subpass before s has finished with the slice's quad
function earlier_released(sl : slice_t; s : subpass_t) : boolean;
begin
  return forall w : desc_t do
    w >= loaded | workgroups[w].subpass >= s | has_released(w, sl)
  end;
end;

function raster_pending(sl : slice_t; s : subpass_t) : boolean;
begin
  return (exists i : channel_t do
            i < slices[sl].raster_count & !slices[sl].raster_in[i].is_end & slices[sl].raster_in[i].subpass <= s
          end)
       | (exists i : slot_t do
            i < slices[sl].queued & slices[sl].queue[i].subpass <= s
          end);
end;

function parked_on(sl : slice_t; p : pixel_t) : 0..QUEUE_DEPTH;
var n : 0..QUEUE_DEPTH;
begin
  n := 0;
  for i : slot_t do
    if i < slices[sl].queued then
      if covers(slices[sl].queue[i].mask, p) then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function max_claims(sl : slice_t) : 0..CLAIM_LIMIT;
var k : 0..CLAIM_LIMIT;
begin
  k := 0;
  for p : pixel_t do
    if slices[sl].entry[p].pc > k then
      k := slices[sl].entry[p].pc;
    end;
  end;
  return k;
end;

function slice_retired(sl : slice_t; r : subpass_t) : boolean;
begin
  return slices[sl].markers > r & slices[sl].claim_ends > r
       & !(exists i : slot_t do i < slices[sl].queued & slices[sl].queue[i].subpass <= r end);
end;

-- A slice takes no raster request after a marker until it has applied that subpass's claim end.
-- Without the fix the hold ends once the dispatcher has sent the claim end.
function raster_open(sl : slice_t) : boolean;
begin
  if DR04_FIXED then
    return slices[sl].markers = slices[sl].claim_ends;
  else
    return slices[sl].markers <= claimed;
  end;
end;

function replay_ready(sl : slice_t; e : slot_t) : boolean;
begin
  if exists i : slot_t do i < e & overlaps(slices[sl].queue[i].mask, slices[sl].queue[e].mask) end then
    return false;
  elsif DR01_FIXED then
    return slices[sl].queue[e].copy = 0;
  else
    return forall p : pixel_t do
      !covers(slices[sl].queue[e].mask, p) | slices[sl].entry[p].pc = 0
    end;
  end;
end;

function tile_finished() : boolean;
begin
  return raster_subpass = SUBPASSES & next_open = SUBPASSES & claimed = SUBPASSES & retired = SUBPASSES
       & launched = loaded
       & (forall w : desc_t do w >= loaded | workgroups[w].status = FINISHED end)
       & (forall sl : slice_t do
            slices[sl].queued = 0 & slices[sl].raster_count = 0 & slices[sl].sbop_count = 0
            & slices[sl].marker_path = 0
          end);
end;

-- channel procedures

procedure push_raster(sl : slice_t; is_end : boolean; s : subpass_t; mask : mask_t; data : raster_value_t);
begin
  alias c : slices[sl] do
    c.raster_in[c.raster_count].is_end := is_end;
    c.raster_in[c.raster_count].subpass := s;
    if !is_end then
      c.raster_in[c.raster_count].mask := mask;
      c.raster_in[c.raster_count].data := data;
    end;
    c.raster_count := c.raster_count + 1;
  end;
end;

procedure pop_raster(sl : slice_t);
begin
  alias c : slices[sl] do
    for i : channel_t do
      if i + 1 < c.raster_count then
        c.raster_in[i] := c.raster_in[i + 1];
      end;
    end;
    c.raster_count := c.raster_count - 1;
    undefine c.raster_in[c.raster_count];
  end;
end;

procedure push_sbop(sl : slice_t; is_claim_end : boolean; s : subpass_t; k : 0..CLAIM_LIMIT);
begin
  alias c : slices[sl] do
    c.sbop_in[c.sbop_count].is_claim_end := is_claim_end;
    c.sbop_in[c.sbop_count].subpass := s;
    if !is_claim_end then
      c.sbop_in[c.sbop_count].count := k;
    end;
    c.sbop_count := c.sbop_count + 1;
  end;
end;

procedure pop_sbop(sl : slice_t);
begin
  alias c : slices[sl] do
    for i : channel_t do
      if i + 1 < c.sbop_count then
        c.sbop_in[i] := c.sbop_in[i + 1];
      end;
    end;
    c.sbop_count := c.sbop_count - 1;
    undefine c.sbop_in[c.sbop_count];
  end;
end;

procedure remove_parked(sl : slice_t; e : slot_t);
begin
  alias c : slices[sl] do
    for i : slot_t do
      if i >= e & i + 1 < c.queued then
        c.queue[i] := c.queue[i + 1];
      end;
    end;
    c.queued := c.queued - 1;
    undefine c.queue[c.queued];
  end;
end;

-- colour store writes with the ownership and order checks

procedure write_pixel(sl : slice_t; p : pixel_t; s : subpass_t; v : value_t);
begin
  alias c : slices[sl] do
    if order_key(v) < order_key(c.colour[p])
     | (order_key(v) = order_key(c.colour[p]) & !is_compute_value(v)) then
      error "a write overtook a later write of the sequential order";
    end;
    c.colour[p] := v;
    c.entry[p].lw := s;
  end;
end;

procedure apply_raster(sl : slice_t; s : subpass_t; mask : mask_t; data : raster_value_t);
begin
  if !earlier_released(sl, s) then
    error "raster write overwrote a quad that an earlier-subpass workgroup has not released";
  end;
  for p : pixel_t do
    if covers(mask, p) then
      write_pixel(sl, p, s, data);
    end;
  end;
end;

procedure check_compute_access(sl : slice_t; w : desc_t);
var s : subpass_t;
begin
  s := workgroups[w].subpass;
  if !earlier_released(sl, s) then
    error "compute access overlaps a workgroup of an earlier subpass";
  end;
  if raster_pending(sl, s) then
    error "compute access ahead of a raster write of its own or an earlier subpass";
  end;
  for p : pixel_t do
    if slices[sl].entry[p].lw != NEVER & slices[sl].entry[p].lw > s then
      error "compute access sees a write of a later subpass";
    end;
  end;
end;

procedure apply_release(sl : slice_t);
begin
  alias c : slices[sl] do
    for p : pixel_t do
      if c.entry[p].pc = 0 then
        error "pending compute reads below zero";
      end;
      c.entry[p].pc := c.entry[p].pc - 1;
    end;
    for i : slot_t do
      if i < c.queued then
        if c.queue[i].copy > 0 then
          c.queue[i].copy := c.queue[i].copy - 1;
        end;
      end;
    end;
  end;
end;

-- start of tile

startstate "tile start"
begin
  for sl : slice_t do
    for p : pixel_t do
      slices[sl].entry[p].lw := NEVER;
      slices[sl].entry[p].pw := 0;
      slices[sl].entry[p].pc := 0;
      slices[sl].colour[p] := 0;
    end;
    undefine slices[sl].queue;
    slices[sl].queued := 0;
    undefine slices[sl].raster_in;
    slices[sl].raster_count := 0;
    undefine slices[sl].sbop_in;
    slices[sl].sbop_count := 0;
    slices[sl].markers := 0;
    slices[sl].marker_path := 0;
    slices[sl].claim_ends := 0;
    slices[sl].raster_seq := 0;
  end;

  raster_subpass := 0;
  raster_issued := 0;

  undefine workgroups;
  loaded := 0;
  launched := 0;
  next_open := 0;
  claimed := 0;
  claim_sent := false;
  outstanding := 0;
  retired := 0;
  for l : link_t do
    credits[l] := LAUNCH_CREDITS;
  end;
end;

-- raster source

ruleset sl : slice_t; m : mask_t do
  rule "raster write"
    raster_subpass < SUBPASSES & raster_issued < RASTER_WRITES & slices[sl].raster_count < CHANNEL_DEPTH
  ==>
  begin
    raster_issued := raster_issued + 1;
    slices[sl].raster_seq := slices[sl].raster_seq + 1;
    push_raster(sl, false, raster_subpass, m, raster_value(raster_subpass, slices[sl].raster_seq));
  end;
end;

-- The top broadcasts a marker only when every slice can take it.
-- Without the fix the marker reaches the slices on a path of its own.
rule "end marker"
  raster_subpass < SUBPASSES & (forall sl : slice_t do slices[sl].raster_count < CHANNEL_DEPTH end)
==>
begin
  for sl : slice_t do
    if DR04_MARKER_IN_STREAM then
      push_raster(sl, true, raster_subpass, FULL_MASK, 1);
    else
      slices[sl].marker_path := slices[sl].marker_path + 1;
    end;
  end;
  raster_subpass := raster_subpass + 1;
end;

-- dispatch commands

ruleset l : link_t do
  rule "load descriptor"
    next_open < SUBPASSES & loaded < DESCRIPTORS & claims_of(next_open) < CLAIM_LIMIT
  ==>
  begin
    for sl : slice_t do
      for p : pixel_t do
        if slices[sl].colour[p] != 0 & value_subpass(slices[sl].colour[p]) > next_open then
          error "descriptor loaded after a later subpass wrote its quad";
        end;
      end;
    end;
    workgroups[loaded].subpass := next_open;
    workgroups[loaded].link := l;
    workgroups[loaded].status := WAITING;
    loaded := loaded + 1;
  end;
end;

ruleset s : subpass_t do
  rule "close"
    s >= next_open
  ==>
  begin
    next_open := s + 1;
  end;
end;

-- claims, in subpass order, each after every slice has passed the subpass's marker

rule "claim"
  claimed < SUBPASSES & !claim_sent & next_open > claimed
  & (forall sl : slice_t do slices[sl].markers > claimed & slices[sl].sbop_count < CHANNEL_DEPTH end)
  & claims_of(claimed) > 0 & outstanding + claims_of(claimed) <= CLAIM_LIMIT
==>
begin
  for sl : slice_t do
    push_sbop(sl, false, claimed, claims_of(claimed));
  end;
  outstanding := outstanding + claims_of(claimed);
  claim_sent := true;
end;

rule "claim end"
  claimed < SUBPASSES & next_open > claimed & (claim_sent | claims_of(claimed) = 0)
  & (forall sl : slice_t do slices[sl].markers > claimed & slices[sl].sbop_count < CHANNEL_DEPTH end)
==>
begin
  for sl : slice_t do
    push_sbop(sl, true, claimed, 0);
  end;
  claimed := claimed + 1;
  claim_sent := false;
end;

-- retire and launch

rule "retire"
  retired < SUBPASSES & (forall sl : slice_t do slice_retired(sl, retired) end)
==>
begin
  retired := retired + 1;
end;

rule "launch"
  launched < loaded
  & retired > workgroups[launched].subpass
  & credits[workgroups[launched].link] > 0
  & (!DR02_FIXED
     | (forall w : desc_t do !is_live(w) | workgroups[w].subpass >= workgroups[launched].subpass end))
==>
begin
  credits[workgroups[launched].link] := credits[workgroups[launched].link] - 1;
  workgroups[launched].status := RUNNING;
  for sl : slice_t do
    workgroups[launched].access[sl] := UNTOUCHED;
  end;
  launched := launched + 1;
end;

ruleset w : desc_t do
  rule "done at dispatcher"
    w < loaded & workgroups[w].status = DONE_SENT
  ==>
  begin
    if !is_live(w) then
      error "done for a workgroup that is not live";
    end;
    if outstanding = 0 then
      error "outstanding claims below zero";
    end;
    if credits[workgroups[w].link] = LAUNCH_CREDITS then
      error "launch credit returned twice";
    end;
    outstanding := outstanding - 1;
    credits[workgroups[w].link] := credits[workgroups[w].link] + 1;
    workgroups[w].status := FINISHED;
  end;
end;

-- workgroups

ruleset w : desc_t; sl : slice_t do
  ruleset release : boolean do
    rule "compute read"
      w < loaded & workgroups[w].status = RUNNING & workgroups[w].access[sl] != RELEASED
    ==>
    begin
      check_compute_access(sl, w);
      for p : pixel_t do
        if value_subpass(slices[sl].colour[p]) != slices[sl].entry[p].lw then
          error "read flag disagrees with the data read";
        end;
      end;
      if release then
        apply_release(sl);
        workgroups[w].access[sl] := RELEASED;
      else
        workgroups[w].access[sl] := TOUCHED;
      end;
    end;

    -- Compute writes cover the whole quad here; partial ones are in the pipeline model.
    rule "compute write"
      w < loaded & workgroups[w].status = RUNNING & workgroups[w].access[sl] != RELEASED
    ==>
    begin
      check_compute_access(sl, w);
      for p : pixel_t do
        if slices[sl].entry[p].pc = 0 then
          error "compute write to a quad without claims";
        end;
        write_pixel(sl, p, workgroups[w].subpass, compute_value(w));
      end;
      if release then
        apply_release(sl);
        workgroups[w].access[sl] := RELEASED;
      else
        workgroups[w].access[sl] := TOUCHED;
      end;
    end;
  end;

  rule "release"
    w < loaded & workgroups[w].status = RUNNING & workgroups[w].access[sl] = UNTOUCHED
  ==>
  begin
    apply_release(sl);
    workgroups[w].access[sl] := RELEASED;
  end;
end;

ruleset w : desc_t do
  rule "done"
    w < loaded & workgroups[w].status = RUNNING
    & (forall sl : slice_t do workgroups[w].access[sl] = RELEASED end)
  ==>
  begin
    workgroups[w].status := DONE_SENT;
    undefine workgroups[w].access;
  end;
end;

-- slices

ruleset sl : slice_t do
  rule "slice takes raster write"
    slices[sl].raster_count > 0 & !slices[sl].raster_in[0].is_end & raster_open(sl)
    & slices[sl].queued < QUEUE_DEPTH
  ==>
  var park : boolean;
  begin
    alias c : slices[sl]; r : slices[sl].raster_in[0] do
      if r.subpass != c.markers then
        error "raster write out of order with its end marker";
      end;
      park := exists p : pixel_t do
        covers(r.mask, p) & (c.entry[p].pc != 0 | c.entry[p].pw != 0)
      end;
      if park then
        for p : pixel_t do
          if covers(r.mask, p) then
            c.entry[p].pw := c.entry[p].pw + 1;
          end;
        end;
        c.queue[c.queued].mask := r.mask;
        c.queue[c.queued].subpass := r.subpass;
        c.queue[c.queued].data := r.data;
        c.queue[c.queued].copy := max_claims(sl);
        c.queued := c.queued + 1;
      else
        apply_raster(sl, r.subpass, r.mask, r.data);
      end;
    end;
    pop_raster(sl);
  end;

  rule "slice takes end marker"
    slices[sl].raster_count > 0 & slices[sl].raster_in[0].is_end & raster_open(sl)
  ==>
  begin
    if slices[sl].raster_in[0].subpass != slices[sl].markers then
      error "end marker out of order";
    end;
    slices[sl].markers := slices[sl].markers + 1;
    pop_raster(sl);
  end;

  rule "slice takes marker from its own path"
    slices[sl].marker_path > 0 & raster_open(sl)
  ==>
  begin
    slices[sl].markers := slices[sl].markers + 1;
    slices[sl].marker_path := slices[sl].marker_path - 1;
  end;

  rule "slice takes claim"
    slices[sl].sbop_count > 0 & !slices[sl].sbop_in[0].is_claim_end
  ==>
  begin
    alias c : slices[sl]; op : slices[sl].sbop_in[0] do
      if c.markers <= op.subpass | c.claim_ends != op.subpass then
        error "claim before its marker or after its claim end";
      end;
      for p : pixel_t do
        if c.entry[p].pc + op.count > CLAIM_LIMIT then
          error "pending compute reads past the limit";
        end;
        c.entry[p].pc := c.entry[p].pc + op.count;
      end;
    end;
    pop_sbop(sl);
  end;

  rule "slice takes claim end"
    slices[sl].sbop_count > 0 & slices[sl].sbop_in[0].is_claim_end
  ==>
  begin
    alias c : slices[sl] do
      if c.markers <= c.sbop_in[0].subpass | c.claim_ends != c.sbop_in[0].subpass then
        error "claim end out of order";
      end;
      c.claim_ends := c.claim_ends + 1;
    end;
    pop_sbop(sl);
  end;

  ruleset e : slot_t do
    rule "replay"
      e < slices[sl].queued & replay_ready(sl, e)
    ==>
    begin
      alias c : slices[sl]; q : slices[sl].queue[e] do
        for p : pixel_t do
          if covers(q.mask, p) then
            if c.entry[p].pw = 0 then
              error "pending raster writes below zero";
            end;
            c.entry[p].pw := c.entry[p].pw - 1;
          end;
        end;
        apply_raster(sl, q.subpass, q.mask, q.data);
      end;
      remove_parked(sl, e);
    end;
  end;
end;

-- invariants

invariant "last writer recorded equals the data's writer"
  forall sl : slice_t do forall p : pixel_t do
    slices[sl].entry[p].lw = value_subpass(slices[sl].colour[p])
  end end;

invariant "pending raster writes equal the parked entries"
  forall sl : slice_t do forall p : pixel_t do
    slices[sl].entry[p].pw = parked_on(sl, p)
  end end;

invariant "claims uniform over the quad"
  forall sl : slice_t do forall p : pixel_t do
    slices[sl].entry[p].pc = slices[sl].entry[0].pc
  end end;

invariant "claim copy never above the claims"
  forall sl : slice_t do forall i : slot_t do
    i >= slices[sl].queued | slices[sl].queue[i].copy <= slices[sl].entry[0].pc
  end end;

invariant "dispatcher count covers the slices' claims"
  forall sl : slice_t do slices[sl].entry[0].pc <= outstanding end;

liveness "tile finishes"
  tile_finished();
