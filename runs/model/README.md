# Protocol model runs

Three Murphi models check the protocol rules of the specification before the RTL depends on them. `model/murphi/link_loss.m` follows rows, batch-starts, loss reports and replays between the bridge and the FPGA, and the result link's blocks, parity frames and per-block commit with the bridge's rules for them. `model/murphi/bank_own.m` steps the dispatcher, one lane, the merge and the loader one core clock cycle at a time, with the claim, valid, in-flight and loading tables. `model/murphi/bank_reset.m` follows the claims, batch-start marks and replay holds through losses, core resets and restores, with loads and broken marks. You run them with `make model`, which must pass, and `make model-negative`, in which every run must report its error.

Every run goes through `model/murphi/check.sh`. It copies the model to `build/murphi/`, sets the constants named on its command line, applies any sed edit from `model/murphi/negative/`, generates the verifier with `rumur --deadlock-detection stuck`, compiles it with `cc -std=c11 -O2 -mcx16 ... -lpthread` and runs it under `timeout 300`. A passing run needs exit status 0, "No error found" and a state count in the output. A negative run needs exit status 1 and the expected error text. A missing tool, a constant or edit that does not apply, a time-out, a crash or a missing state count fails the run. Passing runs use two threads and negative runs one, so that a negative run always reports the same error.

Rumur has no command-line option that undefines fields. The models set every field that does not matter in a state to undefined with Murphi's `undefine` statement (empty buffer and wire slots, the report fields of a link with no report pending, the expected row count of a link that is down, the claim of a link that holds none, idle lane and loader stages). The other options keep their defaults (`--reorder-fields on`, `--value-type auto`, `--pack-state on`).

## Results

The runs used rumur v2025.02.02-1 (Debian package 2025.02.02-1) and GCC 12.4.0, on the working tree before the release commit. Times are wall-clock seconds of the verifier, including the liveness pass. Each compile adds 5 to 15 s. The runs of the bank reset model are listed in its own section below.

| Run | Configuration | States | Rules fired | Time | Result |
|---|---|---|---|---|---|
| link_loss | one link, stream BS0, row 0, BS1, row 1, two link losses, one core reset | 1,812,734 | 5,302,086 | 32 s | passed |
| link_loss_one_batch | `STREAM=1`, stream BS0, row 0, row 1 | 680,708 | 1,949,618 | 11 s | passed |
| link_loss_two_links | `LINK_COUNT=2 CHANNEL_DEPTH=1 LOSS_FAULTS=1`, BS and one row on each link | 1,498,457 | 5,198,193 | 32 s | passed |
| link_loss_transmit_reset | `LOSS_FAULTS=0 TRANSMIT_RESETS=1 BIT_ERRORS=2`, with the core reset | 2,482,371 | 7,007,607 | 56 s | passed |
| link_loss_transmit_reset_and_loss | `LOSS_FAULTS=1 RESET_FAULTS=0 TRANSMIT_RESETS=1 BIT_ERRORS=1` | 1,960,785 | 5,554,611 | 39 s | passed |
| link_loss_two_groups | `GROUPS=2`, blocks of six frames, one transmit reset, two bit errors | 656,817 | 1,729,413 | 10 s | passed |
| link_loss_two_links_transmit_reset | `LINK_COUNT=2 CHANNEL_DEPTH=1`, one transmit reset, one bit error | 498,968 | 1,586,072 | 11 s | passed |
| bank_own | loader write delay 2, a loader check holds the batch-start | 85,440 | 3,355,916 | 48 s | passed |
| bank_own_long_loader | `WRITE_DELAY=4 COLLATION_RULE=2 COMMIT_DRAIN=1 LOSS_FAULTS=0` | 117,312 | 2,448,244 | 52 s | passed |

`make model` passed all 12 runs in 6 min 56 s of wall-clock time, 316 s of it in the verifiers, while `make model-negative` ran beside it, both under `nice`, and reported the expected error in all 32 runs in 6 min 17 s (138 s in the verifiers). The nine runs above gave the same state and rule counts as before, and the 27 older negative runs the same state counts, so only their times changed. A run with one link loss, one core reset, one transmit reset and one bit error together (`LOSS_FAULTS=1 TRANSMIT_RESETS=1 BIT_ERRORS=1`) also passed, with 18,350,000 states in about 500 s on one thread, and is left out of `make model` for its time. The default configuration with one bit error (`BIT_ERRORS=1`) passed with 7,383,254 states in 233 s before the last changes to the bridge's rules and was not run again.

