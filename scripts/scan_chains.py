"""Scan chains of a vru database, traced pin by pin from scan_in to scan_out."""

import os
import re
import sys

CHAINS = 16
BALANCE_PCT = 2.0
SCAN_CLOCKS = ("core_clk", "ctrl_clk")
TAP_PREFIX = "u_tap."
RESET_PORT = re.compile(r"^(core|ctrl)_rst_n$")

SCAN_FLOP = re.compile(r"^SDF[HL]x")
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC)")
LOCKUP = re.compile(r"^DLLx")
REPEATER = re.compile(r"^(BUF|HB|INV|CKINV)")
SYNC_STAGE = re.compile(r"^(.*)\.stage1\$")

failures = 0


def verdict(name, passed, text):
    global failures
    print(f"{name} {'PASS' if passed else 'FAIL'} {text}")
    if not passed:
        failures += 1


def output_of(inst):
    return next((iterm for iterm in inst.getITerms() if iterm.isOutputSignal()), None)


def driver_of(net):
    return next((iterm for iterm in net.getITerms() if iterm.isOutputSignal()), None)


# clock port behind a clock pin, through the tree's buffers, inverters and gates
clock_roots = {}


def clock_root(net):
    seen = []
    root = None
    while net is not None and len(seen) < 64:
        if net.getName() in clock_roots:
            root = clock_roots[net.getName()]
            break
        seen.append(net.getName())
        port = next((bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"), None)
        if port:
            root = port
            break
        driver = driver_of(net)
        if driver is None:
            break
        inst = driver.getInst()
        cell = inst.getMaster().getName()
        if cell.startswith("ICG"):
            source = inst.findITerm("CLK")
        elif REPEATER.match(cell):
            source = inst.findITerm("A")
        else:
            break
        net = source.getNet() if source else None
    for name in seen:
        clock_roots[name] = root
    return root


def source_port(net):
    """Input port behind a net through repeaters, or None."""
    for _ in range(64):
        if net is None:
            return None
        port = next((bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"), None)
        if port:
            return port
        driver = driver_of(net)
        if driver is None or not REPEATER.match(driver.getInst().getMaster().getName()):
            return None
        net = driver.getInst().findITerm("A").getNet()
    return None


def scan_sinks(net, ports, depth=0):
    """Scan inputs and output ports that a chain net reaches through repeaters."""
    sinks = []
    if net is None or depth > 64:
        return sinks
    ports.extend(bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT")
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        cell = inst.getMaster().getName()
        pin = iterm.getMTerm().getName()
        if pin == "SI" and SCAN_FLOP.match(cell):
            sinks.append(inst)
        elif pin == "D" and LOCKUP.match(cell):
            sinks.append(inst)
        elif REPEATER.match(cell) and pin == "A":
            out = output_of(inst)
            if out is not None:
                sinks.extend(scan_sinks(out.getNet(), ports, depth + 1))
    return sinks


def trace(block, chain, on_chain):
    """Cells of one chain in shift order, or an error text."""
    scan_in = block.findBTerm(f"scan_in[{chain}]")
    scan_out = f"scan_out[{chain}]"
    if scan_in is None or block.findBTerm(scan_out) is None:
        return None, "no scan_in or scan_out port"
    net = scan_in.getNet()
    cells = []
    while True:
        ports = []
        sinks = scan_sinks(net, ports)
        if len(sinks) > 1:
            return cells, f"forks after {len(cells)} cells into {', '.join(inst.getName() for inst in sinks[:4])}"
        if not sinks:
            if scan_out not in ports:
                return cells, f"ends after {len(cells)} cells without reaching {scan_out}"
            return cells, None
        if scan_out in ports:
            return cells, f"reaches {scan_out} after {len(cells)} cells and goes on"
        inst = sinks[0]
        if inst.getName() in on_chain:
            return cells, f"meets {inst.getName()} again (chain {on_chain[inst.getName()]})"
        on_chain[inst.getName()] = chain
        cells.append(inst)
        out = output_of(inst)
        net = out.getNet() if out else None


def synchronizers(block):
    """Flops of each synchronizer, by the stage1 register of its wrapper, and the reset ones."""
    flops = {}
    for inst in block.getInsts():
        match = SYNC_STAGE.match(inst.getName())
        if match and REGISTER.match(inst.getMaster().getName()):
            flops[match.group(1)] = []
    for inst in block.getInsts():
        if not REGISTER.match(inst.getMaster().getName()):
            continue
        for path in flops:
            if inst.getName().startswith(path + "."):
                flops[path].append(inst)
    resets = set()
    for path, members in flops.items():
        first = next(inst for inst in members if SYNC_STAGE.match(inst.getName()))
        port = source_port(first.findITerm("D").getNet())
        if port and RESET_PORT.match(port):
            resets.add(path)
    return flops, resets


def main(path, order_path):
    import odb

    if not os.path.isfile(path):
        verdict("SCAN", False, f"cannot read {path}: no such file")
        return 2
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        verdict("SCAN", False, f"cannot read {path}: no block in it")
        return 2
    block = chip.getBlock()

    # chains
    on_chain = {}
    chains = []
    complete = 0
    for chain in range(CHAINS):
        cells, error = trace(block, chain, on_chain)
        chains.append(cells or [])
        if error:
            verdict("SCAN", False, f"chain {chain}: {error}")
        elif cells:
            complete += 1
    extra = [bterm.getName() for bterm in block.getBTerms()
             if re.match(r"^scan_in\[(\d+)\]$", bterm.getName())
             and int(bterm.getName()[8:-1]) >= CHAINS]
    verdict("SCAN", complete == CHAINS and not extra,
            f"chains: {complete} traced from scan_in to scan_out{', extra ports ' + ' '.join(extra) if extra else ''} "
            f"(limit {CHAINS})")
    if not any(chains):
        return 1

    # each chain
    scan_enable = block.findBTerm("scan_en")
    bad_enable = []
    changes = 0
    latched_changes = 0
    misplaced = []
    wrong_latch = []
    lengths = []
    for chain, cells in enumerate(chains):
        flops = [inst for inst in cells if SCAN_FLOP.match(inst.getMaster().getName())]
        lengths.append(len(flops))
        previous = None
        pending = []
        notes = []
        for inst in cells:
            clock = clock_root(inst.findITerm("CLK").getNet())
            if LOCKUP.match(inst.getMaster().getName()):
                pending.append((inst, clock))
                continue
            enable = inst.findITerm("SE").getNet()
            if scan_enable is None or source_port(enable) != "scan_en":
                bad_enable.append(inst.getName())
            if previous is not None:
                launch, launch_clock = previous
                if clock != launch_clock:
                    changes += 1
                    good = [latch for latch, latch_clock in pending if latch_clock == launch_clock]
                    if len(pending) == 1 and good:
                        latched_changes += 1
                    else:
                        wrong_latch.append(f"chain {chain} {launch_clock} to {clock} after {launch.getName()}")
                    for latch, latch_clock in pending:
                        notes.append(f"{latch.getName()} {latch.getMaster().getName()} on {latch_clock} "
                                     f"from {launch_clock} to {clock}")
                else:
                    misplaced.extend(f"chain {chain} {latch.getName()}" for latch, _ in pending)
            else:
                misplaced.extend(f"chain {chain} {latch.getName()} at scan_in" for latch, _ in pending)
            pending = []
            previous = (inst, clock)
        misplaced.extend(f"chain {chain} {latch.getName()} at scan_out" for latch, _ in pending)
        domains = sorted({clock_root(inst.findITerm("CLK").getNet()) or "no clock" for inst in flops})
        last = flops[-1].getName() if flops else "none"
        lockups = "; ".join(notes) if notes else "no lockup latch"
        print(f"  chain {chain:2d}: {len(flops)} flops on {'+'.join(domains)}, {lockups}, last {last}")

    # balance
    if lengths and max(lengths) > 0:
        spread = 100.0 * (max(lengths) - min(lengths)) / max(lengths)
        verdict("SCAN", spread <= BALANCE_PCT,
                f"balance: {min(lengths)} to {max(lengths)} flops, spread {spread:.2f}% (limit {BALANCE_PCT:.0f}%)")
    else:
        verdict("SCAN", False, "balance: no flop on any chain")

    # lockup latches
    verdict("SCAN", not wrong_latch and not misplaced,
            f"lockups: {changes} clock changes, {latched_changes} with one DLL latch on the launching clock, "
            f"{len(misplaced)} latches elsewhere (limit: a lockup latch at every change between "
            f"{' and '.join(SCAN_CLOCKS)}, none elsewhere)")
    for text in wrong_latch[:8] + misplaced[:8]:
        print(f"    {text}")

    verdict("SCAN", not bad_enable,
            f"enables: {len(bad_enable)} chain flops with SE not driven from scan_en"
            + (f" ({', '.join(bad_enable[:4])})" if bad_enable else ""))

    # synchronizers and TAP
    sync_flops, resets = synchronizers(block)
    first_stages = {inst.getName() for members in sync_flops.values() for inst in members
                    if SYNC_STAGE.match(inst.getName())}
    reset_flops = {inst.getName() for path in resets for inst in sync_flops[path]}
    endings = [f"chain {chain} {cells[-1].getName()}" for chain, cells in enumerate(chains)
               if cells and (cells[-1].getName() in first_stages or cells[-1].getName() in reset_flops)]
    verdict("SCAN", bool(first_stages) and not endings,
            f"chain ends: {len(endings)} chains end on a synchronizer's first stage or a reset synchronizer, "
            f"{len(first_stages)} first stages found (limit 0)" + (f": {'; '.join(endings)}" if endings else ""))
    scanned_resets = sorted(name for name in reset_flops if name in on_chain)
    verdict("SCAN", len(resets) >= 2 and not scanned_resets,
            f"reset synchronizers: {len(resets)} found ({', '.join(sorted(resets))}), "
            f"{len(scanned_resets)} of their {len(reset_flops)} flops on a chain (limit 0)")
    tap_flops = [inst for inst in block.getInsts()
                 if inst.getName().startswith(TAP_PREFIX) and REGISTER.match(inst.getMaster().getName())]
    scanned_tap = [inst.getName() for inst in tap_flops if inst.getName() in on_chain]
    off_clock = [name for name in on_chain
                 if clock_root(block.findInst(name).findITerm("CLK").getNet()) not in SCAN_CLOCKS]
    verdict("SCAN", bool(tap_flops) and not scanned_tap and not off_clock,
            f"TAP: {len(scanned_tap)} of its {len(tap_flops)} registers on a chain, "
            f"{len(off_clock)} chain cells off {' and '.join(SCAN_CLOCKS)} (limit 0)")

    # coverage of the scan clocks' registers
    synchronizer_names = {inst.getName() for members in sync_flops.values() for inst in members}
    left_out = []
    kept = []
    registers = 0
    for inst in block.getInsts():
        cell = inst.getMaster().getName()
        if not REGISTER.match(cell) or LOCKUP.match(cell):
            continue
        if clock_root(inst.findITerm("CLK").getNet()) not in SCAN_CLOCKS:
            continue
        registers += 1
        if inst.getName() in on_chain:
            continue
        (kept if inst.getName() in synchronizer_names else left_out).append(inst.getName())
    verdict("SCAN", not left_out,
            f"coverage: {registers - len(left_out) - len(kept)} of {registers} {' and '.join(SCAN_CLOCKS)} "
            f"registers on chains, {len(kept)} synchronizer flops and {len(left_out)} others left out (limit 0 others)")
    for name in left_out[:8]:
        print(f"    not scanned: {name}")

    if order_path:
        with open(order_path, "w") as listing:
            for chain, cells in enumerate(chains):
                listing.write(f"chain {chain} scan_in[{chain}] scan_out[{chain}] "
                              f"{sum(1 for inst in cells if SCAN_FLOP.match(inst.getMaster().getName()))}\n")
                for inst in cells:
                    kind = " lockup" if LOCKUP.match(inst.getMaster().getName()) else ""
                    listing.write(f"  {inst.getName()}{kind} {clock_root(inst.findITerm('CLK').getNet())}\n")
    return 1 if failures else 0


if __name__ == "__main__":
    arguments = sys.argv[1:]
    if len(arguments) not in (1, 2):
        print("usage: openroad -no_init -exit -python scripts/scan_chains.py DATABASE.odb [ORDER.txt]")
        sys.exit(2)
    sys.exit(main(arguments[0], arguments[1] if len(arguments) == 2 else None))
