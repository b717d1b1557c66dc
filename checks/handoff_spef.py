import sys

# write_spef keeps six significant digits
TOLERANCE = 2e-4
SMALLEST_PF = 1e-3
SHOWN = 4


def read_spef(path):
    header = []
    names = {}
    totals = {}
    in_header = True
    in_map = False
    with open(path) as stream:
        for line in stream:
            if in_header:
                if line.startswith("*NAME_MAP"):
                    in_header = False
                    in_map = True
                    continue
                header.append(line.rstrip("\n"))
            elif in_map:
                if line.startswith("*") and not line.startswith("*NAME_MAP"):
                    words = line.split()
                    if len(words) == 2 and words[0][1:].isdigit():
                        names[words[0]] = words[1]
                        continue
                    in_map = False
                elif not line.strip():
                    continue
            if line.startswith("*D_NET"):
                words = line.split()
                totals[words[1]] = float(words[2])
    return header, names, totals


if len(sys.argv) != 5:
    sys.exit("usage: handoff_spef.py NOMINAL SCALED FACTOR LABEL")
nominal_file, scaled_file, factor, label = sys.argv[1], sys.argv[2], float(sys.argv[3]), sys.argv[4]
failures = 0
checks = 0


def judge(key, bad, detail):
    global failures, checks
    print(f"{'FAIL' if bad else 'PASS'} {key}: {detail}")
    failures += bool(bad)
    checks += 1


nominal_header, names, nominal = read_spef(nominal_file)
scaled_header, scaled_names, scaled = read_spef(scaled_file)

# HEADER
expected = f"// RC corner: {label},"
judge("header", not any(line.startswith(expected) for line in scaled_header),
      next((line for line in scaled_header if line.startswith("// RC corner")), "no RC corner line"))

# NETS
judge("nets", set(nominal) != set(scaled) or names != scaled_names,
      f"{len(scaled)} nets against {len(nominal)} nominal, name maps {'equal' if names == scaled_names else 'differ'}")

# TOTAL CAPACITANCE
compared = [net for net in nominal if net in scaled and nominal[net] >= SMALLEST_PF]
off = [net for net in compared if abs(scaled[net] / nominal[net] - factor) > TOLERANCE * factor]
ratios = [scaled[net] / nominal[net] for net in compared]
judge("ratio", not compared or off,
      f"{len(compared)} nets of {SMALLEST_PF} pF or more, ratio {min(ratios, default=0):.5f} to "
      f"{max(ratios, default=0):.5f} against {factor}, {len(off)} off")

largest = sorted(compared, key=lambda net: nominal[net], reverse=True)[:SHOWN]
for net in largest + off[:SHOWN]:
    print(f"  {names.get(net, net)}: nominal {nominal[net]:.6g} pF, {label} {scaled[net]:.6g} pF, "
          f"ratio {scaled[net] / nominal[net]:.5f}")

print(f"{checks - failures} passed, {failures} failed")
sys.exit(1 if failures else 0)
