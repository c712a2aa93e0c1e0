-- Context pipeline R0 to R6 of the aligner and lock unit, one rule firing per core cycle

const
  -- Fill arithmetic on a word of WORD_BITS bits (512 in the design)
  WORD_BITS: 3;
  LOCK_COUNT: 2;
  UNLOCK_COUNT: 2;
  ERROR_MAX: 3;
  HISTORY_DEPTH: 5;

  -- Design switches, all true for the design itself
  HISTORY_BYPASS: true;
  TWO_EPOCHS: true;
  INIT_GUARD: true;

  -- Read data that the bypass will override is left undefined, which is only safe with
  -- the design's full bypass, so the variants keep every read value.
  CANONICAL: HISTORY_BYPASS & TWO_EPOCHS;

  -- Tributary 0 carries a checked context, tributary 1 only occupies stages
  CHECKED: 0;
  OTHER: 1;

type
  trib_t: 0..1;
  stage_index_t: 1..5;
  history_index_t: 0..HISTORY_DEPTH - 1;
  fill_t: 0..WORD_BITS;
  pass_t: 0..LOCK_COUNT;
  fail_t: 0..UNLOCK_COUNT - 1;
  error_t: 0..ERROR_MAX;
  kind_t: enum { EMPTY, WORD, READ, INIT };

  -- Macro 8 entry
  control_t: record
    fill: fill_t;
    fill_epoch: boolean;
    lock_epoch: boolean;
    lock: boolean;
    pass_run: pass_t;
    fail_count: fail_t;
    errors: error_t;
  end;

  stage_t: record
    kind: kind_t;
    trib: trib_t;
    tag: boolean;
    read_control: control_t;
    read_residue: boolean;
    fill: fill_t;
    fill_epoch: boolean;
    residue: boolean;
    block: boolean;
    reference_epoch: boolean;
    cancelled: boolean;
  end;

  history_t: record
    valid: boolean;
    control: control_t;
  end;

  -- Context of the checked tributary with every item applied in arrival order
  reference_t: record
    fill: fill_t;
    fill_epoch: boolean;
    residue: boolean;
    slip: boolean;
    lock_epoch: boolean;
    lock: boolean;
    pass_run: pass_t;
    fail_count: fail_t;
    errors: error_t;
  end;

var
  stage: array [stage_index_t] of stage_t;
  history: array [history_index_t] of history_t;
  control_memory: array [trib_t] of control_t;
  residue_memory: array [trib_t] of boolean;
  slip_request: array [trib_t] of boolean;
  last_tag: boolean;
  reference: reference_t;

function Holds(item: stage_t; trib: trib_t): boolean;
begin
  return item.kind != EMPTY & item.trib = trib;
end;

function InitInFlight(): boolean;
begin
  return exists s: 3..5 do Holds(stage[s], CHECKED) & stage[s].kind = INIT end;
end;

-- Fill step, with the slip taken first
procedure FillStep(fill: fill_t; slip: boolean; var next_fill: fill_t; var block: boolean);
begin
  if slip then
    if fill = 0 then
      next_fill := WORD_BITS - 1;
      block := false;
    elsif fill = 1 then
      next_fill := WORD_BITS;
      block := false;
    else
      next_fill := fill - 2;
      block := true;
    end;
  else
    if fill = 0 then
      next_fill := WORD_BITS;
      block := false;
    else
      next_fill := fill - 1;
      block := true;
    end;
  end;
end;

-- Lock state machine for a current block
procedure LockStep(var control: control_t; pass_block: boolean; epoch: boolean; var request: boolean);
begin
  request := false;
  if !control.lock then
    if pass_block then
      if control.pass_run + 1 >= LOCK_COUNT then
        control.pass_run := LOCK_COUNT;
        control.lock := true;
        control.fail_count := 0;
      else
        control.pass_run := control.pass_run + 1;
      end;
    else
      control.pass_run := 0;
      request := true;
      if epoch then
        control.lock_epoch := !control.lock_epoch;
      end;
    end;
  elsif !pass_block then
    if control.errors < ERROR_MAX then
      control.errors := control.errors + 1;
    end;
    if control.fail_count + 1 >= UNLOCK_COUNT then
      control.lock := false;
      control.pass_run := 0;
      control.fail_count := 0;
    else
      control.fail_count := control.fail_count + 1;
    end;
  end;
