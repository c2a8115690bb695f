#!/usr/bin/env bash
# Entropy coder size check

set -eu

root=$(git -C "$(dirname "$0")" rev-parse --show-toplevel)
cd "$root"
: "${FLOW_HOME:?FLOW_HOME must point at OpenROAD-flow-scripts}"

# Run the flow's own synthesis stage, which is skipped when it is up to date
echo "== synthesize entropy_coder with the flow's settings"
python3 flow/driver.py --block entropy_coder --until synth --cores "${CORES:-3}"

# Count cells, flops by edge, clock gates and macros
stat=build/entropy_coder/common/reports/asap7/entropy_coder/base/synth_stat.txt
python3 - "$stat" <<'PY'
import re, sys
path = sys.argv[1]
text = open(path).read()
block = text.split("=== entropy_coder ===", 1)
if len(block) != 2:
    sys.exit("no statistics for entropy_coder in %s" % path)
cells = {}
for count, name in re.findall(r"^\s+(\d+)\s+[\d.E+-]+\s+(\S+)$", block[1], re.M):
    cells[name] = cells.get(name, 0) + int(count)
total = re.search(r"^\s+(\d+)\s+[\d.E+-]+\s+cells$", block[1], re.M)
if not total:
    sys.exit("no cell total in %s" % path)
def count(*prefixes):
    return sum(n for c, n in cells.items() if c.startswith(prefixes))
srams = count("fakeram7_256x32")
print("   entropy_coder: %d standard cells, %d rising and %d falling flops, %d clock gates, %d SRAMs"
      % (int(total.group(1)) - srams, count("DFFH"), count("DFFL"), count("ICG"), srams))
PY
