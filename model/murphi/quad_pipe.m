-- ----------------------------------------------------------------------------
-- quad_pipe.m : quad queues and grant pipeline, cycle by cycle
-- ----------------------------------------------------------------------------

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

-- Requester 0 is a read stream (return lane 0), 1 a write stream and 2 stands
-- for the sample ingest (requester 12). Ties go to the lower index.
const
  REQUESTERS  : 3;
  READER      : 0;
  WRITER      : 1;
  INGEST      : 2;
  BANKS       : 2;
  DEPTH       : 3;
  OVERRIDE    : 3;     -- ingest entries that set the B1 flag
  MAX_RANK    : REQUESTERS*DEPTH;     -- one above the entries, for the step before the gaps close
  MAX_PASSED  : 1;     -- times an older head may lose its bank to the ingest override
  STREAM_USE  : 2;     -- credits the read and write streams may hold, to bound the states
  INGEST_DATA : 1;     -- ingest writes a fixed value, the write stream both

type
  requester_t : 0..REQUESTERS-1;
  bank_t      : 0..BANKS-1;
  data_t      : 0..1;
  rank_t      : 0..MAX_RANK;     -- arrival order, 0 for the newest, equal for equal cycles
  passed_t    : 0..MAX_PASSED;
  position_t  : 0..DEPTH+2;      -- queue plus the three stages after the grant

  entry_t : record
    bank     : bank_t;
    data     : data_t;
    rank     : rank_t;
    passed   : passed_t;
    position : position_t;
  end;

  queue_t : record
    count : 0..DEPTH;
    entry : array [0..DEPTH-1] of entry_t;
  end;

  link_t : record
    valid    : boolean;
    bank     : bank_t;
    data     : data_t;
    position : position_t;
  end;

  -- pipeline stage beside one bank
  access_t : record
    valid     : boolean;
    requester : requester_t;
    data      : data_t;
    expected  : data_t;
    position  : position_t;
  end;

  return_t : record
    valid    : boolean;
    data     : data_t;
    expected : data_t;
    position : position_t;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  revision_b1  : boolean;

  -- hub side of the link
  credit       : array [requester_t] of 0..DEPTH;
  link         : array [requester_t] of link_t;
  reads_open   : 0..DEPTH+3;

  -- quad
  queue        : array [requester_t] of queue_t;
  credit_flop  : array [requester_t] of boolean;
  ingest_flag  : boolean;
  granted      : array [bank_t] of access_t;     -- q2, bank input select
  read_out     : array [bank_t] of return_t;     -- q3, SRAM read data
  captured     : array [bank_t] of return_t;     -- q4, capture beside the bank
  lane         : return_t;                       -- return lane register
  memory       : array [bank_t] of data_t;

  -- reference memory in grant order
  reference    : array [bank_t] of data_t;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------

ruleset b1 : boolean do
  startstate
  begin
    revision_b1 := b1;
    undefine link;
    undefine queue;
    undefine granted;
    undefine read_out;
    undefine captured;
    undefine lane;
    for requester : requester_t do
      credit[requester] := DEPTH;
      link[requester].valid := false;
      queue[requester].count := 0;
      credit_flop[requester] := false;
    end;
    for bank : bank_t do
      granted[bank].valid := false;
      read_out[bank].valid := false;
      captured[bank].valid := false;
      memory[bank] := 0;
      reference[bank] := 0;
    end;
    lane.valid := false;
    reads_open := 0;
    ingest_flag := false;
  end;
end;

-- ----------------------------------------------------------------------------
-- One clock cycle
-- ----------------------------------------------------------------------------

