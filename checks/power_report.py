import argparse
import json
import re
import sys
import tomllib
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--link", required=True, help="sign-off output folder of the partition")
parser.add_argument("--top", required=True, help="sign-off output folder of the top")
parser.add_argument("--limits", default="signoff", help="folder of the limits files")
parser.add_argument("--report", required=True)
args = parser.parse_args()

passed = 0
failed = 0


def result(item, ok, detail):
    global passed, failed
    print(f"{'PASS' if ok else 'FAIL'} {item}: {detail}")
    if ok:
        passed += 1
    else:
        failed += 1


# INPUTS
levels = {"fde_link": Path(args.link), "fde_top": Path(args.top)}
runs = {}
limits = {}
for level, folder in levels.items():
    try:
        runs[level] = json.loads((folder / "report.json").read_text())
    except (OSError, ValueError) as error:
        result(f"power-{level}", False, f"cannot read {folder / 'report.json'}: {error}")
    try:
        limits[level] = tomllib.loads((Path(args.limits) / f"{level}.limits.toml").read_text())["limits"]["ir_drop_pct"]
    except (OSError, KeyError, ValueError) as error:
        result(f"ir-{level}", False, f"no ir_drop_pct limit for {level}: {error}")

# POWER
# The workload's power as the sign-off run gives it. The top counts each partition with the
# power of a partition run, which is named in the run's notes.
power_figures = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
                 "clock_power_mw", "macro_power_mw", "workload_ns"]
power_rows = []
notes = []
for level, run in runs.items():
    check = run.get("checks", {}).get("power", {})
    figures = check.get("figures", {})
    values = [figures.get(name, {}).get("value") for name in power_figures]
    missing = [name for name, value in zip(power_figures, values) if value is None]
    workload = ""
    for item in check.get("items", []):
        if item.get("name") == "total":
            workload = item.get("text", "")
    result(f"power-{level}", not missing and check.get("status") == "pass",
           f"{check.get('status', 'not run')}, {workload or 'no total'}" + (f", missing {missing}" if missing else ""))
    power_rows.append([level] + values)
    if not missing and values[0] - sum(values[1:4]) > 0.01:
        notes.append(f"{level}: internal, switching and leakage come to {sum(values[1:4]):.2f} mW, and the other "
                     f"{values[0] - sum(values[1:4]):.2f} mW of the total are the hardened blocks as counted")
    for note in check.get("notes", []):
        notes.append(f"{level}: {note}")
        counted = re.search(r"fde_link counts with the ([0-9.]+) mW", note)
        link_power = runs.get("fde_link", {}).get("checks", {}).get("power", {}).get("figures", {}).get("power_mw", {})
        if counted and link_power.get("value") is not None:
            if abs(float(counted.group(1)) - link_power["value"]) > 0.01:
                notes.append(f"{level}: the partition run read here gives {link_power['value']:.2f} mW, "
                             f"not the {counted.group(1)} mW that the top counted")

# IR DROP
# One row per rail, each against its level's share. The rails are those that the run analysed.
ir_rows = {}
for level, run in runs.items():
    check = run.get("checks", {}).get("ir", {})
    rails = sorted(path.stem for path in (levels[level] / "ir").glob("*.log"))
    items = {item.get("name"): item.get("text", "") for item in check.get("items", [])}
    if not rails:
        result(f"ir-{level}", False, f"no rail logs in {levels[level] / 'ir'}")
    for rail in rails:
        match = re.match(r"([0-9.]+) % \(at most [0-9.]+\), ([0-9.]+) mV", items.get(f"drop/{rail}", ""))
        if not match or level not in limits:
            result(f"ir-{level}-{rail}", False, f"no drop figure for {rail} in {levels[level] / 'report.json'}")
            continue
        drop = float(match.group(1))
        result(f"ir-{level}-{rail}", drop <= limits[level], f"{drop:.3f} %, limit {limits[level]:.1f} %")
        ir_rows.setdefault(rail, {})[level] = (drop, float(match.group(2)))

for rail, found in ir_rows.items():
    if len(found) == len(levels) and len(limits) == len(levels):
        total = sum(drop for drop, volts in found.values())
        budget = sum(limits.values())
        result(f"ir-{rail}", total <= budget, f"{total:.3f} % over both levels, limit {budget:.1f} %")

# REPORT
lines = ["Workload power and static IR drop, from the sign-off runs in "
         f"{args.link} and {args.top}", ""]
lines.append(f"{'level':<9} {'total':>8} {'internal':>9} {'switching':>10} {'leakage':>8} {'clock':>8} "
             f"{'macros':>8} {'workload':>10}")
lines.append(f"{'':<9} {'(mW)':>8} {'(mW)':>9} {'(mW)':>10} {'(mW)':>8} {'(mW)':>8} {'(mW)':>8} {'(us)':>10}")
for row in power_rows:
    level, *values = row
    text = [f"{value:.3f}" if value is not None else "-" for value in values[:-1]]
    workload = f"{values[-1] / 1000:.2f}" if values[-1] is not None else "-"
    lines.append(f"{level:<9} {text[0]:>8} {text[1]:>9} {text[2]:>10} {text[3]:>8} {text[4]:>8} {text[5]:>8} "
                 f"{workload:>10}")
lines += [""] + notes + ["", f"{'rail':<5} {'level':<9} {'drop (%)':>9} {'drop (mV)':>10} {'limit (%)':>10}"]
for rail, found in sorted(ir_rows.items()):
    for level, (drop, volts) in found.items():
        lines.append(f"{rail:<5} {level:<9} {drop:>9.3f} {volts:>10.2f} {limits.get(level, 0):>10.1f}")
    if len(found) == len(levels):
        lines.append(f"{rail:<5} {'both':<9} {sum(d for d, v in found.values()):>9.3f} "
                     f"{sum(v for d, v in found.values()):>10.2f} {sum(limits.values()):>10.1f}")
Path(args.report).parent.mkdir(parents=True, exist_ok=True)
Path(args.report).write_text("\n".join(lines) + "\n")
print(f"report in {args.report}")

print(f"{passed} passed, {failed} failed")
sys.exit(1 if failed or not passed else 0)
