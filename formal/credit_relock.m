-- ----------------------------------------------------------------------------
-- credit_relock.m : receive-group credits, epochs and relock
-- ----------------------------------------------------------------------------

-- ============================================================================
-- Sizes
-- ============================================================================

-- Indices are held in data-frame pairs relative to the pair the core takes at
-- its next tick, so the model carries no absolute sample index. The tick is
-- held off while a tracked offset would fall below OLDEST, which keeps every
-- compare exact.

const
  VARIANT     : 0;     -- 0 protocol as fixed, 1..13 fault variants

  DEPTH       : 2;     -- receive FIFO, data frames
  CREDIT_MOD  : 4;     -- credit and sent counters
  EPOCH_MOD   : 2;
  IN_SLOTS    : 2;     -- frames in flight, far end to core
  OUT_SLOTS   : (VARIANT = 9 ? 2 : 1);   -- frames in flight, core to far end
  LINK_SLOTS  : 2;     -- larger of the two
  RESUME      : 1;     -- pairs ahead of the core index in the OUT idle frame
  OLDEST      : -1;
  NEWEST      : 3;

-- Fault variants
--   1  far end keeps its sent count on a new epoch
--   2  port writes data frames to the FIFO before the echo
--   3  training burst on the rising edge of "not aligned" only
--   4  port ignores the far end's sent count (protocol before the fix)
--   5  port takes the sent count at the echo but never compares it
--   6  far end resumes on every OUT idle frame, not only on a new epoch
--   7  epoch advances on every alignment (protocol before the fix)
--   8  far end sends without credit, credit invariant left out
--   9  either link may swap two frames in flight
--  10  port keeps its epoch on every alignment after the first
--  11  port skips its index check and the far end resumes as in 6; the
--      in-flight order check is off, so the write check alone must catch it
--  12  far end resumes at the core index after every burst, even when
--      ahead; the in-flight order check is off, so only the write check
--      kept over a cut up period can catch it
--  13  no link reset cuts an up period before the core sees it

-- ============================================================================
-- Types
-- ============================================================================

type
  offset_t : OLDEST..NEWEST;
  count_t  : 0..CREDIT_MOD-1;
  epoch_t  : 0..EPOCH_MOD-1;
  fill_t   : 0..DEPTH;
  slots_t  : 0..LINK_SLOTS;
  state_t  : enum { HUNT, ALIGNED, UP };
  kind_t   : enum { DATA, IDLE, TRAIN, BAD };

  -- unused fields stay undefined
  frame_t : record
    kind    : kind_t;
    index   : offset_t;    -- data pair, or core index of an OUT idle frame
    epoch   : epoch_t;     -- OUT idle epoch, or receive idle echo if valid
    credit  : count_t;     -- OUT idle
    sent    : count_t;     -- receive idle
    aligned : boolean;     -- idle: status bit0 of the sender
    fresh   : boolean;     -- ghost: built in the core's current epoch
  end;

  link_t : record
    frames : array [0..LINK_SLOTS-1] of frame_t;
    count  : slots_t;
  end;

  entry_t : record
    index : offset_t;
    fresh : boolean;
  end;

-- ============================================================================
-- State
-- ============================================================================

var
  -- core port of one receive group
  port_state    : state_t;
  port_epoch    : epoch_t;
  port_echoed   : boolean;     -- UP reached in this epoch
  port_freed    : count_t;
  fifo          : array [0..DEPTH-1] of entry_t;
  fifo_count    : fill_t;
  expect        : offset_t;

  -- core OUT transmitter
  out_partner   : boolean;     -- far end's OUT receiver aligned, last seen
  out_burst_due : boolean;

  -- far end: OUT receiver and group transmitter
  far_state     : state_t;
  far_partner   : boolean;     -- core group receiver aligned, last seen
  far_burst_due : boolean;
  far_active    : boolean;
  far_echo      : epoch_t;
  far_credit    : count_t;
  far_sent      : count_t;
  far_next      : offset_t;
  far_resume    : boolean;     -- burst sent, resume at the next OUT idle

  -- links
  inbound       : link_t;      -- far end to core
  outbound      : link_t;      -- core to far end

  -- ghosts
  far_current   : boolean;     -- far end holds the core's current epoch
  delivered     : boolean;     -- last tick took a present sample
  faults_on     : boolean;     -- cleared once, never set again
  port_kept     : boolean;     -- current epoch kept over a realignment
  port_cut      : boolean;     -- an up period of the epoch was cut unseen
  up_fresh      : boolean;     -- UP, with no rebased credit sent, no take
  last_write    : offset_t;    -- newest frame written in the epoch
  last_valid    : boolean;     -- last_write still inside the window

