-- ============================================================================
-- set_messages.m
-- Precoder set protocol, message-level model
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

const
  NBASE          : 3;
  NCAR           : 2;
  SMAX           : 3;
  NSC            : 5;
  NSYM           : 3;
  PCAP           : 2;
  LCAP           : 1;
  PREMAX         : 1;
  RESETS         : 1;

  -- 1 = set headers may disable carrier 1. While every beat is sent the
  -- enable changes no transition and only doubles the states, so the
  -- checked configuration keeps both carriers enabled.
  DISABLE_1      : 0;

  -- 0 = the sender omits every beat of a disabled carrier, which the
  -- interface forbids. With DISABLE_1 = 1 the run ends in the deadlock of
  -- testbench case 1.
  SEND_DISABLED  : 1;

type
  base_t  : 0..NBASE-1;
  nbase_t : 0..NBASE;
  car_t   : 0..NCAR-1;
  sub_t   : 0..SMAX-1;
  cnt_t   : 0..SMAX;
  nsb_t   : 2..SMAX;
  size_t  : 2..3;
  rb_t    : 0..NSC-1;
  pos_t   : 0..NSC;
  sym_t   : 0..NSYM-1;
  pre_t   : 0..PREMAX;
  pidx_t  : 0..PCAP;
  lidx_t  : 0..LCAP;
  reset_t : 0..RESETS;
  en_t    : array [car_t] of boolean;

  kind_t  : enum { HEADER, PRECODER, CLOSING };

  pbeat_t : record
              kind : kind_t;
              sym  : sym_t;
              size : size_t;
              en   : en_t;
              pre  : pre_t;
              car  : car_t;
              sub  : sub_t;
            end;

  lbeat_t : record
              sym : sym_t;
              rb  : rb_t;
            end;

  token_t : record
              base   : base_t;
              sym    : sym_t;
              size   : size_t;
              en     : en_t;
              pre    : pre_t;
              closed : boolean;
              count  : array [car_t] of cnt_t;
            end;

  coef_t  : record
              valid : boolean;
              base  : base_t;
              rec   : sub_t;
              fresh : boolean;
            end;

  phase_t : enum { SND_IDLE, SND_OPEN, SND_CLOSED };
  next_t  : enum { NEXT_NONE, NEXT_HEADER, NEXT_PRECODER, NEXT_CLOSING, NEXT_LAYER };
  domain_t: enum { FH_RESET, CORE_RESET };

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  -- sender
  snd_phase  : phase_t;
  snd_long   : boolean;
  snd_sym    : sym_t;
  snd_size   : size_t;
  snd_en     : en_t;
  snd_prec   : array [car_t] of cnt_t;
  snd_lag    : array [car_t] of boolean;
  snd_lpos   : array [car_t] of pos_t;
  snd_next   : next_t;
  snd_car    : car_t;

  -- ingress filter after a reset
  fh_drop    : boolean;
  fh_wait    : array [car_t] of boolean;
  fh_wsym    : array [car_t] of sym_t;

  -- precoder FIFO and layer buffers
  pq         : array [0..PCAP-1] of pbeat_t;
  pq_count   : pidx_t;
  lq         : array [car_t] of array [0..LCAP-1] of lbeat_t;
  lq_count   : array [car_t] of lidx_t;

  -- loader tables
  free       : array [0..NBASE-1] of base_t;
  free_count : nbase_t;
  tok        : array [0..NBASE-1] of token_t;
  tok_count  : nbase_t;
  drain      : array [0..NBASE-1] of base_t;
  drain_count: nbase_t;
  fresh      : array [base_t] of array [car_t] of array [sub_t] of boolean;

  -- sequencer and lanes
  seq_n      : rb_t;
  tgt_tok    : 0..1;
  tgt_rec    : sub_t;
  shadow     : array [car_t] of coef_t;
  active     : array [car_t] of coef_t;

  -- checker
  resets_left: reset_t;
  last_valid : boolean;
  last_sym   : sym_t;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

-- the last subband of a symbol can be partial
function nsb_of(size: size_t): nsb_t;
begin
  return (NSC + size - 1) / size;
end;

function sub_of(n: rb_t; size: size_t): sub_t;
begin
  return n / size;
end;

function first_of(n: rb_t; size: size_t): boolean;
begin
  return n % size = 0;
end;

function prev_sym(): sym_t;
begin
  return (snd_sym + NSYM - 1) % NSYM;
end;

-- carrier k has beats in the open symbol
function sends(k: car_t): boolean;
begin
  return snd_en[k] | SEND_DISABLED = 1;
