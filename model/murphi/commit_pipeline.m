-- =============================================================================
-- commit_pipeline.m     Commit and release pipeline, cycle by cycle
-- =============================================================================

-- The core cycle rule is one clk_core edge, and the other rules fall between
-- edges. Tags are held as ages (closes since the epoch was open) and every
-- close ages them all, so one state stands for every value of the open tag.
-- The design's tag is the age modulo TAGS, and age TAGS would be an alias.

-- =============================================================================
-- Sizes
-- =============================================================================

const
  TAGS          : 8;   -- 3-bit epoch tags
  HALF          : 4;   -- serial-number window
  GUARD         : 3;   -- HALF - 1, which is 127 at 8-bit tags
  STORE_WRITES  : 4;
  MESSAGE_GAP   : 4;   -- core cycles between messages, 10 in the design

  -- Tag seen by the close guard: 0 oldest-tag register, 1 staged head,
  -- 2 staged head or the write still arriving
  GUARD_SOURCE  : 0;

type
  age_t   : 0..TAGS-1;
  fetch_t : enum { FETCH_IDLE, FETCH_READ, FETCH_CAPTURE, FETCH_LOAD };
  beat_t  : enum { NO_BEAT, ONLY_BEAT, FIRST_BEAT, LAST_BEAT };
  end_t   : enum { NO_END, DRAINING_END, STALE_END };
  kind_t  : enum { ACK_DRAINING, ACK_REPEAT, ACK_OTHER_SESSION, ACK_MALFORMED };

  entry_t : record
    tag      : age_t;
    complete : boolean;
  end;

-- =============================================================================
-- State
-- =============================================================================

var
  -- Return lane receiver (clk_ack)
  ack_toggle     : boolean;
  held_good      : boolean;
  held_current   : boolean;
  held_epoch     : age_t;
  held_sampled   : boolean;
  message_gap    : 0..MESSAGE_GAP;

  -- Acknowledgement synchronizer and edge detect
  toggle_fresh   : boolean;
  sync_first     : boolean;
  sync_second    : boolean;
  toggle_seen    : boolean;

  -- Epoch state
  draining       : boolean;
  last_acked     : age_t;
  ack_pending    : boolean;
  end_sent       : boolean;
  end_read       : boolean;
  backup_done    : boolean;
  close_ready    : boolean;
  oldest_valid   : boolean;
  oldest_tag     : age_t;

  -- Posted-write store and staged head
  store          : array [0..STORE_WRITES-1] of entry_t;
  store_count    : 0..STORE_WRITES;
  in_ready       : boolean;
  in_progress    : boolean;
  in_held        : boolean;
  in_held_last   : boolean;
  fetch          : fetch_t;
  staged         : boolean;
  out_valid      : boolean;

-- =============================================================================
-- Helpers
-- =============================================================================

function older(tag : age_t) : age_t;
begin
  assert tag < TAGS - 1 "epoch tag aliases";
  return tag + 1;
end;

-- Serial-number compare against the last acknowledged epoch
function releasable(tag : age_t) : boolean;
begin
  return (tag + TAGS - last_acked) % TAGS < HALF;
end;

function acknowledged(tag : age_t) : boolean;
begin
  return tag >= 1 & !(draining & tag = 1);
end;

-- =============================================================================
-- Start
-- =============================================================================

startstate "reset"
begin
  ack_toggle   := false;
  held_good    := false;
  undefine held_current;
  undefine held_epoch;
  held_sampled := true;
  message_gap  := 0;

  toggle_fresh := false;
  sync_first   := false;
  sync_second  := false;
  toggle_seen  := false;

  -- Last acknowledged resets one behind the open epoch
  draining     := false;
  last_acked   := 1;
  ack_pending  := false;
  end_sent     := false;
  end_read     := false;
  backup_done  := false;
  close_ready  := true;
  oldest_valid := false;
  undefine oldest_tag;

  for i : 0..STORE_WRITES-1 do
    undefine store[i];
  end;
  store_count  := 0;
  in_ready     := true;
  in_progress  := false;
  in_held      := false;
  undefine in_held_last;
  fetch        := FETCH_IDLE;
  staged       := false;
  out_valid    := false;
