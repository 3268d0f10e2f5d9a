const
  COLUMNS : 2;
  DEPTH : 2;                      -- words per buffer
  POINTER_STATES : 4;             -- 2 x DEPTH, address and wrap bit
  POINTER_BITS : 2;
  HITS : 2;                       -- hits per column and frame
  MIDDLE_HITS : 0;                -- the same for every column between the first and the last
  FRAMES : 16;                    -- frame number modulus
  WINDOW : 7;                     -- FRAMES / 2 - 1, largest "later" distance
  RESERVE : 2;                    -- room needed to take a hit, for the hit and its marker
  FAULTS : 0;                     -- corrupted or lost words allowed in one run
  HOLDS : 0;                      -- buffer holds allowed in one run
  OPENED : 0;                     -- number of the frame opened last
  MASKS : 1 << COLUMNS;           -- mask values, the last one masks every buffer
  MASK : 0;                       -- buffer mask applied at the start, one bit a buffer
  HOLD_MASK : 0;                  -- buffer mask applied by the hold
  DEAD : 0;                       -- buffers whose every word fails parity, one bit a buffer

  -- Deliberately broken variants, each expected to fail.
  ANY_MARKER_ENDS_PART : false;
  BINARY_POINTERS : false;
  NO_DISCARD_AFTER_HOLD : false;
  HEADER_ON_BUFFER_0 : false;
  CORE_COPY_RESET : false;
  READOUT_COPY_RESET : false;

type
  column_t : 0..COLUMNS-1;
  slot_t : 0..DEPTH-1;
  pointer_t : 0..POINTER_STATES-1;
  frame_t : 0..FRAMES-1;
  index_t : 0..HITS-1;
  count_t : 0..HITS;
  middle_count_t : 0..MIDDLE_HITS;
  fault_count_t : 0..FAULTS;
  hold_count_t : 0..HOLDS;
  mask_t : 0..MASKS-1;
  buffer_or_none_t : 0..COLUMNS;  -- COLUMNS when there is no such buffer

  kind_t : enum { HIT, MARKER };
  word_t : record
    kind : kind_t;
    frame : frame_t;
    index : index_t;              -- undefined in a marker
    parity_ok : boolean;
  end;

  marker_fault_t : enum { INTACT, CORRUPTED, LOST };
  writer_t : enum { ACTIVE, DISCARD };
  drain_phase_t : enum { START, HEADER, READING };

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
  read_pointer_sync : array [column_t] of pointer_t;    -- Gray, core side

  -- BUFFERS
  memory : array [column_t] of array [slot_t] of word_t;

  -- APPLIED BUFFER MASK
  core_mask : mask_t;
  readout_mask : mask_t;

  -- DRAIN
  drain_phase : drain_phase_t;
  drain_frame : frame_t;
  drain_buffer : column_t;
  read_pointer : array [column_t] of pointer_t;
  write_pointer_sync : array [column_t] of pointer_t;   -- Gray, readout side

  -- CHECKER
  last_header : frame_t;          -- undefined until the first header after a hold
  first_header : frame_t;
  last_sent : array [column_t] of index_t;
  faults_used : fault_count_t;
  holds_used : hold_count_t;

-- POINTERS

function gray(n : pointer_t) : pointer_t;
begin
  if BINARY_POINTERS then
    return n;
  endif;
  return n ^ (n >> 1);
end;

function from_gray(g : pointer_t) : pointer_t;
var n : pointer_t;
begin
  if BINARY_POINTERS then
    return g;
  endif;
  n := g;
  for i := 1 to POINTER_BITS - 1 do
    n := n ^ (g >> i);
  endfor;
  return n;
end;

function distance(first : pointer_t; last : pointer_t) : pointer_t;
begin
  return (last + POINTER_STATES - first) % POINTER_STATES;
end;

function bit(value : pointer_t; i : 0..POINTER_BITS-1) : 0..1;
begin
  return (value >> i) % 2;
end;

-- A synchronizer that samples while the source changes gets the old or the
-- new value of each changing bit, chosen here by mask.
function sample(old : pointer_t; new : pointer_t; mask : pointer_t) : pointer_t;
var result : pointer_t;
begin
  result := 0;
  for i := 0 to POINTER_BITS - 1 do
    if bit(mask, i) = 1 then
      result := result + (bit(new, i) << i);
    else
      result := result + (bit(old, i) << i);
    endif;
  endfor;
  return result;
end;

function slot(p : pointer_t) : slot_t;
begin
  return p % DEPTH;
end;

-- FRAMES

function later(frame : frame_t; reference : frame_t) : boolean;
var difference : frame_t;
begin
  difference := (frame + FRAMES - reference) % FRAMES;
  return difference >= 1 & difference <= WINDOW;
end;

function earlier(frame : frame_t; reference : frame_t) : boolean;
begin
  return later(reference, frame);
end;

-- BUFFER MASK

function masked(mask : mask_t; c : column_t) : boolean;
begin
  return (mask >> c) % 2 = 1;
end;

