-- Link loss and resend

const
  LINK_COUNT: 1;
  STREAM: 0;
  ROW_COUNT: 2;
  ITEM_MAX: 4;

  WIRE_DEPTH: 2;
  INGEST_DEPTH: 2;
  LANE_DEPTH: 1;
  RESULT_DEPTH: 2;
  CHANNEL_DEPTH: 2;

  -- Half of the two-entry buffer, and 384 of 1,024 rounds to the same entry
  XOFF_ON: 1;
  XOFF_OFF: 1;

  -- A stale loss report can cost further losses, so the three injected
  -- losses below reach eight loss events.
  EVENT_MAX: 8;

  LOSS_FAULTS: 2;
  RESET_FAULTS: 1;
  TRANSMIT_RESETS: 0;
  BIT_ERRORS: 0;

  -- A block is two data frames of each group, then one parity frame of each
  -- group. Frame p belongs to group p mod GROUPS.
  GROUPS: 1;
  DATA_FRAMES: 2 * GROUPS;
  BLOCK_FRAMES: 3 * GROUPS;

  -- The result word carries the row number plus SEQ_BASE, modulo SEQ_WRAP
  -- (2^k with k = 2), so row 1 of each link crosses the wrap.
  SEQ_WRAP: 4;
  SEQ_BASE: 3;

  -- After sending the batch-start named in a loss report, the bridge replays
  -- from the first lost row (0) or from the item after the row before it (1).
  HOST_RULE: 1;

  -- The bridge frees a block's rows when its last parity frame arrives good
  -- or a good frame of the next block arrives (1), when the data frames of a
  -- group have arrived good (0), or when the next frame arrives at all (2).
  FREE_RULE: 1;

  -- The bridge drops a result whose field lies in the half window behind its
  -- count (1), drops nothing (0), or drops a field below its count's (2).
  DUPLICATE_RULE: 1;

  -- Results behind a frame that cannot be rebuilt wait for the block's
  -- commit, and training drops them (1), or they leave at the end of the
  -- block with the others (0).
  HELD_RULE: 1;

type
  LinkId: 0..LINK_COUNT-1;
  RowId: 0..ROW_COUNT-1;
  Seq: 0..ROW_COUNT;
  ItemPos: 0..ITEM_MAX;
  EventCount: 0..EVENT_MAX;
  Bank: enum { NO_BANK, BANK_0, BANK_1 };
  ItemKind: enum { BATCH_START, DATA_ROW };
  WireKind: enum { TRAINING, DATA };
  Outcome: enum { OPEN, RETURNED, DROPPED };
  FrameKind: enum { TRAINING_FRAME, RESULT_FRAME, PARITY_FRAME };
  SlotState: enum { AWAITED, GOOD, BAD };
  Position: 0..BLOCK_FRAMES-1;
  DataPosition: 0..DATA_FRAMES-1;
  Group: 0..GROUPS-1;
  Field: 0..SEQ_WRAP-1;

  -- The row number is a check field only. The dispatcher numbers rows by count.
  Item: record
    kind: ItemKind;
    bank: Bank;
    row: RowId;
  end;

  WireFrame: record
    kind: WireKind;
    item: Item;
    header: Seq;
  end;

  Result: record
    link: LinkId;
    row: RowId;
    bank: Bank;
  end;

  Report: record
    present: boolean;
    count: EventCount;
    first: Seq;
    bank: Bank;
  end;

  -- A bad frame keeps its result for the rebuild, and nothing the bridge could read.
  ResultFrame: record
    kind: FrameKind;
    bad: boolean;
    position: Position;
    has_result: boolean;
    result: Result;
    report: array[LinkId] of Report;
    xoff: array[LinkId] of boolean;
    up: array[LinkId] of boolean;
  end;

  HostLink: record
    pos: ItemPos;
    training: boolean;
    owed: boolean;
    owed_bank: Bank;
    seen: EventCount;
    xoff: boolean;
    expected: Seq;
    freed: Seq;
    block_end: Seq;
    after_training: boolean;

    -- checker state
    sent: array[RowId] of boolean;
    outcome: array[RowId] of Outcome;
    in_lost_frame: array[RowId] of boolean;
    in_cut_block: array[RowId] of boolean;
  end;

  Slot: record
    state: SlotState;
    has_result: boolean;
    result: Result;
  end;

  WireQueue: record
    frame: array[0..WIRE_DEPTH-1] of WireFrame;
    fill: 0..WIRE_DEPTH;
  end;

  LinkSide: record
    up: boolean;
    expect: Seq;
    ingest: array[0..INGEST_DEPTH-1] of Item;
    fill: 0..INGEST_DEPTH;
    xoff: boolean;
    claim: Bank;
    valid: boolean;
    next: Seq;
    events: EventCount;
    pending: boolean;
    first: Seq;
    bank: Bank;
  end;

