#!/usr/bin/env python3
"""Choose delay-buffer changes that narrow the core_clk tree's register arrivals at both corners.

Reads the tree that flow/eco_edits/revision_a_round1.tcl writes from a routed block's extraction, one line a pin:

    node    INST  PARENT  SLOW  FAST  SPAN    input of a tree buffer or clock gate, with the arrival there (ns)
    sink    PIN   PARENT  SLOW  FAST  SPAN    clock pin of a core_clk register
    macro   PIN   PARENT  SLOW  FAST  SPAN    clock pin of an SRAM
    capture MACRO_PIN REGISTER_PIN            a register that captures that SRAM port's read data

PARENT is the instance that drives the pin's net ('-' for the port), and SPAN that net's half perimeter (um). Writes
one move a line: 'remove PAD' takes a delay buffer (clkbuf_pad_*) out of the tree, and 'add INST' puts one
sg13g2_buf_4 in front of a tree buffer's or a gate's clock input. A move shifts every pin below it by a delay buffer's
delay at each corner, which is read from the tree's own delay buffers (the arrival below a delay buffer less the
arrival at it).

A move changes the net above it, which the round then routes again. On a long net of the trunk or a tap the new route
alone moved whole branches by up to 0.18 ns at the slow corner, so a move is allowed only where every net that it
changes spans at most the span limit: for an added buffer the net above the input, for a removed one the nets at its
input and its output, which become one.

The moves are chosen one at a time, each the one that most lowers the cost
    max(slow spread / slow aim, fast spread / fast aim) + 10 x (each SRAM port's shortfall of lead, in ns)
among the moves on the paths of the earliest and latest registers at each corner and of the SRAM ports that lead by
too little. It stops when no move lowers the cost by the least gain, or after the move limit.
"""
import argparse
import statistics
import sys

