-- Issue pipeline of one pseudo-channel, cycle by cycle, from the input register to the TSV outputs.

const
  BANKS: 2;                     -- one bank per activate group
  QUEUE_DEPTH: 2;
  PAIR_DEPTH: 2;
  RING_SLOTS: QUEUE_DEPTH + 1;
  TAGS: 2;

  -- timing parameters in cycles
  T_RCD: 2;
  T_RAS: 2;
  T_RP: 2;
  T_WR: 2;
  T_RTP: 1;
  T_FAW: 2;
  T_CCD: 1;
  T_RTW: 2;
  T_WTR: 2;
  T_RFC: 2;
  T_MAX: 2;                     -- largest of the above

  CREDIT_LIMIT: 2;
  CREDIT_USE: 1;                -- credits one activate takes
  WL_MIN: 1;                    -- write data latency the host keeps, in cycles after its WR
  WL_MAX: 2;

  -- Rule choices and host contract lines. The committed values are those
  -- under which the model passes; each false value reproduces a
  -- counterexample listed in doc/models.rst.
  HOST_PRE_AFTER_GROUPS: true;  -- PRE at least tRAS + (groups - 1) x tFAW after an AB ACT
  HOST_ACT_AFTER_GROUPS: true;  -- AB ACT at least groups x tFAW after the previous AB ACT
  HOST_WR_AFTER_SWAP: true;     -- first AB-PIM WR after a swap once the staged reads before it have left
  READ_WAITS_FOR_EARLIER: true; -- a staged read waits only for WRs taken before it
  WRITE_BUFFER: true;           -- a beat that meets a read of its half waits in the write buffer

  COLUMN_DELAY: T_RCD + (BANKS - 1) * T_FAW;
  STALL_LIMIT: WL_MAX;          -- cycles the head may wait under the host contract

  -- counters of cycles since an event stop at the largest wait they serve
  ACT_SAT: 2;                   -- tRCD, tRAS, tFAW
  PRE_SAT: T_RP;
  RD_SAT: 2;                    -- tRTW, tRTP, tCCD
  WR_SAT: 2;                    -- tWTR, tWR, tCCD
  REF_SAT: T_RFC;
  HOST_ACT_SAT: 4;              -- COLUMN_DELAY, tRAS + tFAW, 2 x tFAW

type
  bank_t: 0..BANKS-1;
  half_t: 0..1;
  slot_t: 0..RING_SLOTS-1;
  bit_t: 0..1;
  tag_t: 0..TAGS-1;
  op_t: enum {ACT, PRE, RD, WR, REF, MRW};
  mode_t: enum {AB, ABPIM};
  wait_t: 0..T_MAX;
  count_t: 0..HOST_ACT_SAT;

  input_t: record
    op: op_t;
    staged: boolean;            -- AB-PIM column command whose micro-op takes a staged operand
    data: bit_t;                -- WR: value of its data beat
    tag: tag_t;
    mode: mode_t;               -- MRW
    swap: boolean;              -- MRW
  end;

  command_t: record
    op: op_t;
    pim: boolean;
    staged: boolean;
    half: half_t;               -- staged read: drain half at decode
    slot: slot_t;               -- AB WR
    data: bit_t;                -- AB WR
    tag: tag_t;
    snap: bit_t;                -- staged read: last value written to its half by earlier WRs
    ahead: 0..PAIR_DEPTH;       -- pairing places still to pop before it may issue
    relax: boolean;             -- staged read: a later WR has been paired to its half
  end;

  pair_t: record
    ring: boolean;              -- AB WR, its beat goes to the ring
    half: half_t;               -- AB-PIM WR
    slot: slot_t;               -- AB WR
    data: bit_t;
  end;

  wire_t: record
    op: op_t;
    bank: bank_t;               -- ACT: activated bank
    tag: tag_t;
  end;

  beat_t: record
    data: bit_t;
    age: 1..WL_MAX;               -- cycles after its WR at the next edge
  end;

