-- ============================================================================
-- set_pipeline.m
-- Precoder loader and slot sequencer, cycle-level model
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

const
  NBASE         : 3;
  NCAR          : 2;
  NSB           : 2;
  SIZE          : 2;
  NSC           : NSB * SIZE;
  NSYM          : 3;
  PCAP          : 2;
  LCAP          : 1;
  PREMAX        : 1;
  RESETS        : 1;
  SLOT          : 4;
  RETURN_DELAY  : 4;

  -- 1 = the published counts are a register copy one cycle behind the pop,
  -- which gives the stale record of testbench case 5
  PUB_LAG       : 0;

type
  base_t  : 0..NBASE-1;
  nbase_t : 0..NBASE;
  car_t   : 0..NCAR-1;
  sub_t   : 0..NSB-1;
  cnt_t   : 0..NSB;
  rb_t    : 0..NSC-1;
  pos_t   : 0..NSC;
  sym_t   : 0..NSYM-1;
  pre_t   : 0..PREMAX;
  pidx_t  : 0..PCAP;
  lidx_t  : 0..LCAP;
  busy_t  : 0..SLOT-1;
  back_t  : 0..2;
  timer_t : 0..RETURN_DELAY;
  reset_t : 0..RESETS;
  en_t    : array [car_t] of boolean;

  kind_t  : enum { HEADER, PRECODER, CLOSING };

  pbeat_t : record
              kind : kind_t;
              sym  : sym_t;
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
              en     : en_t;
              pre    : pre_t;
              closed : boolean;
              count  : array [car_t] of cnt_t;
            end;

  -- written-for-this-set flags of the words a set of two records occupies:
  -- word 0 (record 0), word 1 low (record 0), word 1 high (record 1), word 2
  words_t : record
              w0   : boolean;
              w1lo : boolean;
              w1hi : boolean;
              w2   : boolean;
            end;

  loader_t: enum { LD_IDLE, LD_FULL, LD_READ, LD_MERGE };
  shadow_t: enum { SH_EMPTY, SH_WORD_A, SH_WORD_B, SH_FULL };
  phase_t : enum { SND_IDLE, SND_OPEN, SND_CLOSED };

  action_t: enum { IDLE, PREC0, PREC1, LAYER0, LAYER1, CLOSE_SHORT,
                   CLOSE_LONG, HEADER_BOTH, HEADER_ONE, HEADER_NONE,
                   RESET };

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  -- sender
  snd_phase  : phase_t;
  snd_long   : boolean;
  snd_sym    : sym_t;
  snd_en     : en_t;
  snd_prec   : array [car_t] of cnt_t;
  snd_back   : array [car_t] of back_t;
  snd_lpos   : array [car_t] of pos_t;

  -- precoder FIFO and layer buffers
  pq         : array [0..PCAP-1] of pbeat_t;
  pq_count   : pidx_t;
  lq         : array [car_t] of array [0..LCAP-1] of lbeat_t;
  lq_count   : array [car_t] of lidx_t;

  -- loader
  ld_state   : loader_t;
  ld_car     : car_t;
  ld_sub     : sub_t;
  ld_keep    : boolean;
  free       : array [0..NBASE-1] of base_t;
  free_count : nbase_t;
  tok        : array [0..NBASE-1] of token_t;
  tok_count  : nbase_t;
  pub        : array [0..1] of array [car_t] of cnt_t;
  pub_valid  : array [0..1] of boolean;
  drain_base : base_t;
  drain_timer: timer_t;

  -- lane SRAMs, one per carrier (both lanes of the pair move together)
  sram       : array [car_t] of array [base_t] of words_t;

  -- lanes
  sh_state   : array [car_t] of shadow_t;
  sh_base    : array [car_t] of base_t;
  sh_rec     : array [car_t] of sub_t;
  sh_fresh   : array [car_t] of boolean;
  act_valid  : array [car_t] of boolean;
  act_base   : array [car_t] of base_t;
  act_rec    : array [car_t] of sub_t;
  act_fresh  : array [car_t] of boolean;

  -- sequencer
  seq_n      : rb_t;
  seq_busy   : busy_t;
  tgt_tok    : 0..1;
  tgt_rec    : sub_t;

  -- checker
  use_base   : base_t;
  use_timer  : 0..SLOT;
  resets_left: reset_t;
  last_valid : boolean;
  last_sym   : sym_t;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function precoders_done(): boolean;