function dead(c : column_t) : boolean;
begin
  return (DEAD >> c) % 2 = 1;
end;

function next_unmasked(lowest : buffer_or_none_t) : buffer_or_none_t;
begin
  for c : column_t do
    if c >= lowest & !masked(readout_mask, c) then
      return c;
    endif;
  endfor;
  return COLUMNS;
end;

function first_buffer() : buffer_or_none_t;
begin
  if HEADER_ON_BUFFER_0 then
    return 0;
  endif;
  return next_unmasked(0);
end;

-- WRITER

function room(c : column_t) : 0..DEPTH;
begin
  return DEPTH - distance(from_gray(read_pointer_sync[c]), write_pointer[c]);
end;

function hit_ready(c : column_t) : boolean;
begin
  return room(c) >= RESERVE;
end;

procedure write_word(c : column_t; w : word_t);
begin
  assert distance(read_pointer[c], write_pointer[c]) < DEPTH "buffer slot overwritten before it was read";
  assert isundefined(memory[c][slot(write_pointer[c])].kind) "buffer slot written while it holds a word";
  memory[c][slot(write_pointer[c])] := w;
  if dead(c) then
    memory[c][slot(write_pointer[c])].parity_ok := false;
  endif;
  write_pointer[c] := (write_pointer[c] + 1) % POINTER_STATES;
end;

-- DRAIN

function visible(c : column_t) : boolean;
begin
  return read_pointer[c] != from_gray(write_pointer_sync[c]);
end;

function head(c : column_t) : word_t;
begin
  assert !masked(readout_mask, c) "masked buffer read";
  assert distance(read_pointer[c], write_pointer[c]) > 0 "buffer slot read before it was written";
  assert !isundefined(memory[c][slot(read_pointer[c])].kind) "buffer slot read while it is empty";
  return memory[c][slot(read_pointer[c])];
end;

procedure pop(c : column_t);
begin
  undefine memory[c][slot(read_pointer[c])];
  read_pointer[c] := (read_pointer[c] + 1) % POINTER_STATES;
end;

procedure send_header(f : frame_t);
begin
  if isundefined(last_header) then
    first_header := f;
  else
    assert f = (last_header + 1) % FRAMES "header out of frame order";
  endif;
  last_header := f;
  drain_frame := f;
  drain_buffer := first_buffer();
  drain_phase := READING;
end;

procedure send_hit(c : column_t; w : word_t);
begin
  assert !isundefined(last_header) "hit sent before any header";
  assert w.frame = last_header "hit sent under the header of another frame";
  if !isundefined(last_sent[c]) then
    assert w.index > last_sent[c] "hits of a column out of write order";
  endif;
  last_sent[c] := w.index;
end;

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

-- Only a frame older than the first header can still be in a buffer, when
-- the first unmasked buffer held no valid word of it after a hold. That takes
-- a fault.
procedure drop_earlier(c : column_t; w : word_t);
begin
  assert faults_used > 0 "buffers restarted on different frames";
  assert !isundefined(first_header) "word of an earlier frame after the first frame";
  assert earlier(w.frame, first_header) "word of an earlier frame after the first header";
  pop(c);
end;

procedure end_part();
begin
  assert !hit_still_owed(drain_buffer, drain_frame) "part of a frame ended before all its hits were sent";
  undefine last_sent[drain_buffer];
  if next_unmasked(drain_buffer + 1) = COLUMNS then
    if !isundefined(first_header) & drain_frame = first_header then
      undefine first_header;
    endif;
    drain_frame := (drain_frame + 1) % FRAMES;
    undefine drain_buffer;
    drain_phase := HEADER;
  else
    drain_buffer := next_unmasked(drain_buffer + 1);
  endif;
end;

function expected_writer_frame(c : column_t) : frame_t;
begin
  if frame_open & marker_due[c] then
    return (OPENED + FRAMES - 1) % FRAMES;
  elsif column_done[c] & !marker_due[c] then
    return (OPENED + 1) % FRAMES;
  endif;
  return OPENED;
end;

-- Frame numbers are kept relative to the frame opened last, and every open
-- moves them down by one. Only their differences are ever compared, so this
-- is exact, and it divides the state count by FRAMES.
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
  endfor;
  shift(drain_frame);
  shift(last_header);
  shift(first_header);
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
    read_pointer_sync[c] := 0;
    undefine memory[c];
    read_pointer[c] := 0;
    write_pointer_sync[c] := 0;
    undefine last_sent[c];
  endfor;
  drain_phase := START;
  undefine drain_frame;
  undefine drain_buffer;
  undefine last_header;
  undefine first_header;
  faults_used := 0;
  holds_used := 0;
  core_mask := MASK;
  readout_mask := MASK;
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
      marker_due[c] := false;
      writer[c] := ACTIVE;
      writer_frame[c] := OPENED;
    endif;
  endfor;
end;

