#!/usr/bin/env python3
# =============================================================================
# check_reset_view.py : registers that see the core reset
# =============================================================================

import argparse
import json
import os
import subprocess
import sys
from collections import deque
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
LIBERTY = FLOW_HOME / "platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib"

SYNCHRONIZER = "ptt_reset_sync"
CORE_RESET = "rst_n"
CLOCK = "clk"
ANSWER_RESPONSE = "axi_rresp"
ANSWER_DATA = "axi_rdata"

REGISTERS = {"$dff", "$memwr_v2"}
BITWISE = {"$buf", "$pos", "$not", "$and", "$or", "$xor", "$xnor"}


def grouped(labels):
    """Register bits listed once a register, as name[high:low] where they run."""
    bits = {}
    for label in labels:
        base, _, index = label.partition("[")
        bits.setdefault(base, set())
        if index:
            bits[base].add(int(index.rstrip("]")))
    result = []
    for base, indices in sorted(bits.items()):
        indices = sorted(indices)
        if not indices:
            result.append(base)
        elif len(indices) > 1 and indices == list(range(indices[0], indices[-1] + 1)):
            result.append(f"{base}[{indices[-1]}:{indices[0]}]")
        else:
            result.append(f"{base}[{','.join(str(index) for index in indices)}]")
    return result


def fail(message):
    print(f"RESET VIEW FAIL: {message}")
    sys.exit(1)


# -----------------------------------------------------------------------------
# Elaboration
# -----------------------------------------------------------------------------

def elaborate(root, work):
    design = json.loads((root / "design.json").read_text())
    files = [root / "rtl/macro/fakeram_256x128.sv"] + [root / name for name in design["files"]]
    for path in files + [LIBERTY]:
        if not path.is_file():
            fail(f"missing input {path}")

    work.mkdir(parents=True, exist_ok=True)
    netlist = work / "top.json"
    netlist.unlink(missing_ok=True)
    env = dict(os.environ,
               RESET_VIEW_LIBERTY=str(LIBERTY),
               RESET_VIEW_FILES=" ".join(str(path) for path in files),
               RESET_VIEW_JSON=str(netlist))
    result = subprocess.run(["yosys", "-q", "-l", str(work / "yosys.log"),
                             "-c", str(ROOT / "scripts/reset_view.tcl")],
                            cwd=root, env=env, capture_output=True, text=True)
    if result.returncode != 0 or not netlist.is_file():
        fail(f"yosys could not elaborate {design['top']}, see {work / 'yosys.log'}")
    return json.loads(netlist.read_text())["modules"][design["top"]]


# -----------------------------------------------------------------------------
# Bit graph
# -----------------------------------------------------------------------------

def dependencies(cell):
    """Input bits that each output bit of a combinational cell depends on."""
    kind = cell["type"]
    ports = cell["connections"]
    inputs = [name for name in ports if cell["port_directions"][name] == "input"]
    outputs = [name for name in ports if cell["port_directions"][name] == "output"]
    every = [bit for name in inputs for bit in ports[name]]
    width = len(ports.get("Y", []))

    def same(name, index):
        bits = ports.get(name, [])
        return [bits[index]] if len(bits) == width else list(bits)

    # A multiplexer bit whose choices are all one bit does not depend on the
    # select, as in rresp <= core_down ? SLVERR : OKAY for bit 0.
    def select(choices):
        return choices[:1] if len(set(choices)) == 1 else choices + list(ports["S"])

    result = {}
    if kind in BITWISE or kind == "$bwmux":
        for index, bit in enumerate(ports["Y"]):
            result[bit] = [source for name in inputs for source in same(name, index)]
    elif kind == "$mux":
        for index, bit in enumerate(ports["Y"]):
            result[bit] = select(same("A", index) + same("B", index))
    elif kind == "$pmux":
        for index, bit in enumerate(ports["Y"]):
            result[bit] = select([ports["A"][index]] + ports["B"][index::width])
    elif kind == "$bmux":
        for index, bit in enumerate(ports["Y"]):
            result[bit] = select(ports["A"][index::width])
    else:
        for name in outputs:
            for bit in ports[name]:
                result[bit] = every
    return result


