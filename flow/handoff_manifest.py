import hashlib
import os
import subprocess
import sys

NOTES = """\
The commit is that of the checkout when this manifest was written. Make builds a view again only
when its inputs change, so a view can date from an earlier commit, and with a dirty tree from files
that no commit holds.

The three SPEF files of a level come from one extraction of the final DEF with the kit's rules
(IHP_rcx_patterns.rules), which hold one nominal model. The typ file is that model as extracted.
The slow file is the maximum RC corner, with every ground and coupling capacitance times 1.12, and
the fast file the minimum RC corner, with every capacitance times 0.88. Resistance is nominal in
all three. These are the RC corners at which sign-off times the slow and fast corners. A comment
line below *DESIGN in each file names its corner.

The partition's LEF and Liberty files are the views that the top's layout and its sign-off read.
Every Liberty corner was written in a session of its own, from the functional constraints without
their driving cell. The top's models read the partition's model of the same corner.

Each SDC file holds the constraints of one mode at one corner, as sign-off times the final
database. The committed file was read in OpenROAD with that corner's Liberty and SPEF and the clock
tree propagated, and written back by write_sdc as plain SDC, with no file sourced, no variable and
no helper procedure. A port budget that counts from the mean clock arrival names, as its
-reference_pin, the clock pin of the register whose arrival is nearest that mean at the corner, so
the chip's timer adds that pin's propagated arrival. The register differs between corners, hence
one file per corner. The committed file's comments are not carried over. Read alone by OpenSTA
with this netlist and the SPEF of its corner, each file gave the worst setup and hold slack of the
committed constraints within 1 ps."""


def git(*arguments):
    result = subprocess.run(["git", *arguments], capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"git {' '.join(arguments)} failed: {result.stderr.strip()}")
    return result.stdout


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


folder = sys.argv[1]
names = sys.argv[2:]
manifest = os.path.join(folder, "manifest.txt")

if not names:
    sys.exit("no hand-off files named")

# FILES
rows = []
problems = []
for name in names:
    path = os.path.join(folder, name)
    if not os.path.isfile(path):
        problems.append(f"missing: {path}")
    elif os.path.getsize(path) == 0:
        problems.append(f"empty: {path}")
    else:
        rows.append((name, os.path.getsize(path), sha256(path)))

# A failed hand-off leaves no manifest behind, so that an earlier one is not taken for it.
if problems:
    if os.path.exists(manifest):
        os.remove(manifest)
    print("\n".join(problems))
    sys.exit(f"hand-off incomplete: {len(problems)} of {len(names)} files missing or empty, no manifest written")

# SOURCE
commit = git("rev-parse", "HEAD").strip()
changed = [line for line in git("status", "--porcelain").splitlines() if line.strip()]
state = f"dirty, {len(changed)} paths differ from the commit" if changed else "clean"

# MANIFEST
width = max(len(name) for name, _, _ in rows)
lines = [
    "Gijon-FDE hand-off",
    "",
    f"commit  {commit}",
    f"tree    {state}",
    "",
    NOTES,
    "",
    f"{'path':<{width}}  {'bytes':>10}  sha256",
]
lines += [f"{name:<{width}}  {size:>10}  {digest}" for name, size, digest in rows]
with open(manifest + ".tmp", "w") as stream:
    stream.write("\n".join(lines) + "\n")
os.replace(manifest + ".tmp", manifest)
print(f"{manifest}: {len(rows)} files, commit {commit[:12]}, tree {state}")
