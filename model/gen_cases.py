#!/usr/bin/env python3
"""Writes the testbench stimulus and expected results for every bench run into tests/cases/."""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import vru_model as vm  # noqa: E402
from cases import (Case, CaseError, Step, generate,  # noqa: E402
                   TAG_LITERAL, TAG_RELATIVE, END_SLOT_FIGURE, END_LATENCY_FIGURE)

STEP_LIMIT = 8192
HANDLE_LIMIT = 8192

# A step of the walker slot's bench, which the model passes over: wait until cycle a after the end
# of the last core reset, from which the epochs count.
OP_WAIT_UNTIL = 0x15


def layout(lengths, start=0):
    """In-order pieces for payload lengths; every piece but the last has more-fragments set."""
    pieces = []
    for number, length in enumerate(lengths):
        pieces.append((start, length, 0 if number == len(lengths) - 1 else 1))
        start += length
    return pieces


# workload: minimum fragments back to back, verdicts answered at once

def build_workload(case, datagrams=800):
    recent = []
    verdict_steps = []
    first_steps = []
    for number in range(datagrams):
        datagram = case.datagram(avoid=set(recent))
        recent = (recent + [case.set_of(datagram)])[-48:]
        last = case.rng.randint(1, 8)
        pieces = layout([8, 8, 8, last])
        first = case.send(datagram, *pieces[0])
        first_steps.append(case.fragment_step[first])
        permit = int(case.rng.random() < 0.8)
        verdict_steps.append(case.verdict(first, permit, case.rng.getrandbits(8), asynchronous=True,
                                          delay=case.rng.randint(0, 2)))
        for piece in pieces[1:]:
            case.send(datagram, *piece)
    for number, step in enumerate(verdict_steps):
        if number + 24 < len(first_steps):
            case.set_deadline(step, first_steps[number + 24])
    case.check_counters()
    case.end(END_SLOT_FIGURE)


# latency: known verdicts, no contention

def build_latency(case):
    datagrams = []
    for n in range(8):
        datagrams.append(case.datagram(ipv6=n % 2, avoid={case.set_of(d) for d in datagrams}))
    firsts = [case.send(d, 0, 64, 1, idle=3) for d in datagrams]
    for n, first in enumerate(firsts):
        case.sync()
        case.verdict(first, 1, 0x10 + n)
    case.sync()
    for round_number in range(3):
        for n, datagram in enumerate(datagrams):
            case.send(datagram, 64 + 64 * round_number, 64, 1, idle=8 + (n + round_number) % 5)
    for round_number in range(3, 9):
        for datagram in datagrams:
            case.send(datagram, 64 + 64 * round_number, 64, 1)
    for n, datagram in enumerate(datagrams):
        case.send(datagram, 640, 1 + 13 * n, 0, idle=n % 3)
    case.check_counters()
    case.end(END_LATENCY_FIGURE)


# BIST

def small_traffic(case, count=4, permit_all=True):
    for n in range(count):
        datagram = case.datagram()
        indices = case.send_all(datagram, layout([64, 64, 40]))
        case.sync()
        case.verdict(indices[0], int(permit_all or n % 2 == 0), n)
    case.sync()


def build_bist_all(case):
    case.tap_misc()
    case.tap_wait()
    small_traffic(case)
    case.check_counters()
    case.bist(0x3FF, 0)
    case.bist_started()
    case.closed(0)
    case.tap_wait()
    case.axi_read(vm.REG_STATUS, expect=(0x4, 0x7))
    case.ctrl_wait()
    case.core_reset()
    case.forget()
    case.tap_read(0b1001, 12, 0)
    case.tap_wait()
    small_traffic(case, 3)
    case.check_counters()
    case.end()


def build_bist_stuck(case):
    case.ignore_outputs()
    case.bist(0x3FF & ~(1 << 5), 0)
    case.tap_wait()
    case.bist(0x3FF, 0, from_plusarg=True)
    case.tap_wait()
    case.end()


# resets of one domain

def build_resets(case):
    # core reset in mid-traffic
    held = case.datagram()
    held_indices = case.send_all(held, [(0, 64, 1), (64, 64, 1), (128, 64, 1)])
    stream = case.datagram()
    stream_first = case.send(stream, 0, 64, 1)
    case.sync()
    case.verdict(stream_first, 1, 0x5A)
    drained = case.datagram()
    drained_indices = case.send_all(drained, [(64 * n, 64, 1) for n in range(8)])
    case.check_counters()
    case.backpressure(egress=16, cycles=300)
    verdict_step = case.verdict(drained_indices[0], 1, 0x77, asynchronous=True)
    for n in range(1, 7):
        case.send(stream, 64 * n, 64, 1)
    case.ctrl_wait()
    reset_step = len(case.steps) + 1
    case.set_deadline(verdict_step, reset_step - 1)
    case.core_reset(cycles=10)
    case.verdict(held_indices[0], 1, 0x11, asynchronous=True)
    fresh = case.datagram()
    fresh_indices = case.send_all(fresh, layout([64, 64, 48]))
    case.sync()
    case.verdict(fresh_indices[0], 1, 0x22)
    case.check_counters()

    # ctrl reset in mid-traffic
    case.axi_write(vm.REG_AGE_CTRL, 0x1F14)
    case.axi_write(vm.REG_HOLD_RESERVE, 0x80)
    case.axi_write(vm.REG_HASH_SECRET0 + 12, 0x1234_5678)
    case.ctrl_wait()
    for address in (vm.REG_AGE_CTRL, vm.REG_HOLD_RESERVE, vm.REG_HASH_SECRET0 + 12):
        case.axi_read(address)
    case.ctrl_wait()
    moving = case.datagram()
    moving_first = case.send(moving, 0, 64, 1)
    case.verdict(moving_first, 1, 0x3C, asynchronous=True)
    for n in range(1, 4):
        case.send(moving, 64 * n, 64, 1)
    case.ctrl_reset(cycles=6, probe=True)
    for n in range(4, 7):
        case.send(moving, 64 * n, 64, 1)
    case.send(moving, 448, 24, 0)
    case.ctrl_wait()
    for address in (vm.REG_ID, vm.REG_AGE_CTRL, vm.REG_HOLD_RESERVE, vm.REG_HASH_SECRET0 + 12):
        case.axi_read(address)
    case.check_counters()

    # TAP reset in mid-traffic
    case.tap_reset()
    recent = []
    for n in range(12):
        datagram = case.datagram(avoid=set(recent))
        recent.append(case.set_of(datagram))
        first = case.send(datagram, 0, 64, 1)
        step = case.verdict(first, n % 3 != 0, n, asynchronous=True, delay=4)
        for piece in layout([64, 64, 16], start=64):
            case.send(datagram, *piece)
        case.set_deadline(step, len(case.steps))
    case.tap_wait()
    case.check_counters()

    # core reset with test_mode high, where the port bypasses the synchronizer
    held = case.datagram()
    case.send_all(held, [(64, 64, 1), (128, 64, 1)])
    case.core_reset(cycles=6, test_mode=True)
    fresh = case.datagram()
    fresh_indices = case.send_all(fresh, layout([64, 64, 24]))
    case.sync()
    case.verdict(fresh_indices[0], 1, 0x45)
    case.check_counters()
    case.end()