begin
  for k: car_t do
    if snd_prec[k] < NSB then
      return false;
    endif;
  endfor;
  return true;
end;

-- a stream still owes beats two symbols back, so no symbol may open
function three_open(): boolean;
begin
  return snd_back[0] = 2 | snd_back[1] = 2;
end;

function streams_done(): boolean;
begin
  for k: car_t do
    if snd_back[k] != 0 | snd_lpos[k] < NSC then
      return false;
    endif;
  endfor;
  return true;
end;

function quiescent(): boolean;
begin
  return pq_count = 0 & tok_count = 0 & drain_timer = 0 & ld_state = LD_IDLE
         & lq_count[0] = 0 & lq_count[1] = 0;
end;

-- position of stream j counted from the start of the symbol two back
function stream_pos(j: car_t): 0..3*NSC;
begin
  return (2 - snd_back[j]) * NSC + snd_lpos[j];
end;

function layer_allowed(k: car_t): boolean;
begin
  if lq_count[k] >= LCAP then
    return false;
  endif;
  if snd_back[k] = 0 then
    if snd_phase = SND_IDLE | snd_lpos[k] = NSC then
      return false;
    endif;
    if snd_prec[k] <= snd_lpos[k] / SIZE then
      return false;
    endif;
  endif;
  for j: car_t do
    if j != k & stream_pos(k) >= stream_pos(j) + LCAP then
      return false;
    endif;
  endfor;
  return true;
end;

function boundary_allowed(): boolean;
begin
  return snd_phase = SND_OPEN & precoders_done() & !three_open()
         & pq_count < PCAP;
end;

function action_allowed(a: action_t): boolean;
begin
  switch a
  case IDLE:
    return true;
  case PREC0:
    return snd_phase = SND_OPEN & snd_prec[0] < NSB
           & pq_count < PCAP;
  case PREC1:
    return snd_phase = SND_OPEN & snd_prec[1] < NSB
           & pq_count < PCAP;
  case LAYER0:
    return layer_allowed(0);
  case LAYER1:
    return layer_allowed(1);
  case CLOSE_SHORT, CLOSE_LONG:
    return boundary_allowed();
  case HEADER_BOTH, HEADER_ONE, HEADER_NONE:
    if snd_phase = SND_IDLE then
      return pq_count < PCAP & (!snd_long | quiescent());
    endif;
    return boundary_allowed();
  case RESET:
    return resets_left > 0;
  endswitch;
  return false;
end;

-- ----------------------------------------------------------------------------
-- Sender
-- ----------------------------------------------------------------------------

procedure push_precoder(b: pbeat_t);
begin
  pq[pq_count] := b;
  pq_count := pq_count + 1;
end;

procedure end_burst();
begin
  snd_phase := SND_IDLE;
  undefine snd_en;
  undefine snd_prec;
  undefine snd_lpos;
  for k: car_t do
    snd_back[k] := 0;
  endfor;
end;

procedure sender(a: action_t; pre: pre_t);
var b: pbeat_t;
    l: lbeat_t;
    k: car_t;
