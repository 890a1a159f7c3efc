const
  LINES: 3;
  FRAMES: 2;
  SEQ_IDS: 3;
  CONTAINERS: 6;
  DEPTH: 2;

type
  Line: 0..LINES - 1;
  LineOrEnd: 0..LINES;
  Offset: 0..FRAMES - 1;
  SeqId: 0..SEQ_IDS - 1;
  Container: 0..CONTAINERS - 1;
  FrameIndex: 0..LINES * FRAMES;
  Tag: 0..CONTAINERS * LINES * FRAMES;
  Kind: enum { CONTAINER_HEADER, LINE_FRAME };
  Mode: enum { WAIT_CONTAINER, IN_CONTAINER };

  Frame: record
    kind: Kind;
    seq_id: SeqId;
    line: LineOrEnd;
    offset: Offset;
    container: Container;
  end;

var
  send_container: Container;
  send_index: FrameIndex;

  link: array [0..DEPTH - 1] of Frame;
  link_count: 0..DEPTH;

  rx_mode: Mode;
  rx_seq_id: SeqId;
  rx_container: Container;
  rx_line: LineOrEnd;
  rx_offset: Offset;
  rx_bad: boolean;
  slot: array [Line] of array [Offset] of Tag;

  reader_line: LineOrEnd;

-- data tags
function tag(container: Container; line: Line; offset: Offset): Tag;
begin
  return (container * LINES + line) * FRAMES + offset;
end;

function garbage(): Tag;
begin
  return CONTAINERS * LINES * FRAMES;
end;

-- link fifo
procedure link_push(frame: Frame);
begin
  link[link_count] := frame;
  link_count := link_count + 1;
end;

procedure link_pop();
begin
  for i: 0..DEPTH - 2 do
    link[i] := link[i + 1];
  end;
  undefine link[DEPTH - 1];
  link_count := link_count - 1;
end;

-- line status to the reader
procedure close_line(line: Line; good: boolean);
begin
  assert reader_line = line "line status out of order";
  if good then
    for offset: Offset do
      assert !isundefined(slot[line][offset]) & slot[line][offset] = tag(rx_container, line, offset)
        "line released as good with wrong data";
    end;
  end;
  reader_line := line + 1;
end;

procedure close_container();
begin
  for line: Line do
    if line >= rx_line then
      close_line(line, false);
    end;
  end;
end;

procedure start_container(frame: Frame);
begin
  assert reader_line = LINES "previous container not closed";
  reader_line := 0;
  undefine slot;
  rx_mode := IN_CONTAINER;
  rx_seq_id := frame.seq_id;
  rx_container := frame.container;
  rx_line := 0;
  rx_offset := 0;
  rx_bad := false;
end;

procedure enter_wait();
begin
  rx_mode := WAIT_CONTAINER;
  undefine rx_seq_id;
  undefine rx_container;
  undefine rx_line;
  undefine rx_offset;
  undefine rx_bad;
end;

-- the lines before the expected one are released and may still be read
procedure write(line: Line; offset: Offset; payload: Tag);
begin
  assert line > rx_line | (line = rx_line & offset >= rx_offset)
    "write over data released or committed";
  slot[line][offset] := payload;
end;

-- commit and advance
procedure commit(line: Line; offset: Offset);
begin
  if offset = FRAMES - 1 then
    close_line(line, !rx_bad);
    rx_line := line + 1;
    if rx_line = LINES then
      undefine rx_offset;
      undefine rx_bad;
    else
      rx_offset := 0;
      rx_bad := false;
    end;
  else
    rx_line := line;
    rx_offset := offset + 1;
  end;
end;

function at_or_ahead(frame: Frame): boolean;
begin
  return frame.line > rx_line | (frame.line = rx_line & frame.offset >= rx_offset);
end;

function behind(frame: Frame): boolean;
begin
  return frame.line < rx_line | (frame.line = rx_line & frame.offset < rx_offset);
end;

