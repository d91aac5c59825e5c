#!/usr/bin/env python3
"""Power by kind, by unit and by clock gate, from the files that
flow/report_power.tcl writes (instances.tsv, clock.tsv, netlist.tsv).

    power_table.py DIR [RUN]    writes DIR/table.txt and prints it

Kinds: the clock network (tree buffers and inverters, the tree builder's
dummy loads, delay cells, clock gates), flip-flops, SRAMs, and the rest by
cell and by the name the flow gave it (hold and repair buffers, antenna
diodes, ties, fill). A unit is the first part of a register's name; a
combinational cell belongs to the unit of the first registers that its
output reaches, so a unit's figure includes the logic in front of its
registers. A clock gate's open fraction is the rate at its output over
the clock's rate on the workload.
"""
import collections
import csv
import re
import sys


def read(path):
    with open(path, newline="") as f:
        return list(csv.DictReader(f, delimiter="\t"))


def unit_of(name):
    name = name.replace("\\", "")
    head = re.split(r"\.", name)[0]
    if name.startswith("gen_lane") or re.match(r"gen_\w+\[", head):
        return head
    if head.endswith("_reg") or head.startswith("_") or "." not in name:
        return "top"
    return head


def main():
    folder = sys.argv[1]
    run = sys.argv[2] if len(sys.argv) > 2 else folder
    inst = {r["instance"]: r for r in read(f"{folder}/instances.tsv")}
    clock = {r["name"].replace("\\", ""): r for r in read(f"{folder}/clock.tsv")}
    netlist = read(f"{folder}/netlist.tsv")
    clk_rate = None
    for line in open(f"{folder}/summary.txt"):
        m = re.match(r"clock rate (\S+)", line)
        if m:
            clk_rate = float(m.group(1))
    if clk_rate is None:
        sys.exit(f"{folder}/summary.txt: no clock rate")
    power = {k.replace("\\", ""): float(v["total_w"]) * 1e3 for k, v in inst.items()}
    total = sum(power.values())

    # KIND
    def kind(name, cell):
        c = clock.get(name)
        if c:
            if c["kind"] == "tree":
                if name.startswith("clkload"):
                    return "clock: dummy loads of the tree builder"
                if "dlygate" in cell or name.startswith("free_clock"):
                    return "clock: free-running branch (delay cells, buffer)"
                if name.startswith("sram_clock"):
                    return "clock: SRAM clock taps"
                if c["owner"] in ("port",) or "root_gate" in c["owner"]:
                    return "clock: tree buffers below the root gate"
                return "clock: tree buffers below unit gates"
            if c["kind"] == "gate":
                return "clock: clock gates"
            if c["kind"] == "flop":
                return "flip-flops"
            if c["kind"] == "sram":
                return "SRAMs"
        if cell.startswith("RM_"):
            return "SRAMs"
        if re.search(r"antenna|fill|decap|tap", cell):
            return "antenna diodes, fill, taps"
        if "tie" in cell:
            return "ties"
        if re.match(r"sg13g2_(buf|dlygate)", cell):
            for prefix, label in (("hold", "hold buffers"), ("sram_input", "SRAM input hold buffers"),
                                  ("sram_output", "SRAM output buffers"),
                                  ("input", "port buffers"), ("output", "port buffers"),
                                  ("rebuffer", "repair buffers"), ("split", "repair buffers"),
                                  ("wire", "repair buffers"), ("max_cap", "repair buffers"),
                                  ("max_length", "repair buffers"), ("load_slew", "repair buffers")):
                if name.startswith(prefix):
                    return f"buffers: {label}"
            return "buffers: synthesis and other"
        return "logic"

    kinds = collections.defaultdict(lambda: [0, 0.0])
    cell_of = {}
    for name, r in inst.items():
        n = name.replace("\\", "")
        cell_of[n] = r["cell"]
        k = kind(n, r["cell"])
        kinds[k][0] += 1
        kinds[k][1] += power[n]

    # UNIT: registers by name, logic by the registers it reaches first.
    driver = {}
    loads = collections.defaultdict(list)
    for r in netlist:
        n = r["instance"].replace("\\", "")
        for net in r["outputs"].split():
            driver[net] = n
        for net in r["inputs"].split():
            loads[net].append(n)
    outputs = {r["instance"].replace("\\", ""): r["outputs"].split() for r in netlist}
    seq = {n for n, c in clock.items() if c["kind"] in ("flop", "sram")}
    unit = {n: unit_of(n) for n in seq}
    memo = {}

    def reach(n, depth=0):
        if n in unit:
            return {unit[n]}
        if n in memo:
            return memo[n]
        memo[n] = set()
        found = set()
        if depth < 200:
            for net in outputs.get(n, []):
                for m in loads.get(net, []):
                    found |= reach(m, depth + 1)
        memo[n] = found
        return found

    sys.setrecursionlimit(100000)
    units = collections.defaultdict(lambda: collections.defaultdict(float))
    for n in power:
        k = kind(n, cell_of.get(n, ""))
        if n in unit:
            units[unit[n]]["registers" if k == "flip-flops" else "SRAMs"] += power[n]
        elif k == "logic" or k.startswith("buffers"):
            reached = sorted(reach(n)) or ["(outputs only)"]
            for u in reached:
                units[u]["logic and buffers"] += power[n] / len(reached)

    # CLOCK GATES
    gates = {n: c for n, c in clock.items() if c["kind"] == "gate"}
    below = collections.defaultdict(lambda: {"flops": 0, "tree": 0, "srams": 0, "gates": 0,
                                             "p_flops": 0.0, "p_tree": 0.0, "names": []})
    for n, c in clock.items():
        owner = c["owner"].replace("\\", "")
        b = below[owner]
        if c["kind"] == "flop":
            b["flops"] += 1
            b["p_flops"] += power.get(n, 0.0)
            b["names"].append(n)
        elif c["kind"] == "tree":
            b["tree"] += 1
            b["p_tree"] += power.get(n, 0.0)
        elif c["kind"] == "sram":
            b["srams"] += 1
            b["p_tree"] += 0.0
        elif c["kind"] == "gate":
            b["gates"] += 1
    # The open fraction of a gate is its output's rate over the clock's.
    gclk = {}
    for n in gates:
        rate = None
        for c2 in clock.values():
            if c2["owner"].replace("\\", "") == n and c2["depth"] == "0":
                rate = float(c2["rate"])
                break
        gclk[n] = rate

    def common(names):
        stems = collections.Counter(re.sub(r"\[\d+\]", "[]", re.sub(r"(_reg)?(_\d+)?$", "", x)) for x in names)
        return ", ".join(f"{s} ({k})" for s, k in stems.most_common(3))

    out = []
    out.append(f"Written by flow/power_table.py from flow/report_power.tcl's files. Run: {run}")
    out.append("Power by kind, unit and clock gate, typical corner, on the workload's activity")
    out.append(f"total of instances {total:.2f} mW")
    out.append("")
    out.append(f"{'kind':52s} {'cells':>7s} {'mW':>8s} {'share':>6s}")
    for k, (count, p) in sorted(kinds.items(), key=lambda x: -x[1][1]):
        out.append(f"{k:52s} {count:7d} {p:8.3f} {100 * p / total:5.1f}%")
    out.append("")
    out.append(f"{'unit':30s} {'registers':>9s} {'logic+buf':>9s} {'SRAMs':>7s} {'mW':>8s}")
    for u, d in sorted(units.items(), key=lambda x: -sum(x[1].values())):
        out.append(f"{u:30s} {d['registers']:9.3f} {d['logic and buffers']:9.3f} {d['SRAMs']:7.3f} {sum(d.values()):8.3f}")
    out.append("")
    out.append("Clock gates: open fraction on the workload, and what each owns down to the next gate")
    out.append(f"{'gate':64s} {'open':>6s} {'flops':>5s} {'tree':>4s} {'gates':>5s} {'flop mW':>8s} {'tree mW':>8s}  registers")
    owners = sorted(below, key=lambda g: -(below[g]["p_flops"] + below[g]["p_tree"]))
    for g in owners:
        b = below[g]
        rate = clk_rate if g == "port" else gclk.get(g)
        frac = "" if rate is None else f"{rate / clk_rate:6.3f}"
        gp = power.get(g, 0.0)
        out.append(f"{g[:64]:64s} {frac:>6s} {b['flops']:5d} {b['tree']:4d} {b['gates']:5d} {b['p_flops']:8.3f} {b['p_tree'] + gp:8.3f}  {common(b['names'])}")
    text = "\n".join(out) + "\n"
    with open(f"{folder}/table.txt", "w") as f:
        f.write(text)
    print(text)


if __name__ == "__main__":
    main()
