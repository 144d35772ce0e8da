-- ============================================================================
-- interlock_pipeline.m   History write and read pipeline, cycle by cycle
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

-- The block has 16 banks, 64 tone groups and 32 slots. The model keeps the
-- banks and slots and cuts the tone groups to 8, so a word index holds 4
-- bits and the SRAM address reduces to the slot. The slot count must stay a
-- multiple of the bank count, or the read range steps backwards at a round
-- boundary. The ratio pipeline is cut to one stage, which lets a
-- write follow its group_limit step sooner than in the block. The slot-valid
-- bits are left out because they only select zero samples in sweep_ctrl and
-- never reach the banks.

const
  LANES        : 4;
  WAIT_BOUND   : 2;
  BANKS        : 16;
  GROUPS       : 8;
  SLOTS        : 32;
  WORDS        : 16;
  ADDRESSES    : SLOTS * WORDS / BANKS;
  ROUNDS       : (4 * GROUPS + LANES - 1) / LANES;
  QUEUE_DEPTH  : 2;
  EPOCHS       : 3;
  START_BOUND  : 12;

  -- true in the specified design; false lets ingest run into a pending window
  PENDING_HOLDS_INGEST : true;

  -- the address table is also checked at full size
  FULL_BANKS   : 16;
  FULL_WORDS   : 128;
  FULL_SLOTS   : 32;

type
  bank_t    : 0..BANKS-1;
  group_t   : 0..GROUPS-1;
  limit_t   : 0..GROUPS;
  slot_t    : 0..SLOTS-1;
  word_t    : 0..WORDS-1;
  address_t : 0..ADDRESSES-1;
  round_t   : 0..ROUNDS-1;
  pair_t    : 0..3;
  gap_t     : 0..3;
  wait_t    : 0..WAIT_BOUND+1;
  entry_t   : 0..QUEUE_DEPTH-1;
  epoch_t   : 0..EPOCHS-1;

  -- a word on its way to the SRAM
  word_write_t : record
    valid : boolean;
    word  : word_t;
    slot  : slot_t;
    epoch : epoch_t;
  end;

  queue_entry_t : record
    valid : boolean;
    word  : word_t;
    slot  : slot_t;
    epoch : epoch_t;
    wait  : wait_t;
    older : boolean;
  end;

  -- one read cycle of a sweep: round r, nth oldest slot of the window
  read_t : record
    valid : boolean;
    round : round_t;
    index : slot_t;
  end;

  window_t : record
    valid  : boolean;
    oldest : slot_t;
    epoch  : epoch_t;
  end;

  phase_t : enum { IDLE, READING, DRAINING };

var
  -- csi_ingest
  ready        : boolean;
  gap          : gap_t;
  next_group   : group_t;
  packet_slot  : slot_t;
  started      : boolean;
  epoch        : epoch_t;
  beat         : word_write_t;
  beat_hop_end : boolean;

  -- ratio_unit output
  quot         : word_write_t;
  quot_pair    : pair_t;

  -- history_buffer write side
  queue        : array [entry_t] of queue_entry_t;
  sram_write   : array [entry_t] of word_write_t;

  -- history_buffer read side
  decode       : read_t;
  sram_read    : read_t;
  done_round   : round_t;
  done_index   : slot_t;
  done_valid   : boolean;

  -- sweep_ctrl
  phase        : phase_t;
  running      : window_t;
  pending      : window_t;
  request      : read_t;
  group_limit  : limit_t;
  start_wait   : 0..START_BOUND+1;

-- ----------------------------------------------------------------------------
-- Tables
-- ----------------------------------------------------------------------------

function bank_of(w : word_t; k : slot_t) : bank_t;
begin
  return (w + k) % BANKS;
end;

function address_of(w : word_t; k : slot_t) : address_t;
begin
  return k * (WORDS / BANKS) + w / BANKS;
end;

function first_word(r : round_t) : 0..ROUNDS*LANES;
begin
  return (r * LANES) / 2;
end;

function last_word(r : round_t) : 0..ROUNDS*LANES;
begin
  return (r * LANES + LANES - 1) / 2;
end;

-- bank read by a read cycle; words past the last stream wrap and are idle
function read_hits(rd : read_t; b : bank_t) : boolean;
begin
  if !rd.valid then
    return false;
  endif;
  for w := first_word(rd.round) to last_word(rd.round) do
    if (w + running.oldest + rd.index) % BANKS = b then
      return true;
    endif;
  endfor;
  return false;
end;

-- last round that reads a stream of word w
function word_round(w : word_t) : round_t;
begin
  return (2 * w + 1) / LANES;
