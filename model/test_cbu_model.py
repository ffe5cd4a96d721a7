# Reference model tests

import random

import pytest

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


# Revisions

A0 = cbu.revision_changes("A0")
A1 = cbu.revision_changes("A1")
A1_WITHOUT_CHANGE1 = cbu.revision_changes("A1", without=["change1"])


def denial(lane, ident=0):
    return cbu.Denial(cbu.BOUNDS, 0, False, ident, 0x1000, 0x4000, lane=lane)


def test_revision_change_sets():
    assert A0 == frozenset()
    assert A1 == {"change1", "change2"}
    assert A1_WITHOUT_CHANGE1 == {"change2"}
    with pytest.raises(ValueError):
        cbu.revision_changes("A0", without=["change1"])


def test_sweep_write_against_lookup_by_revision():
    # cycles after arrival: read in 1, commit in 4
    for changes in (A0, A1, A1_WITHOUT_CHANGE1):
        assert cbu.lookup_hits(True, None, changes)
        assert not cbu.lookup_hits(False, None, changes)
        assert not cbu.lookup_hits(True, 0, changes)
        assert not cbu.lookup_hits(True, 2, changes)
        assert not cbu.lookup_hits(True, 3, changes)
        assert cbu.lookup_hits(True, 5, changes)
    assert cbu.lookup_hits(True, 4, A0)
    assert not cbu.lookup_hits(True, 4, A1)
    assert cbu.lookup_hits(True, 4, A1_WITHOUT_CHANGE1)
    with pytest.raises(ValueError):
        cbu.lookup_hits(True, 1, A1)


# Overflow flag

def test_a0_has_no_overflow_flag():
    log = cbu.ErrorLog(changes=A0)
    log.cycle([denial(0), denial(1)])
    log.cycle([denial(0)])
    assert not log.overflow
    assert log.status_bits() == 0x10


def test_overflow_sets_on_a_denial_while_full():
    log = cbu.ErrorLog(changes=A1)
    assert log.cycle([denial(0, 1)]) == []
    assert not log.overflow
    dropped = log.cycle([denial(1, 2)])
    assert [d.ident for d in dropped] == [2]
    assert log.overflow
    assert log.entry.ident == 1
    assert log.status_bits() == 0x30


def test_overflow_two_denials_in_one_cycle():
    log = cbu.ErrorLog(changes=A1)
    dropped = log.cycle([denial(1, 2), denial(0, 1)])
    assert log.entry.ident == 1
    assert [d.ident for d in dropped] == [2]
    assert log.overflow


def test_denial_in_the_release_cycle_sets_the_flag():
    log = cbu.ErrorLog(changes=A1)
    log.cycle([denial(0, 1)])
    dropped = log.cycle([denial(0, 2)], release=True)
    assert [d.ident for d in dropped] == [2]
    assert not log.valid
    assert log.overflow


def test_denial_after_the_release_is_logged():
    log = cbu.ErrorLog(changes=A1)
    log.cycle([denial(0, 1)])
    log.cycle(release=True)
    assert log.cycle([denial(0, 2)]) == []
    assert log.entry.ident == 2
    assert not log.overflow


def test_read_without_release_keeps_dropping():
    log = cbu.ErrorLog(changes=A1)
    log.cycle([denial(0, 1)])
    assert log.registers()["ERR_INFO"] & 1
    log.cycle([denial(0, 2)])
    assert log.overflow
    assert log.entry.ident == 1


def test_drop_wins_over_a_clear_in_the_same_cycle():
    log = cbu.ErrorLog(changes=A1)
    log.cycle([denial(0, 1)])
    log.cycle([denial(0, 2)])
    log.cycle([denial(0, 3)], clear_overflow=True)
    assert log.overflow
    log.cycle(clear_overflow=True)
    assert not log.overflow
    log.cycle([denial(0, 4)])
    assert log.overflow


def test_resets_and_the_flag():
    log = cbu.ErrorLog(changes=A1)
    log.cycle([denial(0), denial(1)])
    log.reset("ahb")
    assert log.overflow and log.valid
    log.reset("core")
    assert not log.overflow and not log.valid


def test_no_denial_is_lost_unflagged():
    # every denial is logged or sets the flag, whatever the order of releases
    rng = random.Random(7)
    for changes in (A1, A1_WITHOUT_CHANGE1):
        log = cbu.ErrorLog(changes=changes)
        serial = 0
        for _ in range(5000):
            if rng.random() < 0.05:
                log.overflow = False
            before = log.overflow
            denials = [denial(lane, serial + lane) for lane in (0, 1) if rng.random() < 0.3]
            serial += 2
            release = rng.random() < 0.2
            entry = log.entry
            dropped = log.cycle(denials, release=release)
            for d in denials:
                assert d in dropped or log.entry is d
            if dropped:
                assert log.overflow
            elif not denials:
                assert log.overflow == before
            if entry is not None and not release:
                assert log.entry is entry


# Register writes seen at the ports

