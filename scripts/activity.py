import argparse
import json
import os
import re
import sys

# A register group is one name assigned with <= in an always_ff, all its bits and array
# elements and every copy of a generate loop together, at one instance path inside a unit.
# A group loads a new value in a cycle in which any of its bits changes.
UNITS = ["u_rx", "u_rot", "u_recq", "u_pred", "u_winbuf", "u_warp", "u_corr", "u_norm", "u_peak", "u_tx"]
GATES = {"u_rot": "u_rot_gate", "u_pred": "u_pred_gate", "u_warp": "u_warp_gate",
         "u_corr": "u_corr_gate", "u_norm": "u_norm_gate"}
TOP = "(top)"
TOP_GROUPS = 40
WIDE_BITS = 64

# READ DATA CONSUMERS
# Where each macro's read data is taken downstream, as a condition on trace signals. The
# predictor takes a queue word in state READ (1) with pred_rd_valid, the warp on capture,
# and the correlator loads its staging row on arrive_q from the bank that read_bank_d2 names.
PRED_TAKE = "@u_pred.state == 1 and @u_recq.pred_rd_valid"
WARP_TAKE = "@u_warp.capture"
CONSUMERS = {
    "u_recq.u_macro0": f"({PRED_TAKE}) or {WARP_TAKE}",
    "u_recq.g_upper[1].u_macro": WARP_TAKE,
    "u_recq.g_upper[2].u_macro": WARP_TAKE,
    "u_recq.g_upper[3].u_macro": WARP_TAKE,
}
for bank in (0, 1):
    for half in ("u_low", "u_high"):
        CONSUMERS[f"u_winbuf.g_bank[{bank}].{half}"] = f"@u_corr.arrive_q and @u_winbuf.read_bank_d2 == {bank}"


def fail(text):
    sys.exit(f"activity: {text}")


def strip_index(text):
    return re.sub(r"\[\d+\]", "", text)


# RTL READING
TOKEN = re.compile(r"""
    \d+\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-F_xXzZ?]+ | '[sS]?[bBoOdDhH][0-9a-fA-F_xXzZ?]+ | '[01xXzZ]
  | \d+(?:\.\d+)? | [A-Za-z_$][A-Za-z0-9_$]*
  | <<<=? | >>>=? | === | !== | == | != | <= | >= | && | \|\| | << | >> | \+: | -: | :: | \+\+ | --
  | \S
""", re.VERBOSE)
NAME = re.compile(r"[A-Za-z_]\w*$")
DECLARATIONS = {"logic", "int", "bit", "integer", "automatic", "static", "var", "reg", "byte", "shortint",
                "longint", "genvar"}


def tokens_of(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"^\s*`[^\n]*", " ", text, flags=re.M)
    text = re.sub(r'"(?:\\.|[^"\\])*"', '""', text)
    return TOKEN.findall(text)


