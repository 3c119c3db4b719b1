#!/usr/bin/env python3
"""Traces the scan chains of a stitched netlist and runs the shift testbench on them."""

import argparse
import re
import subprocess
import sys
from pathlib import Path

CHAINS = 8
SCAN_FLOP = re.compile(r"sg13g2_sdf\w+$")
PASS_CELLS = [(re.compile(r"sg13g2_(buf|dlygate)\w*$"), "A", "X", False),
              (re.compile(r"sg13g2_inv_\w+$"), "A", "Y", True)]
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg",
            "supply0", "supply1", "tri"}
INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^\s()]+)?\s*\)")


class ChainError(Exception):
    pass


def net_name(text):
    return text[1:] if text.startswith("\\") else text


def read_netlist(path):
    """Returns the instances as {name: (cell, {pin: net})} and the port names."""
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", path.read_text(), flags=re.S)
    instances = {}
    ports = set()
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        word = statement.split(None, 1)[0]
        if word in ("input", "output"):
            for name in re.findall(r"(\\\S+|[A-Za-z_]\w*)\s*(?:,|$)", statement[len(word):]):
                ports.add(net_name(name))
            continue
        if word in KEYWORDS or word.startswith("endmodule"):
            continue
        match = INSTANCE.match(statement)
        if not match:
            continue
        cell, name, body = match.groups()
        pins = {pin: net_name(net) if net else None for pin, net in PIN.findall(body)}
        instances[net_name(name)] = (cell, pins)
    return instances, ports


def pass_cell(cell):
    for pattern, input_pin, output_pin, inverts in PASS_CELLS:
        if pattern.match(cell):
            return input_pin, output_pin, inverts
    return None


def trace(instances):
    """Follows each scan_in port through buffers and scan flops to a scan_out port."""
    scan_data = {}
    through = {}
    drives_port = {}
    for name, (cell, pins) in instances.items():
        if SCAN_FLOP.match(cell):
            scan_data.setdefault(pins.get("SCD"), []).append(name)
        passing = pass_cell(cell)
        if passing:
            input_pin, output_pin, inverts = passing
            through.setdefault(pins.get(input_pin), []).append((pins.get(output_pin), inverts))
    for chain in range(CHAINS):
        drives_port[f"scan_out[{chain}]"] = chain

    def ends(net, inverted, seen):
        found = []
        if net is None or net in seen:
            return found
        seen.add(net)
        if net in drives_port:
            found.append(("port", drives_port[net], inverted))
        for flop in scan_data.get(net, []):
            found.append(("flop", flop, inverted))
        for output, inverts in through.get(net, []):
            found += ends(output, inverted ^ inverts, seen)
        return found

    # A register clone takes the scan data of its original, maybe through other buffers, so
    # it loads in parallel while shifting and stays off the chain.
    def clone_of(item, original):
        if item[0] != "flop" or original[0] != "flop" or item[2] != original[2]:
            return False
        if not re.fullmatch(re.escape(original[1]) + r"_clone\d+", item[1]):
            return False
        return not ends(instances[item[1]][1].get("Q"), False, set())

    flops = {name for name, (cell, _) in instances.items() if SCAN_FLOP.match(cell)}
    chains = []
    placed = set()
    clones = set()
    for chain in range(CHAINS):
        start = f"scan_in[{chain}]"
        if start not in through and start not in scan_data:
            raise ChainError(f"chain {chain}: scan_in[{chain}] drives no buffer or scan flop")
        members = []
        inverted = False
        net = start
        while True:
            found = ends(net, inverted, set())
            if not found:
                where = members[-1] if members else start
                raise ChainError(f"chain {chain}: broken after {len(members)} flops, at {where}")
            if len(found) > 1:
                onward = [item for item in found
                          if not any(clone_of(item, other) for other in found if other is not item)]
                if len(onward) == 1:
                    clones.update(item[1] for item in found if item is not onward[0])
                    found = onward
            if len(found) > 1:
                names = ", ".join(str(item[1]) for item in found[:4])
                raise ChainError(f"chain {chain}: forks after {len(members)} flops, into {names}")
            kind, target, inverted = found[0]
            if kind == "port":
                if target != chain:
                    raise ChainError(f"chain {chain}: ends at scan_out[{target}]")
                break
            if target in placed:
                raise ChainError(f"chain {chain}: {target} is already in a chain")
            placed.add(target)
            members.append(target)
            net = instances[target][1].get("Q")
        if not members:
            raise ChainError(f"chain {chain}: scan_in[{chain}] reaches scan_out[{chain}] with no flop")
        chains.append((members, inverted))
    missing = flops - placed - clones
    if missing:
        raise ChainError(f"{len(missing)} scan flops are in no chain, such as {sorted(missing)[0]}")
    return chains, clones