def handshake(address_ps, core_phase_ps, request_late, acknowledge_late):
    """Core write cycle and transfer end of an AHB-Lite write to a core register.

    The slave raises hs_req two hclk edges after the address phase. The core's
    synchronizer takes it at the next core edge or, late, one edge after that;
    the access register is set two edges later, which begins the write cycle.
    hs_ack rises one edge after that, its synchronizer takes it at the next
    hclk edge or one later, and HREADYOUT is sampled high three edges on.
    """
    def next_edge(time, phase, period):
        return phase + ((time - phase) // period + 1) * period

    request_edge = address_ps + 2 * cbu.HCLK_PS
    taken = next_edge(request_edge, core_phase_ps, cbu.CORE_PS) + request_late * cbu.CORE_PS
    write_edge = taken + 2 * cbu.CORE_PS
    acknowledge_edge = write_edge + cbu.CORE_PS
    seen = next_edge(acknowledge_edge, 0, cbu.HCLK_PS) + acknowledge_late * cbu.HCLK_PS
    return write_edge, seen + 3 * cbu.HCLK_PS


def test_write_cycle_within_its_bounds():
    for phase in range(0, cbu.CORE_PS, 7):
        for address_ps in (10 * cbu.HCLK_PS, 37 * cbu.HCLK_PS):
            for request_late in (0, 1):
                for acknowledge_late in (0, 1):
                    write_edge, end_ps = handshake(address_ps, phase, request_late, acknowledge_late)
                    assert write_edge in cbu.write_cycle_edges(phase, address_ps=address_ps)
                    assert write_edge in cbu.write_cycle_edges(phase, end_ps=end_ps)
                    assert write_edge in cbu.write_cycle_edges(phase, address_ps, end_ps)


def test_write_cycle_bounds_at_the_clocks():
    # at most three edges from the address phase, at most five from the end
    for phase in range(0, cbu.CORE_PS, 11):
        assert 2 <= len(cbu.write_cycle_edges(phase, address_ps=20000)) <= 3
        assert 4 <= len(cbu.write_cycle_edges(phase, end_ps=40000)) <= 5


def test_release_window_from_the_address_phase():
    # hit denials arriving one core cycle apart, address phase at 0
    outcomes = {}
    for arrival in range(-4, 12):
        log_edge = cbu.hit_log_cycle(arrival) * cbu.CORE_PS
        outcomes[arrival] = cbu.release_outcomes(log_edge, address_ps=0)
    assert outcomes[-4] == {"flagged"}
    assert outcomes[11] == {"logged"}
    either = [arrival for arrival, allowed in outcomes.items() if len(allowed) == 2]
    assert len(either) == 1
    assert all(allowed for allowed in outcomes.values())


def test_release_window_from_the_end():
    # flagged before end - 5 hclk + 1 cycle, logged from end - 3 hclk on
    end = 50000
    last_flagged = end - 5 * cbu.HCLK_PS + cbu.CORE_PS - 1
    first_logged = end - 3 * cbu.HCLK_PS
    assert cbu.release_outcomes(last_flagged, end_ps=end) == {"flagged"}
    assert cbu.release_outcomes(last_flagged + 1, end_ps=end) == {"flagged", "logged"}
    assert cbu.release_outcomes(first_logged - 1, end_ps=end) == {"flagged", "logged"}
    assert cbu.release_outcomes(first_logged, end_ps=end) == {"logged"}


def test_release_window_edges_from_the_address_phase():
    # flagged up to address + 2 hclk + 4 cycles, logged after 2 hclk + 5 cycles
    for address in (0, 333, 4000):
        last_flagged = address + 2 * cbu.HCLK_PS + 4 * cbu.CORE_PS
        assert cbu.release_outcomes(last_flagged, address_ps=address) == {"flagged"}
        assert cbu.release_outcomes(last_flagged + 1, address_ps=address) == {"flagged", "logged"}
        assert cbu.release_outcomes(last_flagged + cbu.CORE_PS, address_ps=address) == {"flagged", "logged"}
        assert cbu.release_outcomes(last_flagged + cbu.CORE_PS + 1, address_ps=address) == {"logged"}


def test_release_outcome_matches_the_log():
    # the log's own cycles against the window, for every write cycle the bounds allow
    for phase in range(0, cbu.CORE_PS, 101):
        for offset in range(-6, 8):
            log_edge = phase + 20 * cbu.CORE_PS + offset * cbu.CORE_PS
            seen = set()
            for write_edge in cbu.write_cycle_edges(phase, address_ps=10000):
                log = cbu.ErrorLog(changes=A1)
                log.cycle([denial(0, 1)])
                cycle = phase + 10 * cbu.CORE_PS
                while cycle <= log_edge:
                    denials = [denial(0, 2)] if cycle == log_edge else []
                    log.cycle(denials, release=cycle == write_edge + cbu.CORE_PS)
                    cycle += cbu.CORE_PS
                seen.add("flagged" if log.overflow else "logged")
                assert log.overflow or log.entry.ident == 2
            assert seen == cbu.release_outcomes(log_edge, address_ps=10000)


def test_clear_window():
    # cleared up to address + 2 hclk + 2 cycles, set after 2 hclk + 3 cycles
    address = 0
    last_cleared = address + 2 * cbu.HCLK_PS + 2 * cbu.CORE_PS
    assert cbu.clear_outcomes(last_cleared, address_ps=address) == {"cleared"}
    assert cbu.clear_outcomes(last_cleared + 1, address_ps=address) == {"cleared", "set"}
    assert cbu.clear_outcomes(last_cleared + cbu.CORE_PS + 1, address_ps=address) == {"set"}

    # cleared before end - 5 hclk - 1 cycle, set from end - 3 hclk - 2 cycles on
    end = 50000
    assert cbu.clear_outcomes(end - 5 * cbu.HCLK_PS - cbu.CORE_PS - 1, end_ps=end) == {"cleared"}
    assert cbu.clear_outcomes(end - 5 * cbu.HCLK_PS - cbu.CORE_PS, end_ps=end) == {"cleared", "set"}
    assert cbu.clear_outcomes(end - 3 * cbu.HCLK_PS - 2 * cbu.CORE_PS, end_ps=end) == {"set"}
