import json
import os
import re
import subprocess
import sys
import tempfile

import klayout.db as db

design = "vma"
views_dir, def_file = sys.argv[1:3]
corners = sys.argv[3].split()
openroad = os.environ.get("OPENROAD", "openroad -threads 2 -no_init -exit").split()
failures = []


def fail(message):
    print(f"check_views: FAIL {message}", flush=True)
    failures.append(message)


# a tool run that crashes or hangs fails like a view that can't be read
def run(what, command, environment=None, timeout=1800):
    try:
        result = subprocess.run(command, env=environment, capture_output=True, text=True, timeout=timeout)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(f"{what}: {error}")
        return None
    return result


# die of the routed layout, in um
die = None
with open(def_file) as handle:
    for line in handle:
        units = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
        if units:
            scale = int(units.group(1))
        area = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
        if area:
            die = [int(value) / scale for value in area.groups()]
            break
if die is None:
    print(f"check_views: FAIL no DIEAREA in {def_file}")
    sys.exit(1)
print(f"check_views: die {die[2] - die[0]} x {die[3] - die[1]} um from {def_file}")

# pins of the abstract, as {name: (direction, bits)}
pins = {}
with open(f"{views_dir}/{design}.lef") as handle:
    for name, direction in re.findall(r"^\s*PIN (\S+)\s*\n\s*DIRECTION (\w+)", handle.read(), re.M):
        base = re.sub(r"\[\d+\]$", "", name)
        bits = pins.get(base, (direction.lower(), 0))[1]
        pins[base] = (direction.lower(), bits + 1)

# GDS in KLayout, with vma the only top cell and its box the die
gds = f"{views_dir}/{design}.gds"
layout = db.Layout()
try:
    layout.read(gds)
except RuntimeError as error:
    fail(f"GDS: {error}")
else:
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [design]:
        fail(f"GDS: top cells {tops[:5]}, expected {design} alone")
    elif layout.cell(design).dbbox() != db.DBox(*die):
        fail(f"GDS: {design} spans {layout.cell(design).dbbox()}, the die is {db.DBox(*die)}")
    else:
        print(f"check_views: GDS read, {design} spans {layout.cell(design).dbbox()}, {layout.cells()} cells")

# each Liberty view in Yosys, whose ports must be the abstract's
with tempfile.TemporaryDirectory() as scratch:
    for corner in corners:
        library = f"{views_dir}/{design}_{corner}.lib"
        ports_file = f"{scratch}/{corner}.json"
        script = f"read_liberty -lib {library}; select -assert-mod-count 1 ={design}; write_json {ports_file}"
        result = run(f"Yosys Liberty {corner}", ["yosys", "-q", "-p", script])
        if result is None:
            continue
        if result.returncode != 0:
            fail(f"Yosys Liberty {corner}: {' '.join((result.stdout + result.stderr).split()[-12:])}")
            continue
        with open(ports_file) as handle:
            ports = json.load(handle)["modules"][design]["ports"]
        found = {name: (port["direction"], len(port["bits"])) for name, port in ports.items()}
        signal = {name: value for name, value in pins.items() if name not in ("VPWR", "VGND")}
        missing = sorted(set(signal) - set(found))
        extra = sorted(set(found) - set(pins))
        wrong = sorted(name for name in signal if name in found and found[name] != signal[name])
        if missing or extra or wrong:
            fail(f"Yosys Liberty {corner}: missing {missing[:5]}, not in the abstract {extra[:5]}, "
                 f"differing from it {wrong[:5]}")
        else:
            print(f"check_views: Yosys Liberty {corner} read, {len(found)} ports")

# abstract and Liberty in OpenROAD, then each mode's SDC on the netlist, the functional mode
# with the SPEF of every corner
environment = dict(os.environ, VIEWS_DIR=views_dir, DIE_UM=f"{die[2] - die[0]} {die[3] - die[1]}")
sessions = [("OpenROAD abstract and Liberty", {})]
sessions += [(f"OpenROAD {mode} SDC", {"READ_MODE": mode}) for mode in ("func", "shift")]
for what, settings in sessions:
    result = run(what, openroad + ["scripts/check_views.tcl"], dict(environment, **settings))
    if result is None:
        continue
    failed = False
    for line in result.stdout.splitlines():
        if line.startswith("check_views: FAIL") or line.startswith("Error"):
            fail(f"{what}: {line.removeprefix('check_views: FAIL ')}")
            failed = True
        elif line.startswith("check_views:") and not line.endswith(" failures"):
            print(line)
    if result.returncode != 0 and not failed:
        fail(f"{what}: exit {result.returncode}")

print(f"check_views: {len(failures)} failures")
sys.exit(1 if failures else 0)
