#!/usr/bin/env python3
# Directed decode vectors

"""Write the directed verdict vectors that the testbench replays.

Each line of the output holds one request and its expected verdict as a
256-bit hexadecimal word:

    bits 127:0    capability
    bits 175:128  handle
    bits 223:176  address
    bits 231:224  length (beats minus one)
    bits 234:232  size
    bits 236:235  burst type
    bit  237      write (AW)
    bits 240:238  memory state (see MEMORY_STATES)
    bits 251:248  expected verdict

Requests of one handle share its capability and memory state, so the first
one misses and the others hit.
"""

import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import cbu_model as cbu  # noqa: E402

MEMORY_STATES = {
    "valid": 0,
    "tag_clear": 1,
    "copy_differs": 2,
    "tag_read_error": 3,
    "capability_read_error": 4,
}

HANDLE_REGION = 0x0000_4000_0000
HANDLE_STRIDE = 0x1030
ADDRESS_LIMIT = 1 << 48
LOAD = 1
STORE = 2


class VectorSet:
    def __init__(self):
        self.lines = ["// Directed decode vectors, written by make_decode_vectors.py"]
        self.handles = 0

    def next_handle(self):
        handle = HANDLE_REGION + self.handles * HANDLE_STRIDE
        self.handles += 1
        return handle

    def add(self, comment, cap, handle, requests, state="valid"):
        valid = state == "valid"
        self.lines.append(f"// {comment}")
        for req in requests:
            deny, reason = cbu.verdict(cap, handle, req, valid)
            word = (
                cap.to_bits()
                | handle << 128
                | req.address << 176
                | req.length << 224
                | req.size << 232
                | req.burst << 235
                | int(req.write) << 237
                | MEMORY_STATES[state] << 238
                | cbu.verdict_code(deny, reason) << 248
            )
            self.lines.append(f"{word:064x}")

    def text(self):
        return "\n".join(self.lines) + "\n"


def single_byte(address, write=False):
    return cbu.Request(address=address, length=0, size=0, burst=cbu.INCR, write=write)


def edge_probes(cap, write=False):
    """One-byte requests on both sides of the decoded base and top."""
    base, top = cbu.decode_bounds(cap)
    probes = []
    for address in (base - 1, base, top - 1, top):
        if 0 <= address < ADDRESS_LIMIT:
            probes.append(single_byte(address, write))
    return probes


def add_hand_worked(vectors):
    # Hand-worked decodes of the reference model's tests
    cap = cbu.Capability(address=0x1234, base_mantissa=0x1200, top_mantissa=0x1300,
                         exponent=0, permissions=LOAD | STORE)
    vectors.add("E 0, bounds [0x1200, 0x1300)", cap, vectors.next_handle(),
                edge_probes(cap) + edge_probes(cap, write=True))

    cap = cbu.Capability(address=0x7F00, base_mantissa=0x3F00, top_mantissa=0x0100,
                         exponent=0, permissions=LOAD | STORE)
    vectors.add("top correction +1, bounds [0x7F00, 0x8100)", cap, vectors.next_handle(),
                edge_probes(cap))

    cap = cbu.Capability(address=0x8000, base_mantissa=0x3F00, top_mantissa=0x0100,
                         exponent=0, permissions=LOAD | STORE)
    vectors.add("base correction -1, bounds [0x7F00, 0x8100)", cap, vectors.next_handle(),
                edge_probes(cap))

    cap = cbu.Capability(address=0x123456, base_mantissa=0x2340, top_mantissa=0x2400,
                         exponent=4, permissions=LOAD | STORE)
    vectors.add("E 4, bounds [0x123400, 0x124000)", cap, vectors.next_handle(),
                edge_probes(cap))