var
  host: array[LinkId] of HostLink;
  wire: array[LinkId] of WireQueue;
  link: array[LinkId] of LinkSide;
  lane: array[0..LANE_DEPTH-1] of Result;
  lane_fill: 0..LANE_DEPTH;
  result_buffer: array[0..RESULT_DEPTH-1] of Result;
  result_fill: 0..RESULT_DEPTH;
  working: array[LinkId] of Seq;
  working_bank: array[LinkId] of Bank;
  kept: array[LinkId] of Seq;
  kept_bank: array[LinkId] of Bank;
  restoring: boolean;
  tx_training: boolean;
  tx_position: Position;
  channel: array[0..CHANNEL_DEPTH-1] of ResultFrame;
  channel_fill: 0..CHANNEL_DEPTH;
  rx_position: Position;
  slot: array[DataPosition] of Slot;
  awaiting_commit: boolean;
  held: array[DataPosition] of Result;
  held_fill: 0..DATA_FRAMES;
  losses_left: 0..LOSS_FAULTS;
  resets_left: 0..RESET_FAULTS;
  transmit_resets_left: 0..TRANSMIT_RESETS;
  bit_errors_left: 0..BIT_ERRORS;


-- Host streams

-- With one link, stream 0 is two batches of one row (BS0, row 0, BS1, row 1)
-- and stream 1 one batch of two rows (BS0, row 0, row 1). With two links,
-- each link sends one batch of one row, in its own bank.
function ItemsIn(l: LinkId): ItemPos;
begin
  if LINK_COUNT = 2 then
    return 2;
  elsif STREAM = 0 then
    return 4;
  end;
  return 3;
end;

function RowsIn(l: LinkId): Seq;
begin
  if LINK_COUNT = 2 then
    return 1;
  end;
  return 2;
end;

function StreamKind(l: LinkId; p: ItemPos): ItemKind;
begin
  if p = 0 | (LINK_COUNT = 1 & STREAM = 0 & p = 2) then
    return BATCH_START;
  end;
  return DATA_ROW;
end;

function StreamBank(l: LinkId; p: ItemPos): Bank;
begin
  if l = 0 & p = 0 then
    return BANK_0;
  end;
  return BANK_1;
end;

function StreamRow(l: LinkId; p: ItemPos): RowId;
begin
  if p = ItemsIn(l) - 1 & RowsIn(l) = 2 then
    return 1;
  end;
  return 0;
end;

function StreamItem(l: LinkId; p: ItemPos): Item;
var item: Item;
begin
  undefine item;
  item.kind := StreamKind(l, p);
  if item.kind = BATCH_START then
    item.bank := StreamBank(l, p);
  else
    item.row := StreamRow(l, p);
  end;
  return item;
end;

function RowsBefore(l: LinkId; p: ItemPos): Seq;
var rows: Seq;
begin
  rows := 0;
  for i: ItemPos do
    if i < p & i < ItemsIn(l) then
      if StreamKind(l, i) = DATA_ROW then
        rows := rows + 1;
      end;
    end;
  end;
  return rows;
end;

function PositionOfRow(l: LinkId; r: Seq): ItemPos;
begin
  for i: ItemPos do
    if i < ItemsIn(l) then
      if StreamKind(l, i) = DATA_ROW then
        if StreamRow(l, i) = r then
          return i;
        end;
      end;
    end;
  end;
  return ItemsIn(l);
end;

function Governing(l: LinkId; r: Seq): Bank;
var bank: Bank;
begin
  bank := NO_BANK;
  for i: ItemPos do
    if i < PositionOfRow(l, r) then
      if StreamKind(l, i) = BATCH_START then
        bank := StreamBank(l, i);
      end;
    end;
  end;
  return bank;
end;


-- Flow control and loss

procedure UpdateXoff(l: LinkId);
begin
  if link[l].fill >= XOFF_ON then
    link[l].xoff := true;
  elsif link[l].fill < XOFF_OFF then
    link[l].xoff := false;
  end;
end;

procedure EmptyIngest(l: LinkId);
begin
  undefine link[l].ingest;
  link[l].fill := 0;
  UpdateXoff(l);
end;

procedure DeclareLoss(l: LinkId);
begin
  if link[l].events = EVENT_MAX then
    error "loss events exceed the model bound";
  end;
  link[l].events := link[l].events + 1;
  link[l].pending := true;
  link[l].first := link[l].next;
  link[l].bank := link[l].claim;

  link[l].up := false;
  undefine link[l].expect;
  EmptyIngest(l);
  link[l].valid := false;