class Reader:
    def __init__(self, tokens):
        self.tokens = tokens
        self.at = 0
        self.nodes = 0

    def peek(self, ahead=0):
        index = self.at + ahead
        return self.tokens[index] if index < len(self.tokens) else ""

    def take(self):
        token = self.peek()
        self.at += 1
        return token

    def group(self):
        start = self.at
        depth = 0
        while True:
            token = self.take()
            if token == "":
                fail("unbalanced brackets in the RTL")
            if token in ("(", "[", "{"):
                depth += 1
            elif token in (")", "]", "}"):
                depth -= 1
                if depth == 0:
                    return self.tokens[start + 1:self.at - 1]

    def until(self, stops):
        start = self.at
        depth = 0
        while True:
            token = self.peek()
            if token == "":
                fail("unexpected end of an RTL file")
            if depth == 0 and token in stops:
                return self.tokens[start:self.at]
            if token in ("(", "[", "{"):
                depth += 1
            elif token in (")", "]", "}"):
                depth -= 1
            self.at += 1

    def skip_label(self):
        if self.peek() == ":":
            self.at += 2

    # Each assignment with <= is noted with the conditions above it, outermost first
    def statement(self, path, sites):
        token = self.peek()
        if token == "begin":
            self.take()
            self.skip_label()
            while self.peek() != "end":
                self.statement(path, sites)
            self.take()
            self.skip_label()
        elif token in ("unique", "unique0", "priority"):
            self.take()
            self.statement(path, sites)
        elif token == "if":
            self.take()
            condition = " ".join(self.group())
            self.nodes += 1
            node = self.nodes
            self.statement(path + [("if", node, condition, True)], sites)
            if self.peek() == "else":
                self.take()
                self.statement(path + [("if", node, condition, False)], sites)
        elif token in ("case", "casez", "casex"):
            self.take()
            select = " ".join(self.group())
            self.nodes += 1
            node = self.nodes
            while self.peek() != "endcase":
                if self.peek() == "default":
                    self.take()
                    label = "default"
                    if self.peek() == ":":
                        self.take()
                else:
                    label = " ".join(self.until([":"]))
                    self.take()
                self.statement(path + [("case", node, select, label)], sites)
            self.take()
        elif token == "for":
            self.take()
            self.group()
            self.statement(path, sites)
        elif token in ("while", "repeat"):
            self.take()
            condition = " ".join(self.group())
            self.statement(path + [("loop", 0, condition, True)], sites)
        elif token == ";":
            self.take()
        elif token in DECLARATIONS:
            self.until([";"])
            self.take()
        else:
            left = self.until(["<=", "=", ";"])
            operator = self.take()
            if operator != ";":
                self.until([";"])
                self.take()
            if operator == "<=":
                sites.extend((name, path) for name in target_names(left))


def target_names(left):
    if not left:
        return []
    if left[0] != "{":
        return [left[0]]
    names = []
    element = []
    depth = 0
    for token in left[1:-1] + [","]:
        if token in ("(", "[", "{"):
            depth += 1
        elif token in (")", "]", "}"):
            depth -= 1
        if token == "," and depth == 0:
            names.append(element[0])
            element = []
        else:
            element.append(token)
    return names


class Module:
    def __init__(self, name):
        self.name = name
        self.registers = {}                 # local name -> [(conditions, block)]
        self.instances = {}                 # local name -> (module, {port: connection})


def read_module(reader, module, block):
    labels = []
    if reader.peek() == "import":
        reader.until([";"])
        reader.take()
    if reader.peek() == "#":
        reader.take()
        reader.group()
    if reader.peek() == "(":
        reader.group()
    reader.until([";"])
    reader.take()
    while True:
        token = reader.peek()
        prefix = "".join(label + "." for label in labels if label)
        if token == "endmodule":
            reader.take()
            break
        if token == "always_ff":
            reader.take()
            reader.take()
            reader.group()
            sites = []
            reader.statement([], sites)
            block += 1
            for name, conditions in sites:
                module.registers.setdefault(prefix + name, []).append((conditions, block))
        elif token in ("always_comb", "always", "always_latch", "initial", "final"):
            reader.take()
            if reader.peek() == "@":
                reader.take()
                reader.group()
            reader.statement([], [])
        elif token in ("function", "task"):
            while reader.take() not in ("endfunction", "endtask"):
                pass
        elif token == "begin":
            reader.take()
            labels.append(reader.tokens[reader.at + 1] if reader.peek() == ":" else "")
            reader.skip_label()
        elif token == "end":
            reader.take()
            labels.pop()
            reader.skip_label()
        elif token in ("for", "if"):
            reader.take()
            reader.group()
        elif token in ("else", "generate", "endgenerate"):
            reader.take()
        elif (NAME.match(token) and token not in DECLARATIONS
              and (reader.peek(1) == "#" or (NAME.match(reader.peek(1)) and reader.peek(2) == "("))):
            kind = reader.take()
            if reader.peek() == "#":
                reader.take()
                reader.group()
            name = reader.take()
            ports = {}
            for match in re.finditer(r"\. (\w+) \( ([^()]*?) \)", " ".join(reader.group())):
                ports[match.group(1)] = match.group(2).strip()
            reader.until([";"])
            reader.take()
            module.instances[prefix + name] = (kind, ports)
        else:
            reader.until([";"])
            reader.take()
    if labels:
        fail(f"module {module.name}: begin and end do not pair")
    return block


