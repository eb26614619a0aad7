-- return-word protocol between the part and the FPGA, with core resets

const
  NH: 2;
  NP: 2;
  QD: 2;
  HOLD_HANDSHAKE: true;

type
  handle_t: 0..NH-1;
  port_t: 0..NP-1;
  count_t: 0..QD;
  mask_t: array[port_t] of boolean;
  kind_t: enum {Grant, Discard, Flush};
  word_t: record
    kind: kind_t;
    h: handle_t;
    p: port_t;
    dest: mask_t;
  end;
  desc_t: record
    h: handle_t;
    mask: mask_t;
  end;
  buffer_t: enum {Free, Waiting};
  core_t: enum {Run, HoldReq, Held};

var
  -- fpga side
  buffer: array[handle_t] of buffer_t;
  answered: array[handle_t] of mask_t;
  known: array[handle_t] of boolean;
  dest_seen: array[handle_t] of mask_t;

  -- descriptor fifo
  dsc_fifo: array[0..QD-1] of desc_t;
  dsc_count: count_t;

  -- admission register
  adm_valid: boolean;
  adm: desc_t;
  adm_left: mask_t;
  adm_conforms: boolean;

  -- per-port queues
  queue: array[port_t] of array[0..NH-1] of desc_t;
  queue_count: array[port_t] of 0..NH;

  -- return fifos
  gnt_fifo: array[0..QD-1] of word_t;
  gnt_count: count_t;
  dis_fifo: array[0..QD-1] of word_t;
  dis_count: count_t;

  core: core_t;
  rx_held: boolean;
  flush_pending: 0..QD+1;

function empty(m: mask_t): boolean;
begin
  return forall p: port_t do !m[p] endforall;
end;

function same(a: mask_t; b: mask_t): boolean;
begin
  return forall p: port_t do a[p] = b[p] endforall;
end;

function lowest(m: mask_t): port_t;
begin
  for p: port_t do
    if m[p] then return p; endif;
  endfor;
  return 0;
end;

procedure push_dis(k: kind_t; h: handle_t; p: port_t; d: mask_t);
begin
  assert dis_count < QD "discard fifo overflow";
  dis_fifo[dis_count].kind := k;
  dis_fifo[dis_count].h := h;
  dis_fifo[dis_count].p := p;
  dis_fifo[dis_count].dest := d;
  dis_count := dis_count + 1;
end;

procedure pop_dis();
begin
  for i: 0..QD-2 do
    dis_fifo[i] := dis_fifo[i+1];
  endfor;
  undefine dis_fifo[QD-1];
  dis_count := dis_count - 1;
end;

procedure pop_gnt();
begin
  for i: 0..QD-2 do
    gnt_fifo[i] := gnt_fifo[i+1];
  endfor;
  undefine gnt_fifo[QD-1];
  gnt_count := gnt_count - 1;
end;

procedure pop_dsc();
begin
  for i: 0..QD-2 do
    dsc_fifo[i] := dsc_fifo[i+1];
  endfor;
  undefine dsc_fifo[QD-1];
  dsc_count := dsc_count - 1;
end;

procedure release(h: handle_t);
begin
  buffer[h] := Free;
  for p: port_t do
    answered[h][p] := false;
  endfor;
  known[h] := false;
  undefine dest_seen[h];
end;

-- the fpga takes one return word
procedure receive(w: word_t);
begin
  if w.kind = Flush then
    for h: handle_t do
      release(h);
    endfor;
    if HOLD_HANDSHAKE then
      assert flush_pending > 0 "flush that the receiver does not expect";
      flush_pending := flush_pending - 1;
    endif;
  else
    assert buffer[w.h] = Waiting "word for a frame that is not outstanding";
    if known[w.h] then
      assert same(dest_seen[w.h], w.dest) "destination mask changed between words";
    endif;
    known[w.h] := true;
    dest_seen[w.h] := w.dest;
    if empty(w.dest) then
      release(w.h);
    else
      assert w.dest[w.p] "word for a port outside the mask";
      assert !answered[w.h][w.p] "second word for one port";
      answered[w.h][w.p] := true;
      if same(answered[w.h], w.dest) then
        release(w.h);
      endif;
    endif;
  endif;
end;