end;

function BlockOpen(): boolean;
begin
  return exists l: LinkId do working[l] != kept[l] end;
end;

procedure Restore();
begin
  for l: LinkId do
    link[l].next := kept[l];
    DeclareLoss(l);
    link[l].bank := kept_bank[l];
  end;
  restoring := false;
end;

-- The links stay down until the transmit side has committed the block that
-- holds the last result it sent, and only then are the kept numbers reported.
procedure ResetCore();
begin
  for l: LinkId do
    link[l].up := false;
    undefine link[l].expect;
    EmptyIngest(l);
    link[l].valid := false;
  end;
  undefine lane;
  lane_fill := 0;
  undefine result_buffer;
  result_fill := 0;
  restoring := true;
  if !BlockOpen() then
    Restore();
  end;
end;

function DataOnWire(l: LinkId): 0..WIRE_DEPTH;
var frames: 0..WIRE_DEPTH;
begin
  frames := 0;
  for i: 0..WIRE_DEPTH-1 do
    if i < wire[l].fill then
      if wire[l].frame[i].kind = DATA then
        frames := frames + 1;
      end;
    end;
  end;
  return frames;
end;

-- The bridge reacts to XOFF within the assumed reaction time. The model
-- states that as a guard, so a frame never arrives at a full ingest buffer.
function CanSend(l: LinkId): boolean;
begin
  return wire[l].fill < WIRE_DEPTH
       & !host[l].training
       & !host[l].xoff
       & link[l].fill + DataOnWire(l) < INGEST_DEPTH;
end;

procedure PushWire(l: LinkId; kind: WireKind; item: Item; header: Seq);
begin
  wire[l].frame[wire[l].fill].kind := kind;
  if kind = DATA then
    wire[l].frame[wire[l].fill].item := item;
    wire[l].frame[wire[l].fill].header := header;
  end;
  wire[l].fill := wire[l].fill + 1;
end;

procedure PopWire(l: LinkId);
begin
  for i: 0..WIRE_DEPTH-1 do
    if i + 1 < WIRE_DEPTH then
      wire[l].frame[i] := wire[l].frame[i+1];
    end;
  end;
  undefine wire[l].frame[WIRE_DEPTH-1];
  wire[l].fill := wire[l].fill - 1;
end;


-- Bridge

ruleset l: LinkId do

  -- One training frame on the wire is enough, because more only repeat states.
  rule "host sends training"
    host[l].training & wire[l].fill < WIRE_DEPTH
    & !exists i: 0..WIRE_DEPTH-1 do i < wire[l].fill & wire[l].frame[i].kind = TRAINING end
  ==>
  var none: Item;
  begin
    undefine none;
    PushWire(l, TRAINING, none, 0);
  end;

  rule "host resends batch-start"
    host[l].owed & CanSend(l)
  ==>
  var item: Item;
  begin
    undefine item;
    item.kind := BATCH_START;
    item.bank := host[l].owed_bank;
    PushWire(l, DATA, item, RowsBefore(l, host[l].pos));
    host[l].owed := false;
    undefine host[l].owed_bank;
  end;

  rule "host sends next item"
    !host[l].owed & host[l].pos < ItemsIn(l) & CanSend(l)
  ==>
  var item: Item;
  begin
    item := StreamItem(l, host[l].pos);
    PushWire(l, DATA, item, RowsBefore(l, host[l].pos));
    if item.kind = DATA_ROW then
      host[l].sent[item.row] := true;
    end;
    host[l].pos := host[l].pos + 1;
  end;

end;


-- Inbound link

function HeaderMatches(l: LinkId): boolean;
begin
  return wire[l].frame[0].header = link[l].expect;
end;

