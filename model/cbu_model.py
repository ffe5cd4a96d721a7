# Dorsten-CBU reference model

from dataclasses import dataclass

# Verdict reasons
GRANT = 0
TAG = 1
FORMAT = 2
BURST = 3
SEALED = 4
PERM = 5
BOUNDS = 6

REASON_NAMES = {
    GRANT: "GRANT",
    TAG: "TAG",
    FORMAT: "FORMAT",
    BURST: "BURST",
    SEALED: "SEALED",
    PERM: "PERM",
    BOUNDS: "BOUNDS",
}

# Burst types
FIXED = 0
INCR = 1
WRAP = 2

MAX_EXPONENT = 50
MASK64 = (1 << 64) - 1
MASK65 = (1 << 65) - 1


@dataclass(frozen=True)
class Capability:
    address: int = 0
    base_mantissa: int = 0
    top_mantissa: int = 0
    exponent: int = 0
    sealed: bool = False
    permissions: int = 0
    reserved: int = 0

    @classmethod
    def from_bits(cls, bits):
        return cls(
            address=bits & MASK64,
            base_mantissa=(bits >> 64) & 0x3FFF,
            top_mantissa=(bits >> 78) & 0x3FFF,
            exponent=(bits >> 92) & 0x3F,
            sealed=bool((bits >> 98) & 1),
            permissions=(bits >> 99) & 0xFFFF,
            reserved=(bits >> 115) & 0x1FFF,
        )

    def to_bits(self):
        return (
            (self.address & MASK64)
            | (self.base_mantissa & 0x3FFF) << 64
            | (self.top_mantissa & 0x3FFF) << 78
            | (self.exponent & 0x3F) << 92
            | int(self.sealed) << 98
            | (self.permissions & 0xFFFF) << 99
            | (self.reserved & 0x1FFF) << 115
        )

    @property
    def load(self):
        return bool(self.permissions & 1)

    @property
    def store(self):
        return bool(self.permissions & 2)


def decode_bounds(cap):
    """Return (base, top) of a capability, or None when the exponent is over 50."""
    e = cap.exponent
    if e > MAX_EXPONENT:
        return None
    a = cap.address & MASK64
    a_top = a >> (e + 14)
    a3 = (a >> (e + 11)) % 8
    b3 = cap.base_mantissa >> 11
    t3 = cap.top_mantissa >> 11
    r = (b3 - 1) % 8
    cb = int(b3 < r) - int(a3 < r)
    ct = int(t3 < r) - int(a3 < r)
    base = ((a_top + cb) * 2 ** (e + 14) + cap.base_mantissa * 2 ** e) % 2 ** 64
    top = ((a_top + ct) * 2 ** (e + 14) + cap.top_mantissa * 2 ** e) % 2 ** 65
    return base, top


@dataclass(frozen=True)
class Request:
    address: int
    length: int = 0
    size: int = 0
    burst: int = INCR
    write: bool = False
    port: int = 0
    ident: int = 0


def burst_is_legal(req):
    if req.burst == 3:
        return False
    if req.burst == WRAP:
        beats = req.length + 1
        width = 1 << req.size
        if beats not in (2, 4, 8, 16):
            return False
        if req.address % width:
            return False
    return True


def burst_range(req):
    """Return the checked byte range [lo, hi) of a legal burst."""
    beats = req.length + 1
    width = 1 << req.size
    aligned = req.address - req.address % width
    if req.burst == FIXED:
        return req.address, aligned + width
    if req.burst == INCR:
        return req.address, aligned + beats * width
    block = beats * width
    low = req.address - req.address % block
    return low, low + block


def verdict(cap, handle, req, valid=True):
    """Return (deny, reason) for a request presented with a capability.

    valid is the outcome of validation: the tag bit is set and the memory copy
    equals the presented capability (or the capability cache holds it).
    """
    if not valid:
        return True, TAG
    if cap.exponent > MAX_EXPONENT or handle % 16:
        return True, FORMAT
    if not burst_is_legal(req):
        return True, BURST
    if cap.sealed:
        return True, SEALED
    if (req.write and not cap.store) or (not req.write and not cap.load):
        return True, PERM
    base, top = decode_bounds(cap)
    low, high = burst_range(req)
    if not (base <= low and high <= top):
        return True, BOUNDS
    return False, GRANT


