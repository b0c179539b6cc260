-- Bank ownership across core resets and replays

const
  LINK_COUNT: 1;

  -- Items (data rows and batch-starts) that the host sends on each link
  STREAM: 5;

  LOSS_FAULTS: 2;
  RESET_FAULTS: 2;

  -- At the restore the claim moves to the bank kept with the restored
  -- number (1), or stays (0).
  RESTORE_CLAIM: 1;

  -- A bank with rows or results in flight at a core reset stays busy until
  -- the restore, and a link holds both banks while its replay can reach its
  -- last batch-start from the host. The hold starts at a loss or a restore
  -- (2), at a restore only (1), or never, with no bank kept busy (0).
  REPLAY_HOLD: 2;

  -- Places among batch-starts with one row number stop at PLACE_TOP, which
  -- then stands for that place or a later one. The design stops at 15. The
  -- rule treats every place below the top alike and the top apart, so a top
  -- of 3 keeps its shape and saturates at the fourth batch-start in a row.
  PLACE_TOP: 3;

  -- A bank stays busy after a merge until the result is committed (1), or
  -- is free once its results are merged (0).
  SETTLE_RULE: 1;

  -- A batch-start for a bank whose load is broken is held, and the bank
  -- takes writes whatever claims it (1); only the open flag holds (0).
  BROKEN_HOLD: 1;

type
  LinkId: 0..LINK_COUNT-1;
  BankId: 0..1;
  Pos: 0..STREAM;
  Place: 0..PLACE_TOP;
  ItemKind: enum { DATA_ROW, BATCH_START };

  Tag: record
    valid: boolean;
    bank: BankId;
  end;

  Item: record
    kind: ItemKind;
    bank: BankId;
    taken: boolean;
    stale: boolean;
  end;

  Mark: record
    valid: boolean;
    bank: BankId;
    seq: Pos;
    place: Place;
  end;

  LinkState: record
    stream: array[0..STREAM-1] of Item;
    sent: Pos;
    next: Pos;
    lead: boolean;
    lead_tag: Tag;
    claim: Tag;
    valid: boolean;
    seq: Pos;
    lead_due: boolean;
    count_place: Place;
    mark: Mark;
    hold: boolean;
    hold_mark: Mark;
    merged: Pos;
    merged_tag: Tag;
    kept: Pos;
    kept_tag: Tag;
  end;

  Lane: record
    busy: boolean;
    link: LinkId;
    pos: Pos;
    tag: Tag;
  end;

var
  link: array[LinkId] of LinkState;
  lane: Lane;
  loading: array[BankId] of boolean;
  broken: array[BankId] of boolean;
  inflight: array[BankId] of 0..1;
  uncommitted: array[BankId] of boolean;
  busy_kept: array[BankId] of boolean;
  restored: boolean;
  losses_left: 0..LOSS_FAULTS;
  resets_left: 0..RESET_FAULTS;


-- Position after the data row numbered seq - 1, where the bridge replays
-- from when seq is the first lost number
function ReplayPos(l: LinkId; seq: Pos): Pos;
var rows: Pos;
begin
  if seq = 0 then
    return 0;
  end;
  rows := 0;
  for p: 0..STREAM-1 do
    if p < link[l].sent & link[l].stream[p].kind = DATA_ROW then
      rows := rows + 1;
      if rows = seq then
        return p + 1;
      end;
    end;
  end;
  error "first lost number past the rows sent";
  return 0;
end;

-- The batch-start in the host's stream that governs the item at pos, or
-- STREAM for none
function Governing(l: LinkId; pos: Pos): Pos;
var found: Pos;
begin
  found := STREAM;
  for p: 0..STREAM-1 do
    if p < pos & link[l].stream[p].kind = BATCH_START then
      found := p;
    end;
  end;
  return found;
end;

function Claims(b: BankId): boolean;
begin
  return exists l: LinkId do link[l].claim.valid & link[l].claim.bank = b end;
end;

function Held(): boolean;
begin
  return exists l: LinkId do link[l].hold end;
end;

function Free(b: BankId): boolean;
begin
  return !Claims(b) & !Held() & inflight[b] = 0 & (SETTLE_RULE = 0 | !uncommitted[b])
       & (REPLAY_HOLD = 0 | !(busy_kept[b] & !restored));
end;

function StartBlocked(b: BankId): boolean;
begin
  return loading[b] | (BROKEN_HOLD = 1 & broken[b]);
end;

function Tagged(valid: boolean; b: BankId): Tag;
var t: Tag;
begin
  undefine t;
  t.valid := valid;
  if valid then
    t.bank := b;
  end;
  return t;