end;

-- tone groups whose every read is issued once request rd has been issued
function groups_issued(rd : read_t) : limit_t;
var
  rounds : 0..ROUNDS;
  count  : limit_t;
begin
  rounds := rd.round;
  if rd.index = SLOTS - 1 then
    rounds := rounds + 1;
  endif;
  count := 0;
  for g : group_t do
    if word_round(2 * g + 1) < rounds & count = g then
      count := g + 1;
    endif;
  endfor;
  return count;
end;

function next_epoch(e : epoch_t) : epoch_t;
begin
  return (e + 1) % EPOCHS;
end;

function previous_epoch(e : epoch_t) : epoch_t;
begin
  return (e + EPOCHS - 1) % EPOCHS;
end;

-- the running sweep has read word w of slot k at an SRAM edge already
function running_has_read(w : word_t; k : slot_t) : boolean;
var
  position : slot_t;
begin
  if !done_valid then
    return false;
  endif;
  position := (k + SLOTS - running.oldest) % SLOTS;
  return word_round(w) < done_round
       | (word_round(w) = done_round & position <= done_index);
end;

procedure clear_read(var rd : read_t);
begin
  rd.valid := false;
  undefine rd.round;
  undefine rd.index;
end;

procedure clear_write(var wr : word_write_t);
begin
  wr.valid := false;
  undefine wr.word;
  undefine wr.slot;
  undefine wr.epoch;
end;

procedure clear_entry(var e : queue_entry_t);
begin
  e.valid := false;
  undefine e.word;
  undefine e.slot;
  undefine e.epoch;
  undefine e.wait;
  undefine e.older;
end;

procedure clear_window(var w : window_t);
begin
  w.valid := false;
  undefine w.oldest;
  undefine w.epoch;
end;

procedure turn_slots(shift : slot_t);
begin
  packet_slot := (packet_slot + SLOTS - shift) % SLOTS;
  if beat.valid then
    beat.slot := (beat.slot + SLOTS - shift) % SLOTS;
  endif;
  if quot.valid then
    quot.slot := (quot.slot + SLOTS - shift) % SLOTS;
  endif;
  for i : entry_t do
    if queue[i].valid then
      queue[i].slot := (queue[i].slot + SLOTS - shift) % SLOTS;
    endif;
    if sram_write[i].valid then
      sram_write[i].slot := (sram_write[i].slot + SLOTS - shift) % SLOTS;
    endif;
  endfor;
  if running.valid then
    running.oldest := (running.oldest + SLOTS - shift) % SLOTS;
  endif;
  if pending.valid then
    pending.oldest := (pending.oldest + SLOTS - shift) % SLOTS;
  endif;
end;

procedure swap_entries();
var
  held  : queue_entry_t;
begin
  held := queue[0];
  queue[0] := queue[1];
  queue[1] := held;
end;

-- Epochs are kept relative to the ingest epoch.
procedure turn_epochs(shift : epoch_t);
begin
  epoch := (epoch + EPOCHS - shift) % EPOCHS;
  if beat.valid then
    beat.epoch := (beat.epoch + EPOCHS - shift) % EPOCHS;
  endif;
  if quot.valid then
    quot.epoch := (quot.epoch + EPOCHS - shift) % EPOCHS;
  endif;
  for i : entry_t do
    if queue[i].valid then
      queue[i].epoch := (queue[i].epoch + EPOCHS - shift) % EPOCHS;
    endif;
    if sram_write[i].valid then
      sram_write[i].epoch := (sram_write[i].epoch + EPOCHS - shift) % EPOCHS;
    endif;
  endfor;
  if running.valid then
    running.epoch := (running.epoch + EPOCHS - shift) % EPOCHS;
  endif;
  if pending.valid then
    pending.epoch := (pending.epoch + EPOCHS - shift) % EPOCHS;
  endif;
end;

-- ----------------------------------------------------------------------------
-- One clock edge
-- ----------------------------------------------------------------------------

ruleset tvalid : boolean; tlast : boolean; tuser : boolean; record_done : boolean do
rule "clock"
  (tvalid | !tlast) & (tlast | !tuser)
  & (!record_done | phase = DRAINING & !request.valid & !decode.valid & !sram_read.valid)
==>
var
  accept       : boolean;
  busy         : boolean;
  start        : boolean;
  issue        : array [entry_t] of boolean;
  blocked      : boolean;
  bank         : bank_t;
  new_request  : read_t;
  new_queue    : array [entry_t] of queue_entry_t;
  placed       : boolean;
  g            : group_t;
  k            : slot_t;
