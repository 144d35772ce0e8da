-- ============================================================================
-- interlock_messages.m   Overwrite interlock message model
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes and design switches
-- ----------------------------------------------------------------------------

const
  SLOTS        : 3;
  GROUPS       : 2;
  WORDS        : 4;
  BEAT_DEPTH   : 2;
  GENERATIONS  : 2;
  HOP_IDS      : 3;

  -- Each switch is true in the specified design. Setting one to false brings
  -- back the hazard that it closes, and the checker then reports it.
  PENDING_OWNS_WINDOW : true;
  CAPTURE_VALID_BITS  : true;
  LIMIT_TAGGED        : true;

type
  slot_t   : 0..SLOTS-1;
  group_t  : 0..GROUPS-1;
  limit_t  : 0..GROUPS;
  word_t   : 0..WORDS-1;
  half_t   : 0..1;
  gen_t    : 0..GENERATIONS-1;
  hop_t    : 0..HOP_IDS-1;
  depth_t  : 0..BEAT_DEPTH;
  entry_t  : 0..BEAT_DEPTH-1;

  beat_t : record
    group   : group_t;
    slot    : slot_t;
    gen     : gen_t;
    hop     : hop_t;
    hop_end : boolean;
  end;

  -- window captured at the hop-end beat; gen is the content the sweep must see
  window_t : record
    oldest : slot_t;
    valid  : array [slot_t] of boolean;
    gen    : array [slot_t] of gen_t;
    hop    : hop_t;
  end;

  run_phase_t : enum { RUN_IDLE, RUN_READING, RUN_DRAINING };

var
  -- ingest
  ingest_slot    : slot_t;
  ingest_group   : group_t;
  ingest_started : boolean;
  ingest_hops    : hop_t;
  ingest_limit   : limit_t;
  slot_valid     : array [slot_t] of boolean;
  slot_gen       : array [slot_t] of gen_t;

  -- beat accepted: ingest to write queue
  beat_queue     : array [entry_t] of beat_t;
  beat_count     : depth_t;
  write_half     : half_t;

  -- hop end: ingest to sweep control
  hop_message    : boolean;
  hop_window     : window_t;

  -- words written: write queue to sweep control
  written_message : boolean;

  -- rounds read: sweep control to ingest
  limit_message  : boolean;
  limit_value    : limit_t;
  limit_hop      : hop_t;

  -- record and sweep complete
  record_message   : boolean;
  complete_message : boolean;

  -- history SRAM
  memory         : array [slot_t] of array [word_t] of gen_t;

  -- sweep control
  control_hops   : hop_t;
  run_phase      : run_phase_t;
  run_window     : window_t;
  run_round      : group_t;
  run_index      : slot_t;
  pend_valid     : boolean;
  pend_window    : window_t;
  pend_written   : boolean;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function next_slot(k : slot_t) : slot_t;
begin
  return (k + 1) % SLOTS;
end;

function next_hop(h : hop_t) : hop_t;
begin
  return (h + 1) % HOP_IDS;
end;

function previous_hop(h : hop_t) : hop_t;
begin
  return (h + HOP_IDS - 1) % HOP_IDS;
end;

-- position of slot k in a window, 0 for the oldest packet
function window_index(w : window_t; k : slot_t) : slot_t;
begin
  return (k + SLOTS - w.oldest) % SLOTS;
end;

-- tone groups that every running or pending sweep has read in all slots
function control_limit() : limit_t;
var
  limit : limit_t;
begin
  limit := GROUPS;
  if run_phase = RUN_READING then
    limit := run_round;
  endif;
  if pend_valid & PENDING_OWNS_WINDOW then
    limit := 0;
  endif;
  return limit;
end;

procedure send_limit();
begin
  limit_message := true;
  limit_value   := control_limit();
  limit_hop     := control_hops;
end;

procedure clear_window(var w : window_t);
begin
  undefine w;
end;

-- ----------------------------------------------------------------------------
-- Ingest
-- ----------------------------------------------------------------------------

-- One beat: its tone group is the next of the packet. tlast ends the packet,
-- and tuser on a tlast beat ends the hop.
ruleset tlast : boolean; tuser : boolean do
rule "ingest accepts a beat"
  ingest_group < ingest_limit
  & beat_count < BEAT_DEPTH
  & (tlast | !tuser)
==>
var
  k        : slot_t;
  g        : group_t;
  packet_end : boolean;
  well     : boolean;
begin
  g := ingest_group;

  -- first beat of a packet opens the next slot
  if g = 0 then
    if ingest_started then
      ingest_slot := next_slot(ingest_slot);
    else
      ingest_slot := 0;
      ingest_started := true;
    endif;
    slot_valid[ingest_slot] := false;
    slot_gen[ingest_slot] := (slot_gen[ingest_slot] + 1) % GENERATIONS;
  endif;
  k := ingest_slot;

  packet_end := tlast | g = GROUPS - 1;
  well := tlast & g = GROUPS - 1;

  beat_queue[beat_count].group   := g;
  beat_queue[beat_count].slot    := k;
  beat_queue[beat_count].gen     := slot_gen[k];
  beat_queue[beat_count].hop     := ingest_hops;
  beat_queue[beat_count].hop_end := tlast & tuser;
  beat_count := beat_count + 1;

  if packet_end then
    if well then
      slot_valid[k] := true;
    endif;
    ingest_group := 0;
  else
    ingest_group := g + 1;
  endif;

  -- window capture in the accepting cycle
  if tlast & tuser then
    assert !hop_message "hop end while the previous one is in flight";
    hop_message := true;
    hop_window.oldest := next_slot(k);
    for j : slot_t do
      hop_window.valid[j] := slot_valid[j];
      hop_window.gen[j]   := slot_gen[j];
    endfor;
    ingest_hops := next_hop(ingest_hops);
    hop_window.hop := ingest_hops;
    if PENDING_OWNS_WINDOW then
      ingest_limit := 0;
    endif;
  endif;
