const
  BANKS: 2;
  DEPTH: 2;
  REQUESTS: 3;
  RESETS: 1;
  FAULTS: 2;
  -- faults on a request's word: an injected id or bank flip, or an SRAM upset
  WORD_FAULTS: 1;

type
  bank_t: 0..BANKS-1;
  choice_t: 0..BANKS;
  -- a word filed under the other bank in the shadow makes that queue one word longer
  slot_t: 0..DEPTH+WORD_FAULTS-1;
  count_t: 0..DEPTH;
  fill_t: 0..DEPTH+WORD_FAULTS;
  stage_t: 0..1;
  tag_t: scalarset(REQUESTS);
  direction_t: 0..1;

  kind_t: enum { Idle, Column1, Column2, Flush, WalkDone };

  -- flipped: the id or write flag that the copy issues differs from the request's own
  -- stored: the same for the SRAM word that the walk reads, bad: that word fails its parity
  -- misfiled: at the shadow's input only, a bank bit flipped by fault injection
  word_t: record
    tag: tag_t;
    flipped: boolean;
    stored: boolean;
    bad: boolean;
    misfiled: boolean;
  end;

  -- bank and override are those of the notice; the bank is the queue's that held the word
  output_t: record
    kind: kind_t;
    tag: tag_t;
    flipped: boolean;
    bad: boolean;
    bank: bank_t;
    override: boolean;
  end;

  core_t: record
    word: array[bank_t] of array[slot_t] of word_t;
    live: array[bank_t] of fill_t;
    issued: array[bank_t] of fill_t;
    second: word_t;
    walk: boolean;
    walk_bank: bank_t;
    walk_offset: fill_t;
    notified: boolean;
    notified_bank: bank_t;
    -- holds a word filed under another bank than in the primary, until the walk's alignment
    skewed: boolean;
    out: output_t;
  end;

  -- pre-all is issued in the last cycle of WaitTimers, refresh in the last cycle of WaitRpa
  recovery_t: enum { Run, WaitTimers, WaitRpa, WaitRfc, FlushStart, Walk, Frozen };

  router_t: record
    ar: tag_t;
    aw: tag_t;
    credit: array[bank_t] of count_t;
    out: tag_t;
    booting: boolean;
    notice: tag_t;
    notice_flush: boolean;
    notice_bank: bank_t;
    notice_override: boolean;
  end;

  partition_t: record
    input: tag_t;
    shadow_input: array[stage_t] of word_t;
    retire: array[stage_t] of bank_t;
    issued: array[stage_t] of bank_t;
    halt: array[stage_t] of boolean;
    flush: array[stage_t] of boolean;
    align: array[stage_t] of boolean;
    pick: array[stage_t] of choice_t;
    -- fault injection armed on an id bit (1) or a bank bit (2)
    armed: 0..2;
    primary: core_t;
    shadow: core_t;
    delay: array[stage_t] of output_t;
    checked: output_t;
    blocked: boolean;
    layout: boolean;
    recovery: recovery_t;
  end;

  life_t: enum { Free, Waiting, Inside, Dropped };
  credit_t: enum { Held, Returned };

  -- ahead: accepted before that request, on the same bank and direction
  request_t: record
    life: life_t;
    bank: bank_t;
    write: direction_t;
    noticed: boolean;
    credit: credit_t;
    older: array[tag_t] of boolean;
    ahead: array[tag_t] of boolean;
  end;

var
  router: router_t;
  part: partition_t;
  request: array[tag_t] of request_t;
  -- the data path's latest request with an issue notice, per bank and direction; a request
  -- that ends leaves it undefined, so an override aimed at a finished request matches nothing
  latest: array[bank_t] of array[direction_t] of tag_t;
  resets_left: 0..RESETS;
  faults_left: 0..FAULTS;
  word_faults_left: 0..WORD_FAULTS;
  recovered: boolean;
  -- what the running walk passed: 1 a differing id or write flag, 2 the shadow's, 3 another
  -- order; completed holds it for one step after the walk ends
  walk_passed: 0..3;
  completed: 0..3;