-- ============================================================================
-- Functions
-- ============================================================================

function older(x : offset_t) : offset_t;
begin
  if x = OLDEST then return OLDEST; end;
  return x - 1;
end;

function window() : count_t;
begin
  return (far_credit + CREDIT_MOD - far_sent) % CREDIT_MOD;
end;

procedure push(var link : link_t; frame : frame_t);
begin
  link.frames[link.count] := frame;
  link.count := link.count + 1;
end;

procedure pop(var link : link_t);
begin
  for i := 0 to LINK_SLOTS - 2 do
    link.frames[i] := link.frames[i + 1];
  end;
  undefine link.frames[LINK_SLOTS - 1];
  link.count := link.count - 1;
end;

procedure flush(var link : link_t);
begin
  undefine link.frames;
  link.count := 0;
end;

procedure fifo_pop();
begin
  for i := 0 to DEPTH - 2 do
    fifo[i] := fifo[i + 1];
  end;
  undefine fifo[DEPTH - 1];
  fifo_count := fifo_count - 1;
  port_freed := (port_freed + 1) % CREDIT_MOD;
end;

function fresh_in_flight() : fill_t;
var total : 0..LINK_SLOTS;
begin
  total := 0;
  for i := 0 to LINK_SLOTS - 1 do
    if i < inbound.count & inbound.frames[i].kind = DATA then
      if inbound.frames[i].fresh then total := total + 1; end;
    end;
  end;
  return total;
end;

-- ============================================================================
-- Core port
-- ============================================================================

-- FIFO reset as a unit; freed count kept until the next epoch. The write
-- check starts over too, because an epoch that reached UP is never written
-- again (second up period check), unless its up period was cut unseen.
procedure port_retrain();
begin
  port_state := HUNT;
  undefine fifo;
  fifo_count := 0;
  undefine expect;
  up_fresh   := false;
  if !port_cut then
    last_valid := false;
    undefine last_write;
  end;
end;

-- An epoch the far end has not echoed is kept, so the echo can never alias.
-- Credit restarts either way because the echo frame rebases the freed count.
procedure port_align();
begin
  port_state := ALIGNED;
  port_freed := 0;
  undefine fifo;
  fifo_count := 0;
  undefine expect;
  if (!port_echoed & VARIANT != 7) | (VARIANT = 10 & port_epoch != 0) then
    port_kept := true;
    return;
  end;
  port_kept   := false;
  port_cut    := false;
  last_valid  := false;
  undefine last_write;
  port_epoch  := (port_epoch + 1) % EPOCH_MOD;
  port_echoed := false;

  -- ghost: everything in flight now belongs to an old epoch
  far_current := false;
  for i := 0 to LINK_SLOTS - 1 do
    if i < inbound.count & inbound.frames[i].kind = DATA then
      inbound.frames[i].fresh := false;
    end;
    if i < outbound.count & outbound.frames[i].kind = IDLE then
      outbound.frames[i].fresh := false;
    end;
  end;
end;

procedure port_status(frame : frame_t);
begin
  -- an owed burst lapses once the partner is aligned again
  out_burst_due := !frame.aligned & (out_burst_due | out_partner);
  out_partner   := frame.aligned;
end;

-- index gap, then write
procedure port_write(frame : frame_t);
begin
  if VARIANT != 11 & !isundefined(expect) & frame.index != expect then
    port_retrain();
  else
    if fifo_count = DEPTH then
      error "receive FIFO overflow";
    end;
    if last_valid & frame.index <= last_write then
      error "frame accepted twice or out of order in one epoch";
    end;
    fifo[fifo_count].index := frame.index;
    fifo[fifo_count].fresh := frame.fresh;
    fifo_count := fifo_count + 1;
    expect     := frame.index + 1;
    last_write := frame.index;
    last_valid := true;
  end;
