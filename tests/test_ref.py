# ----------------------------------------------------------------------------
# test_ref.py
# Tests of the cache reference model and its cases
# ----------------------------------------------------------------------------

import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))

import cmb_ref  # noqa: E402
from cmb_ref import CA, SC, UR, Beat, CmbRef, Config, OrderChecker  # noqa: E402

BASE = 0x10_0000_0000
NOC = 0x8000_0000
PAGES = 256
CASES = sorted((ROOT / "tests" / "cases").glob("protocol_*.txt"))


def make(enable=True, auto_fill=True):
    return CmbRef(Config(BASE, PAGES, NOC, enable), auto_fill=auto_fill)


def line_of(ref, addr):
    return ref.config.noc_line(ref.config.offset(addr))


def versions(request):
    return [request.returned[line].versions for line in sorted(request.returned)]


def interleave(ref, requests):
    """Pieces of the given requests taken in turn, each piece whole."""
    pieces = []
    for request in requests:
        chunks, current = [], []
        for beat in ref.expected(request):
            current.append(beat)
            if beat.eop:
                chunks.append(current)
                current = []
        pieces.append(chunks)
    stream = []
    while any(pieces):
        for chunks in pieces:
            if chunks:
                stream.extend(chunks.pop(0))
    return stream


# ----------------------------------------------------------------------------
# Pieces
# ----------------------------------------------------------------------------

def test_aligned_512_bytes_has_four_pieces_of_four_beats():
    ref = make()
    request = ref.read(0, BASE, 512, tag=3, attr=2, tc=5)
    beats = ref.expected(request)
    assert len(beats) == 16
    assert [b.sop for b in beats] == [True, False, False, False] * 4
    assert [b.eop for b in beats] == [False, False, False, True] * 4
    assert [b.last for b in beats] == [False] * 15 + [True]
    assert [b.byte_count for b in beats[::4]] == [512, 384, 256, 128]
    assert {b.lower_addr for b in beats} == {0}
    assert {(b.tag, b.attr, b.tc, b.status, b.poison) for b in beats} == {(3, 2, 5, SC, False)}


def test_64_bytes_at_offset_96_has_two_pieces_of_32_bytes():
    ref = make()
    request = ref.read(0, BASE + 96, 64, tag=1)
    beats = ref.expected(request)
    assert [(b.lower_addr, b.byte_count, b.sop, b.eop, b.last) for b in beats] == \
        [(96, 64, True, True, False), (0, 32, True, True, True)]


def test_beat_data_is_the_aligned_block_from_dram():
    ref = make()
    request = ref.read(0, BASE + 72, 40, tag=1)
    beats = ref.expected(request)
    line = ref.dram.data(line_of(ref, BASE + 64), 0)
    assert len(beats) == 2
    assert beats[0].data == line[0:32] and (beats[0].first, beats[0].end) == (8, 32)
    assert beats[1].data == line[32:64] and (beats[1].first, beats[1].end) == (0, 16)


def test_request_across_slices_returns_in_address_order_whatever_fill_order():
    ref = make(auto_fill=False)
    request = ref.read(0, BASE + 64, 128, tag=1)
    ref.fill(10, BASE + 128)
    assert ref.expected(request) == []
    ref.fill(20, BASE + 64)
    beats = ref.expected(request)
    assert [b.lower_addr for b in beats if b.sop] == [64, 0]


# ----------------------------------------------------------------------------
# Unsupported Request and Completer Abort
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("addr, length", [
    (BASE - 64, 64),                       # below the window
    (BASE + PAGES * 4096 - 64, 128),       # runs past its end
    (BASE + 2, 64),                        # address bits [1:0]
    (BASE, 6),                             # length not a multiple of 4
    (BASE, 516),                           # longer than 512
    (BASE, 0),                             # shorter than 4
])
def test_unsupported_request_is_one_status_beat(addr, length):
    ref = make()
    request = ref.read(0, addr, length, tag=9)
    beats = ref.expected(request)
    assert request.status == UR
    assert [(b.status, b.sop, b.eop, b.last, b.lower_addr, b.byte_count) for b in beats] == \
        [(UR, True, True, True, addr % 128, length % 1024)]