-- helpers

procedure clear_output(var o: output_t);
begin
  o.kind := Idle;
  undefine o.tag;
  undefine o.flipped;
  undefine o.bad;
  undefine o.bank;
  undefine o.override;
end;

procedure clear_word(var w: word_t);
begin
  undefine w.tag;
  undefine w.flipped;
  undefine w.stored;
  undefine w.bad;
  undefine w.misfiled;
end;

procedure clear_core(var c: core_t);
begin
  for b: bank_t do
    for s: slot_t do
      clear_word(c.word[b][s]);
    end;
    c.live[b] := 0;
    c.issued[b] := 0;
  end;
  clear_word(c.second);
  c.walk := false;
  undefine c.walk_bank;
  undefine c.walk_offset;
  c.notified := false;
  undefine c.notified_bank;
  c.skewed := false;
  clear_output(c.out);
end;

procedure clear_request(var r: request_t);
begin
  r.life := Free;
  undefine r.bank;
  undefine r.write;
  r.noticed := false;
  r.credit := Held;
  for u: tag_t do
    r.older[u] := false;
    r.ahead[u] := false;
  end;
end;

procedure release(t: tag_t);
begin
  for b: bank_t do
    for d: direction_t do
      if !isundefined(latest[b][d]) then
        if latest[b][d] = t then
          undefine latest[b][d];
        end;
      end;
    end;
  end;
  clear_request(request[t]);
  for u: tag_t do
    request[u].older[t] := false;
    request[u].ahead[t] := false;
  end;
end;

-- a request reaches the fifo output, after every earlier one of its direction
procedure accept(t: tag_t; b: bank_t; d: direction_t);
begin
  request[t].life := Waiting;
  request[t].bank := b;
  request[t].write := d;
  for u: tag_t do
    if u != t & request[u].life != Free then
      if request[u].bank = b & request[u].write = d then
        request[u].ahead[t] := true;
      end;
    end;
  end;
end;

procedure reset_all();
begin
  undefine router.ar;
  undefine router.aw;
  for b: bank_t do
    router.credit[b] := DEPTH;
  end;
  undefine router.out;
  router.booting := true;
  undefine router.notice;
  undefine router.notice_flush;
  undefine router.notice_bank;
  undefine router.notice_override;

  undefine part.input;
  for s: stage_t do
    clear_word(part.shadow_input[s]);
    undefine part.retire[s];
    undefine part.issued[s];
    part.halt[s] := false;
    part.flush[s] := false;
    part.align[s] := false;
    part.pick[s] := BANKS;
    clear_output(part.delay[s]);
  end;
  part.armed := 0;
  clear_core(part.primary);
  clear_core(part.shadow);
  clear_output(part.checked);
  part.blocked := false;
  part.layout := false;
  part.recovery := Run;

  for t: tag_t do
    clear_request(request[t]);
  end;
  for b: bank_t do
    for d: direction_t do
      undefine latest[b][d];
    end;
  end;
end;

procedure copy_tag(var d: tag_t; s: tag_t);
begin
  if isundefined(s) then
    undefine d;
  else
    d := s;
  end;
end;

procedure copy_bank(var d: bank_t; s: bank_t);
begin
  if isundefined(s) then
    undefine d;
  else
    d := s;
  end;
end;

function count_held(b: bank_t): count_t;
var
  n: 0..REQUESTS;
begin
  n := 0;
  for t: tag_t do
    if request[t].life = Inside & request[t].bank = b & request[t].credit = Held then
      n := n + 1;
    end;
  end;
  return n;
end;

function carries_id(o: output_t): boolean;
begin
  return o.kind = Column1 | o.kind = Flush;
end;

function same(a: output_t; b: output_t): boolean;
begin
  if a.kind != b.kind then
    return false;
  end;
  if a.kind = Idle | a.kind = WalkDone then
    return true;
  end;
  if a.kind = Column2 then
    return a.tag = b.tag;
  end;
  if a.kind = Flush then
    return a.tag = b.tag & a.flipped = b.flipped & a.bank = b.bank & a.override = b.override;
  end;
  return a.tag = b.tag & a.flipped = b.flipped & a.bank = b.bank;
