import glob
import os
import re
import sys
from pathlib import Path

PLATFORM = Path(os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
MACROS = ("fakeram_256x128", "fakeram7_256x32", "fakeregfile_128x64", "ibuf_port")
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]

# TARGETS
UTILIZATION_MAX = 68.0
SLVT_MAX_PCT = 32.0
CHANNEL_MAX_UM = 12.0
TOP_LAYER = {"ibuf_port": "M6", "ibuf_top": "M7"}
# SRAMs are turned over (R180, MX), so that their read outputs face north.
# Partitions stand upright, so that one abstract serves all four.
MACRO_ORIENTS = {
    "fakeram_256x128": {"S", "FS"},
    "fakeram7_256x32": {"S", "FS"},
    "fakeregfile_128x64": {"S", "FS"},
    "ibuf_port": {"N"},
}
SCAN_CHAINS = 8
SIDES = {
    "ibuf_top": [
        (r"link\d_", "south"), (r"rx_clk\d$", "south"), (r"rx_rst_n\d$", "south"),
        (r"xbar\d_", "north"), (r"core_clk$", "north"), (r"scan_clk$", "north"),
        (r"ahb_", "west"), (r"hclk$", "west"), (r"hresetn$", "west"), (r"scan_(in|out|en|mode)", "west"),
    ],
    "ibuf_port": [
        (r"link_(valid|sop|eop|end|flow|oport|data)", "south"), (r"link_credit_", "south"), (r"rx_clk$", "south"),
        (r"(alloc|wr|chain|pf|wk|fr|hreq|grant|reg)_", "north"), (r"quota_charge", "north"), (r"core_clk$", "north"),
    ],
}


def cell_sizes():
    sizes = {}
    for lef in glob.glob(str(PLATFORM / "lef" / "*.lef")) + glob.glob("build/ibuf_port/views/*.lef"):
        name = None
        for line in Path(lef).read_text(errors="replace").splitlines():
            match = re.match(r"\s*MACRO\s+(\S+)", line)
            if match:
                name = match.group(1)
            match = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
            if match and name:
                sizes[name] = (float(match.group(1)), float(match.group(2)))
    return sizes


def read_def(path):
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    section = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    components = []
    for match in re.finditer(r"- (\S+) (\S+)(?: \+ SOURCE \w+)? \+ (PLACED|FIXED|UNPLACED)(?: \( (-?\d+) (-?\d+) \) (\w+))?", section):
        name, master, status, x, y, orient = match.groups()
        if status == "UNPLACED":
            components.append((name, master, None, None, None))
        else:
            components.append((name, master, float(x) / units, float(y) / units, orient))
    count = int(re.search(r"\nCOMPONENTS (\d+)", text).group(1))
    pins = {}
    section = text[text.index("\nPINS"):text.index("\nEND PINS")]
    for block in section.split("\n    - ")[1:]:
        name = block.split()[0]
        if "+ SPECIAL" in block:
            continue
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", block)
        layer = re.search(r"\+ LAYER (\w+)", block)
        pins[name] = (float(place.group(1)) / units if place else None, float(place.group(2)) / units if place else None,
                      layer.group(1) if layer else None)
    return die, components, count, pins


def side_of(x, y, die):
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def settings_layers(level):
    text = Path(f"flow/settings/{level}.tcl").read_text()
    found = re.search(r"set signal_layers (\S+)", text)
    return found.group(1) if found else None


