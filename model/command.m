-- Command protocol of one pseudo-channel between host, block, standard path and banks.

const
  BANKS: 2;
  QUEUE_DEPTH: 2;
  PAIR_DEPTH: 2;                -- block WRs that may wait for data
  OWED_DEPTH: 3;                -- beats the host still owes, block and SB WRs
  RING_SLOTS: QUEUE_DEPTH + 1;
  STD_DEPTH: 2;
  TAGS: 4;

  -- Rule choices. The committed values are the rules that pass; each false
  -- value reproduces a counterexample listed in doc/models.rst.
  DATA_WHILE_PENDING: true;     -- write data is taken while a block WR waits for it, in any mode
  CLOSE_ON_ENTRY: true;         -- an accepted entry from SB marks every bank closed
  CLOSE_IN_COMMAND_ORDER: true; -- the marking acts as the next queued command reaches the head
  SLOT_AT_QUEUE_ENTRY: true;    -- an AB WR takes its ring slot only when the queue accepts it
  ENTRY_AFTER_STANDARD: true;   -- host sends an entering write only after its SB commands have reached the banks
  OTHER_MRW_IN_SB_ONLY: true;   -- host sends MRWs to other mode registers only in SB mode

type
  bank_t: 0..BANKS-1;
  mode_t: enum {SB, AB, ABPIM};
  op_t: enum {ACT, PRE, PREA, RD, WR, REF, MRW};  -- MRW: another mode register, standard path only
  tag_t: 0..TAGS-1;
  slot_t: 0..RING_SLOTS-1;
  bit_t: 0..1;
  mask_t: array [bank_t] of boolean;

  command_t: record
    op: op_t;
    bank: bank_t;
    tag: tag_t;
    pim: boolean;               -- decoded in AB-PIM mode
    slot: slot_t;               -- AB WR only
    data: bit_t;                -- WR only, value the host will send
    waits: boolean;             -- AB WR only, its beat is still to be paired
    close: boolean;             -- marks every bank closed as it reaches the head
  end;

  wire_t: record                -- one command on the TSV bus
    op: op_t;
    mask: mask_t;
    tag: tag_t;
    pim: boolean;
    opnd: bit_t;                -- AB WR only
    data: bit_t;                -- AB WR only, value its WR named
  end;

  beat_t: record
    data: bit_t;
    block: boolean;             -- belongs to a WR taken in AB or AB-PIM mode
  end;

  pair_t: record
    ring: boolean;
    dropped: boolean;           -- AB WR dropped with OVERFLOW, its beat is discarded
    slot: slot_t;
    owner: tag_t;               -- queued AB WR that waits for this place
    data: bit_t;
  end;

var
  -- HOST
  host_open: array [bank_t] of boolean;
  host_drain: boolean;          -- a leaving write was sent, own has not yet been seen low
  host_tag: tag_t;
  owed: array [0..OWED_DEPTH-1] of beat_t;
  owed_count: 0..OWED_DEPTH;

  -- BLOCK
  mode: mode_t;
  open_map: mask_t;
  queue: array [0..QUEUE_DEPTH-1] of command_t;
  queue_count: 0..QUEUE_DEPTH;
  group: 0..BANKS-1;            -- activates already issued for the head ACT
  pairs: array [0..PAIR_DEPTH-1] of pair_t;
  pair_count: 0..PAIR_DEPTH;
  ring_next: slot_t;
  ring_busy: array [slot_t] of boolean;
  ring: array [slot_t] of bit_t;      -- AB WR data, apart from staging
  score_open: mask_t;
  close_pending: boolean;       -- an accepted entry waits for the next queued command
  out: wire_t;
  out_valid: boolean;
  own: boolean;

  -- STANDARD PATH
  standard: array [0..STD_DEPTH-1] of wire_t;
  standard_count: 0..STD_DEPTH;

  -- BANKS
  bank_open: mask_t;
  last_tag: tag_t;

-- FUNCTIONS AND PROCEDURES

function all_closed(m: mask_t): boolean;
begin
  for b: bank_t do
    if m[b] then
      return false;
    end;
  end;
  return true;
end;

function all_open(m: mask_t): boolean;
begin
  for b: bank_t do
    if !m[b] then
      return false;
    end;
  end;
  return true;