end;

-- The walk compares the id and write flag apart from the steps and their order. Where they
-- differ, the primary's are taken unless its word fails the parity, and then the shadow's.
-- After a request was filed under different banks the walks differ in order, so the primary's
-- notice passes when both copies take a step of the same kind and its word passes the parity.
-- A different request at the same step counts as a different id, although the two ids can be
-- equal in the design.
function walk_same(a: output_t; b: output_t; layout: boolean): boolean;
begin
  if a.kind != Flush | b.kind != Flush then
    return same(a, b);
  end;
  if layout then
    return !a.bad;
  end;
  return a.bank = b.bank & a.override = b.override
       & ((a.tag = b.tag & a.flipped = b.flipped) | !a.bad | !b.bad);
end;

function word_has(w: word_t; t: tag_t): boolean;
begin
  return !isundefined(w.tag) & w.tag = t;
end;

function output_has(o: output_t; t: tag_t): boolean;
begin
  return o.kind != Idle & o.kind != WalkDone & o.tag = t;
end;

function core_has(c: core_t; t: tag_t): boolean;
begin
  for b: bank_t do
    for s: slot_t do
      if s < c.live[b] & c.word[b][s].tag = t then
        return true;
      end;
    end;
  end;
  return word_has(c.second, t) | output_has(c.out, t);
end;

-- a tag is reused only when no register or queue still names it
function referenced(t: tag_t): boolean;
begin
  if (!isundefined(router.ar) & router.ar = t)
   | (!isundefined(router.aw) & router.aw = t)
   | (!isundefined(router.out) & router.out = t)
   | (!isundefined(router.notice) & router.notice = t)
   | (!isundefined(part.input) & part.input = t) then
    return true;
  end;
  for s: stage_t do
    if word_has(part.shadow_input[s], t) | output_has(part.delay[s], t) then
      return true;
    end;
  end;
  return core_has(part.primary, t) | core_has(part.shadow, t) | output_has(part.checked, t);
end;

function halted(r: recovery_t): boolean;
begin
  return r != Run;
end;

function can_pick(c: core_t; halt: boolean; b: bank_t): boolean;
begin
  return !halt & !c.walk & isundefined(c.second.tag) & c.issued[b] < c.live[b];
end;

function eligible(t: tag_t; r: router_t; recovery: recovery_t): boolean;
begin
  if isundefined(t) then
    return false;
  end;
  if recovery = Frozen then
    return true;
  end;
  return recovery = Run & !r.booting & r.credit[request[t].bank] > 0;
end;

-- one copy of sched_core for one cycle
-- c is updated to its next state; chosen returns the bank picked, BANKS for none
-- issued: the bank of a checked issue notice, which marks the request whose credit may be
-- blocked; its flush notice, the first of its bank in the walk, then carries the override
procedure core_cycle(var c: core_t; arriving: word_t; retire: bank_t; issued: bank_t;
                     halt: boolean; flush: boolean; align: boolean; choice: choice_t;
                     var chosen: choice_t);
var
  o: output_t;
  b: choice_t;
  offset: fill_t;
  found: boolean;
  target: bank_t;
  overridden: boolean;
