const
  COLUMNS : 2;
  DEPTH : 2;                      -- words per buffer
  POINTER_STATES : 4;             -- 2 x DEPTH, address and wrap bit
  HITS : 2;                       -- hits per column and frame
  MIDDLE_HITS : 0;                -- the same for every column between the first and the last
  FRAMES : 16;                    -- frame number modulus
  WINDOW : 7;                     -- FRAMES / 2 - 1, largest "later" distance
  RESERVE : 2;                    -- room needed to take a hit, for the hit and its marker
  FAULTS : 0;                     -- corrupted or lost words allowed in one run
  QUEUE : 2;                      -- output queue to the serializer, four words in the RTL
  LATENCY : 3;                    -- SRAM read, head register, output queue
  OPENED : 0;                     -- number of the frame opened last
  MASK : 0;                       -- applied buffer mask, one bit a buffer
  DEAD : 0;                       -- buffers whose every word fails parity, one bit a buffer

  -- Deliberately broken variants, each expected to fail.
  ANY_MARKER_ENDS_PART : false;
  NO_ROLLBACK : false;
  HEADER_ON_BUFFER_0 : false;
  MASKED_COLUMN_WRITES : false;
  RELOAD_ON_LEAVE : false;

type
  column_t : 0..COLUMNS-1;
  slot_t : 0..DEPTH-1;
  pointer_t : 0..POINTER_STATES-1;
  frame_t : 0..FRAMES-1;
  index_t : 0..HITS-1;
  count_t : 0..HITS;
  middle_count_t : 0..MIDDLE_HITS;
  buffer_or_none_t : 0..COLUMNS;  -- COLUMNS when there is no such buffer
  fault_count_t : 0..FAULTS;
  queue_index_t : 0..QUEUE-1;
  queue_count_t : 0..QUEUE;
  starve_t : 0..LATENCY;

  kind_t : enum { HIT, MARKER };
  word_t : record
    kind : kind_t;
    frame : frame_t;
    index : index_t;              -- undefined in a marker
    parity_ok : boolean;
  end;

  lane_kind_t : enum { LANE_HEADER, LANE_HIT };
  lane_word_t : record
    kind : lane_kind_t;
    frame : frame_t;
    column : column_t;            -- undefined in a header
    index : index_t;              -- undefined in a header
  end;

  marker_fault_t : enum { INTACT, CORRUPTED, LOST };
  writer_t : enum { ACTIVE, DISCARD };
  phase_t : enum { START, HEADER, READING };

var
  -- SEQUENCER
  frame_open : boolean;

  -- DOUBLE COLUMNS
  recorded : array [column_t] of count_t;
  transferred : array [column_t] of count_t;
  column_done : array [column_t] of boolean;

  -- END OF COLUMN
  writer : array [column_t] of writer_t;
  writer_frame : array [column_t] of frame_t;
  marker_due : array [column_t] of boolean;
  write_pointer : array [column_t] of pointer_t;

  -- BUFFERS
  memory : array [column_t] of array [slot_t] of word_t;

  -- DRAIN
  phase : phase_t;
  frame : frame_t;
  current : column_t;
  head_valid : boolean;
  head : word_t;
  read_pointer : array [column_t] of pointer_t;          -- first word not consumed
  fetched : array [column_t] of boolean;                 -- SRAM output holds the next word
  sram_output : array [column_t] of word_t;
  write_pointer_sync : array [column_t] of pointer_t;
  queue : array [queue_index_t] of lane_word_t;          -- oldest first
  queue_count : queue_count_t;

  -- CHECKER
  faults_used : fault_count_t;
  first_frame : frame_t;         -- drain's first frame after reset, until it ends
  last_header : frame_t;
  last_column : column_t;
  last_sent : array [column_t] of index_t;
  starved : starve_t;

-- POINTERS AND FRAMES

function distance(first : pointer_t; last : pointer_t) : pointer_t;
begin
  return (last + POINTER_STATES - first) % POINTER_STATES;
end;

function advance(p : pointer_t; n : 0..2) : pointer_t;
begin
  return (p + n) % POINTER_STATES;
end;

function slot(p : pointer_t) : slot_t;
begin
  return p % DEPTH;
end;

function later(f : frame_t; reference : frame_t) : boolean;
var difference : frame_t;
begin
  difference := (f + FRAMES - reference) % FRAMES;
  return difference >= 1 & difference <= WINDOW;
end;

function earlier(f : frame_t; reference : frame_t) : boolean;
begin
  return later(reference, f);
end;

-- BUFFER MASK

function masked(c : column_t) : boolean;
begin
  return (MASK >> c) % 2 = 1;
end;