end;

procedure port_receive(frame : frame_t);
begin
  switch port_state

  case HUNT:
    -- nothing but training decodes while hunting
    if frame.kind = TRAIN then
      port_align();
    end;

  case ALIGNED:
    switch frame.kind
    case TRAIN:
      -- rest of the burst
    case BAD:
      port_retrain();
    case IDLE:
      port_status(frame);
      -- frames sent ahead of the echo never reach the FIFO
      if !isundefined(frame.epoch) & frame.epoch = port_epoch then
        if port_echoed then
          error "second up period in one epoch";
        end;
        if VARIANT != 4 then
          port_freed := frame.sent;
        end;
        port_state  := UP;
        port_echoed := true;
        up_fresh    := true;
      end;
    case DATA:
      if VARIANT = 2 then
        port_write(frame);
      end;
    else
      error "unexpected frame on the receive group";
    endswitch;

  case UP:
    switch frame.kind
    case TRAIN, BAD:
      port_retrain();
    case IDLE:
      if isundefined(frame.epoch) | frame.epoch != port_epoch then
        error "stale echo after the new one";
      end;
      port_status(frame);
      if VARIANT != 4 & VARIANT != 5 & frame.sent != (port_freed + fifo_count) % CREDIT_MOD then
        port_retrain();
      end;
    case DATA:
      if !frame.fresh then
        error "data of an old epoch after the echo";
      end;
      port_write(frame);
    else
      error "unexpected frame on the receive group";
    endswitch;

  endswitch;
end;

-- ============================================================================
-- Far end
-- ============================================================================

procedure far_idle(frame : frame_t);
begin
  far_burst_due := !frame.aligned & (far_burst_due | far_partner);
  far_partner   := frame.aligned;

  if far_current & !frame.fresh then
    error "OUT idle of an old epoch after a newer one";
  end;

  if !far_active | frame.epoch != far_echo then
    far_active := true;
    far_echo   := frame.epoch;
    if VARIANT != 1 then
      far_sent := 0;
    end;
    far_next    := frame.index + RESUME;
    far_current := frame.fresh;
  elsif VARIANT = 6 | VARIANT = 11 then
    far_next := frame.index + RESUME;
  elsif far_resume & (far_next <= frame.index | VARIANT = 12) then
    -- a far end behind the core skips ahead after a burst, never back
    far_next := frame.index + RESUME;
  end;
  far_resume := false;
  far_credit := frame.credit;
end;

procedure far_receive(frame : frame_t);
begin
  switch far_state

  case HUNT:
    if frame.kind = TRAIN then
      far_state := ALIGNED;
    end;

  case ALIGNED:
    switch frame.kind
    case TRAIN:
    case BAD:
      far_state := HUNT;
    case IDLE:
      far_state := UP;
      far_idle(frame);
    else
      error "unexpected frame on OUT";
    endswitch;

  case UP:
    switch frame.kind
    case TRAIN, BAD:
      far_state := HUNT;
    case IDLE:
      far_idle(frame);
    else
      error "unexpected frame on OUT";
    endswitch;

  endswitch;
end;

-- ============================================================================
-- Time
-- ============================================================================

-- Stale frames leave the FIFO at frame rate, ahead of the next take.
function tick_allowed() : boolean;
begin
  if fifo_count > 0 & fifo[0].index < 0 then return false; end;
  if !isundefined(expect) & expect = OLDEST then return false; end;
  if far_current & far_next = OLDEST then return false; end;
  for i := 0 to LINK_SLOTS - 1 do
    if i < inbound.count & inbound.frames[i].kind = DATA then
      if inbound.frames[i].fresh & inbound.frames[i].index = OLDEST then
        return false;
      end;
    end;
    if i < outbound.count & outbound.frames[i].kind = IDLE then
      if outbound.frames[i].index = OLDEST then return false; end;
    end;
  end;
  return true;
end;

-- ============================================================================
-- Start
-- ============================================================================