begin
  overridden := false;
  clear_output(o);
  chosen := BANKS;

  -- walk start
  if flush then
    assert halt "flush start reaches a core that is not halted";
    assert !c.walk "flush start during a walk";
    assert isundefined(c.second.tag) "flush start between the two column commands";
    c.walk := true;
    c.walk_bank := 0;
    c.walk_offset := 0;
  end;

  -- output register
  -- a walk step that the choice holds back stands for port B cycles spent on empty banks
  if c.walk & choice = BANKS then
  elsif c.walk then
    chosen := 0;
    b := c.walk_bank;
    offset := c.walk_offset;
    found := false;
    while !found & b < BANKS do
      if offset < c.live[b] then
        found := true;
      else
        b := b + 1;
        offset := 0;
      end;
    end;
    if found then
      o.kind := Flush;
      o.tag := c.word[b][offset].tag;
      o.flipped := c.word[b][offset].stored;
      o.bad := c.word[b][offset].bad;
      o.bank := b;
      o.override := c.notified & c.notified_bank = b;
      overridden := o.override;
      c.walk_bank := b;
      c.walk_offset := offset + 1;
      if c.issued[b] < offset + 1 then
        c.issued[b] := offset + 1;
      end;
    else
      -- the walk leaves the retire pointers to its own credits, which are still in the delay line
      o.kind := WalkDone;
      for k: bank_t do
        assert c.issued[k] = c.live[k] | c.skewed "a word is never flushed by the walk";
      end;
      c.walk := false;
      undefine c.walk_bank;
      undefine c.walk_offset;
    end;
  elsif !isundefined(c.second.tag) then
    o.kind := Column2;
    o.tag := c.second.tag;
    o.flipped := c.second.flipped;
    clear_word(c.second);
  elsif !halt & choice < BANKS then
    if c.issued[choice] < c.live[choice] then
      o.kind := Column1;
      o.tag := c.word[choice][c.issued[choice]].tag;
      o.flipped := c.word[choice][c.issued[choice]].flipped;
      o.bank := choice;
      c.second := c.word[choice][c.issued[choice]];
      c.issued[choice] := c.issued[choice] + 1;
      chosen := choice;
    end;
  end;

  -- request with a checked issue notice and no checked credit
  if !isundefined(issued) then
    c.notified := true;
    c.notified_bank := issued;
  elsif overridden then
    c.notified := false;
    undefine c.notified_bank;
  elsif !isundefined(retire) & c.notified then
    if retire = c.notified_bank then
      c.notified := false;
      undefine c.notified_bank;
    end;
  end;

  -- retire from the checked credit
  -- a skewed copy's retire pointer can pass its write pointer, which the alignment repairs
  if !isundefined(retire) then
    assert c.issued[retire] > 0 | c.skewed "credit for a word that was neither issued nor walked";
    if c.walk & !c.skewed then
      assert c.walk_bank > retire | (c.walk_bank = retire & c.walk_offset > 0)
        "credit during the walk for a word not yet walked";
    end;
    if c.walk & c.walk_bank = retire & c.walk_offset > 0 then
      c.walk_offset := c.walk_offset - 1;
    end;
    if c.live[retire] > 0 then
      for s: slot_t do
        if s + 1 < c.live[retire] then
          c.word[retire][s] := c.word[retire][s + 1];
        end;
      end;
      clear_word(c.word[retire][c.live[retire] - 1]);
      c.live[retire] := c.live[retire] - 1;
      if c.issued[retire] > 0 then
        c.issued[retire] := c.issued[retire] - 1;
      end;
    end;
  end;

  -- the checked walk end restarts every queue empty, under halt
  if align & halt then
    assert !c.walk "alignment during the walk";
    for k: bank_t do
      assert c.live[k] = 0 | c.skewed "the alignment drops a live word";
      for s: slot_t do
        clear_word(c.word[k][s]);
      end;
      c.live[k] := 0;
      c.issued[k] := 0;
    end;
    c.skewed := false;
  end;

  -- enqueue; the shadow files a word with a flipped bank bit under the other bank, and that
  -- queue can then exceed the router's credits. The model appends the word where the SRAM
  -- overwrites the queue's oldest word, which only a skewed copy's walk would read.
  if !isundefined(arriving.tag) then
    target := request[arriving.tag].bank;
    if arriving.misfiled then
      target := BANKS - 1 - target;
      c.skewed := true;
    end;
    assert !c.walk "request reaches a core during its walk";
    assert c.live[target] < DEPTH | c.skewed "request for a full bank queue";
    c.word[target][c.live[target]] := arriving;
    c.word[target][c.live[target]].misfiled := false;
    c.live[target] := c.live[target] + 1;
  end;

  c.out := o;
end;

startstate "reset"
begin
  reset_all();
  resets_left := RESETS;
  faults_left := FAULTS;
  word_faults_left := WORD_FAULTS;
  recovered := false;
  walk_passed := 0;
  completed := 0;
