#!/usr/bin/env python3
import argparse
import glob
import gzip
import os
import re
import sys


def fail(message):
    print(f"sram-margins: FAIL {message}", file=sys.stderr)
    sys.exit(1)


# LIBERTY

TOKEN = re.compile(r'\\\n|/\*.*?\*/|"(?:[^"\\]|\\.)*"|[{}();:,\n]|[^\s{}();:,"]+', re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.groups = []

    def all(self, kind, name=None):
        return [group for group in self.groups if group.kind == kind and (name is None or group.args[:1] == [name])]


# Simple attributes end at a semicolon or, as in the kit's files, at the end of the line.
def parse(text):
    tokens = [token for token in TOKEN.findall(text) if token != "\\\n" and not token.startswith("/*")]
    root = Group("root", [])
    stack = [root]
    position = 0
    while position < len(tokens):
        token = tokens[position]
        position += 1
        if token in ("\n", ";"):
            continue
        if token == "}":
            stack.pop()
            continue
        following = tokens[position] if position < len(tokens) else ""
        if following == ":":
            position += 1
            value = []
            while position < len(tokens) and tokens[position] not in (";", "\n", "}"):
                value.append(tokens[position].strip('"'))
                position += 1
            stack[-1].attrs[token] = " ".join(value)
        elif following == "(":
            position += 1
            args = []
            while tokens[position] != ")":
                if tokens[position] not in (",", "\n"):
                    args.append(tokens[position].strip('"'))
                position += 1
            position += 1
            while position < len(tokens) and tokens[position] == "\n":
                position += 1
            if position < len(tokens) and tokens[position] == "{":
                position += 1
                group = Group(token, args)
                stack[-1].groups.append(group)
                stack.append(group)
            else:
                stack[-1].attrs[token] = args
        else:
            fail(f"unparsed Liberty near {' '.join(tokens[position - 1:position + 8])!r}")
    return root


def open_text(path):
    if path.endswith(".gz"):
        with gzip.open(path, "rt") as handle:
            return handle.read()
    with open(path) as handle:
        return handle.read()


LIBRARY_TEXTS = {}


def cell_group(path, cell):
    if path not in LIBRARY_TEXTS:
        LIBRARY_TEXTS[path] = open_text(path)
    text = LIBRARY_TEXTS[path]
    match = re.search(r'cell\s*\(\s*"?%s"?\s*\)\s*\{' % re.escape(cell), text)
    if not match:
        fail(f"no cell {cell} in {path}")
    depth = 0
    for position in range(match.end() - 1, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                groups = parse(text[match.start():position + 1]).all("cell")
                if len(groups) != 1:
                    fail(f"unparsed cell {cell} in {path}")
                return groups[0]
    fail(f"unterminated cell {cell} in {path}")


def numbers(values):
    return [float(item) for value in values for item in value.replace(",", " ").split()]


# Bilinear in the table's own indices, and exact at its points.
def lookup(table, first, second):
    index_1 = numbers(table.attrs.get("index_1", []))
    index_2 = numbers(table.attrs.get("index_2", []))
    rows = [numbers([row]) for row in table.attrs.get("values", [])]
    if not index_1 or not rows or any(len(row) != max(len(index_2), 1) for row in rows) or len(rows) != len(index_1):
        fail(f"unparsed table {table.kind}")

    def bracket(index, value):
        if len(index) == 1:
            return 0, 0, 0.0
        for low in range(len(index) - 1):
            if value <= index[low + 1] or low == len(index) - 2:
                return low, low + 1, (value - index[low]) / (index[low + 1] - index[low])

    low_1, high_1, weight_1 = bracket(index_1, first)
    low_2, high_2, weight_2 = bracket(index_2 or [0.0], second)

    def row_value(row):
        return rows[row][low_2] + (rows[row][high_2] - rows[row][low_2]) * weight_2

    return row_value(low_1) + (row_value(high_1) - row_value(low_1)) * weight_1


# The scan flops also carry arcs conditioned on SE and SI; only the unconditional arc is taken.
def arc_tables(cell, pin, related, timing_type, kinds):
    found = []
    for pin_group in cell.all("pin", pin):
        for timing in pin_group.all("timing"):
            if timing.attrs.get("related_pin") == related and timing.attrs.get("timing_type") == timing_type \
                    and "when" not in timing.attrs:
                found.extend(table for table in timing.groups if table.kind in kinds)
    if sorted(table.kind for table in found) != sorted(kinds):
        fail(f"{len(found)} tables for the {timing_type} arc {related} to {pin} in {cell.args[0]}, one each of {', '.join(kinds)} expected")
    return found


# RATIOS
# The releases are those that flow/scripts/load.tcl reads.
RELEASES = {"INVBUF": "220122", "SEQ": "220123"}
FLAVOURS = {"RVT": "R", "LVT": "L", "SLVT": "SL"}
SLEW_PS = 40.0
LOAD_FF = 5.76
DELAY_ARCS = [
    ("INVBUF", cell, "Y", "A", "combinational") for cell in ("INVx2", "INVx4", "BUFx2", "BUFx4f", "BUFx12f")
] + [
    ("SEQ", cell, "QN", "CLK", "rising_edge") for cell in ("DFFHQNx1", "DFFHQNx2", "SDFHx1", "SDFHx2")
]
CHECK_CELLS = ("DFFHQNx1", "DFFHQNx2", "DFFHQNx3", "SDFHx1", "SDFHx2", "SDFHx3", "SDFHx4")


def library(directory, group, flavour, corner):
    found = glob.glob(os.path.join(directory, f"asap7sc7p5t_{group}_{flavour}_{corner}_nldm_{RELEASES[group]}.lib*"))
    if len(found) != 1:
        fail(f"{len(found)} Liberty files for {group} {flavour} {corner} in {directory}")
    return found[0]


def arc_values(directory, corner, group, cell, pin, related, timing_type, kinds, first, second):
    rows = []
    for flavour, suffix in FLAVOURS.items():
        name = f"{cell}_ASAP7_75t_{suffix}"
        values = {}
        for view in ("TT", corner):
            tables = arc_tables(cell_group(library(directory, group, flavour, view), name), pin, related, timing_type, kinds)
            values[view] = {table.kind: lookup(table, first, second) for table in tables}
        for kind in sorted(values["TT"]):
            rows.append((name, f"{related}->{pin}", timing_type, kind, values["TT"][kind], values[corner][kind]))
    return rows


def ratios(arguments):
    corner = arguments.corner
    delays = []
    for group, cell, pin, related, timing_type in DELAY_ARCS:
        delays += arc_values(arguments.lib_dir, corner, group, cell, pin, related, timing_type,
                             ("cell_rise", "cell_fall"), SLEW_PS, LOAD_FF)
    checks = {}
    for timing_type in ("setup_rising", "hold_rising"):
        checks[timing_type] = []
        for cell in CHECK_CELLS:
            checks[timing_type] += arc_values(arguments.lib_dir, corner, "SEQ", cell, "D", "CLK", timing_type,
                                              ("rise_constraint", "fall_constraint"), SLEW_PS, SLEW_PS)

    print("# generated by checks/sram_margins.py from the Liberty in " + arguments.lib_dir)
    print(f"# delay arcs at {SLEW_PS:g} ps input slew and {LOAD_FF:g} fF load, checks at {SLEW_PS:g} ps on data and clock")
    for name, arc, timing_type, kind, typical, value in delays:
        if typical <= 0:
            fail(f"delay {name} {arc} {kind} is {typical} at TT")
        print(f"arc delay {name} {arc} {kind} TT {typical:.3f} {corner} {value:.3f} ratio {value / typical:.4f}")
    for timing_type, rows in checks.items():
        for name, arc, _, kind, typical, value in rows:
            print(f"arc {timing_type.split('_')[0]} {name} {arc} {kind} TT {typical:.3f} {corner} {value:.3f}")

    delay_ratio = sum(value / typical for *_, typical, value in delays) / len(delays)
    print(f"ratio delay {corner} {delay_ratio:.4f} mean of {len(delays)} arc ratios")
    # Single flop checks sit within a few ps of zero and change sign, so the check ratios are
    # ratios of summed values rather than means of ratios.
    for timing_type, rows in checks.items():
        typical = sum(row[4] for row in rows)
        value = sum(row[5] for row in rows)
        if typical <= 0:
            fail(f"summed {timing_type} checks are {typical:.3f} ps at TT")
        print(f"ratio {timing_type.split('_')[0]} {corner} {value / typical:.4f} sum {value:.3f} over {typical:.3f} of {len(rows)} arcs")
    window_typical = sum(row[4] for rows in checks.values() for row in rows)
    window_value = sum(row[5] for rows in checks.values() for row in rows)
    print(f"ratio window {corner} {window_value / window_typical:.4f} setup and hold together, for information")


# SUMMARY

CASES = ["nominal", "chain_slow", "chain_fast", "sram_corner"]
ACCEPTANCE = ["nominal", "chain_slow", "chain_fast"]
KINDS = ["setup_in", "setup_out", "hold_in", "hold_out"]
COLUMNS = ["sram", "name", "master", "chain", "arrival_late", "arrival_early", "lead"] + KINDS


def read_report(path):
    if not os.path.exists(path):
        fail(f"report {path} not found")
    header = {}
    rows = {}
    done = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "FAIL":
                fail(f"{path} stopped: {' '.join(words[1:])}")
            if words[0] in ("design", "run", "case", "corner", "srams"):
                header[words[0]] = words[1]
            elif words[0] == "sram":
                if len(words) != len(COLUMNS):
                    fail(f"unparsed line in {path}: {line.strip()}")
                row = dict(zip(COLUMNS, words))
                for key in ["chain"] + COLUMNS[4:]:
                    try:
                        row[key] = float(row[key])
                    except ValueError:
                        fail(f"unparsed value {row[key]} in {path}: {line.strip()}")
                rows[row["name"]] = row
            elif words[0] == "done":
                done = True
    for key in ("design", "run", "case", "corner", "srams"):
        if key not in header:
            fail(f"{path} has no {key} line")
    if not done:
        fail(f"{path} has no closing done line")
    if header["case"] not in CASES or header["corner"] not in ("SS", "FF"):
        fail(f"{path} has case {header['case']} at {header['corner']}")
    if len(rows) != int(header["srams"]) or not rows:
        fail(f"{path} lists {len(rows)} SRAMs, not {header['srams']}")
    return header, rows


def text_table(head, body):
    widths = [max(len(str(row[column])) for row in [head] + body) for column in range(len(head))]
    lines = ["  ".join(str(cell).ljust(widths[column]) if column == 0 else str(cell).rjust(widths[column])
                       for column, cell in enumerate(row)) for row in [head] + body]
    return lines[:1] + ["-" * len(lines[0])] + lines[1:]


def rst_table(title, head, body):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [head] + body:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return lines + [""]


def slack(value):
    return f"{value:+.1f}"


def summary(arguments):
    runs = {}
    run_names = {}
    for path in arguments.reports:
        header, rows = read_report(path)
        key = (header["design"], header["case"], header["corner"])
        if key in runs:
            fail(f"{path} repeats {' '.join(key)}")
        if run_names.setdefault(header["design"], header["run"]) != header["run"]:
            fail(f"{path} is from run {header['run']}, the other {header['design']} reports from {run_names[header['design']]}")
        runs[key] = rows
    designs = sorted({key[0] for key in runs}, key=lambda name: (len(name), name))
    for design in designs:
        for case in CASES:
            for corner in ("SS", "FF"):
                if (design, case, corner) not in runs:
                    fail(f"no report for {design} {case} at {corner}")
    names = list(runs[(designs[0], "nominal", "SS")])
    for key, rows in runs.items():
        if sorted(rows) != sorted(names):
            fail(f"{' '.join(key)} lists other SRAMs than {designs[0]} nominal SS")

    def value(design, case, corner, name, kind):
        return runs[(design, case, corner)][name][kind]

    text = ["# generated by checks/sram_margins.py summary from " + " ".join(arguments.reports), ""]
    rst = [".. generated by checks/sram_margins.py summary", ""]

    # Per SRAM, nominal and chain cases
    head = ["SRAM", "master", "chain", "lead SS", "setup in SS nom/slow/fast", "read setup SS nom/slow/fast",
            "hold in FF nom/slow/fast", "hold in SS nom"]
    for design in designs:
        body = []
        for name in names:
            row = runs[(design, "nominal", "SS")][name]
            cells = [name, row["master"], f"{row['chain']:.0f}", f"{row['lead']:.1f}"]
            for kind, corner in (("setup_in", "SS"), ("setup_out", "SS"), ("hold_in", "FF")):
                cells.append(" / ".join(slack(value(design, case, corner, name, kind)) for case in ACCEPTANCE))
            cells.append(slack(value(design, "nominal", "SS", name, "hold_in")))
            body.append(cells)
        title = f"{design}, run {run_names[design]}"
        text += [f"{title}: SRAM slack in ps, nominal / lead chains 5% slow / 5% fast", ""]
        text += text_table(head, body) + [""]
        rst += rst_table(f"{title}: SRAM slack (ps), nominal / chains slow / chains fast", head, body)

    # Worst over every SRAM, each case
    head = ["stepping", "case", "setup in SS", "read setup SS", "hold in FF", "hold in SS", "read hold FF"]
    body = []
    for design in designs:
        for case in CASES:
            cells = [f"{design} ({run_names[design]})", case]
            for kind, corner in (("setup_in", "SS"), ("setup_out", "SS"), ("hold_in", "FF"), ("hold_in", "SS"), ("hold_out", "FF")):
                worst = min(names, key=lambda name: value(design, case, corner, name, kind))
                cells.append(f"{slack(value(design, case, corner, worst, kind))} {worst}")
            body.append(cells)
    text += ["Worst SRAM slack in ps per case, with the SRAM that has it", ""] + text_table(head, body) + [""]
    rst += rst_table("Worst SRAM slack (ps) per case", head, body)

    # Per group, SRAM models scaled to the corner
    masters = sorted({runs[(designs[0], "nominal", "SS")][name]["master"] for name in names})
    head = ["stepping", "group", "setup in SS", "read setup SS", "hold in FF", "read hold FF"]
    body = []
    for design in designs:
        for master in masters:
            members = [name for name in names if runs[(design, "nominal", "SS")][name]["master"] == master]
            cells = [f"{design} ({run_names[design]})", f"{master} ({len(members)})"]
            for kind, corner in (("setup_in", "SS"), ("setup_out", "SS"), ("hold_in", "FF"), ("hold_out", "FF")):
                nominal = min(value(design, "nominal", corner, name, kind) for name in members)
                scaled = min(value(design, "sram_corner", corner, name, kind) for name in members)
                cells.append(f"{slack(nominal)} -> {slack(scaled)}")
            body.append(cells)
    text += ["SRAM groups, worst slack in ps, nominal -> SRAM models scaled to the corner", ""]
    text += text_table(head, body) + [""]
    rst += rst_table("SRAM groups, worst slack (ps), nominal -> models scaled to the corner", head, body)

    # Judgement
    negative = []
    for (design, case, corner), rows in sorted(runs.items()):
        for name, row in rows.items():
            for kind in KINDS:
                if row[kind] <= 0:
                    negative.append((case in ACCEPTANCE, f"{design} {case} {corner} {name} {kind} {slack(row[kind])}"))
    for accepted, line in negative:
        text.append(("FAIL " if accepted else "NOTE ") + line)
    failed = sum(1 for accepted, _ in negative if accepted)
    noted = len(negative) - failed
    text.append(f"{failed} SRAM slacks at or below zero in the nominal and lead-chain cases, "
                f"{noted} with the SRAM models scaled to the corner")

    with open(arguments.out, "w") as handle:
        handle.write("\n".join(text) + "\n")
    if arguments.rst:
        with open(arguments.rst, "w") as handle:
            handle.write("\n".join(rst))
    print("\n".join(text))
    if failed:
        sys.exit(1)


def main():
    parser = argparse.ArgumentParser(prog="sram_margins.py")
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("ratios")
    command.add_argument("--lib-dir", required=True)
    command.add_argument("--corner", required=True, choices=["SS", "FF"])
    command = commands.add_parser("summary")
    command.add_argument("--out", required=True)
    command.add_argument("--rst")
    command.add_argument("reports", nargs="+")
    arguments = parser.parse_args()
    if arguments.command == "ratios":
        ratios(arguments)
    else:
        summary(arguments)


if __name__ == "__main__":
    main()
