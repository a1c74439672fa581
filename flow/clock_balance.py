#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# clock_balance.py : pad edits that bring a clock's sinks into one window
# ----------------------------------------------------------------------------
#
# Usage: clock_balance.py TREE EDITS [--window-slow NS] [--window-fast NS]
#
# Called by flow/eco_patch.tcl on the routed block. TREE lists the clock's
# tree as the timer reads it, one line a node:
#
#     name kind parent slow fast
#
# kind is root, cell (a designed buffer or a clock gate), pad (an
# sg13g2_buf_2 pad with one load) or sink (a register's or SRAM's clock
# pin); parent is the node that drives it ('-' for the root); slow and fast
# are the latest rising arrival at the node's clock input at the slow
# corner and the earliest at the fast corner, in ns.
#
# EDITS gets one line an edit, which flow/eco_patch.tcl applies:
#
#     remove PAD            take the pad out, its load onto its input net
#     pad NODE COUNT        COUNT new pads in front of NODE's clock input
#
# and a summary line '# ...' with the spreads before and after, as this
# script predicts them. Exit status 1 on an unreadable tree.
#
# The edits are chosen top down. Every node of the designed tree (a cell or
# a sink) is reached from the designed node above it through a chain of
# zero or more pads. A subtree is judged by the middle of its sinks'
# arrival range at each corner. Going down from the root, each chain gets
# the number of pads (fewer, by removing those nearest its load, or more)
# that brings its subtree's middle closest to one target arrival at both
# corners, each error taken against that corner's window; a chain is left
# as it is unless that error falls by at least a tenth of a window
# (--keep). A tree whose spread is within the window at both corners gets
# no edit. The target is
# the quantile of the sinks' arrivals that leaves the narrowest spread at
# both corners, then the fewest pads. Pads taken out shift their subtree by
# their measured delay (their load's arrival less theirs); new pads by the
# delay of a pad, PAD_DELAY at each corner.

import argparse
import sys

# An sg13g2_buf_2 between the tree's cells: about 0.103 ns at the slow
# corner and 0.045 ns at the fast one (flow/clock_tree.tcl).
PAD_DELAY = (0.103, 0.045)


def fail(text):
    print(f"FAIL clock_balance: {text}")
    sys.exit(1)


