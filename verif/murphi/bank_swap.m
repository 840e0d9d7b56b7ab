-- ============================================================================
-- bank_swap.m
-- Gain-table and pulse bank swap protocol across clk_ctl and clk_sample
-- ============================================================================

-- One path and one kind of bank. The two paths and the two kinds (gain table,
-- pulse) share no state, so a single instance covers them.

type
  bank_t:         0..1;
  ctl_phase_t:    enum { CTL_RUN, CTL_RESET, CTL_RELOAD };
  sample_phase_t: enum { SAMPLE_RUN, SAMPLE_RESET };
  swap_state_t:   enum { SWAP_IDLE, SWAP_SCHEDULED, SWAP_DRAINING };
  contents_t:     enum { INTACT, PARTIAL };
  progress_t:     0..2;

var
  -- clk_ctl commands, kept through reset_ctl
  want_select:       bank_t;
  want_good:         bank_t;

  -- clk_ctl status copy, cleared by reset_ctl
  ctl_phase:         ctl_phase_t;
  active:            bank_t;
  good:              bank_t;
  observation_valid: boolean;

  -- clk_ctl views of sample-domain levels
  echo_select_ctl:   bank_t;
  echo_good_ctl:     bank_t;
  sample_reset_ctl:  boolean;

  -- firmware knowledge and the RAM write stage, cleared by reset_ctl
  progress:          array [bank_t] of progress_t;
  ram_write_valid:   boolean;
  ram_write_bank:    bank_t;
  ram_write_last:    boolean;

  -- clk_sample
  sample_phase:      sample_phase_t;
  select:            bank_t;
  echo_select:       bank_t;
  good_mirror:       bank_t;
  swap_state:        swap_state_t;
  drain_bank:        bank_t;
  want_select_sample: bank_t;
  want_good_sample:  bank_t;

  -- RAM contents
  contents:          array [bank_t] of contents_t;

-- ----------------------------------------------------------------------------
-- Derived conditions
-- ----------------------------------------------------------------------------

function other(b: bank_t): bank_t;
begin
  return 1 - b;
end;

function ctl_ready(): boolean;
begin
  return ctl_phase = CTL_RUN & !sample_reset_ctl;
end;

function swap_pending(): boolean;
begin
  return want_select != echo_select_ctl;
end;

function mark_pending(): boolean;
begin
  return want_good != echo_good_ctl;
end;

function writable(b: bank_t): boolean;
begin
  return ctl_ready() & !swap_pending() & !mark_pending()
         & active = want_select & good = want_good
         & want_select = want_good & b != want_select;
end;

function datapath_reads(b: bank_t): boolean;
begin
  return select = b | (swap_state = SWAP_DRAINING & drain_bank = b);
end;

-- ----------------------------------------------------------------------------
-- Start state
-- ----------------------------------------------------------------------------

startstate "configuration"
begin
  want_select := 0;
  want_good := 0;
  ctl_phase := CTL_RUN;
  active := 0;
  good := 0;
  observation_valid := true;
  echo_select_ctl := 0;
  echo_good_ctl := 0;
  sample_reset_ctl := false;
  for b: bank_t do
    progress[b] := 0;
    contents[b] := INTACT;
  end;
  ram_write_valid := false;
  undefine ram_write_bank;
  undefine ram_write_last;
  sample_phase := SAMPLE_RUN;
  select := 0;
  echo_select := 0;
  good_mirror := 0;
  swap_state := SWAP_IDLE;
  undefine drain_bank;
  want_select_sample := 0;
  want_good_sample := 0;
end;

-- ----------------------------------------------------------------------------
-- Firmware and host requests on the register bus
-- ----------------------------------------------------------------------------

-- An entry write is checked when the bus accepts it and lands one stage later
ruleset b: bank_t; last: boolean do
  rule "table entry write"
    ctl_phase = CTL_RUN & !ram_write_valid & writable(b)
    & (!last | progress[b] >= 1)
  ==>
  begin
    ram_write_valid := true;
    ram_write_bank := b;
    ram_write_last := last;
    if last then
      progress[b] := 2;
    else
      progress[b] := 1;
    end;
  end;
endruleset;

rule "RAM write lands"
  ram_write_valid
==>
begin
  assert !datapath_reads(ram_write_bank) "write to a bank the datapath reads";
  assert ram_write_bank != want_good "write to the last good bank";
  if ram_write_last then
    contents[ram_write_bank] := INTACT;
  else
    contents[ram_write_bank] := PARTIAL;
  end;
  ram_write_valid := false;
  undefine ram_write_bank;
  undefine ram_write_last;
end;

-- Firmware requests a swap only to a bank it has filled since its own reset,
-- or back to the last good bank
rule "swap request"
  ctl_ready() & observation_valid & !swap_pending() & !mark_pending()
  & !ram_write_valid
  & (progress[other(want_select)] = 2 | other(want_select) = want_good)
==>
begin
  want_select := other(want_select);
end;

rule "confirm"
  ctl_ready() & observation_valid & !swap_pending() & !mark_pending()
  & want_select != want_good
==>
begin
  want_good := want_select;
end;

-- ----------------------------------------------------------------------------
-- clk_ctl bank state
-- ----------------------------------------------------------------------------

rule "rollback on observation loss"
  ctl_phase = CTL_RUN & !observation_valid & !swap_pending()
  & want_select != want_good
