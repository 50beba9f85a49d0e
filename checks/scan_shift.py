#!/usr/bin/env python3
import argparse
import os
import re
import signal
import subprocess
import sys
import time
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CELL_DIR = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
CELL_FILES = ["asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
              "asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_OA_RVT_TT_201020.v",
              "asap7sc7p5t_SEQ_RVT_TT_220101.v", "empty.v"]
OWN_CELLS = {"ICGx1_ASAP7_75t_R": ROOT / "tb/cells/ICGx1_ASAP7_75t_R.sv"}
MACRO_DIR = ROOT / "tb/macros"
WIDTH = 40
SCAN_FLOP = re.compile(r"^SDF[HL]x\w+_ASAP7_75t_(R|L|SL)$")
BUFFER = re.compile(r"^(BUFx\w+|HB\dxp67|CKBUFx\w+)_ASAP7_75t_(R|L|SL)$")
INVERTER = re.compile(r"^(INVx\w+|CKINVDCx\w+)_ASAP7_75t_(R|L|SL)$")
PATTERN_BITS = 128


class CheckError(Exception):
    pass


# NETLIST READER
TOKEN = re.compile(r"""
    \\(?P<escaped>\S+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<word>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<mark>[()\[\]{},.;:=\#])
  | (?P<space>\s+)
  | (?P<other>.)
""", re.X | re.S)
SIMPLE_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")


def tokenize(text, path):
    tokens = []
    line = 1
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        value = match.group(kind)
        if kind == "space" or kind == "comment":
            line += value.count("\n")
            continue
        if kind == "other":
            raise CheckError(f"{path}:{line}: unexpected character {value!r}")
        if kind == "escaped":
            value = value if SIMPLE_NAME.match(value) else "\\" + value
            kind = "word"
        tokens.append((kind, value, line))
    return tokens


