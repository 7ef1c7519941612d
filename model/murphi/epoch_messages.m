-- =============================================================================
-- epoch_messages.m      Epoch, acknowledgement and resend messages
-- =============================================================================

-- Tags are held as ages (closes since the epoch was open) and every close ages
-- those of the current session, so one state stands for every value of the
-- open tag. The design's tag is the age modulo TAGS, and age TAGS would be an
-- alias.

-- =============================================================================
-- Sizes
-- =============================================================================

const
  TAGS          : 8;   -- 3-bit epoch tags
  GUARD         : 3;   -- TAGS/2 - 1, which is 127 at 8-bit tags
  SESSIONS      : 2;
  LOG_BEATS     : 4;
  FRAME_BEATS   : 2;   -- 7 in the design
  EPOCH_LINES   : 2;
  FIFO_FRAMES   : 1;
  LINK_FRAMES   : 2;
  LANE_ACKS     : 2;
  STORE_WRITES  : 3;

  -- True lets presetn clear the session counter
  PRESET_CLEARS_SESSION : false;

type
  age_t        : 0..TAGS-1;
  session_t    : 0..SESSIONS-1;
  generation_t : 0..SESSIONS;
  lines_t      : 0..EPOCH_LINES;
  length_t     : 0..EPOCH_LINES+1;
  count_t      : 1..FRAME_BEATS;

  frame_t : record
    session    : session_t;
    epoch      : age_t;
    offset     : length_t;
    count      : count_t;
    has_end    : boolean;
    generation : generation_t;
  end;

  ack_t : record
    session    : session_t;
    epoch      : age_t;
    generation : generation_t;
  end;

  place_t : enum { AT_DRAINING, AT_OPEN };

-- =============================================================================
-- State
-- =============================================================================

var
  -- Register bus side
  session_count     : session_t;

  -- Core resets so far, and the age of each session's epoch 0 until the
  -- backup reaches that session
  generation        : generation_t;
  first_epoch       : array [generation_t] of 0..2;

  -- Core epochs and log
  session           : session_t;
  open_lines        : lines_t;
  draining          : boolean;
  drain_lines       : lines_t;
  ack_pending       : boolean;
  end_sent          : boolean;
  overdue_armed     : boolean;

  -- Log reader and transmit FIFO
  reader_place      : place_t;
  reader_offset     : length_t;
  fifo              : array [0..FIFO_FRAMES-1] of frame_t;
  fifo_count        : 0..FIFO_FRAMES;
  end_read          : boolean;
  end_read_epoch    : age_t;

  -- Posted-write store, epoch of each write
  store             : array [0..STORE_WRITES-1] of age_t;
  store_count       : 0..STORE_WRITES;

  -- Link
  link              : array [0..LINK_FRAMES-1] of frame_t;
  link_count        : 0..LINK_FRAMES;

  -- Backup
  backup_session    : session_t;
  backup_generation : generation_t;
  backup_epoch      : age_t;
  held              : array [0..1] of length_t;
  held_generation   : array [0..1] of generation_t;
  committed         : boolean;

  -- Return lane
  lane              : array [0..LANE_ACKS-1] of ack_t;
  lane_count        : 0..LANE_ACKS;

  -- No loss, corruption or reset from here on
  faults_stopped    : boolean;

-- =============================================================================
-- Helpers
-- =============================================================================

function last_acked() : age_t;
begin
  return draining ? 2 : 1;
end;

function log_free() : 0..LOG_BEATS;
var used : 0..LOG_BEATS;
begin
  used := open_lines;
  if draining then
    used := used + drain_lines + 1;
  end;
  return LOG_BEATS - used;
end;

function reader_length() : length_t;
begin
  return reader_place = AT_DRAINING ? drain_lines + 1 : open_lines;
end;

-- Tag distance as the design computes it
function behind(newer : age_t; older : age_t) : age_t;
begin
  return (older + TAGS - newer) % TAGS;
end;

function tag_guard() : boolean;
begin
  return store_count > 0 & behind(0, store[0]) >= GUARD;