The link model checks the resend rule as the specification now states it (the bridge sends the batch-start for the reported bank, then replays everything after row `F-1`). The bank model at its committed write delay depends on one rule that the specification does not state, the refusal of a collation write in a cycle in which a batch-start is dispatched (CE-4). The last run depends on two more (CE-4b and CE-5). The result link runs depend on the bridge's rules 4 and 5, which the specification was corrected to after CE-8 and CE-9.

### Release 1.3 confirmation

On a `git archive` of `8533c3b`, whose models equal those of the release
commit `ef420e7`, with no environment settings and rumur v2025.02.02-1:
`make model` passed all nine runs in 508 s, each with the state and rule
counts of the table above, and `make model-negative` reported the expected
error in all 27 runs in 547 s, the two calls side by side.

## Counterexamples

Nine runs of `make model-negative` reproduce rules that fail. Each is to become a top-level test (see the table at the end of this section).

### Replay from the first lost row (CE-1 to CE-3)

The rule first given for the bridge was to send the batch-start for the reported bank and then replay from the first lost row. With `HOST_RULE=0` the model finds three different losses that compute a row in the wrong bank (message "row computed in a bank other than the one governing it"). The specification's replay of every row and control row after row `F-1` removes all three, and `link_loss` passes with it.

CE-1 (`replay_from_first_lost`). Stream BS0, row 0, BS1, row 1.

1. The link clock stops before the frame with BS0 is accepted. The link claims no bank, so the report is event 1, first lost 0, bank none.
2. The bridge retrains, sends no batch-start and replays from row 0, which lies after BS0 in its stream.
3. Row 0 is dispatched with the valid flag clear and returns an error result, although BS0 governs it.

CE-2 (`replay_from_first_lost_after_start`). The run assumes that every report names a bank, to get past CE-1.

1. BS0 and row 0 are dispatched. BS1 has not arrived.
2. The link clock stops. The report is event 1, first lost 1, bank 0.
3. The bridge sends BS0 and replays from row 1, so BS1 is never sent again.
4. Row 1 is searched in bank 0, although BS1 governs it.

CE-3 (`replay_from_first_lost_after_reset`). Core reset only, reports naming a bank.

1. BS0 and row 0 are dispatched, and row 0's result leaves in a complete frame. The bridge has not yet sent BS1.
2. The core domain is reset. The kept number gives first lost 1 and the kept bank 0.
3. The bridge sends BS0 and replays from row 1, so BS1 is never sent.
4. Row 1 is searched in bank 0, although BS1 governs it.

### Reported bank with the valid flag clear (CE-6)

The specification names "the bank that was current on the link when the loss was taken". `report_bank_only_while_valid` reads that as the claim only while the valid flag is set, and fails on the stream BS0, row 0, row 1.

1. BS0 and row 0 are dispatched. The link clock stops, and the report is event 1, first lost 1, bank 0.
2. The bridge sends training and BS0. The link retrains, and its clock stops again before BS0 is accepted. Valid is now clear, so the report is event 2, first lost 1, bank none.
3. The bridge sends no batch-start and replays row 1, the only item after row 0.
4. Row 1 returns an error result, although BS0 governs it.

The bank in the report must be the link's claim whether or not its valid flag is set, which is what the committed model does. The specification should say so.

### Collation write against a batch-start (CE-4, CE-4b)

The bank model lets a loader write reach the lane RAMs `WRITE_DELAY` cycles after the loader accepts it, and a row reads its bank and the collation table from the cycle after its dispatch. `collation_without_race_rule` runs the collation rule as the specification writes it (`COLLATION_RULE=0`) at a delay of two cycles (message "row searched in a bank being written or open for loading").

| Cycle | Event |
|---|---|
| 1 | BS0 reaches the head of link 1. No link claims a bank, and both in-flight counters are zero. |
| 2 | The dispatcher grants BS0 and the loader accepts a collation write in the same cycle. |
| 3 | The row behind BS0 is dispatched into the lane. |
| 4 | The row makes its first lookup as the collation write reaches the lane RAMs. |

The fix is to refuse a collation write in a cycle in which any batch-start is dispatched, as the race rule does for splitter and schema writes. `rp_bank_ctl` already does this (`collation_accept` requires `!batch_start`), and the committed model (`COLLATION_RULE=1`) passes with it.

With that refusal alone, `collation_without_hold` still fails at a delay of three cycles.

| Cycle | Event |
|---|---|
| 1 | The loader accepts a collation write. BS0 reaches the head of link 1. |
| 2 | BS0 is dispatched. |
| 3 | The row behind it is dispatched. |
| 4 | The row's first lookup meets the collation write. |

If the loader pipeline ever grows to three cycles, the dispatcher must also hold every batch-start while a collation write is in the loader pipeline (`COLLATION_RULE=2`).