var
  -- FRONT END
  in_valid: boolean;
  in_reg: input_t;
  dec_valid: boolean;
  dec: command_t;
  mode: mode_t;
  fill: half_t;
  ring_next: slot_t;

  -- QUEUE
  queue: array [0..QUEUE_DEPTH-1] of command_t;
  queue_count: 0..QUEUE_DEPTH;
  group: bank_t;
  stall: 0..STALL_LIMIT;        -- cycles the present head has waited

  -- WRITE DATA, STAGING AND RING
  beat_valid: boolean;
  beat_data: bit_t;
  pairs: array [0..PAIR_DEPTH-1] of pair_t;
  pair_count: 0..PAIR_DEPTH;
  buffer_valid: boolean;
  buffer: pair_t;
  staging: array [half_t] of bit_t;        -- one entry stands for every AB-PIM entry of the half
  ring: array [slot_t] of bit_t;
  ring_busy: array [slot_t] of boolean;    -- held by a queued WR whose operand is not yet read
  expect: array [half_t] of bit_t;         -- value of the last AB-PIM WR taken to each half

  -- ISSUE
  bank_open: array [bank_t] of boolean;
  col_wait: array [bank_t] of wait_t;
  pre_wait: array [bank_t] of wait_t;
  act_wait: array [bank_t] of wait_t;
  ccd_wait: wait_t;
  rtw_wait: wait_t;
  wtr_wait: wait_t;
  rfc_wait: wait_t;
  faw_wait: wait_t;
  credits: 0..CREDIT_LIMIT;

  -- CHECKER ON THE ISSUE STREAM
  -- The operand, encode and output stages never stall, so the stream seen
  -- here reaches the TSV outputs three edges later with the same spacing.
  since_act: array [bank_t] of 0..ACT_SAT;
  since_pre: 0..PRE_SAT;
  since_rd: 0..RD_SAT;
  since_wr: 0..WR_SAT;
  since_ref: 0..REF_SAT;
  out_tag: tag_t;               -- tag of the next command expected on the outputs

  -- HOST
  host_open: boolean;
  host_act: 0..HOST_ACT_SAT;
  host_pre: 0..PRE_SAT;
  host_rd: 0..RD_SAT;
  host_wr: 0..WR_SAT;
  host_ref: 0..REF_SAT;
  host_tag: tag_t;
  owed: array [0..PAIR_DEPTH-1] of beat_t;
  owed_count: 0..PAIR_DEPTH;

-- FUNCTIONS AND PROCEDURES

function down(w: wait_t): wait_t;
begin
  if w = 0 then return 0; else return w - 1; end;
end;

function load(n: 0..T_MAX): wait_t;
begin
  if n = 0 then return 0; else return n - 1; end;
end;

function up(s: count_t; limit: count_t): count_t;
begin
  if s >= limit then return limit; else return s + 1; end;
end;

function any_open(): boolean;
begin
  for b: bank_t do
    if bank_open[b] then return true; end;
  end;
  return false;
end;

function all_open(): boolean;
begin
  for b: bank_t do
    if !bank_open[b] then return false; end;
  end;
  return true;
end;

function pending(h: half_t): boolean;
begin
  for i: 0..PAIR_DEPTH-1 do
    if i < pair_count then
      if !pairs[i].ring then
        if pairs[i].half = h then
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

function pipeline_empty(): boolean;
begin
  return !in_valid & !dec_valid & queue_count = 0;
end;

-- a beat pairs at this edge, for the given staging half
function beat_lands(h: half_t): boolean;
begin
  if beat_valid & pair_count > 0 then
    if !pairs[0].ring then
      return pairs[0].half = h;
    end;
  end;
  return false;
end;

-- a read at this edge sees the buffer and the SRAM as they stand before it
function staged_value(h: half_t): bit_t;
begin
  if buffer_valid then
    if buffer.half = h then
      return buffer.data;
    end;
  end;
  return staging[h];
end;

-- CHECKER

procedure check_output(w: wire_t);
begin
  assert w.tag = out_tag "commands leave out of order";
  assert since_ref >= T_RFC "tRFC broken on the TSV stream";
  switch w.op
  case ACT:
    assert since_pre >= T_RP "tRP broken on the TSV stream";
    for b: bank_t do
      assert since_act[b] >= T_FAW "tFAW broken on the TSV stream";
    end;
    since_act[w.bank] := 0;
  case PRE:
    for b: bank_t do
      assert since_act[b] >= T_RAS "tRAS broken on the TSV stream";
    end;
    assert since_wr >= T_WR "tWR broken on the TSV stream";
    assert since_rd >= T_RTP "tRTP broken on the TSV stream";
    since_pre := 0;
  case RD, WR:
    for b: bank_t do
      assert since_act[b] >= T_RCD "tRCD broken on the TSV stream";
    end;
    assert since_rd >= T_CCD & since_wr >= T_CCD "tCCD broken on the TSV stream";
    if w.op = RD then
      assert since_wr >= T_WTR "tWTR broken on the TSV stream";
      since_rd := 0;
    else
      assert since_rd >= T_RTW "tRTW broken on the TSV stream";
      since_wr := 0;
    end;
  case REF:
    assert since_pre >= T_RP "tRP before REF broken on the TSV stream";
    since_ref := 0;
  case MRW:
    error "MRW on the TSV outputs";
  end;
  if w.op != ACT | w.bank = BANKS - 1 then
    out_tag := (w.tag + 1) % TAGS;
  end;
