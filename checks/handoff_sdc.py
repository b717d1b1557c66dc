import re
import sys

TOLERANCE_NS = 0.001
HELPER_PROCS = ("at_mean_arrival", "mean_clock_arrival", "clock_arrival")
OBJECT_QUERIES = {"get_ports", "get_pins", "get_clocks", "get_cells", "get_nets", "get_lib_cells",
                  "get_lib_pins", "all_inputs", "all_outputs", "all_clocks", "all_registers", "list"}
PATH = re.compile(r"(^|[\s\"{\[])(/|~/|\.\./|\./)[\w.]|\b(build|constraints|flow|checks|signoff|tools|opt)/")


def read_slacks(path):
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if len(words) == 6 and words[0] == "SLACK" and words[2] == "setup" and words[4] == "hold":
                return {"setup": float(words[3]), "hold": float(words[5])}
    sys.exit(f"no SLACK line in {path}")


def unbraced(line):
    # Text inside braces is literal to Tcl, so names such as {u_a.q$_DFF_PP0_/CLK} are left out.
    depth = 0
    kept = []
    for character in line:
        if character == "{":
            depth += 1
        elif character == "}":
            depth = max(depth - 1, 0)
        elif depth == 0:
            kept.append(character)
    return "".join(kept)


if len(sys.argv) != 4:
    sys.exit("usage: handoff_sdc.py SDC COMMITTED_SLACK HANDOFF_SLACK")
sdc, committed_file, handoff_file = sys.argv[1:]
failures = 0


def judge(key, bad, detail):
    global failures
    print(f"{'FAIL' if bad else 'PASS'} {key}: {detail}")
    failures += bool(bad)


# CONTENT
with open(sdc) as stream:
    lines = [line.rstrip("\n") for line in stream]
code = [(number, line) for number, line in enumerate(lines, 1) if line.strip() and not line.lstrip().startswith("#")]

sources = [number for number, line in code if line.split()[0] in ("source", "include", "package")]
judge("content/source", sources, f"{len(sources)} lines read another file" + (f", first at line {sources[0]}" if sources else ""))

paths = [number for number, line in enumerate(lines, 1) if PATH.search(line)]
judge("content/paths", paths, f"{len(paths)} lines name a file path" + (f", first at line {paths[0]}" if paths else ""))

helpers = [number for number, line in code if any(name in line for name in HELPER_PROCS)]
judge("content/helper", helpers, f"{len(helpers)} lines call a helper proc" + (f", first at line {helpers[0]}" if helpers else ""))

variables = [number for number, line in code if "$" in unbraced(line)]
judge("content/variables", variables, f"{len(variables)} lines read a Tcl variable" + (f", first at line {variables[0]}" if variables else ""))

commands = set()
for number, line in code:
    commands.update(re.findall(r"\[\s*(\w+)", unbraced(line)))
others = sorted(commands - OBJECT_QUERIES)
judge("content/commands", others, "bracketed commands are object queries only" if not others else f"other commands: {' '.join(others)}")

# SLACK
# The committed constraints were timed where the file was written, and the file alone in a fresh
# session on the hand-off netlist and SPEF of the same corner.
checks = 5
committed = read_slacks(committed_file)
handoff = read_slacks(handoff_file)
for check in ("setup", "hold"):
    difference = handoff[check] - committed[check]
    checks += 1
    judge(f"slack/{check}", abs(difference) > TOLERANCE_NS,
          f"committed {committed[check]:.4f} ns, hand-off {handoff[check]:.4f} ns, difference {difference * 1000:+.1f} ps")

print(f"{checks - failures} passed, {failures} failed")
sys.exit(1 if failures else 0)