startstate "reset"
begin
  port_state    := HUNT;
  port_epoch    := 0;
  port_echoed   := true;
  port_freed    := 0;
  undefine fifo;
  fifo_count    := 0;
  undefine expect;

  out_partner   := false;
  out_burst_due := true;

  far_state     := HUNT;
  far_partner   := false;
  far_burst_due := true;
  far_active    := false;
  undefine far_echo;
  undefine far_credit;
  far_sent      := 0;
  undefine far_next;
  far_resume    := false;

  flush(inbound);
  flush(outbound);

  far_current   := false;
  delivered     := false;
  faults_on     := true;
  port_kept     := false;
  port_cut      := false;
  up_fresh      := false;
  last_valid    := false;
  undefine last_write;
endstartstate;

-- ============================================================================
-- Core rules
-- ============================================================================

rule "core sample tick"
  tick_allowed()
==>
begin
  delivered := false;
  if fifo_count > 0 & fifo[0].index = 0 then
    assert fifo[0].fresh "sample of an old epoch taken as present";
    fifo_pop();
    delivered := true;
    up_fresh  := false;
  end;

  -- age every offset by one pair
  for i := 0 to DEPTH - 1 do
    if i < fifo_count then
      fifo[i].index := older(fifo[i].index);
    end;
  end;
  if !isundefined(expect) then
    expect := older(expect);
  end;
  -- a write that leaves the window is older than any later one
  if last_valid then
    if last_write = OLDEST then
      last_valid := false;
      undefine last_write;
    else
      last_write := last_write - 1;
    end;
  end;
  if far_active then
    far_next := older(far_next);
  end;
  for i := 0 to LINK_SLOTS - 1 do
    if i < inbound.count & inbound.frames[i].kind = DATA then
      inbound.frames[i].index := older(inbound.frames[i].index);
    end;
    if i < outbound.count & outbound.frames[i].kind = IDLE then
      outbound.frames[i].index := older(outbound.frames[i].index);
    end;
  end;
endrule;

rule "core drops stale head"
  fifo_count > 0 & fifo[0].index < 0
==>
begin
  fifo_pop();
endrule;

rule "core receives"
  inbound.count > 0
==>
var frame : frame_t;
begin
  frame := inbound.frames[0];
  pop(inbound);
  port_receive(frame);
endrule;

rule "core sends OUT idle"
  outbound.count < OUT_SLOTS
==>
var frame : frame_t;
begin
  undefine frame;
  frame.kind    := IDLE;
  frame.index   := 0;
  frame.epoch   := port_epoch;
  frame.credit  := (DEPTH + port_freed) % CREDIT_MOD;
  frame.aligned := port_state != HUNT;
  frame.fresh   := true;
  push(outbound, frame);
  up_fresh      := false;
endrule;

-- The silence timer is left out. TXB and RX keep delivering idle frames
-- while this group is down, so the timer never helps one group.
rule "core sends OUT training"
  outbound.count < OUT_SLOTS
  & (out_burst_due | (VARIANT != 3 & !out_partner))
==>
var frame : frame_t;
begin
  undefine frame;
  frame.kind := TRAIN;
  push(outbound, frame);
  out_burst_due := false;
endrule;

-- ============================================================================
-- Far-end rules
-- ============================================================================

-- A lead past NEWEST needs frames sent without model time passing, which a
-- retrain of some hundred frames rules out. The guard only waits for a tick.
rule "far end sends data"
  far_active & !far_resume & inbound.count < IN_SLOTS & far_next < NEWEST
  & (VARIANT = 8 | (window() >= 1 & window() <= CREDIT_MOD / 2))
==>
var frame : frame_t;
begin
  undefine frame;
  frame.kind  := DATA;
  frame.index := far_next;
  frame.fresh := far_current;
  push(inbound, frame);
  far_next := far_next + 1;
  far_sent := (far_sent + 1) % CREDIT_MOD;
endrule;

rule "far end sends idle"
  inbound.count < IN_SLOTS
==>
var frame : frame_t;
begin
  undefine frame;
  frame.kind    := IDLE;
  frame.sent    := far_sent;
  -- echo invalid (status bit1 clear) until an epoch is adopted
  if far_active then
    frame.epoch := far_echo;
  end;
  frame.aligned := far_state != HUNT;
  push(inbound, frame);
endrule;