class Design:
    def __init__(self, module):
        self.cells = module["cells"]
        self.ports = module["ports"]
        self.labels = {}
        for name, net in sorted(module["netnames"].items(),
                                key=lambda item: (item[0].startswith("$"), len(item[0]))):
            for index, bit in enumerate(net["bits"]):
                label = name if len(net["bits"]) == 1 else f"{name}[{index}]"
                self.labels.setdefault(bit, []).append(label)

        # Registers and black boxes end every path. Of each register bit the
        # loads see its Q, and its D side is traced back on its own.
        self.drivers = {}
        self.loads = {}
        self.through = {}
        self.back = {}
        for cell_name, cell in self.cells.items():
            kind = cell["type"]
            ports = cell["connections"]
            if "port_directions" not in cell:
                fail(f"cell {cell_name} ({kind}) has no port directions")
            clocked_read = (kind == "$memrd_v2"
                            and int(str(cell["parameters"].get("CLK_ENABLE", "0")), 2) != 0)
            ends = kind in REGISTERS or not kind.startswith("$") or clocked_read
            for port, bits in ports.items():
                direction = cell["port_directions"][port]
                for index, bit in enumerate(bits):
                    if isinstance(bit, str):
                        continue
                    if direction == "output":
                        self.drivers[bit] = (cell_name, port, index)
                    else:
                        self.loads.setdefault(bit, []).append((cell_name, port, index))
            if ends:
                continue
            for output, sources in dependencies(cell).items():
                if isinstance(output, str):
                    continue
                sources = [bit for bit in sources if not isinstance(bit, str)]
                self.back[output] = sources
                for source in sources:
                    self.through.setdefault(source, []).append((cell_name, output))
        self.port_bits = {bit: f"{name}[{index}]" if len(port["bits"]) > 1 else name
                          for name, port in self.ports.items()
                          for index, bit in enumerate(port["bits"])}

    def port(self, name):
        if name not in self.ports:
            fail(f"no port {name}")
        return self.ports[name]["bits"]

    def root(self, bit):
        """A bit traced back through buffers."""
        while bit in self.drivers and self.cells[self.drivers[bit][0]]["type"] in ("$buf", "$pos"):
            cell = self.cells[self.drivers[bit][0]]
            bit = cell["connections"]["A"][self.drivers[bit][2]]
        return bit

    def name(self, bit):
        return self.port_bits.get(bit, self.labels.get(bit, [str(bit)])[0])

    def register(self, cell_name, index):
        """A register bit by its variable, where the cell names one."""
        cell = self.cells[cell_name]
        if cell["type"] == "$dff":
            q_bit = cell["connections"]["Q"][index]
            variable = cell_name.removeprefix("$driver$")
            for label in self.labels.get(q_bit, []):
                if label.partition("[")[0] == variable:
                    return label
            return self.name(q_bit)
        memory = cell["parameters"].get("MEMID", cell_name).lstrip("\\")
        return f"{memory} (write port)"

    def fan_in(self, bits):
        """Bits that the given bits depend on through combinational logic."""
        seen = set()
        queue = deque(bits)
        while queue:
            bit = queue.popleft()
            if bit in seen:
                continue
            seen.add(bit)
            queue.extend(self.back.get(bit, []))
        return seen


# -----------------------------------------------------------------------------
# Loads of the core synchronizers
# -----------------------------------------------------------------------------

def clock_name(design, bit, clocks):
    return clocks.get(design.root(bit), design.name(design.root(bit)))


def trace(design, sync_name, clocks):
    """Plain stages, port masks and other loads of one synchronizer output."""
    clock = design.root(design.cells[sync_name]["connections"]["clk"][0])
    output = design.cells[sync_name]["connections"]["in_reset"][0]
    stages = set()
    masks = set()
    findings = {}
    seen = set()
    queue = deque([(output, False)])
    while queue:
        bit, logic = queue.popleft()
        if (bit, logic) in seen:
            continue
        seen.add((bit, logic))
        if bit in design.port_bits:
            masks.add(design.port_bits[bit].split("[")[0])
        for cell_name, port, index in design.loads.get(bit, []):
            cell = design.cells[cell_name]
            kind = cell["type"]
            if kind == "$dff":
                register = design.register(cell_name, index)
                domain = clock_name(design, cell["connections"]["CLK"][0], clocks)
                if port == "D" and not logic and design.root(cell["connections"]["CLK"][0]) == clock:
                    stages.add((cell_name, index))
                else:
                    how = f"{domain} register, {port}{' through logic' if logic else ''}"
                    findings.setdefault(how, set()).add(register)
            elif kind == "$memwr_v2":
                findings.setdefault(f"memory write {port}", set()).add(design.register(cell_name, index))
            elif not kind.startswith("$"):
                findings.setdefault(f"{kind} input {port}", set()).add(cell_name)
        for cell_name, target in design.through.get(bit, []):
            queue.append((target, logic or design.cells[cell_name]["type"] not in ("$buf", "$pos")))
    return stages, masks, findings


def plain_chain(design, first_stages):
    """Register bits fed directly from the first plain stages, on and on."""
    chain = set(first_stages)
    queue = deque(first_stages)
    while queue:
        cell_name, index = queue.popleft()
        clock = design.root(design.cells[cell_name]["connections"]["CLK"][0])
        q_bit = design.cells[cell_name]["connections"]["Q"][index]
        for bit in [q_bit] + [target for name, target in design.through.get(q_bit, [])
                              if design.cells[name]["type"] in ("$buf", "$pos")]:
            for load_name, port, load_index in design.loads.get(bit, []):
                load = design.cells[load_name]
                if (load["type"] == "$dff" and port == "D"
                        and design.root(load["connections"]["CLK"][0]) == clock
                        and (load_name, load_index) not in chain):
                    chain.add((load_name, load_index))
                    queue.append((load_name, load_index))
    return chain


