"""Writes a copy of the level's design file with its defines changed, for the simulation checks.

list_value: the RTL's tag count as a list of one number. bench_list: the testbench's defines as a list of words.
bench_other_value: the testbench's tag count other than the RTL's. other_tags: both at the other level's count.
stated_tags: both at the level's own count, stated also where the level's file leaves the default of 48.
"""
import json
import os
import sys

fault = sys.argv[1]
design = json.load(open(os.environ.get("DESIGN_FILE", "design.json")))
tags = int((design.get("defines") or {}).get("DUMAI_ATS_TAGS", 48))
other = 48 if tags == 64 else 64
if fault == "list_value":
    design["defines"] = {"DUMAI_ATS_TAGS": [tags]}
elif fault == "bench_list":
    design["defines"] = {"DUMAI_ATS_TAGS": tags}
    design["bench"]["defines"] = [f"DUMAI_ATS_TAGS={tags}"]
elif fault == "bench_other_value":
    design["defines"] = {"DUMAI_ATS_TAGS": tags}
    design["bench"]["defines"] = {"DUMAI_ATS_TAGS": other}
elif fault == "stated_tags":
    design["defines"] = {"DUMAI_ATS_TAGS": tags}
    design["bench"]["defines"] = {"DUMAI_ATS_TAGS": tags}
elif fault == "other_tags":
    design["defines"] = {"DUMAI_ATS_TAGS": other}
    design["bench"]["defines"] = {"DUMAI_ATS_TAGS": other}
else:
    sys.exit(f"no fault {fault}")
json.dump(design, open(sys.argv[2], "w"), indent=2)
