# =============================================================================
# check_scan_chains.py : chain list against the stitched database
# =============================================================================

import argparse
import re
import sys
import traceback
from pathlib import Path

import odb

LINE = re.compile(r"^(\d+) (\d+) (\S+) ([-+])$")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")

failures = 0


def report(name, passed, detail):
    global failures
    failures += not passed
    print(f"{'PASS' if passed else 'FAIL'}  {name:12s} {detail}")


# -----------------------------------------------------------------------------
# Chain list
# -----------------------------------------------------------------------------

def read_chains(path):
    """Chain number to a list of (instance or port, polarity) by position."""
    chains = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        match = LINE.match(line)
        if not match:
            raise ValueError(f"{path}:{number}: unreadable line: {line}")
        chain, position, name, sign = match.groups()
        entries = chains.setdefault(int(chain), [])
        if int(position) != len(entries):
            raise ValueError(f"{path}:{number}: chain {chain} has position {position} "
                             f"where {len(entries)} was expected")
        if entries and entries[-1][0].startswith("scan_out"):
            raise ValueError(f"{path}:{number}: chain {chain} goes on after its scan_out line")
        entries.append((name, sign == "-"))
    if not chains:
        raise ValueError(f"{path}: no chains")
    for chain, entries in chains.items():
        if not entries[-1][0].startswith("scan_out"):
            raise ValueError(f"{path}: chain {chain} has no scan_out line")
    return chains


# -----------------------------------------------------------------------------
# Database walk
# -----------------------------------------------------------------------------

def scan_loads(net, inverted):
    """Scan inputs and scan_out ports reached from a net through buffers and
    inverters, with the sense of the data on arrival."""
    found = []
    for bterm in net.getBTerms():
        if bterm.getName().startswith("scan_out"):
            found.append((bterm.getName(), None, inverted))
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        master = inst.getMaster().getName()
        if master.startswith("SDF"):
            if iterm.getMTerm().getName() == "SI":
                found.append((inst.getName(), inst, inverted))
        elif BUFFER.match(master) or INVERTER.match(master):
            output = inst.getFirstOutput()
            if output is not None and output.getNet() is not None:
                flip = inverted != bool(INVERTER.match(master))
                found.extend(scan_loads(output.getNet(), flip))
    return found


def port_name(block, base, chain):
    indexed = f"{base}[{chain}]"
    return indexed if block.findBTerm(indexed) is not None else base


def walk(block, chain, limit):
    """The chain as the database stitches it, from scan_in to scan_out."""
    port = block.findBTerm(port_name(block, "scan_in", chain))
    if port is None or port.getNet() is None:
        return None, f"chain {chain} has no scan_in net"
    net = port.getNet()
    inverted = False
    entries = []
    seen = set()
    while True:
        loads = scan_loads(net, inverted)
        if len(loads) != 1:
            return entries, f"net {net.getName()} after position {len(entries) - 1} reaches {len(loads)} scan inputs or ports"
        name, inst, inverted = loads[0]
        entries.append((name, inverted))
        if inst is None:
            return entries, None
        if inst.getId() in seen or len(entries) > limit:
            return entries, f"the chain loops at {name}"
        seen.add(inst.getId())
        output = inst.findITerm("QN")
        if output is not None:
            inverted = not inverted
        else:
            output = inst.findITerm("Q")
        if output is None or output.getNet() is None:
            return entries, f"{name} drives no net"
        net = output.getNet()


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("odb")
    parser.add_argument("chains")
    args = parser.parse_args()

    for path in (args.odb, args.chains):
        if not Path(path).is_file():
            print(f"FAIL  scan chains: no file {path}")
            return 2
    chains = read_chains(args.chains)
    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    flops = {inst.getName() for inst in block.getInsts()
             if inst.getMaster().getName().startswith("SDF")}

    listed = {}
    for chain, expected in sorted(chains.items()):
        found, error = walk(block, chain, len(flops) + 1)
        found = found or []
        mismatch = next((position for position, (want, got) in enumerate(zip(expected, found))
                         if want != got), None)
        if mismatch is None and len(found) != len(expected):
            mismatch = min(len(found), len(expected))
        if error is None and mismatch is None:
            detail = f"{len(expected) - 1} flops, {expected[-1][0]} {'-' if expected[-1][1] else '+'}"
        elif mismatch is not None and mismatch < len(found) and mismatch < len(expected):
            want, got = expected[mismatch], found[mismatch]
            detail = (f"position {mismatch}: the list has {want[0]} {'-' if want[1] else '+'}, "
                      f"the database {got[0]} {'-' if got[1] else '+'}")
        else:
            detail = error or f"{len(found)} entries in the database, {len(expected)} in the list"
        report(f"chain {chain}", error is None and mismatch is None, detail)
        for name, _ in expected[:-1]:
            listed[name] = listed.get(name, 0) + 1

    repeated = sorted(name for name, count in listed.items() if count > 1)
    unlisted = sorted(flops - set(listed))
    unknown = sorted(set(listed) - flops)
    report("membership", not repeated and not unlisted and not unknown,
           f"{len(flops)} scan flops, {len(unlisted)} in no chain, {len(repeated)} in more than "
           f"one position, {len(unknown)} listed but not in the database")

    print(f"{'FAIL' if failures else 'PASS'}  scan chains of {block.getName()}: {failures} checks failed")
    return 1 if failures else 0


try:
    status = main()
except Exception:
    # A check that cannot run counts as failed.
    traceback.print_exc()
    status = 2
sys.exit(status)