class Netlist:
    def __init__(self, path):
        self.path = path
        self.name = None
        self.ports = {}        # name -> (direction, msb, lsb or None)
        self.vectors = {}      # name -> (msb, lsb)
        self.instances = []    # (master, name, {pin: [bits, msb first]})
        self.aliases = []      # (left bit, right bit) from assign
        self._read()

    def bits(self, name):
        if name in self.vectors:
            msb, lsb = self.vectors[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]

    def _read(self):
        text = Path(self.path).read_text()
        tokens = tokenize(text, self.path)
        self.tokens = tokens
        self.position = 0
        modules = 0
        while self.position < len(tokens):
            kind, value, line = self._next()
            if value != "module":
                raise CheckError(f"{self.path}:{line}: expected module, found {value!r}")
            modules += 1
            if modules > 1:
                raise CheckError(f"{self.path}:{line}: more than one module; a flat netlist is expected")
            self._module()
        if self.name is None:
            raise CheckError(f"{self.path}: no module")
        del self.tokens

    def _next(self):
        if self.position >= len(self.tokens):
            raise CheckError(f"{self.path}: unexpected end of file")
        token = self.tokens[self.position]
        self.position += 1
        return token

    def _peek(self):
        if self.position >= len(self.tokens):
            raise CheckError(f"{self.path}: unexpected end of file")
        return self.tokens[self.position][1]

    def _expect(self, value):
        kind, found, line = self._next()
        if found != value:
            raise CheckError(f"{self.path}:{line}: expected {value!r}, found {found!r}")

    def _range(self):
        self._expect("[")
        msb = int(self._next()[1])
        self._expect(":")
        lsb = int(self._next()[1])
        self._expect("]")
        return msb, lsb

    def _module(self):
        self.name = self._next()[1]
        if self._peek() == "(":
            while self._next()[1] != ")":
                pass
        self._expect(";")
        while True:
            kind, value, line = self._next()
            if value == "endmodule":
                return
            if value in ("input", "output", "inout", "wire"):
                self._declaration(value)
            elif value == "assign":
                self._assign()
            elif kind == "word":
                self._instance(value, line)
            else:
                raise CheckError(f"{self.path}:{line}: cannot read statement at {value!r}")

    def _declaration(self, keyword):
        span = None
        if self._peek() == "wire":
            self._next()
        if self._peek() == "[":
            span = self._range()
        while True:
            kind, name, line = self._next()
            if kind != "word":
                raise CheckError(f"{self.path}:{line}: bad declaration at {name!r}")
            if span:
                self.vectors[name] = span
            if keyword != "wire":
                self.ports[name] = (keyword, span)
            separator = self._next()[1]
            if separator == ";":
                return
            if separator != ",":
                raise CheckError(f"{self.path}:{line}: bad declaration at {separator!r}")

    def _expression(self):
        """Bits of a net expression, most significant first."""
        kind, value, line = self._next()
        if value == "{":
            bits = []
            while True:
                bits += self._expression()
                separator = self._next()[1]
                if separator == "}":
                    return bits
                if separator != ",":
                    raise CheckError(f"{self.path}:{line}: bad concatenation at {separator!r}")
        if kind == "number":
            match = re.match(r"(\d+)'[sS]?([bB])([01xXzZ_]+)$", value)
            if not match:
                raise CheckError(f"{self.path}:{line}: constant {value!r} not read")
            digits = match.group(3).replace("_", "").rjust(int(match.group(1)), "0")
            return [f"1'b{digit.lower()}" for digit in digits[-int(match.group(1)):]]
        if kind != "word":
            raise CheckError(f"{self.path}:{line}: bad net at {value!r}")
        if self._peek() == "[":
            self._next()
            first = int(self._next()[1])
            if self._peek() == ":":
                self._next()
                last = int(self._next()[1])
                self._expect("]")
                step = -1 if first >= last else 1
                return [f"{value}[{index}]" for index in range(first, last + step, step)]
            self._expect("]")
            return [f"{value}[{first}]"]
        return self.bits(value)

    def _assign(self):
        left = self._expression()
        self._expect("=")
        right = self._expression()
        self._expect(";")
        if len(left) != len(right):
            raise CheckError(f"{self.path}: assign of {len(right)} bits to {len(left)}")
        self.aliases += list(zip(left, right))

    def _instance(self, master, line):
        if self._peek() == "#":
            raise CheckError(f"{self.path}:{line}: parameters on {master} not read")
        name = self._next()[1]
        self._expect("(")
        pins = {}
        if self._peek() != ")":
            while True:
                self._expect(".")
                pin = self._next()[1]
                self._expect("(")
                pins[pin] = [] if self._peek() == ")" else self._expression()
                self._expect(")")
                separator = self._next()[1]
                if separator == ")":
                    break
                if separator != ",":
                    raise CheckError(f"{self.path}:{line}: bad pin list of {name}")
        else:
            self._next()
        self._expect(";")
        self.instances.append((master, name, pins))

    def port_bits(self, direction):
        result = []
        for name, (kind, span) in self.ports.items():
            if kind == direction:
                result += self.bits(name)
        return result


# CELL MODELS
MODULE_BLOCK = re.compile(r"^module\s+(\w+)\s*[(;].*?^endmodule\b", re.S | re.M)
PRIMITIVE_BLOCK = re.compile(r"^primitive\s+(\w+)\s*\(.*?^endprimitive\b", re.S | re.M)
ANSI_PORT = re.compile(r"^\s*(input|output|inout)\b[^;]*?(\w+)\s*,?\s*$", re.M)


def model_ports(text):
    """Pin directions of one model, in the old or the ANSI style."""
    directions = {}
    for keyword, names in re.findall(r"\b(input|output|inout)\b([^;()]*?)(?:;|,\s*$|\)\s*;)", text, re.M):
        names = re.sub(r"\b(logic|wire|reg)\b|\[[^\]]*\]", " ", names)
        for name in re.findall(r"[A-Za-z_]\w*", names):
            directions[name] = keyword
    return directions