# verdict rules

def build_verdicts(case):
    def interior(datagram):
        return case.send(datagram, 128, 384, 1)

    # permit after a drop only clears the outstanding mark
    a = case.datagram()
    a_idx = case.send_all(a, [(0, 512, 1), (512, 512, 1)])
    case.sync()
    interior(a)
    case.sync()
    case.verdict(a_idx[0], 1, 0x33)
    case.send(a, 1024, 100, 0)
    case.sync()
    again = case.send(a, 0, 8, 1)
    case.sync()
    case.verdict(again, 1, 0x34)
    case.send(a, 8, 8, 0)

    # deny after a malformed fragment
    b = case.datagram()
    b_idx = case.send_all(b, [(0, 64, 1), (64, 64, 1)])
    case.sync()
    case.send(b, 128, 12, 1)
    case.sync()
    case.verdict(b_idx[0], 0, 0)
    case.send(b, 128, 64, 0)

    # ninth held fragment
    c = case.datagram()
    c_idx = case.send_all(c, [(8 * n, 8, 1) for n in range(9)])
    case.sync()
    case.verdict(c_idx[0], 1, 0x44)
    case.send(c, 72, 8, 0)

    # drop in the permit state, then a duplicate verdict on the deny context
    d = case.datagram()
    d_first = case.send(d, 0, 256, 1)
    case.sync()
    case.verdict(d_first, 1, 0x55)
    case.send(d, 256, 256, 1)
    case.send(d, 16000, 512, 1)
    case.sync()
    case.verdict(d_first, 1, 0x56)
    case.send(d, 512, 40, 0)

    # duplicate verdicts on permit and on a freed context
    e = case.datagram()
    e_idx = case.send_all(e, [(0, 64, 1), (64, 64, 1)])
    case.sync()
    case.verdict(e_idx[0], 1, 0x66)
    case.sync()
    case.verdict(e_idx[0], 1, 0x67)
    case.send(e, 128, 64, 1)
    case.send(e, 192, 3, 0)
    case.sync()
    case.verdict(e_idx[0], 1, 0x68)
    case.verdict(e_idx[0], 0, 0)

    # a dropping fragment leaves no highest end behind, so a last fragment below it still completes
    for permit_first in (0, 1):
        high = case.datagram()
        high_idx = case.send_all(high, [(0, 512, 1), (512, 512, 1)])
        if permit_first:
            case.sync()
            case.verdict(high_idx[0], 1, 0x35)
        case.send(high, 128, 3968, 1)
        case.sync()
        if not permit_first:
            case.verdict(high_idx[0], 1, 0x36)
        case.send(high, 1024, 100, 0)
        case.sync()
        again = case.send(high, 0, 8, 1)
        case.sync()
        case.verdict(again, 1, 0x37)
        case.send(high, 8, 8, 0)

    # literal tags on contexts that cannot act
    used = {case.set_of(x) for x in (a, b, c, d, e)}
    for n in range(3):
        set_index = (17 + 40 * n) % 256
        if set_index in used:
            set_index = (set_index + 1) % 256
        case.verdict_tag(vm.pack_tag(n % 2, set_index, case.rng.getrandbits(4)), TAG_LITERAL,
                         permit=n % 2)
    case.check_counters()

    # verdict across a core reset
    f = case.datagram()
    f_first = case.send(f, 0, 64, 1)
    g = case.datagram()
    case.send_all(g, [(0, 64, 1), (64, 64, 1)])
    case.sync()
    case.core_reset()
    case.verdict(f_first, 1, 0x77, asynchronous=True)
    f_again = case.send(f, 0, 64, 1)
    case.sync()
    case.verdict(f_first, 1, 0x78)
    case.verdict(f_again, 1, 0x79)
    case.send(f, 64, 64, 0)
    case.sync()
    case.check_counters()

    # generation wrap on way 1 while way 0 holds a dropped context
    a2 = case.datagram()
    target = case.set_of(a2)
    a2_first = case.send(a2, 0, 512, 1)
    case.sync()
    interior(a2)
    case.sync()
    for n in range(17):
        other = case.datagram(set_index=target)
        indices = case.send_all(other, layout([64, 8]))
        case.sync()
        case.verdict(indices[0], 1, n)
    pending = case.datagram(set_index=target)
    pending_first = case.send(pending, 0, 64, 1)
    case.sync()
    case.verdict(a2_first, 1, 0x99)
    case.sync()
    case.verdict(pending_first, 1, 0x9A)
    case.send(pending, 64, 64, 0)
    case.send(a2, 512, 488, 0)
    case.sync()
    fresh = case.datagram(set_index=target)
    fresh_first = case.send(fresh, 0, 64, 1)
    case.sync()
    case.verdict(a2_first, 1, 0x9B)
    case.verdict(fresh_first, 0, 0)
    case.send(fresh, 64, 64, 0)

    # a pending context without a request ignores a verdict with its current tag
    lonely = case.datagram(set_index=target)
    case.send(lonely, 64, 64, 0)
    case.sync()
    case.verdict_tag(vm.pack_tag(0, target, 3), TAG_RELATIVE, permit=1)
    lonely_first = case.send(lonely, 0, 64, 1)
    case.sync()
    case.verdict(lonely_first, 0, 0)
    case.check_counters()

    # both ways of a set abandoned without a first fragment, so the walker evicts way 1 too
    lost = case.datagram(avoid={case.set_of(d) for d in case.datagrams})
    partner = case.datagram(set_index=case.set_of(lost))
    for datagram in (lost, partner):
        case.send_all(datagram, [(64, 64, 1), (128, 64, 1)])
    case.sync()

    # a request outstanding past the age limit keeps its context, so the late verdict applies
    case.axi_write(vm.REG_AGE_CTRL, 0x0003)
    case.ctrl_wait()
    case.age_mark()
    case.wait(8192 + 400)
    case.age_flush()
    late = case.datagram()
    late_set = case.set_of(late)
    case.send(late, 64, 64, 1)
    case.sync()
    late_first = case.send(late, 0, 64, 1)
    case.send(late, 128, 64, 0)
    case.sync()
    case.age_mark()
    case.wait(8192 + 400)
    case.age_flush()
    for n in range(17):
        other = case.datagram(set_index=late_set)
        indices = case.send_all(other, layout([64, 8]))
        case.sync()
        case.verdict(indices[0], 1, n)
    case.sync()
    case.verdict(late_first, 1, 0xA5)
    case.sync()
    case.axi_write(vm.REG_AGE_CTRL, 0x0810)
    case.ctrl_wait()
    case.check_counters()
    case.end()


# backpressure

