#!/usr/bin/env python3

import json
import sys


def ports(path, module):
    with open(path) as handle:
        design = json.load(handle)
    result = {}
    for name, port in design["modules"][module]["ports"].items():
        result[name] = (port["direction"], len(port["bits"]))
    return result


def rtlil_name(name):
    return "\\" + name


def main():
    gold_json, gate_json, kept_file, out_path = sys.argv[1:5]
    lemma_files = sys.argv[5:]
    gold = ports(gold_json, "gold")
    lemma_only = gate_json == "-"
    gate = dict(gold) if lemma_only else ports(gate_json, "gate")
    with open(kept_file) as handle:
        kept = [line.strip() for line in handle if line.strip()]
    lemmas = []
    for path in lemma_files:
        with open(path) as handle:
            words = [line.split() for line in handle if line.strip()]
        lemmas.append((words[0][0], words[1:]))

    # PORT CHECKS
    errors = []
    inputs = sorted(name for name, (direction, _) in gold.items() if direction == "input")
    cut = sorted(name[:-2] for name, (direction, _) in gate.items() if direction == "input" and name.endswith(".i"))
    compared = sorted(name for name, (direction, _) in gate.items() if direction == "output")
    if lemma_only:
        cut, compared, kept = [], [], []
    for name in inputs:
        if gate.get(name) != gold[name]:
            errors.append(f"input {name} differs between the copies")
    for name in cut:
        if gold.get(name) != ("output", gate[name + ".i"][1]):
            errors.append(f"cut register {name} has no gold output of its width")
    for name in compared:
        if gold.get(name) != gate[name]:
            errors.append(f"output {name} has no gold output of its width")
    for name in kept:
        if name not in gold:
            errors.append(f"kept register {name} is not a register of the gold copy")
        if name in cut or name in compared:
            errors.append(f"kept register {name} is cut in the mutant copy")
    for name, (direction, _) in gold.items():
        if direction == "output" and name not in compared and name not in kept and not lemma_only:
            errors.append(f"gold output {name} is neither compared nor kept")
    for module, connections in lemmas:
        for port, signal in connections:
            if gold.get(signal, ("input",))[0] != "output":
                errors.append(f"lemma {module} reads {signal}, which is no gold register")
    if errors:
        for line in errors:
            print("product: " + line, file=sys.stderr)
        sys.exit(1)

    lines = ["module \\product"]
    index = 1

    # SHARED INPUTS
    for name in inputs:
        lines.append(f"  wire width {gold[name][1]} input {index} {rtlil_name(name)}")
        index += 1
    for name, (direction, width) in gold.items():
        if direction == "output":
            lines.append(f"  wire width {width} {rtlil_name('gold.' + name)}")
    for name in compared:
        lines.append(f"  wire width {gate[name][1]} {rtlil_name('gate.' + name)}")
    for module, _ in lemmas:
        lines.append(f"  wire \\{module}_holds")

    # COPIES
    lines.append("  cell \\gold \\gold_copy")
    for name, (direction, _) in sorted(gold.items()):
        net = name if direction == "input" else "gold." + name
        lines.append(f"    connect {rtlil_name(name)} {rtlil_name(net)}")
    lines.append("  end")
    if not lemma_only:
        lines.append("  cell \\gate \\gate_copy")
        for name in inputs:
            lines.append(f"    connect {rtlil_name(name)} {rtlil_name(name)}")
        for name in cut:
            lines.append(f"    connect {rtlil_name(name + '.i')} {rtlil_name('gold.' + name)}")
        for name in compared:
            lines.append(f"    connect {rtlil_name(name)} {rtlil_name('gate.' + name)}")
        lines.append("  end")

    # LEMMAS
    # A lemma is assumed in the product and asserted when the gold copy
    # runs alone, with "-" in place of the gate file.
    for module, connections in lemmas:
        lines.append(f"  cell \\{module} \\{module}_check")
        for port, signal in connections:
            lines.append(f"    connect \\{port} {rtlil_name('gold.' + signal)}")
        lines.append(f"    connect \\holds \\{module}_holds")
        lines.append("  end")
        kind = "$assert" if lemma_only else "$assume"
        lines.append(f"  cell {kind} \\lemma:{module}")
        lines.append(f"    connect \\A \\{module}_holds")
        lines.append("    connect \\EN 1'1")
        lines.append("  end")

    # START STATE
    # The copies start from one state with the reset asserted. Only the kept
    # registers of the mutant copy start from their own values.
    lines.append("  wire \\start")
    lines.append("  cell $initstate \\start_cell")
    lines.append("    connect \\Y \\start")
    lines.append("  end")
    assumed = [("reset_low", "rst_n", "1'0", True), ("scan_off", "scan_en", "1'0", False)]
    assumed += [("start_" + name, "gate." + name, None, True) for name in cut if name in compared]
    for label, net, value, at_start in assumed:
        width = 1 if value else gate[net[5:]][1]
        other = value if value else rtlil_name("gold." + net[5:])
        lines.append(f"  wire \\{label}_equal")
        lines.append(f"  cell $eq \\{label}_compare")
        lines.append(f"    parameter \\A_SIGNED 0")
        lines.append(f"    parameter \\B_SIGNED 0")
        lines.append(f"    parameter \\A_WIDTH {width}")
        lines.append(f"    parameter \\B_WIDTH {width}")
        lines.append(f"    parameter \\Y_WIDTH 1")
        lines.append(f"    connect \\A {rtlil_name(net)}")
        lines.append(f"    connect \\B {other}")
        lines.append(f"    connect \\Y \\{label}_equal")
        lines.append("  end")
        lines.append(f"  cell $assume \\assume_{label}")
        lines.append(f"    connect \\A \\{label}_equal")
        enable = "\\start" if at_start else "1'1"
        lines.append(f"    connect \\EN {enable}")
        lines.append("  end")

    # CLOCK
    # The clock toggles at every step of the solver, and every other input
    # may change at every step.
    lines.append("  wire \\clock_previous")
    lines.append("  cell $ff \\clock_previous_cell")
    lines.append("    parameter \\WIDTH 1")
    lines.append("    connect \\D \\clk")
    lines.append("    connect \\Q \\clock_previous")
    lines.append("  end")
    lines.append("  wire \\clock_toggled")
    lines.append("  cell $ne \\clock_compare")
    for parameter in ("A_SIGNED 0", "B_SIGNED 0", "A_WIDTH 1", "B_WIDTH 1", "Y_WIDTH 1"):
        lines.append(f"    parameter \\{parameter}")
    lines.append("    connect \\A \\clk")
    lines.append("    connect \\B \\clock_previous")
    lines.append("    connect \\Y \\clock_toggled")
    lines.append("  end")
    lines.append("  wire \\clock_regular")
    lines.append("  cell $or \\clock_or_start")
    for parameter in ("A_SIGNED 0", "B_SIGNED 0", "A_WIDTH 1", "B_WIDTH 1", "Y_WIDTH 1"):
        lines.append(f"    parameter \\{parameter}")
    lines.append("    connect \\A \\clock_toggled")
    lines.append("    connect \\B \\start")
    lines.append("    connect \\Y \\clock_regular")
    lines.append("  end")
    lines.append("  cell $assume \\assume_clock_regular")
    lines.append("    connect \\A \\clock_regular")
    lines.append("    connect \\EN 1'1")
    lines.append("  end")

    # COMPARED OUTPUTS
    for number, name in enumerate(compared):
        width = gate[name][1]
        lines.append(f"  wire \\equal_{number}")
        lines.append(f"  cell $eq \\compare_{number}")
        lines.append(f"    parameter \\A_SIGNED 0")
        lines.append(f"    parameter \\B_SIGNED 0")
        lines.append(f"    parameter \\A_WIDTH {width}")
        lines.append(f"    parameter \\B_WIDTH {width}")
        lines.append(f"    parameter \\Y_WIDTH 1")
        lines.append(f"    connect \\A {rtlil_name('gold.' + name)}")
        lines.append(f"    connect \\B {rtlil_name('gate.' + name)}")
        lines.append(f"    connect \\Y \\equal_{number}")
        lines.append("  end")
        lines.append(f"  cell $assert {rtlil_name('equal:' + name)}")
        lines.append(f"    connect \\A \\equal_{number}")
        lines.append("    connect \\EN 1'1")
        lines.append("  end")

    lines.append("end")
    with open(out_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"product: {len(inputs)} shared inputs, {len(cut)} cut registers, "
          f"{len(kept)} kept, {len(compared)} compared outputs, "
          f"{len(lemmas)} lemmas {'asserted' if lemma_only else 'assumed'}")


if __name__ == "__main__":
    main()