def check(level, failures):
    path = Path("build") / level / "placed.def"
    if not path.is_file():
        failures.append(f"{level}: {path} is missing")
        return
    die, components, count, pins = read_def(path)
    if len(components) != count:
        failures.append(f"{level}: read {len(components)} of {count} components, unparsed lines")
        return
    sizes = cell_sizes()

    # UTILIZATION
    unknown = sorted({master for _, master, *_ in components if master not in sizes})
    if unknown:
        failures.append(f"{level}: no size for masters {unknown[:5]}")
        return
    core = (die[2] - die[0]) * (die[3] - die[1])
    if level == "ibuf_port":
        area = sum(sizes[master][0] * sizes[master][1] for _, master, *_ in components
                   if not master.startswith(("TAPCELL", "FILLER", "DECAP")))
        utilization = 100.0 * area / core
        print(f"{level} utilization_pct {utilization:.1f}")
        if utilization > UTILIZATION_MAX:
            failures.append(f"{level}: placed utilization {utilization:.1f}% over {UTILIZATION_MAX}%")

    # THRESHOLD FLAVOURS
    cells = [master for _, master, *_ in components if master.endswith(("_R", "_L", "_SL"))]
    slvt = 100.0 * sum(master.endswith("_SL") for master in cells) / max(len(cells), 1)
    print(f"{level} slvt_pct {slvt:.1f}")
    if slvt > SLVT_MAX_PCT:
        failures.append(f"{level}: SLVT cells are {slvt:.1f}% of the standard cells, over {SLVT_MAX_PCT}%")

    # PLACEMENT
    unplaced = [name for name, _, x, *_ in components if x is None]
    if unplaced:
        failures.append(f"{level}: {len(unplaced)} unplaced instances, such as {unplaced[0]}")

    # MACROS
    macros = [entry for entry in components if entry[1] in MACROS]
    for name, master, x, y, orient in macros:
        if orient not in MACRO_ORIENTS[master]:
            failures.append(f"{level}: macro {name} has orientation {orient}")
        width, height = sizes[master]
        if x < die[0] or y < die[1] or x + width > die[2] or y + height > die[3]:
            failures.append(f"{level}: macro {name} lies outside the die")
    print(f"{level} macros {len(macros)}")

    # CHANNELS BETWEEN PARTITIONS
    if level == "ibuf_top":
        ports = sorted((x, name, sizes[master][0]) for name, master, x, y, orient in components if master == "ibuf_port")
        if len(ports) != 4:
            failures.append(f"{level}: {len(ports)} partitions placed, not 4")
        for (x_a, name_a, width_a), (x_b, name_b, _) in zip(ports, ports[1:]):
            channel = x_b - (x_a + width_a)
            print(f"{level} channel {name_a}-{name_b} {channel:.2f}")
            if channel > CHANNEL_MAX_UM or channel < 0:
                failures.append(f"{level}: channel between {name_a} and {name_b} is {channel:.2f} um")

    # PIN SIDES AND LAYERS
    top_index = LAYER_ORDER.index(TOP_LAYER[level])
    for name, (x, y, layer) in pins.items():
        if x is None:
            failures.append(f"{level}: pin {name} is not placed")
            continue
        if layer in LAYER_ORDER and LAYER_ORDER.index(layer) > top_index:
            failures.append(f"{level}: pin {name} on {layer}, above {TOP_LAYER[level]}")
        bare = re.sub(r"\[\d+\]$", "", name)
        for pattern, side in SIDES[level]:
            if re.match(pattern, bare):
                actual = side_of(x, y, die)
                if actual != side:
                    failures.append(f"{level}: pin {name} on the {actual} edge, not {side}")
                break

    # ROUTING LAYERS
    layers = settings_layers(level)
    if layers is None or not layers.endswith(TOP_LAYER[level]):
        failures.append(f"{level}: signal layers in the flow settings are {layers}, not up to {TOP_LAYER[level]}")

    # SCAN
    flops = [master for _, master, *_ in components if re.match(r"(DFF|SDF)", master)]
    scan = [master for master in flops if master.startswith("SDF")]
    plain = [master for master in flops if master.startswith("DFFH")]
    print(f"{level} flops {len(flops)} scan {len(scan)} plain {len(plain)}")
    if plain:
        failures.append(f"{level}: {len(plain)} plain flops left unswapped")
    masters = {name: master for name, master, *_ in components}
    chains = trace_chains(path.read_text(), level, masters)
    covered = sum(chains.values())
    print(f"{level} scan chains {len(chains)} covering {covered} flops")
    if len(chains) != SCAN_CHAINS:
        failures.append(f"{level}: {len(chains)} complete scan chains, not {SCAN_CHAINS}")
    if covered < len(scan):
        failures.append(f"{level}: {len(scan) - covered} scan flops are on no chain")


def reach(net, loads, driver_net, masters):
    # Scan inputs and ports behind a net, through buffers and inverters.
    flops, ends, todo, depth = [], set(), [net], 0
    while todo and depth < 256:
        following = []
        for current in todo:
            for inst, pin in loads.get(current, []):
                if pin == "SI":
                    flops.append(inst)
                elif inst == "PIN":
                    ends.add((inst, pin))
                elif pin == "A" and re.match(r"(CK)?(BUF|INV)|HB", masters.get(inst, "")):
                    following.append(driver_net.get((inst, "Y")))
        todo = [item for item in following if item is not None]
        depth += 1
    return flops, ends


def trace_chains(text, level, masters):
    start = text.index("\nNETS")
    section = text[start:text.index("\nEND NETS", start)]
    driver_net = {}
    loads = {}
    for block in section.split("\n    - ")[1:]:
        net = block.split()[0]
        for inst, pin in re.findall(r"\( (\S+) (\S+) \)", block):
            if pin in ("QN", "Q", "Y") or inst == "PIN":
                driver_net[(inst, pin)] = net
            loads.setdefault(net, []).append((inst, pin))
    chains = {}
    first = 32 if level == "ibuf_top" else 0
    for chain in range(SCAN_CHAINS):
        net = driver_net.get(("PIN", f"scan_in[{first + chain}]"))
        length = 0
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            reached, ends = reach(net, loads, driver_net, masters)
            if ("PIN", f"scan_out[{first + chain}]") in ends:
                chains[chain] = length
                break
            if len(reached) != 1:
                break
            length += 1
            net = driver_net.get((reached[0], "QN"))
    return chains


def main(levels):
    failures = []
    for level in levels:
        check(level, failures)
    for failure in failures:
        print("FAIL", failure)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