ruleset l: LinkId do

  rule "link takes training"
    wire[l].fill > 0 & wire[l].frame[0].kind = TRAINING & !restoring
  ==>
  begin
    PopWire(l);
    if !link[l].up then
      link[l].up := true;
      link[l].expect := link[l].next;
    end;
  end;

  rule "link discards frame while down"
    wire[l].fill > 0 & wire[l].frame[0].kind = DATA & !link[l].up
  ==>
  begin
    PopWire(l);
  end;

  rule "link loses frame with wrong sequence"
    wire[l].fill > 0 & wire[l].frame[0].kind = DATA & link[l].up
    & !HeaderMatches(l)
  ==>
  begin
    PopWire(l);
    DeclareLoss(l);
  end;

  rule "link accepts frame"
    wire[l].fill > 0 & wire[l].frame[0].kind = DATA & link[l].up
    & HeaderMatches(l)
    & link[l].fill < INGEST_DEPTH
  ==>
  var frame: WireFrame;
  begin
    frame := wire[l].frame[0];
    PopWire(l);
    link[l].ingest[link[l].fill] := frame.item;
    link[l].fill := link[l].fill + 1;
    UpdateXoff(l);

    if frame.item.kind = DATA_ROW & link[l].expect < ROW_COUNT then
      link[l].expect := link[l].expect + 1;
    end;

    if link[l].pending then
      if frame.header = link[l].first then
        link[l].pending := false;
        undefine link[l].first;
        undefine link[l].bank;
      end;
    end;
  end;

  rule "ingest buffer overflows"
    wire[l].fill > 0 & wire[l].frame[0].kind = DATA & link[l].up
    & HeaderMatches(l)
    & link[l].fill = INGEST_DEPTH
  ==>
  begin
    error "ingest buffer overflow although the bridge obeyed XOFF";
  end;

  rule "frame fails its CRC"
    wire[l].fill > 0 & wire[l].frame[0].kind = DATA & link[l].up
    & losses_left > 0
  ==>
  begin
    PopWire(l);
    losses_left := losses_left - 1;
    DeclareLoss(l);
  end;

  rule "link clock stops"
    link[l].up & losses_left > 0
  ==>
  begin
    losses_left := losses_left - 1;
    DeclareLoss(l);
  end;

end;


-- Dispatch, lanes and merge

ruleset l: LinkId do

  rule "dispatch batch-start"
    link[l].fill > 0 & link[l].ingest[0].kind = BATCH_START
  ==>
  begin
    link[l].claim := link[l].ingest[0].bank;
    link[l].valid := true;
    for i: 0..INGEST_DEPTH-1 do
      if i + 1 < INGEST_DEPTH then
        link[l].ingest[i] := link[l].ingest[i+1];
      end;
    end;
    undefine link[l].ingest[INGEST_DEPTH-1];
    link[l].fill := link[l].fill - 1;
    UpdateXoff(l);
  end;

  rule "dispatch numbers a row differently from the host"
    link[l].fill > 0 & link[l].ingest[0].kind = DATA_ROW
    & link[l].ingest[0].row != link[l].next
  ==>
  begin
    error "row dispatched under the wrong sequence number";
  end;

  rule "dispatch row"
    link[l].fill > 0 & link[l].ingest[0].kind = DATA_ROW
    & link[l].ingest[0].row = link[l].next
    & lane_fill < LANE_DEPTH
  ==>
  begin
    lane[lane_fill].link := l;
    lane[lane_fill].row := link[l].next;
    if link[l].valid then
      lane[lane_fill].bank := link[l].claim;
    else
      lane[lane_fill].bank := NO_BANK;
    end;
    lane_fill := lane_fill + 1;
    link[l].next := link[l].next + 1;

    for i: 0..INGEST_DEPTH-1 do
      if i + 1 < INGEST_DEPTH then
        link[l].ingest[i] := link[l].ingest[i+1];
      end;
    end;
    undefine link[l].ingest[INGEST_DEPTH-1];
    link[l].fill := link[l].fill - 1;
    UpdateXoff(l);
  end;

end;

rule "merge result"
  lane_fill > 0 & result_fill < RESULT_DEPTH
==>
begin
  result_buffer[result_fill] := lane[0];
  result_fill := result_fill + 1;
  for i: 0..LANE_DEPTH-1 do
    if i + 1 < LANE_DEPTH then
      lane[i] := lane[i+1];
    end;
  end;
  undefine lane[LANE_DEPTH-1];
  lane_fill := lane_fill - 1;
end;

rule "core domain resets"
  resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  ResetCore();
end;


-- Result link

function AnyReport(): boolean;
begin
  return exists l: LinkId do link[l].pending end;
end;

function Readable(frame: ResultFrame): boolean;
begin
  return !frame.bad & frame.kind != TRAINING_FRAME;
end;

function HostXoffAfterChannel(l: LinkId): boolean;
var view: boolean;
begin
  view := host[l].xoff;
  for i: 0..CHANNEL_DEPTH-1 do
    if i < channel_fill then
      if Readable(channel[i]) then
        view := channel[i].xoff[l];
      end;
    end;
  end;
  return view;
end;

-- Idle frames go out continuously in the design. Only those that can change
-- what the bridge knows are modelled, to keep the state count down, and a
-- block once started is always finished.
function UpInChannel(l: LinkId): boolean;
begin
  return exists i: 0..CHANNEL_DEPTH-1 do
    i < channel_fill & Readable(channel[i]) & channel[i].up[l]
  end;