def build_models(masters, work):
    """Write the cell models that the netlist uses and return every pin's direction.

    The kit's RVT models are renamed for the L and SL masters. Sequential
    outputs get 10 ps of delay, because with zero delay a flop whose clock
    comes through fewer buffers than its neighbour's could race it.
    """
    kit = {}
    primitives = {}
    for name in CELL_FILES:
        path = CELL_DIR / name
        if not path.is_file():
            raise CheckError(f"cell models not found: {path}")
        text = path.read_text()
        for match in MODULE_BLOCK.finditer(text):
            kit.setdefault(match.group(1), match.group(0))
        for match in PRIMITIVE_BLOCK.finditer(text):
            primitives.setdefault(match.group(1), match.group(0))
    own_files = []
    directions = {}
    blocks = []
    missing = []
    for master in sorted(masters):
        base = re.sub(r"_ASAP7_75t_(L|SL)$", "_ASAP7_75t_R", master)
        if base in OWN_CELLS:
            text = OWN_CELLS[base].read_text()
            if base == master:
                own_files.append(str(OWN_CELLS[base]))
            else:
                blocks.append(re.sub(rf"\bmodule\s+{base}\b", f"module {master}", text))
            directions[master] = model_ports(text)
        elif base in kit:
            text = re.sub(rf"^module\s+{base}\b", f"module {master}", kit[base], flags=re.M)
            if re.search(r"\b(altos_dff|altos_latch)", text):
                text = re.sub(r"^(\s*)buf\s*\((Q|QN)\s*,", r"\1buf #(0.01) (\2,", text, flags=re.M)
            blocks.append(text)
            directions[master] = model_ports(text)
        elif (MACRO_DIR / f"{master}.sv").is_file():
            path = MACRO_DIR / f"{master}.sv"
            own_files.append(str(path))
            directions[master] = model_ports(path.read_text())
        else:
            missing.append(master)
    if missing:
        raise CheckError("no model for " + ", ".join(missing))
    used = "\n".join(blocks)
    needed = [text for name, text in primitives.items() if re.search(rf"\b{name}\b", used)]
    library = Path(work) / "cells.v"
    library.write_text("`timescale 1ns/10ps\n\n" + "\n\n".join(needed) + "\n\n" + used + "\n")
    return [str(library)] + own_files, directions


# TRACE
class Connectivity:
    def __init__(self, netlist, directions, black_boxes):
        self.netlist = netlist
        parent = {}

        def find(bit):
            while parent.get(bit, bit) != bit:
                parent[bit] = parent.get(parent[bit], parent[bit])
                bit = parent[bit]
            return bit

        for left, right in netlist.aliases:
            parent[find(left)] = find(right)
        self.find = find
        self.loads = defaultdict(list)
        for index, (master, name, pins) in enumerate(netlist.instances):
            pin_directions = directions.get(master)
            for pin, bits in pins.items():
                if pin_directions is not None:
                    direction = pin_directions.get(pin)
                    if direction is None:
                        raise CheckError(f"{name}: {master} has no pin {pin}")
                else:
                    direction = black_boxes[master].get(pin, "input")
                for position, bit in enumerate(bits):
                    entry = (index, pin, len(bits) - 1 - position)
                    if direction == "input":
                        self.loads[find(bit)].append(entry)
        self.outputs = {}
        for bit in netlist.port_bits("output"):
            if bit.startswith("scan_out["):
                self.outputs.setdefault(find(bit), []).append(bit)

    def pin_net(self, index, pin, position=0):
        bits = self.netlist.instances[index][2].get(pin)
        if not bits:
            return None
        return self.find(bits[len(bits) - 1 - position])

    def ends(self, bit, wanted):
        """Scan inputs and scan outputs behind a net, through buffers and inverters.

        wanted(index, pin, position) tells whether a load ends the search.
        Returns (kind, target, inversions) tuples.
        """
        found = []
        seen = set()
        stack = [(self.find(bit), 0)]
        while stack:
            net, parity = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for port in self.outputs.get(net, []):
                found.append(("port", port, parity))
            for index, pin, position in self.loads[net]:
                master = self.netlist.instances[index][0]
                if wanted(index, pin, position):
                    found.append(("pin", (index, pin, position), parity))
                elif pin == "A" and (BUFFER.match(master) or INVERTER.match(master)):
                    output = self.pin_net(index, "Y")
                    if output is not None:
                        stack.append((output, parity ^ (1 if INVERTER.match(master) else 0)))
        return found


