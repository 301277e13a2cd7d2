import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "model"))

import llc_model as llc


def page_lines(page):
    return [(page << 6) | set_index for set_index in range(llc.SETS)]


def pages_in_slice(slice_index, count, start=1):
    pages = [page for page in range(start, start + 1024) if llc.slice_of(page << 6) == slice_index]
    assert len(pages) >= count
    return pages[:count]


def line_data(line, version=0):
    return (line << 16 | version) * (1 | 1 << 300)


def only(answers, opcode):
    assert len(answers) == 1
    assert answers[0].opcode == opcode
    return answers[0]


def test_hash_keeps_a_page_in_one_slice():
    assert llc.slice_of(7 << 9) == 7
    assert llc.slice_of((1 | 1 << 24) << 9 | 5 << 6) == 5
    assert {llc.slice_of(page << 6) for page in range(8)} == set(range(llc.SLICES))

    rng = random.Random(1)
    for _ in range(500):
        page = rng.getrandbits(28)
        lines = page_lines(page)
        assert len({llc.slice_of(line) for line in lines}) == 1
        line = rng.choice(lines)
        slice_index = llc.slice_of(line)
        rebuilt = llc.line_address(slice_index, llc.tag_of(line), llc.set_of(line))
        assert rebuilt == line


def test_stream_predicts_by_lookahead_from_second_line():
    model = llc.ClusterLlc()
    page, other = pages_in_slice(3, 2)

    # Page other is written last, so its ways are the MRU ways of every set
    for line in page_lines(page) + page_lines(other):
        model.request(llc.WRITE, line, 1, 0, line_data(line))
        only(model.take_answers(), llc.WRITE_ACK)
    assert model.take_fabric_requests() == []

    for index, line in enumerate(page_lines(page)):
        model.request(llc.READ, line, 0, index % 32)
        answer = only(model.take_answers(), llc.READ_DATA)
        assert answer.data == line_data(line)
        if index == 0:
            assert answer.prediction == llc.MRU
            assert not answer.predicted_right
        else:
            assert answer.prediction == llc.LOOKAHEAD
            assert answer.predicted_right

    counters = model.counters(3)
    assert counters[llc.LOOKAHEAD_HITS] == 63
    assert counters[llc.REPLAYS] == 1
    assert counters[llc.MRU_HITS] == 0


def test_write_miss_then_read_needs_no_refill():
    model = llc.ClusterLlc()
    line = page_lines(pages_in_slice(5, 1)[0])[9]

    model.request(llc.WRITE, line, 2, 4, line_data(line, 1))
    only(model.take_answers(), llc.WRITE_ACK)
    model.request(llc.READ, line, 2, 5)
    answer = only(model.take_answers(), llc.READ_DATA)

    assert answer.data == line_data(line, 1)
    assert model.take_fabric_requests() == []
    counters = model.counters(5)
    assert counters[llc.MISSES] == 1
    assert counters[llc.HITS] == 1


def test_dirty_victim_is_written_back():
    model = llc.ClusterLlc()
    memory = llc.Memory()
    pages = pages_in_slice(1, llc.WAYS + 1)
    lines = [page_lines(page)[17] for page in pages]

    for index, line in enumerate(lines[:llc.WAYS]):
        model.request(llc.WRITE, line, 0, index, line_data(line, 2))
    assert len(model.take_answers()) == llc.WAYS
    assert model.take_fabric_requests() == []

    memory.lines[lines[-1]] = line_data(lines[-1], 7)
    model.request(llc.READ, lines[-1], 0, 20)
    requests = model.take_fabric_requests()
    assert [request.opcode for request in requests] == [llc.WRITEBACK, llc.REFILL_READ]
    writeback, refill = requests
    assert writeback.addr in lines[:llc.WAYS]
    assert writeback.data == line_data(writeback.addr, 2)
    assert writeback.id >> 3 == 1
    assert writeback.id >> 2 & 1 == llc.EVICT_KIND
    assert refill.addr == lines[-1]

    for request in requests:
        memory.serve(model, request)
    answer = only(model.take_answers(), llc.READ_DATA)
    assert answer.data == line_data(lines[-1], 7)
    assert model.counters(1)[llc.WRITEBACKS] == 1

    # The written-back line now comes back from the fabric
    model.request(llc.READ, writeback.addr, 0, 21)
    memory.drain(model)
    answer = only(model.take_answers(), llc.READ_DATA)
    assert answer.data == line_data(writeback.addr, 2)