def build_backpressure(case):
    # ACL backpressure with a full policy buffer
    datagrams = []
    for _ in range(10):
        datagrams.append(case.datagram(avoid={case.set_of(d) for d in datagrams}))
    case.backpressure(request=0, cycles=400)
    firsts = []
    verdicts = []
    for datagram in datagrams:
        firsts.append(case.send(datagram, 0, 64, 1))
        verdicts.append(case.verdict(firsts[-1], 1, datagram.number, asynchronous=True))
    for n, datagram in enumerate(datagrams):
        step = case.send(datagram, 64, 8 + n, 0)
        case.set_deadline(verdicts[n], case.fragment_step[step])
    case.check_counters()

    # a slow ACL engine keeps the policy buffer full, so it wraps many times
    datagrams = []
    for _ in range(40):
        datagrams.append(case.datagram(avoid={case.set_of(d) for d in datagrams}))
    case.backpressure(request=20, cycles=4000)
    for n, datagram in enumerate(datagrams):
        first = case.send(datagram, 0, 64 + 8 * (n % 5), 1)
        case.verdict(first, int(n % 3 != 0), n, asynchronous=True)
    case.sync()
    for n, datagram in enumerate(datagrams):
        case.send(datagram, 64 + 8 * (n % 5), 8 + n, 0)
    case.check_counters()

    # three 8-fragment datagrams with verdicts back to back under egress and free backpressure
    group = []
    for _ in range(3):
        group.append(case.datagram(avoid={case.set_of(d) for d in group}))
    heads = []
    for datagram in group:
        heads.append(case.send_all(datagram, [(64 * n, 64, 1) for n in range(8)])[0])
    case.sync()
    case.backpressure(egress=32, free=32, cycles=600)
    steps = [case.verdict(head, permit, 0xA0 + n, asynchronous=True)
             for n, (head, permit) in enumerate(zip(heads, (1, 0, 1)))]
    for datagram in group:
        index = case.send(datagram, 512, 64, 1)
        if datagram is group[0]:
            for step in steps:
                case.set_deadline(step, case.fragment_step[index])
        case.send(datagram, 576, 21, 0)
    case.check_counters()

    # drops in the permit state, whose lists are empty, while drains queue under backpressure
    permitted = []
    for n in range(8):
        datagram = case.datagram(avoid={case.set_of(d) for d in permitted})
        first = case.send(datagram, 0, 256, 1)
        case.send(datagram, 256, 256, 1)
        case.sync()
        case.verdict(first, 1, 0xC0 + n)
        permitted.append(datagram)
    heads = []
    for n in range(16):
        heads.append(case.send_all(case.datagram(), [(64 * k, 64, 1) for k in range(8)])[0])
    case.sync()
    case.backpressure(egress=64, free=64, cycles=2000)
    for n, datagram in enumerate(permitted):
        case.verdict(heads[2 * n], n % 2, n, asynchronous=True)
        case.send(datagram, 128, 512, 1)
        case.verdict(heads[2 * n + 1], 1, n, asynchronous=True)
        case.send(datagram, 1024, 64, 1)
    case.check_counters()

    # drops and denies under free backpressure
    case.backpressure(free=16, cycles=500)
    for n in range(6):
        datagram = case.datagram()
        indices = case.send_all(datagram, [(0, 512, 1), (512, 512, 1), (1024, 256, 1)])
        case.send(datagram, 128, 384, 1)
        case.send(datagram, 1280, 40, 0)
        case.sync()
        case.verdict(indices[0], n % 2, n)
    case.check_counters()

    # mixed traffic with all three output ports toggling
    case.backpressure(egress=128, free=96, request=160, cycles=3000)
    recent = []
    pending = []
    for n in range(40):
        datagram = case.datagram(avoid=set(recent))
        recent = (recent + [case.set_of(datagram)])[-20:]
        count = case.rng.randint(1, 6)
        lengths = [8 * case.rng.randint(1, 16) for _ in range(count - 1)] + [case.rng.randint(1, 100)]
        pieces = layout(lengths)
        if case.rng.random() < 0.3:
            pieces = pieces[1:] + pieces[:1]
        indices = [case.send(datagram, *pieces[0], idle=case.rng.randint(0, 2))]
        first = indices[0] if pieces[0][0] == 0 else None
        step = None
        if first is not None:
            step = case.verdict(first, int(case.rng.random() < 0.7), n, asynchronous=True,
                                delay=case.rng.randint(0, 6))
        for piece in pieces[1:]:
            indices.append(case.send(datagram, *piece))
            if piece[0] == 0:
                first = indices[-1]
        if step is None:
            step = case.verdict(first, int(case.rng.random() < 0.7), n, asynchronous=True,
                                delay=case.rng.randint(0, 6))
        pending.append(step)
        if len(pending) > 8:
            case.set_deadline(pending.pop(0), len(case.steps))
    case.check_counters()
    case.end()


# hold pool

def build_pool(case):
    # bank-skewed pool: every one-entry list starts in bank 0, so second fragments take bank 0
    # only, and the reserve of bank 0 drops them while the pool as a whole is far above it
    skewed = []
    used = set()
    for _ in range(130):
        datagram = case.datagram(avoid=used)
        used.add(case.set_of(datagram))
        case.send(datagram, 64, 64, 1)
        skewed.append(datagram)
    case.sync()
    for datagram in skewed:
        case.send(datagram, 128, 64, 1)
        case.sync(quiet=12)
    case.axi_read(vm.REG_STATUS)
    case.ctrl_wait()
    first_index = case.next_index
    for datagram in skewed:
        case.send(datagram, 0, 64, 1)
    case.auto_verdicts(first_index, case.next_index - 1)
    for datagram in skewed:
        case.send(datagram, 192, 64, 0)
    case.check_counters()

    # 64 datagrams of 8 fragments, last fragment first
    sets = case.rng.sample(range(256), 64)
    first_index = case.next_index
    for number in range(64):
        datagram = case.datagram(set_index=sets[number])
        pieces = [(64 * n, 64, 0 if n == 7 else 1) for n in range(8)]
        case.send_all(datagram, list(reversed(pieces)))
        case.sync(quiet=12)
    case.axi_read(vm.REG_STATUS)
    case.ctrl_wait()
    case.auto_verdicts(first_index, case.next_index - 1)
    case.check_counters()

    # a lower reserve, odd list lengths and verdicts out of order fill the pool to its end
    case.axi_write(vm.REG_HOLD_RESERVE, 16)
    case.ctrl_wait()
    # dropped datagrams of the first part keep deny contexts in their sets
    busy = {s: None for s in sets}
    order = []
    for number in range(90):
        now = len(case.steps)
        avoid = {s for s, until in busy.items() if until is None or until >= now}
        datagram = case.datagram(avoid=avoid)
        count = case.rng.choice([1, 3, 5, 7, 8])
        indices = case.send_all(datagram, layout([64] * (count - 1) + [case.rng.randint(1, 64)]))
        step = case.verdict(indices[0], int(case.rng.random() < 0.75), number & 0xFF, asynchronous=True,
                            delay=case.rng.randint(10, 120))
        order.append((step, datagram))
        busy[case.set_of(datagram)] = None
        if len(order) > 36:
            old_step, old = order.pop(0)
            case.set_deadline(old_step, len(case.steps))
            busy[case.set_of(old)] = len(case.steps)
    case.check_counters()
    case.axi_write(vm.REG_HOLD_RESERVE, 0x40)
    case.ctrl_wait()
    case.end()


