# ============================================================================
# register_activity.py    Register load activity and clock power by group
# ============================================================================

import argparse
import fnmatch
import json
import math
import os
import re
import subprocess
import sys
import time
from pathlib import Path

SCRIPT_DIR = Path(__file__).resolve().parent
TOP = "rld_top"
SRAM_MASTERS = ["RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_1P_1024x64_c2_bm_bist"]

# Cells and cluster sizes of the designed clock tree (specification, section 12.4)
FLOP_CELL      = "sg13g2_dfrbpq_1"
LEAF_CELL      = "sg13g2_buf_4"
BOTTOM_CELL    = "sg13g2_buf_8"
GATE_CELL      = "sg13g2_slgcp_1"
LEAF_FLOPS     = 8
BOTTOM_LEAVES  = 8
GATE_FLOPS     = 3


class ActivityError(Exception):
    pass


def run(argv, log, cwd=None, env=None, timeout=None):
    with open(log, "w") as output:
        done = subprocess.run([str(word) for word in argv], stdout=output, stderr=subprocess.STDOUT,
                              cwd=cwd, env=env, timeout=timeout)
    if done.returncode != 0:
        tail = Path(log).read_text(errors="replace").splitlines()[-12:]
        raise ActivityError(f"{Path(str(argv[0])).name} ended with status {done.returncode}; see {log}\n"
                            + "\n".join(tail))


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------
class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.groups = []

    def find(self, kind, name=None):
        return [group for group in self.groups
                if group.kind == kind and (name is None or (group.args and group.args[0] == name))]