def test_parity_injection_gives_error_and_no_writeback():
    model = llc.ClusterLlc()
    memory = llc.Memory()
    line = page_lines(pages_in_slice(6, 1)[0])[40]

    model.request(llc.CONFIG_WRITE, 6, 0, 1, 0xFF | 1 << 8 | 1 << 9)
    only(model.take_answers(), llc.CONFIG_ACK)
    model.request(llc.CONFIG_READ, 6, 0, 2)
    assert only(model.take_answers(), llc.CONFIG_DATA).data >> 9 & 1 == 1

    model.request(llc.WRITE, line, 0, 3, line_data(line, 1))
    only(model.take_answers(), llc.WRITE_ACK)
    model.request(llc.CONFIG_READ, 6, 0, 4)
    assert only(model.take_answers(), llc.CONFIG_DATA).data >> 9 & 1 == 0

    model.request(llc.READ, line, 0, 5)
    answer = only(model.take_answers(), llc.ERROR)
    assert answer.data == 0
    assert model.take_fabric_requests() == []
    assert model.counters(6)[llc.PARITY_ERRORS] == 1

    memory.lines[line] = line_data(line, 9)
    model.request(llc.READ, line, 0, 6)
    requests = model.take_fabric_requests()
    assert [request.opcode for request in requests] == [llc.REFILL_READ]
    memory.serve(model, requests[0])
    assert only(model.take_answers(), llc.READ_DATA).data == line_data(line, 9)


def test_walk_writes_back_dirty_lines_of_a_disabled_way():
    model = llc.ClusterLlc()
    memory = llc.Memory()
    page = pages_in_slice(2, 1)[0]
    dirty = page_lines(page)[3]
    clean = page_lines(page)[4]

    # Both lines go to way 0, the first invalid way of their sets
    model.request(llc.WRITE, dirty, 1, 1, line_data(dirty, 1))
    memory.lines[clean] = line_data(clean, 5)
    model.request(llc.READ, clean, 1, 2)
    memory.drain(model)
    model.take_answers()

    model.request(llc.CONFIG_WRITE, 2, 1, 3, 0xFE | 1 << 8)
    requests = model.take_fabric_requests()
    assert [(request.opcode, request.addr) for request in requests] == [(llc.WRITEBACK, dirty)]
    assert requests[0].data == line_data(dirty, 1)
    only(model.take_answers(), llc.CONFIG_ACK)

    memory.serve(model, requests[0])
    model.take_answers()
    model.request(llc.READ, dirty, 1, 4)
    model.request(llc.READ, clean, 1, 5)
    requests = model.take_fabric_requests()
    assert [(request.opcode, request.addr) for request in requests] == [
        (llc.REFILL_READ, dirty), (llc.REFILL_READ, clean)]
    for request in requests:
        memory.serve(model, request)
    answers = model.take_answers()
    assert [answer.data for answer in answers] == [line_data(dirty, 1), line_data(clean, 5)]
    assert model.counters(2)[llc.WRITEBACKS] == 1


def test_held_request_still_finds_its_own_lookahead_entry():
    model = llc.ClusterLlc()
    memory = llc.Memory()
    page, other, third = pages_in_slice(4, 3)
    stream = page_lines(page)[:4]

    for line in stream + page_lines(other)[:4]:
        model.request(llc.WRITE, line, 1, 0, line_data(line))
    model.take_answers()

    model.request(llc.READ, stream[0], 0, 1)
    model.request(llc.READ, stream[1], 0, 2)

    # A miss of core 2 in set 2 holds core 0's read of set 2 with its probe pending
    model.request(llc.READ, page_lines(third)[2], 2, 3)
    model.request(llc.READ, stream[2], 0, 4)
    model.request(llc.READ, stream[3], 0, 5)
    answers = model.take_answers()
    assert [answer.id for answer in answers] == [1, 2]
    assert len(model.slices[4].queue) == 2

    memory.drain(model)
    answers = {answer.id: answer for answer in model.take_answers()}
    assert set(answers) == {3, 4, 5}
    for index in (4, 5):
        assert answers[index].prediction == llc.LOOKAHEAD
        assert answers[index].predicted_right
        assert answers[index].data == line_data(stream[index - 2])


def test_configuration_read_layout():
    model = llc.ClusterLlc()
    line = page_lines(pages_in_slice(0, 1)[0])[0]
    model.request(llc.WRITE, line, 0, 1, line_data(line))
    model.request(llc.READ, line, 0, 2)
    model.request(llc.CONFIG_WRITE, 0, 0, 3, 0x5A)
    model.request(llc.CONFIG_READ, 0, 0, 4)
    data = model.take_answers()[-1].data

    assert data & 0x3FF == 0x5A
    assert data >> 10 & (1 << 22) - 1 == 0
    counter = [data >> (32 + 24 * index) & llc.COUNTER_MASK for index in range(llc.COUNTERS)]
    assert counter[llc.ACCESSES] == 2
    assert counter[llc.HITS] == 1
    assert counter[llc.MRU_HITS] == 1
    assert counter[llc.MISSES] == 1
    assert data >> 248 == 0