end;

-- PAIRING

-- Every waiting command counts the places ahead of it down. A staged read
-- whose earlier places have all popped is overtaken by a later WR to its half.
procedure pop_place(p: pair_t);
begin
  for i: 0..QUEUE_DEPTH-1 do
    if i < queue_count then
      if queue[i].ahead > 0 then
        queue[i].ahead := queue[i].ahead - 1;
      elsif queue[i].staged & !p.ring then
        if queue[i].half = p.half then queue[i].relax := true; end;
      end;
    end;
  end;
  if dec_valid then
    if dec.ahead > 0 then
      dec.ahead := dec.ahead - 1;
    elsif dec.staged & !p.ring then
      if dec.half = p.half then dec.relax := true; end;
    end;
  end;
end;

procedure write_half(p: pair_t; reading: boolean; read_half: half_t);
begin
  assert !(reading & read_half = p.half) "staging half read and written at one edge";
  staging[p.half] := p.data;
end;

-- ONE CLOCK EDGE

procedure edge(send: boolean; c: input_t; beat: boolean; pulse: boolean);
var head: command_t;
    issue: boolean;
    done: boolean;
    w: wire_t;
    read_half: half_t;
    reading: boolean;
    ring_read: boolean;
    p: pair_t;
    pairing: boolean;
    landing: boolean;
    keep: boolean;
    n: command_t;
    enter: boolean;
    used: 0..CREDIT_USE;
