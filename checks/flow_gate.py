import re
import sys
from pathlib import Path

GATES = {
    "wns_setup_ps": "negative setup slack",
    "wns_hold_ps": "negative hold slack",
    "unconstrained_endpoints": "unconstrained endpoints",
    "unmatched_constraints": "constraints that match nothing",
    "placement_errors": "illegal or overlapping instances",
    "unconnected_supply_pins": "supply pins on no supply net",
    "unrouted_nets": "unrouted nets",
    "router_violations": "router DRC violations",
    "overflow_edges": "global-route edges over capacity",
}


def pending_keys(path):
    keys = set()
    for line in Path(path).read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            keys.add(line.split()[0])
    return keys


def summary(level):
    path = Path("build") / level / "reports" / "summary.txt"
    if not path.is_file():
        raise SystemExit(f"{level}: {path} is missing, so the flow did not finish a stage")
    values = {}
    for line in path.read_text().splitlines():
        fields = line.split()
        if len(fields) != 2:
            raise SystemExit(f"{level}: unparsed line in {path}: {line!r}")
        values[fields[0]] = fields[1]
    return values


def main(levels):
    pending = pending_keys("signoff/pending") if Path("signoff/pending").is_file() else set()
    failures = []
    for level in levels:
        values = summary(level)
        stage = values.get("stage", "?")
        for gate, meaning in GATES.items():
            if gate not in values:
                if gate in ("unrouted_nets", "router_violations") and stage not in ("route", "eco"):
                    continue
                if gate == "overflow_edges" and stage != "groute":
                    continue
                failures.append(f"{level}: {gate} not reported at stage {stage}")
                continue
            if not re.fullmatch(r"-?\d+(\.\d+)?", values[gate]):
                failures.append(f"{level}: {gate} is not a number: {values[gate]}")
                continue
            number = float(values[gate])
            bad = number < 0 if gate.startswith("wns") else number > 0
            key = f"{level}.flow.{gate}"
            print(f"{level} {stage} {gate} {values[gate]}" + (" (pending)" if bad and key in pending else ""))
            if bad and key not in pending:
                failures.append(f"{level}: {meaning} at stage {stage} ({values[gate]}), not listed as {key}")
    for failure in failures:
        print("FAIL", failure)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
