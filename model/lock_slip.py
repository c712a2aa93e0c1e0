#!/usr/bin/env python3
"""Behavioural model of one tributary's block lock after a slip (Specification, Block lock)."""
import argparse
import multiprocessing
import random

import numpy as np

IDLE = 0x1E
START_TYPES = [0x33, 0x66, 0x78]
TERMINATE_TYPES = [0x87, 0x99, 0xAA, 0xB4, 0xCC, 0xD2, 0xE1, 0xFF]
CB_TYPE = {0x1E: 1, 0x2D: 2, 0x33: 3, 0x66: 4, 0x55: 5, 0x78: 6, 0x4B: 7, 0x87: 8,
           0x99: 9, 0xAA: 10, 0xB4: 11, 0xCC: 12, 0xD2: 13, 0xE1: 14, 0xFF: 15}

# Data blocks per frame and idle blocks between frames, in 66-bit blocks
TRAFFIC = {
    "light": ((0, 8), (8, 40)),
    "busy": ((0, 16), (1, 4)),
    "long": ((100, 1200), (1, 12)),
    "sparse": ((0, 8), (500, 2000)),
    "idle": None,
}


def code_class(code):
    if code in (3, 4, 6):
        return "S"
    if code >= 8:
        return "T"
    return "C"


def client_blocks(traffic, rng):
    """66-bit blocks as (control, type, payload)."""
    shape = {**TRAFFIC, **LONG_FRAMES, **THIN}[traffic]
    while True:
        if shape is None:
            yield (1, IDLE, 0)
            continue
        (data_low, data_high), (idle_low, idle_high) = shape
        yield (1, rng.choice(START_TYPES), rng.getrandbits(56))
        for _ in range(rng.randint(data_low, data_high)):
            yield (0, 0, rng.getrandbits(64))
        yield (1, rng.choice(TERMINATE_TYPES), rng.getrandbits(56))
        for _ in range(rng.randint(idle_low, idle_high)):
            yield (1, IDLE, 0)


def pack(group):
    """Eight 66-bit blocks into one 513-bit block, F first."""
    controls = [(p, g) for p, g in enumerate(group) if g[0]]
    rows = []
    for i, (p, g) in enumerate(controls):
        more = 1 if i < len(controls) - 1 else 0
        rows.append((more << 63) | (p << 60) | (CB_TYPE[g[1]] << 56) | (g[2] & ((1 << 56) - 1)))
    rows += [g[2] for g in group if not g[0]]
    value = 1 if controls else 0
    for row in rows:
        value = (value << 64) | row
    return [(value >> (512 - i)) & 1 for i in range(513)]


def stream(traffic, rng, blocks):
    source = client_blocks(traffic, rng)
    bits = []
    for _ in range(blocks):
        bits += pack([next(source) for _ in range(8)])
    return np.array(bits, dtype=np.uint8)


def order_step(state, position):
    if state == "OUTSIDE":
        return {"C": (0, "OUTSIDE"), "S": (0, "INSIDE")}.get(position, (1, "UNKNOWN"))
    if state == "INSIDE":
        return {"D": (0, "INSIDE"), "T": (0, "OUTSIDE")}.get(position, (1, "UNKNOWN"))
    return (0, {"D": "UNKNOWN", "S": "INSIDE"}.get(position, "OUTSIDE"))


RULES = ("plain", "saturate", "wrap32", "wrap64", "charge")