end;

-- The next item that link l offers the dispatcher: the bridge's leading
-- batch-start first, then its stream
function HasItem(l: LinkId): boolean;
begin
  return link[l].lead | link[l].next < link[l].sent;
end;

function NextIsStart(l: LinkId): boolean;
begin
  return link[l].lead | link[l].stream[link[l].next].kind = BATCH_START;
end;

function NextStartBank(l: LinkId): BankId;
begin
  if link[l].lead then
    return link[l].lead_tag.bank;
  end;
  return link[l].stream[link[l].next].bank;
end;

-- Send the report of a loss: the bridge replays from the report
procedure Report(l: LinkId; seq: Pos; tag: Tag);
begin
  link[l].next := ReplayPos(l, seq);
  link[l].lead := tag.valid;
  undefine link[l].lead_tag;
  if tag.valid then
    link[l].lead_tag := tag;
  end;
end;


-- Host

ruleset l: LinkId; kind: ItemKind; b: BankId do
rule "host sends an item"
  link[l].sent < STREAM & (kind = BATCH_START | b = 0)
==>
begin
  alias item: link[l].stream[link[l].sent] do
    item.kind := kind;
    undefine item.bank;
    if kind = BATCH_START then
      item.bank := b;
    end;
    item.taken := false;
    item.stale := false;
  end;
  link[l].sent := link[l].sent + 1;
end;
end;

-- Every write is taken as the first word of a load, so an accepted write
-- also clears the broken mark
ruleset b: BankId do
rule "host writes a bank"
  Free(b) | loading[b] | (BROKEN_HOLD = 1 & broken[b])
==>
begin
  assert !(lane.busy & lane.tag.valid & lane.tag.bank = b) "write accepted to a bank that a row searches";
  if !loading[b] then
    for l: LinkId do
      for p: 0..STREAM-1 do
        if p < link[l].sent & link[l].stream[p].kind = BATCH_START & link[l].stream[p].bank = b
           & link[l].stream[p].taken then
          link[l].stream[p].stale := true;
        end;
      end;
    end;
  end;
  loading[b] := true;
  broken[b] := false;
end;

rule "host commits a bank"
  loading[b] & !broken[b]
==>
begin
  loading[b] := false;
end;
end;


-- Dispatcher, lane and merge

ruleset l: LinkId do
rule "batch-start granted"
  restored & HasItem(l) & NextIsStart(l) & !StartBlocked(NextStartBank(l))
==>
var
  b: BankId;
  place: Place;
begin
  b := NextStartBank(l);
  assert link[l].lead_due = link[l].lead "bridge's leading batch-start taken for the host's, or the reverse";
  if link[l].lead then
    link[l].lead := false;
    undefine link[l].lead_tag;
  else
    link[l].stream[link[l].next].taken := true;
    link[l].next := link[l].next + 1;

    -- Mark it
    if link[l].seq != link[l].mark.seq then
      place := 1;
    elsif link[l].count_place = PLACE_TOP then
      place := PLACE_TOP;
    else
      place := link[l].count_place + 1;
    end;
    link[l].count_place := place;
    link[l].mark.valid := true;
    link[l].mark.bank := b;
    link[l].mark.seq := link[l].seq;
    link[l].mark.place := place;

    -- End a hold that it passes. A held place at the top names no single
    -- batch-start, so only a row ends that hold.
    if link[l].hold & b = link[l].hold_mark.bank & link[l].seq = link[l].hold_mark.seq
       & link[l].hold_mark.place != PLACE_TOP & place >= link[l].hold_mark.place then
      link[l].hold := false;
      undefine link[l].hold_mark;
    end;
  end;
  link[l].lead_due := false;

  link[l].claim := Tagged(true, b);
  link[l].valid := true;
end;

rule "data row granted"
  restored & HasItem(l) & !NextIsStart(l) & !lane.busy & link[l].seq < STREAM
==>
var
  g: Pos;
begin
  -- Check the bank against the host's stream
  g := Governing(l, link[l].next);
  if g = STREAM then
    assert !link[l].valid "row searched in a bank other than the one governing it";
  else
    assert link[l].valid & link[l].claim.bank = link[l].stream[g].bank
      "row searched in a bank other than the one governing it";
    assert !link[l].stream[g].stale "row searched in a bank reloaded after its batch-start";
  end;

  lane.busy := true;
  lane.link := l;
  lane.pos := link[l].seq;
  lane.tag := Tagged(link[l].valid, link[l].claim.bank);
  if link[l].valid then
    inflight[link[l].claim.bank] := 1;
  end;

  -- End a hold that the row passes
  if link[l].hold & link[l].seq >= link[l].hold_mark.seq then
    link[l].hold := false;
    undefine link[l].hold_mark;
  end;

  link[l].seq := link[l].seq + 1;
  link[l].next := link[l].next + 1;
