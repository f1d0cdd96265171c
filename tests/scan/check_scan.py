import argparse
import re
import sys
import time
from pathlib import Path

from netlist import CLOCK_GATE, REPO, Failure, Netlist, compile_simulation, report, run, simulation_netlist, write_netlist

CHAINS = 16
CHAIN_CLOCKS = ["core_clk"] * 15 + ["hclk"]
EXTRA_CYCLES = 64


def chain_end(name, pin):
    if name is None:
        return pin.startswith("scan_out[")
    return pin == "SCD"


def trace_chains(netlist):
    faults = []
    flops = netlist.flops()
    owner = {}
    chains = []

    for chain in range(CHAINS):
        order = []
        inversions = 0
        net = netlist.root(f"scan_in[{chain}]")
        end = None
        while True:
            found = netlist.reach(net, chain_end)
            if not found:
                faults.append(f"chain {chain} is cut after {order[-1] if order else f'scan_in[{chain}]'}")
                break
            if len(found) > 1:
                places = ", ".join(f"{name}/{pin}" if name else pin for name, pin, _ in found[:4])
                faults.append(f"chain {chain} forks after {order[-1] if order else f'scan_in[{chain}]'} into {places}")
                break
            name, pin, path_inversions = found[0]
            inversions += path_inversions
            if name is None:
                end = pin
                break
            if name in owner:
                where = "this chain" if owner[name] == chain else f"chain {owner[name]}"
                faults.append(f"chain {chain} reaches {name}, which is already on {where}")
                break
            owner[name] = chain
            order.append(name)
            net = netlist.pin_net(name, "Q")
            if net is None:
                faults.append(f"chain {chain} is cut at {name}, whose Q is unconnected")
                break
        if end is not None and end != f"scan_out[{chain}]":
            faults.append(f"chain {chain} ends at {end} instead of scan_out[{chain}]")
            end = None

        clocks = {}
        for name in order:
            source, clock_inversions = netlist.trace_back(netlist.pin_net(name, "CLK"), through_gates=True)
            if source not in ("core_clk", "hclk") or clock_inversions % 2:
                faults.append(f"chain {chain}: clock of {name} comes from {source} with {clock_inversions} inversions")
                continue
            clocks.setdefault(source, []).append(name)
        if len(clocks) > 1:
            mixed = ", ".join(f"{len(names)} on {clock} (first {names[0]})" for clock, names in clocks.items())
            faults.append(f"chain {chain} mixes clocks: {mixed}")
        elif clocks and CHAIN_CLOCKS[chain] not in clocks:
            faults.append(f"chain {chain} is clocked by {list(clocks)[0]} instead of {CHAIN_CLOCKS[chain]}")

        chains.append({"order": order, "inversions": inversions, "complete": end is not None,
                       "clock": "/".join(clocks) or "none"})

    missing = [name for name in flops if name not in owner]
    if missing:
        faults.append(f"{len(missing)} flops are on no chain, first {', '.join(missing[:3])}")
    others = netlist.other_sequential()
    if others:
        faults.append(f"{len(others)} sequential cells are not scan flops, first {', '.join(others[:3])}")

    unenabled = []
    for name in flops:
        source, inversions = netlist.trace_back(netlist.pin_net(name, "SCE"))
        if source != "scan_en" or inversions % 2:
            unenabled.append(f"{name} ({source})")
    if unenabled:
        faults.append(f"{len(unenabled)} flops do not take SCE from scan_en, first {', '.join(unenabled[:3])}")

    gates = [name for name, (master, pins) in netlist.instances.items() if master == CLOCK_GATE]
    ungated = []
    for name in gates:
        source, inversions = netlist.trace_back(netlist.pin_net(name, "SCE"))
        if source != "scan_en" or inversions % 2:
            ungated.append(name)
    if ungated:
        faults.append(f"{len(ungated)} clock gates do not take SCE from scan_en, first {', '.join(ungated[:3])}")
    return chains, faults


def read_trace(path):
    samples = {"C": [], "H": []}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        found = re.fullmatch(r"([CH]) (\d+) ([01xz]{16}) ([01xz]{16})", line)
        if not found:
            raise Failure(f"line {number} of {path} cannot be read: {line[:60]}")
        # %b prints bit 15 first
        samples[found.group(1)].append((found.group(3)[::-1], found.group(4)[::-1]))
    return samples