class Tributary:
    """Lock state of one tributary. Rule charge is the Specification's: the unconfirmed count
    wraps from 63 to 0 unless the failures have clustered. The others are kept for comparison:
    wrap64 wraps it from 63 always, wrap32 from 31, saturate (release 1.6) holds it at 31, and
    plain (release 1.5) neither charges failures nor needs a confirming block for lock."""

    def __init__(self, lock_count, unlock_count, rule):
        self.lock_count = max(lock_count, 1)
        self.unlock_count = max(unlock_count, 1)
        self.charge = rule != "plain"
        self.saturate = rule == "saturate"
        self.span = 32 if rule == "wrap32" else 64
        self.watch = rule == "charge"
        self.clustered = False
        self.lock = False
        self.pass_run = 0
        self.window = 0
        self.fail_count = 0
        self.unconfirmed = 0
        self.order = "UNKNOWN"
        self.zero_run = 0

    def test(self, block):
        flag = int(block[0])
        rows = block[1:].reshape(8, 64)
        more = rows[:, 0]
        pos = rows[:, 1] * 4 + rows[:, 2] * 2 + rows[:, 3]
        code = rows[:, 4] * 8 + rows[:, 5] * 4 + rows[:, 6] * 2 + rows[:, 7]
        chain = True
        controls = 0
        if flag:
            chain = False
            for r in range(8):
                if code[r] == 0 or (r > 0 and pos[r] <= pos[r - 1]):
                    break
                if not more[r]:
                    chain = True
                    controls = r + 1
                    break
        order_error = 0
        state = "UNKNOWN"
        if chain:
            positions = ["D"] * 8
            for r in range(controls):
                positions[pos[r]] = code_class(int(code[r]))
            state = self.order
            for position in positions:
                error, state = order_step(state, position)
                order_error |= error
        zero_ok = flag or self.zero_run != 255
        return chain and not order_error and zero_ok, flag, state

    def block(self, block):
        """Steps the state machine; returns True when a slip is requested."""
        passed, flag, next_order = self.test(block)
        start_order = self.order
        self.order = next_order
        self.zero_run = 0 if flag else min(self.zero_run + 1, 255)
        if not self.lock:
            if passed:
                run = self.pass_run + 1
                self.pass_run = min(run, 63)
                confirms = flag and (start_order != "UNKNOWN" or not self.charge)
                if run >= self.lock_count and confirms:
                    self.lock = True
                    self.window = self.fail_count = self.unconfirmed = 0
                    self.clustered = False
                return False
            self.pass_run = 0
            self.order = "UNKNOWN"
            return True
        if passed:
            if self.unconfirmed and flag and start_order != "UNKNOWN":
                self.unconfirmed = 0
                self.clustered = False
            elif self.unconfirmed and self.saturate:
                self.unconfirmed = min(self.unconfirmed + 1, 31)
            elif self.unconfirmed and self.clustered:
                self.unconfirmed = min(self.unconfirmed + 1, 63)
            elif self.unconfirmed:
                self.unconfirmed = (self.unconfirmed + 1) % self.span
        else:
            charge = min(max(self.unconfirmed, 1), 31) if self.charge else 1
            self.clustered = self.clustered or (self.watch and self.unconfirmed >= 2)
            self.fail_count = min(self.fail_count + charge, 31)
            self.unconfirmed = 1
            if self.fail_count >= self.unlock_count:
                self.lock = False
                self.pass_run = self.window = self.fail_count = self.unconfirmed = 0
                self.clustered = False
                return False
        if self.window == 63:
            self.window = self.fail_count = 0
        else:
            self.window += 1
        return False


def slip_run(case):
    """Locks on the true boundary, inserts 1 to 500 bits before block 400, and runs on."""
    traffic, lock_count, unlock_count, rule, seed, blocks = case
    rng = random.Random(seed)
    slip_block = 400
    bits = stream(traffic, rng, slip_block + blocks + 2)
    inserted = rng.randint(1, 500)
    cut = slip_block * 513
    extra = np.array([rng.getrandbits(1) for _ in range(inserted)], dtype=np.uint8)
    bits = np.concatenate([bits[:cut], extra, bits[cut:]])
    tributary = Tributary(lock_count, unlock_count, rule)
    position = 0
    unlocked = None
    relocked = None
    wrong_locks = 0
    locked_before = False
    for index in range(slip_block + blocks):
        was_locked = tributary.lock
        slip = tributary.block(bits[position:position + 513])
        if index == slip_block - 1:
            locked_before = tributary.lock
        if index >= slip_block:
            if unlocked is None and not tributary.lock:
                unlocked = index - slip_block
            if unlocked is not None and tributary.lock and not was_locked:
                if (position - cut - inserted) % 513 == 0:
                    relocked = index - slip_block
                else:
                    wrong_locks += 1
                    relocked = None
        position += 513 + slip
    return locked_before, unlocked, relocked, wrong_locks


