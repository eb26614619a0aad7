-- one port's queue: admission, unlink and refresh, cycle by cycle in the 8-cycle frame

const
  NN: 3;
  NB: 2;
  -- admission: node taken, bucket entry read, bitmap bit read, writes; next pointer in the next frame
  NODE_TAKE: 4;
  ENTRY_READ: 5;
  BIT_READ: 6;
  ENTRY_WRITE: 7;
  NEXT_WRITE: 0;
  -- unlink on bucket port B: entry and next-pointer read, bit clear and node return, head write
  UNLINK_READ: 1;
  UNLINK_DECIDE: 3;
  UNLINK_WRITE: 4;
  -- search of the bitmaps and the head-of-line write
  SEARCH: 4;
  REFRESH_WRITE: 6;
  -- a returned node is free again from the prefetch of the next frame
  PREFETCH: 7;

type
  node_t: 0..NN-1;
  bucket_t: 0..NB-1;
  phase_t: 0..7;
  hol_t: enum {Empty, Valid, Stale};
  unlink_t: enum {Idle, Unlink, UnlinkWrite, Search, Head, Refresh};

var
  phase: phase_t;

  -- memories and flops
  head: array[bucket_t] of node_t;
  tail: array[bucket_t] of node_t;
  bitmap: array[bucket_t] of boolean;
  next: array[node_t] of node_t;
  node_bucket: array[node_t] of bucket_t;
  free: array[node_t] of boolean;
  returned: array[node_t] of boolean;

  -- admission slot
  adm_active: boolean;
  adm_has_node: boolean;
  adm_node: node_t;
  adm_bucket: bucket_t;
  adm_old_valid: boolean;
  adm_old_tail: node_t;
  next_pending: boolean;
  next_from: node_t;
  next_to: node_t;

  -- head-of-line register
  hol: hol_t;
  hol_node: node_t;
  hol_bucket: bucket_t;

  -- unlink and refresh
  unlink: unlink_t;
  granted: node_t;
  granted_bucket: bucket_t;
  read_head: node_t;
  read_tail: node_t;
  read_next: node_t;
  last: boolean;
  found: boolean;
  found_bucket: bucket_t;
  candidate: node_t;
  candidate_bucket: bucket_t;

-- the next pointer, counting the one that waits for its write in phase 0
function next_of(n: node_t): node_t;
begin
  if next_pending & next_from = n then
    return next_to;
  endif;
  return next[n];
end;

function first_bucket(): bucket_t;
begin
  for b: bucket_t do
    if bitmap[b] then return b; endif;
  endfor;
  return 0;
end;

function any_bucket(): boolean;
begin
  return exists b: bucket_t do bitmap[b] endexists;
end;

-- a node is on a list when it is reached from some non-empty bucket's head
function listed(n: node_t): boolean;
var walk: node_t;
var done: boolean;
begin
  for b: bucket_t do
    if bitmap[b] then
      walk := head[b];
      done := false;
      for step: 0..NN-1 do
        if !done then
          if walk = n then return true; endif;
          if walk = tail[b] then
            done := true;
          else
            walk := next_of(walk);
          endif;
        endif;
      endfor;
    endif;
  endfor;
  return false;
end;

function well_formed(b: bucket_t): boolean;
var walk: node_t;
begin
  walk := head[b];
  for step: 0..NN-1 do
    if walk = tail[b] then return true; endif;
    walk := next_of(walk);
  endfor;
  return false;
end;

startstate
begin
  phase := 0;
  for b: bucket_t do
    bitmap[b] := false;
  endfor;
  undefine head;
  undefine tail;
  undefine next;
  undefine node_bucket;
  for n: node_t do
    free[n] := true;
    returned[n] := false;
  endfor;
  adm_active := false;
  adm_has_node := false;
  next_pending := false;
  undefine next_from;
  undefine next_to;
  undefine adm_node;
  undefine adm_bucket;
  adm_old_valid := false;
  undefine adm_old_tail;
  hol := Empty;
  undefine hol_node;
  undefine hol_bucket;
  unlink := Idle;
  undefine granted;
  undefine granted_bucket;
  undefine read_head;
  undefine read_tail;
  undefine read_next;
  last := false;
  found := false;
  undefine found_bucket;
  undefine candidate;
  undefine candidate_bucket;
end;

