"""Result link pop, commit and flush"""

import copy
import dataclasses
from collections import deque

FRAME_WORDS = 30
CRC_WORD = 29
BLOCK_FRAMES = 8
BLOCK_WORDS = FRAME_WORDS * BLOCK_FRAMES
PARITY_POSITIONS = (6, 7)
LOW_BITS = 20
LOW_MASK = (1 << LOW_BITS) - 1
NUMBER_MASK = 0xFFFFFFFF
REPORT_WORDS = 2
RULES = ("block", "next_commit", "two_frames")

# Stages of the commit pipeline after the CRC word of position 7 (m+1 to m+5)
COMMIT_STAGES = 5
# The low part is in the working copy at n+4, the high part at n+5
POP_DRAIN = 5


@dataclasses.dataclass
class Settings:
    rule: str = "block"
    reload: bool = True
    links: int = 2
    training_frames: int = 64
    ready_delay: int = 3
    write_gap: int = 5
    capture_delay: int = 4
    restore_cycles: int = 10
    report_frames: int = 2
    replay_interval: int = 2
    limit: int = 3000

    def __post_init__(self):
        if self.rule not in RULES:
            raise ValueError(f"unknown flush rule {self.rule!r}, expected one of {RULES}")


@dataclasses.dataclass
class Result:
    link: int
    number: int
    replay: bool = False
    ready: int = 0
    pop_cycle: int | None = None
    block: int | None = None
    framer_number: int | None = None

    @property
    def low(self):
        return self.number & LOW_MASK


@dataclasses.dataclass
class Failure:
    check: str
    cycle: int
    text: str


def split(number):
    return number >> LOW_BITS, number & LOW_MASK


def distance(later, earlier):
    """Signed difference of two 32-bit numbers."""
    difference = (later - earlier) & NUMBER_MASK
    return difference - (1 << 32) if difference >> 31 else difference


def block_start(settings, block):
    return (settings.training_frames + block * BLOCK_FRAMES) * FRAME_WORDS


def crc_cycle(settings, block):
    """Cycle m in which the CRC word of the block's position 7 is chosen."""
    return block_start(settings, block) + BLOCK_WORDS - 1


def word_cycle(settings, block, position, word):
    return block_start(settings, block) + position * FRAME_WORDS + word


def place(settings, cycle):
    """Block, position and word index of a cycle, position None in training."""
    frame, word = divmod(cycle, FRAME_WORDS)
    if frame < settings.training_frames:
        return None, None, word
    block, position = divmod(frame - settings.training_frames, BLOCK_FRAMES)
    return block, position, word


def describe(settings, cycle):
    block, position, word = place(settings, cycle)
    if block is None:
        return f"cycle {cycle} (training, word {word})"
    text = f"cycle {cycle} (block {block}, position {position}, word {word}"
    if block > 0:
        offset = cycle - crc_cycle(settings, block - 1)
        if offset <= 6:
            text += f", m+{offset} of block {block - 1}"
    return text + ")"