end;

function precoders_done(): boolean;
begin
  for k: car_t do
    if sends(k) & snd_prec[k] < nsb_of(snd_size) then
      return false;
    endif;
  endfor;
  return true;
end;

function layer_lagging(): boolean;
begin
  for k: car_t do
    if snd_lag[k] then
      return true;
    endif;
  endfor;
  return false;
end;

function streams_done(): boolean;
begin
  for k: car_t do
    if snd_lag[k] | (sends(k) & snd_lpos[k] < NSC) then
      return false;
    endif;
  endfor;
  return true;
end;

function quiescent(): boolean;
begin
  if pq_count != 0 | tok_count != 0 | drain_count != 0 then
    return false;
  endif;
  for k: car_t do
    if lq_count[k] != 0 then
      return false;
    endif;
  endfor;
  return true;
end;

-- position of stream j counted from the start of the previous symbol,
-- 2 * NSC when the stream has nothing more to send before the next header
function stream_pos(j: car_t): 0..2*NSC;
begin
  if snd_lag[j] then
    return snd_lpos[j];
  endif;
  if !sends(j) then
    return 2 * NSC;
  endif;
  return NSC + snd_lpos[j];
end;

-- ordering rules for the next layer beat of stream k
function layer_allowed(k: car_t): boolean;
var r: pos_t;
begin
  if snd_lag[k] then
    r := snd_lpos[k];
  elsif snd_phase != SND_IDLE & sends(k) & snd_lpos[k] < NSC then
    r := snd_lpos[k];
    if snd_prec[k] <= sub_of(r, snd_size) then
      return false;
    endif;
  else
    return false;
  endif;

  -- stream lead limit, across the symbol boundary too
  for j: car_t do
    if j != k & stream_pos(k) >= stream_pos(j) + LCAP then
      return false;
    endif;
  endfor;
  return true;
end;

function header_allowed(): boolean;
begin
  if snd_phase = SND_IDLE then
    return !snd_long | quiescent();
  endif;
  return snd_phase = SND_OPEN & precoders_done() & !layer_lagging();
end;

function closing_allowed(): boolean;
begin
  return snd_phase = SND_OPEN & precoders_done() & !layer_lagging();
end;

function precoder_allowed(k: car_t): boolean;
begin
  return snd_phase = SND_OPEN & sends(k) & snd_prec[k] < nsb_of(snd_size);
end;

function layer_beat(k: car_t): lbeat_t;
var b: lbeat_t;
begin
  if snd_lag[k] then
    b.sym := prev_sym();
  else
    b.sym := snd_sym;
  endif;
  b.rb := snd_lpos[k];
  return b;
end;

-- a credit is free, or the ingress filter will drop the beat
function precoder_room(kind: kind_t): boolean;
begin
  return (fh_drop & kind != HEADER) | pq_count < PCAP;
end;

function layer_room(k: car_t): boolean;
var b: lbeat_t;
begin
  b := layer_beat(k);
  if fh_drop then
    return true;
  endif;
  if fh_wait[k] & !(b.sym = fh_wsym[k] & b.rb = 0) then
    return true;
  endif;
  return lq_count[k] < LCAP;
end;

-- ----------------------------------------------------------------------------
-- Ingress filter
-- ----------------------------------------------------------------------------

procedure push_precoder(b: pbeat_t);
begin
  if fh_drop then
    if b.kind != HEADER then
      return;
    endif;
    fh_drop := false;
    for k: car_t do
      fh_wait[k] := true;
      fh_wsym[k] := b.sym;
    endfor;
  endif;
  pq[pq_count] := b;
  pq_count := pq_count + 1;
end;

procedure push_layer(k: car_t; b: lbeat_t);
begin
  if fh_drop then
    return;
  endif;
  if fh_wait[k] then
    if !(b.sym = fh_wsym[k] & b.rb = 0) then
      return;
    endif;
    fh_wait[k] := false;
    undefine fh_wsym[k];
  endif;
  lq[k][lq_count[k]] := b;
  lq_count[k] := lq_count[k] + 1;
end;

-- ----------------------------------------------------------------------------
-- Sender actions
-- ----------------------------------------------------------------------------

procedure send_header(size: size_t; e1: boolean; pre: pre_t);
var b: pbeat_t;
begin
  for k: car_t do
    if snd_phase = SND_OPEN & sends(k) & snd_lpos[k] < NSC then
      snd_lag[k] := true;
    else
      snd_lag[k] := false;
      snd_lpos[k] := 0;
    endif;
  endfor;
  snd_sym := (snd_sym + 1) % NSYM;
  snd_size := size;
  snd_en[0] := true;
  snd_en[1] := e1;
  for k: car_t do
    snd_prec[k] := 0;
  endfor;
  snd_phase := SND_OPEN;
  snd_long := false;

  undefine b;
  b.kind := HEADER;
  b.sym  := snd_sym;
  b.size := size;
  b.en   := snd_en;
  b.pre  := pre;
  push_precoder(b);