end;

function released(epoch : age_t) : boolean;
begin
  return epoch % TAGS != 0 & !(draining & epoch % TAGS = 1);
end;

function older(epoch : age_t) : age_t;
begin
  assert epoch < TAGS - 1 "epoch tag aliases";
  return epoch + 1;
end;

procedure age_current_session();
begin
  for i : 0..FIFO_FRAMES-1 do
    if i < fifo_count then
      fifo[i].epoch := older(fifo[i].epoch);
    end;
  end;
  if end_read then
    end_read_epoch := older(end_read_epoch);
  end;

  for i : 0..STORE_WRITES-1 do
    if i < store_count then
      store[i] := older(store[i]);
    end;
  end;

  for i : 0..LINK_FRAMES-1 do
    if i < link_count & link[i].generation = generation then
      link[i].epoch := older(link[i].epoch);
    end;
  end;

  if backup_generation = generation then
    backup_epoch := older(backup_epoch);
  end;

  for i : 0..LANE_ACKS-1 do
    if i < lane_count & lane[i].generation = generation then
      lane[i].epoch := older(lane[i].epoch);
    end;
  end;
end;

procedure rewind_reader();
begin
  reader_place  := draining ? AT_DRAINING : AT_OPEN;
  reader_offset := 0;
end;

procedure empty_fifo();
begin
  for i : 0..FIFO_FRAMES-1 do
    undefine fifo[i];
  end;
  fifo_count := 0;
  end_read := false;
  undefine end_read_epoch;
end;

procedure clear_core();
begin
  open_lines     := 0;
  draining       := false;
  undefine drain_lines;
  ack_pending    := false;
  end_sent       := false;
  overdue_armed  := false;
  reader_place   := AT_OPEN;
  reader_offset  := 0;
  empty_fifo();
  for i : 0..STORE_WRITES-1 do
    undefine store[i];
  end;
  store_count := 0;
end;

procedure clear_backup_slot(k : 0..1);
begin
  held[k] := 0;
  undefine held_generation[k];
end;

-- A full lane stands for an acknowledgement lost on the way
procedure send_ack(epoch : age_t);
begin
  if lane_count < LANE_ACKS then
    lane[lane_count].session    := backup_session;
    lane[lane_count].epoch      := epoch;
    lane[lane_count].generation := backup_generation;
    lane_count := lane_count + 1;
  end;
end;

procedure pop_link();
begin
  for i : 0..LINK_FRAMES-1 do
    if i + 1 < link_count then
      link[i] := link[i+1];
    else
      undefine link[i];
    end;
  end;
  link_count := link_count - 1;
end;

procedure pop_lane();
begin
  for i : 0..LANE_ACKS-1 do
    if i + 1 < lane_count then
      lane[i] := lane[i+1];
    else
      undefine lane[i];
    end;
  end;
  lane_count := lane_count - 1;
end;

-- =============================================================================
-- Start
-- =============================================================================

startstate "power on"
begin
  session_count := 0;
  session       := 0;
  generation    := 0;
  for g : generation_t do
    undefine first_epoch[g];
  end;
  clear_core();

  for i : 0..LINK_FRAMES-1 do
    undefine link[i];
  end;
  link_count := 0;

  backup_session    := 0;
  backup_generation := 0;
  backup_epoch      := 0;
  clear_backup_slot(0);
  clear_backup_slot(1);
  committed := false;

  for i : 0..LANE_ACKS-1 do
    undefine lane[i];
  end;
  lane_count := 0;

  faults_stopped := false;
end;

-- =============================================================================
-- Hub
-- =============================================================================

-- A line needs its own beat and keeps one for the epoch-end record
rule "line accepted"
  open_lines < EPOCH_LINES & log_free() >= 2
==>
begin
  open_lines := open_lines + 1;
end;

rule "epoch closed"
  !draining & !tag_guard() & log_free() >= 1
