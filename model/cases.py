"""Stimulus steps, the step encoding read by the testbench, and the run of a case through the model."""

import random

import vru_model as vm

# step opcodes, as decoded by tb/vru_tb.sv
OP_NOP = 0x00
OP_FRAG = 0x01
OP_VERDICT = 0x02
OP_WAIT = 0x03
OP_SYNC = 0x04
OP_CORE_RESET = 0x05
OP_CTRL_RESET = 0x06
OP_TAP_RESET = 0x07
OP_AXI_WRITE = 0x08
OP_AXI_READ = 0x09
OP_CTRL_WAIT = 0x0A
OP_BACKPRESSURE = 0x0B
OP_TAP_BIST = 0x0C
OP_TAP_WAIT = 0x0D
OP_FORGET = 0x0E
OP_CLOSED = 0x0F
OP_BIST_STARTED = 0x10
OP_TAP_MISC = 0x11
OP_IGNORE_OUTPUTS = 0x12
OP_AUTO_VERDICT = 0x13
OP_TAP_READ = 0x14
OP_END = 0xFF

TAG_REQUEST, TAG_LITERAL, TAG_RELATIVE = range(3)
NO_DEADLINE = 0xFFFFFFFF

# kinds in the expected-handle records
KIND_UNUSED, KIND_EGRESS, KIND_FREE, KIND_EITHER, KIND_LOST = range(5)
ORDER_NONE, ORDER_EGRESS, ORDER_FREE = range(3)

END_SLOT_FIGURE = 1
END_LATENCY_FIGURE = 2

BARRIER_OPS = (OP_SYNC, OP_CORE_RESET, OP_END, OP_BIST_STARTED, OP_AUTO_VERDICT)
PROBE_HOLD_RESERVE = 0x55


def scramble(index):
    value = (index * 0x9E37 + 0x5A5A) & 0xFFFF
    return value ^ (value >> 7)