end;

function FrameWorthSending(): boolean;
begin
  return result_fill > 0
       | AnyReport()
       | exists l: LinkId do HostXoffAfterChannel(l) != link[l].xoff end
       | exists l: LinkId do host[l].training & link[l].up & !UpInChannel(l) end
       | awaiting_commit;
end;

function OldestResult(): 0..RESULT_DEPTH-1;
begin
  return 0;
end;

function ComposeFrame(): ResultFrame;
var frame: ResultFrame;
begin
  undefine frame;
  frame.kind := RESULT_FRAME;
  frame.bad := false;
  frame.position := tx_position;
  for l: LinkId do
    frame.xoff[l] := link[l].xoff;
    frame.up[l] := link[l].up;
    frame.report[l].present := link[l].pending;
    if link[l].pending then
      frame.report[l].count := link[l].events;
      frame.report[l].first := link[l].first;
      frame.report[l].bank := link[l].bank;
    end;
  end;
  frame.has_result := result_fill > 0;
  if result_fill > 0 then
    frame.result := result_buffer[OldestResult()];
  end;
  return frame;
end;

-- Remove the result that a frame carried and move the working copy past it.
procedure FrameCompleted(frame: ResultFrame);
begin
  if frame.has_result then
    for i: 0..RESULT_DEPTH-1 do
      if i >= OldestResult() & i + 1 < RESULT_DEPTH then
        result_buffer[i] := result_buffer[i+1];
      end;
    end;
    undefine result_buffer[result_fill-1];
    result_fill := result_fill - 1;
    working[frame.result.link] := frame.result.row + 1;
    working_bank[frame.result.link] := frame.result.bank;
  end;
end;

procedure PushChannel(frame: ResultFrame; bad: boolean);
var sent: ResultFrame;
begin
  sent := frame;
  if bad then
    bit_errors_left := bit_errors_left - 1;
    sent.bad := true;
    undefine sent.report;
    undefine sent.xoff;
    undefine sent.up;
  end;
  channel[channel_fill] := sent;
  channel_fill := channel_fill + 1;
end;

procedure NextPosition();
begin
  if tx_position = BLOCK_FRAMES - 1 then
    tx_position := 0;
  else
    tx_position := tx_position + 1;
  end;
end;

ruleset bad: boolean do

  rule "transmit training frame"
    tx_training & channel_fill < CHANNEL_DEPTH & (!bad | bit_errors_left > 0)
  ==>
  var frame: ResultFrame;
  begin
    undefine frame;
    frame.kind := TRAINING_FRAME;
    frame.bad := false;
    frame.has_result := false;
    PushChannel(frame, bad);

    -- One good frame stands for the 64 training frames.
    if !bad then
      tx_training := false;
    end;
  end;

  rule "transmit result frame"
    !tx_training & channel_fill < CHANNEL_DEPTH & tx_position < DATA_FRAMES
    & (tx_position != 0 | FrameWorthSending())
    & (!bad | bit_errors_left > 0)
  ==>
  var frame: ResultFrame;
  begin
    frame := ComposeFrame();
    FrameCompleted(frame);
    PushChannel(frame, bad);
    NextPosition();
  end;

  -- The kept numbers move when the serializer takes the last CRC word.
  rule "transmit parity frame"
    !tx_training & channel_fill < CHANNEL_DEPTH & tx_position >= DATA_FRAMES
    & (!bad | bit_errors_left > 0)
  ==>
  var frame: ResultFrame;
  begin
    undefine frame;
    frame.kind := PARITY_FRAME;
    frame.bad := false;
    frame.position := tx_position;
    frame.has_result := false;
    for l: LinkId do
      frame.xoff[l] := link[l].xoff;
      frame.up[l] := link[l].up;
      frame.report[l].present := false;
    end;
    PushChannel(frame, bad);

    if tx_position = BLOCK_FRAMES - 1 then
      for l: LinkId do
        kept[l] := working[l];
        kept_bank[l] := working_bank[l];
      end;
      if restoring & !BlockOpen() then
        Restore();
      end;
    end;
    NextPosition();
  end;

end;