def read_settings(level):
    settings = (ROOT / "flow/settings" / f"{level}.tcl").read_text()
    values = {}
    for key in ("scan_chains", "scan_in_first"):
        match = re.search(rf"^set {key} (\d+)", settings, re.M)
        if not match:
            raise CheckError(f"flow/settings/{level}.tcl has no {key}")
        values[key] = int(match.group(1))
    return values["scan_chains"], values["scan_in_first"]


def trace_chains(netlist, connect, chains, first, partitions):
    """Length and inversion parity of each scan bit, and a list of faults."""
    faults = []
    result = {}
    instances = netlist.instances
    scan_flops = [index for index, entry in enumerate(instances) if SCAN_FLOP.match(entry[0])]
    owner = {}

    def is_scan_input(index, pin, position):
        master = instances[index][0]
        return (pin == "SI" and SCAN_FLOP.match(master)) or (index in partitions and pin == "scan_in")

    for bit in range(first, first + chains):
        net = f"scan_in[{bit}]"
        length = 0
        parity = 0
        members = []
        while True:
            ends = connect.ends(net, is_scan_input)
            if len(ends) != 1:
                where = instances[members[-1]][1] if members else "scan_in"
                if not ends:
                    faults.append(f"chain {bit}: broken after {where} (flop {length}), no scan input or scan_out follows")
                else:
                    names = [end[1] if end[0] == "port" else instances[end[1][0]][1] for end in ends[:4]]
                    faults.append(f"chain {bit}: forks after {where} (flop {length}) to {', '.join(names)}")
                break
            kind, target, inversions = ends[0]
            parity ^= inversions
            if kind == "port":
                if target != f"scan_out[{bit}]":
                    faults.append(f"chain {bit}: ends on {target}")
                else:
                    result[bit] = (length, parity)
                break
            index = target[0]
            if index in partitions:
                faults.append(f"chain {bit}: enters partition {instances[index][1]}")
                break
            if index in owner:
                faults.append(f"chain {bit}: loops back to {instances[index][1]} (already on chain {owner[index]})")
                break
            owner[index] = bit
            members.append(index)
            length += 1
            parity ^= 1
            outputs = instances[index][2].get("QN")
            if not outputs:
                faults.append(f"chain {bit}: {instances[index][1]} has no QN net")
                break
            net = outputs[0]

    stray = [instances[index][1] for index in scan_flops if index not in owner]
    if stray:
        faults.append(f"{len(stray)} scan flops on no chain, first {stray[0]}")
    for index in scan_flops:
        se = connect.pin_net(index, "SE")
        if se is None:
            faults.append(f"{instances[index][1]}: SE unconnected")
            break
    if result and not faults:
        total = len(scan_flops)
        shortest, longest = total // chains, -(-total // chains)
        for bit, (length, parity) in result.items():
            if not shortest <= length <= longest:
                faults.append(f"chain {bit}: {length} flops, where {total} flops in {chains} chains "
                              f"give {shortest} to {longest}")
    return result, faults