startstate
begin
  for h: handle_t do
    release(h);
  endfor;
  undefine dsc_fifo;
  dsc_count := 0;
  adm_valid := false;
  undefine adm;
  for p: port_t do
    adm_left[p] := false;
    queue_count[p] := 0;
  endfor;
  undefine queue;
  adm_conforms := false;
  undefine gnt_fifo;
  gnt_count := 0;
  undefine dis_fifo;
  dis_count := 0;
  core := Run;
  rx_held := false;
  flush_pending := 0;
end;

-- fpga sends a descriptor; the vl's mask is any of the four
ruleset h: handle_t; m0: boolean; m1: boolean do
  rule "descriptor"
    buffer[h] = Free & !rx_held & flush_pending = 0 & dsc_count < QD
  ==>
  begin
    dsc_fifo[dsc_count].h := h;
    dsc_fifo[dsc_count].mask[0] := m0;
    dsc_fifo[dsc_count].mask[1] := m1;
    dsc_count := dsc_count + 1;
    buffer[h] := Waiting;
  endrule;
endruleset;

-- first slot: policing once, descriptor leaves the fifo
ruleset ok: boolean do
  rule "admission start"
    core = Run & !adm_valid & dsc_count > 0 & dis_count < QD
  ==>
  begin
    adm := dsc_fifo[0];
    pop_dsc();
    if empty(adm.mask) then
      push_dis(Discard, adm.h, 0, adm.mask);
      undefine adm;
    else
      adm_valid := true;
      adm_left := adm.mask;
      adm_conforms := ok;
    endif;
  endrule;
endruleset;

-- one slot per destination port, in port order
ruleset node_free: boolean do
  rule "admission slot"
    core = Run & adm_valid & dis_count < QD
  ==>
  var p: port_t;
  begin
    p := lowest(adm_left);
    if !adm_conforms | !node_free | queue_count[p] = NH then
      push_dis(Discard, adm.h, p, adm.mask);
    else
      queue[p][queue_count[p]] := adm;
      queue_count[p] := queue_count[p] + 1;
    endif;
    adm_left[p] := false;
    if empty(adm_left) then
      adm_valid := false;
      undefine adm;
      adm_conforms := false;
    endif;
  endrule;
endruleset;

-- a port goes idle and grants its head frame
ruleset p: port_t do
  rule "grant"
    core = Run & queue_count[p] > 0 & gnt_count < QD
  ==>
  begin
    gnt_fifo[gnt_count].kind := Grant;
    gnt_fifo[gnt_count].h := queue[p][0].h;
    gnt_fifo[gnt_count].p := p;
    gnt_fifo[gnt_count].dest := queue[p][0].mask;
    gnt_count := gnt_count + 1;
    for i: 0..NH-2 do
      queue[p][i] := queue[p][i+1];
    endfor;
    undefine queue[p][NH-1];
    queue_count[p] := queue_count[p] - 1;
  endrule;
endruleset;

-- link transmitter: a waiting grant before any discard
rule "send grant"
  gnt_count > 0
==>
begin
  receive(gnt_fifo[0]);
  pop_gnt();
endrule;

rule "send discard or flush"
  gnt_count = 0 & dis_count > 0
==>
begin
  receive(dis_fifo[0]);
  pop_dis();
endrule;

-- core reset: admission, queues and timers clear at once
rule "core reset"
  core = Run
==>
begin
  core := HoldReq;
  adm_valid := false;
  adm_conforms := false;
  undefine adm;
  for p: port_t do
    adm_left[p] := false;
    queue_count[p] := 0;
  endfor;
  undefine queue;
  if !HOLD_HANDSHAKE then
    dsc_count := 0;
    undefine dsc_fifo;
  endif;
endrule;

-- receiver finishes its word, holds dsc_ready low and counts one more flush to wait for
rule "receiver holds"
  core = HoldReq
==>
begin
  rx_held := true;
  if HOLD_HANDSHAKE then
    flush_pending := flush_pending + 1;
  endif;
  core := Held;
endrule;

-- core drops the waiting descriptors, initializes and queues the flush
rule "flush queued"
  core = Held & dis_count < QD
==>
begin
  if HOLD_HANDSHAKE then
    dsc_count := 0;
    undefine dsc_fifo;
  endif;
  push_dis(Flush, 0, 0, adm_left);
  core := Run;
  rx_held := false;
endrule;

invariant "a quiet part has no outstanding frame"
  (core = Run & flush_pending = 0 & dsc_count = 0 & !adm_valid & gnt_count = 0 & dis_count = 0 &
   forall p: port_t do queue_count[p] = 0 endforall)
  -> forall h: handle_t do buffer[h] = Free endforall;