function written(c : column_t) : boolean;
begin
  return !masked(c) | MASKED_COLUMN_WRITES;
end;

function dead(c : column_t) : boolean;
begin
  return (DEAD >> c) % 2 = 1;
end;

function next_unmasked(lowest : buffer_or_none_t) : buffer_or_none_t;
begin
  for b : column_t do
    if b >= lowest & !masked(b) then
      return b;
    endif;
  endfor;
  return COLUMNS;
end;

-- Buffer 0 stays current, and is never read, when every buffer is masked.
function first_buffer() : column_t;
begin
  if HEADER_ON_BUFFER_0 | next_unmasked(0) = COLUMNS then
    return 0;
  endif;
  return next_unmasked(0);
end;

-- Frame numbers are kept relative to the frame opened last, as in the
-- message model.
procedure shift(var f : frame_t);
begin
  if !isundefined(f) then
    f := (f + FRAMES - 1) % FRAMES;
  endif;
end;

procedure renumber_frames();
begin
  for c : column_t do
    shift(writer_frame[c]);
    for s : slot_t do
      shift(memory[c][s].frame);
    endfor;
    shift(sram_output[c].frame);
  endfor;
  shift(head.frame);
  shift(frame);
  for q : queue_index_t do
    shift(queue[q].frame);
  endfor;
  shift(first_frame);
  shift(last_header);
end;

-- WRITER

function hit_ready(c : column_t) : boolean;
begin
  return DEPTH - distance(read_pointer[c], write_pointer[c]) >= RESERVE;
end;

procedure write_word(c : column_t; w : word_t);
begin
  assert distance(read_pointer[c], write_pointer[c]) < DEPTH "buffer slot overwritten before it was read";
  assert isundefined(memory[c][slot(write_pointer[c])].kind) "buffer slot written while it holds a word";
  memory[c][slot(write_pointer[c])] := w;
  if dead(c) then
    memory[c][slot(write_pointer[c])].parity_ok := false;
  endif;
  write_pointer[c] := advance(write_pointer[c], 1);
end;

-- CHECKER

function hit_still_owed(c : column_t; f : frame_t) : boolean;
begin
  for s : slot_t do
    if !isundefined(memory[c][s].kind) then
      if memory[c][s].kind = HIT & memory[c][s].parity_ok & memory[c][s].frame = f then
        return true;
      endif;
    endif;
  endfor;
  return writer[c] = ACTIVE & writer_frame[c] = f & !column_done[c];
end;

procedure lane_takes(w : lane_word_t);
begin
  if w.kind = LANE_HEADER then
    if !isundefined(last_header) then
      assert w.frame = (last_header + 1) % FRAMES "header out of frame order";
    endif;
    last_header := w.frame;
    undefine last_column;
    for c : column_t do
      undefine last_sent[c];
    endfor;
  else
    assert !isundefined(last_header) "hit sent before any header";
    assert w.frame = last_header "hit sent under the header of another frame";
    if !isundefined(last_column) then
      assert w.column >= last_column "hits of a frame out of column order";
      if w.column = last_column then
        assert w.index > last_sent[w.column] "hits of a column out of write order";
      endif;
    endif;
    last_column := w.column;
    last_sent[w.column] := w.index;
  endif;
end;

function sendable() : boolean;
var w : word_t;
begin
  if phase != READING | read_pointer[current] = write_pointer_sync[current] then
    return false;
  endif;
  w := memory[current][slot(read_pointer[current])];
  return w.parity_ok & w.kind = HIT & w.frame = frame;
end;

-- START STATE

startstate "reset"
begin
  frame_open := false;
  for c : column_t do
    recorded[c] := 0;
    transferred[c] := 0;
    column_done[c] := true;
    writer[c] := DISCARD;
    undefine writer_frame[c];
    marker_due[c] := false;
    write_pointer[c] := 0;
    undefine memory[c];
    read_pointer[c] := 0;
    fetched[c] := false;
    undefine sram_output[c];
    write_pointer_sync[c] := 0;
    undefine last_sent[c];
  endfor;
  phase := START;
  undefine frame;
  current := first_buffer();
  head_valid := false;
  undefine head;
  undefine queue;
  queue_count := 0;
  faults_used := 0;
  undefine first_frame;
  undefine last_header;
  undefine last_column;
  starved := 0;
end;

-- SEQUENCER RULES

rule "frame opens"
  !frame_open & forall c : column_t do column_done[c] endforall
==>
begin
  frame_open := true;
  renumber_frames();
  for c : column_t do
    column_done[c] := false;
    if writer[c] = DISCARD then
      writer[c] := ACTIVE;
      writer_frame[c] := OPENED;
    endif;
  endfor;
