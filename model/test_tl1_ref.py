"""Directed cases for the slice reference model"""

import pytest

from tl1_ref import ProtocolError, Slice, pack

ALL = 0xF


def va(set_index, tag, vpn=None):
    """Virtual address of a line: tag is VA[47:13], or vpn and tag VA[15:13]."""
    if vpn is not None:
        tag = (vpn << 3) | tag
    return (tag << 13) | (set_index << 7)


def line_of(ppn, address):
    return (ppn << 9) | ((address >> 7) & 0x1FF)


class Bench:
    """MMU page table and L2 memory around one slice."""

    def __init__(self, enable=True):
        self.slice = Slice()
        if enable:
            self.slice.set_enable(1)
        self.pages = {}
        self.memory = {}
        self.mmu_done = 0
        self.l2_done = 0

    def map(self, asid, address, ppn):
        self.pages[(asid, address >> 16)] = ppn

    def data(self, pa_line):
        version = self.memory.get(pa_line, 0)
        return [(pa_line << 32) | (version << 8) | k for k in range(4)]

    def expect(self, pa_line, mask=ALL):
        return pack(self.data(pa_line), mask)

    def answer_mmu(self, fault=False):
        vpn, asid = self.slice.mmu_requests[self.mmu_done]
        self.mmu_done += 1
        if fault or (asid, vpn) not in self.pages:
            self.slice.mmu_response(fault=True)
        else:
            self.slice.mmu_response(ppn=self.pages[(asid, vpn)])

    def fill(self, data=None):
        pa_line, _ = self.slice.l2_requests[self.l2_done]
        self.l2_done += 1
        self.slice.l2_fill(pack(data or self.data(pa_line), ALL))

    def serve(self):
        while self.mmu_done < len(self.slice.mmu_requests) or self.l2_done < len(self.slice.l2_requests):
            if self.mmu_done < len(self.slice.mmu_requests):
                self.answer_mmu()
            else:
                self.fill()

    def change(self, pa_line):
        self.memory[pa_line] = self.memory.get(pa_line, 0) + 1
        self.slice.l2_invalidate(pa_line)

    def l2_reset(self, changed=()):
        for pa_line in changed:
            self.memory[pa_line] = self.memory.get(pa_line, 0) + 1
        self.slice.l2_reset()
        self.l2_done = len(self.slice.l2_requests)
        self.slice.l2_link_up()

    def core_reset(self, enable=True):
        self.slice.core_reset()
        self.mmu_done = len(self.slice.mmu_requests)
        self.l2_done = len(self.slice.l2_requests)
        if enable:
            self.slice.set_enable(1)

    def read(self, address, asid=1, mask=ALL):
        self.slice.read(address, asid, mask)

    def requests(self, pa_line):
        return [line for line, _ in self.slice.l2_requests].count(pa_line)

    @property
    def responses(self):
        return self.slice.responses


def fill_set(bench, set_index, pages, asid=1, ppn=0x100):
    """Make one line of each page resident in one set and return their PA lines.

    Successive lines use successive reverse-map indexes, so none evicts another's entry.
    """
    lines = []
    for number, page in enumerate(pages):
        address = va(set_index, number % 4, vpn=page)
        bench.map(asid, address, ppn + number)
        bench.read(address, asid)
        bench.serve()
        lines.append(line_of(ppn + number, address))
    return lines


# Review findings

def test_miss_then_same_set():
    bench = Bench()
    a = va(5, 0, vpn=1)
    bench.map(1, a, 0x10)
    bench.read(a)
    bench.read(a)
    bench.read(va(5, 0, vpn=2))
    bench.map(1, va(5, 0, vpn=2), 0x11)
    bench.serve()
    assert bench.responses[0] == bench.responses[1] == (bench.expect(line_of(0x10, a)), ALL, False)
    assert [line for line, _ in bench.slice.l2_requests].count(line_of(0x10, a)) == 1


