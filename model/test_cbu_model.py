# Reference model tests

import cbu_model as cbu

RW = 3


def cap(address, base, top, exponent, **fields):
    return cbu.Capability(address=address, base_mantissa=base, top_mantissa=top,
                          exponent=exponent, permissions=fields.pop("permissions", RW),
                          **fields)


def test_field_packing_round_trip():
    original = cap(0x0123_4567_89AB_CDEF, 0x2ABC, 0x1DEF, 37, sealed=True,
                   permissions=0xBEEF, reserved=0x1555)
    bits = original.to_bits()
    assert (bits >> 92) & 0x3F == 37
    assert (bits >> 98) & 1 == 1
    assert (bits >> 99) & 0xFFFF == 0xBEEF
    assert cbu.Capability.from_bits(bits) == original


def test_decode_plain():
    # a_top 0, A3 = B3 = T3 = 2, R 1, no corrections
    assert cbu.decode_bounds(cap(0x1234, 0x1200, 0x1300, 0)) == (0x1200, 0x1300)


def test_decode_top_correction():
    # A3 = B3 = 7, T3 = 0, R 6: ct = 1 carries the top into the next 2^14 block
    assert cbu.decode_bounds(cap(0x7F00, 0x3F00, 0x0100, 0)) == (0x7F00, 0x8100)


def test_decode_base_correction():
    # Same object addressed above the block edge: A3 = 0, so cb = -1
    assert cbu.decode_bounds(cap(0x8000, 0x3F00, 0x0100, 0)) == (0x7F00, 0x8100)


def test_decode_exponent_four():
    # a_top = 0x123456 >> 18 = 4, A3 = B3 = T3 = 4
    assert cbu.decode_bounds(cap(0x123456, 0x2340, 0x2400, 4)) == (0x123400, 0x124000)


def test_decode_exponent_fifty_top_is_65_bits():
    # a_top 0, R 7, ct = -1: top = 2^65 - 2^64 + 0x3FFF * 2^50
    base, top = cbu.decode_bounds(cap(0, 0, 0x3FFF, 50))
    assert base == 0
    assert top == (1 << 65) - (1 << 50)


def test_decode_base_wraps_below_zero():
    # a_top 0 with cb = -1 wraps the base modulo 2^64
    base, _ = cbu.decode_bounds(cap(0, 0x3F00, 0x0100, 0))
    assert base == (1 << 64) - 0x100


def test_decode_undefined_over_fifty():
    assert cbu.decode_bounds(cap(0, 0, 0x3FFF, 51)) is None


def test_burst_ranges():
    incr = cbu.Request(address=0x1003, length=3, size=2, burst=cbu.INCR)
    assert cbu.burst_range(incr) == (0x1003, 0x1010)
    fixed = cbu.Request(address=0x1003, length=3, size=2, burst=cbu.FIXED)
    assert cbu.burst_range(fixed) == (0x1003, 0x1004)
    wrap = cbu.Request(address=0x1008, length=3, size=2, burst=cbu.WRAP)
    assert cbu.burst_range(wrap) == (0x1000, 0x1010)


def test_burst_end_needs_49_bits():
    top_beat = cbu.Request(address=(1 << 48) - 4, length=255, size=7, burst=cbu.INCR)
    low, high = cbu.burst_range(top_beat)
    assert low == (1 << 48) - 4
    assert high == (1 << 48) - 128 + 256 * 128
    assert high >> 48 == 1


def test_illegal_bursts():
    assert not cbu.burst_is_legal(cbu.Request(address=0, burst=3))
    assert not cbu.burst_is_legal(cbu.Request(address=0, length=2, size=2, burst=cbu.WRAP))
    assert not cbu.burst_is_legal(cbu.Request(address=2, length=3, size=2, burst=cbu.WRAP))
    assert cbu.burst_is_legal(cbu.Request(address=4, length=15, size=2, burst=cbu.WRAP))


