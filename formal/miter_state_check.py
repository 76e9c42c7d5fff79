import argparse
import json
import subprocess
import sys
import tempfile

parser = argparse.ArgumentParser(description="Check that a miter's state probes cover every register and latch of each copy.")
parser.add_argument("model", help="the sby task's model/design.il")
parser.add_argument("--top", required=True)
parser.add_argument("--copy", action="append", required=True, metavar="INSTANCE=PROBE[,PROBE]",
                    help="instance of one copy and the harness wires that its registers are tied to")
options = parser.parse_args()

STATE_CELLS = ("$dff", "$dffe", "$adff", "$adffe", "$sdff", "$sdffe", "$sdffce", "$aldff", "$aldffe",
               "$dffsr", "$dffsre", "$dlatch", "$adlatch", "$dlatchsr", "$ff")

# NETLIST
# write_json numbers each bit once across aliases, so a probe tied to a register
# shares that register's bit numbers.
with tempfile.NamedTemporaryFile(suffix=".json") as netlist:
    subprocess.run(["yosys", "-q", "-p", f"read_rtlil {options.model}; write_json {netlist.name}"], check=True)
    module = json.load(open(netlist.name))["modules"][options.top]

# COVERAGE
failed = False
for copy in options.copy:
    instance, probes = copy.split("=")
    probe_bits = set()
    for probe in probes.split(","):
        probe_bits |= set(module["netnames"][probe]["bits"])
    missing = {}
    state_bits = 0
    for name, cell in module["cells"].items():
        if cell["type"] not in STATE_CELLS or f"{instance}." not in name:
            continue
        for bit in cell["connections"]["Q"]:
            if isinstance(bit, str):
                continue
            state_bits += 1
            if bit not in probe_bits:
                wires = sorted(net for net, entry in module["netnames"].items()
                               if bit in entry["bits"] and net.startswith(f"{instance}."))
                label = wires[0] if wires else name
                missing[label] = missing.get(label, 0) + 1
    for label, count in sorted(missing.items()):
        print(f"{options.model}: {count} state bits of {label} are not in {probes}")
    print(f"{instance}: {state_bits} state bits, {state_bits - sum(missing.values())} in {probes}")
    failed |= bool(missing) or state_bits == 0

sys.exit(1 if failed else 0)