# hash secret

def build_secret(case):
    default = vm.secret_from_bytes(vm.DEFAULT_SECRET)
    other_bytes = bytes(case.rng.getrandbits(8) for _ in range(40))
    other = vm.secret_from_bytes(other_bytes)

    def write_secret(data):
        for n in range(10):
            case.axi_write(vm.REG_HASH_SECRET0 + 4 * n, int.from_bytes(data[4 * n:4 * n + 4], "little"))

    def moving_datagram(secret_now, secret_other):
        while True:
            datagram = case.datagram()
            if case.set_of(datagram, secret_now) != case.set_of(datagram, secret_other):
                return datagram

    # secret writes while a datagram is half received
    a = moving_datagram(default, other)
    a_idx = case.send_all(a, [(0, 256, 1), (256, 256, 1)])
    verdict = case.verdict(a_idx[0], 1, 0x21, asynchronous=True)
    write_secret(other_bytes)
    b = moving_datagram(default, other)
    b_first = case.send(b, 0, 128, 1)
    for n in range(2, 8):
        case.send(a, 256 * n, 256, 1)
        case.send(b, 128 * (n - 1), 128, 1)
    last = case.send(a, 2048, 77, 0)
    case.set_deadline(verdict, case.fragment_step[last])
    case.send(b, 896, 5, 0)
    case.ctrl_wait()
    case.sync()
    case.verdict(b_first, 1, 0x22)
    for n in range(10):
        case.axi_read(vm.REG_HASH_SECRET0 + 4 * n)
    case.check_counters()

    # ctrl reset in mid-traffic restores the registers, not the copy in use
    c = moving_datagram(default, other)
    c_idx = case.send_all(c, [(0, 64, 1), (64, 64, 1)])
    case.ctrl_reset(probe=False)
    case.send_all(c, [(128, 64, 1), (192, 64, 1), (256, 9, 0)])
    case.ctrl_wait()
    case.sync()
    case.verdict(c_idx[0], 1, 0x23)
    for n in range(10):
        case.axi_read(vm.REG_HASH_SECRET0 + 4 * n)
    case.check_counters()

    # a core reset loads the written secret
    write_secret(other_bytes)
    case.core_reset()
    case.core_secret = other
    d = moving_datagram(other, default)
    d_idx = case.send_all(d, layout([64, 64, 64]))
    case.sync()
    case.verdict(d_idx[0], 1, 0x24)
    e = moving_datagram(other, default)
    e_idx = case.send_all(e, [(0, 64, 1), (64, 64, 1)])
    case.ctrl_reset(probe=False)
    case.send(e, 128, 31, 0)
    case.ctrl_wait()
    case.sync()
    case.verdict(e_idx[0], 0, 0)
    case.check_counters()

    # an all-zero secret maps every datagram to set 0
    write_secret(bytes(40))
    case.core_reset()
    case.core_secret = 0
    trio = [case.datagram() for _ in range(3)]
    firsts = [case.send(d, 0, 64, 1) for d in trio]
    case.sync()
    for first in firsts[:2]:
        case.verdict(first, 1, 0x30)
    for d in trio[:2]:
        case.send(d, 64, 64, 0)
    case.sync()

    # with every key in set 0, a key that differs only in the IPv6 flag is a datagram of its own
    four = case.datagram(ipv6=0)
    six = four.same_key_other_family(case.next_datagram)
    case.next_datagram += 1
    four_first = case.send(four, 0, 64, 1)
    six_first = case.send(six, 0, 64, 1)
    case.sync()
    case.verdict(four_first, 1, 0xD4)
    case.verdict(six_first, 0, 0)
    case.send(four, 64, 8, 0)
    case.send(six, 64, 8, 0)
    case.sync()
    case.check_counters()

    # back to the reset secret
    case.ctrl_reset(probe=False)
    case.core_reset()
    case.core_secret = default
    f = case.datagram()
    f_idx = case.send_all(f, layout([64, 64]))
    case.sync()
    case.verdict(f_idx[0], 1, 0x31)
    case.check_counters()

    # register access rules: unmapped and read-only addresses, byte strobes, channel order
    for address in (0x038, 0x05C, 0x100, 0xFFC):
        case.axi_read(address)
    case.axi_write(0x03C, 0x1234_5678)
    for address in (vm.REG_ID, vm.REG_STATUS, vm.REG_COUNTERS):
        case.axi_write(address, 0xFFFF_FFFF, order=1)
        case.axi_read(address, rready_delay=2)
    case.axi_write(vm.REG_HASH_SECRET0 + 20, 0xAABB_CCDD, strobe=0b0101, order=1)
    case.axi_read(vm.REG_HASH_SECRET0 + 24)
    case.axi_write(vm.REG_HASH_SECRET0 + 24, 0x1122_3344, strobe=0b1010, order=2, bready_delay=3)
    case.axi_read(vm.REG_HASH_SECRET0 + 20, rready_delay=3)
    case.axi_write(vm.REG_AGE_CTRL, 0xFFFF_FFFF, order=2)
    case.axi_read(vm.REG_HOLD_RESERVE)
    case.axi_write(vm.REG_HOLD_RESERVE, 0xFFFF_FFFF)
    case.axi_read(vm.REG_AGE_CTRL)
    for address in (vm.REG_HASH_SECRET0 + 20, vm.REG_HASH_SECRET0 + 24, vm.REG_HOLD_RESERVE):
        case.axi_read(address)
    for address, data in ((vm.REG_AGE_CTRL, 0x0E14), (vm.REG_HOLD_RESERVE, 0x0155)):
        case.axi_write(address, data, strobe=0b0001)
        case.axi_read(address)
        case.axi_write(address, data ^ 0x01FF, strobe=0b0010)
        case.axi_read(address)
    case.ctrl_reset(probe=False)
    case.ctrl_wait()
    for address in (vm.REG_AGE_CTRL, vm.REG_HOLD_RESERVE, vm.REG_HASH_SECRET0 + 20):
        case.axi_read(address)
    case.check_counters()
    case.end()


# BIST in mid-traffic

