import os
import re
import subprocess
import sys

import pya

# SETTINGS
# The kit's paths come from the flow's own settings, read by Tcl
query = """
source flow/setup.tcl
puts $klayout_tech
puts [join [concat [list $tech_lef] $cell_lefs $macro_lefs] " "]
puts [join $cell_gds " "]
puts $design_name
"""
lines = subprocess.run(["tclsh"], input=query, capture_output=True, text=True, check=True).stdout.splitlines()
technology_file = os.path.abspath(lines[0])
lef_files = [os.path.abspath(path) for path in lines[1].split()]
gds_files = [os.path.abspath(path) for path in lines[2].split()]
design_name = lines[3]

# The memories are black boxes without a layout in the kit
empty_allowed = re.compile(r"^fake(ram|regfile)")

# ROUTED DESIGN
technology = pya.Technology()
technology.load(technology_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.macro_resolution_mode = 1

# The viewer ends with status 0 on sys.exit with a message, so the message is printed and the status given apart
def fail(message):
    print(message)
    sys.exit(1)


# klayout -rd def=FILE names the variable after a Python keyword
def_path = globals()["def"]
layout = pya.Layout()
layout.read(def_path, options)
top = layout.top_cell()
if top.name != design_name:
    fail(f"gds: the DEF's top cell is {top.name}, not {design_name}")

# CELL LAYOUTS
cells = pya.Layout()
for path in gds_files:
    cells.read(path)

# Only the LEF's macros get their layouts; via cells keep what the DEF reader made of them
macros = set()
for path in lef_files:
    with open(path) as lef:
        macros.update(re.findall(r"^MACRO\s+(\S+)", lef.read(), re.M))

missing = []
empty = []
for cell in layout.each_cell():
    if cell.name not in macros:
        continue
    source = cells.cell(cell.name)
    cell.clear()
    if source is None:
        if empty_allowed.match(cell.name):
            empty.append(cell.name)
        else:
            missing.append(cell.name)
        continue
    cell.copy_tree(source)

if missing:
    fail("gds: no layout for " + ", ".join(sorted(missing)))
for name in sorted(empty):
    print(f"gds: {name} stays empty, a black box")

layout.write(out)
print(f"gds: wrote {out} with {sum(1 for _ in top.each_inst())} instances")