begin
  -- issue decision on registered state
  issue := false;
  done := false;
  reading := false;
  ring_read := false;
  used := 0;
  if queue_count > 0 & rfc_wait = 0 then
    head := queue[0];
    switch head.op
    case ACT:
      if group = 0 then
        assert !any_open() "PROTOCOL: ACT discarded under the host contract";
      end;
      if act_wait[group] = 0 & faw_wait = 0 & credits >= CREDIT_USE then
        issue := true;
        done := (group = BANKS - 1);
      end;
    case PRE:
      issue := true;
      for b: bank_t do
        if pre_wait[b] != 0 then issue := false; end;
      end;
      done := issue;
    case RD, WR:
      assert all_open() "PROTOCOL: column command discarded under the host contract";
      issue := ccd_wait = 0;
      for b: bank_t do
        if col_wait[b] != 0 then issue := false; end;
      end;
      if head.op = RD & wtr_wait != 0 then issue := false; end;
      if head.op = WR & rtw_wait != 0 then issue := false; end;
      if head.staged then
        reading := true;
        read_half := head.half;
        if READ_WAITS_FOR_EARLIER then
          if head.ahead > 0 then issue := false; end;
        elsif pending(head.half) then
          issue := false;
        end;
        if WRITE_BUFFER then
          if buffer_valid & buffer.half = read_half & beat_lands(read_half) then
            issue := false;
          end;
        elsif beat_lands(read_half) then
          issue := false;
        end;
      end;
      if head.op = WR & !head.pim then
        ring_read := true;
        if head.ahead > 0 then issue := false; end;
      end;
      done := issue;
    case REF:
      assert !any_open() "PROTOCOL: REF discarded under the host contract";
      issue := true;
      for b: bank_t do
        if act_wait[b] != 0 then issue := false; end;
      end;
      done := issue;
    case MRW:
      error "MRW in the queue";
    end;
  end;
  reading := reading & issue;
  ring_read := ring_read & issue;

  -- staging read at this edge, and its operand
  if reading then
    assert head.ahead = 0 "staged read issued before an earlier WR was paired";
    if !head.relax & !isundefined(head.snap) then
      assert staged_value(head.half) = head.snap "staged read misses an earlier write";
    end;
  end;

  -- A head that waits longer than any timing rule needs is taken as a
  -- deadlock, which keeps the check a safety property.
  if queue_count > 0 & !issue then
    assert stall < STALL_LIMIT "head waits past the stall limit";
    stall := stall + 1;
  else
    stall := 0;
  end;

  -- scoreboards and timers
  for b: bank_t do
    col_wait[b] := down(col_wait[b]);
    pre_wait[b] := down(pre_wait[b]);
    act_wait[b] := down(act_wait[b]);
  end;
  ccd_wait := down(ccd_wait);
  rtw_wait := down(rtw_wait);
  wtr_wait := down(wtr_wait);
  rfc_wait := down(rfc_wait);
  faw_wait := down(faw_wait);
  if issue then
    w.op := head.op;
    w.tag := head.tag;
    switch head.op
    case ACT:
      w.bank := group;
      bank_open[group] := true;
      col_wait[group] := load(T_RCD);
      if load(T_RAS) > pre_wait[group] then pre_wait[group] := load(T_RAS); end;
      faw_wait := load(T_FAW);
      used := CREDIT_USE;
    case PRE:
      w.bank := 0;
      for b: bank_t do
        bank_open[b] := false;
        act_wait[b] := load(T_RP);
      end;
    case RD:
      w.bank := 0;
      ccd_wait := load(T_CCD);
      rtw_wait := load(T_RTW);
      for b: bank_t do
        if load(T_RTP) > pre_wait[b] then pre_wait[b] := load(T_RTP); end;
      end;
    case WR:
      w.bank := 0;
      ccd_wait := load(T_CCD);
      wtr_wait := load(T_WTR);
      for b: bank_t do
        if load(T_WR) > pre_wait[b] then pre_wait[b] := load(T_WR); end;
      end;
    case REF:
      w.bank := 0;
      rfc_wait := load(T_RFC);
    else
    end;
  end;

  -- checker
  for b: bank_t do since_act[b] := up(since_act[b], ACT_SAT); end;
  since_pre := up(since_pre, PRE_SAT);
  since_rd := up(since_rd, RD_SAT);
  since_wr := up(since_wr, WR_SAT);
  since_ref := up(since_ref, REF_SAT);
  if issue then
    check_output(w);
  end;

  -- credits: a pulse and a use in one cycle both count
  if pulse & credits - used < CREDIT_LIMIT then
    credits := credits - used + 1;
  else
    credits := credits - used;
  end;

  -- pairing: the beat in the input register meets the oldest waiting WR
  pairing := beat_valid & pair_count > 0;
  landing := false;
  assert pairing | !beat_valid "write data beat ignored";
  if pairing then
    p := pairs[0];
    assert p.data = beat_data "write data paired with another WR";
    for i: 0..PAIR_DEPTH-2 do pairs[i] := pairs[i + 1]; end;
    undefine pairs[PAIR_DEPTH-1];
    pair_count := pair_count - 1;
    pop_place(p);
    if p.ring then
      ring[p.slot] := p.data;
    else
      landing := true;
    end;
  end;

  -- The operand register loads the ring slot one edge after issue, so the
  -- WR sees a beat written to its slot at the issue edge and no later one.
  if ring_read then
    assert ring[head.slot] = head.data "AB WR reads data of another WR";
    ring_busy[head.slot] := false;
    undefine ring[head.slot];
  end;

  -- staging write: a read keeps its half's port, and the beat that meets it
  -- waits in the buffer until the half is free
  if WRITE_BUFFER then
    keep := buffer_valid & reading & read_half = buffer.half;
    if buffer_valid & !keep then
      write_half(buffer, reading, read_half);
    end;
    if landing then
      if (reading & read_half = p.half) | (buffer_valid & buffer.half = p.half) then
        assert !keep "two beats wait for one staging half";
        buffer := p;
        keep := true;
      else
        write_half(p, reading, read_half);
      end;
    end;
    buffer_valid := keep;
    if !keep then undefine buffer; end;
  elsif landing then
    write_half(p, reading, read_half);
  end;

  if beat then
    beat_valid := true;
    beat_data := owed[0].data;
  else
    beat_valid := false;
    undefine beat_data;
  end;

  -- queue: the head leaves, then the decoded command enters and an AB WR
  -- takes its ring slot
  if done then
    for i: 0..QUEUE_DEPTH-2 do queue[i] := queue[i + 1]; end;
    undefine queue[QUEUE_DEPTH-1];
    queue_count := queue_count - 1;
    group := 0;
  elsif issue then
    group := group + 1;
  end;
  if dec_valid then
    assert queue_count < QUEUE_DEPTH "OVERFLOW under the host contract";
    if dec.op = WR & !dec.pim then
      assert !ring_busy[dec.slot] "ring slot given while still in use";
      ring_busy[dec.slot] := true;
      ring_next := (ring_next + 1) % RING_SLOTS;
    end;
    queue[queue_count] := dec;
    queue_count := queue_count + 1;
  end;

  -- decode
  undefine n;
  enter := false;
  if in_valid then
    if in_reg.op = MRW then
      if in_reg.swap then fill := 1 - fill; end;
      mode := in_reg.mode;
    else
      enter := true;
      n.op := in_reg.op;
      n.tag := in_reg.tag;
      n.pim := (mode = ABPIM);
      n.staged := (mode = ABPIM) & in_reg.staged;
      n.ahead := 0;
      if n.staged then
        n.half := 1 - fill;
        if isundefined(expect[n.half]) then
          undefine n.snap;
        else
          n.snap := expect[n.half];
        end;
        n.ahead := pair_count;
        n.relax := false;
      end;
      if in_reg.op = WR then
        assert pair_count < PAIR_DEPTH "PAIRING under the host contract";
        p.data := in_reg.data;
        p.ring := (mode = AB);
        if mode = ABPIM then
          p.half := fill;
          undefine p.slot;
          expect[fill] := in_reg.data;
        else
          undefine p.half;
          p.slot := ring_next;
          n.slot := ring_next;
          n.data := in_reg.data;
          n.ahead := pair_count + 1;
        end;
        pairs[pair_count] := p;
        pair_count := pair_count + 1;
      end;
    end;
  end;
  dec_valid := enter;
  if enter then dec := n; else undefine dec; end;

  -- input register
  in_valid := send;
  if send then
    in_reg := c;
  else
    undefine in_reg;
  end;

  -- host bookkeeping, counted as cycles before the next edge
  host_act := up(host_act, HOST_ACT_SAT);
  host_pre := up(host_pre, PRE_SAT);
  host_rd := up(host_rd, RD_SAT);
  host_wr := up(host_wr, WR_SAT);
  host_ref := up(host_ref, REF_SAT);
  if beat then
    for i: 0..PAIR_DEPTH-2 do owed[i] := owed[i + 1]; end;
    undefine owed[PAIR_DEPTH-1];
    owed_count := owed_count - 1;
  end;
  for i: 0..PAIR_DEPTH-1 do
    if i < owed_count then owed[i].age := owed[i].age + 1; end;
  end;
  if send then
    if c.op != MRW then
      host_tag := (host_tag + 1) % TAGS;
    end;
    switch c.op
    case ACT:
      host_open := true;
      host_act := 1;
    case PRE:
      host_open := false;
      host_pre := 1;
    case RD:
      host_rd := 1;
    case WR:
      host_wr := 1;
      owed[owed_count].data := c.data;
      owed[owed_count].age := 1;
      owed_count := owed_count + 1;
    case REF:
      host_ref := 1;
    else
    end;
  end;

  -- tags restart whenever nothing is in flight
  if pipeline_empty() then
    host_tag := 0;
    out_tag := 0;
  end;