def test_random_traffic_returns_the_last_write():
    rng = random.Random(2)
    model = llc.ClusterLlc(fb_lines=2)
    memory = llc.Memory()
    pages = pages_in_slice(7, 10)
    lines = [page_lines(page)[set_index] for page in pages for set_index in (5, 6, 63)]
    latest = {}
    expected = {}
    pending = []

    for number in range(3000):
        choice = rng.random()
        source = rng.randrange(llc.CORES)
        key = next((source, id) for id in range(32) if (source, id) not in expected)
        if choice < 0.02:
            enable = rng.choice([0xFF, 0xF0, 0x0F, 0x81, 0x00])
            model.request(llc.CONFIG_WRITE, 7, *key, enable | 1 << 8)
            expected[key] = (llc.CONFIG_ACK, None)
        elif choice < 0.5:
            line = rng.choice(lines)
            latest[line] = line_data(line, number)
            model.request(llc.WRITE, line, *key, latest[line])
            expected[key] = (llc.WRITE_ACK, None)
        else:
            line = rng.choice(lines)
            model.request(llc.READ, line, *key)
            expected[key] = (llc.READ_DATA, latest.get(line, 0))

        pending += model.take_fabric_requests()
        while pending and rng.random() < 0.6:
            memory.serve(model, pending.pop(rng.randrange(len(pending))))
            pending += model.take_fabric_requests()

        for answer in model.take_answers():
            opcode, data = expected.pop((answer.src, answer.id))
            assert answer.opcode == opcode
            if data is not None:
                assert answer.data == data

    while pending:
        memory.serve(model, pending.pop(rng.randrange(len(pending))))
        pending += model.take_fabric_requests()
    for answer in model.take_answers():
        opcode, data = expected.pop((answer.src, answer.id))
        assert answer.opcode == opcode
    assert expected == {}


def test_write_leaves_its_cores_lookahead_entry():
    model = llc.ClusterLlc()
    page, other = pages_in_slice(0, 2)
    stream = page_lines(page)[10:12]
    elsewhere = page_lines(other)[40]
    for line in stream:
        model.request(llc.WRITE, line, 1, 0, line_data(line))
    model.take_answers()

    model.request(llc.READ, stream[0], 0, 1)
    model.request(llc.WRITE, elsewhere, 0, 2, line_data(elsewhere))
    model.request(llc.READ, stream[1], 0, 3)
    answer = model.take_answers()[-1]
    assert answer.prediction == llc.LOOKAHEAD
    assert answer.predicted_right


def test_read_in_set_63_leaves_its_cores_lookahead_entry():
    model = llc.ClusterLlc()
    page, other = pages_in_slice(0, 2)
    stream = page_lines(page)[10:12]
    last = page_lines(other)[63]
    for line in stream + [last]:
        model.request(llc.WRITE, line, 1, 0, line_data(line))
    model.take_answers()

    model.request(llc.READ, stream[0], 0, 1)
    model.request(llc.READ, last, 0, 2)
    model.request(llc.READ, stream[1], 0, 3)
    answer = model.take_answers()[-1]
    assert answer.prediction == llc.LOOKAHEAD
    assert answer.predicted_right


def test_cancelled_probe_leaves_its_cores_lookahead_entry():
    model = llc.ClusterLlc(fb_lines=2)
    memory = llc.Memory()
    page, other = pages_in_slice(4, 2)
    lines = page_lines(page)
    for line in (lines[0], lines[1], lines[5], lines[6]):
        model.request(llc.WRITE, line, 1, 0, line_data(line))
    model.take_answers()

    # Core 0's entry points at line 1
    model.request(llc.READ, lines[0], 0, 1)

    # Misses in sets 5 and 6 hold core 0's read of set 5 with its probe of set 6 pending
    model.request(llc.READ, page_lines(other)[5], 2, 2)
    model.request(llc.READ, page_lines(other)[6], 2, 3)
    model.request(llc.READ, lines[5], 0, 4)
    refill_5, refill_6 = model.take_fabric_requests()

    # The fill of set 6 cancels the probe result before the read issues
    memory.serve(model, refill_6)
    memory.serve(model, refill_5)
    model.request(llc.READ, lines[1], 0, 5)
    answers = {answer.id: answer for answer in model.take_answers()}
    assert set(answers) == {1, 2, 3, 4, 5}
    assert answers[5].prediction == llc.LOOKAHEAD
    assert answers[5].predicted_right


