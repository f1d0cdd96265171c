import argparse
import subprocess
import sys
from pathlib import Path

REPO = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(REPO / "tests/scan"))

from check_scan import trace_chains
from netlist import Failure, Netlist

SCAN_CHECK = REPO / "tests/scan/check_scan.py"
RESET_CHECK = REPO / "tests/xcheck/check_reset.py"


def edit(netlist, changes):
    # later statements first, so that the offsets of earlier ones stay valid
    text = netlist.text
    for name, pin, new_net in sorted(changes, key=lambda change: -netlist.spans[change[0]][0]):
        text = netlist.replace_pin(text, name, pin, new_net)
    return text


def scd(netlist, name):
    return netlist.raw[name]["SCD"]


def port_flop(netlist, port):
    source, inversions = netlist.trace_back(netlist.root(port))
    if source is None or not source.endswith("/Q"):
        raise Failure(f"{port} is not driven by a flop through buffers (found {source})")
    return source[:-2]


def cases(netlist):
    chains, faults = trace_chains(netlist)
    if faults:
        raise Failure(f"the good netlist has scan faults: {faults[0]}")
    core = chains[3]["order"]
    other = chains[5]["order"]
    bus = chains[15]["order"]

    # two scan inputs of one chain swapped: the chain skips a stretch, which then loops on itself
    yield "scan_swap", SCAN_CHECK, [(core[100], "SCD", scd(netlist, core[300])),
                                    (core[300], "SCD", scd(netlist, core[100]))]

    # chain cut: one scan input left open
    yield "scan_cut", SCAN_CHECK, [(other[400], "SCD", "")]

    # one flop left off its chain, the next flop taking its scan input
    yield "scan_skip", SCAN_CHECK, [(other[200], "SCD", "1'b0"), (other[201], "SCD", scd(netlist, other[200]))]

    # a core chain and the hclk chain cross
    yield "scan_clocks", SCAN_CHECK, [(core[500], "SCD", scd(netlist, bus[40])),
                                      (bus[40], "SCD", scd(netlist, core[500]))]

    # one flop's scan enable tied low
    yield "scan_enable", SCAN_CHECK, [(other[600], "SCE", "1'b0")]

    # one clock gate's test enable tied low
    gate = next(name for name in sorted(netlist.instances) if netlist.master(name) == "sg13g2_slgcp_1"
                and name.startswith("u_pair/"))
    yield "scan_gate", SCAN_CHECK, [(gate, "SCE", "1'b0")]

    # control flops without reset
    yield "reset_hreadyout", RESET_CHECK, [(port_flop(netlist, "hreadyout"), "RESET_B", "1'b1")]
    yield "reset_sp_valid", RESET_CHECK, [(port_flop(netlist, "sp_valid"), "RESET_B", "1'b1")]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="good netlist written from a stitched database")
    parser.add_argument("--out", required=True, help="build folder for the faulty netlists and their runs")
    parser.add_argument("--only", help="comma-separated case names")
    arguments = parser.parse_args()

    out = Path(arguments.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    try:
        netlist = Netlist(arguments.netlist)
        selected = arguments.only.split(",") if arguments.only else None
        missed = 0
        for name, check, changes in cases(netlist):
            if selected and name not in selected:
                continue
            path = out / f"{name}.v"
            path.write_text(edit(netlist, changes))
            result = subprocess.run([sys.executable, str(check), "--netlist", str(path), "--out", str(out / name)],
                                    stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
            (out / f"{name}.log").write_text(result.stdout)
            evidence = [line for line in result.stdout.splitlines()
                        if line.startswith(("fault", "FAIL", "PASS")) or "FAIL" in line]
            caught = result.returncode != 0 and any(line.startswith("FAIL") for line in evidence)
            missed += not caught
            print(f"case {name}: {'failed as it must' if caught else 'MISSED, the check passed'}")
            for line in evidence[:6]:
                print(f"  {line}")
        print("PASS fault cases" if missed == 0 else f"FAIL fault cases: {missed} not caught")
        return 1 if missed else 0
    except Failure as failure:
        print(f"FAIL fault cases: {failure}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