begin
  undefine b;
  switch a
  case PREC0, PREC1:
    if a = PREC0 then k := 0; else k := 1; endif;
    b.kind := PRECODER;
    b.sym  := snd_sym;
    b.car  := k;
    b.sub  := snd_prec[k];
    snd_prec[k] := snd_prec[k] + 1;
    push_precoder(b);

  case LAYER0, LAYER1:
    if a = LAYER0 then k := 0; else k := 1; endif;
    l.sym := (snd_sym + NSYM - snd_back[k]) % NSYM;
    l.rb := snd_lpos[k];
    lq[k][lq_count[k]] := l;
    lq_count[k] := lq_count[k] + 1;
    snd_lpos[k] := snd_lpos[k] + 1;
    if snd_back[k] != 0 & snd_lpos[k] = NSC then
      snd_back[k] := snd_back[k] - 1;
      snd_lpos[k] := 0;
    endif;
    if snd_phase = SND_CLOSED & streams_done() then
      end_burst();
    endif;

  case CLOSE_SHORT, CLOSE_LONG:
    b.kind := CLOSING;
    push_precoder(b);
    snd_phase := SND_CLOSED;
    snd_long := a = CLOSE_LONG;
    if streams_done() then
      end_burst();
    endif;

  case HEADER_BOTH, HEADER_ONE, HEADER_NONE:
    for j: car_t do
      if snd_phase = SND_OPEN & (snd_back[j] != 0 | snd_lpos[j] < NSC) then
        snd_back[j] := snd_back[j] + 1;
      else
        snd_back[j] := 0;
        snd_lpos[j] := 0;
      endif;
    endfor;
    snd_sym := (snd_sym + 1) % NSYM;
    snd_en[0] := a != HEADER_NONE;
    snd_en[1] := a = HEADER_BOTH;
    for j: car_t do
      snd_prec[j] := 0;
    endfor;
    snd_phase := SND_OPEN;
    snd_long := false;
    b.kind := HEADER;
    b.sym  := snd_sym;
    b.en   := snd_en;
    b.pre  := pre;
    push_precoder(b);
  endswitch;
end;

-- ----------------------------------------------------------------------------
-- Core side
-- ----------------------------------------------------------------------------

procedure clear_core();
begin
  undefine pq;
  pq_count := 0;
  undefine lq;
  for k: car_t do
    lq_count[k] := 0;
  endfor;
  ld_state := LD_IDLE;
  undefine ld_car;
  undefine ld_sub;
  undefine ld_keep;
  for i: base_t do
    free[i] := i;
  endfor;
  free_count := NBASE;
  undefine tok;
  tok_count := 0;
  undefine pub;
  for i: 0..1 do
    pub_valid[i] := false;
  endfor;
  undefine drain_base;
  drain_timer := 0;
  undefine use_base;
  use_timer := 0;
  undefine sram;
  for k: car_t do
    sh_state[k] := SH_EMPTY;
    act_valid[k] := false;
  endfor;
  undefine sh_base;
  undefine sh_rec;
  undefine sh_fresh;
  undefine act_base;
  undefine act_rec;
  undefine act_fresh;
  seq_n := 0;
  seq_busy := 0;
  tgt_tok := 0;
  tgt_rec := 0;
  last_valid := false;
  undefine last_sym;
end;

-- published completion count of token i (0 head, 1 next)
function published(i: 0..1; k: car_t): 0..NSB;
begin
  if PUB_LAG = 1 then
    if !pub_valid[i] then
      return 0;
    endif;
    return pub[i][k];
  endif;
  if i >= tok_count then
    return 0;
  endif;
  return tok[i].count[k];
end;

function record_fresh_a(k: car_t; b: base_t; r: sub_t): boolean;
begin
  if r = 0 then
    return sram[k][b].w0;
  endif;
  return sram[k][b].w1hi;
end;

function record_fresh_b(k: car_t; b: base_t; r: sub_t): boolean;
begin
  if r = 0 then
    return sram[k][b].w1lo;
  endif;
  return sram[k][b].w2;
end;

function slot_ready(): boolean;
var h: token_t;
begin
  if seq_busy != 0 | tok_count = 0 then
    return false;
  endif;
  h := tok[0];
  for k: car_t do
    if seq_n % SIZE = 0 & sh_state[k] != SH_FULL then
      return false;
    endif;
    if lq_count[k] = 0 then
      return false;
    endif;
  endfor;
  if seq_n >= NSC - h.pre & tok_count < 2 & !h.closed then
    return false;
  endif;
  return true;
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
  lq_count[k] := lq_count[k] - 1;
end;

procedure pop_precoder();
begin
  for i: 0..PCAP-1 do
    if i + 1 < pq_count then
      pq[i] := pq[i+1];
    else
      undefine pq[i];
    endif;
  endfor;
  pq_count := pq_count - 1;
end;

procedure core_cycle();
var port   : array [car_t] of boolean;
    start  : boolean;
    h      : token_t;
    b      : pbeat_t;
    t      : token_t;
    f      : nbase_t;
    s      : sub_t;
    ret    : boolean;