==>
begin
  want_select := want_good;
end;

rule "status follows echo"
  ctl_phase = CTL_RUN & !swap_pending() & !mark_pending()
  & (active != echo_select_ctl | good != echo_good_ctl)
==>
begin
  active := echo_select_ctl;
  good := echo_good_ctl;
end;

rule "reload status from sample domain"
  ctl_phase = CTL_RELOAD & !sample_reset_ctl
  & !swap_pending() & !mark_pending()
==>
begin
  active := echo_select_ctl;
  good := echo_good_ctl;
  ctl_phase := CTL_RUN;
end;

rule "observation lost"
  observation_valid
==>
begin
  observation_valid := false;
end;

rule "observation regained"
  !observation_valid
==>
begin
  observation_valid := true;
end;

-- ----------------------------------------------------------------------------
-- Resets
-- ----------------------------------------------------------------------------

rule "reset clk_ctl"
  ctl_phase != CTL_RESET
==>
begin
  ctl_phase := CTL_RESET;
  undefine active;
  undefine good;
  for b: bank_t do
    progress[b] := 0;
  end;
  ram_write_valid := false;
  undefine ram_write_bank;
  undefine ram_write_last;
end;

rule "release clk_ctl"
  ctl_phase = CTL_RESET
==>
begin
  ctl_phase := CTL_RELOAD;
end;

-- The datapath stops reading on reset, so a drain in progress ends there
rule "reset clk_sample"
  sample_phase = SAMPLE_RUN
==>
begin
  sample_phase := SAMPLE_RESET;
  swap_state := SWAP_IDLE;
  undefine drain_bank;
  echo_select := select;
end;

rule "load during clk_sample reset"
  sample_phase = SAMPLE_RESET
  & (select != want_select_sample | echo_select != want_select_sample
     | good_mirror != want_good_sample)
==>
begin
  select := want_select_sample;
  echo_select := want_select_sample;
  good_mirror := want_good_sample;
end;

rule "release clk_sample"
  sample_phase = SAMPLE_RESET
==>
begin
  sample_phase := SAMPLE_RUN;
end;

-- ----------------------------------------------------------------------------
-- Synchronizers, one bit each, any delay
-- ----------------------------------------------------------------------------

rule "sync want_select into clk_sample"
  want_select_sample != want_select
==>
begin
  assert sample_phase = SAMPLE_RESET | swap_state = SWAP_IDLE
    "select command changed during a swap";
  want_select_sample := want_select;
end;

rule "sync want_good into clk_sample"
  want_good_sample != want_good
==>
begin
  assert sample_phase = SAMPLE_RESET | swap_state = SWAP_IDLE
    "mark changed during a swap";
  want_good_sample := want_good;
end;

rule "sync echo_select into clk_ctl"
  echo_select_ctl != echo_select
==>
begin
  assert ctl_phase != CTL_RUN | echo_select = want_select
    "select echo moved away from the command";
  echo_select_ctl := echo_select;
end;

rule "sync echo_good into clk_ctl"
  echo_good_ctl != good_mirror
==>
begin
  assert ctl_phase != CTL_RUN | good_mirror = want_good
    "mark echo moved away from the command";
  echo_good_ctl := good_mirror;
end;

rule "sync reset_sample into clk_ctl"
  sample_reset_ctl != (sample_phase = SAMPLE_RESET)
==>
begin
  sample_reset_ctl := (sample_phase = SAMPLE_RESET);
end;

-- ----------------------------------------------------------------------------
-- clk_sample swap engine
-- ----------------------------------------------------------------------------

rule "schedule swap"
  sample_phase = SAMPLE_RUN & swap_state = SWAP_IDLE
  & want_select_sample != select
==>
begin
  swap_state := SWAP_SCHEDULED;
end;

-- Applied at the requested sample_count, or as soon as possible
rule "apply swap"
  sample_phase = SAMPLE_RUN & swap_state = SWAP_SCHEDULED
==>
begin
  drain_bank := select;
  select := want_select_sample;
  swap_state := SWAP_DRAINING;
end;

-- The echo changes only once nothing reads the old bank
rule "drain done"
  sample_phase = SAMPLE_RUN & swap_state = SWAP_DRAINING
==>
begin
  swap_state := SWAP_IDLE;
  undefine drain_bank;
  echo_select := select;
end;

rule "mirror mark"
  sample_phase = SAMPLE_RUN & swap_state = SWAP_IDLE
  & good_mirror != want_good_sample
==>
begin
  assert want_good_sample = select "mark names a bank that is not live";
  good_mirror := want_good_sample;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "datapath reads only whole banks"
  sample_phase = SAMPLE_RESET
  | (contents[select] = INTACT
     & (swap_state != SWAP_DRAINING | contents[drain_bank] = INTACT));

invariant "last good bank is whole"
  contents[want_good] = INTACT;

invariant "status copy names whole banks"
  ctl_phase != CTL_RUN | (contents[active] = INTACT & contents[good] = INTACT);

invariant "no entry write pending on a bank the datapath reads"
  !ram_write_valid | !datapath_reads(ram_write_bank);

liveness "swap completes"
  !swap_pending() & swap_state = SWAP_IDLE;

liveness "control domain returns to service"
  ctl_phase = CTL_RUN & !sample_reset_ctl;