def verdict_code(deny, reason):
    return (int(deny) << 3) | reason


def overlaps_sweep(cap, sweep_base, sweep_top):
    """True when the capability's bounds overlap [sweep_base, sweep_top)."""
    bounds = decode_bounds(cap)
    if bounds is None:
        return False
    base, top = bounds
    return base < sweep_top and sweep_base < top


# Memory layout of tags and capabilities

def cache_bank(handle):
    return (handle >> 4) & 1


def cache_index(handle):
    return (handle >> 5) & 0xFF


def cache_tag(handle):
    return handle >> 13


def tag_bit_location(tag_base, handle):
    """Byte address and bit number of a granule's tag bit."""
    return tag_base + (handle >> 7), (handle >> 4) % 8


def tag_line_read_address(tag_base, handle):
    """Fill master address of the tag-bit line that covers a handle."""
    return (tag_base + (handle >> 10) * 8) & ~0xF


def tag_cache_index(handle):
    return (handle >> 10) & 0xFF


# Revisions and their late changes

CHANGE_COMMIT_COMPARE = "change1"
CHANGE_OVERFLOW_FLAG = "change2"

REVISIONS = {
    "A0": frozenset(),
    "A1": frozenset({CHANGE_COMMIT_COMPARE, CHANGE_OVERFLOW_FLAG}),
}


def revision_changes(revision, without=()):
    """Late changes of a revision, less those left out (A1 can be built without change 1)."""
    changes = REVISIONS[revision]
    unknown = set(without) - changes
    if unknown:
        raise ValueError(f"{revision} has no change {sorted(unknown)}")
    return changes - set(without)


# Lookup against a sweep write of the same bank and index, in cycles after arrival

READ_CYCLE = 1
COMMIT_CYCLE = 4


def lookup_hits(match, sweep_write_cycle, changes):
    """True when a lookup whose entry matched at its read still hits at commit.

    sweep_write_cycle is the cycle of a sweep write to the lookup's bank and
    index, or None, and changes the late changes in force. A write before the
    read leaves an invalid entry to read.
    """
    if not match:
        return False
    if sweep_write_cycle is None or sweep_write_cycle > COMMIT_CYCLE:
        return True
    if sweep_write_cycle == READ_CYCLE:
        raise ValueError("the sweep and a lookup never use one bank in the same cycle")
    if sweep_write_cycle < COMMIT_CYCLE:
        return False
    return CHANGE_COMMIT_COMPARE not in changes


# Error log

@dataclass
class Denial:
    reason: int
    port: int
    write: bool
    ident: int
    address: int
    handle: int
    lane: int = 0


@dataclass
class ErrorLog:
    entry: Denial = None
    overflow: bool = False
    changes: frozenset = REVISIONS["A0"]

    @property
    def valid(self):
        return self.entry is not None

    def cycle(self, denials=(), release=False, clear_overflow=False):
        """Advance one core cycle and return the denials that the log dropped.

        release is high in the cycle after the core performs the write to
        ERR_RELEASE, clear_overflow in the cycle of a write of 1 to STATUS
        bit 5. A full log drops every denial, also in the cycle of its release,
        and an empty log takes lane 0's denial of a pair. A drop sets the
        overflow flag and wins over a clear in the same cycle.
        """
        ordered = sorted(denials, key=lambda d: d.lane)
        if self.entry is None:
            lost = ordered[1:]
            if ordered:
                self.entry = ordered[0]
        else:
            lost = ordered
            if release:
                self.entry = None
        if CHANGE_OVERFLOW_FLAG in self.changes:
            if lost:
                self.overflow = True
            elif clear_overflow:
                self.overflow = False
        return lost

    def capture(self, denials):
        """Take the denials of one cycle; lane 0 wins a tie."""
        return self.cycle(denials)

    def release(self):
        self.entry = None

    def reset(self, domain):
        """A core reset empties the log and clears the flag; an AHB-Lite reset keeps both."""
        if domain == "core":
            self.entry = None
            self.overflow = False

    def status_bits(self):
        """STATUS bits 4 (ERR_VALID) and 5 (ERR_OVERFLOW, A1 only)."""
        return int(self.valid) << 4 | int(self.overflow) << 5

    def registers(self):
        """Values of ERR_INFO, ERR_ADDR_LO/HI and ERR_HANDLE_LO/HI."""
        if self.entry is None:
            return {"ERR_INFO": 0}
        d = self.entry
        info = 1 | d.reason << 1 | d.port << 4 | int(d.write) << 6 | d.ident << 7
        return {
            "ERR_INFO": info,
            "ERR_ADDR_LO": d.address & 0xFFFFFFFF,
            "ERR_ADDR_HI": (d.address >> 32) & 0xFFFF,
            "ERR_HANDLE_LO": d.handle & 0xFFFFFFFF,
            "ERR_HANDLE_HI": (d.handle >> 32) & 0xFFFF,
        }


