import argparse
import csv
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--handoff", required=True, help="folder of the hand-off views")
parser.add_argument("--gds", required=True, help="final GDS of the same revision")
parser.add_argument("--map", required=True, help="the platform's GDS layer map")
parser.add_argument("--out", required=True)
parser.add_argument("--corners", nargs="+", default=["slow", "fast", "typ"])
parser.add_argument("--openroad", default="openroad")
parser.add_argument("--sta", default="sta")
arguments = parser.parse_args()

DESIGN = "ulr_rx"
TIME_TOLERANCE = (0.02, 0.010)          # 2% or 10 ps, whichever is larger
CAPACITANCE_TOLERANCE = (0.02, 0.001)   # 2% or 1 fF, whichever is larger
METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
DENSITY = {name: (0.35, 0.60) for name in METALS[:5]}
DENSITY.update({"TopMetal1": (0.25, 0.70), "TopMetal2": (0.25, 0.70)})

os.makedirs(arguments.out, exist_ok=True)
lines = []
failures = []


def fail(message):
    failures.append(message)
    lines.append(f"FAIL {message}")


# TIMING RUNS
# Each corner runs in sessions of its own, the flat netlist in sta and the top in
# OpenROAD, so that no model sees another corner's libraries.
def run(name, command, corner):
    environment = dict(os.environ, CORNER=corner, HANDOFF_DIR=arguments.handoff, OUT_DIR=arguments.out)
    log = os.path.join(arguments.out, f"{name}_{corner}.log")
    with open(log, "w") as file:
        code = subprocess.run(command, stdout=file, stderr=subprocess.STDOUT, env=environment).returncode
    return name, corner, code, log


jobs = []
with ThreadPoolExecutor(max_workers=2 * len(arguments.corners)) as pool:
    for corner in arguments.corners:
        jobs.append(pool.submit(run, "flat", [arguments.sta, "-no_init", "-exit", "scripts/handoff_flat.tcl"], corner))
        jobs.append(pool.submit(run, "top", [arguments.openroad, "-no_init", "-exit", "scripts/handoff_top.tcl"], corner))
    results = [job.result() for job in jobs]
for name, corner, code, log in results:
    if code != 0:
        with open(log) as file:
            tail = [line.rstrip() for line in file if line.startswith(("FAIL", "Error"))][-5:]
        fail(f"{name} session at the {corner} corner stopped (see {log})")
        lines.extend(f"  {line}" for line in tail)


# PINS OF MODEL AND ABSTRACT
def lef_contents(path):
    size = None
    pins = {}
    obstructions = []
    section = None
    layer = None
    in_macro = False
    for line in open(path):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO" and words[1] == DESIGN:
            in_macro = True
        elif not in_macro:
            continue
        elif words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            section = words[1]
            pins[section] = ["SIGNAL", []]
        elif words[0] == "OBS":
            section = "OBS"
        elif words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
        elif words[0] == "END" and section == "OBS":
            section = None
        elif words[0] == "END" and len(words) > 1 and words[1] == DESIGN:
            break
        elif words[0] == "USE" and section in pins:
            pins[section][0] = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT" and section == "OBS":
            obstructions.append((layer, tuple(float(value) for value in words[1:5])))
        elif words[0] == "RECT" and section in pins:
            pins[section][1].append((layer, tuple(round(float(value), 3) for value in words[1:5])))
    if size is None or not pins:
        raise SystemExit(f"{path} has no macro {DESIGN} with a size and pins")
    return size, pins, obstructions


size, pins, obstructions = lef_contents(os.path.join(arguments.handoff, f"{DESIGN}.lef"))
for corner in arguments.corners:
    for view in (f"{DESIGN}_{corner}.lib", f"{DESIGN}_{corner}_min.lib"):
        text = open(os.path.join(arguments.handoff, view)).read()
        model_pins = set(re.findall(r'\bpin\("([^"]+)"\)', text))
        for name in sorted(set(pins) - model_pins):
            fail(f"{name} is in the abstract but not in {view}")
        for name in sorted(model_pins - set(pins)):
            fail(f"{name} is in {view} but not in the abstract")