def trace_partitions(netlist, connect, partitions, partition_chains):
    """Scan pins of each partition, through the top: the chain's own inversions."""
    faults = []
    result = {}
    instances = netlist.instances
    for index in partitions:
        name = instances[index][1]
        match = re.search(r"(\d+)$", name)
        if not match:
            faults.append(f"{name}: partition without a number")
            continue
        number = int(match.group(1))
        for chain in range(partition_chains):
            bit = partition_chains * number + chain
            ends = connect.ends(f"scan_in[{bit}]", lambda i, pin, position: i == index and pin == "scan_in")
            if len(ends) != 1 or ends[0][0] != "pin" or ends[0][1][2] != chain:
                faults.append(f"scan_in[{bit}] does not reach {name}.scan_in[{chain}] alone")
                continue
            parity = ends[0][2]
            out = connect.pin_net(index, "scan_out", chain)
            ends = connect.ends(out, lambda i, pin, position: False) if out else []
            if len(ends) != 1 or ends[0][1] != f"scan_out[{bit}]":
                faults.append(f"{name}.scan_out[{chain}] does not reach scan_out[{bit}] alone")
                continue
            result[bit] = (number, chain, parity ^ ends[0][2])
    return result, faults


# SIMULATION
def write_dut(netlist, path, stubs):
    lines = ["module scan_shift_dut (",
             "  input  logic scan_clk,",
             "  input  logic scan_en,",
             "  input  logic scan_mode,",
             f"  input  logic [{WIDTH - 1}:0] scan_in,",
             f"  output wire  [{WIDTH - 1}:0] scan_out",
             ");", "", f"  {netlist.name} u_level ("]
    connections = []
    for name, (direction, span) in netlist.ports.items():
        width = abs(span[0] - span[1]) + 1 if span else 1
        if name in ("scan_in", "scan_out"):
            connections.append(f"    .{name}({name}[{width - 1}:0])")
        elif name in ("scan_clk", "scan_en", "scan_mode"):
            connections.append(f"    .{name}({name})")
        elif direction == "input":
            connections.append(f"    .{name}('0)")
        else:
            connections.append(f"    .{name}()")
    lines.append(",\n".join(connections))
    lines += ["  );", "", "endmodule", ""]
    Path(path).write_text("\n".join(lines) + stubs)


def write_partition_stub(netlist, partitions):
    """A stand-in for the partition: each chain is one plain flop on scan_clk."""
    pins = {}
    for index in partitions:
        for pin, bits in netlist.instances[index][2].items():
            pins[pin] = max(pins.get(pin, 0), len(bits))
    master = netlist.instances[partitions[0]][0]
    ports = []
    for pin, width in sorted(pins.items()):
        direction = "output" if pin == "scan_out" else "input"
        kind = "logic" if pin == "scan_out" else "wire"
        ports.append(f"  {direction} {kind} [{width - 1}:0] {pin}")
    return ("\n" + f"module {master} (\n" + ",\n".join(ports) + "\n);\n\n"
            "  always_ff @(posedge scan_clk) begin\n"
            "    scan_out <= scan_in;\n"
            "  end\n\nendmodule\n")


def run_simulation(files, top, plusargs, work, timeout, log_name):
    command = [str(ROOT / "tools/gatesim.sh"), top, str(work)] + files + plusargs
    log = Path(work) / log_name
    start = time.time()
    with open(log, "w") as handle:
        process = subprocess.Popen(command, stdout=handle, stderr=subprocess.STDOUT, cwd=ROOT,
                                   start_new_session=True)
        try:
            process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise CheckError(f"simulation timed out after {timeout} s (see {log})")
    return process.returncode, log.read_text(errors="replace"), time.time() - start


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a gate netlist and shift "
                                                 "patterns through them.")
    parser.add_argument("level")
    parser.add_argument("netlist")
    parser.add_argument("--work", help="scratch folder (default build/scan_shift/LEVEL)")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for the simulation")
    args = parser.parse_args()
    work = Path(args.work or ROOT / "build/scan_shift" / args.level).resolve()
    work.mkdir(parents=True, exist_ok=True)
    start = time.time()
    try:
        faults = check(args, work)
    except CheckError as error:
        print(f"scan_shift: {args.level}: {error}")
        faults = [str(error)]
    except (OSError, ValueError, IndexError, KeyError) as error:
        print(f"scan_shift: {args.level}: cannot run: {error!r}")
        faults = [repr(error)]
    print(f"scan_shift: {args.level}: {time.time() - start:.0f} s")
    if faults:
        print(f"SCAN SHIFT FAIL {args.level} ({len(faults)} faults)")
        return 1
    print(f"SCAN SHIFT PASS {args.level}")
    return 0


