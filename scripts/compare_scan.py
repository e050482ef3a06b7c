"""Scan description of a later vru database against the released one: chains, shift order and scan nets.

    openroad -no_init -exit -python scripts/compare_scan.py RELEASED.odb RELEASED_SCAN_DIR NEW.odb NEW_SCAN_DIR LISTING.txt

Each SCAN_DIR is one written by scripts/scan_description.py from its database.
"""

import csv
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import scan_chains  # noqa: E402  (chain count and balance of the scan check)

CHAINS = scan_chains.CHAINS
SUMMARY = re.compile(r"^\s+(\d+)\s+scan_in\[(\d+)\]\s+scan_out\[(\d+)\]\s+(\d+)\s+(yes|no)\s+(.*)$")

verdicts = []
details = []


class DescriptionError(Exception):
    pass


def verdict(passed, text):
    line = f"COMPARE {'PASS' if passed else 'FAIL'} scan {text}"
    verdicts.append(line)
    print(line)
    return passed


def read_description(folder):
    """Chains of one description: {chain: {"length", "inverted", "cells": [row, ...]}}."""
    chains = {}
    path = os.path.join(folder, "chains.txt")
    with open(path) as summary:
        for line in summary:
            if line.startswith("#") or not line.strip():
                continue
            match = SUMMARY.match(line)
            if not match or len({match.group(1), match.group(2), match.group(3)}) != 1:
                raise DescriptionError(f"{path}: cannot read '{line.rstrip()}'")
            chains[int(match.group(1))] = {"length": int(match.group(4)), "inverted": match.group(5), "cells": []}
    if sorted(chains) != list(range(CHAINS)):
        raise DescriptionError(f"{path} lists chains {sorted(chains)}, expected 0 to {CHAINS - 1}")
    for chain, entry in chains.items():
        path = os.path.join(folder, f"chain_{chain:02d}.csv")
        with open(path) as listing:
            rows = list(csv.DictReader(line for line in listing if not line.startswith("#")))
        for row in rows:
            if row.get("kind") not in ("flop", "lockup") or not row.get("instance"):
                raise DescriptionError(f"{path}: cannot read row {row}")
        flops = sum(1 for row in rows if row["kind"] == "flop")
        if flops != entry["length"]:
            raise DescriptionError(f"{path} has {flops} flops, chains.txt {entry['length']}")
        entry["cells"] = rows
    return chains


def scan_nets(database_path, chains):
    """Net at the scan input of every chain cell (SI of a flop, D of a lockup latch)."""
    import odb

    if not os.path.isfile(database_path):
        raise DescriptionError(f"cannot read {database_path}: no such file")
    db = odb.dbDatabase.create()
    odb.read_db(db, database_path)
    if db.getChip() is None or db.getChip().getBlock() is None:
        raise DescriptionError(f"cannot read {database_path}: no block in it")
    instances = {inst.getName().replace("\\", ""): inst for inst in db.getChip().getBlock().getInsts()}
    nets = {}
    for entry in chains.values():
        for row in entry["cells"]:
            inst = instances.get(row["instance"])
            if inst is None:
                raise DescriptionError(f"{row['instance']} of the description is not in {database_path}")
            iterm = inst.findITerm("SI" if row["kind"] == "flop" else "D")
            net = iterm.getNet() if iterm else None
            nets[row["instance"]] = net.getName().replace("\\", "") if net else "none"
    return nets