end;

procedure send_precoder(k: car_t);
var b: pbeat_t;
begin
  undefine b;
  b.kind := PRECODER;
  b.sym  := snd_sym;
  b.car  := k;
  b.sub  := snd_prec[k];
  snd_prec[k] := snd_prec[k] + 1;
  push_precoder(b);
end;

procedure end_burst();
begin
  snd_phase := SND_IDLE;
  undefine snd_size;
  undefine snd_en;
  undefine snd_prec;
  undefine snd_lag;
  undefine snd_lpos;
  for k: car_t do
    snd_lag[k] := false;
  endfor;
end;

procedure send_closing(long: boolean);
var b: pbeat_t;
begin
  undefine b;
  b.kind := CLOSING;
  push_precoder(b);
  snd_phase := SND_CLOSED;
  snd_long := long;
  if streams_done() then
    end_burst();
  endif;
end;

procedure send_layer(k: car_t);
var b: lbeat_t;
begin
  b := layer_beat(k);
  push_layer(k, b);
  snd_lpos[k] := snd_lpos[k] + 1;
  if snd_lag[k] & snd_lpos[k] = NSC then
    snd_lag[k] := false;
    snd_lpos[k] := 0;
  endif;
  if snd_phase = SND_CLOSED & streams_done() then
    end_burst();
  endif;
end;

-- ----------------------------------------------------------------------------
-- Core side
-- ----------------------------------------------------------------------------

procedure pop_precoder();
begin
  for i: 0..PCAP-2 do
    if i + 1 < pq_count then
      pq[i] := pq[i+1];
    else
      undefine pq[i];
    endif;
  endfor;
  undefine pq[PCAP-1];
  pq_count := pq_count - 1;
end;

procedure pop_layer(k: car_t);
begin
  for i: 0..LCAP-1 do
    if i + 1 < lq_count[k] then
      lq[k][i] := lq[k][i+1];
    else
      undefine lq[k][i];
    endif;
  endfor;
  undefine lq[k][LCAP-1];
  lq_count[k] := lq_count[k] - 1;
end;

procedure clear_core();
begin
  undefine pq;
  pq_count := 0;
  undefine lq;
  for k: car_t do
    lq_count[k] := 0;
  endfor;
  for i: base_t do
    free[i] := i;
  endfor;
  free_count := NBASE;
  undefine tok;
  tok_count := 0;
  undefine drain;
  drain_count := 0;
  undefine fresh;
  seq_n := 0;
  tgt_tok := 0;
  tgt_rec := 0;
  undefine shadow;
  undefine active;
  for k: car_t do
    shadow[k].valid := false;
    active[k].valid := false;
  endfor;
  last_valid := false;
  undefine last_sym;
end;

function base_in_use(b: base_t): boolean;
begin
  for i: 0..NBASE-1 do
    if i < drain_count then
      if drain[i] = b then
        return true;
      endif;
    endif;
  endfor;
  for i: 0..NBASE-1 do
    if i < tok_count then
      if tok[i].base = b then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------

startstate "reset"
begin
  snd_sym := NSYM - 1;
  snd_phase := SND_IDLE;
  snd_long := false;
  undefine snd_size;
  undefine snd_en;
  undefine snd_prec;
  undefine snd_lpos;
  for k: car_t do
    snd_lag[k] := false;
  endfor;
  snd_next := NEXT_NONE;
  undefine snd_car;
  fh_drop := false;
  for k: car_t do
    fh_wait[k] := false;
  endfor;
  undefine fh_wsym;
  clear_core();
  resets_left := RESETS;
end;

-- ----------------------------------------------------------------------------
-- Sender rules
-- ----------------------------------------------------------------------------

-- A beat whose credit is not there is committed to: the sender waits for it
-- and sends nothing else, as a sequential sender does.

-- carrier 0 is always enabled, carrier 1 may be disabled
ruleset size: size_t; e1: boolean; pre: pre_t do
  rule "send set header"
    (snd_next = NEXT_NONE | snd_next = NEXT_HEADER) & header_allowed()
    & precoder_room(HEADER) & (e1 | DISABLE_1 = 1)
  ==>
  begin
    send_header(size, e1, pre);
    snd_next := NEXT_NONE;
  end;