### Commit ahead of a pipelined write (CE-5)

`commit_without_drain` runs the commit as the specification writes it at a write delay of four cycles.

| Cycle | Event |
|---|---|
| 1 | A write to bank 0 is accepted and opens the bank for loading. |
| 2 | The commit closes bank 0 while the write is still in the loader pipeline. BS0 arrives. |
| 3 | BS0 is dispatched, and link 1 claims bank 0. |
| 4 | The row behind BS0 is dispatched. |
| 5 | The row searches bank 0 as the write lands. |

At delays of three cycles or less the commit as written passes (three cycles with `COLLATION_RULE=2 LOSS_FAULTS=0`: 61,952 states in 43 s). The fix for a longer pipeline is that a commit waits at the head of the loader queue until no write to its bank is left in the loader pipeline (`COMMIT_DRAIN=1`), and `bank_own_long_loader` passes with it.

`rp_core_regs` today registers `spl_we` and `col_we` once after the check, a delay of one cycle. At that delay even the collation rule as written passes (`WRITE_DELAY=1 COLLATION_RULE=0`: 43,072 states in 38 s).

### Result link blocks (CE-7 to CE-9)

The model's block is two data frames and one parity frame (`GROUPS=1`), or four data frames in two interleaved groups and two parity frames (`GROUPS=2`), and each data frame carries one result or none. The kept numbers move when the last parity frame is sent. A transmit reset lands between two frames or inside one, and a frame it cuts reaches the bridge with a bad CRC. The result word carries the row number plus 3, modulo 4, so row 1 of each link crosses the wrap. Each trace below has one link and the stream BS0, row 0, BS1, row 1 with both rows dispatched and merged.

CE-7 (`free_group_with_good_data`, `FREE_RULE=0`). The bridge frees a group's rows once its data frames have arrived good, as in the first plan (message "bridge cannot replay a row it has freed").

1. Row 0 leaves in frame 0 and frame 1 is idle. The transmit domain resets before the parity frame.
2. The bridge has both data frames good and frees row 0. Training follows.
3. The report after training names first lost 0, which the bridge no longer holds.

CE-8 (`free_on_any_next_frame`, `FREE_RULE=2`). The bridge takes a frame with a bad CRC at the next block's first position as proof of the commit, which is how "when any frame of the next block arrives" reads (same message).

1. Row 0 leaves in frame 0, and a stop cuts the parity frame. The bridge counts the bad parity frame and delivers row 0.
2. The first training frame has a bit error. The bridge counts it as frame 0 of the next block and frees row 0.
3. The good training frame and the report naming first lost 0 follow.

The committed model takes only a frame with a good CRC as proof.

CE-9 (`deliver_past_lost_frame`, `HELD_RULE=0`). The bridge delivers the block at its end as the specification says, results after a frame that cannot be rebuilt included (message `invariant "every row ends once the work is done" failed`).

1. Row 0 leaves in frame 0 and row 1 in frame 1, which has a bit error. The parity frame also has a bit error, so frame 1 cannot be rebuilt. The transmit domain resets after the serializer took the parity frame's CRC word, so the block is committed.
2. The bridge delivers row 0. The commit is not certain, so it does not declare row 1 lost.
3. Training follows, the bridge keeps its rows, and the report names first lost 2. Row 1 is never replayed, never delivered and never declared lost.

With one bit error the same edit fails in the other way (`HELD_RULE=0 TRANSMIT_RESETS=1 BIT_ERRORS=1`, message "result dropped as a duplicate of a row not returned"). Row 0's frame is bad, row 1 is delivered, and a stop cuts the parity frame. The block is not committed, so rows 0 and 1 are replayed, but the bridge's count has moved past row 0 and its replayed result is dropped as a duplicate.

The committed model (`HELD_RULE=1`) delivers a block at its end only up to its first frame that cannot be rebuilt. The rest waits for the commit to be certain, and the lost frame's rows are declared then. When training comes first, the bridge drops the results it holds and takes the first report of each link after training as the commit: the rows below its first lost number that the bridge lacks are declared lost, and the others come back in the replay. A gap in the sequence field of a delivered result also declares the rows in it lost. The specification's rules 4 and 5 of the bridge now say this (section Result link at the bridge).

### Test cases