def test_every_resident_line_found_by_invalidation():
    bench = Bench()
    lines = fill_set(bench, 9, [1, 2, 3, 4, 5])
    requests = len(bench.slice.l2_requests)
    for pa_line in lines:
        bench.change(pa_line)
    for number, page in enumerate([1, 2, 3, 4, 5]):
        bench.read(va(9, number % 4, vpn=page))
        bench.serve()
        assert bench.responses[-1] == (bench.expect(lines[number]), ALL, False)
    assert len(bench.slice.l2_requests) == requests + 5


@pytest.mark.parametrize("cause", ["fault", "l2_reset"])
def test_poison_is_per_sector(cause):
    bench = Bench()
    a = va(3, 0, vpn=7)
    bench.read(a, mask=0b0001)
    bench.read(a, mask=0b0010)
    bench.read(a, mask=0b0001)
    pa_line = line_of(0x20, a)
    if cause == "fault":
        bench.answer_mmu(fault=True)
        bench.map(1, a, 0x20)
        bench.serve()
        second = (bench.expect(pa_line, 0b0010), 0b0010, False)
    else:
        bench.map(1, a, 0x20)
        bench.answer_mmu()
        bench.l2_reset()
        second = (0, 0b0010, True)
    assert bench.responses == [(0, 0b0001, True), second, (0, 0b0001, True)]


def test_l2_reset_clears_resident_lines():
    bench = Bench()
    [pa_line] = fill_set(bench, 4, [1])
    bench.l2_reset(changed=[pa_line])
    bench.read(va(4, 0, vpn=1))
    bench.serve()
    assert bench.responses[-1] == (bench.expect(pa_line), ALL, False)
    assert bench.slice.l2_requests[-1][0] == pa_line


def test_old_messages_refused_after_reset():
    bench = Bench()
    bench.read(va(1, 0, vpn=3))
    bench.slice.core_reset()
    with pytest.raises(ProtocolError):
        bench.slice.mmu_response(ppn=0x30)
    bench.map(1, va(1, 0, vpn=3), 0x30)
    bench.read(va(1, 0, vpn=3))
    bench.answer_mmu()
    bench.slice.l2_reset()
    with pytest.raises(ProtocolError):
        bench.slice.l2_fill(0)
    with pytest.raises(ProtocolError):
        bench.slice.l2_invalidate(line_of(0x30, va(1, 0, vpn=3)))


def test_asid_flush_drops_translations():
    bench = Bench()
    a = va(2, 0, vpn=9)
    [old] = fill_set(bench, 2, [9], asid=5, ppn=0x40)
    bench.map(5, a, 0x41)
    bench.slice.flush_asid(5)
    bench.read(a, asid=5)
    bench.serve()
    assert bench.slice.mmu_requests[-1] == (9, 5)
    assert bench.responses[-1] == (bench.expect(line_of(0x41, a)), ALL, False)
    assert old != line_of(0x41, a)


def test_invalidation_after_sector_miss():
    bench = Bench()
    a = va(6, 0, vpn=2)
    bench.map(1, a, 0x50)
    bench.read(a, mask=0b0001)
    bench.serve()
    bench.read(a, mask=0b0010)
    bench.serve()
    pa_line = line_of(0x50, a)
    bench.change(pa_line)
    bench.read(a, mask=0b0001)
    bench.serve()
    assert bench.responses[-1] == (bench.expect(pa_line, 0b0001), 0b0001, False)
    assert len(bench.slice.l2_requests) == 3


def test_cancelled_fill_is_still_installed():
    bench = Bench()
    a = va(7, 0, vpn=4)
    bench.map(1, a, 0x60)
    pa_line = line_of(0x60, a)
    bench.read(a)
    bench.answer_mmu()
    bench.read(a)
    old = bench.data(pa_line)
    bench.change(pa_line)
    bench.fill(old)
    assert bench.responses == [(pack(old, ALL), ALL, False)] * 2
    bench.read(a)
    bench.serve()
    assert bench.responses[-1] == (bench.expect(pa_line), ALL, False)