end;

function owes_sb_data(): boolean;
begin
  for i: 0..OWED_DEPTH-1 do
    if i < owed_count & !owed[i].block then
      return true;
    end;
  end;
  return false;
end;

function owed_block_beats(): 0..OWED_DEPTH;
var n: 0..OWED_DEPTH;
begin
  n := 0;
  for i: 0..OWED_DEPTH-1 do
    if i < owed_count & owed[i].block then
      n := n + 1;
    end;
  end;
  return n;
end;

procedure owe(data: bit_t; block: boolean);
begin
  owed[owed_count].data := data;
  owed[owed_count].block := block;
  owed_count := owed_count + 1;
end;

-- BANKS

procedure deliver(w: wire_t);
begin
  assert (w.tag = last_tag | w.tag = (last_tag + 1) % TAGS) "commands reach the banks out of order";
  last_tag := w.tag;
  for b: bank_t do
    if w.mask[b] then
      switch w.op
      case ACT:
        assert !bank_open[b] "ACT to an open bank";
        bank_open[b] := true;
      case PRE, PREA:
        bank_open[b] := false;
      case RD, WR:
        assert bank_open[b] "column command to a closed bank";
      case REF:
        assert !bank_open[b] "REF to an open bank";
      case MRW:
      end;
    end;
  end;
  if !isundefined(w.data) then
    assert w.opnd = w.data "AB WR broadcasts data of another WR";
  end;
end;

-- Tags only matter relative to each other, so they restart whenever nothing is in flight.
procedure settle_tags();
begin
  if queue_count = 0 & !out_valid & standard_count = 0 then
    host_tag := 0;
    last_tag := TAGS - 1;
  end;
end;

-- HOST SENDS A COMMAND, BLOCK TAKES IT

procedure load_head();
begin
  if queue_count > 0 then
    if queue[0].close then
      for b: bank_t do score_open[b] := false; end;
      queue[0].close := false;
    end;
  end;
end;

procedure take(c: command_t; drop: boolean);
var w: wire_t;
    p: pair_t;
begin
  -- open-bank map, every mode
  switch c.op
  case ACT:
    if mode = SB then
      open_map[c.bank] := true;
    else
      for b: bank_t do open_map[b] := true; end;
    end;
  case PRE:
    if mode = SB then
      open_map[c.bank] := false;
    else
      for b: bank_t do open_map[b] := false; end;
    end;
  case PREA:
    for b: bank_t do open_map[b] := false; end;
  else
  end;

  if mode = SB | c.op = MRW then
    -- standard path
    w.op := c.op;
    for b: bank_t do
      w.mask[b] := (c.op = PREA | c.op = REF | c.op = MRW | b = c.bank);
    end;
    w.tag := c.tag;
    w.pim := false;
    undefine w.opnd;
    undefine w.data;
    standard[standard_count] := w;
    standard_count := standard_count + 1;
    if c.op = WR then
      owe(c.data, false);
    end;
    return;
  end;

  -- pairing place, pushed at decode
  if c.op = WR then
    assert pair_count < PAIR_DEPTH "PAIRING: WR taken while the pairing list is full";
    p.data := c.data;
    p.ring := (mode = AB);
    p.dropped := drop;
    undefine p.slot;
    undefine p.owner;
    if mode = AB & (!drop | !SLOT_AT_QUEUE_ENTRY) then
      assert !ring_busy[ring_next] "ring slot given while still in use";
      p.slot := ring_next;
      if !drop then
        p.owner := c.tag;
        ring_busy[ring_next] := true;
      end;
      ring_next := (ring_next + 1) % RING_SLOTS;
    end;
    pairs[pair_count] := p;
    pair_count := pair_count + 1;
    owe(c.data, true);
  end;
  if drop then
    return;
  end;

  -- micro-op queue
  queue[queue_count] := c;
  queue[queue_count].pim := (mode = ABPIM);
  queue[queue_count].close := close_pending;
  close_pending := false;
  if c.op = WR & mode = AB then
    queue[queue_count].slot := p.slot;
    queue[queue_count].waits := true;
  else
    undefine queue[queue_count].slot;
    undefine queue[queue_count].waits;
  end;
  if c.op != WR then
    undefine queue[queue_count].data;
  end;
  queue_count := queue_count + 1;
  if queue_count = 1 then
    load_head();
  end;