-- A reset or stop that lands inside a frame leaves the bridge a frame with a
-- bad CRC. One that lands between frames leaves none.
ruleset cut: boolean do

  rule "transmit domain resets"
    transmit_resets_left > 0
    & (!cut | (!tx_training & channel_fill < CHANNEL_DEPTH))
  ==>
  var frame: ResultFrame;
  begin
    transmit_resets_left := transmit_resets_left - 1;
    if cut then
      undefine frame;
      if tx_position < DATA_FRAMES then
        frame.kind := RESULT_FRAME;
      else
        frame.kind := PARITY_FRAME;
      end;
      frame.bad := true;
      frame.position := tx_position;
      frame.has_result := false;
      channel[channel_fill] := frame;
      channel_fill := channel_fill + 1;
    end;

    tx_training := true;
    tx_position := 0;
    for l: LinkId do
      working[l] := kept[l];
      working_bank[l] := kept_bank[l];
    end;
    ResetCore();
  end;

end;


-- Bridge receiving result frames

function Returned(l: LinkId; r: RowId): boolean;
begin
  return host[l].outcome[r] = RETURNED;
end;

function NewReport(frame: ResultFrame; l: LinkId): boolean;
begin
  return frame.report[l].present & frame.report[l].count > host[l].seen;
end;

function ReplayStart(l: LinkId; first: Seq): ItemPos;
begin
  if HOST_RULE = 0 then
    return PositionOfRow(l, first);
  elsif first = 0 then
    return 0;
  end;
  return PositionOfRow(l, first - 1) + 1;
end;

procedure DeclareLost(l: LinkId; r: RowId);
begin
  if !host[l].in_lost_frame[r] & !host[l].in_cut_block[r] then
    error "row declared lost although its frame was not lost";
  end;
  if host[l].outcome[r] = RETURNED then
    error "row both returned and declared lost";
  end;
  host[l].outcome[r] := DROPPED;
  host[l].in_lost_frame[r] := false;
  host[l].in_cut_block[r] := false;
end;

procedure Deliver(result: Result);
var
  l: LinkId;
  field: Field;
  distance: Field;
  duplicate: boolean;
begin
  l := result.link;
  field := (result.row + SEQ_BASE) % SEQ_WRAP;
  distance := (field + SEQ_WRAP - (host[l].expected + SEQ_BASE) % SEQ_WRAP) % SEQ_WRAP;
  if DUPLICATE_RULE = 1 then
    duplicate := distance >= SEQ_WRAP / 2;
  elsif DUPLICATE_RULE = 2 then
    duplicate := field < (host[l].expected + SEQ_BASE) % SEQ_WRAP;
  else
    duplicate := false;
  end;

  if duplicate then
    if !Returned(l, result.row) then
      error "result dropped as a duplicate of a row not returned";
    end;
  else
    if !host[l].sent[result.row] then
      error "result for a row that was never sent";
    end;
    if Returned(l, result.row) then
      error "row returned twice";
    end;
    if host[l].outcome[result.row] = DROPPED then
      error "row both returned and declared lost";
    end;
    if exists r: RowId do r > result.row & Returned(l, r) end then
      error "results out of order on a link";
    end;
    if result.bank != Governing(l, result.row) then
      error "row computed in a bank other than the one governing it";
    end;
    if host[l].expected + distance != result.row then
      error "bridge rebuilt the wrong sequence number";
    end;
    if HELD_RULE = 1 then
      for r: RowId do
        if r >= host[l].expected & r < result.row & host[l].outcome[r] = OPEN then
          if !host[l].in_lost_frame[r] & !host[l].in_cut_block[r] then
            error "results out of order on a link";
          end;
          DeclareLost(l, r);
        end;
      end;
    end;
    host[l].outcome[result.row] := RETURNED;
    host[l].in_lost_frame[result.row] := false;
    host[l].in_cut_block[result.row] := false;
    host[l].expected := result.row + 1;
  end;
end;

procedure Free(l: LinkId; r: RowId);
begin
  if host[l].freed <= r then
    host[l].freed := r + 1;
  end;
end;

-- The block's commit is certain, so its rows are freed, the results held
-- behind a lost frame are delivered and the lost frames' rows declared lost.
procedure CommitCertain();
begin
  for i: DataPosition do
    if i < held_fill then
      Deliver(held[i]);
    end;
  end;
  undefine held;
  held_fill := 0;

  for l: LinkId do
    for r: RowId do
      if host[l].in_lost_frame[r] then
        DeclareLost(l, r);
      end;
      if r < host[l].block_end then
        Free(l, r);
      end;
    end;
    host[l].block_end := 0;
  end;
  awaiting_commit := false;
end;