-- The marker is written in the slot after column_done rises, at least two
-- core cycles before the next frame can close, so a close waits for it.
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
      if writer[c] = ACTIVE then
        assert writer_frame[c] = OPENED "end of column stamps the wrong frame";
        if !masked(core_mask, c) then
          w.kind := HIT;
          w.frame := writer_frame[c];
          w.index := transferred[c];
          w.parity_ok := parity_ok;
          write_word(c, w);
          if !parity_ok then
            faults_used := faults_used + 1;
          endif;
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
      marker_due[c] & (fault = INTACT | (faults_used < FAULTS & !masked(core_mask, c)))
    ==>
    var w : word_t;
    begin
      if fault != LOST & !masked(core_mask, c) then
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

  -- CROSSINGS

  ruleset mask : pointer_t do
    rule "write pointer crosses to the drain"
      write_pointer_sync[c] != gray(write_pointer[c])
    ==>
    var old : pointer_t;
    begin
      old := from_gray(write_pointer_sync[c]);
      write_pointer_sync[c] := sample(gray((write_pointer[c] + POINTER_STATES - 1) % POINTER_STATES),
                                      gray(write_pointer[c]), mask);
      assert distance(old, from_gray(write_pointer_sync[c])) <= distance(old, write_pointer[c])
        "synchronized write pointer runs ahead of the buffer";
    end;

    rule "read pointer crosses to the end of column"
      read_pointer_sync[c] != gray(read_pointer[c])
    ==>
    var old : pointer_t;
    begin
      old := from_gray(read_pointer_sync[c]);
      read_pointer_sync[c] := sample(gray((read_pointer[c] + POINTER_STATES - 1) % POINTER_STATES),
                                     gray(read_pointer[c]), mask);
      assert distance(old, from_gray(read_pointer_sync[c])) <= distance(old, read_pointer[c])
        "synchronized read pointer runs ahead of the drain";
    end;
  endruleset;

endruleset;

-- DRAIN RULES

rule "drain takes its frame from the first buffer"
  drain_phase = START & first_buffer() != COLUMNS & visible(first_buffer())
==>
var
  b : column_t;
  w : word_t;
begin
  b := first_buffer();
  w := head(b);
  if !w.parity_ok then
    pop(b);
  else
    send_header(w.frame);
  endif;
end;

rule "drain sends the header"
  drain_phase = HEADER & first_buffer() != COLUMNS & visible(first_buffer())
==>
var
  b : column_t;
  w : word_t;
begin
  b := first_buffer();
  w := head(b);
  if !w.parity_ok then
    pop(b);
  elsif w.frame = drain_frame | later(w.frame, drain_frame) then
    send_header(drain_frame);
  else
    drop_earlier(b, w);
  endif;
end;

rule "drain reads its buffer"
  drain_phase = READING & visible(drain_buffer)
==>
var w : word_t;
begin
  w := head(drain_buffer);
  if !w.parity_ok then
    pop(drain_buffer);
  elsif ANY_MARKER_ENDS_PART then
    if w.kind = MARKER then
      pop(drain_buffer);
      end_part();
    else
      send_hit(drain_buffer, w);
      pop(drain_buffer);
    endif;
  elsif w.frame = drain_frame then
    if w.kind = MARKER then
      pop(drain_buffer);
      end_part();
    else
      send_hit(drain_buffer, w);
      pop(drain_buffer);
    endif;
  elsif later(w.frame, drain_frame) then
    end_part();
  elsif earlier(w.frame, drain_frame) then
    drop_earlier(drain_buffer, w);
  else
    error "word outside the frame window";
  endif;
end;

-- BUFFER HOLD

rule "buffer hold"
  holds_used < HOLDS
==>
begin
  holds_used := holds_used + 1;
  for c : column_t do
    if !NO_DISCARD_AFTER_HOLD then
      writer[c] := DISCARD;
      undefine writer_frame[c];
      marker_due[c] := false;
    endif;
    write_pointer[c] := 0;
    read_pointer_sync[c] := 0;
    undefine memory[c];
    read_pointer[c] := 0;
    write_pointer_sync[c] := 0;
    undefine last_sent[c];
  endfor;
  drain_phase := START;
  undefine drain_frame;
  undefine drain_buffer;
  undefine last_header;
  undefine first_header;

  -- Each applied copy loads while its own side is held.
  if CORE_COPY_RESET then
    core_mask := 0;
  else
    core_mask := HOLD_MASK;
  endif;
  if READOUT_COPY_RESET then
    readout_mask := 0;
  else
    readout_mask := HOLD_MASK;
  endif;
end;

-- PROPERTIES

invariant "frame window"
  drain_phase = START
  | (OPENED + FRAMES - drain_frame) % FRAMES <= WINDOW
  | drain_frame = (OPENED + 1) % FRAMES;

invariant "end of column frame follows the sequencer"
  forall c : column_t do
    writer[c] = DISCARD | writer_frame[c] = expected_writer_frame(c)
  endforall;

-- With every buffer masked no header is sent, and the frames must still open.
liveness "frames keep flowing"
  drain_phase = HEADER | (readout_mask = MASKS - 1 & frame_open);