end;

rule "link lost"
  losses_left > 0 & restored
==>
begin
  losses_left := losses_left - 1;

  -- Hold both banks if no row followed the mark
  if REPLAY_HOLD = 2 & !link[l].hold & link[l].mark.valid & link[l].mark.seq = link[l].seq then
    link[l].hold := true;
    link[l].hold_mark := link[l].mark;
  end;

  link[l].valid := false;
  link[l].count_place := 0;
  link[l].lead_due := link[l].claim.valid;
  Report(l, link[l].seq, link[l].claim);
end;
end;

rule "result merged"
  lane.busy
==>
begin
  alias l: lane.link do
    link[l].merged := lane.pos + 1;
    link[l].merged_tag := lane.tag;
  end;
  if lane.tag.valid then
    inflight[lane.tag.bank] := 0;
    uncommitted[lane.tag.bank] := true;
  end;
  undefine lane;
  lane.busy := false;
end;

rule "block committed"
  exists l: LinkId do link[l].kept != link[l].merged end
==>
begin
  for l: LinkId do
    link[l].kept := link[l].merged;
    link[l].kept_tag := link[l].merged_tag;
  end;
  for b: BankId do
    uncommitted[b] := false;
  end;
end;


-- Core or transmit reset, then the restore from the kept numbers

rule "core reset"
  resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  undefine lane;
  lane.busy := false;
  for b: BankId do
    if restored then
      busy_kept[b] := inflight[b] != 0 | (SETTLE_RULE = 1 & uncommitted[b]);
    end;
    inflight[b] := 0;
    uncommitted[b] := false;
    if loading[b] then
      broken[b] := true;
    end;
    loading[b] := false;
  end;
  for l: LinkId do
    link[l].valid := false;
    link[l].merged := link[l].kept;
    link[l].merged_tag := link[l].kept_tag;
  end;
  restored := false;
end;

rule "restore"
  !restored
==>
begin
  for l: LinkId do
    if REPLAY_HOLD != 0 & !link[l].hold & link[l].mark.valid & link[l].mark.seq >= link[l].kept then
      link[l].hold := true;
      link[l].hold_mark := link[l].mark;
    end;
    link[l].count_place := 0;
    link[l].lead_due := link[l].kept_tag.valid;
    if RESTORE_CLAIM = 1 then
      link[l].claim := link[l].kept_tag;
    end;
    link[l].seq := link[l].kept;
    Report(l, link[l].kept, link[l].kept_tag);
  end;
  restored := true;
  for b: BankId do
    busy_kept[b] := false;
  end;
end;


-- Let the host stop once every link has delivered its stream, so that
-- such a state is not taken for a deadlock

rule "work done"
  restored & !lane.busy & forall l: LinkId do !link[l].lead & link[l].next = link[l].sent end
==>
begin
end;


-- Safety

invariant "row searched in a bank open for loading or broken"
  lane.busy & lane.tag.valid -> !loading[lane.tag.bank] & !broken[lane.tag.bank];


-- Progress

liveness "every link can deliver its stream"
  forall l: LinkId do !link[l].lead & link[l].next = link[l].sent end;


startstate "after RESET_N"
begin
  for l: LinkId do
    undefine link[l].stream;
    link[l].sent := 0;
    link[l].next := 0;
    link[l].lead := false;
    undefine link[l].lead_tag;
    link[l].claim := Tagged(false, 0);
    link[l].valid := false;
    link[l].seq := 0;
    link[l].lead_due := false;
    link[l].count_place := 0;
    link[l].mark.valid := false;
    undefine link[l].mark.bank;
    link[l].mark.seq := 0;
    link[l].mark.place := 0;
    link[l].hold := false;
    undefine link[l].hold_mark;
    link[l].merged := 0;
    link[l].merged_tag := Tagged(false, 0);
    link[l].kept := 0;
    link[l].kept_tag := Tagged(false, 0);
  end;
  undefine lane;
  lane.busy := false;
  for b: BankId do
    loading[b] := false;
    broken[b] := false;
    inflight[b] := 0;
    uncommitted[b] := false;
    busy_kept[b] := false;
  end;
  restored := true;
  losses_left := LOSS_FAULTS;
  resets_left := RESET_FAULTS;
end;
