-- ----------------------------------------------------------------------------
-- credit_link.m : hub to quad credit link and in-order read return
-- ----------------------------------------------------------------------------

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

const
  QUADS   : 2;
  DEPTH   : 1;
  TAGS    : 2;
  LANDING : 2;    -- 3*TAGS/4 + 1
  WRITES  : 3;    -- port register plus one queue entry per quad

type
  quad_t     : 0..QUADS-1;
  stream_t   : enum { READER, WRITER };
  tag_t      : 0..TAGS-1;
  data_t     : 0..1;

  request_t : record
    tag  : tag_t;
    data : data_t;
  end;

  channel_t : record
    count : 0..DEPTH;
    entry : array [0..DEPTH-1] of request_t;
  end;

  return_t : record
    tag  : tag_t;
    data : data_t;
  end;

  return_channel_t : record
    count : 0..TAGS;
    entry : array [0..TAGS-1] of return_t;
  end;

  -- reference copy of one outstanding read
  read_record_t : record
    valid    : boolean;
    quad     : quad_t;
    fenced   : boolean;
    allowed  : array [data_t] of boolean;
    position : 0..TAGS;     -- reads ahead of it in request order
  end;

  slot_t : record
    valid : boolean;
    data  : data_t;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  -- hub
  credit       : array [stream_t] of array [quad_t] of 0..DEPTH;
  read_port    : record valid : boolean; read : read_record_t; end;
  write_port   : record valid : boolean; quad : quad_t; data : data_t; end;
  writes_open  : 0..WRITES;
  tag_next     : tag_t;
  tag_head     : tag_t;
  tags_used    : 0..TAGS;
  landing      : return_channel_t;
  reorder      : array [tag_t] of slot_t;
  response     : record valid : boolean; tag : tag_t; data : data_t; end;

  -- links
  credit_path  : array [stream_t] of array [quad_t] of 0..DEPTH;

  -- quads
  queue        : array [stream_t] of array [quad_t] of channel_t;
  memory       : array [quad_t] of data_t;

  -- reference
  reads        : array [tag_t] of read_record_t;

-- ----------------------------------------------------------------------------
-- Channel helpers
-- ----------------------------------------------------------------------------

procedure push(var channel : channel_t; tag : tag_t; data : data_t);
begin
  channel.entry[channel.count].tag := tag;
  channel.entry[channel.count].data := data;
  channel.count := channel.count + 1;
end;

procedure pop(var channel : channel_t);
begin
  for i : 0..DEPTH-1 do
    if i + 1 < channel.count then
      channel.entry[i] := channel.entry[i + 1];
    end;
  end;
  channel.count := channel.count - 1;
  undefine channel.entry[channel.count];
end;

procedure push_return(var channel : return_channel_t; tag : tag_t; data : data_t);
begin
  channel.entry[channel.count].tag := tag;
  channel.entry[channel.count].data := data;
  channel.count := channel.count + 1;
end;

procedure pop_return(var channel : return_channel_t);
begin
  for i : 0..TAGS-1 do
    if i + 1 < channel.count then
      channel.entry[i] := channel.entry[i + 1];
    end;
  end;
  channel.count := channel.count - 1;
  undefine channel.entry[channel.count];
end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------

startstate
begin
  undefine read_port;
  undefine write_port;
  undefine landing;
  undefine reorder;
  undefine response;
  undefine queue;
  undefine reads;
  read_port.valid := false;
  write_port.valid := false;
  response.valid := false;
  landing.count := 0;
  for stream : stream_t do
    for quad : quad_t do
      credit[stream][quad] := DEPTH;
      credit_path[stream][quad] := 0;
      queue[stream][quad].count := 0;
    end;
  end;
  for quad : quad_t do
    memory[quad] := 0;
  end;
  for tag : tag_t do
    reorder[tag].valid := false;
    reads[tag].valid := false;
  end;
  writes_open := 0;
  tag_next := 0;
  tag_head := 0;
  tags_used := 0;
end;

-- ----------------------------------------------------------------------------
-- Engines
-- ----------------------------------------------------------------------------

ruleset quad : quad_t do
  rule "read accepted"
    !read_port.valid
  ==>
  begin
    read_port.valid := true;
    read_port.read.valid := true;
    read_port.read.quad := quad;
    read_port.read.position := tags_used;

    -- fence: the writer's idle is high, so every accepted write has been granted
    read_port.read.fenced := writes_open = 0;
    for data : data_t do
      read_port.read.allowed[data] := writes_open = 0 & memory[quad] = data;
    end;
    if writes_open != 0 then
      undefine read_port.read.allowed;
    end;
  end;
end;

ruleset quad : quad_t; data : data_t do
  rule "write accepted"
    !write_port.valid & writes_open < WRITES
  ==>
  begin
    write_port.valid := true;
    write_port.quad := quad;
    write_port.data := data;
    writes_open := writes_open + 1;

    -- a later write to the address of a fenced read may be granted ahead of it
    if read_port.valid & read_port.read.fenced & read_port.read.quad = quad then
      read_port.read.allowed[data] := true;
    end;
    for tag : tag_t do
      if reads[tag].valid & reads[tag].fenced & reads[tag].quad = quad then
        reads[tag].allowed[data] := true;
      end;
    end;
  end;