import numpy as np


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("tree")
    parser.add_argument("moves")
    parser.add_argument("--slow-aim", type=float, required=True)
    parser.add_argument("--fast-aim", type=float, required=True)
    parser.add_argument("--lead", type=float, required=True, help="least lead of an SRAM port over its registers (ns)")
    parser.add_argument("--span-limit", type=float, required=True, help="longest net that a move may change (um)")
    parser.add_argument("--most", type=int, default=40, help="most moves")
    parser.add_argument("--least-gain", type=float, default=0.01, help="least fall of the cost for a move")
    parser.add_argument("--most-added", type=int, default=2, help="most delay buffers added in front of one input")
    args = parser.parse_args()

    nodes = {}
    span = {}
    pins = []
    captures = {}
    with open(args.tree) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "node" and len(fields) == 6:
                nodes[fields[1]] = (fields[2], float(fields[3]), float(fields[4]))
                span[fields[1]] = float(fields[5])
            elif fields[0] in ("sink", "macro") and len(fields) == 6:
                pins.append((fields[0], fields[1], fields[2], float(fields[3]), float(fields[4])))
                span[fields[1]] = float(fields[5])
            elif fields[0] == "capture" and len(fields) == 3:
                captures.setdefault(fields[1], []).append(fields[2])
            else:
                sys.exit(f"{args.tree}:{number}: unread line: {line.rstrip()}")
    if not pins:
        sys.exit(f"{args.tree}: no clock pins")

    names = [pin[1] for pin in pins]
    index = {name: position for position, name in enumerate(names)}
    slow = np.array([pin[3] for pin in pins])
    fast = np.array([pin[4] for pin in pins])
    registers = np.array([pin[0] == "sink" for pin in pins])

    # the nodes above each pin, and the pins below each node
    def ancestors(parent):
        chain = []
        while parent in nodes:
            chain.append(parent)
            parent = nodes[parent][0]
            if len(chain) > 10000:
                sys.exit("the tree has a loop")
        return chain

    above = [ancestors(pin[2]) for pin in pins]
    below = {}
    for position, chain in enumerate(above):
        for node in chain:
            below.setdefault(node, []).append(position)
    below = {node: np.array(members) for node, members in below.items()}

    # a delay buffer's own delay: the arrival at what it drives less the arrival at its input
    driven = {}
    for name, (parent, node_slow, node_fast) in nodes.items():
        driven.setdefault(parent, []).append((node_slow, node_fast, name))
    for kind, name, parent, pin_slow, pin_fast in pins:
        driven.setdefault(parent, []).append((pin_slow, pin_fast, name))
    pad_delay = {}
    removable = set()
    for name, (parent, node_slow, node_fast) in nodes.items():
        if name.startswith("clkbuf_pad_") and len(driven.get(name, [])) == 1:
            child_slow, child_fast, child = driven[name][0]
            pad_delay[name] = (child_slow - node_slow, child_fast - node_fast)
            if span[name] <= args.span_limit and span[child] <= args.span_limit:
                removable.add(name)
    if not pad_delay:
        sys.exit("no delay buffer to measure")
    added_delay = (statistics.median(delay[0] for delay in pad_delay.values()),
                   statistics.median(delay[1] for delay in pad_delay.values()))
    print(f"delay buffer: {added_delay[0]:.3f} ns slow, {added_delay[1]:.3f} ns fast (median of {len(pad_delay)})")

    ports = []
    for macro_pin, register_pins in sorted(captures.items()):
        if macro_pin not in index:
            sys.exit(f"capture of {macro_pin}, which is not a clock pin of the tree")
        missing = [name for name in register_pins if name not in index]
        if missing:
            sys.exit(f"{macro_pin} is captured by {missing[0]}, which is not a register of the tree")
        ports.append((macro_pin, index[macro_pin], np.array([index[name] for name in register_pins])))

    def figures(shift_slow, shift_fast):
        s = slow + shift_slow
        f = fast + shift_fast
        spread_slow = s[registers].max() - s[registers].min()
        spread_fast = f[registers].max() - f[registers].min()
        shortfall = 0.0
        short_ports = []
        for macro_pin, position, members in ports:
            lead = min(s[members].min() - s[position], f[members].min() - f[position])
            if lead < args.lead:
                shortfall += args.lead - lead
                short_ports.append(position)
        cost = max(spread_slow / args.slow_aim, spread_fast / args.fast_aim) + 10 * shortfall
        return cost, spread_slow, spread_fast, shortfall, s, f, short_ports

    shift_slow = np.zeros(len(pins))
    shift_fast = np.zeros(len(pins))
    removed = set()
    added = {}
    moves = []
    cost, spread_slow, spread_fast, shortfall, s, f, short_ports = figures(shift_slow, shift_fast)
    print(f"start: spread {spread_slow:.3f} ns slow, {spread_fast:.3f} ns fast, lead shortfall {shortfall:.3f} ns")
    register_positions = np.flatnonzero(registers)
    while len(moves) < args.most:
        extremes = {register_positions[np.argmax(s[registers])], register_positions[np.argmin(s[registers])],
                    register_positions[np.argmax(f[registers])], register_positions[np.argmin(f[registers])]}
        extremes.update(short_ports)
        candidates = set()
        for position in extremes:
            for node in above[position]:
                if node in removed:
                    continue
                if node in removable:
                    candidates.add(("remove", node))
                if added.get(node, 0) < args.most_added and node != "clkbuf_root" and span[node] <= args.span_limit:
                    candidates.add(("add", node))
        best = None
        for move in sorted(candidates):
            kind, node = move
            delta = added_delay if kind == "add" else (-pad_delay[node][0], -pad_delay[node][1])
            trial_slow = shift_slow.copy()
            trial_fast = shift_fast.copy()
            trial_slow[below[node]] += delta[0]
            trial_fast[below[node]] += delta[1]
            trial = figures(trial_slow, trial_fast)
            if best is None or trial[0] < best[0] - 1e-9:
                best = (trial[0], move, trial_slow, trial_fast)
        if best is None or best[0] > cost - args.least_gain:
            break
        cost, move, shift_slow, shift_fast = best
        kind, node = move
        if kind == "remove":
            removed.add(node)
        else:
            added[node] = added.get(node, 0) + 1
        moves.append(move)
        cost, spread_slow, spread_fast, shortfall, s, f, short_ports = figures(shift_slow, shift_fast)
        print(f"{kind} {node} ({len(below[node])} pins): spread {spread_slow:.3f} ns slow, {spread_fast:.3f} ns fast, "
              f"lead shortfall {shortfall:.3f} ns")
    print(f"moves: {len(moves)}, predicted spread {spread_slow:.3f} ns slow and {spread_fast:.3f} ns fast, "
          f"lead shortfall {shortfall:.3f} ns")
    with open(args.moves, "w") as handle:
        for kind, node in moves:
            handle.write(f"{kind}\t{node}\n")


if __name__ == "__main__":
    main()