def read_modules(paths):
    modules = {}
    block = 0
    for path in paths:
        if not os.path.isfile(path):
            fail(f"{path}: no such RTL file")
        reader = Reader(tokens_of(path))
        while reader.peek() != "":
            if reader.take() == "module":
                module = Module(reader.take())
                modules[module.name] = module
                block = read_module(reader, module, block)
    return modules


# LOAD ENABLES
# Reset branches on rst are left out. An enable is plain when every other assignment of
# the register sits directly under one if (x) with x a single name, and outer when they all
# lie under one such if with more conditions inside it.
def load_enable(sites):
    kept = []
    for conditions, block in sites:
        if conditions and conditions[0][0] == "if" and conditions[0][2] == "rst":
            if conditions[0][3]:
                continue
            conditions = conditions[1:]
        kept.append((conditions, block))
    if not kept:
        return "reset only", None
    if len({block for _, block in kept}) > 1:
        return "-", None
    if all(not conditions for conditions, _ in kept):
        return "every cycle", None
    heads = {conditions[0] if conditions else None for conditions, _ in kept}
    head = heads.pop()
    if heads or head is None or head[0] != "if" or not head[3] or not NAME.match(head[2]):
        return "-", None
    if all(len(conditions) == 1 for conditions, _ in kept):
        return head[2], head[2]
    return head[2] + " (outer)", head[2]


# DESIGN PLAN
# Instances are keyed by their path below the top with generate indices left out.
def instance_tree(modules, top):
    tree = {}

    def walk(module, path):
        tree[path] = module
        for local, (kind, _) in modules[module].instances.items():
            if kind in modules:
                walk(kind, f"{path}.{local}" if path else local)

    walk(top, "")
    return tree


def unit_of(instance):
    if not instance:
        return TOP, ""
    unit, _, inner = instance.partition(".")
    return unit, inner


# TRACE
class Trace:
    def __init__(self, path):
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            fail(f"{path}: no trace")
        self.path = path
        self.variables = {}                 # path -> (code, width)
        self.timescale_ps = None
        scopes = []
        ended = False
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "$scope":
                    scopes.append(words[2])
                elif words[0] == "$upscope":
                    scopes.pop()
                elif words[0] == "$var":
                    self.variables[".".join(scopes + [words[4]])] = (words[3], int(words[2]))
                elif words[0] == "$timescale":
                    text = " ".join(words[1:]).replace("$end", "").strip() or next(stream).strip()
                    match = re.match(r"(\d+)\s*(s|ms|us|ns|ps|fs)$", text)
                    if not match:
                        fail(f"{path}: unreadable timescale '{text}'")
                    unit = {"s": 1e12, "ms": 1e9, "us": 1e6, "ns": 1e3, "ps": 1.0, "fs": 1e-3}[match.group(2)]
                    self.timescale_ps = int(match.group(1)) * unit
                elif words[0] == "$enddefinitions":
                    ended = True
                    break
        if not ended:
            fail(f"{path}: the trace header does not end")
        with open(path, "rb") as stream:
            stream.seek(-1, os.SEEK_END)
            if stream.read(1) != b"\n":
                fail(f"{path}: the trace ends inside a line, so it was cut short")
        if self.timescale_ps is None:
            fail(f"{path}: the trace gives no timescale")

    def code(self, path, what):
        if path not in self.variables:
            fail(f"{self.path}: {what} {path} is not in the trace")
        return self.variables[path][0]


class Level:
    # a condition on trace signals, with the time for which it was true inside the window
    def __init__(self, expression, codes):
        self.test = eval("lambda v: bool(" + expression + ")")
        self.codes = codes
        self.value = False
        self.since = 0
        self.high = 0


