import argparse
import re
import sys

import klayout.rdb as rdb

parser = argparse.ArgumentParser()
parser.add_argument("report")
parser.add_argument("log")
parser.add_argument("--rule", type=float, default=200.0)
parser.add_argument("--limit", type=float, default=220.0)
args = parser.parse_args()

# klayout ends with status 0 when the deck itself fails, so its log is read too
with open(args.log) as log:
    errors = [line.strip() for line in log if re.search(r"\bERROR\b|Error:", line)]
if errors:
    sys.exit(f"antenna: the deck failed: {errors[0]}")

database = rdb.ReportDatabase("")
try:
    database.load(args.report)
except Exception as error:
    sys.exit(f"antenna: no report {args.report}: {error}")

categories = [database.category_by_id(item.category_id()).name() for item in database.each_item()]
if categories and not all(name.startswith("Ant.") for name in categories):
    sys.exit(f"antenna: unknown categories in {args.report}: {sorted(set(categories))}")

# one marker per gate shape and metal layer, so a gate is counted once at its largest ratio
gates = {}
for item in database.each_item():
    layer = database.category_by_id(item.category_id()).name()
    shape = None
    ratios = []
    for value in item.each_value():
        text = str(value)
        if text.startswith("polygon: ") or text.startswith("box: "):
            shape = text.split(": ", 1)[1]
        elif text.startswith("float: "):
            ratios.append(float(text.split(": ", 1)[1]))
        else:
            sys.exit(f"antenna: unparsed value in {layer}: {text}")
    if shape is None or not ratios:
        sys.exit(f"antenna: a marker of {layer} without a shape or a ratio")
    ratio, layers = gates.get(shape, (0.0, []))
    gates[shape] = (max(ratio, max(ratios)), layers + [layer])

for shape, (ratio, layers) in sorted(gates.items(), key=lambda entry: -entry[1][0]):
    print(f"antenna: ratio {ratio:.1f} at ({shape}), {', '.join(layers)}")

worst = max((ratio for ratio, _ in gates.values()), default=0.0)
over_rule = sum(ratio > args.rule for ratio, _ in gates.values())
over_limit = sum(ratio > args.limit for ratio, _ in gates.values())
print(f"antenna: {len(categories)} markers, {len(gates)} gate shapes, {over_rule} above {args.rule:g}, "
      f"{over_limit} above {args.limit:g}, worst ratio {worst:.1f}")
sys.exit(1 if over_limit else 0)