end;

-- =============================================================================
-- Return lane and transmit side
-- =============================================================================

ruleset kind : kind_t do
  rule "message received"
    message_gap = MESSAGE_GAP &
    (kind != ACK_DRAINING | draining & end_read)
  ==>
  begin
    assert held_sampled "held acknowledgement overwritten before it was sampled";

    held_good    := kind != ACK_MALFORMED;
    held_current := kind = ACK_DRAINING | kind = ACK_REPEAT;
    switch kind
      case ACK_DRAINING:
        held_epoch  := 1;
        backup_done := true;
      case ACK_REPEAT:
        held_epoch := (draining & !backup_done) ? 2 : 1;
      else
        undefine held_epoch;
    end;
    if !held_good then
      undefine held_current;
    end;

    held_sampled := false;
    ack_toggle   := !ack_toggle;
    toggle_fresh := true;
    message_gap  := 0;
  end;
end;

-- The core side is held in reset with the return lane
rule "return lane reset"
  ack_toggle | sync_first | sync_second | toggle_seen
==>
begin
  ack_toggle   := false;
  held_good    := false;
  undefine held_current;
  undefine held_epoch;
  held_sampled := true;
  message_gap  := 0;
  toggle_fresh := false;
  sync_first   := false;
  sync_second  := false;
  toggle_seen  := false;
end;

rule "framer reads epoch-end record"
  draining & !end_read
==>
begin
  end_read := true;
end;

-- =============================================================================
-- Core cycle
-- =============================================================================

ruleset
  close_valid : boolean;
  beat        : beat_t;
  out_ready   : boolean;
  end_seen    : end_t;
  late        : boolean