def test_wrap_below_base_is_out_of_bounds():
    # The wrap block starts at 0x1000, below the base 0x1004, though addr is inside
    c = cap(0x1080, 0x1004, 0x1100, 0)
    req = cbu.Request(address=0x1008, length=3, size=2, burst=cbu.WRAP)
    assert cbu.verdict(c, 0x4000, req) == (True, cbu.BOUNDS)


def test_bounds_edges():
    c = cap(0x1234, 0x1200, 0x1300, 0)
    probe = {a: cbu.verdict(c, 0x4000, cbu.Request(address=a)) for a in
             (0x11FF, 0x1200, 0x12FF, 0x1300)}
    assert probe[0x11FF] == (True, cbu.BOUNDS)
    assert probe[0x1200] == (False, cbu.GRANT)
    assert probe[0x12FF] == (False, cbu.GRANT)
    assert probe[0x1300] == (True, cbu.BOUNDS)


def test_reason_precedence():
    inside = cbu.Request(address=0x1234)
    c = cap(0x1234, 0x1200, 0x1300, 0, sealed=True, permissions=0)
    assert cbu.verdict(c, 0x4000, inside, valid=False) == (True, cbu.TAG)
    assert cbu.verdict(c, 0x4008, inside) == (True, cbu.FORMAT)
    assert cbu.verdict(c, 0x4000, cbu.Request(address=0x1234, burst=3)) == (True, cbu.BURST)
    assert cbu.verdict(c, 0x4000, inside) == (True, cbu.SEALED)
    unsealed = cap(0x1234, 0x1200, 0x1300, 0, permissions=2)
    assert cbu.verdict(unsealed, 0x4000, cbu.Request(address=0x5000)) == (True, cbu.PERM)
    assert cbu.verdict(unsealed, 0x4000, cbu.Request(address=0x1234, write=True)) == \
        (False, cbu.GRANT)


def test_verdict_codes():
    assert cbu.verdict_code(False, cbu.GRANT) == 0x0
    assert cbu.verdict_code(True, cbu.TAG) == 0x9
    assert cbu.verdict_code(True, cbu.BOUNDS) == 0xE


def test_tag_layout():
    tag_base = 0x0F00_0000_0000
    handle = 0x4000_1230
    assert cbu.tag_bit_location(tag_base, handle) == (tag_base + 0x800024, 3)
    assert cbu.tag_line_read_address(tag_base, handle) == tag_base + 0x800020
    assert cbu.tag_line_read_address(tag_base, handle + 0x400) == tag_base + 0x800020
    assert cbu.tag_line_read_address(tag_base, handle + 0x800) == tag_base + 0x800030
    assert cbu.cache_bank(handle) == 1
    assert cbu.cache_index(handle) == 0x91


def test_error_log_keeps_first_and_prefers_lane_zero():
    log = cbu.ErrorLog()
    lane1 = cbu.Denial(cbu.BOUNDS, 2, True, 5, 0x1000, 0x4010, lane=1)
    lane0 = cbu.Denial(cbu.PERM, 1, False, 9, 0x2000, 0x4000, lane=0)
    log.capture([lane1, lane0])
    assert log.registers()["ERR_INFO"] == 1 | cbu.PERM << 1 | 1 << 4 | 9 << 7
    log.capture([lane1])
    assert log.entry is lane0
    log.release()
    assert log.registers() == {"ERR_INFO": 0}


def test_order_rules():
    arrivals = [(1, 0, False, 3), (2, 0, False, 4), (3, 0, False, 3),
                (4, 2, True, 1), (5, 2, True, 2)]
    assert cbu.order_violations(arrivals, [2, 1, 3, 4, 5]) == []
    assert cbu.order_violations(arrivals, [3, 1, 2, 4, 5]) == [3]
    assert cbu.order_violations(arrivals, [1, 2, 3, 5, 4]) == [5]