# MODEL AGAINST LAYOUT
def figures(path):
    with open(path) as file:
        return {(row["port"], row["figure"], row["clock"]): float(row["value"]) for row in csv.DictReader(file)}


lines.append("")
lines.append("model against routed netlist, worst difference (model less netlist)")
lines.append(f"{'corner':<6} {'figure':<12} {'arcs':>5} {'difference':>11}  port")
for corner in arguments.corners:
    flat_file = os.path.join(arguments.out, f"flat_{corner}.csv")
    model_file = os.path.join(arguments.out, f"model_{corner}.csv")
    if not (os.path.exists(flat_file) and os.path.exists(model_file)):
        fail(f"figures of the {corner} corner are missing")
        continue
    flat = figures(flat_file)
    model = figures(model_file)
    if not flat or not model:
        fail(f"figures of the {corner} corner are empty")
        continue
    for key in sorted(set(flat) - set(model)):
        fail(f"{corner}: the model has no {key[1]} arc of {key[0]} against {key[2] or 'its pin'}")
    for key in sorted(set(model) - set(flat)):
        fail(f"{corner}: the model has a {key[1]} arc of {key[0]} against {key[2] or 'its pin'} that the netlist lacks")
    worst = {}
    for key in sorted(set(flat) & set(model)):
        difference = model[key] - flat[key]
        relative, floor = CAPACITANCE_TOLERANCE if key[1] == "capacitance" else TIME_TOLERANCE
        limit = max(relative * abs(flat[key]), floor)
        unit = "pF" if key[1] == "capacitance" else "ns"
        if abs(difference) > limit:
            fail(f"{corner}: {key[0]} {key[1]} {key[2]} is {model[key]:.4f} {unit} in the model and {flat[key]:.4f} in the netlist")
        count, largest, port = worst.get(key[1], (0, 0.0, ""))
        if abs(difference) >= abs(largest):
            largest, port = difference, key[0]
        worst[key[1]] = (count + 1, largest, port)
    for figure in ("setup", "hold", "output_max", "output_min", "capacitance"):
        count, largest, port = worst.get(figure, (0, 0.0, "none"))
        unit = "pF" if figure == "capacitance" else "ns"
        lines.append(f"{corner:<6} {figure:<12} {count:>5} {largest:>+8.4f} {unit}  {port}")


# ABSTRACT AGAINST LAYOUT
layout = db.Layout()
layout.read(arguments.gds)
top = layout.cell(DESIGN)
if top is None:
    raise SystemExit(f"{arguments.gds} has no cell {DESIGN}")
dbu = layout.dbu

layers = {}
labels = {}
for line in open(arguments.map):
    fields = line.split()
    if len(fields) != 4 or line.startswith("#"):
        continue
    name, purposes, number, datatype = fields
    if name == "NAME" and purposes.endswith("/PIN"):
        labels[purposes.split("/")[0]] = (int(number), int(datatype))
    elif purposes.startswith("NET"):
        layers.setdefault(name, {})["drawing"] = (int(number), int(datatype))
    elif purposes == "PIN,LEFPIN":
        layers.setdefault(name, {})["pin"] = (int(number), int(datatype))
    elif purposes == "FILL":
        layers.setdefault(name, {})["fill"] = (int(number), int(datatype))


def layer_index(pair):
    index = layout.find_layer(*pair)
    return index


def box_key(box):
    return tuple(round(value, 3) for value in (box.left, box.bottom, box.right, box.top))


# Pin shapes and their labels in the top cell. The GDS labels each supply net once, so
# a supply stripe without a label is matched by its layer and box alone.
gds_pins = set()
unlabelled = set()
for name in METALS:
    if name not in layers or "pin" not in layers[name]:
        continue
    pin_index = layer_index(layers[name]["pin"])
    label_index = layer_index(labels[name]) if name in labels else None
    if pin_index is None:
        continue
    texts = []
    if label_index is not None:
        for shape in top.shapes(label_index).each():
            if shape.is_text():
                texts.append((shape.text.string, shape.dtext.x, shape.dtext.y))
    for shape in top.shapes(pin_index).each():
        box = shape.dbbox()
        names = {text for text, x, y in texts if box.left <= x <= box.right and box.bottom <= y <= box.top}
        if len(names) > 1:
            fail(f"pin shape {box} on {name} in the GDS carries labels {sorted(names)}")
        elif names:
            gds_pins.add((names.pop(), name, box_key(box)))
        else:
            unlabelled.add((name, box_key(box)))