class Datagram:
    def __init__(self, number, dst, src, ident, proto, ipv6):
        self.number = number
        self.dst, self.src, self.ident, self.proto, self.ipv6 = dst, src, ident, proto, ipv6

    def fragment(self, start, length, mf):
        assert start % 8 == 0
        return vm.Fragment(self.dst, self.src, self.ident, self.proto, self.ipv6,
                           start // 8, mf, length, 0)

    def same_key_other_family(self, number):
        return Datagram(number, self.dst, self.src, self.ident, self.proto, 1 - self.ipv6)

    def key(self):
        return self.dst | (self.src << 128) | (self.ident << 256) | (self.proto << 288)


class Step:
    def __init__(self, op, **fields):
        self.op = op
        self.a = fields.pop("a", 0)
        self.b = fields.pop("b", 0)
        self.c = fields.pop("c", 0)
        self.d = fields.pop("d", 0)
        self.payload = fields.pop("payload", 0)
        self.info = fields

    def encode(self):
        return ((self.op & 0xFF) << 504 | (self.a & 0xFFFFFF) << 480 | (self.b & 0xFFFFFFFF) << 448
                | (self.c & 0xFFFFFFFF) << 416 | (self.d & 0xFFFFFFFF) << 384
                | (self.payload & ((1 << 384) - 1)))


class Case:
    """A directed or random test: a list of steps and the handles it sends."""

    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.steps = []
        self.fragments = {}
        self.fragment_step = {}
        self.datagram_of = {}
        self.next_index = 0
        self.next_datagram = 0
        self.used_keys = set()
        self.datagrams = []
        self.core_secret = vm.secret_from_bytes(vm.DEFAULT_SECRET)
        self.end_flags = 0
        self.auto_ranges = []

    # keys

    def datagram(self, ipv6=None, set_index=None, avoid=(), secret=None):
        secret = self.core_secret if secret is None else secret
        if ipv6 is None:
            ipv6 = self.rng.random() < 0.4
        ipv6 = int(ipv6)
        while True:
            if ipv6:
                dst = self.rng.getrandbits(128)
                src = self.rng.getrandbits(128)
                proto = self.rng.choice([6, 17, 58, 50])
                ident_bits = 32
            else:
                dst = self.rng.getrandbits(32)
                src = self.rng.getrandbits(32)
                proto = self.rng.choice([1, 6, 17, 47])
                ident_bits = 16
            for _ in range(4096):
                ident = self.rng.getrandbits(ident_bits)
                key = dst | (src << 128) | (ident << 256) | (proto << 288) | (ipv6 << 296)
                if key in self.used_keys:
                    continue
                found = vm.toeplitz_set(key & ((1 << 296) - 1), ipv6, secret)
                if set_index is not None and found != set_index:
                    continue
                if found in avoid:
                    continue
                self.used_keys.add(key)
                self.next_datagram += 1
                self.datagrams.append(Datagram(self.next_datagram - 1, dst, src, ident, proto, ipv6))
                return self.datagrams[-1]

    def set_of(self, datagram, secret=None):
        secret = self.core_secret if secret is None else secret
        return vm.toeplitz_set(datagram.key(), datagram.ipv6, secret)

    # steps

    def add(self, step):
        self.steps.append(step)
        return len(self.steps) - 1

    def send(self, datagram, start, length, mf, idle=0):
        fragment = datagram.fragment(start, length, mf)
        index = self.next_index
        self.next_index += 1
        fragment.handle = (scramble(index) << 16) | index
        fragment.spare = self.rng.getrandbits(27)
        self.fragments[index] = fragment
        self.datagram_of[index] = datagram.number
        step = self.add(Step(OP_FRAG, a=idle, b=index, payload=fragment.pack(), fragment=fragment))
        self.fragment_step[index] = step
        return index

    def send_all(self, datagram, pieces, idle=0):
        """pieces: (start, length, mf) in sending order."""
        return [self.send(datagram, start, length, mf, idle if n == 0 else 0)
                for n, (start, length, mf) in enumerate(pieces)]

    def verdict(self, request, permit=1, action=0, asynchronous=False, delay=0, deadline=None):
        """A verdict for the request of fragment index `request`, with the tag seen on acl_req."""
        word = vm.pack_verdict(0, permit, action, self.rng.getrandbits(10))
        return self.add(Step(OP_VERDICT, a=delay, b=(request & 0xFFFF) | (int(asynchronous) << 18),
                             c=NO_DEADLINE if deadline is None else deadline, payload=word,
                             mode=TAG_REQUEST, request=request, asynchronous=asynchronous,
                             permit=permit, action=action))

    def verdict_tag(self, tag, mode, permit=1, action=0, asynchronous=False, delay=0, deadline=None):
        """A verdict with a literal 13-bit tag, or with (way, set, relative generation)."""
        word = vm.pack_verdict(tag, permit, action, self.rng.getrandbits(10))
        return self.add(Step(OP_VERDICT, a=delay, b=(mode << 16) | (int(asynchronous) << 18),
                             c=NO_DEADLINE if deadline is None else deadline, payload=word,
                             mode=mode, tag=tag, asynchronous=asynchronous, permit=permit, action=action))

    def set_deadline(self, step_index, deadline):
        self.steps[step_index].c = deadline

    def wait(self, cycles):
        self.add(Step(OP_WAIT, a=cycles))

    def sync(self, quiet=16):
        self.add(Step(OP_SYNC, a=quiet))

    def core_reset(self, cycles=8, test_mode=False):
        self.add(Step(OP_CTRL_WAIT))
        self.add(Step(OP_CORE_RESET, a=cycles, b=int(test_mode)))

    def ctrl_reset(self, cycles=6, probe=True):
        self.add(Step(OP_CTRL_RESET, a=cycles, b=int(probe)))

    def tap_reset(self, nanoseconds=30):
        self.add(Step(OP_TAP_RESET, a=nanoseconds))

    def axi_write(self, address, data, strobe=0xF, order=0, bready_delay=0):
        self.add(Step(OP_AXI_WRITE, b=address, c=data, d=strobe | (order << 8) | (bready_delay << 16),
                      address=address, data=data, strobe=strobe))

    def axi_read(self, address, rready_delay=0, expect=None):
        """Expected value and response come from the model at this point, unless given as (value, mask)."""
        self.add(Step(OP_AXI_READ, b=address, payload=rready_delay << 40, address=address, expect=expect))

    def ctrl_wait(self):
        self.add(Step(OP_CTRL_WAIT))

    def check_counters(self, status=True):
        self.sync()
        for number in range(len(vm.COUNTER_NAMES)):
            self.axi_read(vm.REG_COUNTERS + 4 * number)
        if status:
            self.axi_read(vm.REG_STATUS)
        self.ctrl_wait()

    def backpressure(self, egress=256, free=256, request=256, cycles=0):
        self.add(Step(OP_BACKPRESSURE, a=cycles, b=egress, c=free, d=request))

    def bist(self, macro_mask=0x3FF, expect_fail=0, from_plusarg=False, abort_after=0, abort_by_start=False):
        """A run through the TAP; abort_after > 0 ends it after that many tck cycles by TRST or a fall of START."""
        self.add(Step(OP_TAP_BIST, b=macro_mask,
                      c=expect_fail | (int(from_plusarg) << 16) | (int(abort_by_start) << 17), d=abort_after))

    def tap_read(self, instruction, length, value):
        self.add(Step(OP_TAP_READ, b=instruction, c=value, d=length))

    def bist_started(self, margin=64):
        self.add(Step(OP_BIST_STARTED, a=margin))

    def tap_wait(self):
        self.add(Step(OP_TAP_WAIT))

    def forget(self):
        self.add(Step(OP_FORGET))

    def closed(self, margin=64):
        self.add(Step(OP_CLOSED, a=margin))

    def tap_misc(self):
        self.add(Step(OP_TAP_MISC))

    def ignore_outputs(self):
        self.add(Step(OP_IGNORE_OUTPUTS))

    def auto_verdicts(self, first, last):
        """Permits every request seen from fragments first..last, with the fragment index as action."""
        self.sync()
        self.auto_ranges.append((first, last))
        self.add(Step(OP_AUTO_VERDICT, b=first, c=last, first=first, last=last))
        self.sync()

    def age_mark(self):
        self.add(Step(OP_NOP, model="age_mark"))

    def age_flush(self):
        self.add(Step(OP_NOP, model="age_flush"))

    def end(self, flags=0):
        self.add(Step(OP_END, a=flags))


class CaseError(Exception):
    pass


def place_verdicts(case, placement, rng):
    """Where each asynchronous verdict is applied, as the index of the step it precedes."""
    steps = case.steps
    barriers = [n for n, step in enumerate(steps)
                if step.op in BARRIER_OPS or (step.op == OP_VERDICT and not step.info["asynchronous"])]
    windows = []
    for n, step in enumerate(steps):
        if step.op != OP_VERDICT or not step.info["asynchronous"]:
            continue
        lower = max([b + 1 for b in barriers if b < n] + [0])
        if step.info["mode"] == TAG_REQUEST:
            lower = max(lower, case.fragment_step[step.info["request"]] + 1)
        upper = min([b for b in barriers if b > n] + [len(steps) - 1])
        if step.c != NO_DEADLINE:
            upper = min(upper, step.c)
        windows.append([n, lower, upper])
    # verdicts leave the bench in order, so none can be later than a later one's deadline
    for k in range(len(windows) - 2, -1, -1):
        windows[k][2] = min(windows[k][2], windows[k + 1][2])
    placed = {}
    previous = 0
    for n, lower, upper in windows:
        lower = max(lower, previous)
        if upper < lower:
            raise CaseError(f"{case.name}: verdict at step {n} has an empty window {lower}..{upper}")
        if placement == "early":
            position = lower
        elif placement == "late":
            position = upper
        else:
            position = rng.randint(lower, upper)
        placed[n] = position
        previous = position
    return placed


def certain_discard(context):
    return not ((context.state == vm.PENDING and context.request_sent)
                or (context.state == vm.DENY and context.outstanding))


def run_case(case, spare, placement, seed):
    """One pass of the case through the model. Returns outputs, requests and expected reads."""
    rng = random.Random(seed)
    model = vm.VruModel(spare_per_list=spare)
    placed = place_verdicts(case, placement, rng)
    at_step = {}
    for step_index, position in placed.items():
        at_step.setdefault(position, []).append(step_index)
    known = set()
    answered = set()
    reads = {}
    writes = {}

    def apply_verdict(step_index):
        step = case.steps[step_index]
        info = step.info
        if info["mode"] == TAG_REQUEST:
            handle = case.fragments[info["request"]].handle
            if handle not in model.requests:
                raise CaseError(f"{case.name}: verdict at step {step_index} names no request")
            tag = model.requests[handle]
        elif info["mode"] == TAG_RELATIVE:
            tag = info["tag"]
            way, set_index, _ = vm.unpack_tag(tag)
            if (way, set_index) not in known:
                raise CaseError(f"{case.name}: relative tag at step {step_index} on an unseen context")
        else:
            tag = info["tag"]
            way, set_index, _ = vm.unpack_tag(tag)
            if not model.bist and not certain_discard(model.contexts[set_index][way]):
                raise CaseError(f"{case.name}: literal tag at step {step_index} might act")
        model.verdict(tag, info["permit"], info["action"])

    for step_index, step in enumerate(case.steps):
        model.step = step_index
        for verdict_index in at_step.get(step_index, []):
            apply_verdict(verdict_index)
        op = step.op
        if op == OP_FRAG:
            before = set(model.requests)
            model.fragment(step.info["fragment"])
            for handle in set(model.requests) - before:
                way, set_index, _ = vm.unpack_tag(model.requests[handle])
                known.add((way, set_index))
        elif op == OP_VERDICT and not step.info["asynchronous"]:
            apply_verdict(step_index)
        elif op == OP_CORE_RESET:
            model.core_reset()
        elif op == OP_CTRL_RESET:
            model.ctrl_reset()
            if step.b & 1:
                model.reg_write(vm.REG_HOLD_RESERVE, PROBE_HOLD_RESERVE)
        elif op == OP_AUTO_VERDICT:
            for handle in list(model.request_order):
                index = handle & 0xFFFF
                if step.info["first"] <= index <= step.info["last"] and handle not in answered:
                    answered.add(handle)
                    model.verdict(model.requests[handle], 1, index & 0xFF, cause="auto")
        elif op == OP_AXI_WRITE:
            writes[step_index] = model.reg_write(step.info["address"], step.info["data"], step.info["strobe"])
        elif op == OP_AXI_READ:
            if step.info["expect"] is not None:
                reads[step_index] = (*step.info["expect"], 0)
            else:
                reads[step_index] = model.reg_read(step.info["address"])
        elif op == OP_FORGET:
            model.forget_generations()
            known.clear()
        elif op == OP_BIST_STARTED:
            model.start_bist()
        elif op == OP_NOP and step.info.get("model") == "age_mark":
            model.age_mark()
        elif op == OP_NOP and step.info.get("model") == "age_flush":
            model.age_flush()
        elif op == OP_END:
            held = [h for h, out in model.outputs.items() if out.kind == "held"]
            if held:
                raise CaseError(f"{case.name}: {len(held)} handles still held at the end")
    return {"outputs": model.outputs, "requests": model.requests, "reads": reads, "writes": writes,
            "status_bist": None}


VARIANTS = [(1, "early"), (1, "late"), (1, "random"), (1, "random"), (1, "random")]


def order_lists(result):
    lists = {}
    for handle, out in result["outputs"].items():
        if out.order_port:
            lists.setdefault((out.order_port, out.order_group), []).append((out.order_seq, handle))
    return {key: [h for _, h in sorted(value)] for key, value in lists.items()}


def merge(case, results):
    """Combines the variants: exact where they agree, EITHER or a range where the specification leaves room."""
    base = results[0]
    expected = {}
    handles = {fragment.handle for fragment in case.fragments.values()}
    for handle in handles:
        outs = [r["outputs"].get(handle) for r in results]
        if any(out is None for out in outs):
            raise CaseError(f"{case.name}: handle {handle:#x} not processed in every variant")
        kinds = {out.kind for out in outs}
        descriptors = {out.descriptor for out in outs if out.kind == "egress"}
        if len(descriptors) > 1:
            raise CaseError(f"{case.name}: handle {handle:#x} egress descriptor differs between variants")
        if kinds == {"egress"}:
            kind = KIND_EGRESS
        elif kinds == {"free"}:
            kind = KIND_FREE
        elif kinds == {"egress", "free"}:
            kind = KIND_EITHER
        elif kinds == {"lost"}:
            kind = KIND_LOST
        else:
            raise CaseError(f"{case.name}: handle {handle:#x} outcomes {kinds}")
        due = max(out.due for out in outs) if kind != KIND_LOST else 0
        expected[handle] = {"kind": kind, "descriptor": descriptors.pop() if descriptors else 0,
                            "order": ORDER_NONE, "group": 0, "seq": 0, "due": due}

    # order info only where every variant puts the same handles in the same order
    base_lists = order_lists(base)
    other_lists = [order_lists(r) for r in results[1:]]
    for (port, group), members in base_lists.items():
        consistent = all(expected[h]["kind"] in (KIND_EGRESS, KIND_FREE) for h in members)
        for lists in other_lists:
            if not consistent:
                break
            position = {}
            for key, values in lists.items():
                for n, h in enumerate(values):
                    position[h] = (key, n)
            keys = {position.get(h, (None, 0))[0] for h in members}
            if len(keys) != 1 or None in keys:
                consistent = False
                break
            other_port, other_group = keys.pop()
            per_job = group >= 0x80000 and other_group >= 0x80000
            if other_port != port or (other_group != group and not per_job):
                consistent = False
                break
            seen = [position[h][1] for h in members]
            if seen != sorted(seen):
                consistent = False
        if consistent:
            for h in members:
                out = base["outputs"][h]
                expected[h].update(order=ORDER_EGRESS if port == "egress" else ORDER_FREE,
                                   group=out.order_group, seq=out.order_seq)
    for handle, record in expected.items():
        if record["kind"] == KIND_EITHER:
            record["group"] = case.datagram_of[handle & 0xFFFF] + 1

    # requests
    def automatic(handle):
        return any(first <= (handle & 0xFFFF) <= last for first, last in case.auto_ranges)

    request_sets = [set(r["requests"]) for r in results]
    every = set.intersection(*request_sets)
    some = set.union(*request_sets)
    requests = {}
    for handle in some:
        if handle not in every and not automatic(handle):
            raise CaseError(f"{case.name}: request of {handle:#x} present in some variants only")
        tags = {r["requests"][handle] for r in results if handle in r["requests"]}
        if len(tags) != 1:
            raise CaseError(f"{case.name}: request tag of {handle:#x} differs between variants")
        requests[handle] = (tags.pop(), handle in every, automatic(handle))

    # register reads
    for step_index in base["reads"]:
        values = [r["reads"][step_index] for r in results]
        masks = {v[1] for v in values}
        responses = {v[2] for v in values}
        if len(masks) != 1 or len(responses) != 1:
            raise CaseError(f"{case.name}: read at step {step_index} differs in mask or response")
        compare = masks.pop()
        step = case.steps[step_index]
        low = min(v[0] & compare for v in values)
        high = max(v[0] & compare for v in values)
        step.b = step.info["address"]
        step.c = low
        step.d = high
        step.payload = (step.payload & ~((1 << 40) - 1)) | compare | (responses.pop() << 32)
        if low != high and step.info["address"] not in (vm.REG_STATUS,) and not (
                vm.REG_COUNTERS <= step.info["address"] < vm.REG_COUNTERS + 28):
            raise CaseError(f"{case.name}: register read at step {step_index} differs between variants")
    for step_index in base["writes"]:
        responses = {r["writes"][step_index] for r in results}
        if len(responses) != 1:
            raise CaseError(f"{case.name}: write response at step {step_index} differs")
        case.steps[step_index].d |= responses.pop() << 4
    return expected, requests


def build_records(case, expected, requests):
    records = []
    for index in range(case.next_index):
        fragment = case.fragments[index]
        record = expected[fragment.handle]
        word = fragment.handle
        word |= record["kind"] << 32
        word |= record["order"] << 40
        word |= (record["group"] & 0xFFFFF) << 44
        word |= (record["seq"] & 0xFFFFFFFF) << 64
        word |= record["descriptor"] << 96
        if fragment.handle in requests:
            tag, certain, automatic = requests[fragment.handle]
            word |= int(certain) << 224
            word |= tag << 225
            word |= 1 << 238
            word |= int(automatic) << 239
        word |= (record["due"] & 0xFFFF) << 240
        records.append(word)
    return records


def generate(case):
    results = []
    for number, (spare, placement) in enumerate(VARIANTS):
        results.append(run_case(case, spare, placement, seed=1000 + number))
    expected, requests = merge(case, results)
    return build_records(case, expected, requests), expected, requests
