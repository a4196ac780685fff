#!/usr/bin/env python3
# =============================================================================
# capture.py : AXI clock netlist and testbench for capture
# =============================================================================

import argparse
import re
import sys
from collections import deque
from pathlib import Path

from prepare import CLOCK_GATE, CONSTANT, Netlist, clock_gates, read_directions, reference

AXI_GATE = "u_axi_clock.u_gate.u_cell"
SCAN_FLOP = re.compile(r"^SDF\w+_ASAP7_75t_\w+$")
BUFFER = re.compile(r"^(BUF|HB)\w+_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^INV\w+_ASAP7_75t_\w+$")

# Clock cycles with both resets low, then released
RESET_CYCLES = 4
RUN_CYCLES = 10


def fail(message):
    print(f"CAPTURE FAIL: {message}", file=sys.stderr)
    sys.exit(1)


# -----------------------------------------------------------------------------
# Netlist cut
# -----------------------------------------------------------------------------

def connections(netlist, outputs):
    """Driver and loads of every net, by instance index and pin."""
    drivers = {}
    loads = {}
    for index, (master, name, pins) in enumerate(netlist.instances):
        if not pins:
            continue
        for pin, nets in pins.items():
            for net in nets:
                if master in outputs and pin in outputs[master]:
                    drivers[net] = index
                else:
                    loads.setdefault(net, []).append((index, pin))
    return drivers, loads


def clock_sinks(netlist, loads, aliases, start):
    """Nets of the AXI clock up to the first pin that is not a buffer or
    inverter, with their sense, and the buffers and inverters on the way."""
    targets = {}
    for lhs, rhs in aliases.items():
        targets.setdefault(rhs, []).append(lhs)
    nets = {}
    tree = set()
    queue = deque([(start, False)])
    while queue:
        net, inverted = queue.popleft()
        if net in nets:
            continue
        nets[net] = inverted
        queue.extend((target, inverted) for target in targets.get(net, []))
        for index, pin in loads.get(net, []):
            master, name, pins = netlist.instances[index]
            if not (BUFFER.match(master) or INVERTER.match(master)):
                continue
            tree.add(index)
            flip = inverted != bool(INVERTER.match(master))
            for output in pins.get("Y", []):
                queue.append((output, flip))
    sinks = {}
    for net, inverted in nets.items():
        pins = [(index, pin) for index, pin in loads.get(net, []) if index not in tree]
        if pins:
            sinks[net] = (inverted, len(pins))
    return nets, tree, sinks


def fan_in(netlist, outputs, drivers, aliases, port_names, start):
    """Cells and nets that the given nets depend on in capture. Scan inputs
    of flops are left out, because scan_en is low."""
    needed = set()
    kept = set()
    queue = deque(start)
    while queue:
        net = queue.popleft()
        if net in needed or CONSTANT.match(net):
            continue
        needed.add(net)
        if net in aliases:
            queue.append(aliases[net])
            continue
        if net in drivers:
            index = drivers[net]
            if index in kept:
                continue
            kept.add(index)
            master, name, pins = netlist.instances[index]
            for pin, nets in pins.items():
                if pin in outputs[master] or (SCAN_FLOP.match(master) and pin == "SI"):
                    continue
                queue.extend(nets)
        elif net.split("[")[0] not in port_names:
            fail(f"net {net} in the fan-in of the AXI clock gate has no driver with a model")
    return needed, kept


def write_cut(netlist, outputs, needed, kept, path):
    port_names = {name for direction, name, width, line in netlist.ports}
    wires = sorted(net for net in needed if net.split("[")[0] not in port_names)
    text = list(netlist.header)
    text += [line for direction, name, width, line in netlist.ports]
    text += [f" wire {reference(net)};" for net in wires]
    for lhs, rhs in netlist.assigns:
        if lhs in needed:
            text.append(f" assign {reference(lhs)} = {reference(rhs)};")
    for index in sorted(kept):
        master, name, pins = netlist.instances[index]
        pin_text = []
        for pin, nets in pins.items():
            if pin in outputs[master]:
                value = reference(nets[0]) if len(nets) == 1 and nets[0] in needed else ""
            elif SCAN_FLOP.match(master) and pin == "SI":
                value = "1'b0"
            elif len(nets) > 1:
                value = "{" + ", ".join(reference(net) for net in nets) + "}"
            else:
                value = reference(nets[0]) if nets else ""
            pin_text.append(f".{pin}({value})")
        text.append(f" {master} {reference(name)} ({', '.join(pin_text)});")
    text.append("endmodule")
    Path(path).write_text("\n".join(text) + "\n")


# -----------------------------------------------------------------------------
# Testbench
# -----------------------------------------------------------------------------

def hierarchical(net):
    return f"dut.{reference(net)}"


