import argparse
import pathlib
import re
import sys

parser = argparse.ArgumentParser(description="Write a copy of one RTL module with one expression changed.")
parser.add_argument("source", type=pathlib.Path)
parser.add_argument("target", type=pathlib.Path)
parser.add_argument("--module", required=True, help="new module name of the copy")
parser.add_argument("--line", type=int, required=True, help="line that holds the expression")
parser.add_argument("--old", required=True)
parser.add_argument("--new", required=True)
options = parser.parse_args()

lines = options.source.read_text().splitlines(keepends=True)
line = lines[options.line - 1]

# One match on the named line, so that a moved or reworded line stops the proof
if line.count(options.old) != 1:
    sys.exit(f"{options.source}:{options.line}: expected '{options.old}' once, found {line.count(options.old)} times")
lines[options.line - 1] = line.replace(options.old, options.new)

text = "".join(lines)
text, renamed = re.subn(r"^module\s+\w+", f"module {options.module}", text, count=1, flags=re.MULTILINE)
if renamed != 1:
    sys.exit(f"{options.source}: no module header")

options.target.parent.mkdir(parents=True, exist_ok=True)
options.target.write_text(text)
print(f"{options.target}: line {options.line}: {line.strip()} -> {lines[options.line - 1].strip()}")