class Framer:
    def __init__(self, settings, starts, arrivals):
        if len(starts) != settings.links:
            raise ValueError("one start number is needed for each link")
        self.settings = settings
        self.cycle = 0
        self.arrivals = dict(arrivals)
        self.starts = [start & NUMBER_MASK for start in starts]
        self.next_number = list(self.starts)

        # frame sequence
        self.word = 0
        self.frame = 0
        self.block = -1
        self.position = None
        self.kind = "training"
        self.reports_left = 0
        self.report_frames_left = 0

        # result buffer and pop pipeline
        self.buffer = deque()
        self.stage_a = None
        self.stage_c = None
        self.stage_sent = None
        self.stage_carry = None

        # working copy and kept numbers
        self.low = [start & LOW_MASK for start in self.starts]
        self.high = [start >> LOW_BITS for start in self.starts]
        self.kept = list(self.starts)
        self.commit_pipe = [None] * COMMIT_STAGES
        self.committed_now = False
        self.open_current = False
        self.open_previous = False

        # flush and restore
        self.request_cycle = None
        self.request_end = None
        self.write_stop = None
        self.flushing = False
        self.commits_while_flushing = 0
        self.load_cycle = None
        self.returned = None
        self.drained = None
        self.captured = None
        self.replay_queue = deque()
        self.replay_start = None

        # record
        self.pushed = []
        self.popped = []
        self.block_results = {}
        self.commits = []
        self.commit_cycle = {}
        self.failures = []

    def fork(self):
        """Copy of the framer taken before its flush request."""
        if self.request_cycle is not None:
            raise ValueError("fork before the flush request")
        twin = copy.copy(self)
        twins = {}

        def same(result):
            if result is None:
                return None
            if id(result) not in twins:
                twins[id(result)] = dataclasses.replace(result)
            return twins[id(result)]

        twin.pushed = [same(result) for result in self.pushed]
        twin.popped = [same(result) for result in self.popped]
        twin.buffer = deque(same(result) for result in self.buffer)
        twin.block_results = {block: [same(result) for result in results]
                              for block, results in self.block_results.items()}
        twin.stage_a = same(self.stage_a)
        twin.stage_c = same(self.stage_c)
        twin.stage_sent = same(self.stage_sent)
        if self.stage_carry is not None:
            twin.stage_carry = (same(self.stage_carry[0]),) + self.stage_carry[1:]
        for name in ("next_number", "low", "high", "kept", "commit_pipe", "commits", "failures"):
            setattr(twin, name, list(getattr(self, name)))
        twin.commit_cycle = dict(self.commit_cycle)
        twin.replay_queue = deque()
        return twin

    # traffic and flush request

    def request_flush(self, cycle):
        """Let the framer see the flush request from this cycle on."""
        if self.request_cycle is not None:
            raise ValueError("one flush a run")
        if cycle < self.cycle:
            raise ValueError(f"flush request at {cycle} is in the past (cycle {self.cycle})")
        self.request_cycle = cycle
        self.write_stop = cycle - self.settings.write_gap

    def working(self, link):
        return (self.high[link] << LOW_BITS | self.low[link]) & NUMBER_MASK

    def working_copy(self):
        return [self.working(link) for link in range(self.settings.links)]

    def fail(self, check, text, cycle=None):
        self.failures.append(Failure(check, self.cycle if cycle is None else cycle, text))

    def push(self, result):
        result.ready = self.cycle + self.settings.ready_delay
        self.buffer.append(result)

    def head_ready(self):
        return bool(self.buffer) and self.buffer[0].ready <= self.cycle

    # one transmit cycle

    def step(self):
        settings = self.settings
        cycle = self.cycle

        # write from the merge
        link = self.arrivals.get(cycle)
        if link is not None and (self.write_stop is None or cycle <= self.write_stop):
            result = Result(link, self.next_number[link])
            self.next_number[link] = (self.next_number[link] + 1) & NUMBER_MASK
            self.pushed.append(result)
            self.push(result)
        if self.replay_start is not None and self.replay_queue and cycle >= self.replay_start \
                and (cycle - self.replay_start) % settings.replay_interval == 0:
            self.push(self.replay_queue.popleft())

        request = self.request_cycle is not None and cycle >= self.request_cycle \
            and (self.request_end is None or cycle < self.request_end)

        # choose the word
        pop = None
        first_header = False
        last_crc = False
        if self.word == 0:
            self.choose_header()
            first_header = self.position == 0
        elif self.word < CRC_WORD:
            if self.kind == "result":
                if self.reports_left:
                    self.reports_left -= 1
                elif not self.flushing and self.head_ready():
                    pop = self.buffer.popleft()
                    pop.pop_cycle = cycle
                    pop.block = self.block
                    self.popped.append(pop)
                    self.block_results.setdefault(self.block, []).append(pop)
        elif self.position == 7:
            last_crc = True

        # decide the flush load
        load = False
        if self.flushing and self.load_cycle is None:
            if settings.rule == "block":
                load = not self.open_current and not self.open_previous
            elif settings.rule == "next_commit":
                load = self.committed_now
            else:
                if self.committed_now:
                    self.commits_while_flushing += 1
                load = self.commits_while_flushing == 2

        # pop pipeline
        low_write = None
        high_write = None
        next_carry = None
        if self.stage_sent is not None:
            sent = self.stage_sent
            expected = self.low[sent.link]
            below = sent.low < expected
            next_carry = (sent, below, below or sent.low == LOW_MASK)
            low_write = (sent.link, (sent.low + 1) & LOW_MASK)
        if self.stage_carry is not None:
            sent, below, carry = self.stage_carry
            high = self.high[sent.link]
            sent.framer_number = ((high + below) << LOW_BITS | sent.low) & NUMBER_MASK
            high_write = (sent.link, (high + carry) & (NUMBER_MASK >> LOW_BITS))

        # commit pipeline
        commit_block = self.commit_pipe[-1]
        next_pipe = [self.block if last_crc else None] + self.commit_pipe[:-1]
        if commit_block is not None and first_header:
            raise AssertionError("frame 0 header and commit in one cycle")

        # registers
        if commit_block is not None:
            working = self.working_copy()
        self.stage_carry = next_carry
        self.stage_sent = self.stage_c
        self.stage_c = self.stage_a
        self.stage_a = pop
        if low_write is not None:
            self.low[low_write[0]] = low_write[1]
        if high_write is not None:
            self.high[high_write[0]] = high_write[1]

        self.committed_now = False
        if commit_block is not None:
            self.kept = working
            self.commit_cycle[commit_block] = cycle + 1
            self.commits.append((cycle + 1, commit_block, list(self.kept)))
            self.committed_now = True
            self.check_commit(commit_block)
        self.commit_pipe = next_pipe

        if first_header:
            self.open_previous = self.open_current
            self.open_current = False
        elif commit_block is not None:
            self.open_previous = False
        if pop is not None:
            self.open_current = True

        self.flushing = request

        if load:
            self.flush_load()

        # advance the frame counters
        self.word += 1
        if self.word == FRAME_WORDS:
            self.word = 0
            self.frame += 1
        self.cycle += 1
        self.after_cycle()

    def choose_header(self):
        settings = self.settings
        if self.frame < settings.training_frames:
            self.position = None
            self.kind = "training"
            return
        self.position = (self.frame - settings.training_frames) % BLOCK_FRAMES
        if self.position == 0:
            self.block += 1
        if self.position in PARITY_POSITIONS:
            self.kind = "parity"
            self.reports_left = 0
            return
        reports = self.report_frames_left > 0
        if reports:
            self.report_frames_left -= 1
        self.reports_left = REPORT_WORDS * settings.links if reports else 0
        self.kind = "result" if reports or self.head_ready() else "idle"

    def flush_load(self):
        # The reload is given priority over a pipeline write of the same cycle
        links = range(self.settings.links)
        self.load_cycle = self.cycle
        self.returned = list(self.kept)
        self.drained = list(self.starts)
        for result in self.popped:
            self.drained[result.link] = (result.number + 1) & NUMBER_MASK
        self.buffer.clear()
        if self.settings.reload:
            for link in links:
                self.high[link], self.low[link] = split(self.kept[link])
        for link in links:
            lag = distance(self.drained[link], self.returned[link])
            if lag:
                self.fail("lag", f"link {link}: flush returns {self.returned[link]:#x}, "
                                 f"working copy reaches {self.drained[link]:#x} ({lag:+d})")

    def after_cycle(self):
        settings = self.settings
        if self.load_cycle is None:
            return
        since = self.cycle - self.load_cycle

        # check the working copy once the pipeline has drained
        if since == POP_DRAIN + 1:
            for link in range(settings.links):
                if self.working(link) != self.kept[link]:
                    self.fail("working", f"link {link}: working copy {self.working(link):#x} "
                                         f"against kept {self.kept[link]:#x} after the flush load")

        # capture restore_seq and queue the replay
        if since == settings.capture_delay + 1:
            self.captured = list(self.kept)
            if self.captured != self.returned:
                self.fail("steady", f"kept numbers moved from {hexes(self.returned)} to "
                                    f"{hexes(self.captured)} before the capture")
            self.report_frames_left = settings.report_frames
            self.queue_replay()
        if since == settings.restore_cycles + 1:
            self.replay_start = self.cycle
            self.request_end = self.cycle

    def queue_replay(self):
        for result in self.pushed:
            if distance(result.number, self.captured[result.link]) >= 0:
                self.replay_queue.append(Result(result.link, result.number, replay=True))
        self.replay_total = len(self.replay_queue)

    def check_commit(self, block):
        for link in range(self.settings.links):
            last = [result for result in self.block_results.get(block, []) if result.link == link]
            if not last:
                continue
            wanted = (last[-1].number + 1) & NUMBER_MASK
            if self.kept[link] != wanted:
                self.fail("commit", f"block {block} link {link}: kept {self.kept[link]:#x}, "
                                    f"its last result wants {wanted:#x} "
                                    f"({distance(self.kept[link], wanted):+d})", self.cycle + 1)

    # runs

    def run_until(self, cycle):
        while self.cycle < cycle:
            self.step()

    def replay_done(self):
        if self.captured is None or self.replay_queue:
            return False
        replays = [result for result in self.popped if result.replay]
        if len(replays) != self.replay_total:
            return False
        return all(result.block in self.commit_cycle for result in replays)

    def finish(self):
        limit = self.request_cycle + self.settings.limit
        while not (self.committed_now and self.replay_done()):
            if self.cycle >= limit:
                self.fail("timeout", f"replay not committed {self.settings.limit} cycles "
                                     f"after the request")
                break
            self.step()
        self.check_cover()
        self.check_numbers()
        return self.failures

    def check_cover(self):
        if self.captured is None:
            self.fail("cover", "no flush load")
            return
        first_lost = self.captured
        popped = {id(result) for result in self.popped}
        for result in self.pushed:
            if distance(result.number, first_lost[result.link]) >= 0:
                continue
            committed = self.commit_cycle.get(result.block)
            if id(result) not in popped:
                self.fail("cover", f"link {result.link} result {result.number:#x} below "
                                   f"{first_lost[result.link]:#x} was never sent")
            elif committed is None or committed > self.load_cycle:
                self.fail("cover", f"link {result.link} result {result.number:#x} below "
                                   f"{first_lost[result.link]:#x} is in block {result.block}, "
                                   f"not committed at the flush load")

    def check_numbers(self):
        seen = {}
        for result in self.popped:
            if result.framer_number is not None and result.framer_number != result.number:
                self.fail("rebuild", f"link {result.link} result {result.number:#x} taken as "
                                     f"{result.framer_number:#x}", result.pop_cycle)
            if result.block not in self.commit_cycle:
                continue
            key = (result.link, result.number)
            if key in seen and seen[key] != result.framer_number:
                self.fail("double", f"link {result.link} result {result.number:#x} committed "
                                    f"as {seen[key]:#x} and {result.framer_number:#x}",
                          result.pop_cycle)
            seen.setdefault(key, result.framer_number)