| Case | Stimulus | Expected |
|---|---|---|
| CE-1 | Stop the link clock before its first batch-start is accepted. Repeat with a CRC error in the frame holding it. | Row 0 is partitioned in bank 0 after the replay, with no error flag. |
| CE-2 | Stream BS0, row 0, BS1, row 1. Stop the link clock after row 0 is dispatched and before BS1 is received. | Row 1 is partitioned in bank 1. |
| CE-3 | Same stream. Soft-reset the core after row 0's result has left and while row 1 is in a lane. | Row 1 is partitioned in bank 1 and returned once. |
| CE-6 | Stream BS0, row 0, row 1. Stop the link clock after row 0, and again after retraining, before the resent BS0 is accepted. | The second report names bank 0, and row 1 is partitioned in bank 0. |
| CE-4 | Write a collation entry in the cycle in which a batch-start is dispatched. | The write is refused and the sticky refused bit is set. |
| CE-4b | Write a collation entry in the cycle before a waiting batch-start is dispatched. | The first row of the batch sees the new entry. |
| CE-5 | Commit a bank right after its last splitter write, with a batch-start for that bank waiting. | The first row of the batch sees the new splitter. |
| W-1 | Two loss events on one link before the bridge reads the first report (a clock stop, then a core reset). | Extra retrains, and no row lost or returned twice. |
| CE-7 | Send one block of results with good data frames and reset the transmit domain inside the last parity frame. | The bridge keeps the rows and replays from the reported number. |
| CE-8 | Stop the transmit edge clock inside the last parity frame and corrupt the first training frame. | The bridge keeps the block's rows and replays them. |
| CE-9 | Corrupt a data frame and its group's parity frame, then reset the transmit domain after the last parity frame. Repeat with the reset cutting the last parity frame. | The lost rows are declared lost once the report after training arrives, or are delivered after the replay. |

## Negative runs

Each run edits or reconfigures one rule and must report the given error (`reset_rules_of_release_1_4` turns off four at once). All 32 reported it. The result link runs use `LOSS_FAULTS=0 RESET_FAULTS=0 TRANSMIT_RESETS=1 BIT_ERRORS=2`.

| Run | Change | Reported | States | Time |
|---|---|---|---|---|
| replay_from_first_lost | CE-1, `HOST_RULE=0` | row computed in a bank other than the one governing it | 38,481 | 1 s |
| replay_from_first_lost_after_start | CE-2, `HOST_RULE=0`, reports naming a bank | row computed in a bank other than the one governing it | 80,430 | 1 s |
| replay_from_first_lost_after_reset | CE-3, `HOST_RULE=0`, core reset only | row computed in a bank other than the one governing it | 3,478 | 0 s |
| report_bank_only_while_valid | CE-6, the report names the claim only while valid | row computed in a bank other than the one governing it | 159,629 | 1 s |
| free_on_any_next_frame | CE-8, `FREE_RULE=2` | bridge cannot replay a row it has freed | 31,836 | 1 s |
| deliver_past_lost_frame | CE-9, `HELD_RULE=0` | invariant "every row ends once the work is done" | 52,801 | 1 s |
| collation_without_race_rule | CE-4, `COLLATION_RULE=0` | row searched in a bank being written or open for loading | 25,604 | 3 s |
| collation_without_hold | CE-4b, `WRITE_DELAY=3` | row searched in a bank being written or open for loading | 30,272 | 2 s |
| commit_without_drain | CE-5, `WRITE_DELAY=4 COLLATION_RULE=2` | row searched in a bank being written or open for loading | 88,096 | 5 s |
| no_batch_start_resend | the bridge sends no batch-start (`STREAM=1`) | row computed in a bank other than the one governing it | 95,788 | 1 s |
| reset_reports_from_dispatcher | a core reset reports from the dispatch count instead of the kept numbers | invariant "every row ends once the work is done" | 6,462 | 0 s |
| reset_reports_whole_stream | a core reset reports every row as lost | row both returned and reported lost | 13,229 | 1 s |
| no_header_check | the link accepts any header row number | row dispatched under the wrong sequence number | 115,127 | 1 s |
| report_sent_once | a loss report is not repeated (`BIT_ERRORS=1`) | invariant "every row ends once the work is done" | 18,430 | 0 s |
| idle_frames_without_xoff | no idle frame is sent for an XOFF change | deadlock | 15,306 | 0 s |
| training_while_up_is_loss | a training frame on a link that is up is a framing failure | loss events exceed the model bound | 81,627 | 0 s |
| newest_result_first | the transmitter takes the newest result first (`RESET_FAULTS=0`) | results out of order on a link | 12,604 | 0 s |
| free_group_with_good_data | CE-7, `FREE_RULE=0` | bridge cannot replay a row it has freed | 17,065 | 0 s |
| no_duplicate_drop | `DUPLICATE_RULE=0` | row returned twice | 129,683 | 1 s |
| duplicate_plain_compare | `DUPLICATE_RULE=2`, the field compared without the wrap | result dropped as a duplicate of a row not returned | 47,346 | 0 s |
| start_ignores_check | a batch-start passes a loader check of its bank | write accepted to a bank that a link claims | 8,495 | 1 s |
| free_ignores_lost_claims | a claim with its valid flag clear does not keep the bank busy | write accepted to a bank that a link claims | 17,328 | 3 s |
| start_not_held | a batch-start is not held while its bank is open for loading | write accepted to a bank that a link claims | 11,233 | 1 s |
| counter_not_kept | no in-flight counter | row searched in a bank being written or open for loading | 65,860 | 16 s |
| race_refusal_unreported | the write refused by the race leaves the sticky bit clear | invariant "a refused write is reported" | 41,413 | 7 s |
| release_beats_batch_start | a release wins over a batch-start in the same cycle | invariant "a valid link holds a claim" | 37,984 | 7 s |
| commit_waits_for_start | a commit waits while a batch-start for its bank is held | liveness "a held batch-start can always be dispatched" | 85,440 | 83 s |
| reset_rules_of_release_1_4 | `RESTORE_CLAIM=0 REPLAY_HOLD=0 SETTLE_RULE=0 BROKEN_HOLD=0`, the reset rules of release 1.4 | invariant "row searched in a bank open for loading or broken" | 5,019 | 1 s |
| restore_keeps_claim | `RESTORE_CLAIM=0`, the claim stays at the restore | row searched in a bank other than the one governing it | 14,202 | 0 s |
| no_replay_hold | `REPLAY_HOLD=0`, no replay hold and no busy bank kept to the restore | row searched in a bank reloaded after its batch-start | 17,425 | 0 s |
| free_at_merge | `SETTLE_RULE=0`, a bank is free once its results are merged | row searched in a bank reloaded after its batch-start | 70,580 | 0 s |
| start_ignores_broken | `BROKEN_HOLD=0`, only the open flag holds a batch-start | invariant "row searched in a bank open for loading or broken" | 5,012 | 0 s |

