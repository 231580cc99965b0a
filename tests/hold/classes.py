"""Hold buffers of a layout, by the stage that inserted them and the kind of path.

classes.py lists FLOW OUT   writes OUT/<mode>.txt, the buffers of each mode's repair
classes.py table FLOW OUT   reads OUT/<mode>.tsv and prints the table of classes
"""
import collections
import re
import sys

# repair stages in flow order, and the mode that each one times
STAGES = [("6_cts", "func"), ("6_capture", "capture"), ("6_shift", "shift"), ("7_global", "func"),
          ("7_capture_global", "capture"), ("7_shift_global", "shift"), ("7_route", "func"),
          ("8_limits", "func"), ("8_func", "func"), ("8_capture", "capture"), ("8_shift", "shift")]
MODES = ("func", "shift", "capture")
SRAMS = ("fakeram_256x64", "fakeregfile_128x64", "fakeregfile_32x46", "fakeram_256x128")


def components(path):
    """instance name to master, from a DEF"""
    found = {}
    inside = False
    with open(path) as text:
        for line in text:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.lstrip().startswith("- "):
                fields = line.split()
                found[fields[1].replace("\\", "")] = fields[2]
    return found


def hold_buffers(path):
    return {name for name, master in components(path).items() if name.startswith("hold")}


def write_lists(flow, out):
    final = hold_buffers(f"{flow}/final/dvmp.def")
    seen = set()
    lists = {mode: [] for mode in MODES}
    for stage, mode in STAGES:
        added = sorted((hold_buffers(f"{flow}/{stage}.def") & final) - seen)
        lists[mode] += [f"{name}\t{stage}" for name in added]
        seen |= set(added)
    if seen != final:
        sys.exit(f"{len(final - seen)} hold buffers of the final layout appear in no repair stage")
    for mode in MODES:
        with open(f"{out}/{mode}.txt", "w") as listing:
            listing.write("".join(line.split("\t")[0] + "\n" for line in lists[mode]))
        with open(f"{out}/{mode}_stages.txt", "w") as listing:
            listing.write("".join(line + "\n" for line in lists[mode]))
    print(f"{len(final)} hold buffers: " + ", ".join(f"{mode} {len(lists[mode])}" for mode in MODES))


def endpoint_kind(endpoint, masters):
    if "/" not in endpoint:
        return "port"
    instance, pin = endpoint.rsplit("/", 1)
    if masters.get(instance) in SRAMS:
        return "SRAM input"
    if "sync_stage0" in instance:
        return "synchronizer first stage"
    if pin == "SI":
        return "scan input"
    return "register"


def start_kind(startpoint):
    if "/" not in startpoint:
        return "port"
    if re.search(r"u_reset_sync_|u_reset_ctrl_\w+\.reset", startpoint):
        return "reset"
    return "register"


def write_table(flow, out):
    masters = components(f"{flow}/final/dvmp.def")
    stages = {}
    for mode in MODES:
        for line in open(f"{out}/{mode}_stages.txt"):
            name, stage = line.split()
            stages[name] = stage
    classes = collections.defaultdict(list)
    problems = []
    for mode in MODES:
        for line in open(f"{out}/{mode}.tsv"):
            fields = line.rstrip("\n").split("\t")
            if len(fields) == 2 and fields[1] in ("unconstrained", "missing"):
                # a buffer whose stage's mode times no path through it
                problems.append(f"{mode}: {fields[0]} from {stages[fields[0]]}, {fields[1]}")
                classes[(mode, "-", f"no path ({fields[1]})")].append((0.0, 0.0, 0.0, 0, stages[fields[0]]))
                continue
            if len(fields) != 11:
                sys.exit(f"{mode}: unread line: {line.strip()}")
            name, start, start_tree, start_clock, end, end_tree, end_clock, slack, launch, arrival, buffers = fields
            kind = endpoint_kind(end, masters)
            if start_kind(start) == "reset" and kind == "register":
                kind = "reset"
            key = (mode, f"{start_tree} to {end_tree}", kind)
            classes[key].append((float(slack), float(launch), float(arrival), int(buffers), stages[name]))
    total = sum(len(rows) for rows in classes.values())
    print(f"{'mode':8} {'trees':18} {'endpoint':26} {'buffers':>7} {'per path':>8} {'slack':>6} "
          f"{'need':>6} {'data':>6}  stages")
    for key, rows in sorted(classes.items(), key=lambda item: -len(item[1])):
        count = len(rows)
        slack = sum(row[0] for row in rows) / count
        need = sum(row[2] - row[0] - row[1] for row in rows) / count
        data = sum(row[2] - row[1] for row in rows) / count
        per_path = sum(row[3] for row in rows) / count
        stage_counts = collections.Counter(row[4] for row in rows)
        print(f"{key[0]:8} {key[1]:18} {key[2]:26} {count:7d} {per_path:8.1f} {slack:6.1f} {need:6.1f} {data:6.1f}  "
              + ", ".join(f"{stage} {n}" for stage, n in stage_counts.most_common()))
    print(f"total {total}")
    print("per path: hold buffers on the worst path through a buffer; slack: its hold slack at FF (ps); "
          "need: required time less the launch clock arrival (capture clock offset, hold check and "
          "uncertainty); data: arrival less the launch clock arrival, buffers included")
    if problems:
        print("\n".join(problems))
        sys.exit(f"{len(problems)} hold buffers have no timed path in the mode of the stage that inserted them")


if __name__ == "__main__":
    command, flow, out = sys.argv[1:4]
    {"lists": write_lists, "table": write_table}[command](flow, out)