end;

ruleset hits_left : count_t; hits_right : count_t; hits_middle : middle_count_t do
  rule "frame closes"
    frame_open & forall c : column_t do !marker_due[c] endforall
  ==>
  begin
    frame_open := false;
    for c : column_t do
      recorded[c] := hits_middle;
    endfor;
    recorded[0] := hits_left;
    recorded[COLUMNS - 1] := hits_right;
  end;
endruleset;

-- COLUMN AND END-OF-COLUMN RULES

ruleset c : column_t do

  ruleset parity_ok : boolean do
    rule "column transfers a hit"
      !frame_open & !column_done[c] & transferred[c] < recorded[c] & hit_ready(c)
      & (parity_ok | faults_used < FAULTS)
    ==>
    var w : word_t;
    begin
      if writer[c] = ACTIVE & written(c) then
        w.kind := HIT;
        w.frame := writer_frame[c];
        w.index := transferred[c];
        w.parity_ok := parity_ok;
        write_word(c, w);
        if !parity_ok then
          faults_used := faults_used + 1;
        endif;
      endif;
      transferred[c] := transferred[c] + 1;
      if transferred[c] = recorded[c] then
        column_done[c] := true;
        marker_due[c] := writer[c] = ACTIVE;
        recorded[c] := 0;
        transferred[c] := 0;
      endif;
    end;
  endruleset;

  rule "empty column finishes"
    !frame_open & !column_done[c] & recorded[c] = 0 & hit_ready(c)
  ==>
  begin
    column_done[c] := true;
    marker_due[c] := writer[c] = ACTIVE;
  end;

  ruleset fault : marker_fault_t do
    rule "end of column writes the marker"
      marker_due[c] & (fault = INTACT | (faults_used < FAULTS & written(c)))
    ==>
    var w : word_t;
    begin
      if fault != LOST & written(c) then
        w.kind := MARKER;
        w.frame := writer_frame[c];
        undefine w.index;
        w.parity_ok := fault = INTACT;
        write_word(c, w);
      endif;
      if fault != INTACT then
        faults_used := faults_used + 1;
      endif;
      writer_frame[c] := (writer_frame[c] + 1) % FRAMES;
      marker_due[c] := false;
    end;
  endruleset;

  rule "write pointer crosses to the drain"
    write_pointer_sync[c] != write_pointer[c]
  ==>
  begin
    write_pointer_sync[c] := advance(write_pointer_sync[c], 1);
  end;

endruleset;

-- DRAIN CYCLE