def plant_fault(source, target, fault, chains):
    """Writes a copy of the netlist with one chain cut, or one flop out of shift."""
    members, _ = chains[CHAINS // 2]
    victim = members[len(members) // 2]
    pin = "SCD" if fault == "cut" else "SCE"
    text = source.read_text()
    escaped = "\\" + victim + " "
    head = text.find(escaped if escaped in text else victim)
    if head < 0:
        raise ChainError(f"cannot find {victim} in {source}")
    end = text.index(";", head)
    instance = text[head:end]
    changed, count = re.subn(r"\.%s\s*\(\s*(\\\S+|[^\s()]+)\s*\)" % pin, f".{pin}(1'b0)", instance)
    if count != 1:
        raise ChainError(f"cannot find pin {pin} of {victim}")
    target.write_text(text[:head] + changed + text[end:])
    return victim, pin


def rename_clashes(netlist, instances, target):
    """Copies the netlist with every instance that shares a net's name renamed, or returns it."""
    text = netlist.read_text()
    wires = {net_name(name) for name in re.findall(r"^\s*wire\s+(?:\[[^]]*\]\s*)?(\\\S+|\w+)",
                                                  text, flags=re.M)}
    clashes = wires & set(instances)
    if not clashes:
        return netlist
    for instance in clashes:
        cell = instances[instance][0]
        text, count = re.subn(r"(\b%s\s+)\\%s(\s+\()" % (re.escape(cell), re.escape(instance)),
                              lambda match: match.group(1) + "\\" + instance + "_cell" + match.group(2),
                              text)
        if count != 1:
            raise ChainError(f"cannot rename instance {instance}")
    target.write_text(text)
    print(f"note: {len(clashes)} instances share the name of a net, such as {sorted(clashes)[0]}; "
          f"Verilator refuses that, so they are renamed in {target}")
    return target


def simulate(netlist, chains, options, name):
    """Builds the shift testbench on the netlist with Verilator and runs it."""
    netlist = rename_clashes(netlist, read_netlist(netlist)[0], options.out / f"{name}_renamed.v")
    build = options.out / f"obj_{name}"
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal",
               "-Wno-lint", "-Wno-style", "--x-assign", "unique", "--x-initial", "unique",
               "+define+FUNCTIONAL", "--top-module", "scan_shift_tb", "-j", "8",
               "--Mdir", str(build), "-o", "scan_shift_tb"]
    command += [str(model) for model in options.models] + [str(netlist), str(options.bench)]
    log = options.out / f"{name}.log"
    with log.open("w") as stream:
        built = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT)
    if built.returncode != 0:
        raise ChainError(f"the testbench did not build, see {log}")

    plusargs = [f"+length{chain}={len(members)}" for chain, (members, _) in enumerate(chains)]
    plusargs.append("+inverted=%d" % sum(int(inverted) << chain
                                         for chain, (_, inverted) in enumerate(chains)))
    plusargs += ["+verilator+rand+reset+2", f"+verilator+seed+{options.seed}"]
    try:
        result = subprocess.run([str(build / "scan_shift_tb")] + plusargs, capture_output=True,
                                text=True, timeout=600)
    except subprocess.TimeoutExpired:
        raise ChainError("the shift run timed out")
    with log.open("a") as stream:
        stream.write(result.stdout + result.stderr)
    lines = result.stdout.splitlines()
    for line in lines:
        if line.startswith("chain "):
            print(line)
    if result.returncode != 0 or "SCAN PASS" not in lines or "SCAN FAIL" in lines:
        raise ChainError(f"the shift run failed, see {log}")