`no_duplicate_drop` fails on a stop that cuts the parity frame of a block whose results were delivered: the replay returns row 0 again. `duplicate_plain_compare` fails on a block whose frame 0 (row 0) and parity frame are bad. The bridge holds row 1 until the next block's first frame, and then drops it although it is new, because its field 0 lies below the field 3 of the bridge's count. `report_sent_once` needs a bit error now, because the one corrupted frame of the earlier model was a lost frame and a single bad frame is now rebuilt (the bridge takes no report from a rebuilt frame).

The checks in `check.sh` were seen to fail with rumur left off the PATH (also through `make model`, which stops at `rumur --version`), with an unknown constant, with an edit that changes nothing, with a 2 s limit, with a missing model, with a broken model expected to pass, with a passing model expected to fail, and with a model that reports a different error than expected. `make model` with the models taken from a copy in which the link accepts any header row number stopped at the first run with an error.

## Link loss model

### What it checks

The bridge sends its stream of batch-starts and data rows, one per frame, each frame with the header row number of the specification. Frames cross a wire of two frames to the link, which checks the header against its row count and writes good frames into a two-entry ingest buffer. The dispatcher numbers rows by count, takes batch-starts into the claim and valid flag, and sends rows through one lane into a two-entry result buffer.

The transmit side sends blocks of two data frames of each group and then one parity frame of each group (three frames with `GROUPS=1`, six with `GROUPS=2`). A data frame carries at most one result and every pending loss report, and every frame after training carries the XOFF and up bits of every link and its position. A working copy of each link's number follows every result sent, and the kept numbers take it when the last parity frame is sent. After a core reset the links stay down until the block that holds the last result sent is committed, and the reports then carry the kept numbers. A transmit reset drops the block in progress, reloads the working copy, resets the core and sends training frames (one good training frame stands for the 64). It lands between two frames or inside one, which then reaches the bridge with a bad CRC.

The bridge counts frames from the training frames through bad ones, checks the position of every good frame against its count, rebuilds one bad data frame of a group whose parity frame is good, and delivers a block's results in frame order at its end. It frees a block's rows when the last parity frame is good or a good frame of the next block arrives, and otherwise keeps them through training. It drops a result as a duplicate when `(field - next) mod 4 >= 2` against its own count, and takes reports only from good frames.

Faults are injected at any time within a budget: link losses (a clock stop, or a frame that fails its CRC), core resets, transmit resets and bit errors on result link frames of any kind, training frames included. A data frame whose header does not match the row count is a loss of its own, outside the budget.

A row ends when the bridge delivers its result, or when the bridge declares it lost, which the model allows only for a row whose result was in a frame that could not be rebuilt. The host's work is done when the bridge has sent its whole stream and owes no training or batch-start, nothing is on a wire, in an ingest buffer, in the lane, in the result buffer or on the result link, the transmit side is between blocks and not restoring, the bridge holds no block, and no pending report names a row of the stream.