end;

-- HOST CONTRACT

function host_mode(): mode_t;
begin
  if in_valid then
    if in_reg.op = MRW then return in_reg.mode; end;
  end;
  return mode;
end;

function host_fill(): half_t;
begin
  if in_valid then
    if in_reg.op = MRW & in_reg.swap then return 1 - fill; end;
  end;
  return fill;
end;

-- Decoded and queued staged reads of a half, which a new AB-PIM WR into it
-- must let go first. A command in the input register was sent in the host's
-- present fill half, so it never counts.
function staged_in_flight(h: half_t): boolean;
begin
  for i: 0..QUEUE_DEPTH-1 do
    if i < queue_count then
      if queue[i].staged & queue[i].half = h then return true; end;
    end;
  end;
  if dec_valid then
    if dec.staged & dec.half = h then return true; end;
  end;
  return false;
end;

-- credits that AB ACTs already sent still have to take
function credits_owed(): 0..4 * BANKS * CREDIT_USE;
var n: 0..4 * BANKS * CREDIT_USE;
begin
  n := 0;
  for i: 0..QUEUE_DEPTH-1 do
    if i < queue_count then
      if queue[i].op = ACT then
        if i = 0 then n := n + (BANKS - group) * CREDIT_USE; else n := n + BANKS * CREDIT_USE; end;
      end;
    end;
  end;
  if dec_valid then
    if dec.op = ACT then n := n + BANKS * CREDIT_USE; end;
  end;
  if in_valid then
    if in_reg.op = ACT then n := n + BANKS * CREDIT_USE; end;
  end;
  return n;
