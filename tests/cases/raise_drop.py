#!/usr/bin/env python3
# Raise every supply drop in a sign-off report

import json
import re
import sys

source, target, percent = sys.argv[1], sys.argv[2], float(sys.argv[3])
report = json.load(open(source))
raised = 0
for item in report["checks"]["ir"]["items"]:
    if item["name"].startswith("drop/"):
        item["text"] = re.sub(r"^[0-9.]+ %", f"{percent:.5f} %", item["text"])
        raised += 1
if not raised:
    sys.exit(f"{source}: no supply drop to raise")
json.dump(report, open(target, "w"), indent=1)
print(f"raised {raised} drops to {percent}%")
