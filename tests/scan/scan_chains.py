#!/usr/bin/env python3
# Scan chain trace and shift check

import argparse
import json
import os
import re
import subprocess
import sys

CHAINS = 8
PATTERN = "0011"
PASS_CELL = re.compile(r"sg13g2_(buf|dlygate4sd\d|inv)_\d+$")
GATE_CELL = re.compile(r"sg13g2_s?lgcp_\d+$")
SCAN_CELL = re.compile(r"sg13g2_sdf\w+$")
FLOP_CELL = re.compile(r"sg13g2_(s?df\w+|dl[hl]\w+)$")
AND_CELL = re.compile(r"sg13g2_and2_\d+$")


def fail(message):
    print("scan: FAIL " + message)
    sys.exit(1)


def read_netlist(netlist, liberty, work):
    json_file = os.path.join(work, "netlist.json")
    script = "read_liberty -lib %s; read_verilog %s; write_json %s" % (liberty, netlist, json_file)
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
    if result.returncode != 0:
        fail("yosys could not read %s\n%s" % (netlist, result.stdout + result.stderr))
    with open(json_file) as handle:
        design = json.load(handle)
    if "fsa" not in design["modules"]:
        fail("no module fsa in %s" % netlist)
    return design["modules"]["fsa"]


def trace(args):
    module = read_netlist(args.netlist, args.liberty, args.work)
    cells = module["cells"]

    # Index drivers, loads and ports by bit
    driver = {}
    loads = {}
    for name, cell in cells.items():
        directions = cell.get("port_directions", {})
        for pin, bits in cell["connections"].items():
            for bit in bits:
                if directions.get(pin) == "output":
                    driver[bit] = (name, pin)
                elif directions.get(pin) == "input":
                    loads.setdefault(bit, []).append((name, pin))
    port_in = {}
    port_out = {}
    for name, port in module["ports"].items():
        width = len(port["bits"])
        for index, bit in enumerate(port["bits"]):
            number = port.get("offset", 0) + (width - 1 - index if port.get("upto") else index)
            label = "%s[%d]" % (name, number) if width > 1 else name
            (port_in if port["direction"] == "input" else port_out)[bit] = label

    # Find the clock port of a flop through buffers and clock gates
    def clock_port(flop):
        bit = cells[flop]["connections"]["CLK"][0]
        for _ in range(200):
            if bit in port_in:
                return port_in[bit]
            if bit not in driver:
                return "undriven"
            name, _ = driver[bit]
            kind = cells[name]["type"]
            if PASS_CELL.match(kind):
                bit = cells[name]["connections"]["A"][0]
            elif GATE_CELL.match(kind):
                bit = cells[name]["connections"]["CLK"][0]
            else:
                return "logic at " + name
        return "a loop"

    # Find the port that drives a net through buffers
    def source_port(bit):
        for _ in range(200):
            if bit in port_in:
                return port_in[bit]
            if bit not in driver:
                return None
            name, _ = driver[bit]
            if not PASS_CELL.match(cells[name]["type"]) or "_inv_" in cells[name]["type"]:
                return None
            bit = cells[name]["connections"]["A"][0]
        return None

    # Follow a net through buffers and inverters to scan inputs and ports
    # An AND gate whose other input is test_mode passes the chain in shift,
    # which holds test_mode at 1: it gates each scan_out.
    def reach(bit, invert, found):
        if port_out.get(bit, "").startswith("scan_out"):
            found.append((port_out[bit], invert))
        for name, pin in loads.get(bit, []):
            kind = cells[name]["type"]
            connections = cells[name]["connections"]
            if SCAN_CELL.match(kind) and pin == "SCD":
                found.append((name, invert))
            elif PASS_CELL.match(kind) and pin == "A":
                output = "Y" if "_inv_" in kind else "X"
                reach(connections[output][0], invert ^ (output == "Y"), found)
            elif AND_CELL.match(kind) and pin in ("A", "B"):
                other = connections["B" if pin == "A" else "A"][0]
                if source_port(other) == "test_mode":
                    reach(connections["X"][0], invert, found)
        return found

    # Walk a chain from flop to flop until it leaves on a port
    on_chain = set()

    def follow(chain, bit):
        flops = []
        parities = []
        found = reach(bit, 0, [])
        while len(found) == 1:
            name, invert = found[0]
            if name.startswith("scan_out"):
                if name != "scan_out[%d]" % chain:
                    return None, "chain %d ends on %s" % (chain, name)
                if not flops:
                    return None, "chain %d holds no flop" % chain
                return (flops, parities, invert), None
            if name in on_chain:
                return None, "chain %d reaches %s a second time" % (chain, name)
            on_chain.add(name)
            flops.append(name)
            parities.append(invert)
            connections = cells[name]["connections"]
            found = []
            for pin, flip in (("Q", 0), ("Q_N", 1)):
                for bit in connections.get(pin, []):
                    reach(bit, invert ^ flip, found)
        where = flops[-1] if flops else "scan_in[%d]" % chain
        targets = ", ".join(name for name, _ in found) or "no scan input"
        return None, "chain %d: %s reaches %s" % (chain, where, targets)

    # Trace each chain from scan_in to scan_out
    chains = []
    errors = []
    for chain in range(CHAINS):
        source = [bit for bit, label in port_in.items() if label == "scan_in[%d]" % chain]
        if not source:
            errors.append("scan_in[%d] is missing" % chain)
            continue
        print("scan: tracing chain %d" % chain, flush=True)
        traced, error = follow(chain, source[0])
        if error:
            errors.append(error)
            continue
        flops, parities, out_invert = traced

        # Check the clock domain and the last flop
        clocks = {}
        for flop in flops:
            clocks.setdefault(clock_port(flop), []).append(flop)
        for clock in clocks:
            if clock not in port_in.values():
                errors.append("chain %d has flops clocked from %s, not a port" % (chain, clock))
        if len(clocks) != 1:
            mixed = ", ".join("%s (%d)" % (clock, len(names)) for clock, names in sorted(clocks.items()))
            errors.append("chain %d mixes clocks: %s" % (chain, mixed))
        if "stage1" in flops[-1]:
            errors.append("chain %d ends on a synchronizer's first stage %s" % (chain, flops[-1]))
        chains.append({
            "chain": chain,
            "length": len(flops),
            "clock": " ".join(sorted(clocks)),
            "invert": out_invert,
            "fill": "".join(str(out_invert ^ parity) for parity in parities),
            "flops": flops,
        })
        print("scan: chain %d  %5d flops  %-9s %s  ends on %s" % (
            chain, len(flops), " ".join(sorted(clocks)), "inverted" if out_invert else "true", flops[-1]), flush=True)

    # Count chains and registers left off them
    if len(chains) != CHAINS:
        errors.append("%d of %d chains traced" % (len(chains), CHAINS))
    off_chain = sorted(name for name, cell in cells.items()
                       if FLOP_CELL.match(cell["type"]) and name not in on_chain)
    if off_chain:
        errors.append("%d registers on no chain, first %s (%s)" % (
            len(off_chain), off_chain[0], cells[off_chain[0]]["type"]))
    macros = sorted({cell["type"] for cell in cells.values() if not cell["type"].startswith("sg13g2_")})
    with open(os.path.join(args.work, "chains.json"), "w") as handle:
        json.dump({"chains": chains, "macros": macros}, handle, indent=1)
    print("scan: %d flops on %d chains, %d cells" % (len(on_chain), len(chains), len(cells)))
    if errors:
        fail("\n  ".join([""] + errors))