def condition(trace, root, expression, what):
    # each @path in expression is a trace path below root, and becomes v["code"]
    codes = []

    def replace(match):
        code = trace.code(f"{root}.{match.group(1)}", what)
        codes.append(code)
        return f"v[{code!r}]"

    return Level(re.sub(r"@([\w.\[\]]+)", replace, expression), codes)


def measure(trace, modules, tree, macro_models, top, root, window):
    root_path = f"{top}.{root}"
    prefix = root_path + "."

    # register groups from the trace variables
    groups = {}
    for path, (code, width) in trace.variables.items():
        if not path.startswith(prefix):
            continue
        parts = path[len(prefix):].split(".")
        instance = ""
        actual = []
        pending = []
        for scope in parts[:-1]:
            key = ".".join(strip_index(part) for part in pending + [scope])
            candidate = f"{instance}.{key}" if instance else key
            if candidate in tree:
                instance = candidate
                actual += pending + [scope]
                pending = []
            else:
                pending.append(scope)
        module = tree[instance]
        local = ".".join(strip_index(part) for part in pending + [parts[-1]])
        if local not in modules[module].registers:
            continue
        unit, inner = unit_of(instance)
        name = f"{inner}.{local}" if inner else local
        group = groups.setdefault((unit, name), {"unit": unit, "name": name, "bits": 0, "codes": {},
                                                 "module": module, "local": local, "scopes": {}})
        if code not in group["codes"]:
            group["codes"][code] = width
            group["bits"] += width
        group["scopes"][".".join(actual + pending)] = len(actual)

    missing = []
    for instance, module in tree.items():
        unit, inner = unit_of(instance)
        for local in modules[module].registers:
            if (unit, f"{inner}.{local}" if inner else local) not in groups:
                missing.append(f"{instance or TOP}.{local}")
    if missing:
        fail(f"{trace.path}: {len(missing)} registers are not in the trace, first {', '.join(sorted(missing)[:8])}")

    # conditions: load enables, clock gates, macro pins and the read data takers
    levels = {}
    for key, group in groups.items():
        label, enable = load_enable(modules[group["module"]].registers[group["local"]])
        group["enable"] = label
        if enable is None:
            continue
        terms = []
        for scope, depth in group["scopes"].items():
            parts = scope.split(".") if scope else []
            for cut in range(len(parts), depth - 1, -1):
                path = ".".join([root_path] + parts[:cut] + [enable])
                if path in trace.variables:
                    terms.append("@" + ".".join(parts[:cut] + [enable]))
                    break
            else:
                fail(f"{trace.path}: enable {enable} of {group['unit']}.{group['name']} is not in the trace")
        levels[("enable", key)] = condition(trace, root_path, " or ".join(sorted(set(terms))), "enable")
    for unit, gate in GATES.items():
        levels[("gate", unit)] = condition(trace, root_path, f"@{gate}.u_icg.ENA or @{gate}.u_icg.SE",
                                           "clock gate pin")
    macros = {}
    for instance, module in tree.items():
        for local, (kind, ports) in modules[module].instances.items():
            if kind not in macro_models:
                continue
            enables = {load_enable(sites)[1] for sites in modules[module].registers.values()} - {None}
            for scope in scopes_of(trace, root_path, instance):
                ce = f"@{scope}.{ports['ce_in']}"
                we = f"@{scope}.{ports['we_in']}"
                macros[scope] = kind
                levels[("ce", scope)] = condition(trace, root_path, ce, "macro pin")
                levels[("read", scope)] = condition(trace, root_path, f"{ce} and not {we}", "macro pin")
                levels[("write", scope)] = condition(trace, root_path, f"{ce} and {we}", "macro pin")
                levels[("load", scope)] = condition(trace, root_path,
                                                    " or ".join(f"@{scope}.{name}" for name in sorted(enables)),
                                                    "read data load")
                if scope not in CONSUMERS:
                    fail(f"no taker of read data is listed for macro {scope}")
                levels[("used", scope)] = condition(trace, root_path, CONSUMERS[scope], "read data taker")

    clock = trace.code(f"{root_path}.clk", "clock")
    reset = trace.code(f"{root_path}.rst_n", "reset")
    gated = {unit: trace.code(f"{root_path}.{gate}.gated_clk", "gated clock") for unit, gate in GATES.items()}
    counts = scan(trace, groups, levels, clock, reset, gated, window)
    return groups, levels, macros, counts