def add_bursts(vectors):
    # Bursts against [0x1004, 0x1100)
    cap = cbu.Capability(address=0x1080, base_mantissa=0x1004, top_mantissa=0x1100,
                         exponent=0, permissions=LOAD | STORE)
    requests = [
        cbu.Request(address=0x1004, length=3, size=2, burst=cbu.INCR),
        cbu.Request(address=0x10F0, length=3, size=2, burst=cbu.INCR),
        cbu.Request(address=0x10F4, length=3, size=2, burst=cbu.INCR),
        cbu.Request(address=0x10F3, length=0, size=2, burst=cbu.INCR),
        cbu.Request(address=0x10FD, length=0, size=2, burst=cbu.FIXED),
        cbu.Request(address=0x10FF, length=7, size=0, burst=cbu.FIXED),
        cbu.Request(address=0x1010, length=3, size=2, burst=cbu.WRAP),
        cbu.Request(address=0x1008, length=3, size=2, burst=cbu.WRAP),
        cbu.Request(address=0x1004, length=1, size=2, burst=cbu.WRAP),
        cbu.Request(address=0x10F8, length=15, size=3, burst=cbu.WRAP),
        cbu.Request(address=0x1010, length=2, size=2, burst=cbu.WRAP),
        cbu.Request(address=0x1012, length=3, size=2, burst=cbu.WRAP),
        cbu.Request(address=0x1010, length=0, size=0, burst=3),
        cbu.Request(address=0x1004, length=0x3F, size=2, burst=cbu.INCR),
        cbu.Request(address=0x1004, length=0x3E, size=2, burst=cbu.INCR, write=True),
        cbu.Request(address=0x1000, length=0x1F, size=3, burst=cbu.INCR, write=True),
    ]
    vectors.add("bursts against [0x1004, 0x1100), WRAP below base", cap,
                vectors.next_handle(), requests)


def add_reasons(vectors):
    inside = single_byte(0x1234)
    inside_write = single_byte(0x1234, write=True)
    plain = dict(address=0x1234, base_mantissa=0x1200, top_mantissa=0x1300, exponent=0)

    cap = cbu.Capability(**plain, permissions=LOAD)
    vectors.add("LOAD only", cap, vectors.next_handle(), [inside, inside_write])

    cap = cbu.Capability(**plain, permissions=STORE)
    vectors.add("STORE only", cap, vectors.next_handle(), [inside, inside_write])

    cap = cbu.Capability(**plain, permissions=0xFFFC)
    vectors.add("unchecked permissions only", cap, vectors.next_handle(),
                [inside, inside_write])

    cap = cbu.Capability(**plain, permissions=LOAD | STORE, sealed=True)
    vectors.add("sealed", cap, vectors.next_handle(),
                [inside, inside_write, single_byte(0x2000)])

    cap = cbu.Capability(**plain, permissions=LOAD | STORE, reserved=0x1ABC)
    vectors.add("reserved bits set", cap, vectors.next_handle(), [inside, inside_write])

    for exponent in (51, 63):
        cap = cbu.Capability(address=0, base_mantissa=0, top_mantissa=0x3FFF,
                             exponent=exponent, permissions=LOAD | STORE)
        vectors.add(f"exponent {exponent}", cap, vectors.next_handle(), [inside])

    cap = cbu.Capability(**plain, permissions=LOAD | STORE)
    vectors.add("handle not 16-byte aligned", cap, vectors.next_handle() + 8, [inside])

    for state in ("tag_clear", "copy_differs", "tag_read_error", "capability_read_error"):
        cap = cbu.Capability(**plain, permissions=LOAD | STORE)
        vectors.add(f"memory state {state}", cap, vectors.next_handle(),
                    [inside, inside_write], state=state)

    # Precedence, each pair of neighbouring reasons
    cap = cbu.Capability(address=0, exponent=55, permissions=LOAD)
    vectors.add("TAG over FORMAT", cap, vectors.next_handle(), [inside], state="tag_clear")

    cap = cbu.Capability(address=0, exponent=52, permissions=LOAD)
    vectors.add("FORMAT over BURST", cap, vectors.next_handle(),
                [cbu.Request(address=0x1234, burst=3)])

    cap = cbu.Capability(**plain, permissions=LOAD, sealed=True)
    vectors.add("BURST over SEALED", cap, vectors.next_handle(),
                [cbu.Request(address=0x1234, length=4, burst=cbu.WRAP)])

    cap = cbu.Capability(**plain, permissions=STORE, sealed=True)
    vectors.add("SEALED over PERM", cap, vectors.next_handle(), [inside])

    cap = cbu.Capability(**plain, permissions=STORE)
    vectors.add("PERM over BOUNDS", cap, vectors.next_handle(), [single_byte(0x5000)])


