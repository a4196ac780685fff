#!/usr/bin/env python3
"""Store inverted data in flip-flops where that removes inverters.

Usage: flop_polarity.py IN.v OUT.v [--report FILE]

ASAP7's flip-flops (DFFHQN, and the SDFH scan flops that replace them) have
only an inverted output, QN. Where a register drives another register, a
port, a tile or a bank, the inverter that synthesis puts after QN has no
logic to sink into. This pass turns such a flip-flop over: its D takes the
input of the inverter that drove it, so it stores the complement, and its
QN takes the net of the inverter after it, which goes. The inverter that
drove D goes too if nothing else reads it. Every net keeps its value, the
register's output net included; only the stored bit is complemented.

A flip-flop is turned over only if
  - its QN drives one inverter and nothing else, and
  - its D is driven by an inverter whose input is not a constant.
Flip-flops are taken in the netlist's order; a turned flip-flop's QN then
drives loads directly, so its neighbours are judged on the changed netlist.

The netlist is the flat one that Yosys writes (write_verilog -noattr or
with attributes): one module, instances of library cells and macros, no
assign statements. Anything else stops the pass with an error, as does a
deleted inverter's output net that is still named anywhere after the
rewrite.
"""

import argparse
import collections
import re
import sys

FLOP = re.compile(r"^DFFHQNx\d_ASAP7_75t_\w+$")
INV = re.compile(r"^INVx\d+_ASAP7_75t_\w+$")
# Output pins of the standard cells; every other cell pin is an input.
CELL_OUTPUTS = {"QN", "Q", "Y", "GCLK", "H", "L", "CON", "SN"}

INST_BODY = r"  (\w+) (\\\S+|[A-Za-z_]\w*) +\((.*?)\n  \);\n"
INST = re.compile("^" + INST_BODY, re.M | re.S)
# An instance with the attribute line that Yosys writes before it.
INST_WITH_ATTR = re.compile(r"^(?:  \(\*[^\n]*\*\)\n)?" + INST_BODY, re.M | re.S)
PIN = re.compile(r"^\s*\.(\w+)\((.*)\),?$")


class NetlistError(Exception):
    pass


def split_bits(expr, widths):
    """The single-bit nets of a connection expression."""
    expr = expr.strip()
    if expr.startswith("{"):
        if not expr.endswith("}"):
            raise NetlistError(f"unterminated concatenation: {expr[:80]}")
        parts = [p.strip() for p in expr[1:-1].split(",")]
    else:
        parts = [expr]
    bits = []
    for part in parts:
        if part == "" or re.match(r"^\d+'[bhd]", part):
            continue
        name = part.rstrip()
        if name in widths and widths[name] > 1:
            bits.extend(f"{name}[{i}]" for i in range(widths[name]))
        else:
            bits.append(name)
    return bits


def parse(text):
    if re.search(r"^\s*assign\b", text, re.M):
        raise NetlistError("assign statements are not handled")
    modules = re.findall(r"^module\b", text, re.M)
    if len(modules) != 1:
        raise NetlistError(f"expected one module, found {len(modules)}")
    body = re.sub(r"^[ \t]*\(\*[^\n]*\*\)[ \t]*\n", "", text, flags=re.M)
    if "(*" in body:
        raise NetlistError("an attribute that is not on a line of its own")
    widths = {}
    outputs = set()
    for m in re.finditer(r"^\s*(input|output|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+(?: )?);", body, re.M):
        kind, hi, lo, name = m.group(1), m.group(2), m.group(3), m.group(4).rstrip()
        width = abs(int(hi) - int(lo)) + 1 if hi is not None else 1
        widths[name] = width
        if kind == "output":
            if width > 1:
                outputs.update(f"{name}[{i}]" for i in range(width))
            else:
                outputs.add(name)
    return body, widths, outputs


def instances(body):
    """Each instance: (type, name, {pin: expression}), in netlist order."""
    found = []
    for m in INST.finditer(body):
        cell, name, conns = m.group(1), m.group(2), m.group(3)
        if cell in ("module", "input", "output", "wire"):
            continue
        pins = {}
        for line in conns.split("\n"):
            line = line.strip()
            if not line:
                continue
            pm = PIN.match(line)
            if not pm:
                raise NetlistError(f"{name}: unparsed connection {line[:80]}")
            pins[pm.group(1)] = pm.group(2).strip()
        found.append((cell, name.rstrip(), pins))
    return found


def output_pins(cell, pin, macro_outputs):
    if cell in macro_outputs:
        return pin in macro_outputs[cell]
    return pin in CELL_OUTPUTS