def error_run(case):
    """Stays on the true boundary and flips the flag bit or a row header bit every few blocks."""
    traffic, unlock_count, every, rule, seed, blocks = case
    rng = random.Random(seed)
    bits = stream(traffic, rng, blocks)
    for index in range(256, blocks, every):
        bit = rng.choice([0] + [1 + 64 * r + rng.randrange(8) for r in range(8)])
        bits[index * 513 + bit] ^= 1
    tributary = Tributary(64, unlock_count, rule)
    losses = 0
    for index in range(blocks):
        was_locked = tributary.lock
        tributary.block(bits[index * 513:(index + 1) * 513])
        losses += was_locked and not tributary.lock
    return losses


def errors(args):
    settings = [(31, 2), (22, 3), (17, 4), (9, 8), (5, 16), (2, 40), (2, 64)]
    cases = [(traffic, unlock, every, rule, 1000 * s + 29, args.blocks)
             for traffic in ("light", "busy", "long") for unlock, every in settings
             for rule in RULES for s in range(args.runs)]
    with multiprocessing.Pool(args.jobs) as pool:
        results = pool.map(error_run, cases)
    print(f"bit errors on the true boundary, {args.runs} runs a case, {args.blocks} blocks each")
    print("runs that lost lock")
    print("traffic  UNLOCK_COUNT  error_every" + "".join(f"{rule:>10}" for rule in RULES))
    for traffic in ("light", "busy", "long"):
        for unlock, every in settings:
            lost = [sum(1 for c, r in zip(cases, results)
                        if c[:4] == (traffic, unlock, every, rule) and r) for rule in RULES]
            print(f"{traffic:8} {unlock:12} {every:12}" + "".join(f"{n:10}" for n in lost))


# Clients of long frames: data blocks per frame and control blocks between frames. The
# longest frames keep every all-data run of 513B blocks below the zero-run limit.
LONG_FRAMES = {
    "frames_1000": ((1000, 1200), (1, 4)),
    "frames_2000": ((1800, 2000), (1, 4)),
}


def isolated_run(case):
    """Locks on the true boundary; from block 700 the F bit of an all-data block reads 1
    every low to high blocks. Returns the lock losses and the first block that lost lock."""
    frames, unlock_count, (low, high), kind, rule, seed, blocks = case
    rng = random.Random(seed)
    bits = stream(frames, rng, blocks)
    index = 700
    while index < blocks:
        # Kind one takes an all-data block whose first row has code 0, so that with F = 1 it
        # fails the chain rule and leaves the order state UNKNOWN, and the next block does not
        # fail. Kind any takes any all-data block, which may fail, pass and fail the next
        # block, or fail together with the next.
        while index < blocks and (bits[index * 513] or
                                  (kind == "one" and bits[index * 513 + 5:index * 513 + 9].any())):
            index += 1
        if index < blocks:
            bits[index * 513] = 1
        index += rng.randint(low, high)
    tributary = Tributary(64, unlock_count, rule)
    losses = 0
    first = None
    for index in range(blocks):
        was_locked = tributary.lock
        tributary.block(bits[index * 513:(index + 1) * 513])
        if was_locked and not tributary.lock:
            losses += 1
            first = index if first is None else first
    return losses, first


def isolated(args):
    spacings = {"one": [(90, 110), (64, 64), (64, 80), (32, 40)],
                "any": [(90, 110), (65, 80), (64, 64)]}
    unlocks = [2, 3, 16, 31]
    cases = [(frames, unlock, spacing, kind, rule, 1000 * s + 41, args.blocks)
             for frames in LONG_FRAMES for unlock in unlocks for kind in spacings
             for spacing in spacings[kind] for rule in RULES for s in range(args.runs)]
    with multiprocessing.Pool(args.jobs) as pool:
        results = pool.map(isolated_run, cases)
    print(f"isolated F bit errors in all-data blocks from block 700, {args.runs} runs a case, "
          f"{args.blocks} blocks each")
    print("runs that lost lock")
    print("client       UNLOCK_COUNT  kind  error_spacing" + "".join(f"{rule:>10}" for rule in RULES))
    for frames in LONG_FRAMES:
        for unlock in unlocks:
            for kind in spacings:
                for spacing in spacings[kind]:
                    lost = [sum(1 for c, r in zip(cases, results)
                                if c[:5] == (frames, unlock, spacing, kind, rule) and r[0])
                            for rule in RULES]
                    text = f"{spacing[0]}-{spacing[1]}"
                    print(f"{frames:12} {unlock:12} {kind:>5} {text:>14}" +
                          "".join(f"{n:10}" for n in lost))


