#!/usr/bin/env python3
"""Scan shift bench inputs from a netlist and its chain map.

Writes into the output folder a copy of the netlist with every cell on the
kit's RVT simulation models (the models exist for RVT only; the threshold
voltage does not change the function), the DUT instance, and the chain
tables and flop checks that scan_shift_tb.sv includes. With --break, one
scan input of the copy is tied low, for the failing case.
"""

import argparse
import re
import sys
from pathlib import Path

SHIFT_PORTS = {"clk": "shift_clock", "test_tck": "shift_clock",
               "scan_en": "1'b1", "test_mode": "1'b1",
               "scan_in": "scan_in", "scan_out": "scan_out"}


def read_map(path):
    chains = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        for line in handle:
            row = dict(zip(header, line.rstrip("\n").split("\t")))
            chains.setdefault(int(row["chain"]), []).append(row)
    for rows in chains.values():
        rows.sort(key=lambda row: int(row["position"]))
    return chains


def delays(chain, rows):
    """Cycles from scan_in to each flop, sampled at the end of a shift cycle.

    A rising-edge flop is one cycle behind its input. A falling-edge flop
    that leads its chain takes scan_in in the same cycle. A falling-edge flop
    behind a rising-edge one would lose that flop's captured value, so the
    map is refused.
    """
    result = []
    previous = None
    for row in rows[:-1]:
        edge = row["edge"]
        if previous == "rise" and edge == "fall":
            sys.exit(f"chain {chain}: falling-edge {row['instance']} is behind a rising-edge flop")
        if previous is None:
            result.append(1 if edge == "rise" else 0)
        else:
            result.append(result[-1] + 1)
        previous = edge
    return result


def escaped(name):
    """Verilog escaped identifier of a database name, whose brackets carry backslashes."""
    return "\\" + name.replace("\\", "") + " "


def top_ports(netlist_text, top):
    match = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\);(.*?)\bendmodule", netlist_text, re.S)
    if not match:
        sys.exit(f"module {top} not found")
    ports = []
    for direction, width, names in re.findall(r"^\s*(input|output)\s*(\[[^\]]*\])?\s*([^;]+);",
                                              match.group(2), re.M):
        for name in names.split(","):
            bits = 1
            if width:
                high, low = (int(value) for value in width.strip("[]").split(":"))
                bits = abs(high - low) + 1
            ports.append((direction, name.strip(), bits))
    return ports


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("chain_map")
    parser.add_argument("out")
    parser.add_argument("--top", default="swp_port")
    parser.add_argument("--break", dest="broken", metavar="CHAIN:POSITION")
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    chains = read_map(args.chain_map)
    text = Path(args.netlist).read_text()

    # every cell on the RVT models
    text = re.sub(r"\b(\w+)_ASAP7_75t_(L|SL|R)\b", r"\1_ASAP7_75t_R", text)

    if args.broken:
        chain, position = (int(value) for value in args.broken.split(":"))
        name = chains[chain][position]["instance"]
        pattern = re.compile(r"\b\w+_ASAP7_75t_R\s+(?:" + re.escape(escaped(name)) + "|" + re.escape(name.replace("\\", "") + " ")
                             + r")\s*\((.*?)\);", re.S)
        match = pattern.search(text)
        if not match:
            sys.exit(f"instance {name} not found in the netlist")
        body = re.sub(r"\.SI\([^)]*\)", ".SI(1'b0)", match.group(1))
        if body == match.group(1):
            sys.exit(f"instance {name} has no SI connection")
        text = text[:match.start(1)] + body + text[match.end(1):]
        print(f"broken copy: SI of {name} (chain {chain}, position {position}) tied low")
    (out / "netlist_sim.v").write_text(text)

    # DUT with the shift-mode pins driven and every other input low
    connections = []
    for direction, name, bits in top_ports(text, args.top):
        if name in SHIFT_PORTS:
            connections.append(f".{name}({SHIFT_PORTS[name]})")
        elif direction == "input":
            connections.append(f".{name}({bits}'b0)")
        else:
            connections.append(f".{name}()")
    missing = [name for name in SHIFT_PORTS if f".{name}(" not in " ".join(connections)]
    if missing:
        sys.exit(f"ports missing on {args.top}: {', '.join(missing)}")
    (out / "scan_dut.svh").write_text(f"  {args.top} dut (\n    " + ",\n    ".join(connections) + "\n  );\n")

    # chain tables and flop checks
    count = max(chains) + 1
    lines = [f"localparam int CHAINS = {count};"]
    chain_delays = {chain: delays(chain, chains[chain]) for chain in chains}
    span = max(chain_delays[chain][-1] for chain in chains) + 1
    lines.append(f"localparam int SPAN = {span};")
    lines.append(f"localparam int FLOPS = {sum(len(rows) - 1 for rows in chains.values())};")
    for function, values in (("last_delay", {c: chain_delays[c][-1] for c in chains}),
                             ("chain_length", {c: len(chains[c]) - 1 for c in chains}),
                             ("output_inversion", {c: sum(int(row["inverting"]) for row in chains[c]) % 2
                                                   for c in chains})):
        lines.append(f"function automatic int {function}(input int chain);")
        lines.append("  case (chain)")
        for chain in range(count):
            lines.append(f"    {chain}: return {values.get(chain, 0)};")
        lines.append("    default: return 0;")
        lines.append("  endcase")
        lines.append("endfunction")
    lines.append("task automatic check_flops(input int sample);")
    for chain in sorted(chains):
        inversion = 0
        for position, row in enumerate(chains[chain][:-1]):
            inversion ^= int(row["inverting"])
            lines.append(f"  check_flop({chain}, {position}, \"{row['instance']}\", "
                         f"dut.{escaped(row['instance'])}.QN, sample - {chain_delays[chain][position]}, 1'b{inversion});")
    lines.append("endtask")
    (out / "scan_chains.svh").write_text("\n".join(lines) + "\n")
    print(f"{count} chains, {sum(len(rows) - 1 for rows in chains.values())} flops, longest {span - 1} cycles")


if __name__ == "__main__":
    main()
