import shutil
import sys
from pathlib import Path

run = Path(sys.argv[1]).resolve()
damaged = Path(sys.argv[2])
shutil.rmtree(damaged, ignore_errors=True)
(damaged / "power").mkdir(parents=True)
(damaged / "report.json").symlink_to(run / "report.json")
(damaged / "activity").symlink_to(run / "activity")
for lib in (run / "power").glob("*.lib"):
    (damaged / "power" / lib.name).symlink_to(lib)

# The first register file loses its line, so the total falls by one
# macro's instance power and the database holds one instance more.
dropped = None
with open(run / "power" / "instances.tsv") as source, open(damaged / "power" / "instances.tsv", "w") as target:
    for line in source:
        if dropped is None and line.split("\t")[1].startswith("fakeregfile"):
            dropped = line.split("\t")[0]
            continue
        target.write(line)
if dropped is None:
    sys.exit(f"no register file in {run}/power/instances.tsv")
print(f"dropped {dropped}")