def check_shift(chains, samples, cycles):
    results = []
    for chain, info in enumerate(chains):
        stream = samples["H" if CHAIN_CLOCKS[chain] == "hclk" else "C"]
        if len(stream) < cycles:
            results.append(f"{len(stream)} of {cycles} cycles simulated")
            continue
        if not info["complete"]:
            seen = delay_seen(stream, chain, info["inversions"], cycles)
            unknown = sum(stream[cycle][1][chain] in "xz" for cycle in range(cycles - EXTRA_CYCLES, cycles))
            results.append("no traced length" + (f", the simulation shows a delay of {seen}" if seen else "")
                           + f", scan_out[{chain}] unknown in {unknown} of the last {EXTRA_CYCLES} cycles")
            continue
        length = len(info["order"])
        if cycles - length < EXTRA_CYCLES // 2:
            results.append(f"only {cycles - length} cycles after the flush")
            continue
        problem = None
        for cycle in range(length, cycles):
            expected = stream[cycle - length][0][chain]
            seen = stream[cycle][1][chain]
            if seen in "xz":
                problem = f"scan_out[{chain}] is {seen} in cycle {cycle}"
                break
            if info["inversions"] % 2:
                expected = "1" if expected == "0" else "0"
            if seen != expected:
                found = delay_seen(stream, chain, info["inversions"], cycles)
                problem = (f"scan_out[{chain}] differs in cycle {cycle} from scan_in[{chain}] {length} cycles "
                           f"earlier" + (f", the simulation shows a delay of {found}" if found else ""))
                break
        results.append(problem)
    return results


def delay_seen(stream, chain, inversions, cycles):
    for delay in range(1, cycles - 8):
        match = True
        for cycle in range(delay, cycles):
            expected = stream[cycle - delay][0][chain]
            if inversions % 2:
                expected = {"0": "1", "1": "0"}.get(expected, expected)
            if stream[cycle][1][chain] != expected:
                match = False
                break
        if match:
            return delay
    return None


def main():
    parser = argparse.ArgumentParser()
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--db", help="stitched OpenROAD database")
    source.add_argument("--netlist", help="netlist written from a stitched database")
    parser.add_argument("--out", required=True, help="build folder of this run")
    parser.add_argument("--timeout", type=int, default=900, help="seconds for each tool")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--no-delay", action="store_true", help="simulate the kit's flops without the Q delay")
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

        chains, faults = trace_chains(netlist)
        for fault in faults:
            report(f"fault: {fault}")

        longest = max(len(info["order"]) for info in chains)
        cycles = longest + EXTRA_CYCLES
        simulated = out / "simulation.v"
        if arguments.no_delay:
            simulated.write_text(netlist.text)
        else:
            simulation_netlist(netlist, simulated)
        binary = out / "scan_shift.vvp"
        compile_simulation([REPO / "tests/scan/scan_shift_tb.v", simulated], binary, "scan_shift_tb", [],
                           arguments.timeout, out / "compile.log")
        trace = out / "shift.trace"
        run(["vvp", "-n", str(binary), f"+cycles={cycles}", f"+seed={arguments.seed}", f"+trace={trace}"],
            None, arguments.timeout, out / "simulation.log")
        if not trace.is_file():
            raise Failure("the simulation wrote no trace")
        results = check_shift(chains, read_trace(trace), cycles)

        failed = bool(faults)
        for chain, (info, problem) in enumerate(zip(chains, results)):
            state = "shift ok" if problem is None else f"FAIL: {problem}"
            failed = failed or problem is not None
            report(f"chain {chain:2d}  {info['clock']:8s}  {len(info['order']):4d} flops  "
                   f"{info['inversions']} inversions  {state}")
        total = sum(len(info["order"]) for info in chains)
        elapsed = time.time() - started
        if failed:
            report(f"FAIL scan: {len(faults)} structural faults, "
                   f"{sum(problem is not None for problem in results)} chains failed shift, {elapsed:.0f} s")
            return 1
        report(f"PASS scan: {CHAINS} chains, {total} flops, {cycles} shift cycles, {elapsed:.0f} s")
        return 0
    except Failure as failure:
        report(f"FAIL scan: {failure}")
        return 1
    except Exception as error:
        report(f"FAIL scan: {type(error).__name__}: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