def build_bist_traffic(case):
    group = []
    for _ in range(4):
        group.append(case.datagram(avoid={case.set_of(d) for d in group}))
    waiting = group.pop()
    heads = [case.send_all(d, [(64 * n, 64, 1) for n in range(8)])[0] for d in group]
    waiting_first = case.send_all(waiting, [(0, 64, 1), (64, 64, 1), (128, 64, 1)])[0]
    case.sync()
    case.check_counters()
    case.backpressure(egress=0, free=0, cycles=1500)
    steps = [case.verdict(head, permit, 0xB0 + n, asynchronous=True)
             for n, (head, permit) in enumerate(zip(heads, (1, 0, 1)))]
    for step in steps:
        case.set_deadline(step, len(case.steps))
    case.bist(0x3FF, 0)
    case.bist_started()
    case.closed(0)
    case.verdict(waiting_first, 1, 0xBB, asynchronous=True)
    case.tap_wait()
    case.axi_read(vm.REG_STATUS, expect=(0x4, 0x7))
    case.ctrl_wait()
    case.core_reset()
    case.forget()
    small_traffic(case, 3, permit_all=False)
    case.check_counters()

    # TAP reset during a run, then a fall of START during a run
    for by_start in (False, True):
        case.bist(0x3FF, 0, abort_after=40, abort_by_start=by_start)
        case.bist_started()
        case.closed(0)
        case.tap_wait()
        case.axi_read(vm.REG_STATUS, expect=(0x0, 0x7))
        case.ctrl_wait()
        case.core_reset()
        case.forget()
        small_traffic(case, 3)
        case.check_counters()
    case.end()


# coverage and drop rules

def build_coverage_rules(case):
    # odd last lengths held, drained while the context is reused
    for length in (1, 7, 41, 127, 129):
        a = case.datagram()
        indices = case.send_all(a, layout([64, 64, length]))
        case.sync()
        case.backpressure(egress=48, cycles=120)
        case.verdict(indices[0], 1, length)
        b = case.datagram(set_index=case.set_of(a))
        b_idx = case.send_all(b, layout([64, 8]))
        case.sync()
        case.verdict(b_idx[0], 1, length + 1)
        case.sync()

    # 16 KB datagram, last fragment first, held and drained
    big = case.datagram()
    pieces = layout([2048] * 8)
    big_idx = case.send_all(big, [pieces[-1]] + pieces[:-1])
    case.sync()
    case.verdict(big_idx[1], 1, 0xC0)

    # 16 KB datagram in the permit state
    wide = case.datagram(ipv6=1)
    wide_first = case.send(wide, 0, 1024, 1)
    case.sync()
    case.verdict(wide_first, 1, 0xC1)
    for n in range(1, 15):
        case.send(wide, 1024 * n, 1024, 1)
    case.send(wide, 15360, 1024, 0)
    case.sync()

    # overruns: beyond 16 KB before the last fragment, beyond a known total
    over = case.datagram()
    over_first = case.send(over, 0, 256, 1)
    case.send(over, 16128, 264, 1)
    case.send(over, 256, 64, 0)
    case.sync()
    case.verdict(over_first, 1, 0xC2)
    total = case.datagram()
    total_first = case.send(total, 0, 256, 1)
    case.send(total, 512, 100, 0)
    case.send(total, 256, 512, 1)
    case.send(total, 256, 256, 1)
    case.sync()
    case.verdict(total_first, 0, 0)

    # last fragment checks
    short = case.datagram()
    short_first = case.send(short, 0, 256, 1)
    case.send(short, 1024, 256, 1)
    case.send(short, 256, 100, 0)
    case.sync()
    case.verdict(short_first, 1, 0xC3)
    twice = case.datagram()
    twice_first = case.send(twice, 0, 256, 1)
    case.send(twice, 512, 40, 0)
    case.send(twice, 512, 40, 0)
    case.send(twice, 256, 200, 0)
    case.sync()
    case.verdict(twice_first, 1, 0xC4)

    # malformed fragments
    for bad in ((64, 0, 1), (64, 12, 1), (64, 0, 0)):
        broken = case.datagram()
        broken_first = case.send(broken, 0, 64, 1)
        case.send(broken, *bad)
        case.send(broken, 64, 64, 0)
        case.sync()
        case.verdict(broken_first, 1, 0xC5)

    # interior and edge re-cover
    edge = case.datagram()
    edge_first = case.send(edge, 0, 384, 1)
    case.send(edge, 256, 256, 1)
    case.send(edge, 368, 16, 1)
    case.send(edge, 512, 128, 0)
    case.sync()
    case.verdict(edge_first, 1, 0xC6)
    inner = case.datagram()
    inner_first = case.send(inner, 0, 512, 1)
    case.sync()
    case.verdict(inner_first, 1, 0xC7)
    case.send(inner, 512, 512, 1)
    case.send(inner, 64, 512, 1)
    case.send(inner, 1024, 8, 0)
    case.sync()

    # a duplicate inside one granule completes a held datagram early
    dup = case.datagram()
    dup_idx = case.send_all(dup, [(0, 64, 1), (0, 64, 1), (128, 8, 0), (64, 64, 1)])
    case.sync()
    case.verdict(dup_idx[0], 1, 0xC8)

    # and a permitted one, so the late fragment opens a context of its own
    early = case.datagram()
    early_first = case.send(early, 0, 64, 1)
    case.sync()
    case.verdict(early_first, 1, 0xC9)
    case.send(early, 0, 64, 1)
    case.send(early, 128, 8, 0)
    case.sync()
    case.send(early, 64, 64, 1)

    # set collisions back to back
    x = case.datagram()
    y = case.datagram(set_index=case.set_of(x))
    z = case.datagram(set_index=case.set_of(x))
    x_first = case.send(x, 0, 64, 1)
    y_first = case.send(y, 0, 64, 1)
    case.send(x, 64, 64, 1)
    case.send(z, 0, 64, 1)
    case.send(y, 64, 64, 1)
    case.sync()
    case.verdict(x_first, 1, 0xD5)
    case.verdict(y_first, 1, 0xD6)
    case.send(x, 128, 8, 0)
    case.send(y, 128, 8, 0)
    case.sync()

    # a deny context completes and is freed, the key then opens a new context
    deny = case.datagram()
    deny_first = case.send(deny, 0, 64, 1)
    case.sync()
    case.verdict(deny_first, 0, 0)
    case.send(deny, 64, 64, 0)
    case.sync()
    reopen = case.send(deny, 0, 64, 1)
    case.sync()
    case.verdict(reopen, 1, 0xD7)
    case.send(deny, 64, 64, 0)

    # duplicates take the received count past 4095 units, where it saturates, so a short last
    # fragment still completes the datagram and the key then opens a new context
    many = case.datagram()
    many_first = case.send(many, 0, 256, 1)
    case.sync()
    case.verdict(many_first, 1, 0xDA)
    for _ in range(127):
        case.send(many, 256, 256, 1)
    case.send(many, 512, 8, 0)
    case.sync()
    many_again = case.send(many, 0, 64, 1)
    case.sync()
    case.verdict(many_again, 1, 0xDB)
    case.send(many, 64, 8, 0)
    case.check_counters()

    # large datagrams in way 0, then in way 1 of sets whose way 0 is taken
    for way in (0, 1):
        place = Placement(case, way)
        large_datagrams(case, place)
        place.release()
        case.check_counters()

    # saturated count in deny
    # The received count stops at 4095 units (32,760 bytes), below each of these totals, so every
    # context stays in deny and its probe is freed at once. The third count reaches exactly 4095
    # without saturating.
    for last in ((16384, 16383), (65528, 16383), (32768, 16376)):
        denied = case.datagram(avoid={case.set_of(d) for d in case.datagrams})
        case.send(denied, 320, 5, 1)
        case.send_all(denied, [(2048 * n, 2048, 1) for n in range(8)])
        case.send(denied, *last, 0)
        case.send(denied, 800, 8, 1)
        case.sync()
    case.check_counters()

    # the late fragment's context has no first fragment, so a core reset takes its handle
    case.core_reset()
    case.check_counters()
    case.end()


