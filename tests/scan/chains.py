"""usage: chains.py prepare NETLIST CHAIN_REPORT BUILD MODEL...
       chains.py check BUILD
"""

import json
import os
import random
import re
import sys

CHAINS = 16
MARGIN = 256
WARMUP = 16
MINIMUM_MATCH = 64
SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_(R|L|SL)$")
PLAIN_FLOP = re.compile(r"^(DFF|DHL|DLL)\w*_ASAP7_75t_(R|L|SL)$")
BUFFER = re.compile(r"^(BUFx\d+f?|HB\dxp67)_ASAP7_75t_(R|L|SL)$")
INVERTER = re.compile(r"^(INVx\d+|CKINVDCx\d+)_ASAP7_75t_(R|L|SL)$")

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punct>[()\[\]{},;.:#])
  | (?P<other>.)
""", re.VERBOSE | re.DOTALL)


class NetlistError(Exception):
    pass


class Stream:
    def __init__(self, text):
        self.items = []
        for match in TOKEN.finditer(text):
            kind = match.lastgroup
            if kind == "other":
                line = text.count("\n", 0, match.start()) + 1
                raise NetlistError(f"line {line}: cannot read {match.group()!r}")
            if kind not in ("space", "comment"):
                self.items.append((kind, match.group()))
        self.index = 0

    def peek(self):
        if self.index >= len(self.items):
            raise NetlistError("netlist ends early")
        return self.items[self.index]

    def take(self, value=None):
        item = self.peek()
        if value is not None and item[1] != value:
            raise NetlistError(f"expected '{value}', found '{item[1]}' after {self.items[self.index - 1][1]}")
        self.index += 1
        return item

    def skip_statement(self):
        while self.take()[1] != ";":
            pass


def read_connection(stream):
    """One pin's connection: a single-bit net name, a constant, a bus piece or nothing."""
    kind, value = stream.peek()
    if value == ")":
        return None
    if value == "{":
        depth = 0
        while True:
            _, value = stream.take()
            depth += {"{": 1, "}": -1}.get(value, 0)
            if depth == 0:
                return "{bus}"
    if kind == "number":
        stream.take()
        return "{constant}"
    if kind not in ("name", "escaped"):
        raise NetlistError(f"unexpected '{value}' in a connection")
    stream.take()
    net = value
    if stream.peek()[1] == "[":
        stream.take()
        bit = stream.take()[1]
        if stream.peek()[1] == ":":
            stream.take()
            bit += ":" + stream.take()[1]
        stream.take("]")
        net = f"{net}[{bit}]"
    return net


def read_netlist(path):
    with open(path) as handle:
        stream = Stream(handle.read())
    instances = {}
    stream.take("module")
    module = stream.take()[1]
    stream.skip_statement()
    while True:
        kind, value = stream.take()
        if value == "endmodule":
            return module, instances
        if value in ("input", "output", "wire", "inout"):
            stream.skip_statement()
            continue
        if kind not in ("name", "escaped"):
            raise NetlistError(f"unexpected '{value}' at module level")
        master = value
        if stream.peek()[1] == "#":
            raise NetlistError(f"parameters on an instance of {master}")
        name = stream.take()[1]
        stream.take("(")
        pins = {}
        while stream.peek()[1] != ")":
            stream.take(".")
            pin = stream.take()[1]
            stream.take("(")
            pins[pin] = read_connection(stream)
            stream.take(")")
            if stream.peek()[1] == ",":
                stream.take()
        stream.take(")")
        stream.take(";")
        if name in instances:
            raise NetlistError(f"instance {name} appears twice")
        instances[name] = (master, pins)


def cell_outputs(model_files):
    """Output pins of every cell and macro, from their simulation models."""
    outputs = {}
    for path in model_files:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"\bmodule\s+(\w+)\s*\((.*?)endmodule", text, re.DOTALL):
            body = match.group(2)
            names = set()
            for declaration in re.finditer(r"\boutput\b([^;)]*)", body):
                words = re.sub(r"\[[^\]]*\]|\b(logic|reg|wire)\b", " ", declaration.group(1))
                names.update(re.findall(r"[A-Za-z_]\w*", words))
            outputs[match.group(1)] = names
    return outputs


