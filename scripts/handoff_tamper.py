import argparse
import os
import re
import shutil
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--handoff", required=True)
parser.add_argument("--gds", required=True)
parser.add_argument("--map", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--openroad", default="openroad")
parser.add_argument("--sta", default="sta")
arguments = parser.parse_args()

# TAMPERED COPY
copy = os.path.join(arguments.out, "views")
shutil.rmtree(arguments.out, ignore_errors=True)
shutil.copytree(arguments.handoff, copy, symlinks=False)

# The setup arc of frame_strobe leaves the slow model.
path = os.path.join(copy, "ulr_rx_slow.lib")
text = open(path).read()
pin = re.search(r'pin\("frame_strobe"\) \{.*?\n    \}\n', text, re.S)
arc = re.search(r"\n      timing\(\) \{\n        related_pin : \"clk\";\n        timing_type : setup_rising;.*?\n      \}", pin.group(0), re.S)
if not arc:
    sys.exit("no setup arc of frame_strobe in the slow model")
text = text[:pin.start()] + pin.group(0).replace(arc.group(0), "") + text[pin.end():]
open(path, "w").write(text)

# The clk pin moves 0.48 um along the south edge.
path = os.path.join(copy, "ulr_rx.lef")
text = open(path).read()
pin = re.search(r"  PIN clk\n.*?\n  END clk\n", text, re.S)
rect = re.search(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", pin.group(0))
x1, y1, x2, y2 = (float(value) for value in rect.groups())
moved = pin.group(0).replace(rect.group(0), f"RECT  {x1 + 0.48:g} {y1:g} {x2 + 0.48:g} {y2:g} ;")
text = text.replace(pin.group(0), moved)
open(path, "w").write(text)

# READ-BACK
check = os.path.join(arguments.out, "check")
command = [sys.executable, "scripts/handoff_check.py", "--handoff", copy, "--gds", arguments.gds, "--map", arguments.map,
           "--out", check, "--corners", "slow", "--openroad", arguments.openroad, "--sta", arguments.sta]
result = subprocess.run(command, capture_output=True, text=True)
report = open(os.path.join(check, "report.txt")).read() if os.path.exists(os.path.join(check, "report.txt")) else ""
expected = ["the model has no setup arc of frame_strobe", "abstract pin clk on Metal2", "GDS pin shape clk on Metal2"]
missing = [text for text in expected if text not in report]
with open(os.path.join(arguments.out, "report.txt"), "w") as file:
    verdict = "PASS" if result.returncode == 1 and not missing else "FAIL"
    file.write(f"{verdict} the read-back failed on the tampered copy with exit code {result.returncode}\n")
    for text in missing:
        file.write(f"missing from its report: {text}\n")
    file.write("".join(line + "\n" for line in report.splitlines() if line.startswith("FAIL")))
print(open(os.path.join(arguments.out, "report.txt")).read(), end="")
sys.exit(0 if verdict == "PASS" else 1)