def reopen(case, datagram, action):
    """A key whose context was freed opens a new one: a request, a verdict and a last fragment."""
    first = case.send(datagram, 0, 64, 1)
    case.sync()
    case.verdict(first, 1, action)
    case.send(datagram, 64, 8, 0)
    case.sync()


class Placement:
    """New datagrams in sets that no earlier datagram of the case used, in way 0 or in way 1.

    For way 1, a permitted context that waits for its last fragment takes way 0 until release().
    """

    def __init__(self, case, way):
        self.case = case
        self.way = way
        self.blockers = []

    def datagram(self, **kwargs):
        avoid = {self.case.set_of(datagram) for datagram in self.case.datagrams}
        if self.way == 0:
            return self.case.datagram(avoid=avoid, **kwargs)
        blocker = self.case.datagram(avoid=avoid)
        first = self.case.send(blocker, 0, 64, 1)
        self.case.sync()
        self.case.verdict(first, 1, 0x7F)
        self.blockers.append(blocker)
        return self.case.datagram(set_index=self.case.set_of(blocker), **kwargs)

    def release(self):
        for blocker in self.blockers:
            self.case.send(blocker, 64, 8, 0)
        self.blockers = []
        self.case.sync()


def large_datagrams(case, place):
    # every granule up to 16 KB: each datagram must complete, so its key then opens a new context
    in_order = place.datagram()
    in_order_first = case.send(in_order, 0, 1024, 1)
    case.sync()
    case.verdict(in_order_first, 1, 0xE0)
    for piece in layout([1024] * 15, start=1024):
        case.send(in_order, *piece)
    case.sync()
    reopen(case, in_order, 0xE1)

    uneven = place.datagram(ipv6=1)
    lengths = [1400, 1200, 1608, 1000, 2040, 1352, 1776, 1624, 1496, 1208]
    pieces = layout(lengths + [16000 - sum(lengths)])
    uneven_first = case.send(uneven, *pieces[0])
    case.sync()
    case.verdict(uneven_first, 1, 0xE2)
    rest = pieces[1:]
    case.rng.shuffle(rest)
    for piece in rest:
        case.send(uneven, *piece)
    case.sync()
    reopen(case, uneven, 0xE3)

    # held, then drained by a permit or a deny
    for permit, count in ((1, 7), (0, 8), (1, 5)):
        held = place.datagram()
        size = 8 * (16384 // 8 // count)
        pieces = layout([size] * (count - 1) + [16384 - size * (count - 1)])
        order = pieces[1:]
        case.rng.shuffle(order)
        held_indices = case.send_all(held, [pieces[0]] + order)
        case.sync()
        case.verdict(held_indices[0], permit, 0xE4 + count)
        reopen(case, held, 0xE8 + count)

    # a deny context completes from the coverage it records, also of a fragment that runs past 16 KB
    for tail in ((2048, 14336), (1024, 15368)):
        denied = place.datagram()
        denied_first = case.send(denied, 0, tail[0], 1)
        case.sync()
        case.verdict(denied_first, 0, 0)
        if tail[0] + tail[1] > 16384:
            case.send(denied, *tail, 1)
            case.send(denied, 16256, 128, 0)
        else:
            for piece in reversed(layout([2048] * 7, start=tail[0])):
                case.send(denied, *piece)
        case.sync()
        reopen(case, denied, 0xEF)

    # enough bytes for a 16 KB total, but granules 112 to 119 are missing until the end
    gap = place.datagram()
    gap_first = case.send(gap, 0, 1024, 1)
    case.sync()
    case.verdict(gap_first, 1, 0xF0)
    case.send(gap, 15360, 1024, 0)
    for n in range(1, 14):
        case.send(gap, 1024 * n, 1024, 1)
    for n in range(8):
        case.send(gap, 128 * n, 128, 1)
    case.sync()
    case.send(gap, 14336, 1024, 1)
    case.sync()
    reopen(case, gap, 0xF1)

    # a total of 16,300 bytes, reached while granule 126 is missing
    short = place.datagram()
    short_first = case.send(short, 0, 1024, 1)
    case.sync()
    case.verdict(short_first, 1, 0xF4)
    case.send(short, 16256, 44, 0)
    for n in range(1, 15):
        case.send(short, 1024 * n, 1024, 1)
    case.send(short, 15360, 768, 1)
    case.send(short, 0, 128, 1)
    case.sync()
    case.send(short, 16128, 128, 1)
    case.sync()
    reopen(case, short, 0xF5)

    # interior granules that are free: 22, beyond 4 KB, and next to the 16 KB end
    edge = place.datagram()
    edge_first = case.send(edge, 0, 1024, 1)
    case.sync()
    case.verdict(edge_first, 1, 0xF2)
    case.send(edge, 2688, 384, 1)
    case.send(edge, 3840, 1408, 1)
    case.send(edge, 8192, 256, 1)
    case.send(edge, 8320, 384, 1)
    case.send(edge, 15232, 1152, 0)
    case.sync()

    # interior granules already set, beyond 4 KB and next to the 16 KB end
    high = place.datagram()
    high_first = case.send(high, 0, 1024, 1)
    case.send(high, 3840, 1408, 1)
    case.send(high, 4096, 512, 1)
    case.send(high, 6144, 64, 1)
    case.sync()
    case.verdict(high_first, 1, 0xF3)
    top = place.datagram()
    top_first = case.send(top, 0, 1024, 1)
    case.send(top, 15232, 1152, 1)
    case.send(top, 15360, 1024, 0)
    case.sync()
    case.verdict(top_first, 0, 0)
    case.send(top, 1024, 8, 1)
    case.sync()


# random traffic with aging

def random_pieces(case, rng):
    total = rng.randint(1, 3000)
    count = rng.randint(1, min(8, max(1, total // 8)))
    cuts = sorted(rng.sample(range(1, max(2, total // 8)), count - 1)) if count > 1 else []
    starts = [0] + [8 * c for c in cuts]
    pieces = []
    for n, start in enumerate(starts):
        end = starts[n + 1] if n + 1 < len(starts) else total
        if end <= start:
            continue
        pieces.append((start, end - start, 0 if n + 1 == len(starts) else 1))
    return pieces


def hazard_pieces(rng):
    base = layout([512, 512, 512, 8 * rng.randint(1, 60)])
    kind = rng.choice(["interior", "malformed", "beyond_total", "short_last", "beyond_limit", "ninth"])
    good = list(base)
    if kind == "ninth":
        small = layout([8] * 10 + [24])
        return small[:8] + [small[0]] + small[8:]
    if kind == "interior":
        bad = (128, 512, 1)
    elif kind == "malformed":
        bad = (1536, 20, 1)
    elif kind == "beyond_total":
        bad = (good[-1][0], good[-1][1] + 64, 1)
    elif kind == "short_last":
        bad = (512, 40, 0)
    else:
        bad = (16000, 1024, 1)
    position = rng.randint(2, len(good))
    return good[:position] + [bad] + good[position:]


def random_phase(case, count, abandon, reuse=(), busy=None):
    rng = case.rng
    busy = {} if busy is None else busy
    hazards = []
    abandoned = []
    reuse = list(reuse)
    single = []

    def free_sets():
        now = len(case.steps)
        return {s for s, until in busy.items() if until is None or until == "barrier" or until >= now}

    for number in range(count):
        if number % 8 == 0:
            case.backpressure(egress=rng.choice([256, 256, 192, 128, 64]), free=rng.choice([256, 192, 96]),
                              request=rng.choice([256, 256, 128]), cycles=rng.randint(50, 400))
        if number % 12 == 11:
            case.sync()
            for first, permit in hazards:
                case.verdict(first, permit, rng.getrandbits(8))
            now = len(case.steps)
            for s, until in busy.items():
                if until == "barrier":
                    busy[s] = now
            hazards = []
        roll = rng.random()
        if roll >= 0.27 and roll < 0.30:
            spare_sets = [s for s in range(256) if s not in busy]
            set_choice = rng.choice(spare_sets)
            case.verdict_tag(vm.pack_tag(rng.getrandbits(1), set_choice, rng.getrandbits(4)), TAG_LITERAL,
                             permit=rng.getrandbits(1), asynchronous=True)
            busy[set_choice] = "barrier"
            continue
        pair = abandon and roll < 0.12 and single and rng.random() < 0.5
        if reuse:
            datagram = reuse.pop(0)[0]
        elif pair:
            # a second abandoned datagram in a set that holds one, so way 1 ages out too
            datagram = case.datagram(set_index=single.pop(0))
        else:
            datagram = case.datagram(avoid=free_sets())
        set_index = case.set_of(datagram)
        idle = rng.choice([0, 0, 0, 1, 3])
        if abandon and roll < 0.12:
            style = rng.choice(["no_verdict", "no_first", "dropped"])
            first = None
            if style == "no_verdict":
                first = case.send_all(datagram, layout([64, 64]), idle)[0]
            elif style == "no_first":
                case.send_all(datagram, [(64, 64, 1), (128, 64, 1)], idle)
            else:
                first = case.send_all(datagram, [(0, 512, 1), (512, 512, 1), (128, 512, 1)], idle)[0]
            if not pair:
                single.append(set_index)
            busy[set_index] = None
            abandoned.append((datagram, first, style))
        elif roll < 0.27:
            pieces = hazard_pieces(rng)
            indices = case.send_all(datagram, pieces, idle)
            hazards.append((indices[0], int(rng.random() < 0.6)))
            busy[set_index] = "barrier"
        else:
            pieces = random_pieces(case, rng)
            style = rng.random()
            if style < 0.3:
                rng.shuffle(pieces)
            elif style < 0.45:
                pieces.reverse()
            indices = []
            step = None
            for n, piece in enumerate(pieces):
                indices.append(case.send(datagram, *piece, idle=idle if n == 0 else rng.choice([0, 0, 1])))
                if piece[0] == 0 and step is None:
                    step = case.verdict(indices[-1], int(rng.random() < 0.7), rng.getrandbits(8),
                                        asynchronous=True, delay=rng.randint(0, 12))
            case.set_deadline(step, len(case.steps))
            busy[set_index] = len(case.steps)
    case.sync()
    for first, permit in hazards:
        case.verdict(first, permit, rng.getrandbits(8))
    now = len(case.steps)
    for s, until in busy.items():
        if until == "barrier":
            busy[s] = now
    return abandoned


def build_random(case):
    case.axi_write(vm.REG_AGE_CTRL, 0x0003)
    case.ctrl_wait()
    case.axi_read(vm.REG_AGE_CTRL)
    case.ctrl_wait()
    abandoned = random_phase(case, 70, abandon=True)
    case.check_counters()

    # dropped datagrams have their marks cleared and age out, complete ones wait for their verdicts
    waiting = []
    for number, (_, first, style) in enumerate(abandoned):
        if style == "dropped":
            case.verdict(first, number & 1, 0xED)
        elif style == "no_verdict":
            waiting.append(first)
    case.sync()
    case.age_mark()
    case.wait(8192 + 400)
    case.age_flush()
    for first in waiting:
        case.verdict(first, 1, 0xEE)
    random_phase(case, 70, abandon=False, reuse=abandoned)
    case.check_counters()
    case.end()


# flood: datagrams that never send their first fragment fill every way of every set, then fragments
# of the dropped ones keep every slot writing one way (design review I5; a white-box run only)

def build_flood(case, churn=3600):
    places = [(s, k) for s in range(256) for k in range(2)]
    case.rng.shuffle(places)
    datagrams = []
    for set_index, _ in places:
        datagram = case.datagram(set_index=set_index)
        case.send(datagram, 128, 8, 1)
        datagrams.append(datagram)
    case.sync()
    case.axi_read(vm.REG_STATUS)
    case.ctrl_wait()
    # Each held list of one fragment takes one entry of each bank, so the first 193 stay pending and
    # hold their fragment, and the rest are dropped by the reserve of 64 to deny with nothing held.
    # Only the dropped ones get more fragments: a deny context frees them without a drain, so the
    # pool never changes and no outcome depends on when a drain returns its entries.
    dropped = datagrams[193:]
    granule = {datagram.number: 2 for datagram in dropped}
    for _ in range(churn):
        datagram = case.rng.choice(dropped)
        case.send(datagram, 128 * granule[datagram.number], 8, 1)
        granule[datagram.number] += 1
    case.check_counters()
    # the pending ones get their first fragments and verdicts in groups that the pool can hold
    pending = datagrams[:193]
    for group in range(0, len(pending), 24):
        first_index = case.next_index
        for datagram in pending[group:group + 24]:
            case.send(datagram, 0, 8, 1)
        case.auto_verdicts(first_index, case.next_index - 1)
    case.check_counters()
    case.end()


# hammer: fragments of one datagram back to back write one way in every slot, so that way's walk
# gets no free edge (design review I5; a white-box run only)

def build_hammer(case, repeats=3000):
    sets = case.rng.sample(range(0, 256, 2), 17) + case.rng.sample(range(1, 256, 2), 16)
    target = case.datagram(set_index=sets[0])
    others = [case.datagram(set_index=s) for s in sets[1:]]
    for datagram in others:
        case.send(datagram, 128, 8, 1)
    case.sync()
    # Even sets take way 0 first. The ninth held fragment drops the datagram to deny, where every
    # further copy is freed and still writes its state word.
    for _ in range(repeats):
        case.send(target, 128, 8, 1)
    case.check_counters()
    first_index = case.next_index
    for datagram in others:
        case.send(datagram, 0, 8, 1)
    case.auto_verdicts(first_index, case.next_index - 1)
    case.check_counters()
    case.end()


# Attack loads on the walker slot (release 1.1). Each holds the table with contexts that can age
# while one permitted datagram sends copies of one 8-byte fragment back to back. Every copy is
# forwarded at once and writes the state word of way 0 of an even set, so the walk of way 0 gets
# edges only from withheld slots.

def wait_until(case, cycle):
    case.add(Step(OP_WAIT_UNTIL, a=cycle))


def stream_target(case):
    target = case.datagram(set_index=case.rng.choice(range(0, 256, 2)))
    first = case.send(target, 0, 8, 1)
    case.sync()
    case.verdict(first, 1, 0x5A)
    return target


def fill_table(case, skip_sets=(), skip_ways=()):
    """One fragment at offset 128 for a new datagram in each free way; none sends its first fragment."""
    places = [(s, k) for s in range(256) for k in range(2) if s not in skip_sets and (s, k) not in skip_ways]
    case.rng.shuffle(places)
    datagrams = []
    for set_index, _ in places:
        datagram = case.datagram(set_index=set_index)
        case.send(datagram, 128, 8, 1)
        datagrams.append(datagram)
    return datagrams


def stream(case, target, repeats):
    for _ in range(repeats):
        case.send(target, 128, 8, 1)


def release_pending(case, pending):
    """First fragments and verdicts for the held datagrams, in groups that the pool can hold."""
    for group in range(0, len(pending), 24):
        first_index = case.next_index
        for datagram in pending[group:group + 24]:
            case.send(datagram, 0, 8, 1)
        case.auto_verdicts(first_index, case.next_index - 1)


# flood and stream at once: the stream follows the last flood fragment back to back
def build_flood_hammer(case, repeats=1500):
    target = stream_target(case)
    target_set = case.set_of(target)
    datagrams = fill_table(case, skip_ways={(target_set, 0)})
    stream(case, target, repeats)
    case.check_counters()
    # As in flood, the first 193 hold their fragment and the reserve drops the rest to deny.
    release_pending(case, datagrams[:193])
    case.check_counters()
    case.end()


# A pause lets both walks idle for two pace rounds before the stream (design review E3).
def build_pause_stream(case, pause=1800, repeats=1500):
    target = stream_target(case)
    target_set = case.set_of(target)
    datagrams = fill_table(case, skip_ways={(target_set, 0)})
    case.sync()
    case.wait(pause)
    stream(case, target, repeats)
    case.check_counters()
    release_pending(case, datagrams[:193])
    case.check_counters()
    case.end()


# A flood allocated in epoch 0 goes stale at the tick into epoch 2 while the stream runs, so the
# walker fills its eviction queue (design review E4). The stream's context is allocated in epoch 1
# and goes stale at 12,288 cycles, after the run.
def build_stale_tick(case, repeats=800):
    case.axi_write(vm.REG_AGE_CTRL, 0x020C)
    case.ctrl_wait()
    target_set = case.rng.choice(range(0, 256, 2))
    fill_table(case, skip_sets={target_set})
    case.sync()
    case.axi_read(vm.REG_STATUS)
    case.ctrl_wait()
    case.age_mark()
    wait_until(case, 7168)
    target = case.datagram(set_index=target_set)
    first = case.send(target, 0, 8, 1)
    case.sync()
    case.verdict(first, 1, 0x5A)
    stream(case, target, repeats)
    # the walker has evicted the flood long before, and the stream's context goes stale only at 12,288
    wait_until(case, 11000)
    case.age_flush()
    case.check_counters()
    case.end()


# A few contexts in way 0 go stale at the tick into epoch 2 while the stream writes way 0, and the
# evictions counter is read while the stream still runs. Each must have been found within the
# visit bound of 1,024 cycles and evicted in a slot of its own (2 cycles each), and we allow
# 64 cycles for the pipeline and the read.
def build_stale_hammer(case, stale=24, repeats=1400):
    case.axi_write(vm.REG_AGE_CTRL, 0x020C)
    case.ctrl_wait()
    sets = case.rng.sample(range(0, 256, 2), stale + 1)
    for set_index in sets[1:]:
        case.send(case.datagram(set_index=set_index), 128, 8, 1)
    case.sync()
    case.age_mark()
    wait_until(case, 7168)
    target = case.datagram(set_index=sets[0])
    first = case.send(target, 0, 8, 1)
    case.sync()
    case.verdict(first, 1, 0x5A)
    stream(case, target, repeats)
    case.age_flush()
    wait_until(case, 8192 + 1024 + 2 * stale + 64)
    case.axi_read(vm.REG_COUNTERS + 4 * vm.COUNTER_NAMES.index("evictions"))
    case.ctrl_wait()
    case.check_counters()
    case.end()


BUILDERS = {
    "workload": build_workload,
    "latency": build_latency,
    "bist_all": build_bist_all,
    "bist_stuck": build_bist_stuck,
    "resets": build_resets,
    "verdicts": build_verdicts,
    "backpressure": build_backpressure,
    "pool": build_pool,
    "secret": build_secret,
    "bist_traffic": build_bist_traffic,
    "coverage_rules": build_coverage_rules,
    "random": build_random,
    "flood": build_flood,
    "hammer": build_hammer,
    "flood_hammer": build_flood_hammer,
    "pause_stream": build_pause_stream,
    "stale_tick": build_stale_tick,
    "stale_hammer": build_stale_hammer,
}


def write_hex(path, words, digits, title):
    with open(path, "w") as handle:
        handle.write(f"// {title}\n")
        for word in words:
            handle.write(f"{word:0{digits}x}\n")


def write_case(case, records, directory):
    if len(case.steps) > STEP_LIMIT or len(records) > HANDLE_LIMIT:
        raise CaseError(f"{case.name}: {len(case.steps)} steps, {len(records)} handles, over the bench limits")
    title = f"Generated by model/gen_cases.py for +test={case.name}; do not edit"
    write_hex(os.path.join(directory, f"{case.name}.stim.hex"), [s.encode() for s in case.steps], 128, title)
    write_hex(os.path.join(directory, f"{case.name}.expect.hex"), records or [0], 64, title)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=os.path.join(os.path.dirname(__file__), "..", "tests", "cases"))
    parser.add_argument("--seed", type=int, default=7)
    parser.add_argument("tests", nargs="*", default=list(BUILDERS))
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    for name in arguments.tests:
        case = Case(name, arguments.seed * 1000 + list(BUILDERS).index(name))
        BUILDERS[name](case)
        records, expected, requests = generate(case)
        write_case(case, records, arguments.out)
        kinds = {}
        for record in expected.values():
            kinds[record["kind"]] = kinds.get(record["kind"], 0) + 1
        print(f"{name:16s} {len(case.steps):5d} steps {case.next_index:5d} handles "
              f"{len(requests):4d} requests kinds {sorted(kinds.items())}")


if __name__ == "__main__":
    main()