# -----------------------------------------------------------------------------
# Read answer
# -----------------------------------------------------------------------------

def answer(design, reset_bits):
    """Register bits of the read answer whose next value depends on the core
    reset, and the answer bits that each one reaches."""
    q_bits = {}
    for cell_name, cell in design.cells.items():
        if cell["type"] == "$dff":
            for index, bit in enumerate(cell["connections"]["Q"]):
                q_bits[bit] = (cell_name, index)

    reached = {}
    for port_name in (ANSWER_RESPONSE, ANSWER_DATA):
        for index, bit in enumerate(design.port(port_name)):
            for source in design.fan_in([bit]):
                if source in q_bits:
                    reached.setdefault(q_bits[source], set()).add(f"{port_name}[{index}]")

    deciders = {}
    for (cell_name, index), ports in reached.items():
        d_bit = design.cells[cell_name]["connections"]["D"][index]
        if design.fan_in([d_bit]) & reset_bits:
            deciders[design.register(cell_name, index)] = ports
    return deciders


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Check what the core reset synchronizers reach.")
    parser.add_argument("--root", default=str(ROOT), help="checkout whose RTL is read")
    parser.add_argument("--work", default=str(ROOT / "build/reset_view"), help="output folder")
    args = parser.parse_args()

    design = Design(elaborate(Path(args.root).resolve(), Path(args.work).resolve()))
    errors = 0

    clocks = {design.root(design.port(CLOCK)[0]): CLOCK}
    for cell_name, cell in design.cells.items():
        if cell["type"].startswith("ICG"):
            gate = design.root(cell["connections"]["GCLK"][0])
            clocks[gate] = design.name(gate)
    reset = design.root(design.port(CORE_RESET)[0])
    synchronizers = sorted(name for name, cell in design.cells.items()
                           if cell["type"] == SYNCHRONIZER
                           and design.root(cell["connections"]["reset_n"][0]) == reset)
    if not synchronizers:
        fail(f"no {SYNCHRONIZER} on {CORE_RESET}")

    # Synchronizer outputs
    first_stages = set()
    reset_bits = set()
    for sync_name in synchronizers:
        stages, masks, findings = trace(design, sync_name, clocks)
        reset_bits.add(design.cells[sync_name]["connections"]["in_reset"][0])
        first_stages |= stages
        stage_names = sorted(design.register(*stage) for stage in stages)
        print(f"{sync_name}")
        print(f"  plain stages  {', '.join(stage_names) or 'none'}")
        print(f"  port masks    {', '.join(sorted(masks)) or 'none'}")
        if not stages and not masks:
            print("  ERROR  drives no plain stage and no port")
            errors += 1
        for how, registers in sorted(findings.items()):
            for register in grouped(registers):
                print(f"  ERROR  {register} ({how})")
                errors += 1

    # Read answer
    chain = plain_chain(design, first_stages)
    for cell_name, index in chain:
        reset_bits.add(design.cells[cell_name]["connections"]["Q"][index])
    deciders = answer(design, reset_bits)
    data_bits = {f"{ANSWER_DATA}[{index}]" for index in range(len(design.port(ANSWER_DATA)))}
    print(f"read answer: register bits that decide on the core reset: {len(deciders)}")
    for register in grouped(deciders):
        bits = [label for label in deciders if label.partition("[")[0] == register.partition("[")[0]]
        ports = set().union(*(deciders[label] for label in bits))
        response = grouped(port for port in ports if port.startswith(ANSWER_RESPONSE))
        data = grouped(port for port in ports if port.startswith(ANSWER_DATA))
        print(f"  {register}  reaches {', '.join(response + data)}")
    if len(deciders) != 1:
        print(f"  ERROR  the answer is decided in {len(deciders)} register bits, where one must decide it")
        errors += 1
    elif not deciders[next(iter(deciders))] >= data_bits | {f"{ANSWER_RESPONSE}[1]"}:
        print(f"  ERROR  {next(iter(deciders))} does not reach {ANSWER_RESPONSE}[1] and every {ANSWER_DATA} bit")
        errors += 1

    if errors:
        fail(f"{errors} errors, {len(synchronizers)} synchronizers on {CORE_RESET}")
    print(f"RESET VIEW PASS: {len(synchronizers)} synchronizers on {CORE_RESET}, "
          f"answer decided in {next(iter(deciders))}")


if __name__ == "__main__":
    main()