-- The block's results leave in frame order. A frame that cannot be rebuilt
-- is lost, and with HELD_RULE=1 the results behind it wait for the commit.
procedure EndBlock(last_good: boolean);
var lost_seen: boolean;
begin
  lost_seen := false;
  for i: DataPosition do
    if slot[i].has_result then
      if host[slot[i].result.link].block_end <= slot[i].result.row then
        host[slot[i].result.link].block_end := slot[i].result.row + 1;
      end;
    end;
    -- A lost frame that held only a duplicate leaves no gap to declare.
    if slot[i].state = BAD then
      lost_seen := true;
      if slot[i].has_result then
        if !Returned(slot[i].result.link, slot[i].result.row) then
          host[slot[i].result.link].in_lost_frame[slot[i].result.row] := true;
        end;
      end;
    elsif slot[i].has_result then
      if lost_seen & HELD_RULE = 1 then
        held[held_fill] := slot[i].result;
        held_fill := held_fill + 1;
      else
        Deliver(slot[i].result);
      end;
    end;
  end;
  for i: DataPosition do
    slot[i].state := AWAITED;
    slot[i].has_result := false;
    undefine slot[i].result;
  end;

  if last_good then
    CommitCertain();
  else
    awaiting_commit := true;
  end;
end;

function BadInGroup(g: Group): 0..DATA_FRAMES;
var count: 0..DATA_FRAMES;
begin
  count := 0;
  for i: DataPosition do
    if i % GROUPS = g & slot[i].state = BAD then
      count := count + 1;
    end;
  end;
  return count;
end;

-- The first plan freed a group's rows once its data frames had all arrived good.
procedure FreeGoodGroup(g: Group);
begin
  if forall i: DataPosition do i % GROUPS != g | slot[i].state = GOOD end then
    for i: DataPosition do
      if i % GROUPS = g & slot[i].has_result then
        Free(slot[i].result.link, slot[i].result.row);
      end;
    end;
  end;
end;

-- Count one frame of the block, good or bad, at the bridge's position.
procedure CountFrame(frame: ResultFrame; good: boolean);
var
  p: Position;
  g: Group;
begin
  p := rx_position;
  if awaiting_commit & (good | FREE_RULE = 2) then
    CommitCertain();
  end;

  if p < DATA_FRAMES then
    if good then
      slot[p].state := GOOD;
    else
      slot[p].state := BAD;
    end;
    slot[p].has_result := frame.has_result;
    if frame.has_result then
      slot[p].result := frame.result;
    end;
    if FREE_RULE = 0 & p + GROUPS >= DATA_FRAMES then
      FreeGoodGroup(p % GROUPS);
    end;
  else
    g := p - DATA_FRAMES;
    if good & BadInGroup(g) = 1 then
      for i: DataPosition do
        if i % GROUPS = g & slot[i].state = BAD then
          slot[i].state := GOOD;
        end;
      end;
    end;
  end;

  if p = BLOCK_FRAMES - 1 then
    EndBlock(good);
    rx_position := 0;
  else
    rx_position := p + 1;
  end;
end;

procedure TakeReport(l: LinkId; report: Report);
begin
  if report.first < host[l].freed then
    error "bridge cannot replay a row it has freed";
  end;

  -- The first report after training gives the commit of the block that
  -- training cut, and the rows below it that the bridge lacks were lost.
  if host[l].after_training then
    for r: RowId do
      if r >= host[l].expected & r < report.first & host[l].outcome[r] = OPEN then
        DeclareLost(l, r);
      end;
    end;
  end;
  host[l].after_training := false;

  host[l].seen := report.count;
  host[l].training := true;
  host[l].pos := ReplayStart(l, report.first);

  host[l].owed := false;
  undefine host[l].owed_bank;
  if report.bank != NO_BANK & host[l].pos < ItemsIn(l) then
    host[l].owed := true;
    host[l].owed_bank := report.bank;
  end;
end;

procedure PopChannel();
begin
  for i: 0..CHANNEL_DEPTH-1 do
    if i + 1 < CHANNEL_DEPTH then
      channel[i] := channel[i+1];
    end;
  end;
  undefine channel[CHANNEL_DEPTH-1];
  channel_fill := channel_fill - 1;
end;

rule "bridge takes a result or parity frame"
  channel_fill > 0 & Readable(channel[0])
==>
var frame: ResultFrame;
begin
  frame := channel[0];
  PopChannel();
  if frame.position != rx_position then
    error "bridge lost count of the block positions";
  end;

  -- Take a new report before the up bit, since the link may have retrained
  -- already for the loss that the report names.
  for l: LinkId do
    host[l].xoff := frame.xoff[l];
    if frame.report[l].present then
      if frame.report[l].count < host[l].seen then
        error "loss-event count went backwards";
      end;
      if NewReport(frame, l) then
        if exists r: RowId do
             r >= frame.report[l].first & r < kept[l] & Returned(l, r)
           end then
          error "row both returned and reported lost";
        end;
      end;
    end;
    if NewReport(frame, l) then
      TakeReport(l, frame.report[l]);
    end;
    if frame.up[l] then
      host[l].training := false;
    end;
  end;

  CountFrame(frame, true);