def read_tree(path):
    nodes = {}
    order = []
    with open(path) as tree:
        for number, line in enumerate(tree, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if len(fields) != 5:
                fail(f"{path}:{number}: expected 5 fields, read {len(fields)}")
            name, kind, parent, slow, fast = fields
            if kind not in ("root", "cell", "pad", "sink"):
                fail(f"{path}:{number}: unknown kind '{kind}'")
            try:
                arrival = (float(slow), float(fast))
            except ValueError:
                fail(f"{path}:{number}: unparsed arrival '{slow} {fast}'")
            if name in nodes:
                fail(f"{path}:{number}: node {name} listed twice")
            nodes[name] = {"kind": kind, "parent": parent, "arrival": arrival, "children": []}
            order.append(name)
    roots = [name for name in order if nodes[name]["kind"] == "root"]
    if len(roots) != 1:
        fail(f"{path}: {len(roots)} roots, expected 1")
    for name in order:
        parent = nodes[name]["parent"]
        if nodes[name]["kind"] == "root":
            continue
        if parent not in nodes:
            fail(f"{path}: {name}'s parent {parent} is not listed")
        nodes[parent]["children"].append(name)
    for name in order:
        node = nodes[name]
        if node["kind"] == "pad" and len(node["children"]) != 1:
            fail(f"{path}: pad {name} drives {len(node['children'])} nodes, expected 1")
        if node["kind"] == "sink" and node["children"]:
            fail(f"{path}: sink {name} drives other nodes")
    if not any(nodes[name]["kind"] == "sink" for name in order):
        fail(f"{path}: no sink")
    return nodes, roots[0]


def designed_children(nodes, name):
    """(chain of pads, designed node) for each designed node below name."""
    found = []
    for child in nodes[name]["children"]:
        chain = []
        while nodes[child]["kind"] == "pad":
            chain.append(child)
            child = nodes[child]["children"][0]
        found.append((chain, child))
    return found


def sinks_below(nodes, name, memo):
    if name in memo:
        return memo[name]
    if nodes[name]["kind"] == "sink":
        result = [name]
    else:
        result = []
        for child in nodes[name]["children"]:
            result.extend(sinks_below(nodes, child, memo))
    memo[name] = result
    return result


def spread(values):
    return max(values) - min(values)


def plan(nodes, root, target, window, keep):
    """Edits and the sinks' predicted arrivals for one target."""
    memo = {}
    arrival = {name: list(nodes[name]["arrival"])
               for name in sinks_below(nodes, root, memo)}
    edits = []

    def shift(name, delta):
        for sink in sinks_below(nodes, name, memo):
            arrival[sink][0] += delta[0]
            arrival[sink][1] += delta[1]

    def ranges(sinks):
        return [(min(arrival[sink][corner] for sink in sinks),
                 max(arrival[sink][corner] for sink in sinks)) for corner in (0, 1)]

    def error(span, delta):
        return max(abs(target[corner] - (span[corner][0] + span[corner][1]) / 2.0 - delta[corner])
                   / window[corner] for corner in (0, 1))

    stack = [root]
    while stack:
        name = stack.pop()
        for chain, child in designed_children(nodes, name):
            sinks = sinks_below(nodes, child, memo)
            options = [(0, (0.0, 0.0))]
            removed = [0.0, 0.0]
            for count, pad in enumerate(reversed(chain), 1):
                load = nodes[pad]["children"][0]
                for corner in (0, 1):
                    removed[corner] -= nodes[load]["arrival"][corner] - nodes[pad]["arrival"][corner]
                options.append((-count, tuple(removed)))
            for count in range(1, 12):
                options.append((count, (count * PAD_DELAY[0], count * PAD_DELAY[1])))
            span = ranges(sinks)
            now = error(span, (0.0, 0.0))
            best = min(options, key=lambda option: (error(span, option[1]), abs(option[0])))
            if best[0] != 0 and error(span, best[1]) <= now - keep:
                shift(child, best[1])
                if best[0] < 0:
                    for pad in list(reversed(chain))[:-best[0]]:
                        edits.append(("remove", pad))
                else:
                    edits.append(("pad", child, best[0]))
            if nodes[child]["kind"] != "sink":
                stack.append(child)
    return edits, arrival


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[2] if __doc__ else None)
    parser.add_argument("tree")
    parser.add_argument("edits")
    parser.add_argument("--window-slow", type=float, default=0.24)
    parser.add_argument("--window-fast", type=float, default=0.11)
    parser.add_argument("--keep", type=float, default=0.1,
                        help="least fall of a chain's error, in windows, that changes it")
    args = parser.parse_args()

    nodes, root = read_tree(args.tree)
    memo = {}
    sinks = sinks_below(nodes, root, memo)
    before = [[nodes[sink]["arrival"][corner] for sink in sinks] for corner in (0, 1)]
    window = (args.window_slow, args.window_fast)
    ordered = [sorted(values) for values in before]

    within = spread(before[0]) <= window[0] and spread(before[1]) <= window[1]
    quantiles = [] if within else [step / 100.0 for step in range(5, 96, 5)]
    best = None
    for quantile in quantiles:
        target = tuple(ordered[corner][int(quantile * (len(sinks) - 1))] for corner in (0, 1))
        edits, arrival = plan(nodes, root, target, window, args.keep)
        after = [[arrival[sink][corner] for sink in sinks] for corner in (0, 1)]
        over = max(spread(after[0]) / window[0], spread(after[1]) / window[1])
        added = sum(edit[2] for edit in edits if edit[0] == "pad")
        removed = sum(1 for edit in edits if edit[0] == "remove")
        key = (round(over, 2), added - removed, added + removed)
        if best is None or key < best[0]:
            best = (key, quantile, target, edits, after, added, removed)

    edits = best[3] if best else []
    spreads = f"spread slow {spread(before[0]):.3f} ns, fast {spread(before[1]):.3f} ns"
    if within:
        summary = f"# {len(sinks)} sinks, {spreads}, within the window: no edit"
    elif not edits:
        summary = f"# {len(sinks)} sinks, {spreads}, over the window, and no edit brings it closer"
    else:
        key, quantile, target, edits, after, added, removed = best
        summary = (f"# {len(sinks)} sinks, target at the {quantile:.2f} quantile "
                   f"({target[0]:.3f} / {target[1]:.3f} ns), {added} pads added, {removed} taken out; "
                   f"spread slow {spread(before[0]):.3f} -> {spread(after[0]):.3f} ns, "
                   f"fast {spread(before[1]):.3f} -> {spread(after[1]):.3f} ns; "
                   f"mean slow {sum(before[0]) / len(sinks):.3f} -> {sum(after[0]) / len(sinks):.3f} ns")
    with open(args.edits, "w") as out:
        out.write(f"# written by flow/clock_balance.py from {args.tree}\n")
        for edit in edits:
            out.write(" ".join(str(field) for field in edit) + "\n")
        out.write(summary + "\n")
    print(summary.replace("# ", "clock_balance: ", 1))


if __name__ == "__main__":
    main()