end;

function host_may_send(op: op_t; bank: bank_t; data: bit_t): boolean;
begin
  return (op = WR & mode = AB | data = 0)
    & (op = ACT | op = PRE | op = RD | op = WR | bank = 0)
    & (mode != SB -> bank = 0)
    & (mode = SB | op = MRW -> !host_drain & standard_count < STD_DEPTH)
    & (op = MRW -> !OTHER_MRW_IN_SB_ONLY & mode != SB)
    & (op = ACT -> (mode = SB & !host_open[bank]) | (mode != SB & all_closed(host_open)))
    & (op = RD | op = WR -> (mode = SB & host_open[bank]) | (mode != SB & all_open(host_open)))
    & (op = REF -> all_closed(host_open))
    & (op = WR -> owed_count < OWED_DEPTH)
    & (op = WR & mode != SB -> !owes_sb_data() & owed_block_beats() < PAIR_DEPTH);
end;

procedure host_command(op: op_t; bank: bank_t; data: bit_t; drop: boolean);
var c: command_t;
begin
  c.op := op;
  c.bank := bank;
  c.pim := false;
  c.data := data;
  undefine c.slot;
  undefine c.waits;
  c.close := false;
  if drop then
    undefine c.tag;
  else
    c.tag := host_tag;
    host_tag := (host_tag + 1) % TAGS;
  end;
  switch op
  case ACT:
    if mode = SB then
      host_open[bank] := true;
    else
      for b: bank_t do host_open[b] := true; end;
    end;
  case PRE:
    if mode = SB then
      host_open[bank] := false;
    else
      for b: bank_t do host_open[b] := false; end;
    end;
  case PREA:
    for b: bank_t do host_open[b] := false; end;
  else
  end;
  take(c, drop);
end;

ruleset op: op_t; bank: bank_t; data: bit_t do
  rule "host sends a command"
    host_may_send(op, bank, data)
    & (mode != SB & op != MRW -> queue_count < QUEUE_DEPTH)
  ==>
  begin
    host_command(op, bank, data, false);
  end;
end;

-- Outside the contract, so that the drop path is covered: an AB WR that
-- meets a full queue is dropped with OVERFLOW.
ruleset data: bit_t do
  rule "host sends an AB WR to a full queue"
    mode = AB & queue_count = QUEUE_DEPTH
    & host_may_send(WR, 0, data)
  ==>
  begin
    host_command(WR, 0, data, true);
  end;
end;

-- CONFIGURATION WRITE

-- A configuration write may follow a leaving one at once, since the drain
-- wait guards only the standard path.
ruleset next: mode_t do
  rule "host sends a configuration write"
    next != mode
    & (mode = SB -> all_closed(host_open) & (ENTRY_AFTER_STANDARD -> standard_count = 0))
  ==>
  begin
    if mode = SB then
      assert all_closed(open_map) "MODE_ENTRY: entry refused under the host contract";
      if CLOSE_ON_ENTRY then
        if CLOSE_IN_COMMAND_ORDER then
          close_pending := true;
        else
          for b: bank_t do score_open[b] := false; end;
        end;
      end;
      own := true;
      host_drain := false;
    elsif next = SB then
      host_drain := true;
    end;
    mode := next;
  end;
end;

-- WRITE DATA

rule "host sends a write data beat"
  owed_count > 0
==>
var beat: beat_t;
    taken: boolean;
begin
  beat := owed[0];
  for i: 0..OWED_DEPTH-2 do
    owed[i] := owed[i + 1];
  end;
  undefine owed[OWED_DEPTH-1];
  owed_count := owed_count - 1;

  if DATA_WHILE_PENDING then
    taken := pair_count > 0;
  else
    taken := mode != SB & pair_count > 0;
  end;

  if taken then
    assert beat.block "SB write data paired with a block WR";
    assert pairs[0].data = beat.data "write data paired with another WR";
    if pairs[0].ring & !pairs[0].dropped then
      ring[pairs[0].slot] := beat.data;
      for i: 0..QUEUE_DEPTH-1 do
        if i < queue_count then
          if queue[i].op = WR & !queue[i].pim & queue[i].tag = pairs[0].owner then
            queue[i].waits := false;
          end;
        end;
      end;
    elsif pairs[0].ring & !SLOT_AT_QUEUE_ENTRY then
      ring[pairs[0].slot] := beat.data;
    end;
    for i: 0..PAIR_DEPTH-2 do
      pairs[i] := pairs[i + 1];
    end;
    undefine pairs[PAIR_DEPTH-1];
    pair_count := pair_count - 1;
  else
    assert !beat.block "write data of a block WR ignored, the write is lost";
  end;