def test_read_while_disabled_is_unsupported():
    ref = make(enable=False)
    request = ref.read(0, BASE, 64, tag=1)
    ref.flush()
    assert request.status == UR


@pytest.mark.parametrize("line, beat, pieces_ok", [
    (0, 0, 0), (0, 1, 0), (3, 1, 1), (7, 0, 3),
])
def test_fill_error_ends_request_with_completer_abort(line, beat, pieces_ok):
    ref = make()
    ref.dram.fail(line_of(ref, BASE + 64 * line), beat == 0, beat == 1)
    request = ref.read(0, BASE, 512, tag=4)
    beats = ref.expected(request)
    assert request.status == CA
    assert request.abort_piece == pieces_ok
    assert len(beats) == 4 * pieces_ok + 1
    assert all(b.status == SC and not b.last for b in beats[:-1])
    abort = beats[-1]
    assert (abort.status, abort.sop, abort.eop, abort.last) == (CA, True, True, True)
    assert (abort.lower_addr, abort.byte_count) == (0, 512 - 128 * pieces_ok)


def test_error_installs_nothing():
    ref = make()
    ref.dram.fail(line_of(ref, BASE), True, False)
    first = ref.read(0, BASE, 64, tag=1)
    ref.flush()
    assert first.status == CA
    del ref.dram.failing[line_of(ref, BASE)]
    second = ref.read(10, BASE, 64, tag=2)
    ref.flush()
    assert second.status == SC
    assert ref.counters == {"hits": 0, "misses": 2, "merges": 0}


def test_late_line_of_an_aborted_request_holds_its_slot():
    ref = make(auto_fill=False)
    first = ref.read(0, BASE + 64, 128, tag=1)
    ref.fill(10, BASE + 64, (True, False))
    assert first.status == CA and len(ref.rob) == 1
    ref.fill(20, BASE + 128)
    assert not ref.rob
    assert len(ref.expected(first)) == 1


# ----------------------------------------------------------------------------
# Window and enable
# ----------------------------------------------------------------------------

def test_window_registers_refuse_writes_while_enabled_or_busy():
    ref = make(auto_fill=False)
    assert not ref.set_window(0, noc_base=0x9000_0000)
    ref.read(10, BASE, 64, tag=1)
    ref.set_enable(20, False)
    assert not ref.idle()
    assert not ref.set_window(30, noc_base=0x9000_0000)
    ref.fill(40, BASE)
    assert ref.idle()
    assert ref.set_window(50, noc_base=0x9000_0000)
    assert ref.config.noc_base == 0x9000_0000


def test_window_size_is_clamped():
    ref = make(enable=False)
    assert ref.set_window(0, pages=0x1FFFFF)
    assert ref.config.pages == 0x100000


def test_fill_outstanding_at_disable_is_not_installed():
    ref = make(auto_fill=False)
    first = ref.read(0, BASE, 64, tag=1)
    ref.set_enable(10, False)
    ref.fill(20, BASE)
    assert first.status == SC
    ref.set_enable(30, True)
    ref.read(40, BASE, 64, tag=2)
    ref.flush()
    assert len(ref.outstanding) == 1