def add_wide_exponents(vectors):
    # Exponent 50 reaches past 2^64
    cap = cbu.Capability(address=0, base_mantissa=0, top_mantissa=0x3FFF, exponent=50,
                         permissions=LOAD | STORE)
    vectors.add("E 50, top beyond 2^64", cap, vectors.next_handle(),
                [single_byte(0), single_byte(ADDRESS_LIMIT - 1),
                 cbu.Request(address=ADDRESS_LIMIT - 16, length=255, size=7)])

    cap = cbu.Capability(address=0x0000_8000_0000_0000, base_mantissa=0x0100,
                         top_mantissa=0x0300, exponent=34, permissions=LOAD | STORE)
    vectors.add("E 34, bounds on 2^34 steps", cap, vectors.next_handle(),
                edge_probes(cap))

    cap = cbu.Capability(address=0x0000_FFFF_FFFF_F000, base_mantissa=0x3FF0,
                         top_mantissa=0x0010, exponent=30, permissions=LOAD | STORE)
    vectors.add("E 30, top across 2^48", cap, vectors.next_handle(),
                edge_probes(cap) + [cbu.Request(address=ADDRESS_LIMIT - 8, length=0, size=3)])

    cap = cbu.Capability(address=0xFFFF_FFFF_FFFF_FFFF, base_mantissa=0x3000,
                         top_mantissa=0x0800, exponent=20, permissions=LOAD | STORE)
    vectors.add("address at the top of 64 bits", cap, vectors.next_handle(),
                [single_byte(0), single_byte(0x1000)])


def add_random(vectors, rng, count):
    for n in range(count):
        exponent = rng.choice([0, 0, 1, 2, 3, 5, 8, 12, 16, 20, 24, 28, 33, 34])
        address = rng.randrange(ADDRESS_LIMIT)
        cap = cbu.Capability(address=address,
                             base_mantissa=rng.randrange(1 << 14),
                             top_mantissa=rng.randrange(1 << 14),
                             exponent=exponent,
                             permissions=LOAD | STORE)
        requests = edge_probes(cap) + edge_probes(cap, write=True)[:2]
        base, top = cbu.decode_bounds(cap)
        for _ in range(3):
            size = rng.randrange(4)
            length = rng.randrange(16)
            burst = rng.choice([cbu.FIXED, cbu.INCR, cbu.WRAP])
            start = base if rng.random() < 0.5 else address
            start = min(max(start, 0), ADDRESS_LIMIT - 1)
            if burst == cbu.WRAP:
                length = rng.choice([1, 3, 7, 15])
                start -= start % (1 << size)
            requests.append(cbu.Request(address=start, length=length, size=size,
                                        burst=burst, write=rng.random() < 0.5))
        vectors.add(f"random capability {n}, E {exponent}", cap, vectors.next_handle(),
                    requests)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("output", type=Path)
    parser.add_argument("--seed", type=int, default=7)
    parser.add_argument("--random", type=int, default=24)
    args = parser.parse_args()

    rng = random.Random(args.seed)
    vectors = VectorSet()
    add_hand_worked(vectors)
    add_bursts(vectors)
    add_reasons(vectors)
    add_wide_exponents(vectors)
    add_random(vectors, rng, args.random)

    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text(vectors.text())
    count = sum(1 for line in vectors.lines if not line.startswith("//"))
    print(f"wrote {count} vectors of {vectors.handles} handles to {args.output}")


if __name__ == "__main__":
    main()