lef_pins = set()
supplies = set()
for name, (use, rects) in pins.items():
    if not rects:
        fail(f"{name} has no shape in the abstract")
    for layer, rect in rects:
        lef_pins.add((name, layer, rect))
        if use in ("POWER", "GROUND"):
            supplies.add((layer, rect))
for key in sorted(lef_pins - gds_pins):
    if key[1:] in supplies and key[1:] in unlabelled:
        continue
    fail(f"abstract pin {key[0]} on {key[1]} at {key[2]} has no such pin shape in the GDS")
for key in sorted(gds_pins - lef_pins):
    fail(f"GDS pin shape {key[0]} on {key[1]} at {key[2]} is not in the abstract")
for key in sorted(unlabelled - supplies):
    fail(f"GDS pin shape on {key[0]} at {key[1]} has no label and is no supply pin of the abstract")
labelled_supplies = len({key[1:] for key in gds_pins} & supplies)
lines.append("")
lines.append(f"pins: {len(lef_pins)} rectangles in the abstract, {len(gds_pins)} labelled pin shapes and "
             f"{len(unlabelled)} unlabelled supply shapes in the GDS ({labelled_supplies} supply shapes labelled)")

boundary = top.dbbox()
if (round(boundary.width(), 3), round(boundary.height(), 3)) != size or (boundary.left, boundary.bottom) != (0, 0):
    fail(f"the abstract is {size[0]} x {size[1]} um, the GDS outline {boundary}")

# Every metal that holds shapes is covered by the abstract's obstructions and pins.
lines.append("")
lines.append("metal in the GDS against the abstract, and density over the outline")
lines.append(f"{'layer':<10} {'covered':<8} {'density':>8}  kit's global range")
outline_area = size[0] * size[1]
for name in METALS:
    drawing = layer_index(layers[name]["drawing"]) if name in layers else None
    if drawing is None:
        lines.append(f"{name:<10} {'empty':<8} {0:>7.1%}  {DENSITY[name][0]:.0%} to {DENSITY[name][1]:.0%}")
        continue
    cover = db.Region()
    for layer, rect in obstructions:
        if layer == name:
            cover.insert(db.DBox(*rect).to_itype(dbu))
    for pin_name, layer, rect in lef_pins:
        if layer == name:
            cover.insert(db.DBox(*rect).to_itype(dbu))
    shapes = db.Region(top.begin_shapes_rec(drawing))
    for purpose in ("pin", "fill"):
        if purpose in layers[name] and layer_index(layers[name][purpose]) is not None:
            shapes += db.Region(top.begin_shapes_rec(layer_index(layers[name][purpose])))
    outside = db.Region(shapes.bbox()) - cover
    if not outside.is_empty():
        outside = shapes - cover
    covered = "yes" if outside.is_empty() else "no"
    if not outside.is_empty():
        fail(f"{outside.area() * dbu * dbu:.2f} um2 of {name} lies outside the abstract's obstructions and pins")
    density = shapes.area() * dbu * dbu / outline_area
    low, high = DENSITY[name]
    lines.append(f"{name:<10} {covered:<8} {density:>7.1%}  {low:.0%} to {high:.0%}")
fill = [name for name in METALS if "fill" in layers.get(name, {}) and layer_index(layers[name]["fill"]) is not None
        and not top.dbbox_per_layer(layer_index(layers[name]["fill"])).empty()]
lines.append(f"metal fill in the GDS: {', '.join(fill) if fill else 'none'}")

# REPORT
verdict = "FAIL" if failures else "PASS"
summary = f"{verdict} hand-off read-back of {arguments.handoff}: {len(failures)} failures"
with open(os.path.join(arguments.out, "report.txt"), "w") as file:
    file.write("\n".join([summary] + lines) + "\n")
print(summary)
for line in lines:
    print(line)
sys.exit(1 if failures else 0)