def test_write_hit_on_dirty_line_keeps_pending_parity_injection():
    model = llc.ClusterLlc()
    memory = llc.Memory()
    page = pages_in_slice(6, 1)[0]
    clean, dirty = page_lines(page)[20:22]
    model.request(llc.WRITE, dirty, 0, 1, line_data(dirty, 1))
    model.request(llc.READ, clean, 0, 2)
    memory.drain(model)
    model.take_answers()

    model.request(llc.CONFIG_WRITE, 6, 0, 3, 0xFF | 1 << 8 | 1 << 9)
    model.request(llc.WRITE, dirty, 0, 4, line_data(dirty, 2))
    model.request(llc.CONFIG_READ, 6, 0, 5)
    assert model.take_answers()[-1].data >> 9 & 1 == 1
    model.request(llc.READ, dirty, 0, 6)
    assert only(model.take_answers(), llc.READ_DATA).data == line_data(dirty, 2)

    # A write hit on a clean line writes its tag and takes the injection
    model.request(llc.WRITE, clean, 0, 7, line_data(clean, 3))
    model.request(llc.CONFIG_READ, 6, 0, 8)
    assert model.take_answers()[-1].data >> 9 & 1 == 0
    model.request(llc.READ, clean, 0, 9)
    only(model.take_answers(), llc.ERROR)


def test_write_hit_on_dirty_line_keeps_lookahead_entries():
    model = llc.ClusterLlc()
    page = pages_in_slice(6, 1)[0]
    stream = page_lines(page)[20:22]
    for line in stream:
        model.request(llc.WRITE, line, 1, 0, line_data(line))
    model.take_answers()

    model.request(llc.READ, stream[0], 0, 1)
    model.request(llc.WRITE, stream[1], 1, 2, line_data(stream[1], 1))
    model.request(llc.READ, stream[1], 0, 3)
    answer = model.take_answers()[-1]
    assert answer.data == line_data(stream[1], 1)
    assert answer.prediction == llc.LOOKAHEAD
    assert answer.predicted_right


def test_write_takes_the_extra_fill_entry_while_a_read_miss_is_outstanding():
    model = llc.ClusterLlc(fb_lines=1)
    memory = llc.Memory()
    lines = page_lines(pages_in_slice(3, 1)[0])

    model.request(llc.READ, lines[5], 0, 1)
    model.request(llc.WRITE, lines[6], 0, 2, line_data(lines[6]))
    model.request(llc.READ, lines[7], 0, 3)
    assert [answer.id for answer in model.take_answers()] == [2]
    assert len(model.slices[3].queue) == 1

    memory.drain(model)
    assert [answer.id for answer in model.take_answers()] == [1, 3]


def test_pass_through_write_takes_the_extra_fill_entry_first():
    model = llc.ClusterLlc(fb_lines=2)
    lines = page_lines(pages_in_slice(3, 1)[0])
    model.request(llc.CONFIG_WRITE, 3, 0, 1, 1 << 8)
    only(model.take_answers(), llc.CONFIG_ACK)

    model.request(llc.WRITE, lines[5], 0, 2, line_data(lines[5]))
    model.request(llc.READ, lines[6], 0, 3)
    model.request(llc.READ, lines[7], 0, 4)
    requests = model.take_fabric_requests()
    assert [(request.opcode, request.addr, request.id & 7) for request in requests] == [
        (llc.WRITEBACK, lines[5], llc.EVICT_KIND << 2),
        (llc.REFILL_READ, lines[6], 0),
        (llc.REFILL_READ, lines[7], 1)]


def test_walk_counts_a_bad_parity_entry_of_a_disabled_way():
    model = llc.ClusterLlc()
    line = page_lines(pages_in_slice(2, 1)[0])[8]
    model.request(llc.CONFIG_WRITE, 2, 0, 1, 0xFF | 1 << 8 | 1 << 9)
    model.request(llc.WRITE, line, 0, 2, line_data(line))
    model.take_answers()

    model.request(llc.CONFIG_WRITE, 2, 0, 3, 0xFE | 1 << 8)
    only(model.take_answers(), llc.CONFIG_ACK)
    assert model.take_fabric_requests() == []
    counters = model.counters(2)
    assert counters[llc.PARITY_ERRORS] == 1
    assert counters[llc.WRITEBACKS] == 0


def test_victim_is_the_lowest_invalid_enabled_way():
    model = llc.ClusterLlc()
    lines = [page_lines(page)[30] for page in pages_in_slice(5, 3)]
    model.request(llc.CONFIG_WRITE, 5, 0, 1, 0xF4 | 1 << 8)
    model.request(llc.WRITE, lines[0], 0, 2, line_data(lines[0]))
    model.request(llc.WRITE, lines[1], 0, 3, line_data(lines[1]))
    model.request(llc.CONFIG_WRITE, 5, 0, 4, 0xFF | 1 << 8)
    model.request(llc.WRITE, lines[2], 0, 5, line_data(lines[2]))
    model.take_answers()

    hit_ways = []
    for index, line in enumerate(lines):
        model.request(llc.READ, line, 0, 6 + index)
        hit_ways.append(only(model.take_answers(), llc.READ_DATA).hit_way)
    assert hit_ways == [2, 4, 0]