def hexes(numbers):
    return "[" + ", ".join(f"{number:#x}" for number in numbers) + "]"


# arrival patterns

def steady(first, last, interval, links):
    """One write every interval cycles, the links in turn."""
    return {cycle: index % links for index, cycle in enumerate(range(first, last, interval))}


def writes(*pairs):
    """Writes at given cycles, as (cycle, link) pairs."""
    return dict(pairs)


# sweep

@dataclasses.dataclass
class Placement:
    request: int
    load: int | None
    returned: list | None
    drained: list | None
    failures: list


@dataclasses.dataclass
class Group:
    name: str
    settings: Settings
    starts: list
    arrivals: dict
    first: int
    last: int
    placements: list = dataclasses.field(default_factory=list)

    @property
    def failing(self):
        return [placement for placement in self.placements if placement.failures]

    def checks(self):
        names = set()
        for placement in self.placements:
            names.update(failure.check for failure in placement.failures)
        return sorted(names)


def sweep(group, report=print):
    """Run the group once for every request cycle from first to last."""
    base = Framer(group.settings, group.starts, group.arrivals)
    gap = group.settings.write_gap
    for request in range(group.first, group.last + 1):
        base.run_until(request - gap)
        trial = base.fork()
        trial.request_flush(request)
        failures = trial.finish()
        group.placements.append(Placement(request, trial.load_cycle, trial.returned,
                                          trial.drained, failures))
    waits = [placement.load - placement.request for placement in group.placements
             if placement.load is not None]
    report(f"framer sweep: {group.name}: rule {group.settings.rule}, "
           f"reload {'on' if group.settings.reload else 'off'}, "
           f"requests {group.first} to {group.last}, {len(group.placements)} placements, "
           f"{len(group.failing)} failing{' ' + ', '.join(group.checks()) if group.failing else ''}, "
           f"longest wait {max(waits) if waits else 'none'} cycles")
    return group