-- one core cycle; a descriptor may start in phase 0, a port may go idle in any cycle
ruleset start: boolean; bucket: bucket_t; idle: boolean do
  rule "cycle"
    (start | bucket = 0) & (phase = 0 | !start) & (!idle | (hol = Valid & unlink = Idle))
  ==>
  var taken: boolean;
  var next_written: boolean;
  begin
    -- reads of this cycle see the memories before its writes
    next_written := false;

    -- next pointer of the old tail, for the slot of the frame before
    if next_pending & phase = NEXT_WRITE then
      next_written := true;
      next[next_from] := next_to;
      next_pending := false;
      undefine next_from;
      undefine next_to;
    endif;

    -- unlink reads on bucket port B and the next-pointer macro
    if unlink = Unlink & phase = UNLINK_READ then
      assert !next_written "next-pointer macro read and written in one cycle";
      assert !(adm_active & (phase = ENTRY_READ | phase = ENTRY_WRITE)) | adm_bucket != granted_bucket
        "bucket entry accessed on both ports in one cycle";
      read_head := head[granted_bucket];
      read_tail := tail[granted_bucket];
      if granted != tail[granted_bucket] then
        read_next := next[granted];
      endif;
      unlink := UnlinkWrite;
    elsif unlink = Head & phase = UNLINK_READ then
      candidate := head[found_bucket];
      candidate_bucket := found_bucket;
      unlink := Refresh;
    endif;

    -- unlink decision: the bit of an emptied bucket is cleared, else the head is written a cycle later
    if unlink = UnlinkWrite & phase = UNLINK_DECIDE then
      assert read_head = granted "granted node is not its bucket's head";
      last := read_tail = granted;
      if last then
        bitmap[granted_bucket] := false;
        undefine head[granted_bucket];
        undefine tail[granted_bucket];
      endif;
    endif;
    -- the granted node leaves its list with the head write, and then goes back to the free list
    if unlink = UnlinkWrite & phase = UNLINK_WRITE then
      assert !(adm_active & (phase = ENTRY_READ | phase = ENTRY_WRITE)) | adm_bucket != granted_bucket
        "bucket entry accessed on both ports in one cycle";
      returned[granted] := true;
      undefine next[granted];
      undefine node_bucket[granted];
      if last then
        unlink := Search;
      else
        head[granted_bucket] := read_next;
        candidate := read_next;
        candidate_bucket := granted_bucket;
        unlink := Refresh;
      endif;
      last := false;
      undefine read_head;
      undefine read_tail;
      undefine read_next;
    endif;

    -- earliest-bucket search
    if unlink = Search & phase = SEARCH then
      found := any_bucket();
      if found then
        found_bucket := first_bucket();
        unlink := Head;
      else
        unlink := Refresh;
      endif;
    endif;

    -- refresh write of the head-of-line register
    if unlink = Refresh & phase = REFRESH_WRITE then
      if isundefined(candidate) then
        if hol = Stale then
          hol := Empty;
          undefine hol_node;
          undefine hol_bucket;
        endif;
      elsif hol != Valid | candidate_bucket <= hol_bucket then
        hol := Valid;
        hol_node := candidate;
        hol_bucket := candidate_bucket;
      endif;
      unlink := Idle;
      found := false;
      undefine found_bucket;
      undefine candidate;
      undefine candidate_bucket;
      undefine granted;
      undefine granted_bucket;
    endif;

    -- admission takes the prefetched node
    if adm_active & phase = NODE_TAKE then
      taken := false;
      for n: node_t do
        if free[n] & !taken then
          free[n] := false;
          adm_node := n;
          taken := true;
        endif;
      endfor;
      if taken then
        adm_has_node := true;
      else
        -- no node: the slot ends with a discard
        adm_active := false;
        undefine adm_bucket;
      endif;
    endif;

    -- admission reads the bucket entry, then the bitmap bit
    if adm_active & phase = ENTRY_READ then
      node_bucket[adm_node] := adm_bucket;
      -- an empty bucket's entry holds old data, which the bit read discards
      if bitmap[adm_bucket] then
        adm_old_tail := tail[adm_bucket];
      endif;
    endif;
    if adm_active & phase = BIT_READ then
      adm_old_valid := bitmap[adm_bucket];
      if !bitmap[adm_bucket] then
        undefine adm_old_tail;
      else
        assert !isundefined(adm_old_tail) "bucket filled between its entry read and its bit read";
      endif;
    endif;

    -- admission writes: bucket entry, bitmap, head-of-line register; next pointer in the next frame
    if adm_active & phase = ENTRY_WRITE then
      if adm_old_valid then
        next_pending := true;
        next_from := adm_old_tail;
        next_to := adm_node;
      else
        head[adm_bucket] := adm_node;
      endif;
      tail[adm_bucket] := adm_node;
      bitmap[adm_bucket] := true;
      if hol != Valid | adm_bucket < hol_bucket then
        hol := Valid;
        hol_node := adm_node;
        hol_bucket := adm_bucket;
      endif;
      adm_active := false;
      adm_has_node := false;
      undefine adm_node;
      undefine adm_bucket;
      adm_old_valid := false;
      undefine adm_old_tail;
    endif;

    -- returned nodes reach the prefetch
    if phase = PREFETCH then
      for n: node_t do
        if returned[n] then
          returned[n] := false;
          free[n] := true;
        endif;
      endfor;
    endif;

    -- a new descriptor starts its slot
    if start then
      adm_active := true;
      adm_bucket := bucket;
    endif;

    -- the port goes idle and grants its head-of-line frame
    if idle then
      for b: bucket_t do
        if bitmap[b] then
          assert hol_bucket <= b "grant out of deadline order";
        endif;
      endfor;
      assert bitmap[hol_bucket] & head[hol_bucket] = hol_node "granted frame is not a bucket head";
      granted := hol_node;
      granted_bucket := hol_bucket;
      hol := Stale;
      unlink := Unlink;
    endif;

    phase := (phase + 1) % 8;
  endrule;
endruleset;

-- a granted node stays on its list until the unlink writes its bucket entry
invariant "every node is free, returning, queued, in admission or in the unlink"
  forall n: node_t do
    (free[n] ? 1 : 0) + (returned[n] ? 1 : 0) + (listed(n) ? 1 : 0) +
    ((adm_active & adm_has_node & adm_node = n) ? 1 : 0) +
    ((unlink = UnlinkWrite & last & granted = n) ? 1 : 0) = 1
  endforall;

invariant "every bucket list ends at its tail"
  forall b: bucket_t do bitmap[b] -> well_formed(b) endforall;

invariant "an idle port's register holds the earliest bucket's head"
  (unlink = Idle & !adm_active) ->
    (any_bucket() ? (hol = Valid & hol_bucket = first_bucket() & hol_node = head[hol_bucket]) : hol = Empty);
