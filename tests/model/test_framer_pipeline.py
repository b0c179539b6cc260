# Result link pop, commit and flush

import functools

import pytest

from model import framer_pipeline as fp

BLOCK_RULE_WAIT = 244
SUBSET = ("frame 0 pop during the commit of the block before",
          "pop at block 1 position 0 word 1",
          "stream over blocks 1 and 2",
          "frame 0 pop across the 20-bit wrap",
          "stream over blocks 1 and 2 near the 20-bit wrap")


@functools.cache
def swept(rule, reload, subset=False):
    chosen = [group for group in fp.groups(rule, reload) if not subset or group.name in SUBSET]
    lines = []
    for group in chosen:
        fp.sweep(group, report=lines.append)
    return chosen, lines


def run_sweep(capsys, rule, reload, subset=False):
    done, lines = swept(rule, reload, subset)
    with capsys.disabled():
        print()
        for line in lines:
            print(line)
        placements = sum(len(group.placements) for group in done)
        failing = sum(len(group.failing) for group in done)
        print(f"framer sweep: rule {rule}, reload {'on' if reload else 'off'}: "
              f"{len(done)} groups, {placements} placements, {failing} failing")
    return done


def group_named(rule, name, **changes):
    for group in fp.groups(rule):
        if group.name == name:
            if changes:
                group.settings = fp.Settings(**{**vars(group.settings), **changes})
            return group
    raise KeyError(name)


def trial(group, request):
    framer = fp.Framer(group.settings, group.starts, group.arrivals)
    framer.run_until(request - group.settings.write_gap)
    framer.request_flush(request)
    framer.finish()
    return framer


def checks_of(framer):
    return {failure.check for failure in framer.failures}


# frame sequence

def test_unknown_rule_is_refused():
    with pytest.raises(ValueError):
        fp.Settings(rule="frame_end")