end;

-- Lock fields of the reference as a macro 8 entry
procedure ReferenceLockFields(var control: control_t);
begin
  undefine control;
  control.lock_epoch := reference.lock_epoch;
  control.lock := reference.lock;
  control.pass_run := reference.pass_run;
  control.fail_count := reference.fail_count;
  control.errors := reference.errors;
end;

procedure Cycle(entering: stage_t; pass_block: boolean);
var
  item: stage_t;
  fields: control_t;
  expected: control_t;
  written: control_t;
  found: boolean;
  take: boolean;
  residue: boolean;
  residue_found: boolean;
  request: boolean;
  expected_request: boolean;
  stale: boolean;
  expected_stale: boolean;
  write_control: boolean;
  write_trib: trib_t;
  set_slip: boolean;
  clear_slip: boolean;
  next_stage: array [stage_index_t] of stage_t;
  next_history: array [history_index_t] of history_t;
begin
  write_control := false;
  set_slip := false;
  clear_slip := false;
  undefine write_trib;
  undefine written;

  -- R2 of the other tributary
  item := stage[2];
  if Holds(item, OTHER) then
    item.block := false;
  end;

  -- R2 fill and epoch
  if Holds(item, CHECKED) then
    found := false;
    for s := 3 to 5 do
      if !found & Holds(stage[s], CHECKED) then
        found := true;
        fields.fill := stage[s].fill;
        fields.fill_epoch := stage[s].fill_epoch;
      end;
    end;
    if HISTORY_BYPASS then
      for h := 0 to HISTORY_DEPTH - 1 do
        if !found & history[h].valid then
          found := true;
          fields.fill := history[h].control.fill;
          fields.fill_epoch := history[h].control.fill_epoch;
          cover h = 1 "R2 fill from the write that collided with its read";
        end;
      end;
    end;
    if !found then
      fields.fill := item.read_control.fill;
      fields.fill_epoch := item.read_control.fill_epoch;
    end;
    assert fields.fill = reference.fill "R2 fill differs from the reference";
    assert fields.fill_epoch = reference.fill_epoch "R2 fill epoch differs from the reference";

    -- R2 residue, from the words in R3 and R4 (slots leave macros 0 to 7 alone)
    residue_found := false;
    for s := 3 to 4 do
      if !residue_found & Holds(stage[s], CHECKED) & stage[s].kind = WORD then
        residue_found := true;
        residue := stage[s].residue;
      end;
    end;

    -- R2 word
    if item.kind = WORD then
      take := slip_request[CHECKED];
      if INIT_GUARD & InitInFlight() then
        take := false;
      end;
      assert take = reference.slip "R2 slip decision differs from the reference";
      if take then
        cover fields.fill = 0 "slip taken at fill 0";
        clear_slip := true;
        fields.fill_epoch := !fields.fill_epoch;
        reference.slip := false;
        reference.fill_epoch := !reference.fill_epoch;
      end;
      FillStep(fields.fill, take, item.fill, item.block);
      if item.block then
        if !residue_found then
          residue := item.read_residue;
        end;
        assert residue = reference.residue "R2 residue differs from the reference";
      end;
      item.fill_epoch := fields.fill_epoch;
      item.residue := item.tag;
      item.reference_epoch := reference.fill_epoch;
      item.cancelled := false;
      reference.fill := item.fill;
      reference.residue := item.tag;
      residue_memory[CHECKED] := item.tag;

    -- R2 init slot
    elsif item.kind = INIT then
      item.fill := 0;
      item.fill_epoch := false;
      item.block := false;
      item.cancelled := false;
      if !INIT_GUARD then
        clear_slip := true;
      end;
      reference.fill := 0;
      reference.fill_epoch := false;
      undefine reference.residue;
      reference.slip := false;

      -- Items ahead of the init are older, so a slip they request must not reach the
      -- words behind it.
      for s := 3 to 5 do
        if Holds(stage[s], CHECKED) then
          stage[s].cancelled := true;
        end;
      end;

    -- R2 counter read slot
    else
      item.fill := fields.fill;
      item.fill_epoch := fields.fill_epoch;
      item.block := false;
      item.cancelled := false;
    end;

    undefine item.tag;
    undefine item.read_residue;
    if CANONICAL then
      undefine item.read_control.fill;
      undefine item.read_control.fill_epoch;
    end;
  end;
  next_stage[3] := item;

  -- R5 of the other tributary
  item := stage[5];
  if Holds(item, OTHER) then
    write_control := true;
    write_trib := OTHER;
  end;

  -- R5 lock fields
  if Holds(item, CHECKED) then
    found := false;
    if HISTORY_BYPASS then
      for h := 0 to HISTORY_DEPTH - 1 do
        if !found & history[h].valid then
          found := true;
          fields := history[h].control;
          cover h = HISTORY_DEPTH - 1 "R5 fields from the oldest history entry";
        end;
      end;
    end;
    if !found then
      fields := item.read_control;
    end;
    ReferenceLockFields(expected);
    assert fields.lock = expected.lock "R5 lock differs from the reference";
    assert fields.pass_run = expected.pass_run "R5 pass run differs from the reference";
    assert fields.fail_count = expected.fail_count "R5 fail count differs from the reference";
    assert fields.errors = expected.errors "R5 error count differs from the reference";
    if TWO_EPOCHS then
      assert fields.lock_epoch = expected.lock_epoch "R5 lock epoch differs from the reference";
    end;

    -- R5 block
    request := false;
    expected_request := false;
    if item.kind = WORD & item.block then
      if TWO_EPOCHS then
        stale := item.fill_epoch != fields.lock_epoch;
      else
        stale := item.fill_epoch != fields.fill_epoch;
      end;
      expected_stale := item.reference_epoch != expected.lock_epoch;
      cover expected_stale "stale block in R5";
      assert stale = expected_stale "R5 stale decision differs from the reference";
      if !stale then
        LockStep(fields, pass_block, TWO_EPOCHS, request);
      end;
      if !expected_stale then
        LockStep(expected, pass_block, true, expected_request);
      end;

    -- R5 counter read and clear
    elsif item.kind = READ then
      cover fields.errors = ERROR_MAX "counter read of a saturated count";
      fields.errors := 0;
      expected.errors := 0;

    -- R5 init slot
    elsif item.kind = INIT then
      fields.lock_epoch := false;
      fields.lock := false;
      fields.pass_run := 0;
      fields.fail_count := 0;
      fields.errors := 0;
      expected.lock_epoch := false;
      expected.lock := false;
      expected.pass_run := 0;
      expected.fail_count := 0;
      expected.errors := 0;
    end;

    -- The init clears any request made by the older words ahead of it, which the
    -- words behind it have ignored since it passed R2
    if item.kind = INIT & INIT_GUARD then
      clear_slip := true;
    end;
    if item.cancelled then
      cover expected_request "slip request dropped for a younger init";
      expected_request := false;
    end;
    if request then
      assert !slip_request[CHECKED] "R5 requests a slip while one is pending";
      set_slip := true;
    end;
    if expected_request then
      reference.slip := true;
    end;
    reference.lock_epoch := expected.lock_epoch;
    reference.lock := expected.lock;
    reference.pass_run := expected.pass_run;
    reference.fail_count := expected.fail_count;
    reference.errors := expected.errors;

    -- R5 macro 8 write data
    written := fields;
    written.fill := item.fill;
    written.fill_epoch := item.fill_epoch;
    if !TWO_EPOCHS then
      undefine written.lock_epoch;
    end;
    write_control := true;
    write_trib := CHECKED;
  end;

  -- Context read at the end of R0, undefined on a same-edge write
  item := entering;
  if Holds(item, CHECKED) then
    if write_control & write_trib = CHECKED then
      undefine item.read_control;
    else
      item.read_control := control_memory[CHECKED];
    end;
    if Holds(stage[2], CHECKED) & stage[2].kind = WORD then
      undefine item.read_residue;
    elsif isundefined(residue_memory[CHECKED]) then
      undefine item.read_residue;
    else
      item.read_residue := residue_memory[CHECKED];
    end;
    if CANONICAL then
      for s := 1 to 5 do
        if Holds(stage[s], CHECKED) then
          undefine item.read_control;
        end;
      end;
      for s := 1 to 2 do
        if Holds(stage[s], CHECKED) & stage[s].kind = WORD then
          undefine item.read_residue;
        end;
      end;
    end;
  end;
  next_stage[1] := item;

  -- Macro 8 write at the end of R5
  if write_control then
    if write_trib = CHECKED then
      control_memory[CHECKED] := written;
    end;
  end;

  -- Stage advance
  next_stage[2] := stage[1];
  next_stage[4] := stage[3];
  next_stage[5] := stage[4];
  if CANONICAL & next_stage[5].kind != EMPTY then
    undefine next_stage[5].residue;
  end;
  for s := 1 to 5 do
    stage[s] := next_stage[s];
  end;

  -- Write history, keeping only the youngest entry
  for h := 1 to HISTORY_DEPTH - 1 do
    if write_control & write_trib = CHECKED then
      undefine next_history[h];
      next_history[h].valid := false;
    else
      next_history[h] := history[h - 1];
    end;
  end;
  undefine next_history[0];
  next_history[0].valid := write_control & write_trib = CHECKED;
  if next_history[0].valid then
    next_history[0].control := written;
  end;
  history := next_history;

  -- Slip request flop, where a set from R5 wins over a clear from R2
  if INIT_GUARD then
    assert !(clear_slip & set_slip) "slip request set and cleared in one cycle";
  end;
  if clear_slip then
    slip_request[CHECKED] := false;
  end;
  if set_slip then
    slip_request[CHECKED] := true;
  end;