def main(released_odb, released_dir, new_odb, new_dir, listing_path):
    try:
        released = read_description(released_dir)
        new = read_description(new_dir)
        released_nets = scan_nets(released_odb, released)
        new_nets = scan_nets(new_odb, new)
    except (OSError, DescriptionError) as error:
        verdict(False, f"cannot compare: {error}")
        return 2
    details.append(f"released {released_dir} ({released_odb})")
    details.append(f"new      {new_dir} ({new_odb})")

    # where each cell sits, and what feeds its scan input
    def places(chains):
        place = {}
        for chain in range(CHAINS):
            previous = f"scan_in[{chain}]"
            for index, row in enumerate(chains[chain]["cells"]):
                place[row["instance"]] = {"chain": chain, "index": index, "from": previous, "row": row}
                previous = row["instance"]
        return place

    released_place, new_place = places(released), places(new)
    released_order = [row["instance"] for chain in range(CHAINS) for row in released[chain]["cells"]]
    new_order = [row["instance"] for chain in range(CHAINS) for row in new[chain]["cells"]]

    # released cells kept
    missing = [name for name in released_order if name not in new_place]
    verdict(not missing,
            f"cells: {len(released_order) - len(missing)} of the {len(released_order)} released chain cells "
            f"on a chain, {len(new_order) - len(released_order) + len(missing)} cells added (limit 0 missing)"
            + (f": missing {', '.join(missing[:4])}" if missing else ""))

    # The released cells must keep their shift order across the chains, read from chain 0 to chain
    # 15, so a released cell may only change chain at a seam between neighbouring chains.
    kept = [name for name in new_order if name in released_place]
    position = {name: index for index, name in enumerate(released_order)}
    breaks = []
    for before, after in zip(kept, kept[1:]):
        if position[after] != position[before] + 1 and not any(
                name not in new_place for name in released_order[position[before] + 1:position[after]]):
            breaks.append((before, after))
    verdict(not breaks,
            f"order: {len(breaks)} places where released cells follow each other in another order than "
            f"released (limit 0)"
            + (f", first {breaks[0][1]} after {breaks[0][0]} (chain {new_place[breaks[0][1]]['chain']})"
               if breaks else ""))

    # lengths
    details.append("")
    details.append(f"{'chain':>5} {'released':>9} {'new':>5} {'change':>6}  {'scan_out inverted':<18} "
                   f"{'added':>5} {'moved in':>8} {'moved out':>9} {'first changed position':>23}")
    old_lengths = [released[chain]["length"] for chain in range(CHAINS)]
    new_lengths = [new[chain]["length"] for chain in range(CHAINS)]
    for chain in range(CHAINS):
        old_cells = [row["instance"] for row in released[chain]["cells"]]
        new_cells = [row["instance"] for row in new[chain]["cells"]]
        added = sum(1 for name in new_cells if name not in released_place)
        moved_in = sum(1 for name in new_cells if name in released_place and released_place[name]["chain"] != chain)
        moved_out = sum(1 for name in old_cells if name in new_place and new_place[name]["chain"] != chain)
        first = next((index for index, (a, b) in enumerate(zip(old_cells, new_cells)) if a != b),
                     None if len(old_cells) == len(new_cells) else min(len(old_cells), len(new_cells)))
        inverted = f"{released[chain]['inverted']} -> {new[chain]['inverted']}" \
            if released[chain]["inverted"] != new[chain]["inverted"] else new[chain]["inverted"]
        details.append(f"{chain:>5} {old_lengths[chain]:>9} {new_lengths[chain]:>5} "
                       f"{new_lengths[chain] - old_lengths[chain]:>+6}  {inverted:<18} {added:>5} {moved_in:>8} "
                       f"{moved_out:>9} {'none' if first is None else f'cell {first + 1}':>23}")
    for label, lengths in (("released", old_lengths), ("new", new_lengths)):
        spread = 100.0 * (max(lengths) - min(lengths)) / max(lengths) if max(lengths) else 0.0
        details.append(f"  {label}: {sum(lengths)} flops, {min(lengths)} to {max(lengths)} a chain, spread "
                       f"{spread:.2f}% (the scan check's limit {scan_chains.BALANCE_PCT:.0f}%)")
    changed_chains = [chain for chain in range(CHAINS)
                      if [row["instance"] for row in released[chain]["cells"]]
                      != [row["instance"] for row in new[chain]["cells"]]]

    # scan inputs
    details.append("")
    details.append("scan inputs that changed: cell, chain and position, what drives it now and before, and its net")
    changes = 0
    for name in new_order:
        now = new_place[name]
        before = released_place.get(name)
        if before and before["from"] == now["from"] and released_nets[name] == new_nets[name]:
            continue
        changes += 1
        kind = now["row"]["kind"]
        where = f"chain {now['chain']} cell {now['index'] + 1}"
        if before is None:
            details.append(f"  {name} ({kind}, added) {where}: from {now['from']}, net {new_nets[name]}")
        else:
            details.append(f"  {name} ({kind}) {where}, was chain {before['chain']} cell {before['index'] + 1}: "
                           f"from {now['from']} (was {before['from']}), net {new_nets[name]}"
                           + (f" (was {released_nets[name]})" if released_nets[name] != new_nets[name] else ""))
    for chain in range(CHAINS):
        old_last = released[chain]["cells"][-1]["instance"] if released[chain]["cells"] else f"scan_in[{chain}]"
        new_last = new[chain]["cells"][-1]["instance"] if new[chain]["cells"] else f"scan_in[{chain}]"
        if old_last != new_last:
            changes += 1
            details.append(f"  scan_out[{chain}]: from {new_last} (was {old_last})")
    for name in missing:
        details.append(f"  {name} (released chain {released_place[name]['chain']}): on no chain")
    if not changes and not missing:
        details.append("  none")
    line = (f"COMPARE LIST scan nets: {changes} scan inputs and scan_out ports fed from another cell or on "
            f"another net, {len(changed_chains)} chains changed"
            + (f" ({', '.join(str(chain) for chain in changed_chains)})" if changed_chains else ""))
    print(line)
    verdicts.append(line)

    os.makedirs(os.path.dirname(os.path.abspath(listing_path)), exist_ok=True)
    with open(listing_path, "w") as listing:
        listing.write("# scan chains against the released ones; written by scripts/compare_scan.py\n")
        listing.write("\n".join(verdicts + [""] + details) + "\n")
    return 1 if any(line.startswith("COMPARE FAIL") for line in verdicts) else 0


if __name__ == "__main__":
    if len(sys.argv) != 6:
        print(__doc__)
        sys.exit(2)
    sys.exit(main(*sys.argv[1:]))