endruleset;

rule "wait for header credit"
  snd_next = NEXT_NONE & header_allowed() & !precoder_room(HEADER)
==>
begin
  snd_next := NEXT_HEADER;
end;

ruleset long: boolean do
  rule "send closing header"
    (snd_next = NEXT_NONE | snd_next = NEXT_CLOSING) & closing_allowed()
    & precoder_room(CLOSING)
  ==>
  begin
    send_closing(long);
    snd_next := NEXT_NONE;
  end;
endruleset;

rule "wait for closing credit"
  snd_next = NEXT_NONE & closing_allowed() & !precoder_room(CLOSING)
==>
begin
  snd_next := NEXT_CLOSING;
end;

ruleset k: car_t do
  rule "send precoder beat"
    (snd_next = NEXT_NONE | (snd_next = NEXT_PRECODER & snd_car = k))
    & precoder_allowed(k) & precoder_room(PRECODER)
  ==>
  begin
    send_precoder(k);
    snd_next := NEXT_NONE;
    undefine snd_car;
  end;

  rule "wait for precoder credit"
    snd_next = NEXT_NONE & precoder_allowed(k) & !precoder_room(PRECODER)
  ==>
  begin
    snd_next := NEXT_PRECODER;
    snd_car := k;
  end;

  rule "send layer beat"
    (snd_next = NEXT_NONE | (snd_next = NEXT_LAYER & snd_car = k))
    & layer_allowed(k) & layer_room(k)
  ==>
  begin
    send_layer(k);
    snd_next := NEXT_NONE;
    undefine snd_car;
  end;

  rule "wait for layer credit"
    snd_next = NEXT_NONE & layer_allowed(k) & !layer_room(k)
  ==>
  begin
    snd_next := NEXT_LAYER;
    snd_car := k;
  end;
endruleset;

-- ----------------------------------------------------------------------------
-- Loader rules
-- ----------------------------------------------------------------------------

rule "loader takes set header"
  pq_count > 0 & pq[0].kind = HEADER & free_count > 0
==>
var b: pbeat_t;
    t: token_t;
begin
  b := pq[0];
  pop_precoder();
  assert tok_count < NBASE "token FIFO overflow";
  t.base := free[0];
  for i: 0..NBASE-2 do
    if i + 1 < free_count then
      free[i] := free[i+1];
    else
      undefine free[i];
    endif;
  endfor;
  undefine free[NBASE-1];
  free_count := free_count - 1;
  assert !base_in_use(t.base) "free list holds a base in use";

  t.sym := b.sym;
  t.size := b.size;
  t.en  := b.en;
  t.pre := b.pre;
  t.closed := false;
  for k: car_t do
    t.count[k] := 0;
  endfor;
  for k: car_t do
    for s: sub_t do
      fresh[t.base][k][s] := false;
    endfor;
  endfor;
  tok[tok_count] := t;
  tok_count := tok_count + 1;
end;

rule "loader writes precoder beat"
  pq_count > 0 & pq[0].kind = PRECODER
==>
var b: pbeat_t;
    f: nbase_t;
begin
  b := pq[0];
  pop_precoder();
  if tok_count = 0 then
    error "precoder beat without a fill set";
  endif;
  f := tok_count - 1;
  if tok[f].sym != b.sym then
    error "precoder beat for another symbol";
  endif;
  if tok[f].count[b.car] != b.sub then
    error "precoder beat out of order";
  endif;
  for i: 0..NBASE-1 do
    if i < f then
      assert tok[i].base != tok[f].base "write into a set held by another token";
    endif;
  endfor;
  for i: 0..NBASE-1 do
    if i < drain_count then
      assert drain[i] != tok[f].base "write into a draining set";
    endif;
  endfor;
  fresh[tok[f].base][b.car][b.sub] := true;
  tok[f].count[b.car] := b.sub + 1;
end;

rule "loader takes closing header"
  pq_count > 0 & pq[0].kind = CLOSING
==>
begin
  pop_precoder();
  if tok_count > 0 then
    tok[tok_count-1].closed := true;
  endif;
end;

rule "drained base returns"
  drain_count > 0
==>
begin
  assert free_count < NBASE "free list overflow";
  free[free_count] := drain[0];
  free_count := free_count + 1;
  for i: 0..NBASE-2 do
    if i + 1 < drain_count then
      drain[i] := drain[i+1];
    else
      undefine drain[i];
    endif;
  endfor;
  undefine drain[NBASE-1];
  drain_count := drain_count - 1;
end;