-- Each choice is 0 for no request, else 1 + bank, and for the write stream
-- 1 + 2*bank + data.
ruleset read_choice : 0..BANKS; write_choice : 0..2*BANKS; ingest_choice : 0..BANKS do
  rule "cycle"
    (read_choice = 0 | credit[READER] > DEPTH - STREAM_USE)
    & (write_choice = 0 | credit[WRITER] > DEPTH - STREAM_USE)
    & (ingest_choice = 0 | credit[INGEST] > 0)
  ==>
  var
    winner     : array [bank_t] of 0..REQUESTERS;
    best       : requester_t;
    returns    : 0..BANKS;
    popped     : array [requester_t] of boolean;
    head       : entry_t;
    choice     : 0..2*BANKS;
    ingest_old : 0..DEPTH;
    used       : array [rank_t] of boolean;
    dense      : array [rank_t] of rank_t;
  begin
    -- return lane register, stages from the back so each reads the old value
    returns := 0;
    undefine lane;
    lane.valid := false;
    for bank : bank_t do
      if captured[bank].valid then
        returns := returns + 1;
        lane := captured[bank];
      end;
    end;
    if returns > 1 then
      error "two returns on one lane in one cycle";
    end;
    if lane.valid then
      if lane.data != lane.expected then
        error "read returned data other than the last write granted before it";
      end;
      if lane.position != 0 then
        error "return out of request order";
      end;
      reads_open := reads_open - 1;
      if link[READER].valid then
        link[READER].position := link[READER].position - 1;
      end;
      for index : 0..DEPTH-1 do
        if index < queue[READER].count then
          queue[READER].entry[index].position := queue[READER].entry[index].position - 1;
        end;
      end;
      for bank : bank_t do
        if granted[bank].valid & granted[bank].requester = READER then
          granted[bank].position := granted[bank].position - 1;
        end;
        if read_out[bank].valid then
          read_out[bank].position := read_out[bank].position - 1;
        end;
      end;
    end;

    -- capture beside the bank
    for bank : bank_t do
      captured[bank] := read_out[bank];
    end;

    -- SRAM access at the end of q2
    for bank : bank_t do
      undefine read_out[bank];
      read_out[bank].valid := false;
      if granted[bank].valid then
        if granted[bank].requester = READER then
          read_out[bank].valid := true;
          read_out[bank].data := memory[bank];
          read_out[bank].expected := granted[bank].expected;
          read_out[bank].position := granted[bank].position;
        else
          memory[bank] := granted[bank].data;
        end;
      end;
    end;

    -- per-bank age compare, ties to the lower requester
    for bank : bank_t do
      winner[bank] := REQUESTERS;
    end;
    for requester : requester_t do
      if queue[requester].count > 0 then
        head := queue[requester].entry[0];
        if winner[head.bank] = REQUESTERS then
          winner[head.bank] := requester;
        else
          best := winner[head.bank];
          if head.rank > queue[best].entry[0].rank then
            winner[head.bank] := requester;
          end;
        end;
      end;
    end;

    -- B1 ingest override, counting the older heads it passes
    if ingest_flag & queue[INGEST].count > 0 then
      head := queue[INGEST].entry[0];
      for requester : requester_t do
        if requester != INGEST & queue[requester].count > 0 then
          if queue[requester].entry[0].bank = head.bank & queue[requester].entry[0].rank > head.rank then
            if queue[requester].entry[0].passed = MAX_PASSED then
              error "older request passed too often by the ingest override";
            end;
            queue[requester].entry[0].passed := queue[requester].entry[0].passed + 1;
          end;
        end;
      end;
      winner[head.bank] := INGEST;
    end;
    ingest_old := queue[INGEST].count;

    -- grant register, head pop, credit flop
    for requester : requester_t do
      popped[requester] := false;
    end;
    for bank : bank_t do
      undefine granted[bank];
      granted[bank].valid := false;
      if winner[bank] != REQUESTERS then
        best := winner[bank];
        head := queue[best].entry[0];
        granted[bank].valid := true;
        granted[bank].requester := best;
        if best = READER then
          granted[bank].expected := reference[bank];
          granted[bank].position := head.position;
        else
          granted[bank].data := head.data;
          reference[bank] := head.data;
        end;
        popped[best] := true;
      end;
    end;

    -- queue write from the link register, checked before the pop
    for requester : requester_t do
      if link[requester].valid & queue[requester].count = DEPTH then
        error "request into a full queue";
      end;
    end;

    for requester : requester_t do
      if popped[requester] then
        for index : 0..DEPTH-2 do
          if index + 1 < queue[requester].count then
            queue[requester].entry[index] := queue[requester].entry[index + 1];
          end;
        end;
        queue[requester].count := queue[requester].count - 1;
        undefine queue[requester].entry[queue[requester].count];
      end;
      for index : 0..DEPTH-1 do
        if index < queue[requester].count then
          queue[requester].entry[index].rank := queue[requester].entry[index].rank + 1;
        end;
      end;
      if link[requester].valid then
        queue[requester].entry[queue[requester].count].bank := link[requester].bank;
        queue[requester].entry[queue[requester].count].rank := 0;
        queue[requester].entry[queue[requester].count].passed := 0;
        if requester = READER then
          queue[requester].entry[queue[requester].count].position := link[requester].position;
        else
          queue[requester].entry[queue[requester].count].data := link[requester].data;
        end;
        queue[requester].count := queue[requester].count + 1;
      end;
    end;

    -- close the gaps in arrival order so that equal histories give one state
    for rank : rank_t do
      used[rank] := false;
    end;
    for requester : requester_t do
      for index : 0..DEPTH-1 do
        if index < queue[requester].count then
          used[queue[requester].entry[index].rank] := true;
        end;
      end;
    end;
    dense[0] := 0;
    for rank := 1 to MAX_RANK do
      dense[rank] := dense[rank - 1] + (used[rank - 1] ? 1 : 0);
    end;
    for requester : requester_t do
      for index : 0..DEPTH-1 do
        if index < queue[requester].count then
          queue[requester].entry[index].rank := dense[queue[requester].entry[index].rank];
        end;
      end;
    end;

    ingest_flag := revision_b1 & ingest_old >= OVERRIDE;

    -- hub credit counter and link register
    for requester : requester_t do
      if credit_flop[requester] then
        if credit[requester] = DEPTH then
          error "credit returned to a full counter";
        end;
        credit[requester] := credit[requester] + 1;
      end;
      credit_flop[requester] := popped[requester];
      undefine link[requester];
      link[requester].valid := false;
      if requester = READER then
        choice := read_choice;
      elsif requester = WRITER then
        choice := write_choice;
      else
        choice := ingest_choice;
      end;
      if choice != 0 then
        credit[requester] := credit[requester] - 1;
        link[requester].valid := true;
        if requester = READER then
          link[requester].bank := choice - 1;
          link[requester].position := reads_open;
          reads_open := reads_open + 1;
        elsif requester = INGEST then
          link[requester].bank := choice - 1;
          link[requester].data := INGEST_DATA;
        else
          link[requester].bank := (choice - 1) / 2;
          link[requester].data := (choice - 1) % 2;
        end;
      end;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "credits never over-issued"
  forall requester : requester_t do
    credit[requester] + queue[requester].count
      + (link[requester].valid ? 1 : 0) + (credit_flop[requester] ? 1 : 0) = DEPTH
  end;

cover "B1 flag set"
  ingest_flag;

cover "B1 ingest head meets an older read"
  ingest_flag & queue[INGEST].count > 0 & queue[READER].count > 0
  & queue[INGEST].entry[0].bank = queue[READER].entry[0].bank
  & queue[READER].entry[0].rank > queue[INGEST].entry[0].rank;

cover "write and read of one bank in consecutive grants"
  exists bank : bank_t do
    read_out[bank].valid = false & granted[bank].valid & granted[bank].requester = READER
  end;