end;
end;

rule "ingest takes rounds read"
  limit_message
==>
begin
  if limit_hop = ingest_hops | !LIMIT_TAGGED then
    ingest_limit := limit_value;
  endif;
  limit_message := false;
  undefine limit_value;
  undefine limit_hop;
end;

-- ----------------------------------------------------------------------------
-- Write queue and SRAM
-- ----------------------------------------------------------------------------

-- Writes word 2g+h of the oldest beat. The hop end reaches sweep control in
-- one cycle and a write takes at least 15, so the hop message goes first.
rule "write queue writes a word"
  beat_count > 0 & !hop_message
==>
var
  b : beat_t;
  w : word_t;
  position : slot_t;
begin
  b := beat_queue[0];
  w := 2 * b.group + write_half;

  -- ownership: a beat accepted after a sweep's hop end overwrites its window
  if run_phase = RUN_READING & b.hop != previous_hop(run_window.hop) then
    position := window_index(run_window, b.slot);
    if b.group > run_round | (b.group = run_round & position >= run_index) then
      error "write to a word that the running sweep has not read";
    endif;
  endif;
  if pend_valid & b.hop = pend_window.hop then
    error "write to a word that the pending sweep has not read";
  endif;

  memory[b.slot][w] := b.gen;

  if write_half = 1 then
    write_half := 0;
    for j : entry_t do
      if j < BEAT_DEPTH - 1 then
        beat_queue[j] := beat_queue[j + 1];
      endif;
    endfor;
    undefine beat_queue[BEAT_DEPTH - 1];
    beat_count := beat_count - 1;
    if b.hop_end then
      assert !written_message "words written twice";
      written_message := true;
    endif;
  else
    write_half := 1;
  endif;
end;

-- ----------------------------------------------------------------------------
-- Sweep control
-- ----------------------------------------------------------------------------

rule "sweep control takes a hop end"
  hop_message
==>
begin
  if pend_valid then
    error "hop end while a sweep is pending";
  endif;
  pend_valid := true;
  pend_window := hop_window;
  pend_written := false;
  control_hops := hop_window.hop;
  hop_message := false;
  clear_window(hop_window);
  send_limit();
end;

rule "sweep control takes words written"
  written_message
==>
begin
  if !pend_valid | pend_written then
    error "words written with no pending sweep";
  endif;
  pend_written := true;
  written_message := false;
end;

-- config_loaded is abstracted to true
rule "sweep start"
  pend_valid & pend_written & run_phase = RUN_IDLE
==>
begin
  run_phase := RUN_READING;
  run_window := pend_window;
  run_round := 0;
  run_index := 0;
  pend_valid := false;
  clear_window(pend_window);
  undefine pend_written;
  send_limit();
end;

-- One read: both words of tone group run_round in one slot, oldest first
rule "sweep reads a slot"
  run_phase = RUN_READING
==>
var
  k     : slot_t;
  valid : boolean;
begin
  k := (run_window.oldest + run_index) % SLOTS;

  if CAPTURE_VALID_BITS then
    valid := run_window.valid[k];
  else
    valid := slot_valid[k];
  endif;

  -- an invalid slot reads as zero
  if valid != run_window.valid[k] then
    error "sweep read a value outside its window";
  endif;
  for h : half_t do
    if valid & memory[k][2 * run_round + h] != run_window.gen[k] then
      error "sweep read a value outside its window";
    endif;
  endfor;

  if run_index = SLOTS - 1 then
    run_index := 0;
    if run_round = GROUPS - 1 then
      run_phase := RUN_DRAINING;
      undefine run_round;
      undefine run_index;
      record_message := true;
    else
      run_round := run_round + 1;
    endif;
    send_limit();
  else
    run_index := run_index + 1;
  endif;
end;

rule "record leaves and the sweep completes"
  record_message
==>
begin
  record_message := false;
  complete_message := true;
end;

rule "sweep control takes sweep complete"
  complete_message
==>
begin
  if run_phase != RUN_DRAINING then
    error "sweep complete while no sweep drains";
  endif;
  complete_message := false;
  run_phase := RUN_IDLE;
  clear_window(run_window);
  send_limit();
end;

-- ----------------------------------------------------------------------------
-- Reset state
-- ----------------------------------------------------------------------------

startstate "core reset"
begin
  ingest_slot := 0;
  ingest_group := 0;
  ingest_started := false;
  ingest_hops := 0;
  ingest_limit := GROUPS;
  for k : slot_t do
    slot_valid[k] := false;
    slot_gen[k] := 0;
    for w : word_t do
      memory[k][w] := 0;
    endfor;
  endfor;

  undefine beat_queue;
  beat_count := 0;
  write_half := 0;

  hop_message := false;
  undefine hop_window;
  written_message := false;
  limit_message := false;
  undefine limit_value;
  undefine limit_hop;
  record_message := false;
  complete_message := false;

  control_hops := 0;
  run_phase := RUN_IDLE;
  undefine run_window;
  undefine run_round;
  undefine run_index;
  pend_valid := false;
  undefine pend_window;
  undefine pend_written;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "at most one sweep pending"
  hop_message -> !pend_valid | !PENDING_OWNS_WINDOW;

invariant "ingest never overtakes the running sweep"
  (run_phase = RUN_READING & ingest_hops = run_window.hop)
  -> ingest_group <= run_round | !PENDING_OWNS_WINDOW;

liveness "every pending sweep starts"
  !pend_valid;