-- deframer
procedure receive(frame: Frame; crc_good: boolean; payload: Tag);
begin
  switch rx_mode
  case WAIT_CONTAINER:
    if frame.kind = CONTAINER_HEADER & crc_good then
      start_container(frame);
    elsif frame.kind = LINE_FRAME | !crc_good then
      -- discarded and counted
    else
      error "unexpected frame while waiting for a container";
    end;

  case IN_CONTAINER:
    if frame.kind = CONTAINER_HEADER & crc_good then
      close_container();
      start_container(frame);

    elsif frame.kind = CONTAINER_HEADER then
      -- bad header discarded

    elsif frame.line = LINES then
      -- line out of range discarded

    elsif frame.seq_id != rx_seq_id then
      -- the container header was lost
      if crc_good then
        close_container();
        enter_wait();
      end;

    elsif at_or_ahead(frame) then
      write(frame.line, frame.offset, payload);
      if crc_good then
        if frame.line = rx_line then
          rx_bad := rx_bad | (frame.offset > rx_offset);
        else
          for line: Line do
            if line >= rx_line & line < frame.line then
              close_line(line, false);
            end;
          end;
          rx_bad := frame.offset > 0;
        end;
        commit(frame.line, frame.offset);
      end;

    elsif behind(frame) then
      -- old or duplicate, discarded without a write

    else
      error "unexpected frame in a container";
    end;

  else
    error "unexpected receiver state";
  endswitch;
end;

function frame_of(container: Container; index: FrameIndex): Frame;
var frame: Frame;
begin
  frame.seq_id := container % SEQ_IDS;
  frame.container := container;
  if index = 0 then
    frame.kind := CONTAINER_HEADER;
  else
    frame.kind := LINE_FRAME;
    frame.line := (index - 1) / FRAMES;
    frame.offset := (index - 1) % FRAMES;
  end;
  return frame;
end;

function header_in_link(): boolean;
begin
  for i: 0..DEPTH - 1 do
    if i < link_count then
      if link[i].kind = CONTAINER_HEADER then
        return true;
      end;
    end;
  end;
  return false;
end;

-- The deframer leaves a container when no container header has arrived for
-- two frame periods and LOCK_WINDOW beats. At the framer's pace that is after
-- the header of the container after next has been sent, and once no header is
-- in flight, since the link's delay is the same for every frame. The timeout
-- must come before the framer sends the header after that.
function timeout_due(): boolean;
begin
  return rx_mode = IN_CONTAINER
    & (send_container + CONTAINERS - rx_container) % CONTAINERS >= 3;
end;

function timeout_open(): boolean;
begin
  return rx_mode = IN_CONTAINER
    & ((send_container + CONTAINERS - rx_container) % CONTAINERS >= 3
       | ((send_container + CONTAINERS - rx_container) % CONTAINERS = 2
          & send_index > 0 & !header_in_link()));
end;

startstate
begin
  send_container := 0;
  send_index := 0;
  link_count := 0;
  enter_wait();
  reader_line := LINES;
end;

-- framer
rule "send frame"
  link_count < DEPTH & !timeout_due()
==>
begin
  link_push(frame_of(send_container, send_index));
  if send_index = LINES * FRAMES then
    send_index := 0;
    send_container := (send_container + 1) % CONTAINERS;
  else
    send_index := send_index + 1;
  end;
end;

rule "container timeout"
  timeout_open()
==>
begin
  close_container();
  enter_wait();
end;

-- link
rule "deliver good frame"
  link_count > 0
==>
var frame: Frame;
begin
  frame := link[0];
  link_pop();
  if frame.kind = LINE_FRAME then
    receive(frame, true, tag(frame.container, frame.line, frame.offset));
  else
    receive(frame, true, garbage());
  end;
end;

rule "lose frame"
  link_count > 0
==>
begin
  link_pop();
end;

-- the header fields of a bad frame are not trusted, so every parse is tried
ruleset kind: Kind; seq_id: SeqId; line: LineOrEnd; offset: Offset do
  rule "deliver corrupted frame"
    link_count > 0 & (kind = LINE_FRAME | (line = 0 & offset = 0))
  ==>
  var frame: Frame;
  begin
    frame.kind := kind;
    frame.seq_id := seq_id;
    if kind = LINE_FRAME then
      frame.line := line;
      frame.offset := offset;
    end;
    link_pop();
    receive(frame, false, garbage());
  end;
end;

-- an aborted frame is a corrupted delivery followed by this
rule "lose synchronization"
  link_count > 0
==>
begin
  for i: 0..DEPTH - 1 do
    undefine link[i];
  end;
  link_count := 0;
end;

liveness "receiver completes a good line"
  rx_mode = IN_CONTAINER & rx_line = LINES - 1 & rx_offset = FRAMES - 1 & !rx_bad;

liveness "framer starts a container"
  send_index = 0;
