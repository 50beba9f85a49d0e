#!/usr/bin/env python3
import argparse
import fnmatch
import json
import re
import sys
import time
from pathlib import Path

from scan_shift import ROOT, CheckError, Netlist, build_models, run_simulation

# Data buses and the payload fields of valid-qualified transfers, which are
# read only while their valid is high and may stay unknown until the first
# transfer. Every other output, each valid among them, is a control output.
DATA = {
    "ibuf_port": ["wr_data", "wr_check", "wr_block", "reg_rdata", "scan_out",
                  "hreq_vl", "hreq_oport", "hreq_blocks", "chain_block", "chain_vl", "chain_desc",
                  "pf_block", "pf_tag", "wk_first", "wk_bytes", "wk_vl"],
    "ibuf_top": ["xbar0_data", "xbar1_data", "xbar2_data", "xbar3_data", "ahb_rdata", "scan_out",
                 "xbar*_req_vl", "xbar*_req_oport", "xbar*_req_blocks"],
}
# Inputs that are not low when idle
IDLE_HIGH = {"ahb_ready"}
CHECK_CYCLES = 50
CONTROL_MAX = 1024


def clock_and_reset(name):
    """The bench signal that drives a clock or reset port, or None."""
    if name in ("core_clk", "hclk", "core_rst_n", "hresetn"):
        return name
    match = re.fullmatch(r"(rx_clk|rx_rst_n)(\d?)", name)
    if match:
        return f"{match.group(1)}[{match.group(2) or 0}]"
    return None


def write_dut(netlist, controls, path):
    lines = ["module xcheck_dut (",
             "  input  logic       core_clk,",
             "  input  logic [3:0] rx_clk,",
             "  input  logic       hclk,",
             "  input  logic       core_rst_n,",
             "  input  logic [3:0] rx_rst_n,",
             "  input  logic       hresetn,",
             f"  output wire  [{CONTROL_MAX - 1}:0] control",
             ");", ""]
    connections = []
    for name, (direction, span) in netlist.ports.items():
        width = abs(span[0] - span[1]) + 1 if span else 1
        if direction == "output":
            lines.append(f"  wire [{width - 1}:0] out_{name};")
            connections.append(f"    .{name}(out_{name})")
        elif clock_and_reset(name):
            connections.append(f"    .{name}({clock_and_reset(name)})")
        elif name in IDLE_HIGH:
            connections.append(f"    .{name}({{{width}{{1'b1}}}})")
        else:
            connections.append(f"    .{name}({width}'b0)")
    lines += ["", f"  {netlist.name} u_level ("]
    lines.append(",\n".join(connections))
    lines += ["  );", ""]
    for index, (name, bit) in enumerate(controls):
        lines.append(f"  assign control[{index}] = out_{name}[{bit}];")
    lines.append(f"  assign control[{CONTROL_MAX - 1}:{len(controls)}] = '0;")
    lines += ["", "endmodule", ""]
    Path(path).write_text("\n".join(lines))


def control_bits(netlist, level, waived):
    controls = []
    data = []
    for name, (direction, span) in netlist.ports.items():
        if direction != "output":
            continue
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in DATA[level] + waived):
            data.append(name)
            continue
        low = min(span) if span else 0
        width = abs(span[0] - span[1]) + 1 if span else 1
        controls += [(name, low + bit) for bit in range(width)]
    return controls, data