| Check | Kind |
|---|---|
| Every row ends once the work is done | invariant |
| The work can always finish | liveness (a finished state is reachable from every state) |
| No state is stuck short of the finished state | deadlock detection |
| A second delivered result for a row | error |
| A result dropped as a duplicate whose row was not delivered | error |
| A result for a row the bridge never sent | error |
| A result for a row older than one already delivered on that link, or ahead of an open row that was not lost | error |
| A result computed in a bank other than the one the bridge's stream gives the row | error |
| A row declared lost whose frame was not lost, or declared lost and delivered | error |
| A sequence number rebuilt from the field other than the row's | error |
| A good result link frame at a position other than the bridge's count | error |
| A loss report naming a row the bridge has freed | error |
| A new loss report naming a row delivered in a committed block | error |
| A loss-event count lower than one already seen | error |
| A row dispatched under a number other than its place in the stream | error |
| A frame reaching a full ingest buffer although the bridge obeyed XOFF | error |

### Decisions taken in the model

- A training frame that arrives while the link is up is ignored. The run `training_while_up_is_loss` shows that treating it as a framing failure lets two reports in flight raise losses without end.
- The bridge sends training frames after every new loss event until it reads a header with the link's up bit set. It takes a new report in a header before that header's up bit, because the link may already have retrained for that loss.
- A link that is down raises no further loss until it has retrained, except through a core reset.
- The bank in a loss report is the link's claim at the loss, valid or not (CE-6). After a core reset it is the bank of the last result in a committed block, or none.
- The bridge takes a report as new when its event count differs from the last one it took, and then trains and replays even if it has replayed from the same number before.
- A report whose first lost number lies past the last row of the stream is harmless and stays pending until the next data frame.
- The bridge reacts to XOFF in time. The model states this as a guard on sending (the frames on the wire and in the ingest buffer never exceed its two entries), so an overflow is an error of the model rather than a loss.
- Only a frame with a good CRC at the next block's position proves a block's commit (CE-8).
- Results after a frame that cannot be rebuilt wait for the block's commit, and training drops them. The first report of each link after that training settles the rows below its first lost number that the bridge lacks (CE-9).
- The checker marks a row lost when its frame could not be rebuilt. The bridge in the design sees such a row only by the gap in the sequence field or by the report, and the model declares it at the same points.
- Idle frames are sent only when they change what the bridge knows, when a report or result waits, or when the bridge waits for a block's commit. A block once started is always finished.

### What it leaves out

- Timing. The 1 us clock monitor, the 10 us reporting limit and the XOFF headroom of 486 words are not checked, and XOFF has no hysteresis at two entries.
- Frames with more than one row or more than one result, rows that cross frames, error rows other than those of a link without a valid bank, and control rows other than batch-start.
- Groups of three data frames. The model's groups have two.
- The pop and commit pipeline and the restore handshake cycle by cycle. The model's flush is the wait for the commit of the open block.
- Reports taken from a rebuilt frame. The bridge waits for the next copy, which the specification allows.
- RESET_N and the bridge's restart after training with no loss bits.
- Soft resets of a link domain, which the link losses cover.
- More than one lane, the dispatch-order FIFO and the third link.
- Streams in which a batch-start follows the first lost row and is dispatched before a core reset. Then the claim and the kept bank differ, and only the kept bank is correct. That case needs three rows and was not run.
- Loss-event counts above eight, so the 8-bit count never wraps.
- Held batch-starts and the loader, which the bank model covers.
- Two bit errors together with a link loss and a core reset in one run. The largest combined run (one of each fault) passed outside `make model`.

## Bank ownership model

### What it checks

One rule is one core clock cycle. Its inputs are the item arriving at each of two link heads (nothing, a row, or a batch-start for bank 0 or 1), one host operation (a splitter or schema write to bank 0 or 1, a collation write, a commit, a release bit, a status read that clears the sticky bit) and a loss on either link (once per run). All decisions in a cycle use the registered tables. The only same-cycle interactions are those that the specification states, plus the refusal of a collation write against a batch-start.

