-- ============================================================================
-- bank_pipeline.m
-- Cycle model of the swap drain and the table write stage
-- ============================================================================

-- One step is one clk_sample cycle. clk_ctl (50 MHz against 80 MHz) has an
-- edge in at least one step of any two and never in three steps running.

const
  READ_DEPTH: 8;    -- datapath stages that still use the bank of their sample
  DRAIN:      8;    -- cycles from the swap to the echo

type
  bank_t:   0..1;
  stage_t:  1..READ_DEPTH;
  drain_t:  0..DRAIN;

var
  -- clk_sample
  select:         bank_t;
  stage:          array [stage_t] of bank_t;
  want_sync:      array [1..2] of bank_t;
  draining:       boolean;
  drain_count:    drain_t;
  echo_select:    bank_t;

  -- clk_ctl
  tick_history:   array [1..2] of boolean;
  want_select:    bank_t;
  echo_sync:      array [1..2] of bank_t;
  write_valid:    boolean;
  write_bank:     bank_t;

function reading(b: bank_t): boolean;
begin
  if select = b then return true; end;
  for s: stage_t do
    if stage[s] = b then return true; end;
  end;
  return false;
end;

startstate "configuration"
begin
  select := 0;
  for s: stage_t do stage[s] := 0; end;
  want_sync[1] := 0;
  want_sync[2] := 0;
  draining := false;
  drain_count := 0;
  echo_select := 0;
  tick_history[1] := true;
  tick_history[2] := false;
  want_select := 0;
  echo_sync[1] := 0;
  echo_sync[2] := 0;
  write_valid := false;
  undefine write_bank;
end;

-- ----------------------------------------------------------------------------
-- One clk_sample cycle, with or without a clk_ctl edge
-- ----------------------------------------------------------------------------

-- The clk_ctl inputs are a write request to the inactive bank, a swap request
-- or nothing. Both take effect only on a clk_ctl edge.
ruleset tick: boolean; write_request: boolean; swap_request: boolean do
  rule "cycle"
    (tick | tick_history[1]) & !(tick & tick_history[1] & tick_history[2])
  ==>
  var
    next_select:  bank_t;
    settled:      boolean;
  begin
    -- clk_ctl edge, reading registers from before this step
    if tick then
      settled := echo_sync[2] = want_select;
      if write_valid then
        assert !reading(write_bank) "table write lands on a bank in use";
        write_valid := false;
        undefine write_bank;
      end;
      if settled & write_request then
        write_valid := true;
        write_bank := 1 - want_select;
      elsif settled & swap_request & !write_valid then
        want_select := 1 - want_select;
      end;
      echo_sync[2] := echo_sync[1];
      echo_sync[1] := echo_select;
    end;

    -- clk_sample edge
    for s: stage_t do
      if s < READ_DEPTH then
        stage[READ_DEPTH - s + 1] := stage[READ_DEPTH - s];
      end;
    end;
    stage[1] := select;

    next_select := select;
    if draining then
      if drain_count = 0 then
        draining := false;
        echo_select := select;
      else
        drain_count := drain_count - 1;
      end;
    elsif want_sync[2] != select then
      next_select := want_sync[2];
      draining := true;
      drain_count := DRAIN;
    end;
    select := next_select;

    want_sync[2] := want_sync[1];
    want_sync[1] := want_select;
    tick_history[2] := tick_history[1];
    tick_history[1] := tick;
  end;
endruleset;
