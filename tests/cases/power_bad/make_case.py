import json
import sys
from pathlib import Path

# The partition's VDD drop is raised to 2.5 % and the top's VSS drop is taken out.
link_run, top_run, target = (Path(name) for name in sys.argv[1:4])
for level, source, change in (("fde_link", link_run, "raise"), ("fde_top", top_run, "drop")):
    run = json.loads((source / "report.json").read_text())
    items = run["checks"]["ir"]["items"]
    if change == "raise":
        for item in items:
            if item["name"] == "drop/VDD":
                item["text"] = "2.5 % (at most 2), 30.0 mV at the case's own point"
    else:
        run["checks"]["ir"]["items"] = [item for item in items if item["name"] != "drop/VSS"]
    folder = target / level
    (folder / "ir").mkdir(parents=True, exist_ok=True)
    for rail in ("VDD", "VSS"):
        (folder / "ir" / f"{rail}.log").write_text("")
    (folder / "report.json").write_text(json.dumps(run))