end;

-- ingress fifo outputs

ruleset t: tag_t; b: bank_t do
  rule "read request at the fifo output"
    isundefined(router.ar) & request[t].life = Free & !referenced(t)
  ==>
  begin
    router.ar := t;
    accept(t, b, 0);
  end;

  rule "write request at the fifo output"
    isundefined(router.aw) & request[t].life = Free & !referenced(t)
  ==>
  begin
    router.aw := t;
    accept(t, b, 1);
  end;
end;

-- environment

rule "sched reset"
  resets_left > 0
==>
begin
  reset_all();
  resets_left := resets_left - 1;
  recovered := false;
end;

rule "no further reset"
  resets_left > 0
==>
begin
  resets_left := 0;
end;

rule "no further fault"
  faults_left > 0
==>
begin
  faults_left := 0;
end;

rule "arm fault injection on an id bit"
  faults_left > 0 & word_faults_left > 0 & part.armed = 0 & part.recovery != Frozen
==>
begin
  part.armed := 1;
  faults_left := faults_left - 1;
  word_faults_left := word_faults_left - 1;
end;

-- like an SRAM upset, the only fault of its run
rule "arm fault injection on a bank bit"
  faults_left = FAULTS & word_faults_left > 0 & part.armed = 0 & part.recovery != Frozen
==>
begin
  part.armed := 2;
  faults_left := 0;
  word_faults_left := word_faults_left - 1;
end;

-- an upset of the id or write field of a live SRAM word in one copy; a word not yet picked is
-- loaded into its head slot after the upset, so that copy also issues the upset value; it is
-- the only fault of its run, which keeps the run within its time
ruleset shadow: 0..1; b: bank_t; s: slot_t do
  rule "SRAM upset of an id or write bit"
    faults_left = FAULTS & word_faults_left > 0 & part.recovery != Frozen
    & (shadow = 0 -> s < part.primary.live[b])
    & (shadow = 1 -> s < part.shadow.live[b])
  ==>
  begin
    faults_left := 0;
    word_faults_left := word_faults_left - 1;
    if shadow = 0 then
      part.primary.word[b][s].stored := !part.primary.word[b][s].stored;
      part.primary.word[b][s].bad := !part.primary.word[b][s].bad;
      if s >= part.primary.issued[b] then
        part.primary.word[b][s].flipped := part.primary.word[b][s].stored;
      end;
    else
      part.shadow.word[b][s].stored := !part.shadow.word[b][s].stored;
      part.shadow.word[b][s].bad := !part.shadow.word[b][s].bad;
      if s >= part.shadow.issued[b] then
        part.shadow.word[b][s].flipped := part.shadow.word[b][s].stored;
      end;
    end;
  end;
end;

-- one sched_clk cycle of the channel
-- choice: the primary's pick, or a walk step; take: the router prefers aw;
-- settle: a recovery wait ends, 2 ends WaitRpa with a one-cycle tRFC;
-- upset: a transient difference at the comparator; freeze: recovery_seq's copies differ
-- the shadow repeats the primary's choice two cycles later, as its own pick would from the
-- same inputs

