"""Reference model of address mapping, splitting, response order, migration page state and station refusals."""

from collections import deque
from dataclasses import dataclass, field

PAGE_SHIFT = 12
PAGE_BYTES = 1 << PAGE_SHIFT
BEAT_BYTES = 32
CHANNEL_BEAT_BYTES = 16
CHANNEL_ADDRESS_BITS = 34
MAX_BURST_LENGTH = 7
GRANULE_CODES = range(5)
LEGAL_CHANNEL_COUNTS = (1, 2, 4)

RESP_OKAY = 0
RESP_SLVERR = 2
RESP_DECERR = 3

BURST_FIXED = 0
BURST_INCR = 1
BURST_WRAP = 2

IDLE = 0
DRAIN = 1
COPY = 2
DONE = 3
FAILED = 4

REFUSE_NONE = 0
REFUSE_BUSY = 1
REFUSE_DISABLED = 2
REFUSE_ILLEGAL_LAYOUT = 3
REFUSE_OVERLAP = 4


@dataclass(frozen=True)
class Layout:
    granule: int
    mask: int
    channel_base: int

    @property
    def granule_bytes(self):
        return 256 << self.granule

    @property
    def channels(self):
        return [channel for channel in range(4) if self.mask >> channel & 1]

    def legal(self):
        return self.granule in GRANULE_CODES and len(self.channels) in LEGAL_CHANNEL_COUNTS


@dataclass(frozen=True)
class Region:
    base_page: int
    limit_page: int
    layout: Layout
    enable: bool = True

    @property
    def pages(self):
        return self.limit_page - self.base_page + 1

    def holds(self, addr):
        return self.enable and self.base_page <= addr >> PAGE_SHIFT <= self.limit_page


@dataclass(frozen=True)
class Fragment:
    channel: int
    addr: int
    beats: int

    @property
    def cmd_len(self):
        return self.beats - 1


def match_region(regions, addr):
    """Lowest-numbered enabled region that holds addr, or None."""
    for index, region in enumerate(regions):
        if region is not None and region.holds(addr):
            return index
    return None


def supported(addr, length, size=5, burst=BURST_INCR):
    if length == 0:
        return True
    if burst != BURST_INCR or size != 5 or length > MAX_BURST_LENGTH:
        return False
    start = addr & ~(BEAT_BYTES - 1)
    end = start + (length + 1) * BEAT_BYTES - 1
    return start >> PAGE_SHIFT == end >> PAGE_SHIFT