def test_clear_of_replaced_line_spares_new_line():
    bench = Bench()
    lines = fill_set(bench, 8, [1, 2, 3, 4])
    y = va(8, 0, vpn=5)
    bench.map(1, y, 0x70)
    bench.read(y)
    bench.change(lines[0])
    bench.serve()
    bench.read(y)
    bench.serve()
    assert bench.responses[-2] == bench.responses[-1] == (bench.expect(line_of(0x70, y)), ALL, False)
    assert [line for line, _ in bench.slice.l2_requests].count(line_of(0x70, y)) == 1


# Second review of the plan

def test_case1_victim_entry_not_cleared_blindly():
    bench = Bench()
    set_index = 5
    v, u, w = va(set_index, 0, vpn=1), va(set_index, 0, vpn=2), va(set_index, 1, vpn=3)
    x, b = va(set_index, 0, vpn=4), va(set_index, 1, vpn=5)
    for number, address in enumerate((v, u, w)):
        bench.map(1, address, 0x80 + number)
        bench.read(address)
        bench.serve()
    bench.read(x)
    bench.read(b)
    assert [bench.slice.tags[set_index][way][0] for way in (0, 3)] == [b >> 13, x >> 13]
    bench.map(1, x, 0x84)
    bench.map(1, b, 0x85)
    bench.serve()
    x_line = line_of(0x84, x)
    bench.change(x_line)
    bench.read(x)
    bench.serve()
    assert bench.responses[-1] == (bench.expect(x_line), ALL, False)
    assert [line for line, _ in bench.slice.l2_requests].count(x_line) == 2


def test_case2_new_line_after_late_link():
    bench = Bench()
    set_index = 11
    addresses = [va(set_index, n % 4, vpn=n) for n in (0, 1, 2, 3, 5)]
    for number, address in enumerate(addresses):
        bench.map(1, address, 0x90 + number)
    for address in addresses:
        bench.read(address)
    assert bench.slice.tags[set_index][0][0] == addresses[4] >> 13
    bench.serve()
    e_line = line_of(0x94, addresses[4])
    bench.change(e_line)
    bench.read(addresses[4])
    bench.serve()
    assert bench.responses[-1] == (bench.expect(e_line), ALL, False)
    assert [line for line, _ in bench.slice.l2_requests].count(e_line) == 2


def test_case3_translation_survives_l2_reset():
    bench = Bench()
    a = va(12, 0, vpn=6)
    bench.map(1, a, 0xA0)
    bench.read(a)
    bench.l2_reset()
    bench.serve()
    assert bench.responses == [(bench.expect(line_of(0xA0, a)), ALL, False)]


def test_case4_third_request_hits_first_line():
    bench = Bench()
    a, b = va(5, 0x1234), va(6, 0x1234)
    bench.map(1, a, 0xB0)
    bench.read(a)
    bench.read(b)
    bench.read(a)
    bench.serve()
    assert bench.responses[0] == bench.responses[2] == (bench.expect(line_of(0xB0, a)), ALL, False)
    assert bench.responses[1] == (bench.expect(line_of(0xB0, b)), ALL, False)
    assert len(bench.slice.l2_requests) == 2


# Model counterexamples

def test_sector_miss_does_not_keep_invalidated_sectors():
    bench = Bench()
    a = va(13, 0, vpn=2)
    bench.map(1, a, 0xC0)
    bench.read(a, mask=0b0001)
    bench.serve()
    bench.read(a, mask=0b0010)
    pa_line = line_of(0xC0, a)
    bench.change(pa_line)
    bench.serve()
    bench.read(a, mask=0b0001)
    bench.serve()
    assert bench.responses[-1] == (bench.expect(pa_line, 0b0001), 0b0001, False)