| Item | Model |
|---|---|
| Dispatcher | one row start a cycle, in rotation between the links, never to a link lost in that cycle |
| Batch-start | sets the claim and the valid flag, held while its bank is open for loading (and, with `COLLATION_RULE=2`, while a collation write is in the loader pipeline) |
| Lane | holds one row for four cycles, reading its bank and the collation table in each, and takes the next row in the cycle the previous one merges |
| In-flight counter | raised at dispatch, lowered at merge, one per bank |
| Loader | accepts a write if the bank is open for loading, or free and not named by a batch-start dispatched in the same cycle, and the write reaches the RAMs two cycles later |
| Collation write | accepted only while no link claims a bank, both counters are zero and no batch-start is dispatched in that cycle |
| Commit | closes the bank when the loader takes it (with `COMMIT_DRAIN=1`, only once no write to that bank is in the pipeline) |
| Release | clears the claim of a link whose valid flag is clear, unless a batch-start is granted on that link in the same cycle |
| Loss | clears the valid flag and the link head, and keeps the claim |
| Refusal | drops the write and sets the sticky bit |

| Check | Kind |
|---|---|
| No row is searched in a bank that is open for loading, or in the bank (or collation table) that a write reaches in that cycle | assertion in every cycle |
| No write is accepted to a bank that a link claims | assertion at acceptance |
| A refused write is reported (sticky bit set until the status is read) | invariant |
| A valid link holds a claim | invariant |
| Each bank can be opened for loading again, and a held batch-start can always be dispatched | liveness |

### Decisions taken in the model

- A batch-start and a release bit for the same link in the same cycle leave the link valid with the new claim, as `rp_bank_ctl` does. The run `release_beats_batch_start` shows that the other order leaves a valid link without a claim.
- A commit to a bank that is not open for loading has no effect.
- Commits and writes reach the loader through one queue, in the order the host issued them.
- A row on a link whose valid flag is clear passes through the lane as an error result, reads no bank and raises no counter.
- The loader needs two cycles from acceptance to the RAM write, one more than `rp_core_regs` has today, and a row reads its bank from the cycle after its dispatch. CE-4b and CE-5 give the limits.

### What it leaves out

- Resets of the core and register domains, and the loader queue being emptied.
- Splitter and schema writes as separate kinds, SECDED, the histogram and its clear.
- More than one lane, the copy time of a row, and more than one row waiting for the lane.
- Backpressure from the merge and the result buffer.
- More than one loss per run.

## Bank reset model

### What it checks

`model/murphi/bank_reset.m` takes one event per rule: the host sends a data row or a batch-start, writes or commits a bank, the dispatcher grants a batch-start or a data row, the lane's result is merged, a block is committed, a link is lost, the core is reset (a transmit reset acts on the banks in the same way), or the restore follows a reset. The host sends at least one data row between two batch-starts of a link. After a loss or a restore the bridge sends its leading batch-start for the reported bank, if the report names one, and replays everything after row `F-1`.

Each link has its claim, valid flag, the mark of its last batch-start from the host (bank, row number and place) and its replay hold. Each bank has a loading flag, a broken mark, an in-flight count and a flag for a merged result whose block is not yet committed, which stands for the settle counter. A load changes a bank's contents when it opens the bank, so every batch-start for that bank taken before it becomes stale. Every accepted write is taken as the first word of a load and clears the broken mark. A core reset breaks an open load, empties the lane and clears the counters. The restore rolls each link back to its kept number, sets the claims and holds, and reports the kept numbers and banks to the bridge.

| Check | Kind |
|---|---|
| A row is searched in the bank that the host's stream gives it, and with the valid flag clear when no batch-start precedes it | assertion at dispatch |
| No row is searched in a bank loaded again after its batch-start was first taken | assertion at dispatch |
| No row is searched in a bank that is open for loading or broken | invariant |
| No write is accepted to a bank that a row in the lane searches | assertion at acceptance |
| The dispatcher tells the bridge's leading batch-start from the host's | assertion at grant |
| Every link can deliver its stream | liveness |
| No state is stuck short of the finished state | deadlock detection |

### Runs

| Run | Configuration | States | Rules fired | Time | Result |
|---|---|---|---|---|---|
| bank_reset | one link, stream of five items, two link losses, two core resets | 170,896 | 773,969 | 1 s | passed |
| bank_reset_long_stream | `STREAM=7` | 1,320,758 | 5,858,214 | 13 s | passed |
| bank_reset_two_links | `LINK_COUNT=2 STREAM=3 LOSS_FAULTS=1 RESET_FAULTS=1` | 917,140 | 4,687,548 | 11 s | passed |

The five negative runs (see Negative runs) turn the rules off through the model's constants. Their traces are short:

