"""Workload drop of each rail from the sign-off report, for the IR check."""
import json
import re
import sys

report_path, result_path = sys.argv[1], sys.argv[2]


def fail(message):
    print(f"ir: FAIL, {message}")
    sys.exit(1)


try:
    with open(report_path) as report:
        report = json.load(report)
except (OSError, ValueError) as error:
    fail(f"cannot read {report_path}: {error}")

checks = report.get("checks")
if isinstance(checks, list):
    checks = {check.get("name"): check for check in checks}
if not isinstance(checks, dict) or "ir" not in checks or "power" not in checks:
    fail(f"no power and ir checks in {report_path}")
ir = checks["ir"]

drops = {}
for item in ir.get("items", []):
    match = re.fullmatch(r"drop/(VDD|VSS)", item.get("name", ""))
    if not match:
        continue
    text = re.match(r"([0-9.]+) % \(at most [0-9.]+\), ([0-9.]+) mV at (\S+) \(([0-9.-]+), ([0-9.-]+)\)",
                    item.get("text", ""))
    if not text:
        fail(f"unparsed ir item: {item}")
    drops[match.group(1)] = (float(text.group(2)), text.group(3), text.group(4), text.group(5))
if set(drops) != {"VDD", "VSS"}:
    fail(f"the ir check gives drops of {sorted(drops)}, not of VDD and VSS")

figures = report.get("figures", {})
power = figures.get("power_mw")
pads = figures.get("pad_power_mw")
if not isinstance(power, (int, float)) or not isinstance(pads, (int, float)):
    fail(f"no power_mw or pad_power_mw in {report_path}")

with open(result_path, "w") as result:
    result.write(
        f"power_mw {power} core_mw {power - pads} "
        f"drop_VDD_mv {drops['VDD'][0]} drop_VSS_mv {drops['VSS'][0]} "
        f"worst_VDD {{{drops['VDD'][0]} {drops['VDD'][1]} {drops['VDD'][2]} {drops['VDD'][3]}}} "
        f"worst_VSS {{{drops['VSS'][0]} {drops['VSS'][1]} {drops['VSS'][2]} {drops['VSS'][3]}}}\n")
for rail in ("VDD", "VSS"):
    print(f"ir: workload {rail} worst {drops[rail][0]:.2f} mV at {drops[rail][1]} (sign-off)")
print(f"ir: workload power {power:.2f} mW, {power - pads:.2f} mW without the pads (sign-off)")