begin
  -- decisions on the state at the start of the cycle
  start := slot_ready();
  ret := drain_timer = 1;

  -- prefetch reads, ahead of the loader on the lane SRAM
  for k: car_t do
    port[k] := false;
    switch sh_state[k]
    case SH_EMPTY:
      if tgt_tok < tok_count then
        if published(tgt_tok, k) > tgt_rec then
          sh_base[k]  := tok[tgt_tok].base;
          sh_rec[k]   := tgt_rec;
          sh_fresh[k] := record_fresh_a(k, sh_base[k], tgt_rec);
          sh_state[k] := SH_WORD_A;
          port[k] := true;
        endif;
      endif;
    case SH_WORD_A:
      sh_fresh[k] := sh_fresh[k] & record_fresh_b(k, sh_base[k], sh_rec[k]);
      sh_state[k] := SH_WORD_B;
      port[k] := true;
    case SH_WORD_B:
      sh_state[k] := SH_FULL;
    case SH_FULL:
    endswitch;
  endfor;

  -- register copies for the next cycle
  if PUB_LAG = 1 then
    for i: 0..1 do
      if i < tok_count then
        pub_valid[i] := true;
        pub[i] := tok[i].count;
      else
        pub_valid[i] := false;
        undefine pub[i];
      endif;
    endfor;
  endif;

  -- loader
  switch ld_state
  case LD_IDLE:
    if pq_count > 0 then
      b := pq[0];
      switch b.kind
      case HEADER:
        -- a base returned in this cycle is not seen before the next one
        if free_count > 0 then
          pop_precoder();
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
          if use_timer != 0 & use_base = t.base then
            error "free list holds a set whose last slot is in flight";
          endif;
          for i: 0..NBASE-1 do
            if i < tok_count then
              if tok[i].base = t.base then
                error "free list holds a base of a live token";
              endif;
            endif;
          endfor;
          t.sym := b.sym;
          t.en  := b.en;
          t.pre := b.pre;
          t.closed := false;
          for k: car_t do
            t.count[k] := 0;
          endfor;
          tok[tok_count] := t;
          tok_count := tok_count + 1;
          for k: car_t do
            sram[k][t.base].w0   := false;
            sram[k][t.base].w1lo := false;
            sram[k][t.base].w1hi := false;
            sram[k][t.base].w2   := false;
          endfor;
        endif;
      case PRECODER:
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
        ld_car := b.car;
        ld_sub := b.sub;
        ld_state := LD_FULL;
      case CLOSING:
        pop_precoder();
        if tok_count > 0 then
          tok[tok_count-1].closed := true;
        endif;
      endswitch;
    endif;

  case LD_FULL:
    if !port[ld_car] then
      f := tok_count - 1;
      if drain_timer != 0 & drain_base = tok[f].base then
        error "loader writes a draining set";
      endif;
      if ld_sub = 0 then
        sram[ld_car][tok[f].base].w0 := true;
      else
        sram[ld_car][tok[f].base].w2 := true;
      endif;
      ld_state := LD_READ;
    endif;

  case LD_READ:
    if !port[ld_car] then
      f := tok_count - 1;
      if ld_sub = 0 then
        ld_keep := sram[ld_car][tok[f].base].w1hi;
      else
        ld_keep := sram[ld_car][tok[f].base].w1lo;
      endif;
      ld_state := LD_MERGE;
    endif;

  case LD_MERGE:
    if !port[ld_car] then
      f := tok_count - 1;
      if drain_timer != 0 & drain_base = tok[f].base then
        error "loader writes a draining set";
      endif;
      if ld_sub = 0 then
        sram[ld_car][tok[f].base].w1lo := true;
        sram[ld_car][tok[f].base].w1hi := ld_keep;
      else
        sram[ld_car][tok[f].base].w1hi := true;
        sram[ld_car][tok[f].base].w1lo := ld_keep;
      endif;
      tok[f].count[ld_car] := ld_sub + 1;
      ld_state := LD_IDLE;
      undefine ld_car;
      undefine ld_sub;
      undefine ld_keep;
    endif;
  endswitch;

  -- token return
  if use_timer != 0 then
    use_timer := use_timer - 1;
    if use_timer = 0 then
      undefine use_base;
    endif;
  endif;
  if drain_timer != 0 then
    drain_timer := drain_timer - 1;
  endif;
  if ret then
    free[free_count] := drain_base;
    free_count := free_count + 1;
    undefine drain_base;
  endif;

  -- slot sequencer
  if seq_busy != 0 then
    seq_busy := seq_busy - 1;
  endif;
  if start then
    h := tok[0];
    s := seq_n / SIZE;
    for k: car_t do
      if lq[k][0].sym != h.sym | lq[k][0].rb != seq_n then
        error "layer beat not expected by the reader";
      endif;
      pop_layer(k);
    endfor;

    if seq_n % SIZE = 0 then
      for k: car_t do
        if sh_rec[k] != s then
          error "shadow holds the wrong record";
        endif;
        act_valid[k] := true;
        act_base[k]  := sh_base[k];
        act_rec[k]   := sh_rec[k];
        act_fresh[k] := sh_fresh[k];
        sh_state[k]  := SH_EMPTY;
        undefine sh_base[k];
        undefine sh_rec[k];
        undefine sh_fresh[k];
      endfor;
      if s + 1 < NSB then
        tgt_tok := 0;
        tgt_rec := s + 1;
      else
        tgt_tok := 1;
        tgt_rec := 0;
      endif;
    endif;

    -- a disabled carrier's record is kept in step
    for k: car_t do
      if act_base[k] != h.base | act_rec[k] != s then
        error "slot uses a record of another set or subband";
      endif;
      if h.en[k] & !act_fresh[k] then
        error "slot uses a stale record";
      endif;
    endfor;

    seq_busy := SLOT - 1;
    if seq_n + 1 < NSC then
      seq_n := seq_n + 1;
    else
      -- last slot starts: pop the head, its base returns RETURN_DELAY cycles on
      if last_valid then
        if h.sym != (last_sym + 1) % NSYM then
          error "tokens consumed out of header order";
        endif;
      endif;
      last_valid := true;
      last_sym := h.sym;
      assert drain_timer = 0 "two sets draining";
      drain_base := h.base;
      drain_timer := RETURN_DELAY;
      use_base := h.base;
      use_timer := SLOT;
      for i: 0..NBASE-1 do
        if i + 1 < tok_count then
          tok[i] := tok[i+1];
        else
          undefine tok[i];
        endif;
      endfor;
      tok_count := tok_count - 1;
      for k: car_t do
        undefine sram[k][h.base];
      endfor;
      seq_n := 0;
      tgt_tok := 0;
      for k: car_t do
        act_valid[k] := false;
        undefine act_base[k];
        undefine act_rec[k];
        undefine act_fresh[k];
      endfor;
    endif;
  endif;