def test_sector_miss_behind_faulted_new_line_maps_its_line():
    bench = Bench()
    r1, r2 = va(14, 0, vpn=1), va(14, 0, vpn=2)
    bench.map(1, r1, 0xD0)
    bench.read(r1, mask=0b0001)
    bench.l2_reset()
    bench.read(r2, mask=0b0001)
    bench.answer_mmu()
    bench.fill()
    bench.answer_mmu(fault=True)
    bench.map(1, r2, 0xD1)
    bench.read(r2, mask=0b0011)
    bench.serve()
    assert bench.responses[1] == (0, 0b0001, True)
    r2_line = line_of(0xD1, r2)
    bench.change(r2_line)
    bench.read(r2, mask=0b0011)
    bench.serve()
    assert bench.responses[-1] == (bench.expect(r2_line, 0b0011), 0b0011, False)


def test_synonym_keeps_entry_after_victim_reuse():
    bench = Bench()
    set_index = 15
    first, second, third = va(set_index, 0, vpn=1), va(set_index, 0, vpn=5), va(set_index, 1, vpn=6)
    fill_set(bench, set_index, [1, 2, 3, 4], ppn=0xE0)
    bench.read(va(set_index, 1, vpn=2))
    bench.read(second, mask=0b0001)
    bench.read(third, mask=0b0001)
    assert [bench.slice.tags[set_index][way][0] for way in (0, 2)] == [third >> 13, second >> 13]
    bench.map(1, second, 0xE0)
    bench.map(1, third, 0xE8)
    bench.serve()
    pa_line = line_of(0xE0, first)
    bench.change(pa_line)
    bench.read(second, mask=0b0001)
    bench.serve()
    assert bench.responses[-1] == (bench.expect(pa_line, 0b0001), 0b0001, False)


def test_read_after_core_reset_has_no_error():
    bench = Bench()
    bench.read(va(16, 0, vpn=1))
    bench.slice.core_reset()
    bench.mmu_done = len(bench.slice.mmu_requests)
    a = va(16, 0, vpn=2)
    bench.map(1, a, 0xF0)
    bench.read(a)
    bench.serve()
    assert bench.responses == [(bench.expect(line_of(0xF0, a)), ALL, False)]


# Allocation enable after a core reset

def test_reads_after_power_on_do_not_allocate():
    bench = Bench(enable=False)
    a = va(3, 0, vpn=1)
    bench.map(1, a, 0x20)
    pa_line = line_of(0x20, a)
    for _ in range(2):
        bench.read(a)
        bench.serve()
    assert bench.requests(pa_line) == 2
    bench.slice.set_enable(1)
    for _ in range(2):
        bench.read(a)
        bench.serve()
    assert bench.requests(pa_line) == 3
    assert bench.responses == [(bench.expect(pa_line), ALL, False)] * 4


def test_line_allocated_before_core_reset_misses_after_enable():
    bench = Bench()
    [pa_line] = fill_set(bench, 7, [1])
    bench.core_reset(enable=False)
    bench.read(va(7, 0, vpn=1))
    bench.serve()
    assert bench.requests(pa_line) == 2
    bench.slice.set_enable(1)
    for _ in range(2):
        bench.read(va(7, 0, vpn=1))
        bench.serve()
    assert bench.requests(pa_line) == 3


def test_core_reset_in_mid_traffic_clears_enable():
    bench = Bench()
    a = va(8, 1, vpn=2)
    b = va(8, 2, vpn=2)
    bench.map(1, a, 0x30)
    bench.read(a)
    bench.answer_mmu()
    bench.core_reset(enable=False)
    for _ in range(2):
        bench.read(b)
        bench.serve()
    assert bench.requests(line_of(0x30, b)) == 2
    assert len(bench.responses) == 2


@pytest.mark.parametrize("enable", [0, 1])
def test_l2_reset_keeps_enable(enable):
    bench = Bench()
    a = va(9, 3, vpn=4)
    bench.map(1, a, 0x40)
    bench.slice.set_enable(enable)
    bench.l2_reset()
    for _ in range(2):
        bench.read(a)
        bench.serve()
    assert bench.requests(line_of(0x40, a)) == 2 - enable