end;

function host_allows(op: op_t): boolean;
var col: count_t;
begin
  if op != MRW & host_ref < T_RFC then return false; end;
  if host_rd < host_wr then col := host_rd; else col := host_wr; end;
  switch op
  case ACT:
    return !host_open & host_pre >= T_RP & credits >= BANKS * CREDIT_USE + credits_owed()
           & (HOST_ACT_AFTER_GROUPS -> host_act >= BANKS * T_FAW);
  case PRE:
    return host_act >= T_RAS & host_wr >= T_WR & host_rd >= T_RTP
           & (HOST_PRE_AFTER_GROUPS -> host_act >= T_RAS + (BANKS - 1) * T_FAW);
  case RD:
    return host_open & host_act >= COLUMN_DELAY & col >= T_CCD & host_wr >= T_WTR;
  case WR:
    if HOST_WR_AFTER_SWAP & host_mode() = ABPIM & staged_in_flight(host_fill()) then
      return false;
    end;
    return host_open & host_act >= COLUMN_DELAY & col >= T_CCD & host_rd >= T_RTW
           & owed_count < PAIR_DEPTH;
  case REF:
    return !host_open & host_pre >= T_RP;
  case MRW:
    return true;
  end;
end;

ruleset op: op_t; staged: boolean; data: bit_t; next: mode_t; swap: boolean;
        beat: boolean; pulse: boolean do
  rule "clock edge with a command"
    host_allows(op)
    & (op = WR | data = 0)
    & (op = MRW -> next != host_mode() | swap)
    & (op != MRW -> next = AB & !swap)
    & (staged -> (op = RD | op = WR) & host_mode() = ABPIM)
    & (beat -> owed_count > 0 & owed[0].age >= WL_MIN)
    & (!beat & owed_count > 0 -> owed[0].age < WL_MAX)
  ==>
  var c: input_t;
  begin
    c.op := op;
    c.staged := staged;
    c.data := data;
    c.tag := host_tag;
    if op = MRW then
      c.mode := next;
      c.swap := swap;
    else
      undefine c.mode;
      undefine c.swap;
    end;
    edge(true, c, beat, pulse);
  end;
end;

ruleset beat: boolean; pulse: boolean do
  rule "clock edge without a command"
    (beat -> owed_count > 0 & owed[0].age >= WL_MIN)
    & (!beat & owed_count > 0 -> owed[0].age < WL_MAX)
  ==>
  var c: input_t;
  begin
    undefine c;
    edge(false, c, beat, pulse);
  end;
end;

-- RESET

startstate
begin
  in_valid := false;
  undefine in_reg;
  dec_valid := false;
  undefine dec;
  mode := AB;
  fill := 0;
  ring_next := 0;
  undefine queue;
  queue_count := 0;
  group := 0;
  stall := 0;
  beat_valid := false;
  undefine beat_data;
  undefine pairs;
  pair_count := 0;
  buffer_valid := false;
  undefine buffer;
  undefine staging;
  undefine ring;
  for s: slot_t do
    ring_busy[s] := false;
  end;
  undefine expect;
  for b: bank_t do
    bank_open[b] := false;
    col_wait[b] := 0;
    pre_wait[b] := 0;
    act_wait[b] := 0;
    since_act[b] := ACT_SAT;
  end;
  ccd_wait := 0;
  rtw_wait := 0;
  wtr_wait := 0;
  rfc_wait := 0;
  faw_wait := 0;
  credits := 0;
  since_pre := PRE_SAT;
  since_rd := RD_SAT;
  since_wr := WR_SAT;
  since_ref := REF_SAT;
  out_tag := 0;
  host_open := false;
  host_act := HOST_ACT_SAT;
  host_pre := PRE_SAT;
  host_rd := RD_SAT;
  host_wr := WR_SAT;
  host_ref := REF_SAT;
  host_tag := 0;
  undefine owed;
  owed_count := 0;
end;