def scopes_of(trace, root_path, instance):
    # trace paths of every copy of an instance that may sit inside generate loops
    pattern = re.compile(re.escape(root_path + ".") + r"(.*)\.[^.]+$")
    found = set()
    for path in trace.variables:
        match = pattern.match(path)
        if match and strip_index(match.group(1)) == instance:
            found.add(match.group(1))
    if not found:
        fail(f"{trace.path}: instance {instance} is not in the trace")
    return sorted(found)


def scan(trace, groups, levels, clock, reset, gated, window):
    start, end = window                     # None: from the rise of rst_n, to the end
    start = float("inf") if start is None else start
    end = float("inf") if end is None else end
    tracked = {}
    for key, group in groups.items():
        for code in group["codes"]:
            tracked.setdefault(code, [[], []])[0].append(group)
        group.update(loads=0, flips=0, last=-1)
    for level in levels.values():
        for code in level.codes:
            tracked.setdefault(code, [[], []])[1].append(level)
    for code in [clock, reset, *gated.values()]:
        tracked.setdefault(code, [[], []])
    pulses = {unit: 0 for unit in gated}
    gated_codes = {code: unit for unit, code in gated.items()}
    edges = []
    values = dict.fromkeys(tracked, 0)
    for level in levels.values():
        level.value = level.test(values)
    time = 0
    reset_seen_low = False

    with open(trace.path) as stream:
        for line in stream:
            if line.startswith("$enddefinitions"):
                break
        for line in stream:
            first = line[0]
            if first == "#":
                time = int(line[1:])
                continue
            if first == "b":
                text, code = line[1:].split()
            elif first in "01xzXZ":
                text, code = first, line[1:].rstrip()
            else:
                continue
            entry = tracked.get(code)
            if entry is None:
                continue
            if "x" in text or "z" in text or "X" in text or "Z" in text:
                text = re.sub("[xXzZ]", "0", text)
            value = int(text, 2)
            old = values[code]
            values[code] = value
            inside = start < time <= end
            if code == clock and value and not old and inside:
                edges.append(time)
            elif code == reset and window[0] is None:
                if not value:
                    reset_seen_low = True
                elif reset_seen_low and start == float("inf"):
                    start = time
                    for level in levels.values():
                        level.since = time
            if code in gated_codes and value and not old and inside:
                pulses[gated_codes[code]] += 1
            if inside and value != old:
                for group in entry[0]:
                    if group["last"] != time:
                        group["last"] = time
                        group["loads"] += 1
                    group["flips"] += (value ^ old).bit_count()
            for level in entry[1]:
                now = level.test(values)
                if now != level.value:
                    if level.value:
                        level.high += max(0, min(time, end) - max(level.since, start))
                    level.value = now
                    level.since = time
    if start == float("inf"):
        fail(f"{trace.path}: rst_n never rises after a reset, so the run has no start")
    end = min(end, time)
    for level in levels.values():
        if level.value:
            level.high += max(0, end - max(level.since, start))
    if len(edges) < 2:
        fail(f"{trace.path}: the clock has {len(edges)} rising edges in the window")
    period = (edges[-1] - edges[0]) / (len(edges) - 1)
    cycles = len(edges)
    for level in levels.values():
        level.cycles = round(level.high / period)
    return {"cycles": cycles, "period_ps": period * trace.timescale_ps, "start": start, "end": end,
            "pulses": pulses}


# TABLES
def share(count, total):
    return f"{100.0 * count / total:.3f}" if total else "-"


