# ----------------------------------------------------------------------------
# cmb_ref.py
# Transaction-level reference model of the CMB read cache
# ----------------------------------------------------------------------------

"""Reference model of the CMB read cache at transaction level.

Events are applied in time order and each takes effect before the next, so
the model gives one outcome per event sequence. A testbench spaces its
stimuli to match, or checks against OrderChecker, which accepts every legal
interleaving of the expected completions.
"""

from __future__ import annotations

import hashlib
from collections import deque
from dataclasses import dataclass, field, replace
from pathlib import Path

# Sizes
LINE_BYTES = 64
BEAT_BYTES = 32
PIECE_BYTES = 128
PAGE_BYTES = 4096
SLICES = 8
SETS = 32
WAYS = 4
MISS_ENTRIES = 8
READERS = 4
ROB_SLOTS = 256
MAX_PAGES = 0x100000

# Completion status
SC = 0b000
UR = 0b001
CA = 0b100
STATUS_NAMES = {SC: "SC", UR: "UR", CA: "CA"}


# ----------------------------------------------------------------------------
# Configuration and DRAM
# ----------------------------------------------------------------------------

@dataclass
class Config:
    base: int = 0
    pages: int = 0
    noc_base: int = 0
    enable: bool = False

    def in_window(self, addr: int, length: int) -> bool:
        return self.base <= addr and addr + length <= self.base + PAGE_BYTES * self.pages

    def offset(self, addr: int) -> int:
        return (addr - self.base) // LINE_BYTES

    def noc_line(self, offset: int) -> int:
        return self.noc_base + LINE_BYTES * offset


class Dram:
    """NoC memory as a version history per 64-byte line."""

    def __init__(self):
        self.versions: dict[int, list[bytes]] = {}
        self.failing: dict[int, tuple[bool, bool]] = {}

    @staticmethod
    def pattern(noc_line: int, version: int) -> bytes:
        seed = f"{noc_line:x}:{version}".encode()
        return hashlib.blake2b(seed, digest_size=LINE_BYTES).digest()

    def _history(self, noc_line: int) -> list[bytes]:
        return self.versions.setdefault(noc_line, [self.pattern(noc_line, 0)])

    def current(self, noc_line: int) -> tuple[int, bytes]:
        history = self._history(noc_line)
        return len(history) - 1, history[-1]

    def data(self, noc_line: int, version: int) -> bytes:
        return self._history(noc_line)[version]

    def write(self, noc_line: int, data: bytes | None = None) -> int:
        history = self._history(noc_line)
        if data is None:
            data = self.pattern(noc_line, len(history))
        if len(data) != LINE_BYTES:
            raise ValueError("a DRAM write is one whole line")
        history.append(bytes(data))
        return len(history) - 1

    def fail(self, noc_line: int, beat0: bool = True, beat1: bool = True) -> None:
        """Automatic fills of this line answer with an error on the given beats."""
        self.failing[noc_line] = (beat0, beat1)


# ----------------------------------------------------------------------------
# Lines, beats and requests
# ----------------------------------------------------------------------------

@dataclass
class LineData:
    noc_line: int
    versions: tuple[int, int]
    data: bytes | None
    error: bool = False


@dataclass
class Beat:
    tag: int
    status: int
    poison: bool
    attr: int
    tc: int
    lower_addr: int
    byte_count: int
    sop: bool
    eop: bool
    last: bool
    data: bytes | None = None
    first: int = 0
    end: int = BEAT_BYTES

    def same_fields(self, other: Beat) -> bool:
        return (self.tag, self.status, self.poison, self.attr, self.tc, self.lower_addr,
                self.byte_count, self.sop, self.eop, self.last) == \
               (other.tag, other.status, other.poison, other.attr, other.tc, other.lower_addr,
                other.byte_count, other.sop, other.eop, other.last)


@dataclass
class Piece:
    start: int
    end: int
    lines: list[int]


@dataclass
class Request:
    name: str
    time: int
    addr: int
    length: int
    tag: int
    attr: int = 0
    tc: int = 0
    state: str = "queued"
    status: int | None = None
    abort_piece: int | None = None
    base: int | None = None
    noc_base: int | None = None
    pieces: list[Piece] = field(default_factory=list)
    returned: dict[int, LineData] = field(default_factory=dict)
    next_piece: int = 0
    beats: list[Beat] = field(default_factory=list)

    @property
    def first_line(self) -> int:
        return self.addr // LINE_BYTES

    @property
    def line_count(self) -> int:
        return (self.addr + self.length - 1) // LINE_BYTES - self.first_line + 1

    @property
    def finished(self) -> bool:
        return self.state in ("done", "dropped")

    def malformed(self) -> bool:
        return (self.addr % 4 != 0 or self.length % 4 != 0
                or not 4 <= self.length <= 512)