def test_training_then_blocks_and_pops_in_payload_only():
    group = group_named("block", "stream over blocks 1 and 2")
    settings = group.settings
    framer = fp.Framer(settings, group.starts, group.arrivals)
    kinds = {}
    while framer.cycle < fp.crc_cycle(settings, 3):
        framer.step()
        if framer.word == 1:
            kinds[framer.frame] = (framer.position, framer.kind)
    for frame, (position, kind) in kinds.items():
        if frame < settings.training_frames:
            assert (position, kind) == (None, "training")
        else:
            assert position == (frame - settings.training_frames) % fp.BLOCK_FRAMES
            assert (kind == "parity") == (position in fp.PARITY_POSITIONS)
    assert {kind for _, kind in kinds.values()} == {"training", "idle", "result", "parity"}
    assert len(framer.popped) > 200
    for result in framer.popped:
        block, position, word = fp.place(settings, result.pop_cycle)
        assert block == result.block
        assert 0 <= position <= 5 and 1 <= word <= 28
        assert kinds[result.pop_cycle // fp.FRAME_WORDS][1] == "result"


def test_idle_frame_when_nothing_waits():
    settings = fp.Settings(training_frames=1)
    framer = fp.Framer(settings, [0, 0], {})
    framer.run_until(fp.block_start(settings, 1))
    assert framer.kind == "parity" and not framer.popped
    framer.run_until(fp.block_start(settings, 1) + 2)
    assert framer.kind == "idle"


# pop pipeline and wrap rule

def test_pop_reaches_low_part_at_n4_and_high_part_at_n5():
    settings = fp.Settings(training_frames=1)
    header = fp.block_start(settings, 0)
    framer = fp.Framer(settings, [fp.LOW_MASK, 7], {header - 10: 0})
    framer.run_until(header + 1)
    assert framer.head_ready()
    framer.step()
    pop = framer.popped[0].pop_cycle
    assert pop == header + 1
    seen = {}
    while framer.cycle <= pop + 6:
        seen[framer.cycle] = (framer.high[0], framer.low[0])
        framer.step()
    assert seen[pop + 3] == (0, fp.LOW_MASK)
    assert seen[pop + 4] == (0, 0)
    assert seen[pop + 5] == (1, 0)
    assert framer.popped[0].framer_number == fp.LOW_MASK
    assert framer.working(0) == fp.LOW_MASK + 1


def test_high_part_rises_on_a_gap_across_the_wrap():
    settings = fp.Settings(training_frames=1)
    start = (2 << fp.LOW_BITS) + fp.LOW_MASK - 1
    framer = fp.Framer(settings, [start, 0], {})
    framer.run_until(fp.block_start(settings, 0) - 10)
    for number in (start, (3 << fp.LOW_BITS) + 4, (3 << fp.LOW_BITS) + 5):
        framer.push(fp.Result(0, number))
    framer.run_until(fp.block_start(settings, 0) + 20)
    assert [result.framer_number for result in framer.popped] == \
        [start, (3 << fp.LOW_BITS) + 4, (3 << fp.LOW_BITS) + 5]
    assert framer.working(0) == (3 << fp.LOW_BITS) + 6


# commit pipeline and flags

def test_commit_takes_the_block_and_not_a_frame_0_pop_of_the_next():
    group = group_named("block", "frame 0 pop during the commit of the block before")
    settings = group.settings
    m = fp.crc_cycle(settings, 0)
    framer = fp.Framer(settings, group.starts, group.arrivals)
    state = {}
    while framer.cycle <= m + 7:
        state[framer.cycle] = (list(framer.kept), framer.open_current, framer.open_previous)
        framer.step()
    block_0 = framer.block_results[0]
    block_1 = framer.block_results[1]
    assert [result.pop_cycle for result in block_1] == [m + 2, m + 3, m + 4, m + 5]
    wanted = [(max(r.number for r in block_0 if r.link == link) + 1) for link in (0, 1)]
    assert state[m + 5][0] == group.starts
    assert state[m + 6][0] == wanted
    assert framer.commit_cycle[0] == m + 6
    assert state[m + 1][1:] == (True, False)
    assert state[m + 2][1:] == (False, True)
    assert state[m + 3][1:] == (True, True)
    assert state[m + 5][1:] == (True, True)
    assert state[m + 6][1:] == (True, False)
    assert not framer.failures


def test_flushing_stops_pops_from_the_cycle_after_the_request():
    group = group_named("block", "frame 0 pop during the commit of the block before")
    m = fp.crc_cycle(group.settings, 0)
    framer = trial(group, m + 3)
    assert [result.pop_cycle for result in framer.block_results[1] if not result.replay] == \
        [m + 2, m + 3]
    assert framer.load_cycle == fp.crc_cycle(group.settings, 1) + 6
    assert not framer.failures


# sweeps

def test_block_rule_passes_every_placement(capsys):
    done = run_sweep(capsys, "block", True)
    assert sum(len(group.placements) for group in done) > 4000
    for group in done:
        assert not group.failing, fp.first_failure(group.settings, group)
    waits = [placement.load - placement.request for group in done
             for placement in group.placements]
    assert max(waits) == BLOCK_RULE_WAIT


def test_block_rule_without_reload_passes_every_placement(capsys):
    # The working copy already equals the kept numbers at every block-rule flush load
    done = run_sweep(capsys, "block", False)
    for group in done:
        assert not group.failing, fp.first_failure(group.settings, group)
        for placement in group.placements:
            assert placement.returned == placement.drained


def test_next_commit_rule_returns_numbers_that_lag(capsys):
    done = run_sweep(capsys, "next_commit", True)
    failing = [group for group in done if group.failing]
    assert failing
    first = fp.first_failure(failing[0].settings, failing[0])
    with capsys.disabled():
        print("first failing placement of next_commit:")
        print(first)
    assert "lag" in first
    settings = done[0].settings
    for group in done:
        windows = {fp.crc_cycle(settings, block) + offset for block in range(4)
                   for offset in range(2, 6)}
        for placement in group.failing:
            assert placement.request in windows, fp.describe(settings, placement.request)
            assert "lag" in {failure.check for failure in placement.failures}
    stream = next(group for group in done if group.name == "stream over blocks 1 and 2")
    assert len(stream.failing) == 12


def test_next_commit_rule_without_reload_commits_numbers_2_20_ahead(capsys):
    done = run_sweep(capsys, "next_commit", False, subset=True)
    texts = [failure.text for group in done for placement in group.failing
             for failure in placement.failures if failure.check == "commit"]
    assert texts and all("+1048576" in text for text in texts)


def test_two_frames_rule_passes_but_waits_two_blocks(capsys):
    done = run_sweep(capsys, "two_frames", True, subset=True)
    for group in done:
        assert not group.failing, fp.first_failure(group.settings, group)
    waits = [placement.load - placement.request for group in done
             for placement in group.placements]
    assert max(waits) == 2 * fp.BLOCK_WORDS


def test_forked_runs_match_fresh_runs():
    group = group_named("next_commit", "frame 0 pop during the commit of the block before")
    m = fp.crc_cycle(group.settings, 0)
    fp.sweep(group, report=lambda line: None)
    for placement in group.placements:
        if placement.request in (m - 1, m + 2, m + 5, m + 6, m + 100):
            fresh = trial(group, placement.request)
            assert (fresh.load_cycle, fresh.returned, fresh.drained, fresh.failures) == \
                (placement.load, placement.returned, placement.drained, placement.failures)


# checker on bad inputs

def test_checks_fire_on_the_next_commit_lag():
    group = group_named("next_commit", "frame 0 pop during the commit of the block before",
                        reload=False)
    framer = trial(group, fp.crc_cycle(group.settings, 0) + 5)
    assert {"lag", "working", "commit", "rebuild", "double"} <= checks_of(framer)


def test_steady_check_fires_when_a_commit_lands_before_the_capture():
    group = group_named("next_commit", "frame 0 pop during the commit of the block before",
                        capture_delay=300, restore_cycles=310)
    framer = trial(group, fp.crc_cycle(group.settings, 0) + 5)
    assert "steady" in checks_of(framer)


def test_timeout_check_fires():
    group = group_named("block", "stream over blocks 1 and 2", limit=100)
    framer = trial(group, fp.crc_cycle(group.settings, 1) + 2)
    assert "timeout" in checks_of(framer)


def test_cover_check_fires_on_a_first_lost_number_too_high():
    group = group_named("block", "stream over blocks 1 and 2")
    framer = trial(group, fp.crc_cycle(group.settings, 1) + 2)
    assert not framer.failures
    framer.captured = [number + 3 for number in framer.captured]
    framer.check_cover()
    assert "cover" in checks_of(framer)
