import os
import subprocess
import sys

import klayout.db as db

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
from check_tm2 import layer_map_file, metal_layers

# name: lines as (x, y, width, length) in um, vertical, their layer, and the verdict the check must give
CASES = {
    "tm2_none": ([(0, 0, 6, 100), (9, 0, 6, 100)], "TopMetal1", "PASS"),
    "tm2_close": ([(0, 0, 6, 100), (9, 0, 6, 100)], "TopMetal2", "FAIL"),
    "tm2_wide_narrow": ([(0, 0, 6, 100), (9, 0, 2, 100)], "TopMetal2", "FAIL"),
    "tm2_apart": ([(0, 0, 6, 100), (12, 0, 6, 100)], "TopMetal2", "PASS"),
    "tm2_at_limit": ([(0, 0, 6, 100), (11, 0, 6, 100)], "TopMetal2", "PASS"),
    "tm2_short_run": ([(0, 0, 6, 100), (9, 60, 6, 100)], "TopMetal2", "PASS"),
    "tm2_run_50": ([(0, 0, 6, 100), (9, 50, 6, 100)], "TopMetal2", "PASS"),
    "tm2_offset_run_60": ([(0, 0, 6, 100), (9, 40, 6, 100)], "TopMetal2", "FAIL"),
    "tm2_narrow": ([(0, 0, 4, 100), (7, 0, 4, 100)], "TopMetal2", "PASS"),
    "tm2_width_5": ([(0, 0, 5, 100), (8, 0, 5, 100)], "TopMetal2", "PASS"),
}


def write(name, lines, layer_name, directory):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell(name)
    number, datatype = metal_layers(layer_map_file(), layer_name)[0]
    layer = layout.layer(number, datatype)
    for x, y, width, length in lines:
        top.shapes(layer).insert(db.DBox(x, y, x + width, y + length))
    layout.write(os.path.join(directory, name + ".gds"))


def main():
    # the layouts are written at run time into the build folder, so no stream file is committed
    directory = sys.argv[1] if len(sys.argv) > 1 else "build/measure/tm2_cases"
    os.makedirs(directory, exist_ok=True)
    check = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "check_tm2.py")
    misses = 0
    for name, (lines, layer_name, verdict) in CASES.items():
        write(name, lines, layer_name, directory)
        result = subprocess.run([sys.executable, check, os.path.join(directory, name + ".gds")],
                                capture_output=True, text=True)
        found = "PASS" if result.returncode == 0 else "FAIL"
        last = result.stdout.strip().splitlines()[-1] if result.stdout.strip() else "no output"
        print(f"{name}.gds: expected {verdict}, got {found} ({last})")
        if found != verdict:
            misses += 1
    print(f"tm2 cases: {len(CASES) - misses} of {len(CASES)} as expected")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