begin
  -- write path busy: skid, ratio, queue and SRAM input registers
  busy := beat.valid | quot.valid;
  for i : entry_t do
    if queue[i].valid | sram_write[i].valid then
      busy := true;
    endif;
  endfor;

  -- SRAM edge: reads have priority, so a write never meets a read here
  for i : entry_t do
    if sram_write[i].valid then
      bank := bank_of(sram_write[i].word, sram_write[i].slot);
      if read_hits(sram_read, bank) then
        error "write and read on one bank at one SRAM edge";
      endif;
      if phase != IDLE & sram_write[i].epoch != previous_epoch(running.epoch)
         & !running_has_read(sram_write[i].word, sram_write[i].slot) then
        error "write to a word that the running sweep has not read";
      endif;
      if pending.valid & sram_write[i].epoch = pending.epoch then
        error "write to a word of a pending sweep";
      endif;
    endif;
  endfor;
  if sram_read.valid then
    for i : entry_t do
      if sram_write[i].valid & sram_write[i].epoch = previous_epoch(running.epoch) then
        error "sweep reads before its own hop is written";
      endif;
    endfor;
    done_valid := true;
    done_round := sram_read.round;
    done_index := sram_read.index;
  endif;

  -- write queue: each entry waits only for a read on its bank, or for an
  -- older entry on the same bank
  for i : entry_t do
    issue[i] := false;
    if queue[i].valid then
      bank := bank_of(queue[i].word, queue[i].slot);
      blocked := read_hits(decode, bank);
      for j : entry_t do
        if j != i & queue[j].valid & queue[j].older
           & bank_of(queue[j].word, queue[j].slot) = bank then
          blocked := true;
        endif;
      endfor;
      issue[i] := !blocked;
    endif;
  endfor;

  for i : entry_t do
    if issue[i] then
      sram_write[i].valid := true;
      sram_write[i].word  := queue[i].word;
      sram_write[i].slot  := queue[i].slot;
      sram_write[i].epoch := queue[i].epoch;
    else
      clear_write(sram_write[i]);
    endif;
  endfor;

  -- queue update, then the word completed by pair 1 or 3
  for i : entry_t do
    new_queue[i] := queue[i];
    if issue[i] then
      clear_entry(new_queue[i]);
    elsif queue[i].valid then
      if queue[i].wait < WAIT_BOUND + 1 then
        new_queue[i].wait := queue[i].wait + 1;
      endif;
    endif;
  endfor;
  if quot.valid & (quot_pair = 1 | quot_pair = 3) then
    placed := false;
    for i : entry_t do
      if !placed & !new_queue[i].valid then
        for j : entry_t do
          if new_queue[j].valid then
            new_queue[j].older := true;
          endif;
        endfor;
        new_queue[i].valid := true;
        new_queue[i].word  := 2 * quot.word + quot_pair / 2;
        new_queue[i].slot  := quot.slot;
        new_queue[i].epoch := quot.epoch;
        new_queue[i].wait  := 0;
        new_queue[i].older := false;
        placed := true;
      endif;
    endfor;
    if !placed then
      error "write queue overflow";
    endif;
  endif;

  -- ratio unit: four pairs on consecutive cycles
  if beat.valid then
    quot := beat;
    quot_pair := 0;
  elsif quot.valid & quot_pair < 3 then
    quot_pair := quot_pair + 1;
  else
    clear_write(quot);
    undefine quot_pair;
  endif;

  -- sweep_ctrl: start, read sequence, hop-end capture
  start := pending.valid & !busy & phase = IDLE;
  clear_read(new_request);
  if start then
    phase := READING;
    running := pending;
    clear_window(pending);
    new_request.valid := true;
    new_request.round := 0;
    new_request.index := 0;
    done_valid := false;
    undefine done_round;
    undefine done_index;
  elsif request.valid then
    if request.index = SLOTS - 1 then
      if request.round != ROUNDS - 1 then
        new_request.valid := true;
        new_request.round := request.round + 1;
        new_request.index := 0;
      endif;
    else
      new_request.valid := true;
      new_request.round := request.round;
      new_request.index := request.index + 1;
    endif;
    if !new_request.valid then
      phase := DRAINING;
    endif;
  endif;

  if record_done then
    phase := IDLE;
    clear_window(running);
    done_valid := false;
    undefine done_round;
    undefine done_index;
  endif;

  if beat.valid & beat_hop_end then
    if pending.valid then
      error "hop end while a sweep is pending";
    endif;
    pending.valid  := true;
    pending.oldest := (packet_slot + 1) % SLOTS;
    pending.epoch  := epoch;
  endif;

  -- history_buffer read pipeline: decode, SRAM input register, SRAM edge
  sram_read := decode;
  decode := request;
  request := new_request;

  -- csi_ingest: tready was computed from group_limit in the last cycle
  accept := tvalid & ready;
  clear_write(beat);
  beat_hop_end := false;
  if accept then
    g := next_group;
    if g = 0 then
      if started then
        packet_slot := (packet_slot + 1) % SLOTS;
      else
        packet_slot := 0;
        started := true;
      endif;
    endif;
    k := packet_slot;
    beat.valid := true;
    beat.word  := g;
    beat.slot  := k;
    beat.epoch := epoch;
    if tlast | g = GROUPS - 1 then
      next_group := 0;
    else
      next_group := g + 1;
    endif;
    if tlast & tuser then
      beat_hop_end := true;
      epoch := next_epoch(epoch);
    endif;
    gap := 0;
  elsif gap < 3 then
    gap := gap + 1;
  endif;
  ready := gap = 3 & next_group < group_limit;

  -- sweep_ctrl: group_limit register
  if pending.valid & PENDING_HOLDS_INGEST then
    group_limit := 0;
  elsif phase = READING then
    group_limit := groups_issued(request);
  else
    group_limit := GROUPS;
  endif;

  queue := new_queue;

  -- Slots are kept relative to the packet slot, epochs relative to the
  -- ingest epoch, and the older queue entry first. The bank map turns with
  -- the slots, so no behaviour is lost.
  if started & packet_slot != 0 then
    turn_slots(packet_slot);
  endif;
  if epoch != 0 then
    turn_epochs(epoch);
  endif;
  if queue[1].valid & (!queue[0].valid | queue[1].older) then
    swap_entries();
  endif;
  if sram_write[1].valid & !sram_write[0].valid then
    sram_write[0] := sram_write[1];
    clear_write(sram_write[1]);
  endif;

  -- cycles that a pending sweep waits after its predecessor has completed
  if pending.valid & phase = IDLE then
    if start_wait <= START_BOUND then
      start_wait := start_wait + 1;
    endif;
  else
    start_wait := 0;
  endif;