LIBERTY_TOKEN = re.compile(r'\s+|\\\n|/\*.*?\*/|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


def read_liberty(path):
    tokens = [token for token in LIBERTY_TOKEN.findall(Path(path).read_text())
              if token.strip() and token != "\\\n" and not token.startswith("/*")]
    root = Group("root", [])
    stack = [root]
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "}":
            stack.pop()
            index += 1
            continue
        following = tokens[index + 1] if index + 1 < len(tokens) else ""
        if following == ":":
            end = tokens.index(";", index)
            stack[-1].attrs[token] = " ".join(tokens[index + 2:end]).strip('"')
            index = end + 1
        elif following == "(":
            end = tokens.index(")", index)
            args = [word.strip('"') for word in tokens[index + 2:end] if word != ","]
            after = tokens[end + 1] if end + 1 < len(tokens) else ";"
            if after == "{":
                group = Group(token, args)
                stack[-1].groups.append(group)
                stack.append(group)
                index = end + 2
            else:
                stack[-1].attrs.setdefault(token, args)
                index = end + 2 if after == ";" else end + 1
        else:
            raise ActivityError(f"{path}: Liberty token {token!r} not understood")
    library = root.groups[0]
    return {cell.args[0]: cell for cell in library.find("cell")}, library


def numbers(text):
    return [float(word) for word in text.replace("\\", " ").replace(",", " ").replace('"', " ").split()]


def interpolate(axis, values, point):
    if len(axis) == 1:
        return values[0]
    index = 0
    while index < len(axis) - 2 and point > axis[index + 1]:
        index += 1
    low, high = axis[index], axis[index + 1]
    return values[index] + (values[index + 1] - values[index]) * (point - low) / (high - low)


def table_value(table, first, second=None):
    values = numbers(" ".join(table.attrs["values"]))
    if "index_1" not in table.attrs:
        return values[0]
    axis1 = numbers(table.attrs["index_1"][0])
    if "index_2" in table.attrs:
        axis2 = numbers(table.attrs["index_2"][0])
        rows = [values[row * len(axis2):(row + 1) * len(axis2)] for row in range(len(axis1))]
        return interpolate(axis1, [interpolate(axis2, row, second) for row in rows], first)
    return interpolate(axis1, values, first)


def pin_energy(cell, pin_name, slew_ns, load_pf=None, related=None):
    """Internal energy in pJ of one rise and one fall, from the entry without a when condition."""
    pins = cell.find("pin", pin_name)
    if not pins:
        raise ActivityError(f"Liberty cell {cell.args[0]} has no pin {pin_name}")
    entries = [entry for entry in pins[0].find("internal_power")
               if "when" not in entry.attrs and (related is None or entry.attrs.get("related_pin") == related)]
    if not entries:
        raise ActivityError(f"Liberty cell {cell.args[0]} pin {pin_name} has no unconditional internal power")
    energy = 0.0
    for kind in ("rise_power", "fall_power"):
        tables = entries[0].find(kind)
        if not tables:
            raise ActivityError(f"Liberty cell {cell.args[0]} pin {pin_name} has no {kind}")
        energy += table_value(tables[0], slew_ns, load_pf)
    return energy


def pin_capacitance(cell, pin_name):
    pins = cell.find("pin", pin_name)
    if not pins or "capacitance" not in pins[0].attrs:
        raise ActivityError(f"Liberty cell {cell.args[0]} has no capacitance on pin {pin_name}")
    return float(pins[0].attrs["capacitance"])


def cell_kinds(cells):
    flops, gates, outputs = set(), set(), {}
    for name, cell in cells.items():
        if cell.find("ff"):
            flops.add(name)
        if "clock_gating_integrated_cell" in cell.attrs:
            gates.add(name)
        outputs[name] = {pin.args[0] for pin in cell.find("pin") if pin.attrs.get("direction") == "output"}
    return flops, gates, outputs


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")


def plain_name(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def layout_name(name):
    """An instance name as the netlist writes it; OpenDB escapes brackets."""
    return re.sub(r"\\(.)", r"\1", plain_name(name))


def read_netlist(path, outputs):
    text = Path(path).read_text()
    module = re.search(rf"^module\s+{TOP}\b", text, re.M)
    if module is None:
        raise ActivityError(f"{path} holds no module {TOP}")
    instances, drivers = {}, {}
    for match in INSTANCE.finditer(text, module.end()):
        master, name = match.group(1), plain_name(match.group(2))
        if master in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        pins = {pin: plain_name(net) for pin, net in CONNECTION.findall(match.group(3))}
        instances[name] = (master, pins)
        for pin in outputs.get(master, ()):
            if pin in pins:
                drivers[pins[pin]] = (name, master)
    return instances, drivers


def clock_root(net, drivers, instances, gate_cells):
    """The port that a clock net comes from, and the nearest clock gate on the way."""
    gate = None
    for _ in range(64):
        if net not in drivers:
            return net, gate
        name, master = drivers[net]
        pins = instances[name][1]
        if master in gate_cells:
            gate = gate or name
            net = pins["CLK"]
        elif re.match(r"^sg13g2_buf_\d+$", master):
            net = pins["A"]
        else:
            raise ActivityError(f"clock net {net} is driven by {master} {name}, which is no buffer or gate")
    raise ActivityError(f"clock net {net} does not end at a port")


# ----------------------------------------------------------------------------
# RTL names
# ----------------------------------------------------------------------------
BIT_NAME = re.compile(r"^(.*?)(?:\[(\d+)\])?$")


def register_bit(instance, q_net):
    """The RTL signal bit of a flop: its instance name without the cell suffix, else its Q net."""
    suffix = re.match(r"^(.*)\$_[A-Z0-9_]+_$", instance)
    match = BIT_NAME.match(suffix.group(1) if suffix else q_net)
    return match.group(1), (int(match.group(2)) if match.group(2) is not None else None)


def rtl_wires(checkout, design, folder, liberty, threads):
    """Width, offset and direction of every signal of the flattened RTL."""
    kit = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref/sg13g2_sram/lib"
    files = " ".join(str(checkout / file) for file in design["files"])
    script = folder / "wires.ys"
    json_file = folder / "wires.json"
    script.write_text(
        f"read_liberty -lib {liberty}\n"
        + "".join(f"read_liberty -lib {kit / (macro + '_typ_1p20V_25C.lib')}\n" for macro in SRAM_MASTERS)
        + f"read_slang -D SYNTHESIS --ignore-assertions --top {design['top']} -j {threads} {files}\n"
        + f"hierarchy -top {design['top']}\nflatten\ndelete t:*\nwrite_json {json_file}\n")
    run(["yosys", "-q", "-s", script], folder / "wires.log")
    netnames = json.loads(json_file.read_text())["modules"][design["top"]]["netnames"]
    return {name: (len(entry["bits"]), entry.get("offset", 0), bool(entry.get("upto", 0)))
            for name, entry in netnames.items()}


def flat_bit(word, index, wires):
    if word not in wires:
        raise ActivityError(f"flop register {word} is no signal of the RTL")
    width, offset, upto = wires[word]
    if index is None:
        if width != 1:
            raise ActivityError(f"flop register {word} names no bit of its {width}-bit signal")
        return 0
    position = (offset + width - 1 - index) if upto else (index - offset)
    if not 0 <= position < width:
        raise ActivityError(f"flop register {word}[{index}] lies outside the signal's {width} bits")
    return position


EXPRESSION_TOKEN = re.compile(r"\s*(?:(\d+'[bdhBDH][0-9a-fA-F_]+|\d+)|(==|!=|>=|<=|&&|\|\||[()&|^~!<>])"
                              r"|([A-Za-z_]\w*(?:\[\d+\])*(?:\.[A-Za-z_]\w*(?:\[\d+\])*)*(?:\[\d+:\d+\])?))")


def enable_expression(text, wires):
    """A Verilog expression of RTL signals, each taken below the testbench's dut."""
    parts = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = EXPRESSION_TOKEN.match(text, position)
        if match is None or match.end() == position:
            raise ActivityError(f"enable signal {text!r} not understood at {text[position:]!r}")
        literal, operator, path = match.groups()
        if path:
            signal, select = path, ""
            if signal not in wires:
                bit = re.match(r"^(.*)(\[\d+(?::\d+)?\])$", path)
                if bit is None or bit.group(1) not in wires:
                    raise ActivityError(f"enable signal {path} is no signal of the RTL")
                signal, select = bit.group(1), bit.group(2)
            parts.append(f"tb.dut.{signal}{select}")
        else:
            parts.append(literal or operator)
        position = match.end()
    if not parts:
        raise ActivityError("empty enable signal")
    return " ".join(parts)


# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------
GROUP_COLUMNS = ["group", "family", "unit", "registers", "gates", "load condition", "enable signal"]
SAVING_BAR_UW = 500.0
SPLIT = re.compile(r"^(one|none|scope|slices \d+|bits \d+)$")
PATTERN = re.compile(r"^([^:\s]+)(?::(\d+)-(\d+)/(\d+))?$")


def read_groups(path):
    rows = []
    header = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = [field.strip() for field in line.split("\t")]
        if header is None:
            if fields != GROUP_COLUMNS:
                raise ActivityError(f"{path}:{number}: header is not {', '.join(GROUP_COLUMNS)}")
            header = fields
            continue
        if len(fields) != len(GROUP_COLUMNS):
            raise ActivityError(f"{path}:{number}: {len(fields)} fields, expected {len(GROUP_COLUMNS)}")
        group, family, unit, registers, split, condition, signal = fields
        if not group or not family or not unit or not registers.split():
            raise ActivityError(f"{path}:{number}: group, family, unit and registers must not be empty")
        if not SPLIT.match(split):
            raise ActivityError(f"{path}:{number}: gates {split!r} is not one, none, scope, slices N or bits N")
        patterns = []
        for text in registers.split():
            match = PATTERN.match(text)
            if match is None:
                raise ActivityError(f"{path}:{number}: register pattern {text!r} not understood")
            glob, low, high, period = match.groups()
            patterns.append((text, glob, None if low is None else (int(low), int(high), int(period))))
        rows.append({"group": group, "family": family, "unit": unit, "patterns": patterns, "split": split,
                     "condition": condition, "signal": "" if signal == "-" else signal})
    if not rows:
        raise ActivityError(f"{path} holds no group")
    names = [row["group"] for row in rows]
    twice = sorted({name for name in names if names.count(name) > 1})
    if twice:
        raise ActivityError(f"{path}: group names used twice: {', '.join(twice)}")
    return rows


def default_groups(flops):
    """One group for each unit and register name, generate indices folded."""
    rows = {}
    for flop in flops:
        if flop["domain"] == "core":
            register = re.sub(r"\[\d+\]", "[*]", flop["word"])
            rows.setdefault(register, {"group": register, "family": register, "unit": flop["unit"],
                                       "patterns": [(register, register, None)], "split": "one",
                                       "condition": "-", "signal": ""})
    return list(rows.values())


def glob_match(pattern, name):
    return fnmatch.fnmatchcase(name, pattern.replace("[", "[[]"))


def pattern_takes(pattern, flop):
    _, glob, bits = pattern
    if not (glob_match(glob, flop["word"]) or glob_match(glob, flop["bit_name"])):
        return False
    if bits is None:
        return True
    low, high, period = bits
    return low <= flop["position"] % period <= high


def assign_groups(flops, rows):
    taken = {}
    for row in rows:
        row["flops"] = []
        for pattern in row["patterns"]:
            matched = 0
            for flop in flops:
                if not pattern_takes(pattern, flop):
                    continue
                matched += 1
                if flop["domain"] != "core":
                    raise ActivityError(f"group {row['group']}: pattern {pattern[0]} takes the ring_clk "
                                        f"flop {flop['name']}")
                owner = taken.get(flop["name"])
                if owner is not None and owner is not row:
                    raise ActivityError(f"flop {flop['name']} is in two groups: {owner['group']} "
                                        f"and {row['group']}")
                if owner is None:
                    taken[flop["name"]] = row
                    row["flops"].append(flop)
            if matched == 0:
                raise ActivityError(f"group {row['group']}: pattern {pattern[0]} matches no flop")
    left = [flop["name"] for flop in flops if flop["domain"] == "core" and flop["name"] not in taken]
    if left:
        raise ActivityError(f"{len(left)} core_clk flops are in no group, the first: {', '.join(left[:5])}")
    for flop in flops:
        flop["group"] = taken[flop["name"]]["group"] if flop["name"] in taken else "-"


def scope(word):
    return word.rsplit(".", 1)[0] if "." in word else ""


def gate_domains(rows, wires, widths):
    """Flops that share one clock gate: the netlist's gates, else the gates that a row plans."""
    domains = {}
    for row in rows:
        for flop in row["flops"]:
            if flop["gate"]:
                key = ("gate", row["group"], flop["gate"])
            elif row["split"] in ("one", "none"):
                key = ("row", row["group"])
            elif row["split"] == "scope":
                key = ("row", row["group"], scope(flop["word"]))
            else:
                kind, size = row["split"].split()
                size = int(size)
                width = widths[flop["word"]]
                part = flop["position"] // size if kind == "bits" else flop["position"] * size // width
                key = ("row", row["group"], scope(flop["word"]) if kind == "bits" else "", part)
            domains.setdefault(key, {"row": row, "flops": [], "gate": flop["gate"]})["flops"].append(flop)
    result = list(domains.values())
    for number, domain in enumerate(result):
        domain["index"] = number
        domain["enable"] = ""
        if domain["gate"]:
            wrapper = re.sub(r"\.u_icg$", "", domain["gate"])
            if f"{wrapper}.enable" not in wires:
                raise ActivityError(f"clock gate {domain['gate']} has no enable signal {wrapper}.enable in the RTL")
            domain["enable"] = f"tb.dut.{wrapper}.enable"
    return result


# ----------------------------------------------------------------------------
# Monitor
# ----------------------------------------------------------------------------
def hex_mask(width, bits):
    value = 0
    for bit in bits:
        value |= 1 << bit
    return f"{width}'h{value:x}"


def build_words(flops, wires):
    words = {}
    for flop in flops:
        entry = words.get(flop["word"])
        if entry is None:
            entry = words[flop["word"]] = {"word": flop["word"], "width": wires[flop["word"]][0], "bits": {},
                                           "domain": flop["domain"], "unit": flop["unit"], "index": len(words)}
        if entry["domain"] != flop["domain"]:
            raise ActivityError(f"register {flop['word']} has flops in both clock domains")
        # Flops that synthesis found equal keep one RTL bit; the bit counts once
        entry["bits"].setdefault(flop["position"], []).append(flop)
    for entry in words.values():
        entry["mask"] = hex_mask(entry["width"], entry["bits"])
    return list(words.values())


def slices_of(flops, words_by_name):
    parts = {}
    for flop in flops:
        parts.setdefault(flop["word"], set()).add(flop["position"])
    terms = []
    for name, bits in sorted(parts.items(), key=lambda item: words_by_name[item[0]]["index"]):
        word = words_by_name[name]
        index = word["index"]
        terms.append(f"change_{index}" if bits == set(word["bits"])
                     else f"(change_{index} & {hex_mask(word['width'], bits)})")
    return terms


def write_monitor(path, words, rows, domains, ring_units):
    by_name = {word["word"]: word for word in words}
    core = [word for word in words if word["domain"] == "core"]
    ring = [word for word in words if word["domain"] == "ring"]
    counters = [("word_loads", len(words)), ("word_bits", len(words)), ("group_loads", len(rows)),
                ("group_bits", len(rows)), ("enable_high", len(rows)), ("loads_outside", len(rows)),
                ("domain_loads", len(domains)), ("gate_open", len(domains)), ("ring_loads", len(ring_units))]
    lines = ["// Generated by scripts/register_activity.py", "", "module activity_top;", "",
             "  rld_tb tb ();", "",
             "  longint unsigned core_cycles = 0;", "  longint unsigned ring_cycles = 0;",
             "  bit core_primed = 1'b0;", "  bit ring_primed = 1'b0;"]
    for name, size in counters:
        lines.append(f"  longint unsigned {name} [0:{max(size, 1) - 1}];")
    lines.append(f"  bit enable_before [0:{max(len(rows), 1) - 1}];")
    lines.append(f"  bit open_before [0:{max(len(domains), 1) - 1}];")
    for word in words:
        lines.append(f"  logic [{word['width'] - 1}:0] previous_{word['index']};")
    lines += ["", "  initial begin"]
    for name, size in counters:
        lines.append(f"    for (int index = 0; index < {size}; index++) {name}[index] = 0;")
    lines.append(f"    for (int index = 0; index < {len(rows)}; index++) enable_before[index] = 1'b0;")
    lines.append(f"    for (int index = 0; index < {len(domains)}; index++) open_before[index] = 1'b0;")
    for word in words:
        lines.append(f"    if ($bits(tb.dut.{word['word']}) != {word['width']})")
        lines.append(f"      $display(\"ACTIVITY WIDTH {word['word']} %0d\", $bits(tb.dut.{word['word']}));")
    lines += ["  end", ""]

    # Registers settle between edges, so both domains are sampled at the
    # falling edge and compared with the previous falling edge. An enable
    # sampled there is the value that the next rising edge takes. The
    # streaming operator packs an unpacked array with its first element on
    # the left, which is how the synthesized flop names number its bits.
    for domain, clock, reset, members in (("core", "clk", "core_rst_n", core),
                                          ("ring", "ring_clk", "ring_domain_rst_n", ring)):
        if not members:
            continue
        lines.append(f"  always @(negedge tb.{clock}) begin")
        for word in members:
            lines.append(f"    logic [{word['width'] - 1}:0] current_{word['index']};")
            lines.append(f"    logic [{word['width'] - 1}:0] change_{word['index']};")
        lines.append("    bit load;")
        for word in members:
            lines.append(f"    current_{word['index']} = {{>>{{tb.dut.{word['word']}}}}};")
        lines += [f"    if (tb.dut.{reset} !== 1'b1) begin", f"      {domain}_primed = 1'b0;",
                  "    end else begin", f"      if ({domain}_primed) begin", f"        {domain}_cycles++;"]
        for word in members:
            index = word["index"]
            lines.append(f"        change_{index} = (current_{index} ^ previous_{index}) & {word['mask']};")
            lines.append(f"        if (change_{index} != 0) word_loads[{index}]++;")
            lines.append(f"        word_bits[{index}] += $countones(change_{index});")
        if domain == "core":
            for number, row in enumerate(rows):
                terms = slices_of(row["flops"], by_name)
                lines.append(f"        load = {' | '.join(f'(|{term})' for term in terms)};")
                lines.append(f"        if (load) group_loads[{number}]++;")
                lines.append(f"        group_bits[{number}] += {' + '.join(f'$countones({term})' for term in terms)};")
                if row["expression"]:
                    lines.append(f"        if (enable_before[{number}]) enable_high[{number}]++;")
                    lines.append(f"        else if (load) loads_outside[{number}]++;")
            for entry in domains:
                terms = slices_of(entry["flops"], by_name)
                lines.append(f"        if ({' | '.join(f'(|{term})' for term in terms)}) domain_loads[{entry['index']}]++;")
                if entry["enable"]:
                    lines.append(f"        if (open_before[{entry['index']}]) gate_open[{entry['index']}]++;")
        else:
            for number, unit in enumerate(ring_units):
                terms = [f"(|change_{word['index']})" for word in members if word["unit"] == unit]
                lines.append(f"        if ({' | '.join(terms)}) ring_loads[{number}]++;")
        lines.append("      end")
        for word in members:
            lines.append(f"      previous_{word['index']} = current_{word['index']};")
        if domain == "core":
            for number, row in enumerate(rows):
                if row["expression"]:
                    lines.append(f"      enable_before[{number}] = (({row['expression']}) != 0);")
            for entry in domains:
                if entry["enable"]:
                    lines.append(f"      open_before[{entry['index']}] = ({entry['enable']} === 1'b1);")
        lines += [f"      {domain}_primed = 1'b1;", "    end", "  end", ""]

    lines += ["  final begin", "    $display(\"ACTIVITY CYCLES %0d %0d\", core_cycles, ring_cycles);"]
    for name, size in counters:
        lines.append(f"    for (int index = 0; index < {size}; index++)")
        lines.append(f"      $display(\"ACTIVITY {name} %0d %0d\", index, {name}[index]);")
    lines += ["    $display(\"ACTIVITY END\");", "  end", "", "endmodule"]
    path.write_text("\n".join(lines) + "\n")
    return [name for name, _ in counters], dict(counters)


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
def simulate(checkout, design, folder, monitor, threads, gate_model):
    kit = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
    models = [kit / "RM_IHPSG13_1P_core_behavioral_bm_bist.v", kit / "RM_IHPSG13_1P_1024x64_c2_bm_bist.v",
              kit / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v", kit / "RM_IHPSG13_2P_256x32_c2_bm_bist.v",
              gate_model]
    for model in models:
        if not Path(model).is_file():
            raise ActivityError(f"simulation model {model} is missing")
    bench = design["bench"]
    sources = [checkout / file for file in design["files"] + bench["files"]]
    argv = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
            "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
            "-DFUNCTIONAL", "-DUNIT_DELAY=", "--x-initial", "unique", "--x-assign", "unique",
            "--output-split-cfuncs", 500, "--output-groups", threads, "-MAKEFLAGS", "OPT_FAST=-O1 OPT_GLOBAL=-O1",
            "-j", threads, "--top-module", "activity_top", "--Mdir", folder / "obj", "-o", "activity_bench",
            *models, *sources, monitor]
    run(argv, folder / "build.log")
    period = next(clock["period_ns"] for clock in design["clocks"] if clock["port"] == "clk")
    log = folder / "run.log"
    program = folder / "obj" / "activity_bench"
    # The bench reads its vectors from tests/cases below the working folder
    started = time.time()
    run([program, "+test=workload", f"+period_ns={period}", "+verilator+seed+1"], log, cwd=checkout,
        timeout=1800)
    return log, time.time() - started


def read_counts(log, names, sizes):
    lines = Path(log).read_text(errors="replace").splitlines()
    widths = [line for line in lines if line.startswith("ACTIVITY WIDTH")]
    if widths:
        raise ActivityError(f"registers of another width in simulation than in the RTL: {widths[:3]}")
    if not any(line.strip() == "BENCH PASS" for line in lines):
        raise ActivityError(f"the workload run did not end with BENCH PASS; see {log}")
    if "ACTIVITY END" not in lines:
        raise ActivityError(f"the workload run printed no complete activity counts; see {log}")
    counts = {name: {} for name in names}
    cycles = []
    for line in lines:
        fields = line.split()
        if len(fields) == 4 and fields[0] == "ACTIVITY" and fields[1] == "CYCLES":
            cycles.append((int(fields[2]), int(fields[3])))
        elif len(fields) == 4 and fields[0] == "ACTIVITY" and fields[1] in counts:
            counts[fields[1]][int(fields[2])] = int(fields[3])
    short = [name for name in names if len(counts[name]) != sizes[name]]
    if len(cycles) != 1 or short:
        raise ActivityError(f"activity counts incomplete ({', '.join(short) or 'cycles'}); see {log}")
    if cycles[0][0] == 0:
        raise ActivityError(f"no core_clk cycle was counted after reset; see {log}")
    return cycles[0], counts


# ----------------------------------------------------------------------------
# Power basis
# ----------------------------------------------------------------------------
POWER_UNITS = {"w": 1e6, "mw": 1e3, "uw": 1.0, "nw": 1e-3}


def read_instance_power(path):
    """Total power of each instance in uW, from a table with a header row."""
    rows, header = {}, None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        fields = line.split("\t") if "\t" in line else line.split()
        if header is None:
            header = [field.strip().lower() for field in fields]
            names = [column for column in header if column in ("instance", "inst", "name")]
            totals = [column for column in header if re.match(r"^total[_(](w|mw|uw|nw)\)?$", column)]
            if len(names) != 1 or len(totals) != 1:
                raise ActivityError(f"{path}:{number}: header {line!r} names no instance column and no "
                                    "total power column with its unit")
            name_column, total_column = header.index(names[0]), header.index(totals[0])
            scale = POWER_UNITS[re.sub(r"^total[_(]|\)$", "", totals[0])]
            continue
        if len(fields) != len(header):
            raise ActivityError(f"{path}:{number}: {len(fields)} fields under a header of {len(header)}")
        try:
            power = float(fields[total_column]) * scale
        except ValueError:
            raise ActivityError(f"{path}:{number}: total power {fields[total_column]!r} is no number")
        name = layout_name(fields[name_column])
        if name in rows:
            raise ActivityError(f"{path}:{number}: instance {name} listed twice")
        rows[name] = power
    if not rows:
        raise ActivityError(f"{path} lists no instance")
    return rows


CLOCK_LOAD_COLUMNS = ["flop", "clock", "leaf", "leaf_master", "leaf_sinks", "bottom", "bottom_master",
                      "bottom_sinks"]


def read_clock_loads(path):
    rows = {}
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split("\t") != CLOCK_LOAD_COLUMNS:
        raise ActivityError(f"{path}: header is not {' '.join(CLOCK_LOAD_COLUMNS)}")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(CLOCK_LOAD_COLUMNS) or not fields[4].isdigit() or not fields[7].isdigit():
            raise ActivityError(f"{path}:{number}: line not understood: {line!r}")
        entry = dict(zip(CLOCK_LOAD_COLUMNS, fields))
        for column in ("flop", "leaf", "bottom"):
            entry[column] = layout_name(entry[column])
        if entry["flop"] in rows:
            raise ActivityError(f"{path}:{number}: flop {entry['flop']} listed twice")
        rows[entry["flop"]] = entry
    if not rows:
        raise ActivityError(f"{path} lists no flop")
    return rows


def liberty_basis(cells, slew_ns, voltage, frequency_hz):
    for name in (FLOP_CELL, LEAF_CELL, BOTTOM_CELL, GATE_CELL):
        if name not in cells:
            raise ActivityError(f"the Liberty has no cell {name}")
    to_uw = frequency_hz * 1e-6
    flop_pin = pin_capacitance(cells[FLOP_CELL], "CLK")
    leaf_load = LEAF_FLOPS * flop_pin
    bottom_load = BOTTOM_LEAVES * pin_capacitance(cells[LEAF_CELL], "A")
    leaf = pin_energy(cells[LEAF_CELL], "X", slew_ns, leaf_load, "A") + leaf_load * voltage ** 2
    bottom = pin_energy(cells[BOTTOM_CELL], "X", slew_ns, bottom_load, "A") + bottom_load * voltage ** 2
    gate = pin_energy(cells[GATE_CELL], "CLK", slew_ns) + pin_capacitance(cells[GATE_CELL], "CLK") * voltage ** 2
    return {"pin_uw": pin_energy(cells[FLOP_CELL], "CLK", slew_ns) * to_uw,
            "leaf_uw": leaf * to_uw / LEAF_FLOPS,
            "bottom_uw": bottom * to_uw / (LEAF_FLOPS * BOTTOM_LEAVES),
            "gate_uw": gate * to_uw}


def driver_shares(flops, basis, loads, instance_power):
    """Each core_clk flop's share in uW of its leaf and bottom drivers."""
    core = [flop for flop in flops if flop["domain"] == "core"]
    if loads is None:
        for flop in core:
            flop["leaf_uw"], flop["bottom_uw"] = basis["leaf_uw"], basis["bottom_uw"]
        return
    served = {"leaf": {}, "bottom": {}}
    for flop in core:
        if flop["name"] not in loads:
            raise ActivityError(f"flop {flop['name']} is not in the clock loads table")
        entry = loads[flop["name"]]
        if entry["clock"] != "clk":
            raise ActivityError(f"flop {flop['name']} is clocked from {entry['clock']} in the layout")
        for level in served:
            served[level][entry[level]] = served[level].get(entry[level], 0) + 1
    for flop in core:
        entry = loads[flop["name"]]
        for level in served:
            driver = entry[level]
            if driver not in instance_power:
                raise ActivityError(f"{level} driver {driver} of {flop['name']} is not in the instance table")
            flop[f"{level}_uw"] = instance_power[driver] / served[level][driver]


# ----------------------------------------------------------------------------
# Figures and tables
# ----------------------------------------------------------------------------
def row_figures(rows, domains, counts, cycles, basis):
    for number, row in enumerate(rows):
        flops = row["flops"]
        row["load_share"] = counts["group_loads"][number] / cycles
        row["flop_share"] = counts["group_bits"][number] / (len(flops) * cycles)
        row["enable_share"] = counts["enable_high"][number] / cycles if row["expression"] else None
        row["outside"] = counts["loads_outside"][number]
        row["domains"] = [domain for domain in domains if domain["row"] is row]
        gated = sum(1 for flop in flops if flop["gate"])
        row["gated"] = "yes" if gated == len(flops) else ("part" if gated else "no")
        weighted_load = weighted_open = open_flops = 0.0
        row["hold_uw"] = row["saving_uw"] = 0.0
        row["copies"] = 0
        for domain in row["domains"]:
            count = len(domain["flops"])
            load = counts["domain_loads"][domain["index"]] / cycles
            weighted_load += load * count
            clocked = 1.0
            if domain["gate"]:
                clocked = counts["gate_open"][domain["index"]] / cycles
                weighted_open += clocked * count
                open_flops += count
                row["copies"] += math.ceil(count / GATE_FLOPS)
            pins = count * basis["pin_uw"]
            leaf = sum(flop["leaf_uw"] for flop in domain["flops"])
            bottom = sum(flop["bottom_uw"] for flop in domain["flops"])
            row["hold_uw"] += max(clocked - load, 0.0) * (pins + leaf + bottom)
            if not domain["gate"]:
                row["saving_uw"] += ((1.0 - load) * (pins + leaf)
                                     - math.ceil(count / GATE_FLOPS) * basis["gate_uw"])
        row["domain_share"] = weighted_load / len(flops)
        row["open_share"] = weighted_open / open_flops if open_flops else None
        row["gates"] = len(row["domains"])


def align(table):
    widths = [max(len(row[column]) for row in table) for column in range(len(table[0]))]
    numeric = [column for column in range(1, len(table[0]))
               if all(re.match(r"^[-\d.]*$", row[column]) for row in table[1:])]
    lines = []
    for number, row in enumerate(table):
        cells = [cell.rjust(widths[column]) if column in numeric and number else cell.ljust(widths[column])
                 for column, cell in enumerate(row)]
        lines.append("  ".join(cells).rstrip())
        if number == 0:
            lines.append("  ".join("-" * width for width in widths))
    return lines


def share(value):
    return "-" if value is None else f"{100 * value:.2f}"


def write_table(path, context, rows, ring_units, basis, estimated):
    mark = "*" if estimated else ""
    lines = [
        f"Register activity of {TOP} in the workload run",
        "",
        f"RTL          {context['checkout']} at {context['commit']}",
        f"Netlist      {context['netlist']}",
        f"Groups       {context['groups']}",
        f"core_clk     {context['core_cycles']} cycles after reset, registers compared between rising edges",
        f"ring_clk     {context['ring_cycles']} cycles after reset",
        f"Flops        {context['core_flops']} core_clk in {len(rows)} groups, {context['ring_flops']} ring_clk",
        f"Power        {context['basis']}",
        f"Run time     {context['seconds']:.0f} s (simulation {context['sim_seconds']:.1f} s)",
        "",
        "Load % is the share of core_clk cycles in which at least one flop of the group takes a new",
        "value, and Gate load % the flop-weighted mean of that share over the group's clock gates,",
        "built or planned. Flop % is the flop-weighted mean of each flop's own share. Enable % is the",
        "share of cycles in which the enable signal is high at the rising edge, and Outside counts",
        "the loads at an edge where it was low. Open % is the flop-weighted mean share of cycles in",
        "which a built clock gate is open. Hold uW is the clock power of the cycles in which the",
        "flops are clocked without a load: their clock pins and their share of the leaf and bottom",
        "drivers. Saving uW is what gating an ungated group would save: each gate's hold share times",
        f"the clock pins and leaf share, less one gate copy for every {GATE_FLOPS} flops. Gates 'none'",
        "marks groups that no gate is planned for, whose saving is a bound for one gate; the totals",
        "count the saving of planned gates alone.",
        "",
    ]
    if estimated:
        lines += [
            "* Estimate from the typical-corner Liberty, without wire capacitance: clock pin",
            f"  {basis['pin_uw']:.3f} uW a flop, leaf {basis['leaf_uw']:.3f} uW a flop ({LEAF_CELL} "
            f"driving {LEAF_FLOPS} flops), bottom {basis['bottom_uw']:.3f} uW a flop",
            f"  ({BOTTOM_CELL} driving {BOTTOM_LEAVES} leaves), gate copy {basis['gate_uw']:.3f} uW "
            f"({GATE_CELL} clock pin, internal and pin load).",
            "",
        ]
    else:
        lines += [
            f"Clock pin {basis['pin_uw']:.3f} uW a flop and gate copy {basis['gate_uw']:.3f} uW from the "
            "typical-corner Liberty; leaf and bottom",
            "shares are the drivers' total power in the instance table over the flops that each drives.",
            "",
        ]
    head = ["Group", "Flops", "Gates", "Gated", "Load %", "Gate load %", "Flop %", "Enable %", "Outside",
            "Open %", f"Hold uW{mark}", f"Saving uW{mark}", "Load condition", "Enable signal"]
    table = [head]
    units = {}
    for row in rows:
        units.setdefault(row["unit"], []).append(row)
    totals = {"flops": 0, "hold": 0.0, "planned": 0.0, "bound": 0.0}
    for unit, members in units.items():
        flops = hold = saving = 0.0
        for row in members:
            gates = "none" if row["split"] == "none" and row["gated"] == "no" else str(row["gates"])
            ungated = row["gated"] != "yes"
            table.append([
                row["group"], str(len(row["flops"])), gates, row["gated"], share(row["load_share"]),
                share(row["domain_share"]), share(row["flop_share"]), share(row["enable_share"]),
                str(row["outside"]) if row["expression"] else "-", share(row["open_share"]),
                f"{row['hold_uw']:.1f}", f"{row['saving_uw']:.1f}" if ungated else "-",
                row["condition"], row["signal"] or "-"])
            flops += len(row["flops"])
            hold += row["hold_uw"]
            if ungated and row["split"] != "none":
                saving += row["saving_uw"]
                totals["planned"] += row["saving_uw"]
            if ungated:
                totals["bound"] += row["saving_uw"]
        table.append([f"{unit} total", str(int(flops)), "", "", "", "", "", "", "", "",
                      f"{hold:.1f}", f"{saving:.1f}", "", ""])
        table.append([""] * len(head))
        totals["flops"] += flops
        totals["hold"] += hold
    table.append(["All core_clk groups", str(int(totals["flops"])), "", "", "", "", "", "", "",
                  "", f"{totals['hold']:.1f}", f"{totals['planned']:.1f}", "", ""])
    lines += align(table)
    built = sum(len([domain for domain in row["domains"] if domain["gate"]]) for row in rows)
    copies = sum(row["copies"] for row in rows)
    lines += [
        "",
        f"Saving of the planned gates {totals['planned']:.1f} uW{mark}; with one gate on every ungated "
        f"group that no gate is planned for, {totals['bound']:.1f} uW{mark}.",
        f"Built clock gates: {built}, which the clock tree copies into about {copies} copies of at most "
        f"{GATE_FLOPS} flops, whose clock pins take {copies * basis['gate_uw']:.1f} uW{mark} in every cycle.",
        "",
        "The ring_clk flops stand apart from the groups, with shares of ring_clk cycles:",
        "",
    ]
    ring_table = [["Unit", "Flops", "Load %", "Flop %"]]
    for unit, (count, loads, bits, cycles) in sorted(ring_units.items()):
        ring_table.append([unit, str(count), share(loads / cycles if cycles else None),
                           share(bits / (count * cycles) if cycles else None)])
    lines += align(ring_table)
    lines += ["", f"Register groups, each the rows of one family, with the decision at a saving of "
              f"{SAVING_BAR_UW / 1000:.1f} mW{mark}:", ""]
    families, selected = family_table(rows, mark)
    lines += align(families)
    lines += ["", f"Saving of the families to gate {selected:.1f} uW{mark}."]
    Path(path).write_text("\n".join(line.rstrip() for line in lines) + "\n")
    return totals


def family_table(rows, mark):
    """Flops, hold power and saving of each family, and whether it is gated."""
    families = {}
    for row in rows:
        families.setdefault((row["unit"], row["family"]), []).append(row)
    table = [["Unit", "Family", "Flops", "Load %", f"Hold uW{mark}", f"Saving uW{mark}", "Decision"]]
    selected = 0.0
    for (unit, family), members in families.items():
        flops = sum(len(row["flops"]) for row in members)
        loads = sum(row["domain_share"] * len(row["flops"]) for row in members) / flops
        hold = sum(row["hold_uw"] for row in members)
        gated = {row["gated"] for row in members}
        if gated == {"yes"}:
            saving, decision = "-", "gated"
        else:
            value = sum(row["saving_uw"] for row in members if row["gated"] != "yes" and row["split"] != "none")
            saving = f"{value:.1f}" if any(row["split"] != "none" for row in members) else "-"
            if gated != {"no"}:
                decision = "partly gated"
            elif all(row["split"] == "none" for row in members):
                decision = "no load condition"
            elif value >= SAVING_BAR_UW:
                decision = "gate"
                selected += value
            else:
                decision = "under the bar"
        table.append([unit, family, str(flops), share(loads), f"{hold:.1f}", saving, decision])
    return table, selected


def write_words(path, words, counts, cycles):
    lines = ["register\tunit\tclock\tgroup\tflops\tloads\tbit_changes\tcycles\tload_share\tflop_share"]
    for word in words:
        loads, bits = counts["word_loads"][word["index"]], counts["word_bits"][word["index"]]
        total = cycles[0] if word["domain"] == "core" else cycles[1]
        flops = len(word["bits"])
        groups = sorted({flop["group"] for members in word["bits"].values() for flop in members})
        lines.append("\t".join([word["word"], word["unit"], "clk" if word["domain"] == "core" else "ring_clk",
                                ",".join(groups), str(flops), str(loads), str(bits), str(total),
                                f"{loads / total:.6f}" if total else "-",
                                f"{bits / (flops * total):.6f}" if total else "-"]))
    Path(path).write_text("\n".join(lines) + "\n")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Register load activity of the workload run, by group")
    parser.add_argument("--checkout", default=str(SCRIPT_DIR.parent),
                        help="checkout whose design.json, RTL, bench and cases are measured")
    parser.add_argument("--groups", help="groups file; without it, one group for each unit and register")
    parser.add_argument("--netlist", help="synthesized netlist of the checkout; without it, it is synthesized")
    parser.add_argument("--work", default="build/activity", help="work folder")
    parser.add_argument("--table", help="table file, by default WORK/activity_table.txt")
    parser.add_argument("--words", help="counts of each register, by default WORK/activity_words.tsv")
    parser.add_argument("--instances", help="instance table of the sign-off power check")
    parser.add_argument("--clock-loads", help="leaf and bottom drivers of each flop, from scripts/clock_loads.tcl")
    parser.add_argument("--liberty", default="$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib")
    parser.add_argument("--clock-slew-ns", type=float, default=0.1)
    parser.add_argument("--threads", type=int, default=4)
    options = parser.parse_args()

    start = time.time()
    checkout = Path(options.checkout).resolve()
    work = Path(options.work).resolve()
    liberty = Path(os.path.expandvars(options.liberty))
    if (options.instances is None) != (options.clock_loads is None):
        raise ActivityError("--instances and --clock-loads go together")
    inputs = [checkout / "design.json", liberty] + [Path(path) for path in (
        options.groups, options.netlist, options.instances, options.clock_loads) if path]
    for path in inputs:
        if not path.is_file():
            raise ActivityError(f"{path} does not exist")
    for folder in ("synth", "wires", "sim"):
        (work / folder).mkdir(parents=True, exist_ok=True)
    design = json.loads((checkout / "design.json").read_text())
    commit = subprocess.run(["git", "-C", checkout, "rev-parse", "--short", "HEAD"], capture_output=True,
                            text=True).stdout.strip() or "no commit"
    if subprocess.run(["git", "-C", checkout, "status", "--porcelain", "--untracked-files=no"],
                      capture_output=True, text=True).stdout.strip():
        commit += " with uncommitted changes"

    # Power tables, read first so that a bad line stops the run early
    estimated = options.instances is None
    instance_power = None if estimated else read_instance_power(options.instances)
    loads = None if estimated else read_clock_loads(options.clock_loads)

    # Liberty
    cells, library = read_liberty(liberty)
    flop_cells, gate_cells, outputs = cell_kinds(cells)
    if "nom_voltage" not in library.attrs:
        raise ActivityError(f"{liberty} gives no nom_voltage")
    voltage = float(library.attrs["nom_voltage"])
    period = next(clock["period_ns"] for clock in design["clocks"] if clock["port"] == "clk")
    basis = liberty_basis(cells, options.clock_slew_ns, voltage, 1e9 / period)

    # Netlist, synthesized from the checkout unless given
    if options.netlist:
        netlist = Path(options.netlist).resolve()
    else:
        synth_dir = work / "synth"
        env = dict(os.environ, STAGE_DIR=str(synth_dir), REPORT_DIR=str(synth_dir),
                   FLOW_DIR=str(checkout / "flow"), THREADS=str(options.threads), CONTEXTS="32",
                   RTL_FILES=" ".join(str(checkout / file) for file in design["files"]))
        run(["yosys", "-q", "-l", synth_dir / "synth.log", "-c", checkout / "flow/synth.tcl"],
            synth_dir / "yosys.out", env=env)
        netlist = synth_dir / f"{TOP}.v"
    instances, drivers = read_netlist(netlist, outputs)

    # Flops, their clock and their RTL bit
    wires = rtl_wires(checkout, design, work / "wires", liberty, options.threads)
    flops = []
    for name, (master, pins) in instances.items():
        if master not in flop_cells:
            continue
        for pin in ("CLK", "Q"):
            if pin not in pins:
                raise ActivityError(f"flop {name} ({master}) has no {pin} connection")
        root, gate = clock_root(pins["CLK"], drivers, instances, gate_cells)
        domain = {"clk": "core", "ring_clk": "ring"}.get(root)
        if domain is None:
            raise ActivityError(f"flop {name} is clocked from {root}, neither clk nor ring_clk")
        word, index = register_bit(name, pins["Q"])
        flops.append({"name": name, "word": word, "bit_name": word if index is None else f"{word}[{index}]",
                      "position": flat_bit(word, index, wires), "domain": domain, "gate": gate,
                      "unit": name.split(".")[0] if "." in name else TOP})
    if not flops:
        raise ActivityError(f"{netlist} holds no flop")

    # Groups and gates
    rows = read_groups(options.groups) if options.groups else default_groups(flops)
    assign_groups(flops, rows)
    for row in rows:
        row["expression"] = enable_expression(row["signal"], wires) if row["signal"] else ""
    domains = gate_domains(rows, wires, {name: entry[0] for name, entry in wires.items()})
    words = build_words(flops, wires)
    ring_units = sorted({word["unit"] for word in words if word["domain"] == "ring"})

    # Simulation
    monitor = work / "sim" / "activity_top.sv"
    names, sizes = write_monitor(monitor, words, rows, domains, ring_units)
    gate_model = checkout / "tests/scan/sg13g2_slgcp_1.v"
    if not gate_model.is_file():
        gate_model = SCRIPT_DIR.parent / "tests/scan/sg13g2_slgcp_1.v"
    log, sim_seconds = simulate(checkout, design, work / "sim", monitor, options.threads, gate_model)
    cycles, counts = read_counts(log, names, sizes)

    # Power
    driver_shares(flops, basis, loads, instance_power)
    row_figures(rows, domains, counts, cycles[0], basis)

    ring_table = {}
    for number, unit in enumerate(ring_units):
        members = [word for word in words if word["domain"] == "ring" and word["unit"] == unit]
        ring_table[unit] = (sum(len(word["bits"]) for word in members), counts["ring_loads"][number],
                            sum(counts["word_bits"][word["index"]] for word in members), cycles[1])
    context = {
        "checkout": checkout, "commit": commit, "netlist": netlist,
        "groups": options.groups or "one group for each unit and register name",
        "core_cycles": cycles[0], "ring_cycles": cycles[1],
        "core_flops": sum(flop["domain"] == "core" for flop in flops),
        "ring_flops": sum(flop["domain"] == "ring" for flop in flops),
        "basis": "typical-corner Liberty estimate (columns marked *)" if estimated
        else f"instance table {options.instances}, clock loads {options.clock_loads}",
        "seconds": time.time() - start, "sim_seconds": sim_seconds,
    }
    table_path = Path(options.table) if options.table else work / "activity_table.txt"
    words_path = Path(options.words) if options.words else work / "activity_words.tsv"
    totals = write_table(table_path, context, rows, ring_table, basis, estimated)
    write_words(words_path, words, counts, cycles)
    print(f"register activity: {len(rows)} groups, {len(domains)} gates, {context['core_flops']} core_clk "
          f"flops, {cycles[0]} cycles; planned saving {totals['planned']:.1f} uW"
          f"{' (estimate)' if estimated else ''}; {time.time() - start:.0f} s")
    print(f"register activity: {table_path}, {words_path}")


if __name__ == "__main__":
    try:
        main()
    except ActivityError as error:
        sys.exit(f"REGISTER ACTIVITY FAIL: {error}")
    except subprocess.TimeoutExpired as error:
        sys.exit(f"REGISTER ACTIVITY FAIL: {error.cmd[0]} timed out after {error.timeout} s")