end;

-- ISSUE AT THE HEAD OF THE QUEUE

procedure pop();
begin
  for i: 0..QUEUE_DEPTH-2 do
    queue[i] := queue[i + 1];
  end;
  undefine queue[QUEUE_DEPTH-1];
  queue_count := queue_count - 1;
  load_head();
end;

rule "block issues the head"
  queue_count > 0 & !out_valid
  & (queue[0].op = WR & !queue[0].pim -> !queue[0].waits)
==>
var c: command_t;
begin
  c := queue[0];
  out.tag := c.tag;
  out.pim := c.pim;
  out.op := c.op;
  undefine out.opnd;
  undefine out.data;
  switch c.op
  case ACT:
    if group = 0 then
      assert all_closed(score_open) "PROTOCOL: ACT discarded, scoreboard shows an open bank";
    end;
    for b: bank_t do out.mask[b] := (b = group); end;
    score_open[group] := true;
    if group = BANKS - 1 then
      group := 0;
      pop();
    else
      group := group + 1;
    end;
  case PRE, PREA:
    for b: bank_t do out.mask[b] := true; end;
    for b: bank_t do score_open[b] := false; end;
    pop();
  case RD, WR:
    assert all_open(score_open) "PROTOCOL: column command discarded, scoreboard shows a closed bank";
    for b: bank_t do out.mask[b] := true; end;
    if c.op = WR & !c.pim then
      out.opnd := ring[c.slot];
      out.data := c.data;
      ring_busy[c.slot] := false;
      undefine ring[c.slot];
    end;
    pop();
  case REF:
    assert all_closed(score_open) "PROTOCOL: REF discarded, scoreboard shows an open bank";
    for b: bank_t do out.mask[b] := true; end;
    pop();
  case MRW:
    error "MRW in the micro-op queue";
  end;
  out_valid := true;
end;

-- TSV BUS

rule "block drives the TSV bus"
  out_valid
==>
begin
  assert own "block drives the bus without own";
  deliver(out);
  undefine out;
  out_valid := false;
  settle_tags();
end;

rule "standard path drives the TSV bus"
  standard_count > 0
==>
begin
  assert !own "standard path drives the bus while own is high";
  deliver(standard[0]);
  for i: 0..STD_DEPTH-2 do
    standard[i] := standard[i + 1];
  end;
  undefine standard[STD_DEPTH-1];
  standard_count := standard_count - 1;
  settle_tags();
end;

rule "own falls"
  own & mode = SB & queue_count = 0 & !out_valid
==>
begin
  own := false;
  host_drain := false;
end;

-- RESET

startstate
begin
  for b: bank_t do
    host_open[b] := false;
    open_map[b] := false;
    score_open[b] := false;
    bank_open[b] := false;
  end;
  close_pending := false;
  host_drain := false;
  host_tag := 0;
  undefine owed;
  owed_count := 0;
  mode := SB;
  undefine queue;
  queue_count := 0;
  group := 0;
  undefine pairs;
  pair_count := 0;
  ring_next := 0;
  for s: slot_t do
    ring_busy[s] := false;
  end;
  undefine ring;
  undefine out;
  out_valid := false;
  own := false;
  undefine standard;
  standard_count := 0;
  last_tag := TAGS - 1;
end;

-- PROPERTIES

invariant "own is high while the block drives"
  out_valid -> own;

invariant "own is high while commands are queued"
  queue_count > 0 -> own;

liveness "every command and beat can be delivered"
  queue_count = 0 & !out_valid & standard_count = 0 & owed_count = 0 & pair_count = 0;

liveness "own can fall"
  !own;
