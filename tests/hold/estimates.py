"""Hold slack at FF on global routes against extracted wires, endpoint by endpoint."""
import argparse
import collections
import math
import os
import re
import sys

from classes import MODES, STAGES, endpoint_kind, hold_buffers

# the global-route repair stage of each mode
GLOBAL_STAGES = {"func": "7_global", "capture": "7_capture_global", "shift": "7_shift_global"}
LAST_GLOBAL = "7_shift_global"

# The capture and shift stages pad only the ends that miss hold (-hold_missed_only),
# the func stage every end under its margin.
MISSED_ONLY = {"func": False, "capture": True, "shift": True}

COLUMNS = "endpoint\tmaster\tstartpoint\tslack\tpadded"
SHARE = 0.95


def fail(message):
    sys.exit(f"estimates: {message}")


def write_lists(flow, out):
    stages = STAGES[:STAGES.index((LAST_GLOBAL, "shift")) + 1]
    for stage, _ in stages:
        if not os.path.isfile(f"{flow}/{stage}.def"):
            fail(f"{flow}/{stage}.def: no such file")
    kept = hold_buffers(f"{flow}/{LAST_GLOBAL}.def")
    seen = set()
    counts = []
    for stage, mode in stages:
        buffers = hold_buffers(f"{flow}/{stage}.def")
        added = sorted((buffers - seen) & kept)
        seen |= buffers
        if GLOBAL_STAGES[mode] == stage:
            with open(f"{out}/{mode}_buffers.txt", "w") as listing:
                listing.write("".join(name + "\n" for name in added))
            counts.append(f"{mode} {len(added)} ({stage})")
    print(f"hold buffers of the global-route stages kept in {LAST_GLOBAL}: " + ", ".join(counts))


def read_table(path):
    """endpoint to (master, startpoint, slack, slack through a hold buffer or None), and the source line"""
    if not os.path.isfile(path):
        fail(f"{path}: no such file")
    with open(path) as text:
        lines = text.read().split("\n")
    if lines[-1] == "":
        lines.pop()
    if len(lines) < 3 or not lines[0].startswith("# ") or lines[1] != COLUMNS:
        fail(f"{path}: no source and column lines")
    trailer = re.fullmatch(r"# (\d+) endpoints", lines[-1])
    if not trailer:
        fail(f"{path}: no closing count, so the table is cut short")
    rows = {}
    for number, line in enumerate(lines[2:-1], 3):
        fields = line.split("\t")
        try:
            name, master, startpoint, slack, through = fields
            slack = float(slack)
            through = None if through == "-" else float(through)
        except ValueError:
            fail(f"{path}:{number}: unread line: {line}")
        if not math.isfinite(slack) or name in rows:
            fail(f"{path}:{number}: unread line: {line}")
        rows[name] = (master, startpoint, slack, through)
    if len(rows) != int(trailer.group(1)):
        fail(f"{path}: {len(rows)} endpoints read, {trailer.group(1)} written")
    return rows, lines[0][2:]


def kind(endpoint, master):
    found = endpoint_kind(endpoint, {endpoint.rsplit("/", 1)[0]: master})
    if found != "register":
        return found
    pin = endpoint.rsplit("/", 1)[1]
    if master.startswith("ICG"):
        return "clock gate enable"
    return "register" if pin == "D" else f"register {pin}"


def quantile(values, share):
    ordered = sorted(values)
    position = share * (len(ordered) - 1)
    low = math.floor(position)
    high = min(low + 1, len(ordered) - 1)
    return ordered[low] + (ordered[high] - ordered[low]) * (position - low)


def spread(values):
    return quantile(values, 0.5), quantile(values, 1 - SHARE), quantile(values, SHARE)


