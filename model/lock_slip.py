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
    while True:
        if TRAFFIC[traffic] is None:
            yield (1, IDLE, 0)
            continue
        (data_low, data_high), (idle_low, idle_high) = TRAFFIC[traffic]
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


class Tributary:
    """Lock state of one tributary; charge=False gives release 1.5's rules, which neither
    charge failures nor need a confirming block for lock."""

    def __init__(self, lock_count, unlock_count, charge):
        self.lock_count = max(lock_count, 1)
        self.unlock_count = max(unlock_count, 1)
        self.charge = charge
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
                return False
            self.pass_run = 0
            self.order = "UNKNOWN"
            return True
        if passed:
            if self.unconfirmed and flag and start_order != "UNKNOWN":
                self.unconfirmed = 0
            elif self.unconfirmed:
                self.unconfirmed = min(self.unconfirmed + 1, 31)
        else:
            charge = max(self.unconfirmed, 1) if self.charge else 1
            self.fail_count = min(self.fail_count + charge, 31)
            self.unconfirmed = 1
            if self.fail_count >= self.unlock_count:
                self.lock = False
                self.pass_run = self.window = self.fail_count = self.unconfirmed = 0
                return False
        if self.window == 63:
            self.window = self.fail_count = 0
        else:
            self.window += 1
        return False


def slip_run(case):
    """Locks on the true boundary, inserts 1 to 500 bits before block 400, and runs on."""
    traffic, lock_count, unlock_count, charge, seed, blocks = case
    rng = random.Random(seed)
    slip_block = 400
    bits = stream(traffic, rng, slip_block + blocks + 2)
    inserted = rng.randint(1, 500)
    cut = slip_block * 513
    extra = np.array([rng.getrandbits(1) for _ in range(inserted)], dtype=np.uint8)
    bits = np.concatenate([bits[:cut], extra, bits[cut:]])
    tributary = Tributary(lock_count, unlock_count, charge)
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
    traffic, unlock_count, every, charge, seed, blocks = case
    rng = random.Random(seed)
    bits = stream(traffic, rng, blocks)
    for index in range(256, blocks, every):
        bit = rng.choice([0] + [1 + 64 * r + rng.randrange(8) for r in range(8)])
        bits[index * 513 + bit] ^= 1
    tributary = Tributary(64, unlock_count, charge)
    losses = 0
    for index in range(blocks):
        was_locked = tributary.lock
        tributary.block(bits[index * 513:(index + 1) * 513])
        losses += was_locked and not tributary.lock
    return losses


def errors(args):
    settings = [(31, 2), (22, 3), (17, 4), (9, 8), (5, 16)]
    cases = [(traffic, unlock, every, charge, 1000 * s + 29, args.blocks)
             for traffic in ("light", "busy", "long") for unlock, every in settings
             for charge in (False, True) for s in range(args.runs)]
    with multiprocessing.Pool(args.jobs) as pool:
        results = pool.map(error_run, cases)
    print(f"bit errors on the true boundary, {args.runs} runs a case, {args.blocks} blocks each")
    print("traffic  UNLOCK_COUNT  error_every  runs_losing_lock_plain  runs_losing_lock_charge")
    for traffic in ("light", "busy", "long"):
        for unlock, every in settings:
            lost = {}
            for charge in (False, True):
                lost[charge] = sum(1 for c, r in zip(cases, results)
                                   if c[:4] == (traffic, unlock, every, charge) and r)
            print(f"{traffic:8} {unlock:12} {every:12} {lost[False]:23} {lost[True]:24}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rule", choices=["charge", "plain"], default="charge")
    parser.add_argument("--runs", type=int, default=16)
    parser.add_argument("--blocks", type=int, default=6000)
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--errors", action="store_true")
    args = parser.parse_args()
    if args.errors:
        errors(args)
        return
    settings = [(64, 31), (64, 16), (64, 1), (8, 31), (1, 31), (1, 1)]
    cases = [(traffic, lock, unlock, args.rule == "charge", 1000 * s + 17, args.blocks)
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