end;

-- A bad frame, training or not, is counted as the next frame of the block.
rule "bridge counts a frame with a bad CRC"
  channel_fill > 0 & channel[0].bad
==>
var frame: ResultFrame;
begin
  frame := channel[0];
  PopChannel();
  CountFrame(frame, false);
end;

-- Training after a block has started means a transmit reset, and the block's
-- commit is not known. Its rows are kept for the replay.
rule "bridge takes training"
  channel_fill > 0 & channel[0].kind = TRAINING_FRAME & !channel[0].bad
==>
begin
  PopChannel();
  for i: DataPosition do
    slot[i].state := AWAITED;
    slot[i].has_result := false;
    undefine slot[i].result;
  end;
  awaiting_commit := false;
  rx_position := 0;

  -- Drop the results held behind a lost frame. The replay sends them again
  -- unless the block was committed, and then they are lost with it.
  for i: DataPosition do
    if i < held_fill & HELD_RULE = 1 then
      host[held[i].link].in_cut_block[held[i].row] := true;
    end;
  end;
  undefine held;
  held_fill := 0;

  for l: LinkId do
    host[l].block_end := 0;
    for r: RowId do
      if host[l].in_lost_frame[r] & HELD_RULE = 1 then
        host[l].in_cut_block[r] := true;
      end;
      host[l].in_lost_frame[r] := false;
    end;
    host[l].after_training := exists r: RowId do host[l].in_cut_block[r] end;
  end;
end;


-- End of the host's work

function AllEnded(): boolean;
begin
  return forall l: LinkId do
           forall r: RowId do r >= RowsIn(l) | host[l].outcome[r] != OPEN end
         end;
end;

function WorkDone(): boolean;
begin
  return lane_fill = 0 & result_fill = 0 & channel_fill = 0
       & !restoring & !tx_training & tx_position = 0
       & rx_position = 0 & !awaiting_commit & held_fill = 0
       & forall l: LinkId do
           host[l].pos = ItemsIn(l) & !host[l].training & !host[l].owed
           & !exists r: RowId do host[l].in_lost_frame[r] | host[l].in_cut_block[r] end
           & wire[l].fill = 0 & link[l].fill = 0
           & (!link[l].pending | link[l].first = RowsIn(l))
         end;
end;

rule "work done"
  WorkDone() & AllEnded()
==>
begin
end;

invariant "every row ends once the work is done"
  WorkDone() -> AllEnded();

liveness "the work can always finish"
  WorkDone() & AllEnded();


startstate "links trained and empty"
begin
  for l: LinkId do
    host[l].pos := 0;
    host[l].training := false;
    host[l].owed := false;
    undefine host[l].owed_bank;
    host[l].seen := 0;
    host[l].xoff := false;
    host[l].expected := 0;
    host[l].freed := 0;
    host[l].block_end := 0;
    host[l].after_training := false;
    for r: RowId do
      host[l].sent[r] := false;
      host[l].outcome[r] := OPEN;
      host[l].in_lost_frame[r] := false;
      host[l].in_cut_block[r] := false;
    end;

    undefine wire[l].frame;
    wire[l].fill := 0;

    link[l].up := true;
    link[l].expect := 0;
    undefine link[l].ingest;
    link[l].fill := 0;
    link[l].xoff := false;
    link[l].claim := NO_BANK;
    link[l].valid := false;
    link[l].next := 0;
    link[l].events := 0;
    link[l].pending := false;
    undefine link[l].first;
    undefine link[l].bank;

    working[l] := 0;
    working_bank[l] := NO_BANK;
    kept[l] := 0;
    kept_bank[l] := NO_BANK;
  end;

  undefine lane;
  lane_fill := 0;
  undefine result_buffer;
  result_fill := 0;
  restoring := false;
  tx_training := false;
  tx_position := 0;
  undefine channel;
  channel_fill := 0;
  rx_position := 0;
  for i: DataPosition do
    slot[i].state := AWAITED;
    slot[i].has_result := false;
    undefine slot[i].result;
  end;
  awaiting_commit := false;
  undefine held;
  held_fill := 0;

  losses_left := LOSS_FAULTS;
  resets_left := RESET_FAULTS;
  transmit_resets_left := TRANSMIT_RESETS;
  bit_errors_left := BIT_ERRORS;
end;