def check(args, work):
    if not Path(args.netlist).is_file():
        raise CheckError(f"no netlist at {args.netlist}")
    chains, first = read_settings(args.level)
    netlist = Netlist(args.netlist)
    if netlist.name != args.level:
        raise CheckError(f"netlist holds {netlist.name}, not {args.level}")
    print(f"scan_shift: {args.level}: read {len(netlist.instances)} instances from {args.netlist}")

    # Models for the cells, black boxes for the partitions
    masters = {entry[0] for entry in netlist.instances}
    partition_masters = {master for master in masters if master.startswith("ibuf_")}
    files, directions = build_models(masters - partition_masters, work)
    black_boxes = {}
    for master in partition_masters:
        black_boxes[master] = {"scan_out": "output"}
    partitions = [index for index, entry in enumerate(netlist.instances) if entry[0] in partition_masters]
    connect = Connectivity(netlist, directions, black_boxes)

    # Chains of the level, then the partitions' chains through it
    traced, faults = trace_chains(netlist, connect, chains, first, set(partitions))
    expected = {bit: (length, parity) for bit, (length, parity) in traced.items()}
    for bit in sorted(traced):
        length, parity = traced[bit]
        print(f"scan_shift: chain {bit}: {length} flops, {'odd' if parity else 'even'} inversions")
    stubs = ""
    if partitions:
        through, partition_faults = trace_partitions(netlist, connect, partitions, chains)
        faults += partition_faults
        numbers = sorted({number for number, chain, parity in through.values()})
        print(f"scan_shift: {len(through)} partition chains pass through the top "
              f"(partitions {', '.join(map(str, numbers))}), each one stand-in flop in the simulation")
        for bit, (number, chain, parity) in through.items():
            expected[bit] = (1, parity)
        stubs = write_partition_stub(netlist, partitions)
        if len(through) != len(partitions) * chains:
            faults.append(f"{len(through)} partition chains pass through, not {len(partitions) * chains}")
    for fault in faults:
        print(f"scan_shift: FAULT {fault}")
    if faults:
        return faults

    # Shift
    write_dut(netlist, work / "scan_shift_dut.sv", stubs)
    plusargs = [f"+chain{bit}={length},{parity}" for bit, (length, parity) in sorted(expected.items())]
    plusargs.append(f"+pattern_bits={PATTERN_BITS}")
    files = files + [str(Path(args.netlist).resolve()), str(work / "scan_shift_dut.sv"),
                     str(ROOT / "checks/scan_shift_tb.sv")]
    status, log, seconds = run_simulation(files, "scan_shift_tb", plusargs, work, args.timeout, "sim.log")
    print(f"scan_shift: simulation exit {status} in {seconds:.0f} s")
    results = re.findall(r"^SCAN (PASS|FAIL) chain (\d+)(.*)$", log, re.M)
    errors = re.findall(r"^SCAN ERROR.*$", log, re.M)
    for line in errors[:40]:
        print(f"scan_shift: {line}")
    for verdict, bit, rest in results:
        print(f"scan_shift: {verdict.lower()} chain {bit}{rest}")
    passed = {int(bit) for verdict, bit, rest in results if verdict == "PASS"}
    if status != 0:
        faults.append(f"simulator exit {status} (see {work / 'sim.log'})")
        print("\n".join(log.splitlines()[-20:]))
    if passed != set(expected) or errors:
        missing = sorted(set(expected) - passed)
        faults.append(f"chains not shifted cleanly: {missing}")
    if "SCAN DONE" not in log:
        faults.append("the bench did not finish")
    return faults


if __name__ == "__main__":
    sys.exit(main())