# Register writes against denials, seen at the ports (times in ps)

CORE_PS = 909
HCLK_PS = 2000
HIT_LOG_CYCLE = 6


def hit_log_cycle(arrival_cycle):
    """Log cycle of a denied hit, from its arrival (handshake) cycle."""
    return arrival_cycle + HIT_LOG_CYCLE


def write_cycle_edges(grid_ps, address_ps=None, end_ps=None, core_ps=CORE_PS, hclk_ps=HCLK_PS):
    """Core edges that can begin the cycle P in which the core performs a register write.

    grid_ps is any core clock edge. address_ps is the hclk edge of the write's
    address phase, which bounds P only when the previous core access ended two
    or more hclk cycles earlier. end_ps is the hclk edge at which HREADYOUT is
    high and the transfer ends. Each synchronizer may take one cycle more than
    its two flops.
    """
    if address_ps is None and end_ps is None:
        raise ValueError("a write needs its address phase or its end")
    low = []
    high = []
    if address_ps is not None:
        low.append(address_ps + 2 * hclk_ps + 2 * core_ps + 1)
        high.append(address_ps + 2 * hclk_ps + 4 * core_ps)
    if end_ps is not None:
        low.append(end_ps - core_ps - 5 * hclk_ps)
        high.append(end_ps - core_ps - 3 * hclk_ps - 1)
    first = max(low)
    last = min(high)
    edge = grid_ps + -(-(first - grid_ps) // core_ps) * core_ps
    edges = []
    while edge <= last:
        edges.append(edge)
        edge += core_ps
    return edges


def release_outcomes(log_edge_ps, address_ps=None, end_ps=None, core_ps=CORE_PS, hclk_ps=HCLK_PS):
    """Allowed outcomes of a denial whose log cycle begins at log_edge_ps,
    against a release of a full log.

    The release reaches the log in cycle P + 1, so a denial up to that cycle
    finds the old entry and sets the flag, and a later one is logged.
    """
    outcomes = set()
    for write_edge in write_cycle_edges(log_edge_ps, address_ps, end_ps, core_ps, hclk_ps):
        outcomes.add("flagged" if log_edge_ps <= write_edge + core_ps else "logged")
    return outcomes


def clear_outcomes(log_edge_ps, address_ps=None, end_ps=None, core_ps=CORE_PS, hclk_ps=HCLK_PS):
    """Allowed flag values after a clear of the overflow flag, for a dropped
    denial whose log cycle begins at log_edge_ps.

    A drop in the clear's own cycle P or later leaves the flag set.
    """
    outcomes = set()
    for write_edge in write_cycle_edges(log_edge_ps, address_ps, end_ps, core_ps, hclk_ps):
        outcomes.add("set" if log_edge_ps >= write_edge else "cleared")
    return outcomes


# Channel order rules

def order_key(port, write, ident):
    """Requests with equal keys leave their channel in arrival order."""
    if write:
        return (port, 1)
    return (port, 0, ident)


def order_violations(arrivals, departures):
    """List requests that left ahead of an earlier request of their key.

    arrivals lists (serial, port, write, ident) in arrival order, and
    departures lists the serials in departure order.
    """
    position = {serial: n for n, serial in enumerate(departures)}
    last = {}
    faults = []
    for serial, port, write, ident in arrivals:
        key = order_key(port, write, ident)
        if serial not in position:
            continue
        if key in last and position[serial] < position[last[key]]:
            faults.append(serial)
        last[key] = serial
    return faults