def test_window_move_reads_the_new_noc_base():
    ref = make()
    ref.read(0, BASE, 64, tag=1)
    ref.set_enable(10, False)
    assert ref.set_window(20, noc_base=0x9000_0000)
    ref.set_enable(30, True)
    second = ref.read(40, BASE, 64, tag=2)
    ref.flush()
    assert second.returned[BASE // 64].noc_line == 0x9000_0000
    assert ref.counters["hits"] == 0


def test_enable_invalidates_every_line():
    ref = make()
    ref.read(0, BASE, 512, tag=1)
    ref.set_enable(10, False)
    ref.set_enable(20, True)
    ref.read(30, BASE, 512, tag=2)
    ref.flush()
    assert ref.counters == {"hits": 0, "misses": 16, "merges": 0}


# ----------------------------------------------------------------------------
# Notify ordering
# ----------------------------------------------------------------------------

def test_notify_and_read_in_one_cycle_order_notify_first():
    ref = make()
    ref.read(0, BASE, 64, tag=1)
    ref.write(10, BASE)
    second = ref.read(20, BASE, 64, tag=2)
    ref.notify(20, BASE // 64)
    ref.flush()
    assert versions(second) == [(1, 1)]


def test_notify_invalidates_a_valid_line():
    ref = make()
    ref.read(0, BASE, 64, tag=1)
    ref.write(10, BASE)
    ref.notify(20, BASE // 64)
    second = ref.read(30, BASE, 64, tag=2)
    ref.flush()
    assert versions(second) == [(1, 1)]
    assert ref.counters["misses"] == 2


def test_read_before_notify_may_hit_the_old_line():
    ref = make()
    ref.read(0, BASE, 64, tag=1)
    second = ref.read(10, BASE, 64, tag=2)
    ref.write(20, BASE)
    ref.notify(30, BASE // 64)
    assert versions(second) == [(0, 0)]


def test_notify_to_pending_line_makes_the_fill_stale():
    ref = make(auto_fill=False)
    early = ref.read(0, BASE, 64, tag=1)
    merged = ref.read(10, BASE, 64, tag=2)
    ref.write(20, BASE)
    ref.notify(30, BASE // 64)
    late = ref.read(40, BASE, 64, tag=3)
    behind = ref.read(50, BASE + 512, 64, tag=4)
    ref.flush()
    assert late.state == "split" and behind.state == "split" and not behind.returned
    ref.fill(60, BASE)
    assert versions(early) == versions(merged) == [(1, 1)]
    assert not late.returned
    ref.fill(70, BASE)
    ref.fill(80, BASE + 512)
    assert versions(late) == [(1, 1)] and behind.status == SC
    assert ref.counters == {"hits": 0, "misses": 3, "merges": 1}


def test_notify_outside_window_has_no_effect():
    ref = make()
    ref.read(0, BASE, 64, tag=1)
    ref.notify(10, (BASE + PAGES * 4096) // 64)
    ref.read(20, BASE, 64, tag=2)
    ref.flush()
    assert ref.counters["hits"] == 1


def test_notify_while_disabled_still_takes_effect():
    ref = make(auto_fill=False)
    ref.read(0, BASE, 64, tag=1)
    ref.set_enable(10, False)
    ref.write(20, BASE)
    ref.notify(30, BASE // 64)
    ref.flush()
    assert ref.slices[0].entries[0].stale


# ----------------------------------------------------------------------------
# Merges, entries and victims
# ----------------------------------------------------------------------------

def test_four_readers_merge_and_the_fifth_waits():
    ref = make(auto_fill=False)
    readers = [ref.read(10 * i, BASE, 64, tag=i) for i in range(5)]
    other_slice = ref.read(60, BASE + 64, 64, tag=7)
    ref.flush()
    assert ref.counters == {"hits": 0, "misses": 2, "merges": 3}
    assert len(ref.slices[0].queue) == 1
    ref.fill(70, BASE + 64)
    assert other_slice.status == SC
    ref.fill(80, BASE)
    assert all(r.status == SC for r in readers)
    assert ref.counters["hits"] == 1


def test_a_set_whose_ways_all_wait_on_fills_stalls_the_slice():
    ref = make(auto_fill=False)
    step = 8 * 32 * 64
    for i in range(4):
        ref.read(10 * i, BASE + step * i, 64, tag=i)
    fifth = ref.read(50, BASE + step * 4, 64, tag=4)
    ref.flush()
    assert len(ref.outstanding) == 4 and fifth.state == "split"
    ref.fill(60, BASE + step * 2)
    assert len(ref.outstanding) == 4
    entry = [e for e in ref.slices[0].entries if e is not None and e.offset == 4 * 256][0]
    assert entry.way == 2


def test_victim_is_never_a_way_with_a_fill_outstanding():
    ref = make(auto_fill=False)
    step = 8 * 32 * 64
    ref.read(0, BASE, 64, tag=0)
    for i in range(1, 4):
        ref.read(10 * i, BASE + step * i, 64, tag=i)
        ref.fill(10 * i + 5, BASE + step * i)
    for i in range(4, 7):
        ref.read(10 * i, BASE + step * i, 64, tag=i)
    ref.flush()
    ways = [e.way for e in ref.slices[0].entries if e is not None]
    assert sorted(ways) == [0, 1, 2, 3]


def test_ninth_miss_in_a_slice_waits_for_an_entry():
    ref = make(auto_fill=False)
    for i in range(9):
        ref.read(10 * i, BASE + 512 * i, 64, tag=i)
    ref.flush()
    assert len(ref.outstanding) == 8 and len(ref.slices[0].queue) == 1
    ref.fill(100, BASE)
    assert len(ref.outstanding) == 8 and not ref.slices[0].queue


def test_reused_tag_waits_and_holds_requests_behind_it():
    ref = make(auto_fill=False)
    first = ref.read(0, BASE, 64, tag=5)
    second = ref.read(10, BASE + 64, 64, tag=5)
    third = ref.read(20, BASE + 128, 64, tag=6)
    ref.flush()
    assert second.state == third.state == "queued"
    ref.fill(30, BASE)
    assert first.status == SC and second.state == third.state == "split"


# ----------------------------------------------------------------------------
# Lookups back to back in one slice
# ----------------------------------------------------------------------------

# Requests that reach one slice together act in queue order, each seeing the
# writes of the one before, as the lookup pipeline's corrections provide

def test_read_behind_a_miss_of_its_line_merges():
    ref = make(auto_fill=False)
    first = ref.read(0, BASE, 32, tag=1)
    second = ref.read(0, BASE + 32, 32, tag=2)
    ref.flush()
    assert ref.counters == {"hits": 0, "misses": 1, "merges": 1}
    assert len(ref.outstanding) == 1
    ref.fill(10, BASE)
    assert first.status == second.status == SC
    assert versions(first) == versions(second) == [(0, 0)]


def test_read_behind_a_miss_that_evicts_its_line_misses():
    ref = make()
    step = 8 * 32 * 64
    for i in range(4):
        ref.read(10 * i, BASE + step * i, 64, tag=i)
    ref.flush()
    ref.read(50, BASE + step * 4, 32, tag=4)
    again = ref.read(50, BASE, 32, tag=5)
    ref.flush()
    assert ref.counters == {"hits": 0, "misses": 6, "merges": 0}
    assert again.status == SC and versions(again) == [(0, 0)]


def test_two_misses_in_a_row_take_two_ways():
    ref = make(auto_fill=False)
    step = 8 * 32 * 64
    ref.read(0, BASE, 32, tag=1)
    ref.read(0, BASE + step, 32, tag=2)
    ref.flush()
    ways = [e.way for e in ref.slices[0].entries if e is not None]
    assert sorted(ways) == [0, 1]


# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("domain", ["host", "core", "fab"])
def test_reset_drops_requests_in_flight_and_invalidates(domain):
    ref = make(auto_fill=False)
    done = ref.read(0, BASE + 64, 64, tag=1)
    ref.fill(5, BASE + 64)
    pending = ref.read(10, BASE, 64, tag=2)
    ref.reset(20, domain)
    assert done.state == "done" and pending.state == "dropped"
    if domain == "fab":
        assert ref.config == Config() and not ref.outstanding
        return
    assert ref.config.enable
    ref.fill(30, BASE)
    assert pending.beats == [] and not ref.outstanding
    ref.read(40, BASE + 64, 64, tag=2)
    ref.flush()
    assert ref.counters["hits"] == 0


def test_read_in_first_cycle_after_reset_completes():
    ref = make()
    ref.reset(0, "core")
    request = ref.read(1, BASE, 64, tag=1)
    ref.flush()
    assert request.status == SC


# ----------------------------------------------------------------------------
# Order checker
# ----------------------------------------------------------------------------

def test_checker_accepts_pieces_of_different_requests_interleaved():
    ref = make()
    first = ref.read(0, BASE, 512, tag=1)
    second = ref.read(10, BASE + 1024, 256, tag=2)
    OrderChecker(ref).check(interleave(ref, [second, first]))


def test_checker_rejects_a_beat_inside_another_piece():
    ref = make()
    first = ref.read(0, BASE, 128, tag=1)
    second = ref.read(10, BASE + 1024, 64, tag=2)
    beats = ref.expected(first)
    stream = beats[:2] + ref.expected(second) + beats[2:]
    with pytest.raises(AssertionError, match="inside a piece"):
        OrderChecker(ref).check(stream)


def test_checker_rejects_pieces_out_of_address_order():
    ref = make()
    request = ref.read(0, BASE, 256, tag=1)
    beats = ref.expected(request)
    with pytest.raises(AssertionError):
        OrderChecker(ref).check(beats[4:] + beats[:4])


def test_checker_rejects_a_stale_line():
    ref = make()
    ref.read(0, BASE, 64, tag=1)
    ref.write(10, BASE)
    ref.notify(20, BASE // 64)
    second = ref.read(30, BASE, 64, tag=2)
    stream = ref.stream()
    old = ref.dram.data(line_of(ref, BASE), 0)
    for beat in stream[-2:]:
        half = 0 if not beat.last else 32
        beat.data = old[half:half + 32]
    with pytest.raises(AssertionError, match="data differs"):
        OrderChecker(ref).check(stream)
    assert second.status == SC


def test_checker_rejects_a_missing_completion():
    ref = make()
    ref.read(0, BASE, 64, tag=1)
    ref.read(10, BASE + 64, 64, tag=2)
    with pytest.raises(AssertionError, match="sent 0 of"):
        OrderChecker(ref).check(ref.stream()[:2])


def test_checker_accepts_a_piece_finished_with_poison_at_reset():
    ref = make(auto_fill=False)
    request = ref.read(0, BASE, 256, tag=1)
    ref.fill(10, BASE)
    ref.fill(20, BASE + 64)
    ready = ref.expected(request)
    assert len(ready) == 4
    ref.reset(30, "core")
    tail = [Beat(**{**vars(b), "poison": True, "eop": i == 3, "last": i == 3})
            for i, b in enumerate(ready) if i >= 2]
    OrderChecker(ref).check(ready[:2] + tail)
    bad = [Beat(**{**vars(b), "poison": True}) for b in ready[2:]]
    with pytest.raises(AssertionError):
        OrderChecker(ref).check(ready[:2] + bad)


def test_checker_lets_a_dropped_tag_be_reused():
    ref = make(auto_fill=False)
    ref.read(0, BASE, 64, tag=1)
    ref.reset(10, "core")
    ref.auto_fill = True
    ref.read(20, BASE + 64, 64, tag=1)
    OrderChecker(ref).check(ref.stream())


# ----------------------------------------------------------------------------
# Directed cases from the protocol models
# ----------------------------------------------------------------------------

def test_cases_exist():
    assert CASES, "no directed cases in tests/cases"


@pytest.mark.parametrize("path", CASES, ids=[p.stem for p in CASES])
def test_case(path):
    cmb_ref.check_case(cmb_ref.load_case(path))


def test_notify_case_fails_under_the_rule_as_first_written(monkeypatch):
    monkeypatch.setattr(CmbRef, "notify_while_disabled", False)
    case = cmb_ref.load_case(ROOT / "tests" / "cases" / "protocol_notify_while_disabled.txt")
    with pytest.raises((AssertionError, ValueError)):
        cmb_ref.check_case(case)
