-- Ordering rules of one pair: records in, bank update, acknowledgments upstream

const
  SEQ_SPACE : 16;
  START_SEQ : 13;
  HALF_SPACE : 8;
  WINDOW : 4;
  MASK_BITS : 2;
  SEQ_COUNT : 8;
  EAST_DEPTH : 3;
  LINK_CAP : 2;

type
  seq_t : 0..SEQ_SPACE-1;
  offset_t : 0..SEQ_COUNT;
  mask_t : 1..3;
  credit_t : 0..EAST_DEPTH;
  link_count_t : 0..LINK_CAP;

  east_entry_t : record
    seq : seq_t;
    arms_retry : boolean;
  end;

var
  threshold : 1..2;

  -- upstream sender and destination
  sent : offset_t;
  recorded : 0..255;
  draining : boolean;
  retry_armed : boolean;

  -- pair state in the bank
  cum_seq : seq_t;
  last_fwd : seq_t;
  window : 0..15;
  fwd_pending : boolean;

  -- emit credits and stop bit
  credits : credit_t;
  link_count : link_count_t;
  credits_returning : link_count_t;
  other_entries : credit_t;
  stop : boolean;

  -- our link's entries in the east buffer, oldest first
  east : array [0..LINK_CAP-1] of east_entry_t;
  east_count : link_count_t;

  -- last acknowledgment taken upstream
  upstream_seq : seq_t;

function offset(seq : seq_t) : offset_t;
begin
  return (seq + SEQ_SPACE - START_SEQ) % SEQ_SPACE;
end;

function bit_set(set : 0..255; index : 0..7) : boolean;
begin
  return ((set >> index) & 1) = 1;
end;

-- Length of the run of recorded sequences from the pair's first one
function recorded_prefix() : offset_t;
var
  length : offset_t;
begin
  length := 0;
  while length < SEQ_COUNT & bit_set(recorded, length) do
    length := length + 1;
  end;
  return length;
end;

-- Bank update of one record or sweep
procedure bank_op(is_record : boolean; seq : seq_t; mask : mask_t; expired : boolean);
var
  bit_seq : seq_t;
  distance : seq_t;
  beyond : boolean;
  run : 0..WINDOW;
  cum_new : seq_t;
  due : boolean;
begin
  -- merge
  beyond := false;
  if is_record then
    for k := 0 to MASK_BITS-1 do
      if ((mask >> k) & 1) = 1 then
        bit_seq := (seq + k) % SEQ_SPACE;
        recorded := recorded | (1 << offset(bit_seq));
        distance := (bit_seq + SEQ_SPACE - cum_seq) % SEQ_SPACE;
        if distance < WINDOW then
          window := window | (1 << (bit_seq % WINDOW));
        elsif distance < HALF_SPACE then
          beyond := true;
        endif;
      endif;
    endfor;
  endif;

  -- advance
  run := 0;
  while run < WINDOW & ((window >> ((cum_seq + run) % WINDOW)) & 1) = 1 do
    window := window & (15 - (1 << ((cum_seq + run) % WINDOW)));
    run := run + 1;
  end;
  cum_new := (cum_seq + run) % SEQ_SPACE;
  assert offset(cum_new) <= recorded_prefix() "cum_seq passed a sequence that was never recorded";

  -- Beyond-window bits are dropped, so the sender has to resend them, and
  -- it learns of the loss only from an acknowledgment emitted after it.
  if beyond then
    retry_armed := false;
    for k := 0 to LINK_CAP-1 do
      if k < east_count then
        east[k].arms_retry := false;
      endif;
    endfor;
  endif;

  -- due and emit
  due := fwd_pending
       | beyond
       | (cum_new + SEQ_SPACE - last_fwd) % SEQ_SPACE >= threshold
       | (!is_record & expired & cum_seq != last_fwd);
  cum_seq := cum_new;
  if due & credits > 0 & link_count < LINK_CAP & !stop then
    east[east_count].seq := cum_new;
    east[east_count].arms_retry := true;
    east_count := east_count + 1;
    credits := credits - 1;
    link_count := link_count + 1;
    last_fwd := cum_new;
    fwd_pending := false;
  elsif due then
    fwd_pending := true;
  endif;