end;
end;

-- ----------------------------------------------------------------------------
-- Reset state
-- ----------------------------------------------------------------------------

startstate "core reset"
var
  seen : array [0..FULL_BANKS-1] of array [0..255] of boolean;
  b    : 0..FULL_BANKS-1;
  a    : 0..255;
begin
  -- bank map and address are one to one at full size
  for i := 0 to FULL_BANKS - 1 do
    for j := 0 to 255 do
      seen[i][j] := false;
    endfor;
  endfor;
  for w := 0 to FULL_WORDS - 1 do
    for s := 0 to FULL_SLOTS - 1 do
      b := (w + s) % FULL_BANKS;
      a := s * 8 + w / 16;
      assert !seen[b][a] "two words share one SRAM address";
      seen[b][a] := true;
    endfor;
  endfor;

  -- and at the modelled size
  for w1 : word_t do for k1 : slot_t do
    for w2 : word_t do for k2 : slot_t do
      assert (bank_of(w1, k1) = bank_of(w2, k2) & address_of(w1, k1) = address_of(w2, k2))
             -> (w1 = w2 & k1 = k2) "two modelled words share one SRAM address";
    endfor; endfor;
  endfor; endfor;

  ready := false;
  gap := 3;
  next_group := 0;
  undefine packet_slot;
  started := false;
  epoch := 0;
  clear_write(beat);
  beat_hop_end := false;

  clear_write(quot);
  undefine quot_pair;

  for i : entry_t do
    clear_entry(queue[i]);
    clear_write(sram_write[i]);
  endfor;

  clear_read(decode);
  clear_read(sram_read);
  done_valid := false;
  undefine done_round;
  undefine done_index;

  phase := IDLE;
  clear_window(running);
  clear_window(pending);
  clear_read(request);
  group_limit := GROUPS;
  start_wait := 0;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "write-queue wait bound"
  forall i : entry_t do
    queue[i].valid -> queue[i].wait <= WAIT_BOUND
  endforall;


invariant "a pending sweep starts in bounded time"
  start_wait <= START_BOUND;

cover "a write waits the full bound"
  exists i : entry_t do queue[i].valid & queue[i].wait = WAIT_BOUND endexists;

cover "two writes queued"
  queue[0].valid & queue[1].valid;

cover "a sweep pends while another reads"
  pending.valid & phase = READING;

cover "a write lands during the last round"
  sram_write[0].valid & phase = READING & request.valid & request.round = ROUNDS - 1;