def table(headers, rows, numeric):
    widths = [max([len(header)] + [len(row[index]) for row in rows]) for index, header in enumerate(headers)]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(cell.rjust(width) if index in numeric else cell.ljust(width)
                         for index, (cell, width) in enumerate(zip(cells, widths))).rstrip()

    return "\n".join([rule, line(headers), rule] + [line(row) for row in rows] + [rule]) + "\n"


def idle_window(log, timescale_ps):
    if not os.path.isfile(log):
        fail(f"{log}: no idle log")
    text = open(log).read()
    start = re.search(r"^idle_start_ns=([\d.]+)$", text, re.M)
    end = re.search(r"^idle_end_ns=([\d.]+)$", text, re.M)
    cycles = re.search(r"^idle window: (\d+) cycles$", text, re.M)
    if not start or not end or not cycles:
        fail(f"{log}: idle_start_ns, idle_end_ns or the idle window's length is missing")
    window = tuple(round(float(match.group(1)) * 1000 / timescale_ps) for match in (start, end))
    return window, int(cycles.group(1))


# Flops of a synthesized netlist by register name, indices and cell suffix left out
def netlist_flops(path):
    if not os.path.isfile(path):
        fail(f"{path}: no netlist")
    counts = {}
    pattern = re.compile(r"\s*\w*DFF\w*\s+\\?([^\s$]+)")
    for line in open(path):
        match = pattern.match(line)
        if match:
            name = strip_index(match.group(1))
            counts[name] = counts.get(name, 0) + 1
    if not counts:
        fail(f"{path}: no flops in the netlist")
    return counts