ruleset choice: choice_t; take: 0..1; settle: 0..2; upset: 0..1; freeze: 0..1 do
  rule "cycle"
    (choice = BANKS | can_pick(part.primary, halted(part.recovery), choice)
     | (choice = 0 & (part.primary.walk | part.recovery = FlushStart)))
    & (take = 0 | (eligible(router.ar, router, part.recovery)
                   & eligible(router.aw, router, part.recovery)))
    & (settle = 0 | part.recovery = WaitTimers | part.recovery = WaitRpa | part.recovery = WaitRfc)
    & (settle < 2 | part.recovery = WaitRpa)
    & upset + freeze <= faults_left
    & (freeze = 0 | part.recovery != Frozen)
  ==>
  var
    r: router_t;
    p: partition_t;
    t: tag_t;
    b: bank_t;
    d: direction_t;
    retire: bank_t;
    issued: bank_t;
    chosen: choice_t;
    replayed: choice_t;
    equal: boolean;
    cause: boolean;
    notice: tag_t;
    notice_flush: boolean;
    notice_bank: bank_t;
    notice_override: boolean;
    arriving: word_t;
    enqueue_equal: boolean;
    chosen_output: output_t;
  begin
    r := router;
    p := part;
    undefine notice;
    undefine notice_flush;
    undefine notice_bank;
    undefine notice_override;
    undefine retire;
    undefine issued;
    faults_left := faults_left - upset - freeze;
    completed := 0;

    -- data path receives the notice register and finds its request from bank, direction and
    -- override alone; the tag only checks the answer
    if !isundefined(r.notice) then
      t := r.notice;
      b := r.notice_bank;
      assert request[t].life != Free "notice for a request that does not exist";
      assert request[t].bank = b "notice with another bank than its request's";
      d := request[t].write;
      if r.notice_override then
        assert r.notice_flush "override on an issue notice";
        assert !isundefined(latest[b][d]) "override notice matches no request";
        assert latest[b][d] = t "override notice matches another request";
      else
        assert !request[t].noticed "notice without override for a request that had its notice";
        -- a frozen channel's lost requests are the exception that the rule states
        for u: tag_t do
          if u != t & request[u].ahead[t] & !request[u].noticed then
            if !(request[t].life = Dropped & request[u].life = Inside) then
              error "notice matches an older request of its bank and direction";
            end;
          end;
        end;
      end;
      if !r.notice_flush then
        assert request[t].life = Inside & !request[t].noticed & request[t].credit = Held
          "issue notice that the data path does not expect";
        for u: tag_t do
          if u != t & request[u].life = Inside & request[u].older[t] then
            if request[u].bank = request[t].bank & !request[u].noticed & request[u].credit = Held then
              error "issue notice passes an older request of the same bank";
            end;
          end;
        end;
        request[t].noticed := true;
        latest[b][d] := t;
      elsif request[t].life = Dropped then
        release(t);
      else
        assert request[t].life = Inside & request[t].credit = Returned
          "flush notice that the data path does not expect";
        release(t);
      end;
    end;

    -- checked register to router, cores and notice register
    switch p.checked.kind
    case Column1:
      assert p.recovery = Run "issue notice passes the comparator during recovery";
      assert !p.checked.flipped "issue notice with another id or write flag than its request's";
      notice := p.checked.tag;
      notice_flush := false;
      notice_bank := p.checked.bank;
      notice_override := false;
      issued := p.checked.bank;
    case Column2:
      t := p.checked.tag;
      assert p.recovery = Run "column credit passes the comparator during recovery";
      assert request[t].life = Inside & request[t].noticed & request[t].credit = Held
        "column credit that the router does not expect";
      retire := request[t].bank;
      release(t);
    case Flush:
      t := p.checked.tag;
      assert p.recovery = Walk "flush notice outside the walk";
      assert !p.checked.flipped "flush notice with another id or write flag than its request's";
      assert request[t].life = Inside & request[t].credit = Held
        "flush credit that the router does not expect";
      retire := request[t].bank;
      request[t].credit := Returned;
      notice := t;
      notice_flush := true;
      notice_bank := p.checked.bank;
      notice_override := p.checked.override;
    case WalkDone:
      assert p.recovery = Walk "walk done outside the walk";
    else
    end;
    if !isundefined(retire) then
      assert r.credit[retire] < DEPTH "credit above the bank's depth";
      router.credit[retire] := router.credit[retire] + 1;
    end;

    -- router
    undefine router.out;
    router.booting := false;
    if eligible(r.ar, r, p.recovery) | eligible(r.aw, r, p.recovery) then
      if (take = 1 & eligible(r.aw, r, p.recovery)) | !eligible(r.ar, r, p.recovery) then
        t := r.aw;
        undefine router.aw;
      else
        t := r.ar;
        undefine router.ar;
      end;
      if p.recovery = Frozen then
        assert isundefined(notice) "top flush notice meets a partition notice";
        notice := t;
        notice_flush := true;
        notice_bank := request[t].bank;
        notice_override := false;
        request[t].life := Dropped;
      else
        b := request[t].bank;
        router.out := t;
        router.credit[b] := router.credit[b] - 1;
        for u: tag_t do
          if request[u].life = Inside then
            if request[u].bank = b then
              request[u].older[t] := true;
            end;
          end;
        end;
        request[t].life := Inside;
      end;
    end;
    copy_tag(router.notice, notice);
    if isundefined(notice) then
      undefine router.notice_flush;
      undefine router.notice_bank;
      undefine router.notice_override;
    else
      router.notice_flush := notice_flush;
      router.notice_bank := notice_bank;
      router.notice_override := notice_override;
    end;

    -- channel_input
    copy_tag(part.input, r.out);
    clear_word(part.shadow_input[0]);
    if !isundefined(p.input) then
      part.shadow_input[0].tag := p.input;
      part.shadow_input[0].flipped := false;
      part.shadow_input[0].stored := false;
      part.shadow_input[0].bad := false;
      part.shadow_input[0].misfiled := false;
    end;
    part.shadow_input[1] := p.shadow_input[0];
    if p.armed != 0 & !isundefined(p.shadow_input[0].tag) then
      if p.armed = 1 then
        part.shadow_input[1].flipped := true;
        part.shadow_input[1].stored := true;
      else
        part.shadow_input[1].misfiled := true;
      end;
      part.armed := 0;
    end;
    copy_bank(part.retire[0], retire);
    copy_bank(part.retire[1], p.retire[0]);
    copy_bank(part.issued[0], issued);
    copy_bank(part.issued[1], p.issued[0]);
    part.halt[0] := halted(p.recovery);
    part.halt[1] := p.halt[0];
    part.flush[0] := p.recovery = FlushStart;
    part.flush[1] := p.flush[0];
    part.align[0] := p.checked.kind = WalkDone;
    part.align[1] := p.align[0];

    -- cores
    clear_word(arriving);
    if !isundefined(p.input) then
      arriving.tag := p.input;
      arriving.flipped := false;
      arriving.stored := false;
      arriving.bad := false;
      arriving.misfiled := false;
    end;
    core_cycle(part.primary, arriving, retire, issued, halted(p.recovery),
               p.recovery = FlushStart, p.checked.kind = WalkDone, choice, chosen);
    part.pick[0] := chosen;
    part.pick[1] := p.pick[0];
    -- the retire and read pointers of a copy that filed a word under another bank stay apart
    -- from its queues' contents, which the list model does not show, so it must be aligned
    -- before the next request arrives
    if !isundefined(p.shadow_input[1].tag) & !p.shadow_input[1].misfiled & !p.layout then
      assert !p.shadow.skewed "a request reaches a copy whose queues still differ after its recovery";
    end;
    core_cycle(part.shadow, p.shadow_input[1], p.retire[1], p.issued[1], p.halt[1],
               p.flush[1], p.align[1], p.pick[1], replayed);
    assert replayed = p.pick[1] | p.shadow.skewed "shadow cannot repeat the primary's pick";

    -- delay line and comparator
    -- the port a writes are compared too, so a word filed under another bank is seen at once
    part.delay[0] := p.primary.out;
    part.delay[1] := p.delay[0];
    enqueue_equal := isundefined(p.shadow_input[1].tag) | !p.shadow_input[1].misfiled;
    chosen_output := p.delay[1];
    if p.recovery = FlushStart | p.recovery = Walk then
      equal := walk_same(p.delay[1], p.shadow.out, p.layout) & enqueue_equal & upset = 0;
      if p.delay[1].kind = Flush & !p.layout & p.delay[1].bad then
        chosen_output.tag := p.shadow.out.tag;
        chosen_output.flipped := p.shadow.out.flipped;
      end;
    else
      equal := same(p.delay[1], p.shadow.out) & enqueue_equal & upset = 0;
    end;
    cause := upset = 1 | !enqueue_equal | (p.shadow.skewed & p.layout);
    if carries_id(p.shadow.out) then
      cause := cause | p.shadow.out.flipped;
    end;
    if carries_id(p.delay[1]) then
      cause := cause | p.delay[1].flipped;
    end;
    assert equal | cause "mismatch without a fault";
    if equal & !p.blocked & p.recovery != Frozen & freeze = 0 then
      part.checked := chosen_output;
      if p.delay[1].kind = Flush & p.shadow.out.kind = Flush then
        if p.delay[1].tag != p.shadow.out.tag | p.delay[1].bank != p.shadow.out.bank then
          walk_passed := 3;
        elsif p.delay[1].flipped != p.shadow.out.flipped & walk_passed < 2 then
          walk_passed := p.delay[1].bad ? 2 : 1;
        end;
      end;
    else
      clear_output(part.checked);
    end;
    part.layout := !enqueue_equal | (p.layout & (p.blocked | halted(p.recovery)));
    -- the block ends with the shadow's flush start, after the last command picked
    -- before the halt has left the delay line
    if !equal then
      part.blocked := true;
    elsif p.flush[1] then
      part.blocked := false;
    end;

    -- recovery_seq
    switch p.recovery
    case Run:
      if !equal then
        part.recovery := WaitTimers;
      end;
    case WaitTimers:
      if settle = 1 then
        part.recovery := WaitRpa;
      end;
    case WaitRpa:
      if settle = 1 then
        part.recovery := WaitRfc;
      elsif settle = 2 then
        part.recovery := FlushStart;
      end;
    case WaitRfc:
      if settle = 1 then
        part.recovery := FlushStart;
      end;
    case FlushStart:
      part.recovery := Walk;
      if !equal then
        part.recovery := Frozen;
      end;
    case Walk:
      if !equal then
        part.recovery := Frozen;
      elsif p.checked.kind = WalkDone then
        part.recovery := Run;
        recovered := true;
        completed := walk_passed;
        walk_passed := 0;
      end;
    else
    end;
    if freeze = 1 then
      part.recovery := Frozen;
      part.blocked := true;
    end;
    if part.recovery = Frozen then
      walk_passed := 0;
    end;
  end;
