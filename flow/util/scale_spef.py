"""Scale the capacitances of a SPEF file, for the max-RC and min-RC corners of the specification.

usage: scale_spef.py IN.spef OUT.spef FACTOR

Every ground and coupling capacitance in the *CAP sections and every net's total capacitance on its *D_NET line is
multiplied by FACTOR; resistances and everything else are copied unchanged.
"""

import sys


def scale(source, target, factor):
    in_cap = False
    with open(source) as lines, open(target, "w") as out:
        for line in lines:
            if line.startswith("*D_NET"):
                fields = line.split()
                if len(fields) != 3:
                    raise SystemExit(f"unparsed *D_NET line: {line.strip()}")
                out.write(f"{fields[0]} {fields[1]} {float(fields[2]) * factor:.6g}\n")
                continue
            if line.startswith("*CAP"):
                in_cap = True
                out.write(line)
                continue
            if line.startswith("*"):
                in_cap = False
                out.write(line)
                continue
            if in_cap and line.strip():
                fields = line.split()
                if len(fields) not in (3, 4):
                    raise SystemExit(f"unparsed capacitance line: {line.strip()}")
                fields[-1] = f"{float(fields[-1]) * factor:.6g}"
                out.write(" ".join(fields) + "\n")
                continue
            out.write(line)


if __name__ == "__main__":
    if len(sys.argv) != 4:
        raise SystemExit(__doc__)
    scale(sys.argv[1], sys.argv[2], float(sys.argv[3]))
