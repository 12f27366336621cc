"""Slice reference model"""

from collections import deque

WAYS = 4
SETS = 64
SECTORS = 4
SECTOR_BITS = 256
SECTOR_MASK = (1 << SECTOR_BITS) - 1
MMU_CREDITS = 2


class ProtocolError(Exception):
    """An event that the slice's state does not expect."""


def split_va(va):
    return (va >> 7) & 0x3F, va >> 13, va >> 16


def sectors_of(mask):
    return [k for k in range(SECTORS) if mask >> k & 1]


def pack(sectors, mask):
    data = 0
    for k in sectors_of(mask):
        data |= (sectors[k] & SECTOR_MASK) << (SECTOR_BITS * k)
    return data


def unpack(data):
    return [(data >> (SECTOR_BITS * k)) & SECTOR_MASK for k in range(SECTORS)]


class Miss:
    def __init__(self, va, asid, set_index, way, mask, alloc):
        self.va = va
        self.asid = asid
        self.set = set_index
        self.way = way
        self.mask = mask
        self.alloc = alloc
        self.pa_line = None
        self.state = "queued"
        self.fill = None


# Every call is one event at a port, taken in the order given. Reads are probed,
# misses issued and responses retired as early as the events allow, so give an
# invalidation of a missed line only after its L2 request has been seen. The
# reverse-map macros read as zero after power-up. Link credits and cycle timing
# are left to the link checks of the testbench.
class Slice:
    def __init__(self, tlb_entries=16):
        self.tlb_entries = tlb_entries
        self.rmap = [[(False, 0, 0)] * 256 for _ in range(2)]
        self.banks = [[[0] * SECTORS for _ in range(WAYS)] for _ in range(SETS)]
        self.tags = [[(0, 0)] * WAYS for _ in range(SETS)]
        self.responses = []
        self.mmu_requests = []
        self.l2_requests = []
        self.core_reset()

    # Resets

    def core_reset(self):
        self.valid = [[0] * WAYS for _ in range(SETS)]
        self.poison = [[0] * WAYS for _ in range(SETS)]
        self.link = [[None] * WAYS for _ in range(SETS)]
        self.lru = [0] * SETS
        self.tlb = [None] * self.tlb_entries
        self.tlb_next = 0
        self.enable = False
        self.inbox = deque()
        self.retire_queue = deque()
        self.issue_queue = deque()
        self.mmu_wait = deque()
        self.l2_wait = deque()
        self.l2_up = True

    def l2_reset(self):
        """L2 link drop seen by the core: lost requests retire with an error."""
        self.valid = [[0] * WAYS for _ in range(SETS)]
        for entry in self.retire_queue:
            if entry[0] == "miss" and entry[1].state in ("sent", "filled"):
                entry[1].state = "error"
        self.l2_wait.clear()
        self.l2_up = False
        self._run()

    def l2_link_up(self):
        self.l2_up = True
        self._run()

    # Request port

    def read(self, va, asid, mask=0xF):
        self.inbox.append(("read", va, asid, mask or 0xF))
        self._run()

    def set_enable(self, enable):
        self.inbox.append(("enable", enable))
        self._run()

    def flush_all(self):
        self.inbox.append(("flush", None))
        self._run()

    def flush_asid(self, asid):
        self.inbox.append(("flush", asid))
        self._run()

    # MMU and L2 ports

    def mmu_response(self, ppn=None, fault=False):
        if not self.mmu_wait:
            raise ProtocolError("MMU response without a request")
        miss = self.mmu_wait.popleft()
        if fault:
            miss.state = "error"
        else:
            self._tlb_write(miss.asid, miss.va >> 16, ppn)
            miss.pa_line = (ppn << 9) | ((miss.va >> 7) & 0x1FF)
            miss.state = "translated"
        self._run()

    def l2_fill(self, data):
        if not self.l2_up or not self.l2_wait:
            raise ProtocolError("fill without an L2 request")
        miss = self.l2_wait.popleft()
        miss.fill = unpack(data)
        miss.state = "filled"
        self._run()

    def l2_invalidate(self, pa_line):
        if not self.l2_up:
            raise ProtocolError("invalidation while the L2 link is down")
        index, tag = pa_line & 0xFF, pa_line >> 8
        for macro in range(2):
            valid, entry_tag, way = self.rmap[macro][index]
            if valid and entry_tag == tag and self._points(index & 0x3F, way, macro, index):
                self._kill(index & 0x3F, way)
        self._run()

    # Scheduling

    def _run(self):
        progress = True
        while progress:
            progress = self._take() | self._issue() | self._retire()

    def _take(self):
        if not self.inbox:
            return False
        event = self.inbox[0]
        if event[0] == "read":
            self._probe(*event[1:])
        elif event[0] == "enable":
            self.enable = bool(event[1] & 1)
        else:
            if self.issue_queue or self.mmu_wait:
                return False
            self._flush(event[1])
        self.inbox.popleft()
        return True

    def _flush(self, asid):
        for index, entry in enumerate(self.tlb):
            if entry and (asid is None or entry[0] == asid):
                self.tlb[index] = None
        for set_index in range(SETS):
            for way in range(WAYS):
                if asid is None or self.tags[set_index][way][1] == asid:
                    self.valid[set_index][way] = 0
                    self.link[set_index][way] = None

    # Probe

    def _probe(self, va, asid, mask):
        set_index, tag, _ = split_va(va)
        if not self.enable:
            miss = Miss(va, asid, set_index, 0, mask, False)
            self._queue_miss(miss)
            return
        ways = self.valid[set_index]
        present = [w for w in range(WAYS) if ways[w] and self.tags[set_index][w] == (tag, asid)]
        if present:
            way = present[0]
            self._touch(set_index, way)
            if ways[way] & mask == mask:
                self.retire_queue.append(("hit", set_index, way, mask))
                return
            ways[way] |= mask
        else:
            empty = [w for w in range(WAYS) if not ways[w]]
            way = empty[0] if empty else self._victim(set_index)
            self._touch(set_index, way)
            self.tags[set_index][way] = (tag, asid)
            ways[way] = mask
            self.link[set_index][way] = None
        self._queue_miss(Miss(va, asid, set_index, way, mask, True))

    def _queue_miss(self, miss):
        self.issue_queue.append(miss)
        self.retire_queue.append(("miss", miss))

    # Pseudo-LRU: bit 0 picks the pair, bit 1 the way of pair 0-1, bit 2 of pair 2-3

    def _victim(self, set_index):
        bits = self.lru[set_index]
        if bits & 1:
            return 3 if bits & 4 else 2
        return 1 if bits & 2 else 0

    def _touch(self, set_index, way):
        bits = self.lru[set_index]
        if way < 2:
            bits = (bits | 1) & ~2 | (0 if way else 2)
        else:
            bits = (bits & ~1) & ~4 | (0 if way == 3 else 4)
        self.lru[set_index] = bits

    # Issue

    def _issue(self):
        if not self.issue_queue:
            return False
        miss = self.issue_queue[0]
        if miss.state == "queued":
            vpn = miss.va >> 16
            hit = next((e for e in self.tlb if e and e[0] == miss.asid and e[1] == vpn), None)
            if hit is None:
                if miss in self.mmu_wait:
                    return False
                self.mmu_requests.append((vpn, miss.asid))
                self.mmu_wait.append(miss)
                return False
            miss.pa_line = (hit[2] << 9) | ((miss.va >> 7) & 0x1FF)
            miss.state = "translated"
        if miss.state == "translated":
            if miss.alloc:
                self._sequence(miss)
            miss.state = "mapped"
        if miss.state == "mapped":
            if not self.l2_up:
                return False
            self.l2_requests.append((miss.pa_line, miss.mask))
            self.l2_wait.append(miss)
            miss.state = "sent"
        self.issue_queue.popleft()
        return True

    def _tlb_write(self, asid, vpn, ppn):
        free = [i for i, e in enumerate(self.tlb) if e is None]
        if free:
            index = free[0]
        else:
            index = self.tlb_next
            self.tlb_next = (self.tlb_next + 1) % self.tlb_entries
        self.tlb[index] = (asid, vpn, ppn)

    # Reverse map

    def _points(self, set_index, way, macro, index):
        return self.link[set_index][way] == (macro, index >> 6)

    def _kill(self, set_index, way):
        self.valid[set_index][way] = 0
        self.link[set_index][way] = None

    def _sequence(self, miss):
        index, tag = miss.pa_line & 0xFF, miss.pa_line >> 8
        set_index, way = miss.set, miss.way
        entries = [self.rmap[m][index] for m in range(2)]
        matches = [m for m in range(2) if entries[m][0] and entries[m][1] == tag]
        if matches:
            target = matches[0]
            other = entries[target][2]
            if other != way and self._points(set_index, other, target, index):
                self._kill(set_index, other)
        else:
            stale = [m for m in range(2) if not self._points(set_index, entries[m][2], m, index)]
            invalid = [m for m in range(2) if not entries[m][0]]
            if invalid:
                target = invalid[0]
            elif stale:
                target = stale[0]
            else:
                target = 0
                self._kill(set_index, entries[0][2])
        self.rmap[target][index] = (True, tag, way)
        self.link[set_index][way] = (target, index >> 6)

    # Retire

    def _retire(self):
        if not self.retire_queue:
            return False
        entry = self.retire_queue[0]
        if entry[0] == "hit":
            _, set_index, way, mask = entry
            if self.poison[set_index][way] & mask:
                self.responses.append((0, mask, True))
            else:
                self.responses.append((pack(self.banks[set_index][way], mask), mask, False))
        else:
            miss = entry[1]
            if miss.state == "error":
                if miss.alloc:
                    self.valid[miss.set][miss.way] = 0
                    self.poison[miss.set][miss.way] |= miss.mask
                self.responses.append((0, miss.mask, True))
            elif miss.state == "filled":
                if miss.alloc:
                    for k in sectors_of(miss.mask):
                        self.banks[miss.set][miss.way][k] = miss.fill[k]
                    self.poison[miss.set][miss.way] &= ~miss.mask
                self.responses.append((pack(miss.fill, miss.mask), miss.mask, False))
            else:
                return False
        self.retire_queue.popleft()
        return True
