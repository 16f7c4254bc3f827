-- Bank pipeline, cycle by cycle: same-row ordering through forwarding and the macros

const
  ROWS : 3;
  VERSIONS : 4;

type
  row_t : 0..ROWS-1;
  version_t : 0..VERSIONS-1;
  kind_t : enum { RECORD_OP, OPEN_OP, SWEEP_OP };

  -- select register and crossbar station
  request_t : record
    valid : boolean;
    kind : kind_t;
    row : row_t;
  end;

  -- input register and read data register; data is the macro output
  read_stage_t : record
    valid : boolean;
    kind : kind_t;
    row : row_t;
    data : version_t;
  end;

  -- M1 register, M2 result register and the two history registers
  write_stage_t : record
    valid : boolean;
    row : row_t;
    value : version_t;
  end;

var
  select : request_t;
  station : request_t;
  input : read_stage_t;
  read_data : read_stage_t;
  merge : write_stage_t;
  result : write_stage_t;
  history1 : write_stage_t;
  history2 : write_stage_t;

  macro : array [row_t] of version_t;
  reference : array [row_t] of version_t;
  sweep_row : row_t;
  read_wait : array [row_t] of 0..ROWS;

procedure clear_request(var slot : request_t);
begin
  undefine slot;
  slot.valid := false;
end;

procedure clear_read(var slot : read_stage_t);
begin
  undefine slot;
  slot.valid := false;
end;

procedure clear_write(var slot : write_stage_t);
begin
  undefine slot;
  slot.valid := false;
end;

function pipeline_empty() : boolean;
begin
  return !select.valid & !station.valid & !input.valid & !read_data.valid
       & !merge.valid & !result.valid & !history1.valid & !history2.valid;
end;

startstate "after init walk"
begin
  clear_request(select);
  clear_request(station);
  clear_read(input);
  clear_read(read_data);
  clear_write(merge);
  clear_write(result);
  clear_write(history1);
  clear_write(history2);
  for r : row_t do
    macro[r] := 0;
    reference[r] := 0;
    read_wait[r] := 0;
  endfor;
  sweep_row := 0;
end;

-- One clock edge, with the west arbiter's grant into the select register
ruleset granted : boolean; grant_kind : kind_t; grant_row : row_t do
  rule "clock"
    -- an empty grant is counted once
    (granted | (grant_kind = RECORD_OP & grant_row = 0))
    -- records and commands only, never one row in consecutive cycles
    & (!granted | (grant_kind != SWEEP_OP & !(select.valid & select.row = grant_row)))
  ==>
  var
    cancel : boolean;
    idle_slot : boolean;
    sweep_pick : row_t;
    next_sweep_row : row_t;
    next_input : read_stage_t;
    seen : version_t;
    next_merge : write_stage_t;
  begin
    -- C6 cancel of a sweep in the input register
    cancel := input.valid & input.kind = SWEEP_OP
            & station.valid & station.row = input.row;

    idle_slot := !station.valid;

    -- The row of the op in the input register is skipped rather than
    -- waited for, because a pair granted every second cycle would
    -- otherwise hold the pointer and stop all sweeps of the bank.
    if input.valid & input.row = sweep_row then
      sweep_pick := (sweep_row + 1) % ROWS;
    else
      sweep_pick := sweep_row;
    endif;

    -- sweep pointer
    -- A cancelled sweep still moves the pointer past its row. The op that
    -- cancels it reads the row one slot later and tests the expiry itself.
    if cancel then
      next_sweep_row := (input.row + 1) % ROWS;
    elsif idle_slot then
      next_sweep_row := (sweep_pick + 1) % ROWS;
    else
      next_sweep_row := sweep_row;
    endif;

    -- input register: station op, else a sweep in the idle slot
    clear_read(next_input);
    next_input.valid := true;
    if station.valid then
      next_input.kind := station.kind;
      next_input.row := station.row;
    else
      next_input.kind := SWEEP_OP;
      next_input.row := sweep_pick;
    endif;

    if next_input.valid & input.valid & !cancel & input.row = next_input.row then
      error "same row at distance 1";
    endif;

    -- macro read on this edge; a row written on the same edge reads as unknown
    if next_input.valid then
      if result.valid & result.row = next_input.row then
        undefine next_input.data;
      else
        next_input.data := macro[next_input.row];
      endif;
    endif;

    -- M1 with forwarding, youngest first
    clear_write(next_merge);
    if read_data.valid then
      if read_data.kind = OPEN_OP then
        seen := 0;
      elsif result.valid & result.row = read_data.row then
        seen := result.value;
      elsif history1.valid & history1.row = read_data.row then
        seen := history1.value;
      elsif history2.valid & history2.row = read_data.row then
        seen := history2.value;
      elsif isundefined(read_data.data) then
        error "M1 used an unknown macro read";
      else
        seen := read_data.data;
      endif;

      if read_data.kind != OPEN_OP & seen != reference[read_data.row] then
        error "op did not see the state left by older ops to its row";
      endif;

      next_merge.valid := true;
      next_merge.row := read_data.row;
      if read_data.kind = OPEN_OP then
        next_merge.value := 0;
      else
        next_merge.value := (seen + 1) % VERSIONS;
      endif;
      reference[read_data.row] := next_merge.value;
    endif;

    -- macro write from the M2 result register
    if result.valid then
      macro[result.row] := result.value;
    endif;

    -- idle slots since each row was last read
    -- Records and sweeps both test the expiry, and an OPEN restarts the
    -- pair, so any op that leaves the input register for its row counts.
    for r : row_t do
      if input.valid & !cancel & input.row = r then
        read_wait[r] := 0;
      elsif idle_slot then
        if read_wait[r] = ROWS then
          error "row not read within one round of idle slots";
        endif;
        read_wait[r] := read_wait[r] + 1;
      endif;
    endfor;

    -- shift
    history2 := history1;
    history1 := result;
    result := merge;
    merge := next_merge;
    if cancel then
      clear_read(read_data);
    else
      read_data := input;
    endif;
    input := next_input;
    station := select;
    if granted then
      select.valid := true;
      select.kind := grant_kind;
      select.row := grant_row;
    else
      clear_request(select);
    endif;
    sweep_row := next_sweep_row;
  end;
endruleset;

invariant "macros hold the reference state when the pipeline is empty"
  pipeline_empty() -> forall r : row_t do macro[r] = reference[r] endforall;