- `restore_keeps_claim` ("row searched in a bank other than the one governing it"). Row 0 is dispatched with no bank, and BS0 is taken. A core reset comes before row 0's block is committed, so the restore reports first lost 0 with no bank, but the claim stays at bank 0. The link is lost before the replay, its report names bank 0, and the bridge's leading BS0 sends the replayed row 0 to bank 0, although no batch-start governs it.
- `no_replay_hold` ("row searched in a bank reloaded after its batch-start"). BS0 is taken, and a core reset comes before row 0 is dispatched. The restore sets the claim to the kept bank, none, and the host loads and commits bank 0 before the replay. The replayed BS0 is taken, and row 0 searches the reloaded bank.
- `free_at_merge` (same message). BS0, row 0 and BS1 are taken, and row 0's result is merged, so bank 0 is free and the host reloads it. A core reset before row 0's block is committed makes the bridge replay BS0 and row 0, which searches the reloaded bank.
- `start_ignores_broken` (`invariant "row searched in a bank open for loading or broken" failed`). The host opens bank 0 after BS0 and row 0 are sent, and a core reset breaks the load and clears the open flag. After the restore BS0 is granted and row 0 searches the broken bank. `reset_rules_of_release_1_4` meets this trace first.

### What it leaves out

- Release bits. The host never releases a link, so neither the release of a claim nor the end of a hold by a release is checked.
- The saturating count of rows since a mark (4,095 in `rp_bank_ctl`). The streams are short, so every mark is within reach of a replay, and the 16-bit row number of a mark never wraps.
- The settle counter's 2,047 cycles. A bank stays busy from a merge until the next block commit, which the bound in the specification's Banks section gives.
- Cycle timing, the loader pipeline, same-cycle checks and collation writes, which the bank ownership model covers.
- The result link's blocks, parity frames and bit errors, and the loss reports on it, which the link loss model covers. One event commits the merged results of every link.
- More than one lane, so an in-flight count never exceeds one.
- Two batch-starts in a row on a link, which the specification asks the host not to send.
- More than two link losses and two core resets, or more than one of each with two links.

## Weaknesses

- The bridge's rule for a block that training cuts after a lost frame (CE-9) rests on the first report of each link after the training. That report can be cleared before it is sent, when the link resumes on a replay that the bridge started for an earlier event with the same first lost number. With the report taken as proof on every training, the model found that a later link loss report then declares rows lost that were only in flight (one link loss, one core reset, one transmit reset and one bit error). The committed model takes the report as proof only after a training that left rows unsettled, and no run with up to one fault of each kind fails, but a run with two bit errors, a link loss and a core reset together was not made.
- The model's bridge sees the lost rows of a frame through the checker's record of the frame's contents, while the design's bridge sees them only by the gap in the sequence field or by the report after training. Where neither comes (the last rows of a stream after a committed but uncertain block), the model still needs the report.
- W-1. A stale loss report costs further losses. A report can reach the bridge after the link has already moved to a newer event with the same or a lower first lost number. The bridge then replays under an old header number, the link sees a mismatch and raises another loss, and the chain repeats while reports overlap. In the shortest case (`EVENT_MAX=2 LOSS_FAULTS=1`) the link clock stops after row 0 is dispatched (event 1, first lost 1), the bridge trains and the link comes up, and a core reset follows (event 2, first lost 0) while a header showing event 1 and the link up is on its way. The bridge leaves training on that header and sends BS0 under row number 1, and the link, which expects row 0, raises event 3. Nothing is lost or returned twice, but the link retrains more often than needed. In the committed run three injected losses reach eight loss events (at `EVENT_MAX=7` the bound is hit). A remedy would be for the bridge to carry the event count it answers in the first data frame after retraining, so that the link discards frames that answer an older event instead of declaring a loss. The frame header has no spare bits for it, and the remedy is not modelled.
- Both models are untimed, so they say nothing about the 10 us limit or the XOFF headroom.
- The link model with two links had to drop to one injected link loss and a one-frame result link to finish in time.
- The bank model has one lane holding one row, so an in-flight counter never exceeds one.
- The committed bank model checks a write delay of two cycles, and the RTL has one. The runs at one, three and four cycles are listed above but are not part of `make model`.

## Rule change: a loader check holds the batch-start

The same-cycle rule between a batch-start and a loader check was turned
around, so that the bank controller answers from registered state only: a
batch-start is now held in a cycle in which a write to its bank, or any
collation write, is checked. The bank model was changed to match
(`UnderCheck` in `Dispatchable`; the acceptance rules lost their
batch-start terms) and run again.

| Run | States | Verifier time | Result |
|---|---|---|---|
| bank_own | 85,440 | 57 s | passed |
| bank_own_long_loader | 117,312 | 62 s | passed |

The negative edit `loader_wins_race` no longer describes a fault and was
replaced by `start_ignores_check`, which lets a batch-start through a check
of its bank; the model then reports "write accepted to a bank that a link
claims". The edits `free_ignores_lost_claims`, `race_refusal_unreported`
and `start_not_held` were rewritten to the new lines of the model.