def turn_over(text, macro_outputs):
    body, widths, outputs = parse(text)
    insts = instances(body)
    # Every line that opens an instance, however indented.
    declared = len(re.findall(r"^[ \t]+[\w\\]\S*[ \t]+[\w\\]\S*[ \t]+\($", body, re.M))
    if declared != len(insts):
        raise NetlistError(f"parsed {len(insts)} of {declared} instances")

    by_name = {}
    driver = {}
    loads = collections.defaultdict(set)
    for cell, name, pins in insts:
        if "_ASAP7_75t_" not in cell and cell not in macro_outputs:
            raise NetlistError(f"{name}: cell {cell} is neither a library cell nor a macro with a Liberty view")
        by_name[name] = (cell, pins)
        for pin, expr in pins.items():
            for bit in split_bits(expr, widths):
                if output_pins(cell, pin, macro_outputs):
                    if bit in driver:
                        raise NetlistError(f"net {bit} has two drivers")
                    driver[bit] = (name, pin)
                else:
                    loads[bit].add((name, pin))
    for bit in outputs:
        loads[bit].add(("<port>", bit))

    removed = set()
    gone_nets = set()
    turned = []
    for cell, name, pins in insts:
        if not FLOP.match(cell):
            continue
        qn, d = pins["QN"], pins["D"]
        qn_loads = loads.get(qn, set())
        if len(qn_loads) != 1:
            continue
        (out_inv, out_pin), = qn_loads
        if out_inv == "<port>" or out_inv in removed or not INV.match(by_name[out_inv][0]):
            continue
        if d not in driver:
            continue
        in_inv, _ = driver[d]
        if in_inv in removed or in_inv == out_inv or not INV.match(by_name[in_inv][0]):
            continue
        a = by_name[in_inv][1]["A"]
        if re.match(r"^\d+'[bhd]", a):
            continue
        y = by_name[out_inv][1]["Y"]

        # D takes the inverter's input.
        loads[d].discard((name, "D"))
        loads[a].add((name, "D"))
        pins["D"] = a
        # QN takes the output inverter's net; the inverter goes.
        loads[qn].discard((out_inv, "A"))
        del driver[y]
        driver[y] = (name, "QN")
        pins["QN"] = y
        removed.add(out_inv)
        gone_nets.add(qn)
        turned.append(name)
        # The input inverter goes once nothing reads it.
        if not loads[d]:
            loads[a].discard((in_inv, "A"))
            del driver[d]
            removed.add(in_inv)
            gone_nets.add(d)

    # Rewrite: drop the removed inverters, give turned flops their pins.
    turned_set = set(turned)

    def rewrite(m):
        cell, name = m.group(1), m.group(2).rstrip()
        if name in removed:
            return ""
        if name not in turned_set:
            return m.group(0)
        pins = {pin: _written(expr) for pin, expr in by_name[name][1].items()}
        block = m.group(0)
        block = re.sub(r"(\.D\().*?(\),?\n)", lambda x: x.group(1) + pins["D"] + x.group(2), block, count=1)
        block = re.sub(r"(\.QN\().*?(\),?\n)", lambda x: x.group(1) + pins["QN"] + x.group(2), block, count=1)
        return block

    # Attributes sit on the line before an instance; remove them with it.
    out = INST_WITH_ATTR.sub(lambda m: _keep_attr(m, rewrite), text)

    # The nets that lost their driver and loads may be named only in their
    # declarations now. Counted on the text, not on the parse.
    named = collections.Counter()
    plain = re.sub(r"\(\*.*?\*\)", "", out, flags=re.S)
    for m in re.finditer(r"\\\S+|(?<![\w$])[A-Za-z_][\w$]*(?:\[\d+\])?", plain):
        named[m.group(0)] += 1
    for net in gone_nets:
        if net in outputs:
            raise NetlistError(f"net {net} of a removed inverter is a port")
        if named[net.rstrip()] > 1:
            raise NetlistError(f"net {net} is still named after its inverter was removed")
    return out, turned, removed, insts


def _written(expr):
    """An escaped identifier ends with a space in Verilog."""
    return expr + " " if expr.startswith("\\") else expr


def _keep_attr(m, rewrite):
    text = m.group(0)
    attr_end = text.find("*)\n")
    if text.startswith("  (*") and attr_end >= 0:
        attr, inst = text[: attr_end + 3], text[attr_end + 3:]
    else:
        attr, inst = "", text
    im = INST.match(inst)
    if not im:
        raise NetlistError(f"unparsed instance block: {inst[:80]}")
    new = rewrite(im)
    return "" if new == "" else attr + new


def macro_outputs_from(libs):
    """Output pins of macros, read from Liberty files."""
    outputs = {}
    for path in libs:
        text = open(path).read()
        for cm in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text):
            cell = cm.group(1)
            start = cm.end()
            nxt = re.search(r"\bcell\s*\(", text[start:])
            chunk = text[start: start + nxt.start()] if nxt else text[start:]
            pins = set()
            for pm in re.finditer(r"\b(?:pin|bus)\s*\(\s*\"?(\w+)(?:\[\d+\])?\"?\s*\)\s*\{", chunk):
                seg = chunk[pm.end(): pm.end() + 400]
                dm = re.search(r"direction\s*:\s*\"?(\w+)", seg)
                if dm and dm.group(1) == "output":
                    pins.add(pm.group(1))
            outputs[cell] = pins
    return outputs


def main(argv=None):
    ap = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    ap.add_argument("netlist")
    ap.add_argument("out")
    ap.add_argument("--lib", action="append", default=[],
                    help="Liberty file of a macro, for its output pins")
    ap.add_argument("--report")
    args = ap.parse_args(argv)
    text = open(args.netlist).read()
    macro_outputs = macro_outputs_from(args.lib)
    try:
        out, turned, removed, insts = turn_over(text, macro_outputs)
    except NetlistError as err:
        print(f"flop_polarity: error: {err}", file=sys.stderr)
        return 1
    cells_before = len(insts)
    cells_after = cells_before - len(removed)
    body_after, _, _ = parse(out)
    counted = len(instances(body_after))
    if counted != cells_after:
        print(f"flop_polarity: error: {counted} instances written, expected {cells_after}", file=sys.stderr)
        return 1
    with open(args.out, "w") as f:
        f.write(out)
    summary = (f"flop_polarity: {len(turned)} flip-flops store inverted data; "
               f"{len(removed)} inverters removed; instances {cells_before} -> {cells_after}")
    print(summary)
    if args.report:
        with open(args.report, "w") as f:
            f.write(summary + "\n")
            for name in turned:
                f.write(f"turned {name}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