==>
begin
  assert !ack_pending & !end_sent & !overdue_armed "acknowledgement state left over";

  age_current_session();
  draining    := true;
  drain_lines := open_lines;
  open_lines  := 0;
  if !isundefined(first_epoch[generation]) then
    if first_epoch[generation] < 2 then
      first_epoch[generation] := first_epoch[generation] + 1;
    end;
  end;

  if reader_place = AT_OPEN then
    reader_place := AT_DRAINING;
  end;
end;

rule "posted write accepted"
  store_count < STORE_WRITES
==>
begin
  store[store_count] := 0;
  store_count := store_count + 1;
end;

rule "posted write released"
  store_count > 0 & released(store[0])
==>
begin
  assert store[0] >= last_acked() "write released before its epoch was acknowledged";

  for i : 0..STORE_WRITES-1 do
    if i + 1 < store_count then
      store[i] := store[i+1];
    else
      undefine store[i];
    end;
  end;
  store_count := store_count - 1;
end;

-- =============================================================================
-- Log reader and framer
-- =============================================================================

-- With no flush time modeled, a short frame may leave at any moment
rule "frame formed"
  fifo_count < FIFO_FRAMES & reader_length() > reader_offset
==>
var
  count : length_t;
  frame : frame_t;
begin
  count := reader_length() - reader_offset;
  if count > FRAME_BEATS then
    count := FRAME_BEATS;
  end;

  frame.session    := session;
  frame.epoch      := reader_place = AT_DRAINING ? 1 : 0;
  frame.offset     := reader_offset;
  frame.count      := count;
  frame.has_end    := reader_place = AT_DRAINING & reader_offset + count = drain_lines + 1;
  frame.generation := generation;

  fifo[fifo_count] := frame;
  fifo_count := fifo_count + 1;

  if frame.has_end then
    reader_place  := AT_OPEN;
    reader_offset := 0;
  else
    reader_offset := reader_offset + count;
  end;
end;

rule "framer reads frame"
  fifo_count > 0 & link_count < LINK_FRAMES
==>
begin
  if fifo[0].has_end then
    end_read       := true;
    end_read_epoch := fifo[0].epoch;
  end;

  link[link_count] := fifo[0];
  link_count := link_count + 1;

  for i : 0..FIFO_FRAMES-1 do
    if i + 1 < fifo_count then
      fifo[i] := fifo[i+1];
    else
      undefine fifo[i];
    end;
  end;
  fifo_count := fifo_count - 1;
end;

rule "end record read seen by core"
  end_read
==>
begin
  if draining & end_read_epoch = 1 then
    end_sent      := true;
    overdue_armed := true;
  end;
  end_read := false;
  undefine end_read_epoch;
end;

-- =============================================================================
-- Acknowledgement and resend
-- =============================================================================

rule "acknowledgement takes effect"
  draining & ack_pending & end_sent
==>
begin
  draining      := false;
  undefine drain_lines;
  ack_pending   := false;
  end_sent      := false;
  overdue_armed := false;

  if reader_place = AT_DRAINING then
    reader_place  := AT_OPEN;
    reader_offset := 0;
  end;
end;

rule "acknowledgement overdue"
  draining & end_sent & overdue_armed
==>
begin
  reader_place  := AT_DRAINING;
  reader_offset := 0;
  overdue_armed := false;
end;

-- =============================================================================
-- Resets
-- =============================================================================

-- The frame on the wire is cut, which the link loss rule covers
rule "transmit reset"
  !faults_stopped &
  (fifo_count > 0 | end_read | reader_offset > 0 | reader_place = AT_OPEN & draining)
==>
begin
  empty_fifo();
  rewind_reader();
end;

rule "core reset"
  !faults_stopped & generation < SESSIONS & session_count < SESSIONS - 1
==>
begin
  session_count := session_count + 1;
  session       := session_count;
  generation    := generation + 1;
  first_epoch[generation] := 0;
  clear_core();
end;

rule "register reset"
  !faults_stopped & PRESET_CLEARS_SESSION & session_count != 0
==>
begin
  session_count := 0;
end;