rule "far end sends training"
  inbound.count < IN_SLOTS
  & (far_burst_due | far_state != UP | (VARIANT != 3 & !far_partner))
==>
var frame : frame_t;
begin
  undefine frame;
  frame.kind := TRAIN;
  push(inbound, frame);
  far_burst_due := false;
  far_resume    := far_active;
endrule;

rule "far end receives"
  outbound.count > 0
==>
var frame : frame_t;
begin
  frame := outbound.frames[0];
  pop(outbound);
  far_receive(frame);
endrule;

-- ============================================================================
-- Link faults
-- ============================================================================

-- Recovery is judged after the last fault, so faults stop for good.
rule "faults stop"
  faults_on
==>
begin
  faults_on := false;
endrule;

rule "inbound frame lost"
  faults_on & inbound.count > 0
==>
begin
  pop(inbound);
endrule;

rule "inbound frame corrupted"
  faults_on & inbound.count > 0 & inbound.frames[0].kind != BAD
==>
begin
  undefine inbound.frames[0];
  inbound.frames[0].kind := BAD;
endrule;

-- activity monitor or loss of word alignment
rule "inbound clock lost"
  faults_on & (inbound.count > 0 | port_state != HUNT)
==>
begin
  flush(inbound);
  port_retrain();
endrule;

-- A link-domain reset within about two core cycles of UP clears the port's
-- reached flag before the core has sampled it. The core then keeps the
-- epoch as if the echo had never come, although the far end holds it. By
-- then the core has neither sent the rebased credit nor taken a sample,
-- and the reset clears the count it would have sent.
rule "link reset cuts an up period before the core sees it"
  VARIANT != 13 & faults_on & port_state = UP & up_fresh
==>
begin
  port_cut    := true;
  port_echoed := false;
  port_freed  := 0;
  port_retrain();
endrule;

rule "inbound frames swapped"
  VARIANT = 9 & faults_on & inbound.count = 2
==>
var frame : frame_t;
begin
  frame := inbound.frames[0];
  inbound.frames[0] := inbound.frames[1];
  inbound.frames[1] := frame;
endrule;

rule "outbound frame lost"
  faults_on & outbound.count > 0
==>
begin
  pop(outbound);
endrule;

rule "outbound frame corrupted"
  faults_on & outbound.count > 0 & outbound.frames[0].kind != BAD
==>
begin
  undefine outbound.frames[0];
  outbound.frames[0].kind := BAD;
endrule;

rule "outbound clock lost"
  faults_on & (outbound.count > 0 | far_state != HUNT)
==>
begin
  flush(outbound);
  far_state := HUNT;
endrule;

rule "outbound frames swapped"
  VARIANT = 9 & faults_on & outbound.count = 2
==>
var frame : frame_t;
begin
  frame := outbound.frames[0];
  outbound.frames[0] := outbound.frames[1];
  outbound.frames[1] := frame;
endrule;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "credit covers the frames in flight"
  VARIANT != 8 & far_current -> fifo_count + fresh_in_flight() + window() <= DEPTH;

invariant "order kept, no index twice"
  (forall i : 0..DEPTH-2 do
     i + 1 < fifo_count -> fifo[i].index < fifo[i + 1].index endforall)
  & (VARIANT = 11 | VARIANT = 12 | forall i : 0..LINK_SLOTS-1 do
       (i < inbound.count & inbound.frames[i].kind = DATA
        & inbound.frames[i].fresh)
       -> ((forall j : 0..LINK_SLOTS-1 do
              (j < i & inbound.frames[j].kind = DATA & inbound.frames[j].fresh)
              -> inbound.frames[j].index < inbound.frames[i].index endforall)
           & (forall j : 0..DEPTH-1 do
                (j < fifo_count & fifo[j].fresh)
                -> fifo[j].index < inbound.frames[i].index endforall))
     endforall);

-- the case of a retrain before the echo must be reached and deliver
cover "sample taken in an epoch kept over a realignment"
  port_kept & delivered;

-- and so must an epoch whose first up period a link reset cut unseen
cover "sample taken in an epoch with a cut up period"
  port_cut & delivered;

liveness "link delivers again once faults stop"
  faults_on | delivered;