def channel_address(layout, base_page, addr):
    """Channel and channel byte address of one byte of a region."""
    offset = addr - (base_page << PAGE_SHIFT)
    if offset < 0:
        raise ValueError("address below the region base")
    channels = layout.channels
    shift = 8 + layout.granule
    chunk = offset >> shift
    channel = channels[chunk % len(channels)]
    local = (layout.channel_base << PAGE_SHIFT) + ((chunk // len(channels)) << shift) + (offset % layout.granule_bytes)
    return channel, local % (1 << CHANNEL_ADDRESS_BITS)


def split(layout, base_page, addr, length):
    """Fragments of a supported burst in address order, cut at a granule boundary.

    With one channel the channel addresses run on across the boundary, so the burst stays whole.
    """
    start = addr & ~(BEAT_BYTES - 1)
    remaining = (length + 1) * BEAT_BYTES
    if len(layout.channels) == 1:
        channel, local = channel_address(layout, base_page, start)
        return [Fragment(channel, local, remaining // CHANNEL_BEAT_BYTES)]
    fragments = []
    while remaining:
        offset = start - (base_page << PAGE_SHIFT)
        size = min(remaining, layout.granule_bytes - offset % layout.granule_bytes)
        channel, local = channel_address(layout, base_page, start)
        fragments.append(Fragment(channel, local, size // CHANNEL_BEAT_BYTES))
        start += size
        remaining -= size
    assert len(fragments) <= 2
    return fragments


@dataclass
class Decision:
    resp: int
    region: int = None
    fragments: list = field(default_factory=list)


def decode(regions, addr, length, size=5, burst=BURST_INCR, layouts=None):
    """Response and fragments of one request. layouts overrides a region's layout (for migration)."""
    index = match_region(regions, addr & ~(BEAT_BYTES - 1))
    if index is None:
        return Decision(RESP_DECERR)
    if not supported(addr, length, size, burst):
        return Decision(RESP_SLVERR, index)
    region = regions[index]
    layout = region.layout
    if layouts and index in layouts:
        layout = layouts[index]
    return Decision(RESP_OKAY, index, split(layout, region.base_page, addr, length))


# response order

class OrderError(Exception):
    pass


class OrderChecker:
    """Checks one port's R and B streams against its AR and AW order."""

    def __init__(self):
        self.reads = {}
        self.writes = deque()

    def ar(self, axi_id, length, tag=None):
        self.reads.setdefault(axi_id, deque()).append([length + 1, tag])

    def aw(self, axi_id, tag=None):
        self.writes.append((axi_id, tag))

    def r(self, axi_id, last, tag=None):
        pending = self.reads.get(axi_id)
        if not pending:
            raise OrderError(f"R beat for ID {axi_id:#x} with no read outstanding")
        head = pending[0]
        if tag is not None and head[1] is not None and tag != head[1]:
            raise OrderError(f"R beat of ID {axi_id:#x} belongs to {tag}, expected {head[1]}")
        head[0] -= 1
        if last != (head[0] == 0):
            raise OrderError(f"RLAST {'early' if last else 'missing'} on ID {axi_id:#x}")
        if last:
            pending.popleft()

    def b(self, axi_id, tag=None):
        if not self.writes:
            raise OrderError(f"B for ID {axi_id:#x} with no write outstanding")
        expected_id, expected_tag = self.writes.popleft()
        if axi_id != expected_id or (tag is not None and expected_tag is not None and tag != expected_tag):
            raise OrderError(f"B for ID {axi_id:#x} out of AW order, expected ID {expected_id:#x}")

    def idle(self):
        return not self.writes and not any(self.reads.values())


def check_trace(events):
    """Runs a list of (kind, id, ...) events through one checker; kinds 'AR', 'AW', 'R', 'B'."""
    checker = OrderChecker()
    for event in events:
        kind, args = event[0], event[1:]
        getattr(checker, kind.lower())(*args)
    return checker


# migration page state

def page_layout(state, pointer, page):
    """'old', 'new' or 'held' for a page index of the region named in MIG_STATUS."""
    if state == COPY:
        if page < pointer:
            return "new"
        return "held" if page == pointer else "old"
    if state == DONE:
        return "new"
    if state == FAILED:
        return "new" if page < pointer else "old"
    return "old"


def migration_layout(region, target, state, pointer, addr):
    """Layout that serves addr, or None while its page is held."""
    use = page_layout(state, pointer, (addr >> PAGE_SHIFT) - region.base_page)
    if use == "held":
        return None
    return target if use == "new" else region.layout


# ring station

def channel_pages(layout, pages):
    return -(-pages // len(layout.channels))


def layouts_overlap(old, new, pages):
    if not set(old.channels) & set(new.channels):
        return False
    old_end = old.channel_base + channel_pages(old, pages)
    new_end = new.channel_base + channel_pages(new, pages)
    return old.channel_base < new_end and new.channel_base < old_end


def start_refusal(state, migrating_region, region_index, region, target):
    """Reason code of MIG_STATUS for a migration start; REFUSE_NONE means it starts (or resumes)."""
    if state in (DRAIN, COPY):
        return REFUSE_BUSY
    if state == FAILED and migrating_region != region_index:
        return REFUSE_BUSY
    if state == FAILED:
        return REFUSE_NONE
    if region is None or not region.enable:
        return REFUSE_DISABLED
    if not target.legal():
        return REFUSE_ILLEGAL_LAYOUT
    if layouts_overlap(region.layout, target, region.pages):
        return REFUSE_OVERLAP
    return REFUSE_NONE


STATION_ID = 0x4A494C01
REGISTER_ID = 0x000
REGISTER_STATUS = 0x004
REGISTER_MIG_REGION = 0x010
REGISTER_MIG_LAYOUT = 0x014
REGISTER_MIG_CHANNEL_BASE = 0x018
REGISTER_MIG_COMMAND = 0x01C
REGISTER_MIG_STATUS = 0x020
REGISTER_MIG_POINTER = 0x024
REGION_REGISTERS = 0x100
READ_ONLY = (REGISTER_ID, REGISTER_STATUS, REGISTER_MIG_STATUS, REGISTER_MIG_POINTER)
FIELD_MASKS = {REGISTER_MIG_REGION: 0x7, REGISTER_MIG_LAYOUT: 0xF07, REGISTER_MIG_CHANNEL_BASE: 0x3FFFFF}
REGION_FIELD_MASKS = (0xFFFFFFF, 0xFFFFFFF, 0xF71, 0x3FFFFF)


class Station:
    """Register view of the station. read and write return the response data, or None for an error response."""

    def __init__(self):
        self.registers = dict.fromkeys(FIELD_MASKS, 0)
        for addr in range(REGION_REGISTERS, REGION_REGISTERS + 8 * 16, 4):
            self.registers[addr] = 0
        self.state = IDLE
        self.migrating_region = 0
        self.reason = REFUSE_NONE
        self.pointer = 0
        self.recorded_target = None
        self.restoring = False

    def region(self, index):
        base = REGION_REGISTERS + 16 * index
        word = self.registers[base + 8]
        layout = Layout(word >> 4 & 7, word >> 8 & 15, self.registers[base + 12])
        return Region(self.registers[base], self.registers[base + 4], layout, bool(word & 1))

    def target(self):
        word = self.registers[REGISTER_MIG_LAYOUT]
        return Layout(word & 7, word >> 8 & 15, self.registers[REGISTER_MIG_CHANNEL_BASE])

    def read(self, addr):
        addr &= 0x3FC
        if self.restoring:
            return None
        if addr == REGISTER_ID:
            return STATION_ID
        if addr == REGISTER_STATUS:
            return 0
        if addr == REGISTER_MIG_COMMAND:
            return 0
        if addr == REGISTER_MIG_STATUS:
            return self.state | self.migrating_region << 4 | self.reason << 8
        if addr == REGISTER_MIG_POINTER:
            return self.pointer
        return self.registers.get(addr)

    def write(self, addr, data):
        addr &= 0x3FC
        if self.restoring or addr in READ_ONLY:
            return None
        if addr == REGISTER_MIG_COMMAND:
            if data & 1 and not self.start():
                return None
            return data
        if addr not in self.registers:
            return None
        if addr < REGION_REGISTERS:
            self.registers[addr] = data & FIELD_MASKS[addr]
            return data
        index, word = divmod(addr - REGION_REGISTERS, 16)
        if self.state in (DRAIN, COPY, FAILED) and index == self.migrating_region:
            return None
        if word == 8 and data & 1 and not Layout(data >> 4 & 7, data >> 8 & 15, 0).legal():
            return None
        self.registers[addr] = data & REGION_FIELD_MASKS[word // 4]
        return data

    def start(self):
        index = self.registers[REGISTER_MIG_REGION]
        reason = start_refusal(self.state, self.migrating_region, index, self.region(index), self.target())
        if reason != REFUSE_NONE:
            self.reason = reason
            return False
        self.reason = REFUSE_NONE
        if self.state == FAILED:
            self.state = COPY
            return True
        self.migrating_region = index
        self.recorded_target = self.target()
        self.pointer = 0
        self.state = DRAIN
        return True

    def record_page(self):
        self.state = COPY
        self.pointer += 1
        if self.pointer == self.region(self.migrating_region).pages:
            self.finish()

    def finish(self):
        base = REGION_REGISTERS + 16 * self.migrating_region
        target = self.recorded_target
        self.registers[base + 8] = 1 | target.granule << 4 | target.mask << 8
        self.registers[base + 12] = target.channel_base
        self.state = DONE

    def fail(self):
        self.state = FAILED
