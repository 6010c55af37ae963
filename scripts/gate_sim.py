#!/usr/bin/env python3
"""Gate-level runs of the final netlist: control outputs after reset, and the scan shift."""

import argparse
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CHECK_NAMES = {"reset": "control outputs", "scan": "scan shift"}
TESTBENCHES = {"reset": ("tests/reset_outputs_tb.sv", "reset_outputs_tb"),
               "scan": ("tests/scan_shift_tb.sv", "scan_shift_tb")}
SRAM_MODELS = ["models/sram_fault_pkg.sv", "models/fakeregfile_128x64.sv"]
VT_SUFFIXES = ["L", "R", "SL"]
CHAIN_COUNT = 16


class CheckError(Exception):
    pass


# Netlist reading

TOKEN = re.compile(r"//[^\n]*|/\*.*?\*/|\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBdDhHoO][0-9a-fA-FxXzZ_]+|\d+|\S", re.S)


def tokens(text):
    for match in TOKEN.finditer(text):
        token = match.group()
        if not token.startswith(("//", "/*")):
            yield token


def net_name(token):
    return token[1:] if token.startswith("\\") else token


class Netlist:
    """Instances, port widths and the loads of every net of a flat netlist."""

    def __init__(self, path):
        self.cells = {}
        self.pins = {}
        self.ports = {}
        self.widths = {}
        self.alias = {}
        self.loads = {}
        stream = list(tokens(Path(path).read_text()))
        self.parse(stream)
        for instance, pins in self.pins.items():
            for pin, bits in pins.items():
                for bit in bits:
                    self.loads.setdefault(self.find(bit), []).append((instance, pin))

    def find(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def parse(self, stream):
        position = 0

        def expect(text):
            nonlocal position
            if stream[position] != text:
                raise CheckError(f"netlist: '{text}' expected, found '{stream[position]}' at token {position}")
            position += 1

        def statement_end():
            nonlocal position
            while stream[position] != ";":
                position += 1
            position += 1

        def width():
            nonlocal position
            if stream[position] != "[":
                return None
            high, low = int(stream[position + 1]), int(stream[position + 3])
            position += 5
            return (high, low)

        def expression():
            nonlocal position
            token = stream[position]
            if token == "{":
                position += 1
                bits = []
                while stream[position] != "}":
                    bits += expression()
                    if stream[position] == ",":
                        position += 1
                position += 1
                return bits
            if token == ")":
                return []
            position += 1
            if "'" in token:
                return ["const:" + token]
            name = net_name(token)
            if position < len(stream) and stream[position] == "[":
                index = stream[position + 1]
                position += 3
                return [f"{name}[{index}]"]
            if self.widths.get(name) is not None:
                high, low = self.widths[name]
                step = -1 if high >= low else 1
                return [f"{name}[{index}]" for index in range(high, low + step, step)]
            return [name]

        while position < len(stream):
            keyword = stream[position]
            if keyword == "module":
                statement_end()
            elif keyword == "endmodule":
                position += 1
            elif keyword in ("input", "output", "inout", "wire"):
                position += 1
                span = width()
                while stream[position] != ";":
                    if stream[position] != ",":
                        name = net_name(stream[position])
                        self.widths[name] = span
                        if keyword != "wire":
                            self.ports[name] = (keyword, span)
                    position += 1
                position += 1
            elif keyword == "assign":
                position += 1
                left = expression()
                expect("=")
                right = expression()
                expect(";")
                if len(left) != len(right):
                    raise CheckError(f"netlist: assign of {len(right)} bits to {len(left)}")
                for target, source in zip(left, right):
                    if self.find(target) != self.find(source):
                        self.alias[self.find(target)] = self.find(source)
            else:
                cell = keyword
                instance = net_name(stream[position + 1])
                position += 2
                expect("(")
                pins = {}
                while stream[position] != ")":
                    expect(".")
                    pin = stream[position]
                    position += 1
                    expect("(")
                    pins[pin] = expression()
                    expect(")")
                    if stream[position] == ",":
                        position += 1
                expect(")")
                expect(";")
                self.cells[instance] = cell
                self.pins[instance] = pins

    def output_net(self, instance, pin):
        bits = self.pins[instance].get(pin, [])
        if len(bits) != 1:
            raise CheckError(f"netlist: {instance} has no single net on {pin}")
        return self.find(bits[0])


# Scan chains, walked from each scan_in pin through buffers, inverters and lockup latches

def next_elements(netlist, outputs, net, inversions=0, depth=0):
    """Flops, latches and scan outputs that a net reaches through buffers and inverters."""
    if depth > 64:
        raise CheckError(f"scan chains: more than 64 buffers in a row after {net}")
    found = [("port", bit, inversions) for bit in outputs.get(net, [])]
    for instance, pin in netlist.loads.get(net, []):
        cell = netlist.cells[instance]
        if cell.startswith("SDF") and pin == "SI":
            found.append(("flop", instance, inversions))
        elif re.match(r"(DLL|DHL)", cell) and pin == "D":
            found.append(("latch", instance, inversions))
        elif re.match(r"(BUF|HB)", cell) and pin == "A":
            found += next_elements(netlist, outputs, netlist.output_net(instance, "Y"), inversions, depth + 1)
        elif cell.startswith("INV") and pin == "A":
            found += next_elements(netlist, outputs, netlist.output_net(instance, "Y"), inversions + 1, depth + 1)
        elif cell.startswith("AND2") and gated_by_scan_mode(netlist, instance, pin):
            # The scan_out gate passes the chain while scan_mode is 1
            found += next_elements(netlist, outputs, netlist.output_net(instance, "Y"), inversions, depth + 1)
    return found


def gated_by_scan_mode(netlist, instance, pin):
    """True when the other input of a two-input gate is the scan_mode port."""
    other = {"A": "B", "B": "A"}.get(pin)
    bits = netlist.pins[instance].get(other, []) if other else []
    if len(bits) != 1:
        return False
    source, inversions = behind_buffers(netlist, netlist.find(bits[0]))
    return source == netlist.find("scan_mode") and inversions % 2 == 0


def behind_buffers(netlist, net):
    """The net that a chain of buffers and inverters starts from, and the
    number of inverters on the way."""
    if not hasattr(netlist, "buffer_driver"):
        netlist.buffer_driver = {}
        for instance, cell in netlist.cells.items():
            if re.match(r"(BUF|HB|INV)", cell) and len(netlist.pins[instance].get("Y", [])) == 1:
                netlist.buffer_driver[netlist.find(netlist.pins[instance]["Y"][0])] = instance
    inversions = 0
    for _ in range(64):
        instance = netlist.buffer_driver.get(net)
        if instance is None:
            return net, inversions
        if netlist.cells[instance].startswith("INV"):
            inversions += 1
        net = netlist.find(netlist.pins[instance]["A"][0])
    raise CheckError(f"scan chains: more than 64 buffers in a row before {net}")


def walk_chains(netlist):
    for port in ("scan_in", "scan_out"):
        if netlist.ports.get(port, (None, None))[1] != (CHAIN_COUNT - 1, 0):
            raise CheckError(f"scan chains: the netlist has no {port}[{CHAIN_COUNT - 1}:0]")
    outputs = {}
    for chain in range(CHAIN_COUNT):
        outputs.setdefault(netlist.find(f"scan_out[{chain}]"), []).append(f"scan_out[{chain}]")
    chains = []
    visited = set()
    for chain in range(CHAIN_COUNT):
        net = netlist.find(f"scan_in[{chain}]")
        flops = 0
        latches = 0
        inversions = 0
        last = f"scan_in[{chain}]"
        while True:
            found = next_elements(netlist, outputs, net)
            if len(found) != 1:
                names = ", ".join(name for _, name, _ in found[:4]) or "nothing"
                raise CheckError(f"scan chains: chain {chain} goes from {last} to {len(found)} places ({names})")
            kind, name, buffer_inversions = found[0]
            inversions += buffer_inversions
            if kind == "port":
                if name != f"scan_out[{chain}]":
                    raise CheckError(f"scan chains: chain {chain} ends at {name}")
                break
            if name in visited:
                raise CheckError(f"scan chains: {name} is reached twice")
            visited.add(name)
            output = "QN" if "QN" in netlist.pins[name] else "Q"
            if kind == "flop":
                flops += 1
            else:
                latches += 1
            # The output pin that the chain leaves by tells whether the cell inverts
            if output == "QN":
                inversions += 1
            net = netlist.output_net(name, output)
            last = name
        chains.append({"flops": flops, "latches": latches, "inverts": inversions % 2, "last": last})
    scan_flops = sum(1 for cell in netlist.cells.values() if cell.startswith("SDF"))
    on_chains = sum(chain["flops"] for chain in chains)
    if on_chains != scan_flops:
        raise CheckError(f"scan chains: {on_chains} of {scan_flops} scan flops are on the chains")
    return chains


def write_chain_header(chains, path):
    lengths = ", ".join(str(chain["flops"]) for chain in chains)
    inverts = ", ".join(str(chain["inverts"]) for chain in chains)
    path.write_text(
        "// Written by scripts/gate_sim.py from the netlist under test\n"
        f"localparam int CHAIN_COUNT = {len(chains)};\n"
        f"localparam int CHAIN_LENGTH [CHAIN_COUNT] = '{{{lengths}}};\n"
        f"localparam bit CHAIN_INVERTS [CHAIN_COUNT] = '{{{inverts}}};\n")


# Cell models: the kit's models at run time, with a copy for each threshold voltage

def cell_models(folder, netlist):
    kit = Path(os.environ["FLOW_HOME"]) / "platforms/asap7/verilog/stdcell"
    sources = sorted(kit.glob("asap7sc7p5t_*.v")) + [kit / "empty.v"]
    if len(sources) < 2 or not all(source.exists() for source in sources):
        raise CheckError(f"cell models: the kit's models are missing in {kit}")
    models_folder = folder / "cells"
    models_folder.mkdir(parents=True, exist_ok=True)
    files = []
    defined = set()
    for source in sources:
        text = source.read_text()
        for suffix in VT_SUFFIXES:
            copy = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{suffix}", text)
            target = models_folder / f"{source.stem}_{suffix}.v"
            target.write_text(copy)
            files.append(target)
            defined.update(re.findall(r"^\s*module\s+(\w+)", copy, re.M))
    for model in SRAM_MODELS:
        defined.update(re.findall(r"^\s*module\s+(\w+)", (ROOT / model).read_text(), re.M))
    # Taps, fill and decaps that the kit has no model for are connected to nothing, and get an empty one
    missing = set(netlist.cells.values()) - defined
    unconnected = {cell for cell in missing
                   if all(not netlist.pins[instance] for instance, used in netlist.cells.items() if used == cell)}
    if missing - unconnected:
        names = ", ".join(sorted(missing - unconnected)[:5])
        raise CheckError(f"cell models: none for {len(missing - unconnected)} cells of the netlist, such as {names}")
    if unconnected:
        stubs = models_folder / "unconnected_cells.v"
        stubs.write_text("".join(f"module {cell};\nendmodule\n" for cell in sorted(unconnected)))
        files.append(stubs)
    return files


# Run and verdict

def run(kind, netlist_path, folder, command, timeout):
    name = CHECK_NAMES[kind]
    folder.mkdir(parents=True, exist_ok=True)
    netlist_path = Path(netlist_path).resolve()
    if not netlist_path.exists():
        raise CheckError(f"no netlist {netlist_path}")
    netlist = Netlist(netlist_path)
    print(f"{name}: {len(netlist.cells)} instances in {netlist_path.name}")

    extra = []
    if kind == "scan":
        chains = walk_chains(netlist)
        lengths = [chain["flops"] for chain in chains]
        print(f"scan chains: {len(chains)} chains, {sum(lengths)} flops, {min(lengths)} to {max(lengths)} a chain, "
              f"{sum(chain['latches'] for chain in chains)} lockup latches, "
              f"{sum(chain['inverts'] for chain in chains)} chains invert")
        write_chain_header(chains, folder / "scan_chains.svh")
        extra = [f"+incdir+{folder}"]

    testbench, top = TESTBENCHES[kind]
    files = cell_models(folder, netlist)
    files += [ROOT / model for model in SRAM_MODELS] + [netlist_path, ROOT / testbench]
    file_list = folder / "files.f"
    file_list.write_text("\n".join(extra + [str(path) for path in files]) + "\n")

    arguments = [part.format(files=file_list, top=top) for part in shlex.split(command)]
    log_path = folder / "sim.log"
    try:
        with open(log_path, "w") as log:
            status = subprocess.run(arguments, stdout=log, stderr=subprocess.STDOUT, timeout=timeout,
                                    cwd=ROOT).returncode
    except subprocess.TimeoutExpired:
        raise CheckError(f"the simulation ran past {timeout} s, log in {log_path}")
    except OSError as error:
        raise CheckError(f"the simulator did not start: {error}")

    lines = log_path.read_text(errors="replace").splitlines()
    for line in lines:
        if re.match(r"(unknown at|chain \d+:|\S+ alone at)", line):
            print(line)
    verdicts = [line for line in lines if line.startswith(("PASS ", "FAIL "))]
    if status != 0 or len(verdicts) != 1:
        print("\n".join(lines[-10:]))
        raise CheckError(f"simulator exit {status} with {len(verdicts)} verdict lines, log in {log_path}")
    print(verdicts[0])

    # Name the last flop of each chain whose output stayed unknown, where the chains can be walked
    unknown_chains = sorted(set(int(index) for index in re.findall(r"scan_out\[(\d+)\]", verdicts[0])))
    if kind == "reset" and unknown_chains:
        try:
            chains = walk_chains(netlist)
        except CheckError as error:
            print(f"{error}, so the flops behind scan_out are not named")
        else:
            for chain in unknown_chains:
                print(f"scan_out[{chain}] comes from {chains[chain]['last']}")
    return verdicts[0].startswith("PASS ")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("kind", choices=sorted(CHECK_NAMES))
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--folder", required=True, help="run folder for models, file list and log")
    parser.add_argument("--command", default=os.environ.get("SIM_COMMAND", ""),
                        help="simulator command, with {files} and {top} filled in")
    parser.add_argument("--timeout", type=int, default=900)
    arguments = parser.parse_args()
    try:
        if not arguments.command:
            raise CheckError("no simulator command (SIM_COMMAND)")
        passed = run(arguments.kind, arguments.netlist, Path(arguments.folder).resolve(), arguments.command,
                     arguments.timeout)
    except CheckError as error:
        print(f"FAIL {CHECK_NAMES[arguments.kind]}: {error}")
        return 1
    except Exception as error:
        print(f"FAIL {CHECK_NAMES[arguments.kind]}: could not run: {type(error).__name__} {error}")
        return 1
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