def margin_for(mode, ends, reach):
    """margin from the padded ends, its raise for the ECO reach, and the ends beyond any margin"""
    padded = [end for end in ends if end["padded"]]
    others = [end for end in ends if not end["padded"]]
    from_padded = quantile([end["difference"] for end in padded], SHARE) if padded else None
    bounds = [end["difference"] - reach for end in padded]
    beyond = []
    for end in others:
        if end["extracted"] >= -reach:
            continue
        if MISSED_ONLY[mode] and end["global"] >= 0:
            beyond.append(end)
        else:
            bounds.append(end["difference"] - reach)
    from_eco = max(bounds) if bounds else None
    found = [value for value in (from_padded, from_eco) if value is not None]
    margin = math.ceil(max(found)) if found else None
    return margin, from_padded, from_eco, beyond


def predicted(mode, end, margin):
    """extracted slack foreseen after a global-route repair to the margin"""
    if end["padded"]:
        return margin - end["difference"]
    if MISSED_ONLY[mode] and end["global"] >= 0:
        return end["extracted"]
    return max(end["global"], margin) - end["difference"]


def write_table(out, reach):
    joined = {}
    print("hold slack at FF on global routes less that on extracted wires, by endpoint (ps)")
    for mode in MODES:
        estimate, estimate_source = read_table(f"{out}/{mode}_global.tsv")
        extracted, extracted_source = read_table(f"{out}/{mode}_extracted.tsv")
        print(f"{mode}: {estimate_source}; {extracted_source}")
        names = estimate.keys() & extracted.keys()
        if not names:
            fail(f"{mode}: no endpoint joins")
        with open(f"{out}/{mode}_unjoined.txt", "w") as listing:
            for side, rows, other in (("global only", estimate, extracted), ("extracted only", extracted, estimate)):
                missing = sorted(rows.keys() - other.keys())
                kinds = collections.Counter(kind(name, rows[name][0]) for name in missing)
                listing.write("".join(f"{side}\t{kind(name, rows[name][0])}\t{name}\n" for name in missing))
                print(f"  {side}: {len(missing)}" + "".join(f", {name} {count}" for name, count in kinds.most_common()))
        changed = sum(1 for name in names if (estimate[name][3] is None) != (extracted[name][3] is None))
        if changed:
            print(f"  {changed} joined endpoints are behind a global-route hold buffer on one side only")
        joined[mode] = [{"name": name, "kind": kind(name, extracted[name][0]), "global": estimate[name][2],
                         "extracted": extracted[name][2], "difference": estimate[name][2] - extracted[name][2],
                         "padded": extracted[name][3] is not None} for name in sorted(names)]

    print()
    print(f"{'mode':8} {'endpoint':26} {'joined':>7} {'median':>7} {'p5':>7} {'p95':>7} {'miss global':>11} "
          f"{'miss extracted':>14}")
    for mode in MODES:
        groups = collections.defaultdict(list)
        for end in joined[mode]:
            groups[end["kind"]].append(end)
        groups["every endpoint"] = joined[mode]
        for name, ends in sorted(groups.items(), key=lambda item: (item[0] == "every endpoint", -len(item[1]))):
            median, low, high = spread([end["difference"] for end in ends])
            missed = sum(1 for end in ends if end["global"] < 0)
            missed_extracted = sum(1 for end in ends if end["extracted"] < 0)
            print(f"{mode:8} {name:26} {len(ends):7d} {median:7.1f} {low:7.1f} {high:7.1f} {missed:11d} "
                  f"{missed_extracted:14d}")

    print()
    print("endpoints behind the hold buffers of their mode's global-route stage, extracted slack (ps)")
    print(f"{'mode':8} {'endpoint':26} {'padded':>7} {'worst':>7} {'p5':>7} {'median':>7} {'p95':>7} "
          f"{'global':>7} {'diff median':>11} {'diff p95':>8}")
    for mode in MODES:
        groups = collections.defaultdict(list)
        for end in joined[mode]:
            if end["padded"]:
                groups[end["kind"]].append(end)
        if not groups:
            print(f"{mode:8} {'none':26}")
            continue
        groups["every padded endpoint"] = [end for end in joined[mode] if end["padded"]]
        for name, ends in sorted(groups.items(), key=lambda item: (item[0] == "every padded endpoint", -len(item[1]))):
            median, low, high = spread([end["extracted"] for end in ends])
            worst = min(end["extracted"] for end in ends)
            on_global = quantile([end["global"] for end in ends], 0.5)
            difference, _, difference_high = spread([end["difference"] for end in ends])
            print(f"{mode:8} {name:26} {len(ends):7d} {worst:7.1f} {low:7.1f} {median:7.1f} {high:7.1f} "
                  f"{on_global:7.1f} {difference:11.1f} {difference_high:8.1f}")
    print("global: median slack on global routes; diff: global-route slack less extracted slack")

    print()
    print(f"global-route hold margin, with misses of up to {reach:g} ps on extracted wires left to the ECO stage")
    print(f"{'mode':8} {'padded':>7} {'p95':>7} {'ECO bound':>9} {'margin':>7} {'padded <0':>9} {'ends <0':>8} "
          f"{'worst':>7} {'beyond':>7}")
    margins = []
    for mode in MODES:
        ends = joined[mode]
        margin, from_padded, from_eco, beyond = margin_for(mode, ends, reach)
        count = sum(1 for end in ends if end["padded"])
        if margin is None:
            print(f"{mode:8} {count:7d} {'-':>7} {'-':>9} {'none':>7}")
            continue
        margins.append(margin)
        after = [(end, predicted(mode, end, margin)) for end in ends]
        below = sum(1 for end, slack in after if end["padded"] and slack < 0)
        ends_below = sum(1 for end, slack in after if slack < 0)
        worst = min(slack for end, slack in after)
        print(f"{mode:8} {count:7d} {'-' if from_padded is None else f'{from_padded:.1f}':>7} "
              f"{'-' if from_eco is None else f'{from_eco:.1f}':>9} {margin:7d} {below:9d} {ends_below:8d} "
              f"{worst:7.1f} {len(beyond):7d}")
        for end in beyond[:5]:
            print(f"  beyond any margin: {end['name']} {end['global']:.1f} on global routes, {end['extracted']:.1f} extracted")
    if not margins:
        fail("no mode has a padded endpoint or an ECO bound, so no margin follows")
    print(f"one margin for the three global-route stages: {max(margins)} ps")
    print(f"p95: the {SHARE:.0%} point of the difference over the padded endpoints, so that {SHARE:.0%} of them would")
    print("  end at or above zero on extracted wires if padded to exactly the margin on global routes")
    print(f"ECO bound: the least margin that leaves no padded endpoint, and no other endpoint now more than {reach:g} ps")
    print(f"  short on extracted wires, more than {reach:g} ps short")
    print("margin: the larger of the two, rounded up to 1 ps; padded <0, ends <0 and worst: extracted slack foreseen")
    print("  at that margin, with every padded endpoint at exactly the margin on global routes")
    print(f"beyond: endpoints that meet hold on global routes and miss by more than {reach:g} ps on extracted wires,")
    print("  which the capture and shift stages pad at no margin")
    print("Note that a repair which pads past its margin (global column above against the stage's margin) sets")
    print("  the padding by itself, and no margin removes that part.")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    lists = commands.add_parser("lists", help="hold buffers of each mode's global-route stage")
    lists.add_argument("flow")
    lists.add_argument("out")
    table = commands.add_parser("table", help="join the sessions' tables and derive the margin")
    table.add_argument("out")
    table.add_argument("--eco-reach", type=float, required=True,
                       help="deepest miss on extracted wires, in ps, that is left to the ECO stage")
    arguments = parser.parse_args()
    if arguments.command == "lists":
        write_lists(arguments.flow, arguments.out)
    else:
        write_table(arguments.out, arguments.eco_reach)


if __name__ == "__main__":
    main()