def tail_run(case):
    traffic, unlock_count, seed, blocks = case
    return [slip_run((traffic, 64, unlock_count, rule, seed, blocks))[1]
            for rule in ("saturate", "wrap64", "charge")]


# Short frames with more idle blocks between them than the light client
THIN = {
    "thin": ((0, 8), (100, 200)),
}


def tail(args):
    """Same slips under release 1.6's rule and the two wrapping ones, run by run."""
    settings = [("light", 31), ("light", 16), ("busy", 31), ("long", 31), ("idle", 31),
                ("thin", 31)]
    if args.clients:
        settings = [s for s in settings if s[0] in args.clients.split(",")]
    cases = [(traffic, unlock, 1000 * s + 17, args.blocks)
             for traffic, unlock in settings for s in range(args.runs)]
    with multiprocessing.Pool(args.jobs) as pool:
        results = pool.map(tail_run, cases)
    never = args.blocks + 1
    print(f"unlock after a slip at LOCK_COUNT 64, {args.runs} runs a case, {args.blocks} blocks")
    print("traffic  UNLOCK_COUNT  rule      slowest  past_320  later_than_saturate")
    for traffic, unlock in settings:
        rows = [r for c, r in zip(cases, results) if c[:2] == (traffic, unlock)]
        for i, rule in enumerate(("saturate", "wrap64", "charge")):
            times = [never if r[i] is None else r[i] for r in rows]
            later = sum(1 for r, t in zip(rows, times) if t > (never if r[0] is None else r[0]))
            print(f"{traffic:8} {unlock:12}  {rule:9} {max(times):7} {sum(t > 320 for t in times):9} "
                  f"{later:20}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rule", choices=RULES, default="charge")
    parser.add_argument("--runs", type=int, default=16)
    parser.add_argument("--blocks", type=int, default=6000)
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--errors", action="store_true")
    parser.add_argument("--isolated", action="store_true")
    parser.add_argument("--tail", action="store_true")
    parser.add_argument("--clients", help="clients of --tail, comma-separated")
    args = parser.parse_args()
    if args.tail:
        tail(args)
        return
    if args.errors:
        errors(args)
        return
    if args.isolated:
        isolated(args)
        return
    settings = [(64, 31), (64, 16), (64, 1), (8, 31), (1, 31), (1, 1)]
    cases = [(traffic, lock, unlock, args.rule, 1000 * s + 17, args.blocks)
             for traffic in TRAFFIC for lock, unlock in settings for s in range(args.runs)]
    with multiprocessing.Pool(args.jobs) as pool:
        results = pool.map(slip_run, cases)
    print(f"rule {args.rule}, {args.runs} runs a case, {args.blocks} blocks after the slip")
    print("traffic  LOCK_COUNT  UNLOCK_COUNT  locked  unlocked  unlock_max  relocked  relock_max  wrong_locks")
    for traffic in TRAFFIC:
        for lock, unlock in settings:
            rows = [r for c, r in zip(cases, results) if c[:3] == (traffic, lock, unlock)]
            unlocks = [r[1] for r in rows if r[1] is not None]
            relocks = [r[2] for r in rows if r[2] is not None]
            print(f"{traffic:8} {lock:10} {unlock:13} {sum(r[0] for r in rows):7} {len(unlocks):9} "
                  f"{max(unlocks) if unlocks else '-':>11} {len(relocks):9} "
                  f"{max(relocks) if relocks else '-':>11} {sum(r[3] for r in rows):12}")


if __name__ == "__main__":
    main()