def base_master(master):
    return re.sub(r"_ASAP7_75t_(L|SL)$", "_ASAP7_75t_R", master)


def trace(netlist, model_files):
    module, instances = read_netlist(netlist)
    outputs = cell_outputs(model_files)
    drivers = {}
    problems = []
    for name, (master, pins) in instances.items():
        model = base_master(master)
        if model not in outputs:
            if not pins and model.startswith(("TAPCELL", "FILLER", "DECAP")):
                continue
            raise NetlistError(f"no model for {master} ({name})")
        for pin, net in pins.items():
            if pin in outputs[model] and net and not net.startswith("{"):
                if net in drivers:
                    problems.append(f"net {net} has two drivers")
                drivers[net] = (name, pin)

    chains = []
    on_chain = {}
    for index in range(CHAINS):
        net = f"scan_out[{index}]"
        stages = []
        inversions = 0
        error = None
        while True:
            if re.fullmatch(r"scan_in\[\d+\]", net):
                if net != f"scan_in[{index}]":
                    error = f"starts at {net}"
                break
            if net not in drivers:
                error = f"net {net} has no driver"
                break
            name, pin = drivers[net]
            master, pins = instances[name]
            if SCAN_FLOP.match(master) and pin == "QN":
                if name in on_chain or name in stages:
                    error = f"meets {name} twice"
                    break
                stages.append(name)
                inversions += 1
                net = pins.get("SI")
            elif BUFFER.match(master):
                net = pins.get("A")
            elif INVERTER.match(master):
                inversions += 1
                net = pins.get("A")
            else:
                error = f"passes {master} {name}.{pin}"
                break
            if not net or net.startswith("{"):
                error = f"{name} has no single scan input"
                break
        stages.reverse()
        for name in stages:
            on_chain[name] = index
        chains.append({"index": index, "length": len(stages), "inverted": inversions % 2,
                       "first": stages[0] if stages else "",
                       "last": stages[-1] if stages else "", "error": error, "stages": stages})

    loose = [name for name, (master, _) in instances.items() if SCAN_FLOP.match(master) and name not in on_chain]
    if loose:
        problems.append(f"{len(loose)} scan flops on no chain, first {loose[0]}")
    plain_flops = [name for name, (master, _) in instances.items()
                   if PLAIN_FLOP.match(master) and not re.match(r"^\\?u_occ_(mesh|link|fab)\.", name)]
    if plain_flops:
        problems.append(f"{len(plain_flops)} flops outside the clock controllers without scan, first {plain_flops[0]}")
    return module, chains, problems


def plain(name):
    return name.lstrip("\\").replace("\\[", "[").replace("\\]", "]")


def compare_report(report, chains):
    """The layout's own chain report must name the same ends and lengths."""
    problems = []
    if not os.path.isfile(report):
        for chain in chains:
            chain["reported"] = None
            chain["report_error"] = None
        return [f"no chain report {report}"]
    listed = {}
    with open(report) as handle:
        for line in handle:
            if not line.strip():
                continue
            match = re.fullmatch(r"chain\s+(\d+)\s+(\w+)\s+flops\s+(\d+)\s+first\s+(\S+)\s+last\s+(\S+)\s*", line)
            if not match:
                problems.append(f"chain report: cannot read '{line.strip()}'")
                continue
            listed[int(match.group(1))] = (int(match.group(3)), plain(match.group(4)), plain(match.group(5)))
    for chain in chains:
        index = chain["index"]
        if index not in listed:
            chain["reported"] = None
            chain["report_error"] = "not in the chain report"
            continue
        length, first, last = listed[index]
        chain["reported"] = length
        chain["report_error"] = None
        if length != chain["length"]:
            chain["report_error"] = f"report gives {length} flops"
        elif (first, last) != (plain(chain["first"]), plain(chain["last"])):
            chain["report_error"] = f"report gives the ends {first} and {last}"
    return problems


def patterns(length, index):
    """Alternating bits, a walking one, a walking zero, then pseudo-random bits that differ by chain."""
    bits = [(step + index) % 2 for step in range(32)]
    bits += [1] + [0] * 31
    bits += [0] + [1] * 31
    generator = random.Random(0x5CA0 + index)
    bits += [generator.getrandbits(1) for _ in range(length - len(bits))]
    return bits[:length]