def first_failure(settings, group):
    for placement in group.placements:
        if placement.failures:
            lines = [f"{group.name}: request seen in {describe(settings, placement.request)}, "
                     f"flush load in {describe(settings, placement.load)}"
                     if placement.load is not None else
                     f"{group.name}: request seen in {describe(settings, placement.request)}, "
                     f"no flush load"]
            if placement.returned is not None:
                lines.append(f"returned {hexes(placement.returned)}, "
                             f"working copy reaches {hexes(placement.drained)}")
            lines += [f"{failure.check} at {failure.cycle}: {failure.text}"
                      for failure in placement.failures]
            return "\n".join(lines)
    return None


def groups(rule="block", reload=True, training_frames=4):
    """The sweep groups, each a pattern of writes and a window of request cycles."""
    settings = Settings(rule=rule, reload=reload, training_frames=training_frames)
    ready = settings.ready_delay
    result = []

    def add(name, starts, arrivals, first, last):
        result.append(Group(name, settings, starts, arrivals, first, last))

    def frame0_pattern(starts, name, wrap=False):
        # Fill block 0 lightly, then have four results waiting for frame 0 of block 1
        m0 = crc_cycle(settings, 0)
        arrivals = steady(block_start(settings, 0), m0 - 100, 17, settings.links)
        if wrap:
            # make the first frame 0 pop of each link its last number below the wrap
            counts = [list(arrivals.values()).count(link) for link in range(settings.links)]
            starts = [(start & ~LOW_MASK) + LOW_MASK - count
                      for start, count in zip(starts, counts)]
        arrivals.update({m0 - ready - 3 + offset: offset % settings.links for offset in range(4)})
        add(name, starts, arrivals, m0 - 2, crc_cycle(settings, 1) + 8)

    frame0_pattern([1000, 7000], "frame 0 pop during the commit of the block before")

    # Fill words 1 to word of the frame, every result written before the header
    for position in range(6):
        for word in (1, 14, 28):
            header = word_cycle(settings, 1, position, 0)
            pop = header + word
            arrivals = steady(block_start(settings, 0), crc_cycle(settings, 0) - 100, 23,
                              settings.links)
            first_write = header - ready - word
            arrivals.update({first_write + index: (position + index) % settings.links
                             for index in range(word)})
            add(f"pop at block 1 position {position} word {word}", [3000, 9000], arrivals,
                pop - 2, crc_cycle(settings, 1) + 8)

    def stream_pattern(starts, name):
        first = block_start(settings, 0)
        arrivals = steady(first, crc_cycle(settings, 3), 3, settings.links)
        add(name, starts, arrivals, block_start(settings, 1), crc_cycle(settings, 2) + 8)

    stream_pattern([5000, 11000], "stream over blocks 1 and 2")

    # Put the 20-bit wrap into the windows
    frame0_pattern([0, 3 << LOW_BITS], "frame 0 pop across the 20-bit wrap", wrap=True)
    stream_pattern([LOW_MASK - 60, (5 << LOW_BITS) + LOW_MASK - 100],
                   "stream over blocks 1 and 2 near the 20-bit wrap")
    return result


def run_all(rule="block", reload=True, report=print):
    done = [sweep(group, report) for group in groups(rule, reload)]
    placements = sum(len(group.placements) for group in done)
    failing = sum(len(group.failing) for group in done)
    report(f"framer sweep: rule {rule}, reload {'on' if reload else 'off'}: "
           f"{len(done)} groups, {placements} placements, {failing} failing")
    return done


if __name__ == "__main__":
    import sys
    status = 0
    for rule, reload in (("block", True), ("block", False), ("next_commit", True),
                         ("next_commit", False), ("two_frames", True)):
        done = run_all(rule, reload)
        if rule == "block" and any(group.failing for group in done):
            status = 1
        for group in done:
            text = first_failure(group.settings, group)
            if text:
                print(text)
                break
    sys.exit(status)
