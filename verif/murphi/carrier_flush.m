-- ============================================================================
-- carrier_flush.m
-- Carrier FIFO flush handshake across clk_sample, clk_eth and clk_ctl
-- ============================================================================

-- Two store entries and three epoch values are the smallest size at which a
-- sweep, a write and a read can meet on different entries and an old epoch
-- can wrap back. A block is one entry and its write is one step.

const
  ENTRIES: 2;
  EPOCHS:  3;
  RESETS:  4;

type
  entry_t:  0..ENTRIES - 1;
  sweep_t:  0..ENTRIES;
  epoch_t:  0..EPOCHS - 1;
  writer_t: enum { DOWN, SWEEP, WAIT_EPOCH, READY };

var
  -- store, with a ghost mark on data that must never be played
  present:            array [entry_t] of boolean;
  stale:              array [entry_t] of boolean;

  -- reader in clk_sample
  reader_reset:       boolean;
  request:            boolean;
  reader_valid:       boolean;
  acknowledge_seen:   boolean;

  -- writer in clk_eth
  writer_reset:       boolean;
  writer:             writer_t;
  acknowledge:        boolean;
  request_seen:       boolean;
  sweep:              sweep_t;
  writer_epoch:       epoch_t;

  -- epoch register in clk_ctl and the message in flight to clk_eth
  epoch:              epoch_t;
  release_pending:    boolean;
  message_full:       boolean;
  message_epoch:      epoch_t;

  -- ghosts for the timing assumptions
  message_before_release: boolean;
  sweep_after_release:    boolean;
  low_seen:               boolean;

  -- resets still allowed, so that liveness is judged once they are spent
  resets_left:            0..RESETS;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

procedure mark_all_stale();
begin
  for e: entry_t do
    if present[e] then stale[e] := true; endif;
  endfor;
end;

function settled(): boolean;
begin
  return acknowledge_seen = acknowledge & request_seen = request
         & reader_valid = (request & acknowledge_seen);
end;

-- ----------------------------------------------------------------------------
-- Reader
-- ----------------------------------------------------------------------------

rule "reader reset"
  !reader_reset & resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  reader_reset := true;
  request := false;
  reader_valid := false;
  low_seen := false;
  mark_all_stale();
end;

rule "reader release"
  reader_reset
==>
begin
  reader_reset := false;
  release_pending := true;
  sweep_after_release := false;
  if message_full then message_before_release := true; endif;
end;

rule "reader synchronizer"
  acknowledge_seen != acknowledge
==>
begin
  acknowledge_seen := acknowledge;
end;

-- The request is held low for 16 cycles after release and rises only when
-- the acknowledge is seen low. The hold is assumed long enough for the
-- writer to see the low request and go down, which low_seen stands for.
rule "reader clock"
  !reader_reset
==>
begin
  if !request & !acknowledge_seen & low_seen then
    request := true;
  endif;
  reader_valid := request & acknowledge_seen;
end;

-- A tick reads one entry and clears it. Ticks are assumed to fall while
-- both level synchronizers and the valid register have settled, which
-- takes a few cycles, as ticks are 55 us apart.
ruleset e: entry_t do
  rule "tick"
    !reader_reset & settled()
  ==>
  begin
    if reader_valid then
      assert !(present[e] & stale[e]) "stale symbol played";
    endif;
    present[e] := false;
    stale[e] := false;
  end;
endruleset;

-- ----------------------------------------------------------------------------
-- Writer
-- ----------------------------------------------------------------------------

rule "writer reset"
  !writer_reset & resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  writer_reset := true;
  writer := DOWN;
  acknowledge := false;
  if !request_seen then low_seen := true; endif;
  mark_all_stale();
end;

rule "writer release"
  writer_reset
==>
begin
  writer_reset := false;
  if !request_seen then low_seen := true; endif;
end;

rule "writer synchronizer"
  request_seen != request
==>
begin
  request_seen := request;
  if writer_reset & !request then low_seen := true; endif;
end;

-- The sweep of 2048 words lasts 16.4 us. A sweep that starts after the
-- reader's release is assumed to end after clk_ctl has counted that
-- release and after every epoch message sampled before it has arrived.
rule "writer clock"
  !writer_reset
==>
begin
  if !request_seen then
    writer := DOWN;
    acknowledge := false;
    low_seen := true;
  else
    switch writer
      case DOWN:
        writer := SWEEP;
        sweep := 0;
        sweep_after_release := !reader_reset;
      case SWEEP:
        if sweep < ENTRIES then
          present[sweep] := false;
          stale[sweep] := false;
          sweep := sweep + 1;
        elsif !sweep_after_release
              | (!release_pending & !(message_full & message_before_release)) then
          writer := WAIT_EPOCH;
        endif;
      case WAIT_EPOCH:
      case READY:
    endswitch;
  endif;
end;

rule "epoch arrives"
  message_full
==>
begin
  message_full := false;
  message_before_release := false;
  if !writer_reset then
    writer_epoch := message_epoch;
    if writer = WAIT_EPOCH & request_seen then
      writer := READY;
      acknowledge := true;
    endif;
  endif;
end;

-- The host may send a block of any epoch to any entry
ruleset e: entry_t; block_epoch: epoch_t do
  rule "block"
    !writer_reset & writer = READY & request_seen
  ==>
  begin
    if block_epoch = writer_epoch then
      present[e] := true;
      stale[e] := reader_reset | release_pending | block_epoch != epoch;
    endif;
  end;
endruleset;

-- ----------------------------------------------------------------------------
-- clk_ctl
-- ----------------------------------------------------------------------------

rule "epoch counts release"
  release_pending & !reader_reset
==>
begin
  epoch := (epoch + 1) % EPOCHS;
  release_pending := false;
end;

rule "epoch sent"
  !message_full
==>
begin
  message_full := true;
  message_epoch := epoch;
  message_before_release := release_pending;
end;

-- ----------------------------------------------------------------------------
-- Start and properties
-- ----------------------------------------------------------------------------

startstate
begin
  for e: entry_t do
    present[e] := false;
    stale[e] := false;
  endfor;
  reader_reset := true;
  request := false;
  reader_valid := false;
  acknowledge_seen := false;
  writer_reset := true;
  writer := DOWN;
  acknowledge := false;
  request_seen := false;
  low_seen := true;
  sweep := 0;
  writer_epoch := 0;
  epoch := 0;
  release_pending := false;
  message_full := false;
  message_epoch := 0;
  message_before_release := false;
  sweep_after_release := false;
  resets_left := RESETS;
end;

-- Blocks are taken only while the reader is being served
invariant "no block taken while the reader asks for a flush"
  writer = READY & !writer_reset & request_seen & settled() & !reader_reset
    -> request;

-- From every state the reader can become valid again, which is judged in
-- the states where no reset is left to fire
liveness "reader valid again"
  reader_valid | reader_reset | writer_reset;
