# ==============================================================================
# worst_path.py  Worst path of a timing report as an excerpt
# ==============================================================================
# python3 scripts/worst_path.py REPORT TITLE OUT

import re
import sys

source, title, out = sys.argv[1:4]
blocks = re.split(r"\n(?=Startpoint: )", open(source).read())
worst = None
for block in blocks:
    match = re.search(r"(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", block)
    if match and (worst is None or float(match.group(1)) < worst[0]):
        worst = (float(match.group(1)), block.strip())
if worst is None:
    sys.exit(f"worst_path: no path with a slack in {source}")
with open(out, "w") as stream:
    stream.write(title + "\n\n" + worst[1] + "\n")
print(f"worst_path: {out}, slack {worst[0]}")