def prepare(netlist, report, build, model_files):
    module, chains, problems = trace(netlist, model_files)
    if module != "dvmp":
        problems.append(f"netlist holds module {module}")
    problems += compare_report(report, chains)
    cycles = max(chain["length"] for chain in chains) + MARGIN
    streams = [patterns(cycles, index) for index in range(CHAINS)]
    with open(os.path.join(build, "patterns.hex"), "w") as handle:
        for cycle in range(cycles):
            word = sum(streams[index][cycle] << index for index in range(CHAINS))
            handle.write(f"{word:04x}\n")
    with open(os.path.join(build, "expected.json"), "w") as handle:
        json.dump({"netlist": netlist, "cycles": cycles, "warmup": WARMUP,
                   "chains": chains, "problems": problems}, handle, indent=1)
    print(f"cycles={cycles} warmup={WARMUP}")


def found_shift(seen, sent):
    """Smallest delay and inversion at which the scan output repeats the input to the end of the run."""
    cycles = len(seen)
    for delay in range(cycles - MINIMUM_MATCH):
        first = seen[delay]
        if first not in "01":
            continue
        inverted = int(first) ^ sent[0]
        if all(seen[cycle] in "01" and int(seen[cycle]) == sent[cycle - delay] ^ inverted
               for cycle in range(delay, cycles)):
            return delay, inverted
    return None, None


def check(build):
    with open(os.path.join(build, "expected.json")) as handle:
        expected = json.load(handle)
    cycles = expected["cycles"]
    with open(os.path.join(build, "scan_out.txt")) as handle:
        lines = [line.strip() for line in handle if line.strip()]
    problems = list(expected["problems"])
    if len(lines) != cycles:
        problems.append(f"simulation gave {len(lines)} of {cycles} cycles")
        lines = []
    elif any(not re.fullmatch(r"[01xXzZ]{%d}" % CHAINS, line) for line in lines):
        problems.append("unreadable line in the simulation output")
        lines = []
    lines = [line.lower() for line in lines]

    print(f"netlist {expected['netlist']}")
    print("chain  report  netlist  found  inverted  found  result")
    failed = 0
    for chain in expected["chains"]:
        index = chain["index"]
        seen = "".join(line[CHAINS - 1 - index] for line in lines)
        sent = patterns(cycles, index)
        delay, inverted = found_shift(seen, sent) if lines else (None, None)
        notes = []
        for error in (chain["error"], chain["report_error"]):
            if error:
                notes.append(error)
        if delay is None:
            notes.append("output never repeats the input")
        elif (delay, inverted) != (chain["length"], chain["inverted"]):
            notes.append("shift differs from the netlist")
        flushed = seen[chain["length"]:]
        unknown = [cycle for cycle, bit in enumerate(flushed, chain["length"]) if bit not in "01"]
        if unknown:
            notes.append(f"{len(unknown)} unknown bits after the flush, first at cycle {unknown[0]}")
        result = "FAIL" if notes else "PASS"
        failed += bool(notes)
        found = ("-", "-") if delay is None else (delay, inverted)
        reported = "-" if chain["reported"] is None else chain["reported"]
        print(f"{index:>5} {reported:>7} {chain['length']:>8} {found[0]:>6} {chain['inverted']:>9} {found[1]:>6}  {result}"
              + (f"  {'; '.join(notes)}" if notes else ""))
    for problem in problems:
        print(f"problem: {problem}")
    flops = sum(chain["length"] for chain in expected["chains"])
    if failed or problems:
        print(f"scan shift FAIL: {failed} of {CHAINS} chains" + (f", {len(problems)} other problems" if problems else ""))
        return 1
    print(f"scan shift PASS: {CHAINS} chains, {flops} scan flops")
    return 0


def main(arguments):
    try:
        if arguments[:1] == ["prepare"] and len(arguments) >= 5:
            prepare(arguments[1], arguments[2], arguments[3], arguments[4:])
            return 0
        if arguments[:1] == ["check"] and len(arguments) == 2:
            return check(arguments[1])
    except (NetlistError, OSError, json.JSONDecodeError) as error:
        print(f"scan shift FAIL: {error}")
        return 1
    print(__doc__.strip())
    return 2


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