end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------

startstate "reset"
begin
  snd_phase := SND_IDLE;
  snd_long := false;
  snd_sym := NSYM - 1;
  undefine snd_en;
  undefine snd_prec;
  undefine snd_lpos;
  for k: car_t do
    snd_back[k] := 0;
  endfor;
  clear_core();
  resets_left := RESETS;
end;

-- ----------------------------------------------------------------------------
-- One rule per clock cycle, with the sender's choice for that cycle
-- ----------------------------------------------------------------------------

ruleset a: action_t; pre: pre_t do
  rule "cycle"
    action_allowed(a)
    & (pre = 0 | a = HEADER_BOTH | a = HEADER_ONE | a = HEADER_NONE)
  ==>
  begin
    if a = RESET then
      -- both sides restart at the next set header
      clear_core();
      end_burst();
      snd_long := false;
      resets_left := resets_left - 1;
    else
      core_cycle();
      sender(a, pre);
    endif;
  end;
endruleset;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "every base is free, held by one token or draining"
  free_count + tok_count + (drain_timer != 0 ? 1 : 0) = NBASE
  & forall b: base_t do
      exists i: 0..NBASE-1 do i < free_count & free[i] = b endexists
      | exists i: 0..NBASE-1 do i < tok_count & tok[i].base = b endexists
      | (drain_timer != 0 & drain_base = b)
    endforall;

invariant "tokens in the FIFO are in header order"
  forall i: 0..NBASE-2 do
    i + 1 < tok_count -> tok[i+1].sym = (tok[i].sym + 1) % NSYM
  endforall;

invariant "loader writes only the fill set"
  ld_state != LD_IDLE -> tok_count > 0;