def main():
    parser = argparse.ArgumentParser(description="register load shares and macro enables from two traces")
    parser.add_argument("--workload", required=True, help="trace of the workload run")
    parser.add_argument("--idle", required=True, help="trace of the idle bench")
    parser.add_argument("--idle-log", required=True, help="log of the idle bench, with the idle window")
    parser.add_argument("--out", required=True, help="folder for the tables")
    parser.add_argument("--netlist", help="synthesized netlist, for the flops that synthesis keeps")
    parser.add_argument("--workload-top", default="ftm_tb")
    parser.add_argument("--idle-top", default="ftm_idle_tb")
    parser.add_argument("--dut", default="dut")
    options = parser.parse_args()

    design = json.load(open("design.json"))
    modules = read_modules(design["files"])
    tree = instance_tree(modules, design["top"])
    kept = netlist_flops(options.netlist) if options.netlist else None

    runs = {}
    for run, path, top in (("workload", options.workload, options.workload_top),
                           ("idle", options.idle, options.idle_top)):
        trace = Trace(path)
        window, length = (None, None), None
        if run == "idle":
            window, length = idle_window(options.idle_log, trace.timescale_ps)
        runs[run] = measure(trace, modules, tree, set(design["macros"]), top, options.dut, window)
        groups, _, _, counts = runs[run]
        if length is not None and counts["cycles"] != length:
            fail(f"{path}: {counts['cycles']} clock edges in the idle window, where the bench ran {length}")
        print(f"{run}: {counts['cycles']} cycles of {counts['period_ps']:.1f} ps, {len(groups)} register groups")
    work_groups, work_levels, macros, work = runs["workload"]
    idle_groups, idle_levels, _, idle = runs["idle"]
    if set(work_groups) != set(idle_groups):
        fail("the two traces hold different register groups")
    work_cycles = work["cycles"]
    idle_cycles = idle["cycles"]

    def netlist_bits(group):
        if kept is None:
            return ""
        name = group["name"] if group["unit"] == TOP else f"{group['unit']}.{group['name']}"
        return str(kept.get(name, 0))

    os.makedirs(options.out, exist_ok=True)

    # REGISTER GROUPS
    ordered = sorted(work_groups.values(), key=lambda group: (-group["bits"], group["unit"], group["name"]))
    rows = []
    for rank, group in enumerate(ordered):
        if rank >= TOP_GROUPS and group["bits"] <= WIDE_BITS:
            continue
        key = (group["unit"], group["name"])
        idle_group = idle_groups[key]
        row = [group["unit"], group["name"], str(group["bits"]), netlist_bits(group),
               share(group["loads"], work_cycles), share(group["flips"], group["bits"] * work_cycles),
               share(idle_group["loads"], idle_cycles), share(idle_group["flips"], group["bits"] * idle_cycles),
               group["enable"], "", ""]
        if ("enable", key) in work_levels:
            row[9] = share(work_levels[("enable", key)].cycles, work_cycles)
            row[10] = share(idle_levels[("enable", key)].cycles, idle_cycles)
        rows.append(row)
    text = table(["unit", "register", "bits", "netlist", "load %", "bits %", "idle load %", "idle bits %",
                  "enable", "enable %", "idle enable %"], rows, {2, 3, 4, 5, 6, 7, 9, 10})
    open(os.path.join(options.out, "registers.txt"), "w").write(text)

    # UNITS
    rows = []
    for unit in UNITS + [TOP]:
        members = [group for group in work_groups.values() if group["unit"] == unit]
        if not members:
            fail(f"unit {unit} has no registers in the trace")
        bits = sum(group["bits"] for group in members)
        flips = sum(group["flips"] for group in members)
        idle_flips = sum(idle_groups[(unit, group["name"])]["flips"] for group in members)
        netlist = str(sum(int(netlist_bits(group)) for group in members)) if kept else ""
        row = [unit, str(len(members)), str(bits), netlist, share(flips, bits * work_cycles),
               share(idle_flips, bits * idle_cycles)]
        if unit in GATES:
            opened = work_levels[("gate", unit)].cycles
            idle_opened = idle_levels[("gate", unit)].cycles
            row += [GATES[unit], str(opened), share(opened, work_cycles), str(work["pulses"][unit]),
                    str(idle_opened), share(idle_opened, idle_cycles), str(idle["pulses"][unit])]
        else:
            row += ["none", str(work_cycles), share(work_cycles, work_cycles), "",
                    str(idle_cycles), share(idle_cycles, idle_cycles), ""]
        rows.append(row)
    total = [str(sum(int(row[index]) for row in rows)) if kept or index == 2 else "" for index in (2, 3)]
    rows.append(["all", str(len(work_groups))] + total + [""] * 9)
    text = table(["unit", "groups", "bits", "netlist", "bits %", "idle bits %", "gate", "open", "open %",
                  "pulses", "idle open", "idle open %", "idle pulses"], rows, {1, 2, 3, 4, 5, 7, 8, 9, 10, 11, 12})
    open(os.path.join(options.out, "units.txt"), "w").write(text)

    # MACROS
    rows = []
    for scope in sorted(macros):
        row = [scope, macros[scope]]
        for levels in (work_levels, idle_levels):
            ce, read, write, loaded, taken = (levels[(kind, scope)].cycles
                                              for kind in ("ce", "read", "write", "load", "used"))
            row += [str(ce), str(read), str(write), str(loaded), str(taken), str(read - taken)]
        rows.append(row)
    text = table(["macro", "model", "ce", "read", "write", "loaded", "taken", "untaken", "idle ce",
                  "idle read", "idle write", "idle loaded", "idle taken", "idle untaken"], rows, set(range(2, 14)))
    open(os.path.join(options.out, "macros.txt"), "w").write(text)

    # WINDOWS
    with open(os.path.join(options.out, "windows.txt"), "w") as out:
        for run, counts in (("workload", work), ("idle", idle)):
            out.write(f"{run}: {counts['cycles']} cycles of {counts['period_ps']:.1f} ps, from {counts['start']} "
                      f"to {counts['end']} in trace time units\n")
        if kept:
            named = {group["name"] if group["unit"] == TOP else f"{group['unit']}.{group['name']}"
                     for group in work_groups.values()}
            outside = sum(count for name, count in kept.items() if name not in named)
            out.write(f"netlist: {sum(kept.values())} flops, {outside} of them outside the register groups\n")
    print(f"activity: tables written to {options.out}")


if __name__ == "__main__":
    main()
