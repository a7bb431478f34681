# Markers of the antenna report

import sys
import xml.etree.ElementTree as ElementTree

# Read the report; a missing or broken report fails
try:
    root = ElementTree.parse(sys.argv[1]).getroot()
except (OSError, ElementTree.ParseError) as error:
    print(f"ANTENNA CHECK FAIL: no readable report ({error})")
    sys.exit(2)

items = root.find("items")
if items is None:
    print(f"ANTENNA CHECK FAIL: {sys.argv[1]} has no items section")
    sys.exit(2)

# Count markers by rule
counts = {}
for item in items.findall("item"):
    rule = item.findtext("category", "?").strip("'")
    counts[rule] = counts.get(rule, 0) + 1

for rule, count in sorted(counts.items()):
    print(f"  {rule}: {count}")
total = sum(counts.values())
print(f"ANTENNA CHECK {'PASS' if total == 0 else 'FAIL'}: {total} markers in {sys.argv[1]}")
sys.exit(0 if total == 0 else 1)