end;

ruleset limit : 1..2 do
  startstate "open"
  begin
    -- OPEN near the wrap of the sequence space
    threshold := limit;
    cum_seq := START_SEQ;
    last_fwd := START_SEQ;
    window := 0;
    fwd_pending := false;

    sent := 0;
    recorded := 0;
    draining := false;
    retry_armed := true;

    credits := EAST_DEPTH;
    link_count := 0;
    credits_returning := 0;
    other_entries := 0;
    stop := false;
    for k := 0 to LINK_CAP-1 do
      undefine east[k];
    endfor;
    east_count := 0;
    upstream_seq := START_SEQ;
  end;
endruleset;

-- Sender
rule "send"
  !draining & sent < SEQ_COUNT
==>
begin
  sent := sent + 1;
end;

rule "stop sending"
  !draining
==>
begin
  draining := true;
end;

-- Records, in any order, duplicates and late ones included
ruleset base : 0..SEQ_COUNT-1; mask : mask_t do
  rule "record"
    !draining & base + (mask >= 2 ? 1 : 0) < sent
  ==>
  begin
    bank_op(true, (START_SEQ + base) % SEQ_SPACE, mask, false);
  end;

  rule "resent record"
    draining & retry_armed
    & base >= offset(upstream_seq)
    & base + (mask >= 2 ? 1 : 0) < sent
  ==>
  begin
    bank_op(true, (START_SEQ + base) % SEQ_SPACE, mask, false);
  end;
endruleset;

-- Sweeps, with the age test left open
ruleset expired : boolean do
  rule "sweep"
    true
  ==>
  begin
    bank_op(false, 0, 1, expired);
  end;
endruleset;

-- Egress
rule "stop toggles"
  true
==>
begin
  stop := !stop;
end;

rule "ack taken upstream"
  east_count > 0
==>
begin
  assert offset(east[0].seq) >= offset(upstream_seq) "acknowledgment went backwards";
  assert offset(east[0].seq) <= recorded_prefix() "acknowledgment passed a sequence that was never recorded";
  upstream_seq := east[0].seq;
  if east[0].arms_retry then
    retry_armed := true;
  endif;

  for k := 0 to LINK_CAP-2 do
    east[k] := east[k+1];
  endfor;
  undefine east[LINK_CAP-1];
  east_count := east_count - 1;
  credits_returning := credits_returning + 1;
end;

rule "credit back"
  credits_returning > 0
==>
begin
  if link_count = 0 then
    error "credit for a link with no entry outstanding";
  endif;
  credits_returning := credits_returning - 1;
  link_count := link_count - 1;
  credits := credits + 1;
end;

-- Acknowledgments of other pairs in this bank
rule "other link emits"
  credits > 0
==>
begin
  credits := credits - 1;
  other_entries := other_entries + 1;
end;

rule "other link drains"
  other_entries > 0
==>
begin
  other_entries := other_entries - 1;
  credits := credits + 1;
end;

invariant "last_fwd never passes cum_seq"
  offset(last_fwd) <= offset(cum_seq);

invariant "upstream never passes last_fwd"
  offset(upstream_seq) <= offset(last_fwd);

invariant "bit of cum_seq is clear"
  ((window >> (cum_seq % WINDOW)) & 1) = 0;

invariant "credits add up"
  credits + link_count + other_entries = EAST_DEPTH
  & link_count = east_count + credits_returning;

liveness "every sent sequence is acknowledged after the sender stops"
  draining & east_count = 0 & offset(upstream_seq) = sent
  & last_fwd = cum_seq & !fwd_pending;