ruleset word_ready : boolean do
  rule "readout cycle"
    true
  ==>
  var
    good, same, later_word, marker : boolean;
    output_free, drop_bad, start_frame, heading, send_header : boolean;
    reading, send_hit, end_marker, leave, drop_other : boolean;
    consume, part_done, last_part, keep_head, head_load, pop : boolean;
    next_buffer : column_t;
    in_head, visible, rollback, taking, read_enable : array [column_t] of boolean;
    issue : array [column_t] of pointer_t;
    new_output : array [column_t] of word_t;
    pushed : lane_word_t;
    starving : boolean;
  begin
    starving := sendable() & queue_count = 0;

    -- head check
    good := head_valid & head.parity_ok;
    same := false;
    later_word := false;
    marker := false;
    if good & phase != START then
      same := head.frame = frame;
      later_word := later(head.frame, frame);
      marker := head.kind = MARKER;
    endif;

    -- merge decision
    output_free := queue_count != QUEUE;
    drop_bad := head_valid & !head.parity_ok;
    start_frame := phase = START & good;
    heading := phase = HEADER & good;
    send_header := heading & (same | later_word) & output_free;
    reading := phase = READING & good;
    if ANY_MARKER_ENDS_PART then
      send_hit := reading & head.kind = HIT & output_free;
      end_marker := reading & head.kind = MARKER;
      leave := false;
      drop_other := heading & !same & !later_word;
    else
      send_hit := reading & same & !marker & output_free;
      end_marker := reading & same & marker;
      leave := reading & later_word;
      drop_other := (heading | reading) & !same & !later_word;
    endif;
    consume := drop_bad | send_hit | end_marker | drop_other;
    part_done := end_marker | leave;
    last_part := part_done & next_unmasked(current + 1) = COLUMNS;
    if last_part then
      next_buffer := first_buffer();
    elsif part_done then
      next_buffer := next_unmasked(current + 1);
    else
      next_buffer := current;
    endif;

    -- With one buffer unmasked, the part that ends at a later word is followed
    -- by a header from the same buffer. The head keeps that word and the SRAM
    -- output keeps the word behind it, or the later word would be skipped.
    keep_head := leave & next_buffer = current & !RELOAD_ON_LEAVE;
    head_load := !head_valid | consume | (leave & !keep_head);

    if drop_other then
      assert faults_used > 0 "buffers restarted on different frames";
      assert !isundefined(first_frame) "word of an earlier frame after the first frame";
      assert earlier(head.frame, first_frame) "word of an earlier frame after the first header";
    endif;
    if part_done then
      assert !hit_still_owed(current, frame) "part of a frame ended before all its hits were sent";
    endif;

    -- read side of each buffer
    for b : column_t do
      in_head[b] := head_valid & current = b;
      issue[b] := advance(read_pointer[b], (in_head[b] ? 1 : 0) + (fetched[b] ? 1 : 0));
      visible[b] := issue[b] != write_pointer_sync[b];
      rollback[b] := leave & !keep_head & current = b & !NO_ROLLBACK;
      taking[b] := head_load & next_buffer = b & fetched[b];
      read_enable[b] := visible[b] & (!fetched[b] | taking[b]) & !rollback[b];
      if read_enable[b] then
        assert !masked(b) "masked buffer read";
        assert distance(read_pointer[b], issue[b]) < distance(read_pointer[b], write_pointer[b])
          "buffer slot read before it was written";
        new_output[b] := memory[b][slot(issue[b])];
        assert !isundefined(new_output[b].kind) "buffer slot read while it is empty";
      else
        undefine new_output[b];
      endif;
    endfor;

    -- output queue
    pop := queue_count != 0 & word_ready;
    if pop then
      lane_takes(queue[0]);
      for q : queue_index_t do
        if q < QUEUE - 1 then
          queue[q] := queue[q + 1];
        else
          undefine queue[q];
        endif;
      endfor;
      queue_count := queue_count - 1;
    endif;
    if send_header | send_hit then
      if send_header then
        pushed.kind := LANE_HEADER;
        pushed.frame := frame;
        undefine pushed.column;
        undefine pushed.index;
      else
        pushed.kind := LANE_HIT;
        pushed.frame := head.frame;
        pushed.column := current;
        pushed.index := head.index;
      endif;
      queue[queue_count] := pushed;
      queue_count := queue_count + 1;
    endif;

    -- consume the head
    if consume then
      undefine memory[current][slot(read_pointer[current])];
      read_pointer[current] := advance(read_pointer[current], 1);
    endif;

    -- phase and frame
    if start_frame then
      phase := HEADER;
      frame := head.frame;
      first_frame := head.frame;
    elsif send_header then
      phase := READING;
    elsif last_part then
      if !isundefined(first_frame) & frame = first_frame then
        undefine first_frame;
      endif;
      phase := HEADER;
      frame := (frame + 1) % FRAMES;
    endif;

    -- head register
    if head_load then
      head_valid := fetched[next_buffer];
      if fetched[next_buffer] then
        head := sram_output[next_buffer];
      else
        undefine head;
      endif;
    endif;

    -- SRAM outputs
    for b : column_t do
      if read_enable[b] then
        fetched[b] := true;
        sram_output[b] := new_output[b];
      elsif fetched[b] & !taking[b] & !rollback[b] then
        fetched[b] := true;
      else
        fetched[b] := false;
        undefine sram_output[b];
      endif;
    endfor;

    current := next_buffer;

    -- A sendable hit may wait for the SRAM read, the head and the queue.
    if starving then
      assert starved < LATENCY "serializer left without a word beyond the read latency";
      starved := starved + 1;
    else
      starved := 0;
    endif;
  end;
endruleset;

-- PROPERTIES

function copy_of(w : word_t; c : column_t; p : pointer_t) : boolean;
var stored : word_t;
begin
  stored := memory[c][slot(p)];
  if isundefined(stored.kind) then
    return false;
  endif;
  return w.kind = stored.kind & w.frame = stored.frame & w.parity_ok = stored.parity_ok
         & (w.kind = MARKER | w.index = stored.index);
end;

invariant "head holds the first word of the current buffer"
  head_valid -> copy_of(head, current, read_pointer[current]);

invariant "SRAM output holds the word after the head"
  forall b : column_t do
    fetched[b] ->
      copy_of(sram_output[b], b, advance(read_pointer[b], (head_valid & current = b) ? 1 : 0))
  endforall;

invariant "frame window"
  phase = START
  | (OPENED + FRAMES - frame) % FRAMES <= WINDOW
  | frame = (OPENED + 1) % FRAMES;

-- With every buffer masked no header is sent, and the frames must still open.
liveness "frames keep flowing"
  phase = HEADER | (MASK = (1 << COLUMNS) - 1 & frame_open);