def check(args):
    with open(os.path.join(args.work, "chains.json")) as handle:
        chains = json.load(handle)["chains"]
    with open(args.samples) as handle:
        samples = [line.strip() for line in handle if line.strip()]
    cycles = max(chain["length"] for chain in chains) + 16
    if len(samples) < cycles:
        fail("%d shift cycles simulated, %d needed" % (len(samples), cycles))
    misses = 0

    # Compare each scan_out with the pattern delayed by its chain
    # Before the pattern arrives a chain shows its flops' initial 0, seen
    # through the inversions between each flop and the port.
    for chain in chains:
        index = CHAINS - 1 - chain["chain"]
        length = chain["length"]
        seen = "".join(sample[index] for sample in samples[:cycles])
        expected = ""
        for cycle in range(cycles):
            if cycle < length:
                expected += chain["fill"][length - 1 - cycle]
            else:
                expected += str(int(PATTERN[(cycle - length) % len(PATTERN)]) ^ chain["invert"])
        wrong = [cycle for cycle in range(cycles) if seen[cycle] != expected[cycle]]
        if wrong:
            misses += 1
            print("scan: chain %d on %s MISS at %d of %d cycles, first at cycle %d (saw %s, expected %s)" % (
                chain["chain"], chain["clock"], len(wrong), cycles, wrong[0],
                seen[wrong[0]:wrong[0] + 8], expected[wrong[0]:wrong[0] + 8]))
        else:
            print("scan: chain %d on %s shifts %d cycles clean" % (chain["chain"], chain["clock"], cycles))
    if misses:
        fail("%d of %d chains miss" % (misses, len(chains)))
    print("scan: every chain shifts the pattern")


def cut(args):
    with open(os.path.join(args.work, "chains.json")) as handle:
        chains = json.load(handle)["chains"]
    flops = [chain for chain in chains if chain["chain"] == 0][0]["flops"]
    flop = flops[len(flops) // 2]
    with open(args.netlist) as handle:
        text = handle.read()

    # Leave the scan input of the middle flop of chain 0 open
    name = re.escape(flop)
    match = re.search(r"(\\%s\s|\s%s\s)\s*\(" % (name, name), text)
    if not match:
        fail("%s not found in %s" % (flop, args.netlist))
    end = text.index(";", match.end())
    body, count = re.subn(r"\.SCD\s*\([^()]*\)", ".SCD()", text[match.end():end], count=1)
    if count != 1:
        fail("%s has no SCD pin in %s" % (flop, args.netlist))
    with open(args.output, "w") as handle:
        handle.write(text[:match.end()] + body + text[end:])
    print("scan: scan input of %s cut in %s" % (flop, args.output))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("step", choices=["trace", "check", "cut"])
    parser.add_argument("--netlist")
    parser.add_argument("--liberty")
    parser.add_argument("--work", required=True)
    parser.add_argument("--samples")
    parser.add_argument("--output")
    args = parser.parse_args()
    {"trace": trace, "check": check, "cut": cut}[args.step](args)


if __name__ == "__main__":
    main()
