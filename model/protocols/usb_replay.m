-- Each rule is one rising edge of usb_clk. At the edge the chip judges the
-- strobe on the pin against its own TXE#, the bridge loads its registers from
-- the values before the edge, and the chip then drives TXE# for the next
-- cycle. The logic sees TXE# only at the end of LAG register stages. A byte is
-- its sequence number mod SEQ.

const
  LAG: 1;                               -- TXE# register stages ahead of the logic
  MIN_HIGH: 2;                          -- cycles that TXE# stays high once it rises
  SPACING: 1;                           -- least edges between strobes, 1 or 2
  GATE: 1;                              -- strobe only while the registered TXE# is low
  QUEUE: 4;                             -- transmit queue entries
  CHIP: 2;                              -- chip buffer toward the host
  SEQ: 8;                               -- sequence numbers, beyond any skip or repeat
  PLANT: 0;                             -- planted bug, 0 for none

type
  seq_t: 0..(SEQ - 1);
  pointer_t: 0..(2 * QUEUE - 1);
  distance_t: 0..(2 * QUEUE - 1);
  slot_t: 0..(QUEUE - 1);
  stage_t: 1..LAG;
  high_t: 0..MIN_HIGH;
  chip_count_t: 0..CHIP;
  chip_slot_t: 0..(CHIP - 1);

var
  -- CHIP AND HOST
  txe: boolean;                         -- TXE# high in this cycle
  high: high_t;                         -- cycles of TXE# high so far, 0 while low
  chip_buffer: array [chip_slot_t] of seq_t;  -- undefined when free
  chip_count: chip_count_t;
  expected: seq_t;                      -- next byte the host must read
  host_read: boolean;                   -- the host read a byte at the last edge

  -- BRIDGE
  wr: boolean;                          -- WR# low in this cycle
  data: seq_t;                          -- usb_d output register, undefined without a strobe
  txe_seen: array [stage_t] of boolean; -- txe_in, then the retiming register
  sent: array [stage_t] of boolean;     -- strobes of the last LAG cycles, newest first
  queue: array [slot_t] of seq_t;       -- never cleared, as in the RTL
  head: pointer_t;                      -- oldest byte not yet confirmed
  send: pointer_t;                      -- next byte to strobe
  tail: pointer_t;                      -- next entry the source writes
  hold: boolean;                        -- PLANT 5 only

  -- SOURCE
  next_byte: seq_t;

-- FUNCTIONS

function distance(upper: pointer_t; lower: pointer_t): distance_t;
begin
  return (upper + 2 * QUEUE - lower) % (2 * QUEUE);
end;

function step(p: pointer_t; delta: -1..1): pointer_t;
begin
  return (p + 2 * QUEUE + delta) % (2 * QUEUE);
end;

function chip_after(read: boolean): 0..(CHIP + 1);
var
  count: 0..(CHIP + 1);
begin
  count := chip_count;
  if wr & !txe then
    count := count + 1;
  endif;
  if read then
    count := count - 1;
  endif;
  return count;
end;

-- any strobe launched after the one being judged by the logic
function later_in_flight(): boolean;
begin
  if wr then
    return true;
  endif;
  for i: stage_t do
    if i < LAG & sent[i] then
      return true;
    endif;
  endfor;
  return false;
end;

-- USB CLOCK EDGE

ruleset next_txe: boolean; offer: boolean; read: boolean do
rule "usb_clk edge"
  (read -> chip_count > 0)
  & ((txe & high < MIN_HIGH) -> next_txe)
  & (chip_after(read) = CHIP -> next_txe)
==>
var
  confirmed: boolean;
  refused: boolean;
  strobe: boolean;
  room: boolean;
begin
  -- host reads the chip in order
  host_read := read;
  if read then
    assert chip_buffer[0] = expected "host read a byte out of sequence";
    expected := (expected + 1) % SEQ;
    for i: chip_slot_t do
      if i < CHIP - 1 then
        if isundefined(chip_buffer[i + 1]) then
          undefine chip_buffer[i];
        else
          chip_buffer[i] := chip_buffer[i + 1];
        endif;
      endif;
    endfor;
    undefine chip_buffer[CHIP - 1];
    chip_count := chip_count - 1;
  endif;

  -- chip takes the byte when WR# and its own TXE# are low
  if wr & !txe then
    chip_buffer[chip_count] := data;
    chip_count := chip_count + 1;
  endif;

  -- outcome of the strobe that the registered TXE# now shows
  confirmed := sent[LAG] & !txe_seen[LAG];
  refused := sent[LAG] & txe_seen[LAG];
  room := distance(tail, head) < QUEUE;
  if PLANT = 4 then
    room := distance(tail, send) < QUEUE;
  endif;

  if confirmed then
    head := step(head, 1);
    hold := false;
  elsif refused then
    cover true "refused byte";
    cover SPACING > 1 | later_in_flight() "refusal with later bytes in flight";
    if PLANT = 1 then
      send := step(head, 1);
    elsif PLANT = 2 then
      send := step(head, -1);
    elsif PLANT = 3 & !later_in_flight() then
      -- the last byte before a gap is left as sent
    else
      send := head;
    endif;
    hold := PLANT = 5;
  endif;

  -- next strobe, from the rewound pointer and the registered TXE#
  strobe := send != tail & !hold
          & (GATE = 0 | !txe_seen[LAG])
          & (SPACING = 1 | !wr);

  for i: stage_t do
    if LAG + 1 - i > 1 then
      sent[LAG + 1 - i] := sent[LAG - i];
      txe_seen[LAG + 1 - i] := txe_seen[LAG - i];
    endif;
  endfor;
  sent[1] := wr;
  txe_seen[1] := txe;

  wr := strobe;
  if strobe then
    data := queue[send % QUEUE];
    send := step(send, 1);
  else
    undefine data;
  endif;

  -- source writes behind the oldest unconfirmed byte
  if offer & room then
    assert distance(tail, head) < QUEUE "the source overwrote a byte that was not confirmed";
    queue[tail % QUEUE] := next_byte;
    next_byte := (next_byte + 1) % SEQ;
    tail := step(tail, 1);
  endif;

  -- TXE# for the next cycle
  if next_txe then
    if !txe then
      high := 1;
    elsif high < MIN_HIGH then
      high := high + 1;
    endif;
  else
    high := 0;
  endif;
  txe := next_txe;
end;
endruleset;

-- The queue starts as if the four bytes before byte 0 had been sent and
-- confirmed, so a replay from too far back shows as a repeated byte.
startstate
begin
  txe := true;
  high := MIN_HIGH;
  for i: chip_slot_t do
    undefine chip_buffer[i];
  endfor;
  chip_count := 0;
  expected := 0;
  host_read := false;

  wr := false;
  undefine data;
  for i: stage_t do
    txe_seen[i] := true;
    sent[i] := false;
  endfor;
  for i: slot_t do
    queue[i] := (SEQ - QUEUE + i) % SEQ;
  endfor;
  head := 0;
  send := 0;
  tail := 0;
  hold := false;

  next_byte := 0;
end;

-- PROPERTIES

liveness "the host can always read another byte"
  host_read;

cover "a strobe in every cycle of the window"
  SPACING > 1 | (wr & forall i: stage_t do sent[i] endforall);

cover "chip buffer full"
  chip_count = CHIP;