def write_bench(path, module, ports, enable, sinks):
    names = sorted(sinks)
    connections = []
    for direction, name, width, line in ports:
        if name in ("clk", "test_mode", "scan_en", "rst_n", "axi_aresetn"):
            connections.append(f"    .{name}({name})")
        elif direction == "input":
            connections.append(f"    .{name}('0)")
        else:
            connections.append(f"    .{name}()")
    connections = ",\n".join(connections)
    clocks = ",\n".join(f"    {'~' if sinks[net][0] else ''}{hierarchical(net)}"
                        for net in reversed(names))
    labels = "\n".join(f'      {sink}: return "{net}";' for sink, net in enumerate(names))

    text = f"""\
`timescale 1ns / 1ps

module capture_bench;

  localparam int SINKS = {len(names)};
  localparam int RESET_CYCLES = {RESET_CYCLES};
  localparam int CYCLES = {RESET_CYCLES + RUN_CYCLES};

  logic clk = 1'b0;
  logic test_mode = 1'b1;
  logic scan_en = 1'b0;
  logic rst_n = 1'b0;
  logic axi_aresetn = 1'b0;

  {module} dut (
{connections}
  );

  wire enable = {hierarchical(enable)};
  wire [SINKS-1:0] axi_clock = {{
{clocks}
  }};

  int rises [SINKS];

  function automatic string sink_name(int sink);
    case (sink)
{labels}
      default: return "?";
    endcase
  endfunction

  for (genvar sink = 0; sink < SINKS; sink++) begin : g_sink
    always @(posedge axi_clock[sink]) begin
      rises[sink]++;
    end
  end

  // Both resets hold the phase register at 0 through the synchronizer
  // bypass, then it toggles. Every clk edge from the first with a known
  // enable must reach every AXI clock net once.
  initial begin
    int checked [2];
    int failed;
    failed = 0;
    checked[0] = 0;
    checked[1] = 0;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      logic phase;
      int missed;
      rst_n = cycle >= RESET_CYCLES;
      axi_aresetn = cycle >= RESET_CYCLES;
      for (int sink = 0; sink < SINKS; sink++) begin
        rises[sink] = 0;
      end
      #4;
      phase = enable;
      #1 clk = 1'b1;
      #4;
      missed = 0;
      for (int sink = 0; sink < SINKS; sink++) begin
        if (rises[sink] != 1 || $isunknown(axi_clock[sink])) begin
          missed++;
        end
      end
      if ($isunknown(phase)) begin
        $display("edge %2d  enable x  not checked", cycle);
      end else begin
        checked[phase]++;
        $display("edge %2d  enable %0d  %0d of %0d AXI clock nets rose once",
                 cycle, phase, SINKS - missed, SINKS);
        if (missed != 0) begin
          failed++;
          for (int sink = 0; sink < SINKS; sink++) begin
            if (rises[sink] != 1) begin
              $display("  %s rose %0d times", sink_name(sink), rises[sink]);
            end
          end
        end
      end
      #1 clk = 1'b0;
    end

    if (checked[0] == 0 || checked[1] == 0) begin
      $display("CAPTURE FAIL: edges checked with enable 0: %0d, with enable 1: %0d",
               checked[0], checked[1]);
      $fatal(1);
    end
    if (failed != 0) begin
      $display("CAPTURE FAIL: %0d of %0d clk edges did not reach every AXI clock net",
               failed, checked[0] + checked[1]);
      $fatal(1);
    end
    $display("CAPTURE PASS: %0d clk edges (enable 0 at %0d, 1 at %0d) reached all %0d AXI clock nets",
             checked[0] + checked[1], checked[0], checked[1], SINKS);
    $finish;
  end

endmodule
"""
    Path(path).write_text(text)


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Write the AXI clock netlist and capture testbench.")
    parser.add_argument("--module", default="ptt_top", help="module under test")
    parser.add_argument("--netlist", required=True, help="netlist of the module under test")
    parser.add_argument("--models", required=True, nargs="+", help="cell and macro models")
    parser.add_argument("--work", required=True, help="folder for the netlist and the testbench")
    args = parser.parse_args()
    work = Path(args.work)

    netlist = Netlist(args.netlist, args.module)
    outputs = read_directions(args.models)
    gates = {master for master, name, pins in netlist.instances
             if CLOCK_GATE.match(master) and master not in outputs}
    (work / "clock_gates.v").write_text(clock_gates(gates))
    outputs.update({master: {"GCLK"} for master in gates})

    found = [index for index, (master, name, pins) in enumerate(netlist.instances)
             if name.lstrip("\\") == AXI_GATE]
    if len(found) != 1:
        fail(f"{len(found)} instances named {AXI_GATE} in {args.netlist}")
    master, name, pins = netlist.instances[found[0]]
    if not CLOCK_GATE.match(master):
        fail(f"{AXI_GATE} is a {master}, not a clock gate")
    for pin in ("CLK", "ENA", "SE", "GCLK"):
        if len(pins.get(pin, [])) != 1:
            fail(f"{AXI_GATE} has no single net on {pin}")
    print(f"{AXI_GATE}: {master}, CLK {pins['CLK'][0]}, ENA {pins['ENA'][0]}, "
          f"SE {pins['SE'][0]}, GCLK {pins['GCLK'][0]}")

    drivers, loads = connections(netlist, outputs)
    aliases = dict(netlist.assigns)
    port_names = {name for direction, name, width, line in netlist.ports}
    tree_nets, tree, sinks = clock_sinks(netlist, loads, aliases, pins["GCLK"][0])
    if not sinks:
        fail(f"{AXI_GATE} drives no clock pin")
    sink_pins = sum(count for inverted, count in sinks.values())
    print(f"AXI clock: {len(tree)} buffers and inverters, {len(sinks)} nets to {sink_pins} pins")

    needed, kept = fan_in(netlist, outputs, drivers, aliases, port_names,
                          [pins[pin][0] for pin in ("CLK", "ENA", "SE")])
    needed |= set(tree_nets)
    kept |= tree | {found[0]}
    cells = sum(1 for master, name, pins in netlist.instances if pins)
    print(f"{args.module}: {len(kept)} of {cells} cells in the AXI clock and its gate's fan-in")

    write_cut(netlist, outputs, needed, kept, work / f"{args.module}.v")
    write_bench(work / "bench.sv", args.module, netlist.ports, pins["ENA"][0], sinks)


if __name__ == "__main__":
    main()
