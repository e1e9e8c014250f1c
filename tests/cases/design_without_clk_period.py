"""Writes a copy of the level's design file whose clk entry has no period, for the checks that take the period from it."""
import json
import os
import sys

design = json.load(open(os.environ.get("DESIGN_FILE", "design.json")))
for clock in design["clocks"]:
    if clock["port"] == "clk":
        del clock["period_ns"]
json.dump(design, open(sys.argv[1], "w"), indent=2)
