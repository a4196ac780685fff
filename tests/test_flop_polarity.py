#!/usr/bin/env python3
"""Self-test of scripts/flop_polarity.py on small netlists.

A chain of three registers between an input port and an output port, each
register followed by an inverter as the mapping leaves them, is turned over
where the pass allows, and the result is simulated against the original in
Icarus Verilog with the kit's cell models replaced by small behavioural ones
(a register that stores D and drives QN = ~stored bit, and an inverter).
Bad inputs must stop the pass: an assign statement, and a cell that is
neither a library cell nor a macro with a Liberty view.
"""

import os
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "scripts"))
import flop_polarity  # noqa: E402

CHAIN = """\
/* small netlist in the form that Yosys writes */

module chain(clk, din, dout, tap);
  input clk;
  wire clk;
  input din;
  wire din;
  output dout;
  wire dout;
  output tap;
  wire tap;
  wire _1_;
  wire _2_;
  wire _3_;
  wire _4_;
  wire \\stage_b ;
  wire _5_;
  INVx1_ASAP7_75t_R _10_ (
    .A(din),
    .Y(_1_)
  );
  (* src = "chain.sv:1.1" *)
  DFFHQNx1_ASAP7_75t_L \\stage_a$_DFF_P_  (
    .CLK(clk),
    .D(_1_),
    .QN(_2_)
  );
  INVx1_ASAP7_75t_R _11_ (
    .A(_2_),
    .Y(_3_)
  );
  DFFHQNx1_ASAP7_75t_L \\stage_b$_DFF_P_  (
    .CLK(clk),
    .D(_3_),
    .QN(_4_)
  );
  INVx1_ASAP7_75t_R _12_ (
    .A(_4_),
    .Y(\\stage_b )
  );
  DFFHQNx1_ASAP7_75t_L \\stage_c$_DFF_P_  (
    .CLK(clk),
    .D(\\stage_b ),
    .QN(_5_)
  );
  INVx1_ASAP7_75t_R _13_ (
    .A(_5_),
    .Y(dout)
  );
  BUFx2_ASAP7_75t_R _14_ (
    .A(\\stage_b ),
    .Y(tap)
  );
endmodule
"""

MODELS = """\
module DFFHQNx1_ASAP7_75t_L(input CLK, input D, output QN);
  reg q = 1'b0;
  always @(posedge CLK) q <= D;
  assign QN = ~q;
endmodule
module INVx1_ASAP7_75t_R(input A, output Y);
  assign Y = ~A;
endmodule
module BUFx2_ASAP7_75t_R(input A, output Y);
  assign Y = A;
endmodule
"""

BENCH = """\
`timescale 1ns/1ps
module tb;
  reg clk = 0, din = 0;
  wire dout_a, tap_a, dout_b, tap_b;
  chain a(.clk(clk), .din(din), .dout(dout_a), .tap(tap_a));
  chain_turned b(.clk(clk), .din(din), .dout(dout_b), .tap(tap_b));
  integer i, bad = 0;
  initial begin
    // Three cycles fill the chain, after which both must agree.
    for (i = 0; i < 200; i = i + 1) begin
      din = $random;
      #1 clk = 1; #1 clk = 0;
      if (i >= 3 && (dout_a !== dout_b || tap_a !== tap_b)) bad = bad + 1;
    end
    if (bad == 0) $display("CHAIN SAME"); else $display("CHAIN DIFFER %0d", bad);
    $finish;
  end
endmodule
"""


def expect_error(text, what):
    try:
        flop_polarity.turn_over(text, {})
    except flop_polarity.NetlistError as err:
        print(f"PASS  {what}: stopped ({err})")
        return True
    print(f"FAIL  {what}: not stopped")
    return False


def simulate(turned_text, same, what):
    with tempfile.TemporaryDirectory() as tmp:
        with open(os.path.join(tmp, "orig.v"), "w") as f:
            f.write(CHAIN)
        with open(os.path.join(tmp, "new.v"), "w") as f:
            f.write(turned_text.replace("module chain(", "module chain_turned("))
        with open(os.path.join(tmp, "models.v"), "w") as f:
            f.write(MODELS)
        with open(os.path.join(tmp, "tb.v"), "w") as f:
            f.write(BENCH)
        sim = os.path.join(tmp, "sim")
        subprocess.run(["iverilog", "-o", sim, "tb.v", "models.v", "orig.v", "new.v"],
                       cwd=tmp, check=True)
        res = subprocess.run(["vvp", sim], cwd=tmp, capture_output=True, text=True, check=True)
    got_same = "CHAIN SAME" in res.stdout
    if got_same == same and ("CHAIN" in res.stdout):
        line = [l for l in res.stdout.splitlines() if "CHAIN" in l][0]
        print(f"PASS  {what} ({line})")
        return True
    print(f"FAIL  {what}: {res.stdout.strip()}")
    return False


def main():
    ok = True
    out, turned, removed, _ = flop_polarity.turn_over(CHAIN, {})
    # stage_a: D from an inverter of the port, QN into one inverter: turned,
    # both inverters go. stage_b: D is now stage_a's QN, so it stays.
    # stage_c: D from stage_b's inverter, which also feeds the buffer, so
    # only the inverter after stage_c goes.
    want_turned = ["\\stage_a$_DFF_P_", "\\stage_c$_DFF_P_"]
    want_removed = {"_10_", "_11_", "_13_"}
    if turned == want_turned and removed == want_removed:
        print(f"PASS  turned {len(turned)} flip-flops, removed {sorted(removed)}")
    else:
        print(f"FAIL  turned {turned}, removed {sorted(removed)}")
        ok = False

    ok &= simulate(out, True, "turned netlist simulates like the original")
    # The comparison must see a wrong turn: stage_c keeps its inverted
    # output after storing the complement.
    wrong = out.replace(".QN(dout)", ".QN(_5_)").replace("endmodule",
        "  INVx1_ASAP7_75t_R _99_ (\n    .A(_5_),\n    .Y(dout)\n  );\nendmodule")
    ok &= simulate(wrong, False, "a wrongly turned netlist is told apart")

    ok &= expect_error(CHAIN.replace("endmodule", "  assign tap = din;\nendmodule"), "assign statement")
    ok &= expect_error(CHAIN.replace("BUFx2_ASAP7_75t_R _14_", "my_macro _14_"), "cell without a view")
    print("flop_polarity self-test " + ("passed" if ok else "FAILED"))
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