end;

rule "response taken"
  response.valid
==>
begin
  if !reads[response.tag].valid then
    error "response for a tag that is not outstanding";
  end;
  if reads[response.tag].position != 0 then
    error "response out of request order";
  end;
  if reads[response.tag].fenced & !reads[response.tag].allowed[response.data] then
    error "fenced read returned data older than the fenced write";
  end;
  undefine reads[response.tag];
  reads[response.tag].valid := false;
  tags_used := tags_used - 1;
  for tag : tag_t do
    if reads[tag].valid then
      reads[tag].position := reads[tag].position - 1;
    end;
  end;
  if read_port.valid then
    read_port.read.position := read_port.read.position - 1;
  end;
  undefine response;
  response.valid := false;
end;

-- ----------------------------------------------------------------------------
-- Hub issue, credit and tag
-- ----------------------------------------------------------------------------

-- The hub's link register drives the quad's queue write directly, so a request
-- sent on the link is modelled as written into its queue at once.

rule "read issued"
  read_port.valid
  & credit[READER][read_port.read.quad] > 0
  & tags_used < TAGS
==>
var quad : quad_t;
begin
  quad := read_port.read.quad;
  if reads[tag_next].valid then
    error "tag issued twice";
  end;
  reads[tag_next] := read_port.read;
  if queue[READER][quad].count = DEPTH then
    error "request into a full queue";
  end;
  push(queue[READER][quad], tag_next, 0);
  credit[READER][quad] := credit[READER][quad] - 1;
  tags_used := tags_used + 1;
  tag_next := (tag_next + 1) % TAGS;
  undefine read_port;
  read_port.valid := false;
end;

rule "write issued"
  write_port.valid & credit[WRITER][write_port.quad] > 0
==>
var quad : quad_t;
begin
  quad := write_port.quad;
  if queue[WRITER][quad].count = DEPTH then
    error "request into a full queue";
  end;
  push(queue[WRITER][quad], 0, write_port.data);
  credit[WRITER][quad] := credit[WRITER][quad] - 1;
  undefine write_port;
  write_port.valid := false;
end;

-- ----------------------------------------------------------------------------
-- Quad: queue write and grant
-- ----------------------------------------------------------------------------

ruleset stream : stream_t; quad : quad_t do
  -- any head may win: covers every arbitration order of the bank
  rule "grant"
    queue[stream][quad].count > 0
  ==>
  var head : request_t;
  begin
    head := queue[stream][quad].entry[0];
    pop(queue[stream][quad]);
    credit_path[stream][quad] := credit_path[stream][quad] + 1;
    if stream = WRITER then
      memory[quad] := head.data;
      writes_open := writes_open - 1;
    else
      if !reads[head.tag].valid then
        error "return for a tag that is not outstanding";
      end;
      if reads[head.tag].quad != quad then
        error "return from the wrong quad";
      end;
      if landing.count = LANDING then
        error "landing overflow";
      end;
      push_return(landing, head.tag, memory[quad]);
    end;
  end;

  rule "credit arrives"
    credit_path[stream][quad] > 0
  ==>
  begin
    if credit[stream][quad] = DEPTH then
      error "credit returned to a full counter";
    end;
    credit_path[stream][quad] := credit_path[stream][quad] - 1;
    credit[stream][quad] := credit[stream][quad] + 1;
  end;
end;

-- ----------------------------------------------------------------------------
-- Hub return: landing, reorder buffer, release in order
-- ----------------------------------------------------------------------------

-- The quad's return lane register feeds the hub's landing at a fixed latency,
-- so a read return is modelled as landed in its grant step.

rule "landing drains"
  landing.count > 0
==>
var message : return_t;
begin
  message := landing.entry[0];
  if reorder[message.tag].valid then
    error "reorder slot written twice";
  end;
  reorder[message.tag].valid := true;
  reorder[message.tag].data := message.data;
  pop_return(landing);
end;

rule "reorder release"
  !response.valid & reorder[tag_head].valid
==>
begin
  response.valid := true;
  response.tag := tag_head;
  response.data := reorder[tag_head].data;
  undefine reorder[tag_head];
  reorder[tag_head].valid := false;
  tag_head := (tag_head + 1) % TAGS;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "credits never over-issued"
  forall stream : stream_t do
    forall quad : quad_t do
      credit[stream][quad] + queue[stream][quad].count
        + credit_path[stream][quad] = DEPTH
    end
  end;

invariant "tags never over-issued"
  tags_used <= TAGS
  & (forall tag : tag_t do reorder[tag].valid -> reads[tag].valid end);

liveness "every access drains"
  !read_port.valid & !write_port.valid & !response.valid & tags_used = 0 & writes_open = 0
  & (forall stream : stream_t do forall quad : quad_t do credit[stream][quad] = DEPTH end end);

cover "fenced read outstanding while a later write waits"
  exists tag : tag_t do
    reads[tag].valid & reads[tag].fenced & writes_open > 0
  end;

cover "returns land out of request order"
  exists tag : tag_t do
    reorder[tag].valid & tag != tag_head
  end;