-- =============================================================================
-- Link and backup
-- =============================================================================

rule "frame lost or corrupted"
  !faults_stopped & link_count > 0
==>
begin
  pop_link();
end;

rule "frame received by backup"
  link_count > 0
==>
var
  frame : frame_t;
  slot  : age_t;
  top   : 0..EPOCH_LINES+FRAME_BEATS;
begin
  frame := link[0];
  pop_link();

  -- New session drops uncommitted beats
  if frame.session > backup_session then
    assert first_epoch[frame.generation] < 2 "first epoch of the session unknown to the model";
    backup_session    := frame.session;
    backup_generation := frame.generation;
    backup_epoch      := first_epoch[frame.generation];
    for g : generation_t do
      if g <= frame.generation then
        undefine first_epoch[g];
      end;
    end;
    clear_backup_slot(0);
    clear_backup_slot(1);
    committed := false;
  end;

  assert (frame.session = backup_session) = (frame.generation = backup_generation)
         "session number reused";

  if frame.session = backup_session then
    slot := behind(frame.epoch, backup_epoch);
    top  := frame.offset + frame.count;

    if slot <= 1 then
      -- Beats in order by offset
      if frame.offset <= held[slot] & top > held[slot] then
        if held[slot] = 0 then
          held_generation[slot] := frame.generation;
        end;
        assert held_generation[slot] = frame.generation "backup joins beats of two sessions";
        held[slot] := top;

        if frame.has_end then
          assert slot = 0 "epoch complete before the one ahead of it";
          send_ack(backup_epoch);
          committed := true;
          assert backup_epoch > 0 "backup commits the open epoch";
          backup_epoch := backup_epoch - 1;
          held[0] := held[1];
          if held[1] > 0 then
            held_generation[0] := held_generation[1];
          else
            undefine held_generation[0];
          end;
          clear_backup_slot(1);
        end;
      else
        assert !(frame.has_end & top <= held[slot]) "beats held past the epoch end";
      end;

    elsif slot = TAGS - 1 & committed then
      -- Repeat of the last committed epoch
      if frame.has_end then
        send_ack(backup_epoch + 1);
      end;

    else
      error "frame of an epoch the backup cannot expect";
    end;
  end;
end;

-- =============================================================================
-- Return lane
-- =============================================================================

rule "acknowledgement lost or malformed"
  !faults_stopped & lane_count > 0
==>
begin
  pop_lane();
end;

rule "acknowledgement received by core"
  lane_count > 0
==>
var
  ack : ack_t;
begin
  ack := lane[0];
  pop_lane();

  if ack.session = session then
    if draining & ack.epoch % TAGS = 1 then
      assert ack.generation = generation & ack.epoch = 1
             "acknowledgement of another epoch accepted";
      ack_pending := true;
    elsif ack.epoch % TAGS != last_acked() then
      error "unexpected acknowledgement";
    end;
  end;
end;

-- =============================================================================
-- Faults stop
-- =============================================================================

-- Recovery must then come from the protocol alone
rule "faults stop"
  !faults_stopped
==>
begin
  faults_stopped := true;
end;

-- =============================================================================
-- Properties
-- =============================================================================

invariant "log within its size"
  open_lines + (draining ? drain_lines + 1 : 0) <= LOG_BEATS;

invariant "tags of the store within the guard"
  store_count = 0 | store[0] <= GUARD;

cover "three epoch tags in the store"
  store_count = 3 & store[0] != store[1] & store[1] != store[2];

cover "acknowledgement waits for the end record"
  ack_pending & !end_sent;

cover "resend while the acknowledgement is in flight"
  draining & reader_place = AT_DRAINING & reader_offset = 0 & lane_count > 0;

cover "acknowledgement of the previous session"
  lane_count > 0 & lane[0].session != session;

cover "repeat of the last acknowledgement"
  lane_count > 0 & lane[0].session = session & lane[0].epoch = last_acked();

liveness "every epoch can be closed and acknowledged"
  faults_stopped & !draining & open_lines = 0 & store_count = 0;
