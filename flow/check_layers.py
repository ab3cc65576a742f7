"""Signal wires on Metal1 to Metal5, and port pins above them only on bond pads."""
import re
import sys

SIGNAL_LAYERS = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5"}
BOND_PAD_SIZE = 70.0

def_path = sys.argv[1]
try:
    text = open(def_path).read()
except OSError as error:
    print(f"layers: FAIL, cannot read {def_path}: {error}")
    sys.exit(1)

units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
pins = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
if not (units and nets and pins and components):
    print(f"layers: FAIL, {def_path} lacks UNITS, NETS, PINS or COMPONENTS")
    sys.exit(1)
dbu = float(units.group(1))
failures = []

# wires and vias of every signal net
routed = 0
for statement in nets.group(1).split(";"):
    name = re.match(r"\s*-\s+(\S+)", statement)
    if not name:
        continue
    layers = set(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", statement))
    if not layers:
        continue
    routed += 1
    vias = {via for via in re.findall(r"\)\s+(\S+)", statement) if not via.startswith(("(", "RECT", "NEW", "+"))}
    high = sorted((layers - SIGNAL_LAYERS) | {via for via in vias if via.startswith("TopVia")})
    if high:
        failures.append(f"{name.group(1)} is routed on {', '.join(high)}")
if routed == 0:
    print(f"layers: FAIL, no routed signal net in {def_path}")
    sys.exit(1)

# bond pads, which the LEF makes 70 um square about their origin corner
pads = []
for match in re.finditer(r"-\s+(\S+)\s+bondpad_\S+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", components.group(1), re.S):
    pads.append((float(match.group(2)) / dbu, float(match.group(3)) / dbu))
if not pads:
    print(f"layers: FAIL, no bond pad in {def_path}")
    sys.exit(1)

# port pins above Metal5 must sit on a bond pad
pad_pins = 0
for statement in pins.group(1).split(";"):
    name = re.match(r"\s*-\s+(\S+)", statement)
    if not name or "USE POWER" in statement or "USE GROUND" in statement:
        continue
    for layer, x0, y0, x1, y1, px, py in re.findall(
            r"LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\).*?(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
            statement, re.S):
        if layer in SIGNAL_LAYERS:
            continue
        x = float(px) / dbu + (float(x0) + float(x1)) / 2 / dbu
        y = float(py) / dbu + (float(y0) + float(y1)) / 2 / dbu
        if any(pad_x <= x <= pad_x + BOND_PAD_SIZE and pad_y <= y <= pad_y + BOND_PAD_SIZE for pad_x, pad_y in pads):
            pad_pins += 1
        else:
            failures.append(f"port {name.group(1)} has a pin on {layer} at ({x:.1f}, {y:.1f}) off every bond pad")

for failure in failures:
    print(f"layers: FAIL {failure}")
print(f"layers: {routed} routed signal nets, {pad_pins} port pins above Metal5 on bond pads")
if failures:
    print(f"layers: FAIL, {len(failures)} faults")
    sys.exit(1)
print("layers: pass")