-- ----------------------------------------------------------------------------
-- Lanes and sequencer
-- ----------------------------------------------------------------------------

ruleset k: car_t do
  rule "prefetch record"
    !shadow[k].valid & tok_count > tgt_tok & tok[tgt_tok].count[k] > tgt_rec
  ==>
  var t: token_t;
  begin
    t := tok[tgt_tok];
    shadow[k].valid := true;
    shadow[k].base  := t.base;
    shadow[k].rec   := tgt_rec;
    shadow[k].fresh := fresh[t.base][k][tgt_rec];
  end;
endruleset;

function slot_ready(): boolean;
var h: token_t;
    first: boolean;
begin
  if tok_count = 0 then
    return false;
  endif;
  h := tok[0];
  first := first_of(seq_n, h.size);
  for k: car_t do
    if first & !shadow[k].valid then
      return false;
    endif;
    if lq_count[k] = 0 then
      return false;
    endif;
  endfor;

  -- hold on the last slots
  if seq_n >= NSC - h.pre & tok_count < 2 & !h.closed then
    return false;
  endif;
  return true;
end;

rule "slot starts"
  slot_ready()
==>
var h: token_t;
    n: rb_t;
    s: sub_t;
    first: boolean;
begin
  h := tok[0];
  n := seq_n;
  s := sub_of(n, h.size);
  first := first_of(n, h.size);

  -- layer data, of a disabled carrier too
  for k: car_t do
    if lq[k][0].sym != h.sym | lq[k][0].rb != n then
      error "layer beat not expected by the reader";
    endif;
    pop_layer(k);
  endfor;

  -- record switch at the first slot of a subband
  if first then
    for k: car_t do
      if shadow[k].rec != s then
        error "shadow holds the wrong record";
      endif;
      active[k] := shadow[k];
      undefine shadow[k];
      shadow[k].valid := false;
    endfor;
    if s + 1 < nsb_of(h.size) then
      tgt_tok := 0;
      tgt_rec := s + 1;
    else
      tgt_tok := 1;
      tgt_rec := 0;
    endif;
  endif;

  -- coefficients used by this slot, a disabled carrier's kept in step
  for k: car_t do
    if !active[k].valid | active[k].base != h.base | active[k].rec != s then
      error "slot uses a record of another set or subband";
    endif;
    if h.en[k] & !active[k].fresh then
      error "slot uses a stale record";
    endif;
  endfor;

  if n + 1 < NSC then
    seq_n := n + 1;
  else
    -- last slot: the head token is consumed
    if last_valid then
      if h.sym != (last_sym + 1) % NSYM then
        error "tokens consumed out of header order";
      endif;
    endif;
    last_valid := true;
    last_sym := h.sym;
    drain[drain_count] := h.base;
    drain_count := drain_count + 1;
    for i: 0..NBASE-2 do
      if i + 1 < tok_count then
        tok[i] := tok[i+1];
      else
        undefine tok[i];
      endif;
    endfor;
    undefine tok[NBASE-1];
    tok_count := tok_count - 1;
    undefine fresh[h.base];
    seq_n := 0;
    tgt_tok := 0;
    for k: car_t do
      undefine active[k];
      active[k].valid := false;
    endfor;
  endif;
end;

-- ----------------------------------------------------------------------------
-- One-sided resets
-- ----------------------------------------------------------------------------

ruleset d: domain_t do
  rule "reset"
    resets_left > 0
  ==>
  begin
    clear_core();
    fh_drop := true;
    for k: car_t do
      fh_wait[k] := false;
    endfor;
    undefine fh_wsym;
    resets_left := resets_left - 1;
  end;
endruleset;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "every base is free, held by one token or draining"
  forall b: base_t do
    (exists i: 0..NBASE-1 do i < free_count & free[i] = b endexists
     ? 1 : 0)
    + (exists i: 0..NBASE-1 do i < tok_count & tok[i].base = b endexists
     ? 1 : 0)
    + (exists i: 0..NBASE-1 do i < drain_count & drain[i] = b endexists
     ? 1 : 0)
    = 1
  endforall;

invariant "no base is listed twice"
  free_count + tok_count + drain_count = NBASE;

invariant "tokens in the FIFO are in header order"
  forall i: 0..NBASE-2 do
    i + 1 < tok_count -> tok[i+1].sym = (tok[i].sym + 1) % NSYM
  endforall;

invariant "published counts never pass the set size"
  forall i: 0..NBASE-1 do
    i < tok_count -> forall k: car_t do tok[i].count[k] <= nsb_of(tok[i].size) endforall
  endforall;
