#!/usr/bin/env python3
"""Bad hand-off views"""

import re
import shutil
import sys
from pathlib import Path

views, work = Path(sys.argv[1]), Path(sys.argv[2])
design = "mistley_tme"
small = [f"{design}.lef", f"{design}_slow.lib", f"{design}_fast.lib", "reports/clock_arrival_slow.txt",
         "reports/clock_arrival_fast.txt"]
large = [f"{design}.gds", f"{design}.v", f"{design}.spef", f"{design}_func.sdc", f"{design}_shift.sdc"]


def copy(name):
    folder = work / name
    if folder.exists():
        shutil.rmtree(folder)
    (folder / "reports").mkdir(parents=True)
    for file in small:
        shutil.copy(views / file, folder / file)
    for file in large:
        (folder / file).symlink_to((views / file).resolve())
    return folder


def pin_rect(text, pin):
    match = re.search(rf"^  PIN {re.escape(pin)}\n.*?^([ \t]+RECT [^\n]*)$", text, re.M | re.S)
    return match.start(1), match.end(1), match[1]


# Swap the two lowest window row pins in the LEF, and slow one output arc in the slow Liberty by 300 ps
folder = copy("swapped_pins_slow_arc")
lef = (folder / f"{design}.lef").read_text()
low, high = pin_rect(lef, "win_row_data[0]"), pin_rect(lef, "win_row_data[1]")
lef = lef[:low[0]] + high[2] + lef[low[1]:high[0]] + low[2] + lef[high[1]:]
(folder / f"{design}.lef").write_text(lef)
print("break: win_row_data[0] and win_row_data[1] swapped in the LEF")

lib = (folder / f"{design}_slow.lib").read_text()
start = lib.index('pin("hop_valid")')
match = re.compile(r'(cell_rise\(template_\d+\) \{\s*index_1\("[^"]*"\);\s*values\(")([^"]*)').search(lib, start)
slower = ",".join(f"{float(value) + 300:.5f}" for value in match[2].split(","))
lib = lib[:match.start(2)] + slower + lib[match.end(2):]
(folder / f"{design}_slow.lib").write_text(lib)
print("break: hop_valid clock-to-output 300 ps slower in the slow Liberty")

# Give the fast view the slow corner's delays
folder = copy("slow_as_fast")
shutil.copy(views / f"{design}_slow.lib", folder / f"{design}_fast.lib")
print("break: slow Liberty copied over the fast one")

# Add a line that no Liberty reader of this check knows
folder = copy("unparsed_line")
lib = (folder / f"{design}_fast.lib").read_text().replace("  nom_process", "  nom_process = 1.0\n  nom_process", 1)
(folder / f"{design}_fast.lib").write_text(lib)
print("break: an unparsed line in the fast Liberty")

# Leave the SPEF out
folder = copy("missing_spef")
(folder / f"{design}.spef").unlink()
print("break: SPEF removed")
