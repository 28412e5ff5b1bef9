#!/usr/bin/env python3
# Sample sizes, instrumentation and bound of the fault injection on small made-up inputs
import os
import subprocess
import sys
import tempfile

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "atpg"))
import fault_inject  # noqa: E402

failures = []


def check(condition, message):
    print(("ok   " if condition else "FAIL ") + message)
    if not condition:
        failures.append(message)


# Sizes: at least 100 a route, the bound inside the claim's margin
counts = {"random": 180000, "search": 60000, "macro": 36000, "gate": 12000, "chain": 12000}
for coverage in (0.98, 0.99, 0.995):
    shares, sizes, allowed = fault_inject.sample_sizes(counts, coverage)
    bound = fault_inject.bound_of(shares, sizes)
    check(min(sizes.values()) >= 100 and bound <= allowed and coverage * (1 - bound) >= 0.97,
          f"claim {100 * coverage:.1f}%: {sum(sizes.values())} drawn, bound {100 * bound:.3f}% "
          f"within {100 * allowed:.3f}%")
shares, sizes, allowed = fault_inject.sample_sizes(counts, 0.98)
check(sum(sizes.values()) < 5 * 294, "sizes by share need fewer faults than 294 in every route")

# A small route is taken whole
shares, sizes, _ = fault_inject.sample_sizes({"random": 100000, "chain": 40}, 0.99)
check(sizes["chain"] == 40, "a route of 40 is drawn whole")

# A claim below 97% cannot be rescued by any sample
shares, sizes, allowed = fault_inject.sample_sizes(counts, 0.969)
check(allowed < 0 and max(sizes.values()) == 100, "a claim of 96.9% draws the minimum and leaves no margin")

# A given bound sizes the sample whatever the claim, near the square-root
# rule's total of 3 (sum of the shares' roots)^2 / bound
shares, sizes, allowed = fault_inject.sample_sizes(counts, 0.975, bound=0.006)
bound = fault_inject.bound_of(shares, sizes)
ideal = 3 * sum(share ** 0.5 for share in shares.values()) ** 2 / 0.006
check(allowed == 0.006 and bound <= 0.006 and min(sizes.values()) >= 100 and sum(sizes.values()) <= 1.05 * ideal,
      f"bound 0.6%: {sum(sizes.values())} drawn ({ideal:.0f} by the square-root rule), bound {100 * bound:.3f}%")
check(fault_inject.sample_sizes(counts, 0.99, bound=0.006)[1] == sizes, "a given bound does not depend on the claim")

# A bound that no sample within the cap reaches stops at the cap, and the
# draw refuses a bound that is not a fraction
shares, sizes, _ = fault_inject.sample_sizes(counts, 0.99, bound=0.0001)
check(fault_inject.bound_of(shares, sizes) > 0.0001 and sum(sizes.values()) <= 1.02 * fault_inject.SAMPLE_CAP,
      f"bound 0.01%: stops at {sum(sizes.values())} drawn")
for value in ("0", "1.5"):
    refused = subprocess.run([sys.executable, fault_inject.__file__, "draw", "--bound", value,
                              "--faults", os.devnull, "--out", os.devnull], capture_output=True, text=True)
    check(refused.returncode == 1 and refused.stdout.startswith("FAULT INJECTION FAIL: the bound is a fraction"),
          f"a bound of {value} is refused")

# Instrumentation of a hand netlist: input and output pins, both values
netlist = """module top (a, b, y);
 input a;
 input b;
 output y;

 wire n1;
 wire \\n.2 ;
 sg13g2_nand2_1 g1 (.A(a),
    .B(b),
    .Y(n1));
 sg13g2_inv_1 \\g.2  (.A(n1),
    .Y(\\n.2 ));
 sg13g2_buf_1 g3 (.A(\\n.2 ),
    .X(y));
endmodule
"""
sample = [
    (4, "g1", "sg13g2_nand2_1", "B", "in", 1),
    (6, "g.2", "sg13g2_inv_1", "Y", "out", 0),
    (7, "g.2", "sg13g2_inv_1", "Y", "out", 1),
    (8, "g3", "sg13g2_buf_1", "A", "in", 0),
]
with tempfile.TemporaryDirectory() as folder:
    source = os.path.join(folder, "top.v")
    with open(source, "w") as handle:
        handle.write(netlist)
    table = os.path.join(folder, "sample.tsv")
    with open(table, "w") as handle:
        handle.write("\t".join(fault_inject.SAMPLE_COLUMNS) + "\n")
        for fault_id, instance, cell, pin, direction, stuck in sample:
            row = {"select": fault_id + 1, "id": fault_id, "group": "route:random", "instance": instance,
                   "cell": cell, "pin": pin, "direction": direction, "stuck": stuck, "unit": "chip",
                   "site": "logic", "class": "detected", "route": "random", "pattern": "0",
                   "replay": "pattern:0", "expect": "miscompare", "reason": "-", "build": "claims0"}
            handle.write("\t".join(str(row[name]) for name in fault_inject.SAMPLE_COLUMNS) + "\n")
    output = os.path.join(folder, "instrumented.v")

    class Arguments:
        pass

    arguments = Arguments()
    arguments.sample, arguments.netlist, arguments.out, arguments.build = table, source, output, ""
    fault_inject.instrument(arguments)
    with open(output) as handle:
        text = handle.read()
    check("module top (fault_select,\n    a, b, y);" in text, "fault_select is the first port")
    check(" input [31:0] fault_select;" in text, "fault_select is declared as an input")
    check(".B((fault_select == 5) ? 1'b1 : b)" in text, "an input pin takes the stuck value when selected")
    check(".Y(fault_net_0)" in text and
          " assign \\n.2 = (fault_select == 7) ? 1'b0 : (fault_select == 8) ? 1'b1 : fault_net_0;" in text,
          "an output pin drives a new net, and both values of it are selected onto the old net")
    check(".A((fault_select == 9) ? 1'b0 : \\n.2 )" in text, "an escaped net keeps its closing space")
    restored = text
    for piece in ("(fault_select == 5) ? 1'b1 : ", "(fault_select == 9) ? 1'b0 : "):
        restored = restored.replace(piece, "")
    code = "".join(line for line in restored.splitlines(keepends=True) if not line.lstrip().startswith("//"))
    check(code.count("fault_select") == 4, "no other place takes the select")

if failures:
    print(f"FAULT INJECTION UNIT FAIL: {len(failures)} checks")
    sys.exit(1)
print("FAULT INJECTION UNIT PASS")
