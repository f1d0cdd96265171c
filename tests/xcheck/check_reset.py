import argparse
import re
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "scan"))

from netlist import REPO, Failure, Netlist, compile_simulation, report, run, simulation_netlist, write_netlist


def id_value():
    package = (REPO / "rtl/vendace_pkg.sv").read_text()
    found = re.search(r"localparam\s+int\s+LANES\s*=\s*(\d+)\s*;", package)
    if not found:
        raise Failure("LANES is not found in rtl/vendace_pkg.sv")
    return 0x5653_0001 | int(found.group(1)) << 8


def main():
    parser = argparse.ArgumentParser()
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--db", help="OpenROAD database")
    source.add_argument("--netlist", help="netlist written from a database")
    parser.add_argument("--out", required=True, help="build folder of this run")
    parser.add_argument("--timeout", type=int, default=600, help="seconds for each tool")
    arguments = parser.parse_args()

    out = Path(arguments.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    started = time.time()
    try:
        if arguments.db:
            netlist_path = out / "netlist.v"
            write_netlist(Path(arguments.db).resolve(), netlist_path, arguments.timeout)
        else:
            netlist_path = Path(arguments.netlist).resolve()
        netlist = Netlist(netlist_path)
        report(f"netlist {netlist_path}: {len(netlist.instances)} cells, {len(netlist.flops())} flops")

        simulated = out / "simulation.v"
        simulation_netlist(netlist, simulated)
        binary = out / "reset.vvp"
        compile_simulation([REPO / "tests/xcheck/reset_tb.v", simulated], binary, "reset_tb", [],
                           arguments.timeout, out / "compile.log")
        log = out / "simulation.log"
        run(["vvp", "-n", str(binary), f"+id={id_value():08x}"], None, arguments.timeout, log)

        lines = log.read_text().splitlines()
        for line in lines:
            if line.startswith(("resets", "core_rst_n", "hresetn", "read", "fault", "PASS", "FAIL")):
                report(line)
        elapsed = time.time() - started
        if not any(line.startswith("PASS reset") for line in lines):
            if not any(line.startswith("FAIL reset") for line in lines):
                report(f"FAIL reset: the simulation ended without a result (log {log})")
            report(f"FAIL reset check, {elapsed:.0f} s")
            return 1
        report(f"PASS reset check, {elapsed:.0f} s")
        return 0
    except Failure as failure:
        report(f"FAIL reset: {failure}")
        return 1
    except Exception as error:
        report(f"FAIL reset: {type(error).__name__}: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