do
  rule "core cycle"
    (!close_valid | close_ready) &
    (beat = NO_BEAT | in_ready & (beat = LAST_BEAT) = in_progress) &
    (!out_ready | out_valid) &
    (end_seen != DRAINING_END | draining & end_read) &
    (!late | toggle_fresh)
  ==>
  var
    edge      : boolean;
    accept    : boolean;
    effect    : boolean;
    close     : boolean;
    release   : boolean;
    write     : boolean;
    end_epoch : age_t;
    guarded   : boolean;
  begin
    -- Synchronizer, edge detect and held message
    edge   := sync_second != toggle_seen;
    accept := false;
    if edge then
      held_sampled := true;
      if held_good & held_current then
        if draining & held_epoch % TAGS = (last_acked + TAGS - 1) % TAGS then
          accept := true;
        elsif held_epoch % TAGS != last_acked then
          error "unexpected acknowledgement";
        end;
      end;
      undefine held_good;
      undefine held_current;
      undefine held_epoch;
    end;
    toggle_seen := sync_second;
    sync_second := sync_first;
    if !late then
      sync_first := ack_toggle;
    end;
    toggle_fresh := false;
    if message_gap < MESSAGE_GAP then
      message_gap := message_gap + 1;
    end;

    -- End record read by the framer, compared with the draining tag
    end_epoch := end_seen = DRAINING_END ? 1 : 2;
    if end_seen != NO_END & draining & end_epoch % TAGS = (last_acked + TAGS - 1) % TAGS then
      end_sent := true;
    end;

    -- Acknowledgement takes effect
    effect := draining & end_sent & (ack_pending | accept);
    close  := close_valid & close_ready;
    assert !(close & draining) "close while an epoch drains";

    -- Release of the staged head
    release := staged & releasable(store[0].tag) & (!out_valid | out_ready);
    if release then
      assert acknowledged(store[0].tag) "write released before its epoch was acknowledged";
      assert store[0].complete "write released before its last beat";
      out_valid := true;
      staged    := false;
      for i : 0..STORE_WRITES-1 do
        if i + 1 < store_count then
          store[i] := store[i+1];
        else
          undefine store[i];
        end;
      end;
      store_count := store_count - 1;
      if store_count = 0 then
        oldest_valid := false;
        undefine oldest_tag;
      end;
    elsif out_ready then
      out_valid := false;
    end;

    -- Store write, which yields to the release read
    write := in_held & fetch != FETCH_READ;
    if write then
      if in_held_last then
        store[store_count-1].complete := true;
      end;
      in_held := false;
      undefine in_held_last;
    end;

    -- Posted-write beat
    if beat != NO_BEAT then
      assert !in_held "input register overwritten";
      if beat != LAST_BEAT then
        assert store_count < STORE_WRITES "posted-write store overflow";
        store[store_count].tag      := 0;
        store[store_count].complete := false;
        store_count := store_count + 1;
        if !oldest_valid then
          oldest_valid := true;
          oldest_tag   := 0;
        end;
      end;
      in_held      := true;
      in_held_last := beat != FIRST_BEAT;
      in_progress  := beat = FIRST_BEAT;
    end;

    -- Head fetch: read, channel register, staging register
    switch fetch
      case FETCH_READ:
        assert store[0].complete "head read before its last beat was written";
        fetch := FETCH_CAPTURE;
      case FETCH_CAPTURE:
        fetch := FETCH_LOAD;
      case FETCH_LOAD:
        staged       := true;
        oldest_valid := true;
        oldest_tag   := store[0].tag;
        fetch        := FETCH_IDLE;
      case FETCH_IDLE:
        if store_count > 0 & !staged then
          if store[0].complete then
            fetch := FETCH_READ;
          end;
        end;
    end;

    -- Epoch state
    if effect then
      draining    := false;
      last_acked  := 1;
      ack_pending := false;
      end_sent    := false;
      end_read    := false;
      backup_done := false;
    elsif accept then
      ack_pending := true;
    end;

    if close then
      for i : 0..STORE_WRITES-1 do
        if i < store_count then
          store[i].tag := older(store[i].tag);
        end;
      end;
      last_acked := older(last_acked);
      if oldest_valid then
        oldest_tag := older(oldest_tag);
      end;
      if !held_sampled & held_good & held_current then
        held_epoch := older(held_epoch);
      end;
      draining := true;
    end;

    -- Registered ready flags, from the next state
    switch GUARD_SOURCE
      case 0:
        guarded := oldest_valid & oldest_tag >= GUARD;
      case 1:
        guarded := staged & store[0].tag >= GUARD;
      else
        guarded := (staged | store_count > 0 & !store[0].complete) & store[0].tag >= GUARD;
    end;
    close_ready := !draining & !guarded;
    in_ready := fetch != FETCH_READ & (in_progress | store_count < STORE_WRITES);
  end;
end;

-- =============================================================================
-- Properties
-- =============================================================================

invariant "release rule matches every write"
  forall i : 0..STORE_WRITES-1 do
    i >= store_count | releasable(store[i].tag) = acknowledged(store[i].tag)
  end;

invariant "last acknowledged one behind the oldest unacknowledged"
  last_acked = (draining ? 2 : 1);

cover "two acknowledged epochs and the open one in the store"
  store_count = 3 & store[0].tag = 2 & store[1].tag = 1 & store[2].tag = 0 & !draining;

cover "four epoch tags in the store"
  store_count = 4 & store[0].tag = 3 & store[1].tag = 2 & store[2].tag = 1 & store[3].tag = 0;

cover "acknowledgement waits for the end record"
  ack_pending & !end_sent;

cover "close blocked by the oldest tag"
  !draining & !close_ready;

liveness "store drains and epochs close"
  store_count = 0 & !draining & !out_valid;