end;

procedure Enter(kind: kind_t; trib: trib_t; pass_block: boolean);
var
  item: stage_t;
begin
  undefine item;
  item.kind := kind;
  if kind != EMPTY then
    item.trib := trib;
  end;
  if kind = WORD & trib = CHECKED then
    last_tag := !last_tag;
    item.tag := last_tag;
  end;
  Cycle(item, pass_block);
end;

function BlockAtR5(): boolean;
begin
  return Holds(stage[5], CHECKED) & stage[5].kind = WORD & stage[5].block;
end;

-- One core cycle per rule, with the sync outcome of the block in R5 chosen here
ruleset pass_block: boolean do

  rule "nothing enters R0"
    pass_block = false | BlockAtR5()
  ==>
  begin
    Enter(EMPTY, CHECKED, pass_block);
  end;

  ruleset trib: trib_t do
    rule "word enters R0"
      pass_block = false | BlockAtR5()
    ==>
    begin
      Enter(WORD, trib, pass_block);
    end;
  end;

  rule "counter read slot enters R0"
    pass_block = false | BlockAtR5()
  ==>
  begin
    Enter(READ, CHECKED, pass_block);
  end;

  rule "init slot enters R0"
    pass_block = false | BlockAtR5()
  ==>
  begin
    Enter(INIT, CHECKED, pass_block);
  end;

end;

startstate "after the init sweep"
begin
  for s := 1 to 5 do
    undefine stage[s];
    stage[s].kind := EMPTY;
  end;
  for h := 0 to HISTORY_DEPTH - 1 do
    undefine history[h];
    history[h].valid := false;
  end;
  undefine control_memory;
  undefine residue_memory;
  clear control_memory[CHECKED];
  clear slip_request;
  last_tag := false;
  clear reference;
  undefine reference.residue;
end;

-- Epoch rules that keep every block from going stale for good
invariant "epochs differ only while a slip is pending or an init is on its way to R5"
  reference.fill_epoch != reference.lock_epoch -> (reference.slip | InitInFlight());

invariant "a pending slip has differing epochs"
  reference.slip -> reference.fill_epoch != reference.lock_epoch;