def cut_pieces(addr: int, length: int) -> list[Piece]:
    pieces = []
    start = addr
    end = addr + length
    while start < end:
        stop = min(end, (start // PIECE_BYTES + 1) * PIECE_BYTES)
        lines = list(range(start // LINE_BYTES, (stop - 1) // LINE_BYTES + 1))
        pieces.append(Piece(start, stop, lines))
        start = stop
    return pieces


# ----------------------------------------------------------------------------
# Slice state
# ----------------------------------------------------------------------------

@dataclass
class Entry:
    offset: int
    way: int
    stale: bool = False
    readers: list[tuple[Request, int]] = field(default_factory=list)


@dataclass
class Outstanding:
    noc_line: int
    slice: int
    entry: Entry | None
    beats: list[tuple[bool, int, bytes]] = field(default_factory=list)


class Slice:
    def __init__(self):
        self.tags: list[list[tuple[int, LineData] | None]] = [[None] * WAYS for _ in range(SETS)]
        self.victim = [0] * SETS
        self.entries: list[Entry | None] = [None] * MISS_ENTRIES
        self.queue: deque = deque()

    def lookup(self, offset: int) -> int | None:
        set_index = (offset >> 3) % SETS
        for way, held in enumerate(self.tags[set_index]):
            if held is not None and held[0] == offset >> 8:
                return way
        return None

    def waiting(self, offset: int) -> list[Entry]:
        return [e for e in self.entries if e is not None and e.offset == offset]

    def invalidate_all(self) -> None:
        self.tags = [[None] * WAYS for _ in range(SETS)]


# ----------------------------------------------------------------------------
# Reference model
# ----------------------------------------------------------------------------

class CmbRef:
    # A notify in the window takes effect while the cache is disabled too.
    # False gives the rule as the plan first wrote it.
    notify_while_disabled = True

    def __init__(self, config: Config | None = None, dram: Dram | None = None,
                 auto_fill: bool = True):
        self.config = config or Config()
        self.dram = dram or Dram()
        self.auto_fill = auto_fill
        self.time = 0
        self.requests: list[Request] = []
        self.host_batch: list[tuple[int, int, int, object]] = []
        self.sequence = 0
        self.commands: deque = deque()
        self.slices = [Slice() for _ in range(SLICES)]
        self.outstanding: list[Outstanding] = []
        self.held: set[int] = set()
        self.rob: deque[Request] = deque()
        self.counters = {"hits": 0, "misses": 0, "merges": 0}

    # Time and host ordering

    def _advance(self, t: int) -> None:
        if t < self.time:
            raise ValueError(f"event at {t} after {self.time}")
        if t > self.time:
            self._flush_host()
        self.time = t

    def _flush_host(self) -> None:
        # A notify and a read in one host cycle are ordered notify first
        for _, _, _, command in sorted(self.host_batch, key=lambda c: c[:3]):
            self.commands.append(command)
        self.host_batch.clear()
        self._settle()

    def _host(self, t: int, rank: int, command) -> None:
        self._advance(t)
        self.host_batch.append((t, rank, self.sequence, command))
        self.sequence += 1

    def flush(self) -> None:
        self._flush_host()

    # Host ports

    def read(self, t: int, addr: int, length: int, tag: int, attr: int = 0, tc: int = 0,
             name: str | None = None) -> Request:
        request = Request(name or f"r{len(self.requests)}", t, addr, length, tag, attr, tc)
        self.requests.append(request)
        self._host(t, 1, ("read", request))
        return request

    def notify(self, t: int, line: int) -> None:
        self._host(t, 0, ("notify", line))

    def write(self, t: int, addr: int, data: bytes | None = None) -> int:
        """A host write made visible to NoC reads, under the current window."""
        self._advance(t)
        self._flush_host()
        if not self.config.in_window(addr, 1):
            raise ValueError("host write outside the window")
        return self.dram.write(self.config.noc_line(self.config.offset(addr)), data)

    # Registers

    def set_enable(self, t: int, on: bool) -> None:
        self._advance(t)
        self._flush_host()
        if on and not self.config.enable:
            for s in self.slices:
                s.invalidate_all()
        if not on and self.config.enable:
            for s in self.slices:
                for entry in s.entries:
                    if entry is not None:
                        entry.stale = True
        self.config.enable = on
        self._settle()

    def idle(self) -> bool:
        return (not self.config.enable and not self.commands and not self.host_batch
                and not self.rob and not self.outstanding
                and all(r.finished for r in self.requests)
                and all(not s.queue and all(e is None for e in s.entries) for s in self.slices))

    def set_window(self, t: int, base: int | None = None, pages: int | None = None,
                   noc_base: int | None = None) -> bool:
        """Window register writes. False is the AHB ERROR response."""
        self._advance(t)
        self._flush_host()
        if not self.idle():
            return False
        if base is not None:
            self.config.base = base & ~(PAGE_BYTES - 1)
        if pages is not None:
            self.config.pages = min(pages, MAX_PAGES)
        if noc_base is not None:
            self.config.noc_base = noc_base & ~(PAGE_BYTES - 1)
        return True

    # NoC

    def beat(self, t: int, addr: int, beat: int, error: bool = False) -> None:
        """The NoC returns one beat of the oldest read of this line that expects it."""
        self._advance(t)
        self._flush_host()
        noc_line = self.config.noc_line(self.config.offset(addr))
        for read in self.outstanding:
            if read.noc_line == noc_line and len(read.beats) == beat:
                self._take_beat(read, error)
                self._settle()
                return
        raise ValueError(f"beat {beat} of line {addr:#x} that no read expects")

    def hold(self, t: int, addr: int) -> None:
        """Automatic fills leave this line to explicit beat and fill events."""
        self._advance(t)
        self.held.add(self.config.noc_line(self.config.offset(addr)))

    def fill(self, t: int, addr: int, errors: tuple[bool, bool] = (False, False)) -> None:
        self.beat(t, addr, 0, errors[0])
        self.beat(t, addr, 1, errors[1])

    def _take_beat(self, read: Outstanding, error: bool) -> None:
        version, data = self.dram.current(read.noc_line)
        read.beats.append((error, version, data))
        if len(read.beats) == 2:
            self.outstanding.remove(read)
            if read.entry is not None:
                self._fill_done(read)

    # Resets

    def reset(self, t: int, domain: str) -> None:
        """Any one reset clears the traffic state of all three domains."""
        if domain not in ("host", "core", "fab"):
            raise ValueError(domain)
        self._advance(t)
        self.host_batch.clear()
        for request in self.requests:
            if not request.finished:
                request.state = "dropped"
        self.commands.clear()
        self.rob.clear()
        self.slices = [Slice() for _ in range(SLICES)]
        if domain == "fab":
            # The NoC shares the fabric reset, and the registers reset with it
            self.outstanding.clear()
            self.config = Config()
        else:
            for read in self.outstanding:
                read.entry = None

    # Settling

    def _settle(self) -> None:
        progress = True
        while progress:
            progress = self._split()
            for index in range(SLICES):
                while self._slice_step(index):
                    progress = True
            if not progress and self.auto_fill:
                progress = self._auto_fill()
            self._reclaim()

    def _auto_fill(self) -> bool:
        for read in self.outstanding:
            if read.noc_line in self.held:
                continue
            failing = self.dram.failing.get(read.noc_line, (False, False))
            while read in self.outstanding:
                self._take_beat(read, failing[len(read.beats)])
            return True
        return False

    # Splitter

    def _split(self) -> bool:
        if not self.commands:
            return False
        kind, item = self.commands[0]
        cfg = self.config

        if kind == "notify":
            self.commands.popleft()
            addr = item * LINE_BYTES
            if cfg.in_window(addr, LINE_BYTES) and (cfg.enable or self.notify_while_disabled):
                offset = cfg.offset(addr)
                self.slices[offset % SLICES].queue.append(("notify", offset, None, None))
            return True

        request: Request = item
        if any(r.tag == request.tag and r is not request and r.state == "split"
               for r in self.requests):
            return False
        if request.malformed() or not cfg.enable or not cfg.in_window(request.addr, request.length):
            self.commands.popleft()
            self._finish_unsupported(request)
            return True
        if sum(r.line_count for r in self.rob) + request.line_count > ROB_SLOTS:
            return False

        self.commands.popleft()
        request.state = "split"
        request.base = cfg.base
        request.noc_base = cfg.noc_base
        request.pieces = cut_pieces(request.addr, request.length)
        self.rob.append(request)
        for line in range(request.first_line, request.first_line + request.line_count):
            offset = cfg.offset(line * LINE_BYTES)
            self.slices[offset % SLICES].queue.append(("read", offset, request, line))
        return True

    def _finish_unsupported(self, request: Request) -> None:
        request.state = "done"
        request.status = UR
        request.beats = [Beat(request.tag, UR, False, request.attr, request.tc,
                              request.addr % PIECE_BYTES, request.length % 1024,
                              True, True, True)]

    # Slice

    def _slice_step(self, index: int) -> bool:
        s = self.slices[index]
        if not s.queue:
            return False
        kind, offset, request, line = s.queue[0]
        set_index = (offset >> 3) % SETS

        if kind == "notify":
            s.queue.popleft()
            way = s.lookup(offset)
            if way is not None:
                s.tags[set_index][way] = None
            for entry in s.waiting(offset):
                entry.stale = True
            return True

        way = s.lookup(offset)
        if way is not None:
            s.queue.popleft()
            self.counters["hits"] += 1
            self._return(request, line, s.tags[set_index][way][1])
            return True

        pending = s.waiting(offset)
        if any(e.stale for e in pending):
            return False
        if pending:
            if len(pending[0].readers) >= READERS:
                return False
            s.queue.popleft()
            self.counters["merges"] += 1
            pending[0].readers.append((request, line))
            return True

        free = [i for i, e in enumerate(s.entries) if e is None]
        busy_ways = {e.way for e in s.entries if e is not None and (e.offset >> 3) % SETS == set_index}
        victim = None
        for step in range(WAYS):
            way = (s.victim[set_index] + step) % WAYS
            if way not in busy_ways:
                victim = way
                break
        if not free or victim is None:
            return False

        s.queue.popleft()
        self.counters["misses"] += 1
        entry = Entry(offset, victim, readers=[(request, line)])
        s.entries[free[0]] = entry
        s.tags[set_index][victim] = None
        s.victim[set_index] = (victim + 1) % WAYS
        self.outstanding.append(Outstanding(self.config.noc_line(offset), index, entry))
        return True

    def _fill_done(self, read: Outstanding) -> None:
        s = self.slices[read.slice]
        entry = read.entry
        error = read.beats[0][0] or read.beats[1][0]
        if error:
            line_data = LineData(read.noc_line, (read.beats[0][1], read.beats[1][1]), None, True)
        else:
            data = read.beats[0][2][:BEAT_BYTES] + read.beats[1][2][BEAT_BYTES:]
            line_data = LineData(read.noc_line, (read.beats[0][1], read.beats[1][1]), data)
        for request, line in entry.readers:
            self._return(request, line, line_data)
        if not entry.stale and not error:
            s.tags[(entry.offset >> 3) % SETS][entry.way] = (entry.offset >> 8, line_data)
        s.entries[s.entries.index(entry)] = None

    # Reorder buffer and completions

    def _return(self, request: Request, line: int, data: LineData) -> None:
        if request.state == "dropped":
            return
        if line in request.returned:
            raise AssertionError(f"line {line:#x} of {request.name} returned twice")
        request.returned[line] = data
        if request.state == "split":
            self._send_pieces(request)

    def _send_pieces(self, request: Request) -> None:
        while request.next_piece < len(request.pieces):
            piece = request.pieces[request.next_piece]
            if any(line not in request.returned for line in piece.lines):
                return
            byte_count = (request.addr + request.length - piece.start) % 1024
            if any(request.returned[line].error for line in piece.lines):
                request.beats.append(Beat(request.tag, CA, False, request.attr, request.tc,
                                          piece.start % PIECE_BYTES, byte_count,
                                          True, True, True))
                request.status = CA
                request.abort_piece = request.next_piece
                request.state = "done"
                return
            last_piece = request.next_piece == len(request.pieces) - 1
            first_block = piece.start // BEAT_BYTES
            last_block = (piece.end - 1) // BEAT_BYTES
            for block in range(first_block, last_block + 1):
                line = block * BEAT_BYTES // LINE_BYTES
                held = request.returned[line].data
                half = (block * BEAT_BYTES) % LINE_BYTES
                low = max(piece.start, block * BEAT_BYTES) - block * BEAT_BYTES
                high = min(piece.end, (block + 1) * BEAT_BYTES) - block * BEAT_BYTES
                request.beats.append(Beat(request.tag, SC, False, request.attr, request.tc,
                                          piece.start % PIECE_BYTES, byte_count,
                                          block == first_block, block == last_block,
                                          last_piece and block == last_block,
                                          held[half:half + BEAT_BYTES], low, high))
            request.next_piece += 1
        request.status = SC
        request.state = "done"

    def _reclaim(self) -> None:
        # Slots are reclaimed in order, and only once every line has come back
        while self.rob and self.rob[0].finished and \
                len(self.rob[0].returned) == self.rob[0].line_count:
            self.rob.popleft()

    # Results

    def expected(self, request: Request) -> list[Beat]:
        self._flush_host()
        return [replace(b) for b in request.beats]

    def stream(self) -> list[Beat]:
        """One legal completion stream: each request whole, in acceptance order."""
        self._flush_host()
        beats = []
        for request in self.requests:
            if request.state == "done":
                beats.extend(replace(b) for b in request.beats)
        return beats


# ----------------------------------------------------------------------------
# Order checker
# ----------------------------------------------------------------------------

class OrderChecker:
    """Checks an observed completion stream against the model's expectations.

    Requests of different tags may interleave piece by piece. A request that
    a reset dropped may show whole pieces that were ready, then at most one
    piece cut short by poisoned beats that ends with eop and last.
    """

    def __init__(self, ref: CmbRef):
        ref.flush()
        self.ref = ref

    def check(self, beats: list[Beat]) -> None:
        by_tag: dict[int, deque[Request]] = {}
        for request in self.ref.requests:
            if request.state in ("done", "dropped"):
                by_tag.setdefault(request.tag, deque()).append(request)
        seen: dict[str, int] = {}
        poisoned: set[str] = set()
        open_piece: Request | None = None

        for position, beat in enumerate(beats):
            queue = by_tag.get(beat.tag, deque())

            # A dropped request that shows no more beats gives way to the next
            # request with its tag
            while queue and queue[0].state == "dropped" and open_piece is not queue[0] \
                    and self._problem(queue[0], seen.get(queue[0].name, 0), beat,
                                      queue[0].name in poisoned) is not None:
                queue.popleft()
            if not queue:
                raise AssertionError(f"beat {position}: no request with tag {beat.tag}")
            request = queue[0]
            if open_piece is not None and open_piece is not request:
                raise AssertionError(f"beat {position}: {request.name} inside a piece of "
                                     f"{open_piece.name}")
            count = seen.get(request.name, 0)
            problem = self._problem(request, count, beat, request.name in poisoned)
            if problem is not None:
                raise AssertionError(f"beat {position}: {request.name} beat {count}: {problem}")
            if beat.poison:
                poisoned.add(request.name)
            seen[request.name] = count + 1
            open_piece = None if beat.eop else request
            if beat.last:
                queue.popleft()

        if open_piece is not None:
            raise AssertionError(f"stream ends inside a piece of {open_piece.name}")
        for request in self.ref.requests:
            if request.state == "done" and seen.get(request.name, 0) != len(request.beats):
                raise AssertionError(f"{request.name} sent {seen.get(request.name, 0)} of "
                                     f"{len(request.beats)} beats")

    @staticmethod
    def _problem(request: Request, count: int, beat: Beat, poisoned: bool) -> str | None:
        expected = request.beats[count] if count < len(request.beats) else None

        # Poisoned tail of a piece under way at a reset
        if request.state == "dropped" and (poisoned or beat.poison):
            if not beat.poison:
                return "continues after poison without poison"
            if count == 0 or request.beats[count - 1].eop and not poisoned:
                return "poisoned beat outside a started piece"
            if beat.eop != beat.last:
                return "the final poisoned beat carries eop and last"
            return None

        if expected is None:
            return "no more beats expected"
        if not beat.same_fields(expected):
            return f"got {beat}, expected {expected}"
        if expected.data is not None:
            window = slice(expected.first, expected.end)
            if beat.data is None or beat.data[window] != expected.data[window]:
                return "data differs"
        return None


# ----------------------------------------------------------------------------
# Directed cases
# ----------------------------------------------------------------------------

@dataclass
class Expectation:
    name: str
    status: str
    at: int | None = None
    versions: list[tuple[int, int]] = field(default_factory=list)
    noc_base: int | None = None


@dataclass
class Case:
    path: Path
    config: Config
    auto_fill: bool
    events: list[tuple[int, str, dict[str, str]]]
    expectations: list[Expectation]


def _fields(words: list[str]) -> dict[str, str]:
    fields = {}
    for word in words:
        key, _, value = word.partition("=")
        fields[key] = value
    return fields


def _versions(text: str) -> list[tuple[int, int]]:
    result = []
    for item in filter(None, text.split(",")):
        parts = [int(v) for v in item.split("/")]
        result.append((parts[0], parts[-1]))
    return result


def load_case(path: str | Path) -> Case:
    path = Path(path)
    config = Config()
    auto_fill = True
    events = []
    expectations = []
    time = 0
    for number, raw in enumerate(path.read_text().splitlines(), 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.split()
        keyword = words[0]
        if keyword == "config":
            values = _fields(words[1:])
            config = Config(int(values.get("base", "0"), 0), int(values.get("pages", "0"), 0),
                            int(values.get("noc", "0"), 0), values.get("enable", "1") == "1")
            auto_fill = values.get("fills", "auto") == "auto"
        elif keyword == "expect":
            values = _fields(words[2:])
            at = values.get("at")
            noc = values.get("noc")
            expectations.append(Expectation(words[1], values["status"],
                                            int(at) if at is not None else None,
                                            _versions(values.get("versions", "")),
                                            int(noc, 0) if noc is not None else None))
        else:
            values = _fields(words[2:] if keyword == "read" else words[1:])
            if keyword == "read":
                values["name"] = words[1]
            time = int(values.pop("t", time + 10))
            if keyword not in ("read", "write", "notify", "hold", "beat", "fill", "disable",
                               "enable", "window", "reset"):
                raise ValueError(f"{path}:{number}: unknown event {keyword}")
            events.append((time, keyword, values))
    return Case(path, config, auto_fill, events, expectations)


def run_case(case: Case) -> tuple[CmbRef, dict[str, Request]]:
    ref = CmbRef(Config(**vars(case.config)), auto_fill=case.auto_fill)
    named: dict[str, Request] = {}
    for time, keyword, values in case.events:
        addr = int(values.get("addr", "0"), 0)
        if keyword == "read":
            named[values["name"]] = ref.read(time, addr, int(values["len"], 0),
                                             int(values.get("tag", "0"), 0),
                                             name=values["name"])
        elif keyword == "write":
            ref.write(time, addr)
        elif keyword == "notify":
            ref.notify(time, addr // LINE_BYTES)
        elif keyword == "hold":
            ref.hold(time, addr)
        elif keyword == "beat":
            ref.beat(time, addr, int(values["beat"]), values.get("resp", "ok") == "err")
        elif keyword == "fill":
            responses = values.get("resp", "ok,ok").split(",")
            ref.fill(time, addr, (responses[0] == "err", responses[-1] == "err"))
        elif keyword == "disable":
            ref.set_enable(time, False)
        elif keyword == "enable":
            ref.set_enable(time, True)
        elif keyword == "window":
            accepted = ref.set_window(time,
                                      int(values["base"], 0) if "base" in values else None,
                                      int(values["pages"], 0) if "pages" in values else None,
                                      int(values["noc"], 0) if "noc" in values else None)
            wanted = values.get("result", "ok")
            if accepted != (wanted == "ok"):
                raise AssertionError(f"window write at {time}: expected {wanted}")
        elif keyword == "reset":
            ref.reset(time, values["domain"])
    ref.flush()
    return ref, named


def check_case(case: Case) -> None:
    """Replays a case and checks every expectation that it states."""
    ref, named = run_case(case)
    for wanted in case.expectations:
        request = named[wanted.name]
        if wanted.status == "dropped":
            assert request.state == "dropped", f"{wanted.name} is {request.state}"
            continue
        assert request.state == "done", f"{wanted.name} is {request.state}"
        assert STATUS_NAMES[request.status] == wanted.status, \
            f"{wanted.name} status {STATUS_NAMES[request.status]}"
        if wanted.at is not None:
            assert request.abort_piece == wanted.at, f"{wanted.name} aborted at {request.abort_piece}"
        if wanted.noc_base is not None:
            assert request.noc_base == wanted.noc_base, f"{wanted.name} read another NoC base"
        if wanted.versions:
            lines = sorted(l for l, d in request.returned.items() if not d.error)
            lines = lines[:len(wanted.versions)]
            got = [request.returned[l].versions for l in lines]
            assert got == wanted.versions, f"{wanted.name} versions {got}"
            for l in lines:
                offset = (l * LINE_BYTES - request.base) // LINE_BYTES
                assert request.returned[l].noc_line == request.noc_base + LINE_BYTES * offset
    OrderChecker(ref).check(ref.stream())