end;

-- properties

invariant "every credit is held by exactly one request or by the router"
  forall b: bank_t do
    router.credit[b] + count_held(b) = DEPTH
  end;

liveness "the channel drains or stays frozen with its fifo moving"
  (part.recovery = Run & forall t: tag_t do request[t].life = Free end)
  | (part.recovery = Frozen & isundefined(router.ar) & isundefined(router.aw));

cover "a flush notice overrides an issue notice"
  exists t: tag_t do request[t].noticed & request[t].credit = Returned end;

cover "an override comes while a request of the same bank and direction waits for its notice"
  !isundefined(router.notice)
  & exists u: tag_t do
    router.notice_override & request[router.notice].ahead[u] & !request[u].noticed
  end;

cover "a walk credit returns while the walk runs"
  part.primary.walk & part.checked.kind = Flush;

cover "the walk freezes with a request still inside"
  part.recovery = Frozen & part.shadow.walk
  & exists t: tag_t do request[t].life = Inside & request[t].credit = Held end;

cover "a frozen channel drops a request while others are stuck inside"
  exists t: tag_t do request[t].life = Dropped end
  & exists t: tag_t do request[t].life = Inside end;

cover "a request waits for a credit"
  exists b: bank_t do
    router.credit[b] = 0
    & ((!isundefined(router.ar) & request[router.ar].bank = b)
     | (!isundefined(router.aw) & request[router.aw].bank = b))
  end;

cover "a request queues behind an issued request of its bank"
  exists t: tag_t do exists u: tag_t do
    request[t].older[u] & request[t].noticed & request[u].life = Inside & !request[u].noticed
  end end;

cover "a request is issued after a recovery"
  recovered & exists t: tag_t do request[t].noticed end;

cover "a recovery completes after its walk passed a differing id or write flag"
  completed = 1;

cover "a recovery completes after its walk took the shadow's id and write flag, where the primary's word failed its parity"
  completed = 2;

cover "a recovery completes after the two walks ran in different orders"
  completed = 3;