def check(args, work):
    if args.level not in DATA:
        raise CheckError(f"unknown level {args.level}")
    for path in [args.netlist] + ([args.partition] if args.partition else []):
        if not Path(path).is_file():
            raise CheckError(f"no netlist at {path}")
    netlist = Netlist(args.netlist)
    if netlist.name != args.level:
        raise CheckError(f"netlist holds {netlist.name}, not {args.level}")
    print(f"xcheck: {args.level}: read {len(netlist.instances)} instances from {args.netlist}")
    masters = {entry[0] for entry in netlist.instances}
    design_files = [str(Path(args.netlist).resolve())]

    # The partition under the top: its netlist, or else its RTL
    partition_masters = {master for master in masters if master.startswith("ibuf_")}
    if partition_masters - {"ibuf_port"}:
        raise CheckError(f"unexpected blocks {sorted(partition_masters)}")
    if partition_masters and args.partition:
        partition = Netlist(args.partition)
        if partition.name != "ibuf_port":
            raise CheckError(f"{args.partition} holds {partition.name}, not ibuf_port")
        masters |= {entry[0] for entry in partition.instances}
        design_files.append(str(Path(args.partition).resolve()))
        print(f"xcheck: partition netlist {args.partition}")
    elif partition_masters:
        design = json.loads((ROOT / "designs/ibuf_port.json").read_text())
        design_files += [str(ROOT / name) for name in design["files"]]
        masters.add("ICGx1_ASAP7_75t_R")
        print("xcheck: partition from its RTL (no --partition)")
    elif args.partition:
        raise CheckError("--partition given for a level without partitions")
    model_files, directions = build_models(masters - partition_masters, work)

    # Control outputs
    waived = [pattern for pattern in (args.data or "").split(",") if pattern]
    controls, data = control_bits(netlist, args.level, waived)
    for pattern in waived:
        if not any(fnmatch.fnmatchcase(name, pattern) for name in data):
            raise CheckError(f"--data {pattern} names no output")
    if len(controls) > CONTROL_MAX:
        raise CheckError(f"{len(controls)} control bits, more than the bench's {CONTROL_MAX}")
    names = sorted({name for name, bit in controls})
    print(f"xcheck: {len(controls)} control bits on {len(names)} ports: {' '.join(names)}")
    print(f"xcheck: data buses not checked: {' '.join(data)}")
    if waived:
        print(f"xcheck: taken as data by --data: {' '.join(waived)}")
    write_dut(netlist, controls, work / "xcheck_dut.sv")

    # Reset and run
    files = model_files + design_files + [str(work / "xcheck_dut.sv"), str(ROOT / "checks/xcheck_tb.sv")]
    plusargs = [f"+controls={len(controls)}", f"+check_cycles={CHECK_CYCLES}"]
    status, log, seconds = run_simulation(files, "xcheck_tb", plusargs, work, args.timeout, "sim.log")
    print(f"xcheck: simulation exit {status} in {seconds:.0f} s")
    faults = []
    unknown = re.findall(r"^XCHECK UNKNOWN bit (\d+) cycle (\d+) value (\S+) cycles (\d+)$", log, re.M)
    by_port = {}
    for index, cycle, value, count in unknown:
        name, bit = controls[int(index)]
        entry = by_port.setdefault(name, {"bits": [], "cycle": int(cycle), "values": set(), "count": 0})
        entry["bits"].append(bit)
        entry["cycle"] = min(entry["cycle"], int(cycle))
        entry["values"].add(value)
        entry["count"] = max(entry["count"], int(count))
    for name, entry in by_port.items():
        label = name + (f"[{','.join(map(str, sorted(entry['bits'], reverse=True)))}]" if netlist.ports[name][1] else "")
        values = "/".join(sorted(entry["values"]))
        faults.append(f"{label} is {values} from cycle {entry['cycle']} after reset "
                      f"(up to {entry['count']} of {CHECK_CYCLES} cycles)")
        print(f"xcheck: FAULT {faults[-1]}")
    done = re.search(r"^XCHECK DONE checked (\d+) bits over (\d+) cycles$", log, re.M)
    if status != 0:
        faults.append(f"simulator exit {status} (see {work / 'sim.log'})")
        print("\n".join(log.splitlines()[-20:]))
    if not done or int(done.group(1)) != len(controls) or int(done.group(2)) != CHECK_CYCLES:
        faults.append("the bench did not finish its cycles")
    return faults


def main():
    parser = argparse.ArgumentParser(description="Reset a gate netlist from X and look for unknown "
                                                 "control outputs.")
    parser.add_argument("level")
    parser.add_argument("netlist")
    parser.add_argument("--partition", help="the partition's netlist, under the top (default its RTL)")
    parser.add_argument("--data", help="more outputs to take as data, comma-separated patterns (printed)")
    parser.add_argument("--work", help="scratch folder (default build/xcheck/LEVEL)")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for the simulation")
    args = parser.parse_args()
    work = Path(args.work or ROOT / "build/xcheck" / args.level).resolve()
    work.mkdir(parents=True, exist_ok=True)
    start = time.time()
    try:
        faults = check(args, work)
    except CheckError as error:
        print(f"xcheck: {args.level}: {error}")
        faults = [str(error)]
    except (OSError, ValueError, IndexError, KeyError) as error:
        print(f"xcheck: {args.level}: cannot run: {error!r}")
        faults = [repr(error)]
    print(f"xcheck: {args.level}: {time.time() - start:.0f} s")
    if faults:
        print(f"XCHECK FAIL {args.level} ({len(faults)} faults)")
        return 1
    print(f"XCHECK PASS {args.level}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