def main():
    parser = argparse.ArgumentParser(description="trace and shift the scan chains of a netlist")
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--out", type=Path, help="build folder")
    parser.add_argument("--bench", type=Path, default=Path(__file__).with_name("scan_shift_tb.sv"))
    parser.add_argument("--models", type=Path, nargs="+", default=[],
                        help="Verilog of the cells and macros")
    parser.add_argument("--fault", choices=["cut", "shift"],
                        help="check a copy instead, with a flop of chain 4 cut off its chain "
                             "or held out of shift")
    parser.add_argument("--plant", choices=["cut", "shift"],
                        help="plant the same fault in the netlist itself and stop, for a check on a copy "
                             "of the build")
    parser.add_argument("--trace-only", action="store_true")
    parser.add_argument("--seed", type=int, default=1)
    options = parser.parse_args()
    if options.out is None and not options.plant:
        parser.error("--out is needed to check the chains")

    try:
        if not options.netlist.is_file():
            raise ChainError(f"no netlist at {options.netlist}")
        for model in options.models:
            if not model.is_file():
                raise ChainError(f"no model at {model}")
        netlist = options.netlist
        instances, ports = read_netlist(netlist)
        for port in ("scan_in", "scan_out", "scan_en", "test_mode"):
            if port not in ports:
                raise ChainError(f"the netlist has no port {port}")

        # The netlist is replaced, not rewritten, so that a copy of the build made with hard links
        # leaves the original alone.
        if options.plant:
            planted = netlist.with_name(netlist.name + ".planted")
            victim, pin = plant_fault(netlist, planted, options.plant, trace(instances)[0])
            planted.replace(netlist)
            print(f"fault: {pin} of {victim} tied low in {netlist}")
            return

        options.out.mkdir(parents=True, exist_ok=True)
        name = "shift"
        if options.fault:
            name = f"fault_{options.fault}"
            netlist = options.out / f"{name}.v"
            victim, pin = plant_fault(options.netlist, netlist, options.fault, trace(instances)[0])
            print(f"fault: {pin} of {victim} tied low in {netlist}")
            instances, _ = read_netlist(netlist)

        chains, clones = trace(instances)
        total = sum(len(members) for members, _ in chains)

        # The stitch cuts one walk into equal parts and may move a cut by one flop to keep the
        # reset synchronizer together, so the lengths differ by two at most.
        lengths = [len(members) for members, _ in chains]
        if max(lengths) - min(lengths) > 2:
            raise ChainError(f"chain lengths {min(lengths)} to {max(lengths)} are not balanced")

        lines = []
        for chain, (members, inverted) in enumerate(chains):
            print(f"chain {chain}: {len(members)} flops{', inverted' if inverted else ''}, "
                  f"{members[0]} to {members[-1]}")
            lines.append(f"{chain} {len(members)} {int(inverted)} {members[0]} {members[-1]}")
        print(f"{total} scan flops in {CHAINS} chains, and {len(clones)} register clones "
              "loaded beside their originals")
        (options.out / f"{name}_chains.txt").write_text("\n".join(lines) + "\n")
        if not options.trace_only:
            simulate(netlist, chains, options, name)
    except ChainError as error:
        print(f"SCAN FAIL: {error}")
        sys.exit(1)
    print("SCAN PASS")


if __name__ == "__main__":
    main()
