#!/usr/bin/env python3
import argparse
import concurrent.futures
import os
import re
import statistics
import sys
from pathlib import Path

from check_common import ROOT, THREADS, CheckError, liberty, main, need, result, run, work_folder

CELL = "ric_top"
INSTANCE = "u_block"
SIGNOFF_CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C", "typ": "typ_1p20V_25C"}
MODEL_NAMES = {"func": "ric_top_{corner}.lib", "shift": "ric_top_shift_{corner}.lib"}
OPTIMISM_LIMIT = 0.0                       # ns, model slack better than flat
PESSIMISM_LIMIT = 0.050                    # ns, model slack worse than flat
SLACK_MATCH = 0.0005                       # ns, flat session against sign-off's worst slack
SESSION_TIMEOUT = 1800
FAILURES_SHOWN = 12                        # unlisted figures named in the report, per mode and corner
ENGINE = ROOT / "scripts" / "boundary_timing.tcl"
HARNESS_SDC = ROOT / "scripts" / "views_ports.tcl"
LISTED_DOCUMENT = ROOT / "doc" / "implementation.rst"
LISTED_SECTION = "Hand-off views"
LISTED_COLUMNS = ["mode", "corner", "port", "check", "reason"]

GROUPS = (("pixel inputs", "input", r"pix_"), ("stream input", "input", r"out_ready$"),
          ("APB inputs", "input", r"apb_"), ("scan inputs", "input", r"scan_in\["),
          ("scan controls", "input", r"scan_(en|mode)$"), ("resets", "input", r"rst_"),
          ("stream outputs", "output", r"out_"), ("APB outputs", "output", r"apb_"),
          ("scan outputs", "output", r"scan_out\["))


# SESSIONS
def session(job):
    """One sta session of the engine, one corner. Returns its RESULT lines as word lists."""
    log, variables, what = job
    variables = dict(variables, TIMING_JOINS=Path(log).with_suffix(".joins.spef"))
    env = dict(os.environ, **{key: " ".join(map(str, value)) if isinstance(value, list) else str(value)
                              for key, value in variables.items()})
    output = run(["sta", "-no_splash", "-exit", "-threads", 1, ENGINE], log, SESSION_TIMEOUT, env=env, what=what)
    if "RESULT done" not in output:
        raise CheckError(f"{what} stopped before its end, see {log}")
    # The SPEF reader only warns about a name that it can't find in the netlist.
    unread = [line for line in output.splitlines() if re.match(r"Warning 16[4-5]\d", line)]
    if unread:
        raise CheckError(f"{what}: {len(unread)} SPEF warnings, the first: {unread[0]}")
    return [line.split()[1:] for line in output.splitlines() if line.startswith("RESULT ")]


def run_sessions(jobs):
    """Sessions side by side, one thread each."""
    with concurrent.futures.ThreadPoolExecutor(max_workers=THREADS) as pool:
        futures = {name: pool.submit(session, job) for name, job in jobs.items()}
        return {name: future.result() for name, future in futures.items()}


def engine_variables(libraries, netlists, top, instance, spef, sdc, root, extra=None):
    variables = {"TIMING_LIBERTY": [Path(path).resolve() for path in libraries],
                 "TIMING_VERILOG": [Path(path).resolve() for path in netlists], "TIMING_TOP": top,
                 "TIMING_INSTANCE": instance, "TIMING_SPEF": Path(spef).resolve() if spef else "",
                 "TIMING_SDC": [Path(path).resolve() for path in sdc], "TIMING_ROOT": Path(root).resolve()}
    variables.update(extra or {})
    return variables


def figures_of(lines, what):
    figures, clocks, unconnected = {}, set(), set()
    for words in lines:
        if words[0] == "port":
            if len(words) != 7:
                raise CheckError(f"{what}: unparsed line 'RESULT {' '.join(words)}'")
            port, direction, check, clock, slack = words[1:6]
            figures[(port, check, clock)] = {"direction": direction, "slack": float(slack)}
        elif words[0] == "clock":
            clocks.add(words[1])
        elif words[0] == "open":
            unconnected.add(words[1])
    if not figures:
        raise CheckError(f"{what}: no port figure")
    return figures, clocks, unconnected


def worst_of(lines, what):
    worst = {words[1]: float(words[2]) for words in lines if words[0] == "worst"}
    if set(worst) != {"max", "min"}:
        raise CheckError(f"{what}: no worst slack")
    return worst


# LISTED FIGURES
def listed_figures(document, section):
    """Rows of the list-table with the columns mode, corner, port, check and reason under one section."""
    lines = need(document, "implementation note").read_text().splitlines()
    start = None
    for number, line in enumerate(lines[:-1]):
        if line.strip() == section and re.fullmatch(r"([-=~^])\1+", lines[number + 1].strip()):
            start, level = number + 2, lines[number + 1].strip()[0]
            break
    if start is None:
        raise CheckError(f"{document}: no section {section}")
    end = len(lines)
    for number in range(start, len(lines) - 1):
        underline = lines[number + 1].strip()
        if lines[number].strip() and re.fullmatch(rf"{re.escape(level)}+", underline) \
                and len(underline) >= len(lines[number].strip()):
            end = number
            break

    rows = []
    number = start
    while number < end:
        if not lines[number].startswith(".. list-table::"):
            number += 1
            continue
        table, number = [], number + 1
        while number < end and (not lines[number].strip() or lines[number].startswith(" ")):
            text = lines[number].strip()
            if text.startswith("* - "):
                table.append([text[4:]])
            elif text.startswith("- ") and table:
                table[-1].append(text[2:])
            elif text and table and not text.startswith(":"):
                table[-1][-1] += " " + text
            number += 1
        if not table or [cell.lower() for cell in table[0]] != LISTED_COLUMNS:
            continue
        for row in table[1:]:
            if len(row) != len(LISTED_COLUMNS):
                raise CheckError(f"{document}: listed figure row {row} has {len(row)} cells")
            entry = dict(zip(LISTED_COLUMNS, (cell.replace("``", "").strip() for cell in row)))
            if not entry["reason"]:
                raise CheckError(f"{document}: listed figure {row} gives no reason")
            rows.append(entry)
    return rows


def matches(value, pattern):
    """A listed name with * for any text; brackets stand for themselves, as in bus bits."""
    return re.fullmatch(".*".join(re.escape(part) for part in pattern.split("*")), value) is not None


def listing(rows, mode, corner, port, check):
    for row in rows:
        if all(matches(value, row[column])
               for column, value in (("mode", mode), ("corner", corner), ("port", port), ("check", check))):
            return row
    return None


# COMPARISON
def group_of(port, direction):
    for name, side, pattern in GROUPS:
        if side == direction and re.match(pattern, port):
            return name
    return f"other {direction}s"


def compare(mode, corner, flat, model, rows):
    """Model minus flat for every port figure, with the verdict on each."""
    compared = []
    for key in sorted(set(flat) | set(model)):
        port, check, clock = key
        flat_figure, model_figure = flat.get(key), model.get(key)
        direction = (flat_figure or model_figure)["direction"]
        figure = {"mode": mode, "corner": corner, "port": port, "check": check, "clock": clock,
                  "group": group_of(port, direction), "flat": flat_figure and flat_figure["slack"],
                  "model": model_figure and model_figure["slack"], "difference": None}
        if flat_figure is None or model_figure is None:
            figure["problem"] = "flat only" if model_figure is None else "model only"
        else:
            difference = round(model_figure["slack"] - flat_figure["slack"], 4)
            figure["difference"] = difference
            if difference > OPTIMISM_LIMIT:
                figure["problem"] = "optimistic"
            elif difference < -PESSIMISM_LIMIT:
                figure["problem"] = "pessimistic"
            else:
                figure["problem"] = None
        # A listed reason excuses pessimism or a one-sided figure, never optimism.
        figure["listed"] = None
        if figure["problem"] and figure["problem"] != "optimistic":
            figure["listed"] = listing(rows, mode, corner, port, check)
        compared.append(figure)
    return compared


def severity(figure):
    if figure["difference"] is None:
        return float("inf")
    if figure["difference"] > OPTIMISM_LIMIT:
        return figure["difference"]
    return -PESSIMISM_LIMIT - figure["difference"]


def worst_difference(figures):
    optimistic = [figure for figure in figures if figure["difference"] > OPTIMISM_LIMIT]
    if optimistic:
        return max(optimistic, key=lambda figure: figure["difference"])
    return min(figures, key=lambda figure: figure["difference"])


def describe(figure):
    model = f"model {figure['model']:.3f}" if figure["model"] is not None else "no model figure"
    flat = f"flat {figure['flat']:.3f}" if figure["flat"] is not None else "no flat figure"
    return f"{figure['check']} of {figure['port']} on {figure['clock']} ({model}, {flat})"


def summary(mode, corner, figures, header):
    lines = [f"{mode} mode, {corner} corner: model minus flat slack (ns)"] + header
    lines.append(f"  {'group':15s} {'check':6s} {'ports':>5s} {'median':>8s} {'worst':>8s}  port at the worst")
    paired = [figure for figure in figures if figure["difference"] is not None]
    for group, check in sorted({(figure["group"], figure["check"]) for figure in paired}):
        chosen = [figure for figure in paired if figure["group"] == group and figure["check"] == check]
        worst = worst_difference(chosen)
        median = statistics.median(figure["difference"] for figure in chosen)
        lines.append(f"  {group:15s} {check:6s} {len(chosen):5d} {median:8.3f} {worst['difference']:8.3f}  "
                     f"{worst['port']} {worst['clock']} (model {worst['model']:.3f}, flat {worst['flat']:.3f})")

    listed = [figure for figure in figures if figure["problem"] and figure["listed"]]
    for figure in listed:
        lines.append(f"  listed, {figure['problem']}: {describe(figure)}, {figure['listed']['reason']}")
    failing = sorted((figure for figure in figures if figure["problem"] and not figure["listed"]),
                     key=severity, reverse=True)
    for figure in failing[:FAILURES_SHOWN]:
        lines.append(f"  {figure['problem']}: {describe(figure)}")
    if len(failing) > FAILURES_SHOWN:
        lines.append(f"  and {len(failing) - FAILURES_SHOWN} more figures outside the limits")
    return lines


def stale_rows(rows, figures, modes, corners):
    """Listed rows for the modes and corners timed here that name no port figure."""
    stale = []
    for row in rows:
        timed = any(matches(mode, row["mode"]) and matches(corner, row["corner"])
                    for mode in modes for corner in corners)
        if timed and not any(listing([row], figure["mode"], figure["corner"], figure["port"], figure["check"])
                             for figure in figures):
            stale.append(row)
    return stale


def verdict(name, figures, runs, report, stale):
    """Writes the tables and gives the check's result line."""
    paired = [figure for figure in figures if figure["difference"] is not None]
    if not paired:
        raise CheckError("no port figure on both sides")
    for row in stale:
        runs.append(f"listed row for {row['mode']} {row['corner']} {row['port']} {row['check']} names no port figure")
    report.write_text("\n".join(runs) + "\n")
    print("\n".join(runs), flush=True)

    failing = [figure for figure in figures if figure["problem"] and not figure["listed"]]
    worst = worst_difference([figure for figure in failing if figure["difference"] is not None] or paired)
    note = (f"{worst['check']} of {worst['port']} on {worst['clock']} in {worst['mode']} at {worst['corner']}, "
            f"model {worst['model']:.3f} ns against flat {worst['flat']:.3f} ns; {len(paired)} figures compared, "
            f"{sum(bool(figure['problem']) for figure in figures) - len(failing)} listed")
    for problem in ("optimistic", "pessimistic", "flat only", "model only"):
        count = sum(figure["problem"] == problem for figure in failing)
        if count:
            note += f", {count} {problem}"
    if stale:
        note += f", {len(stale)} listed rows stale"
    return result(name, not failing and not stale, f"{worst['difference']:+.3f}ns",
                  f"{OPTIMISM_LIMIT:.3f}ns/-{PESSIMISM_LIMIT:.3f}ns", note)


# HARNESS
def write_harness(netlist, folder):
    """One instance of the block under a top with the block's own ports."""
    header = []
    with open(need(netlist, "netlist view")) as source:
        for line in source:
            if line.strip().startswith(("wire", "sg13g2_", "RM_", "assign")):
                break
            header.append(line.rstrip())
    match = re.match(rf"module {CELL} \((.*?)\);(.*)", "\n".join(header), re.S)
    if not match:
        raise CheckError(f"{netlist}: no module {CELL} header")
    ports = [name.strip() for name in match.group(1).split(",")]
    declarations = [line for line in match.group(2).splitlines() if re.match(r"\s*(input|output)\b", line)]
    if len(declarations) != len(ports):
        raise CheckError(f"{netlist}: {len(ports)} ports but {len(declarations)} declarations")
    top = f"{CELL}_harness"
    connections = ",\n    ".join(f".{name}({name})" for name in ports)
    harness = folder / "harness.v"
    harness.write_text(f"module {top} ({', '.join(ports)});\n" + "\n".join(declarations) +
                       f"\n\n {CELL} {INSTANCE} (\n    {connections});\nendmodule\n")
    return harness, top


def signoff_worst(facts):
    worst = {}
    for line in need(facts, "sign-off timing facts").read_text().splitlines():
        words = line.split("\t")
        if words[0] == "worst" and len(words) >= 3:
            worst[words[1]] = float(words[2])
    if set(worst) != {"max", "min"}:
        raise CheckError(f"{facts}: no worst slack")
    return worst


# VIEWS CHECK
def views_check(arguments):
    folder = work_folder("views_timing")
    rows = listed_figures(arguments.listed, arguments.section)
    harness, top = write_harness(arguments.views / f"{CELL}.v", folder)
    netlist = arguments.views / f"{CELL}.v"

    jobs = {}
    for mode in arguments.modes:
        mode_sdc = need(arguments.root / "constraints" / f"{mode}.sdc", f"{mode} SDC")
        for corner in arguments.corners:
            spef = need(arguments.signoff / "parasitics" / f"{SIGNOFF_CORNERS[corner]}.spef",
                        f"sign-off {corner} parasitics")
            model = need(arguments.views / MODEL_NAMES[mode].format(corner=corner), f"{mode} {corner} timing model")
            libraries = liberty(corner)
            harness_mode = {"VIEWS_MODE_SDC": mode_sdc.resolve()}
            jobs[(mode, corner, "signoff")] = (
                folder / f"{mode}_{corner}_signoff.log",
                engine_variables(libraries, [netlist], CELL, "", spef, [mode_sdc], arguments.root),
                f"sta on the flat block with the {mode} SDC at the {corner} corner")
            jobs[(mode, corner, "flat")] = (
                folder / f"{mode}_{corner}_flat.log",
                engine_variables(libraries, [netlist, harness], top, INSTANCE, spef, [HARNESS_SDC], arguments.root,
                                 harness_mode),
                f"sta on the harness with the flat block, {mode} at the {corner} corner")
            jobs[(mode, corner, "model")] = (
                folder / f"{mode}_{corner}_model.log",
                engine_variables([libraries[0], model], [harness], top, INSTANCE, "", [HARNESS_SDC], arguments.root,
                                 harness_mode),
                f"sta on the harness with the {mode} {corner} model")
    sessions = run_sessions(jobs)

    report = arguments.report or folder / "views_timing.txt"
    figures, runs = [], []
    for mode in arguments.modes:
        for corner in arguments.corners:
            facts = arguments.signoff / "timing" / mode / SIGNOFF_CORNERS[corner] / "sta.tsv"
            expected = signoff_worst(facts)
            found = worst_of(sessions[(mode, corner, "signoff")], f"{mode} {corner} flat block")
            for side in ("max", "min"):
                if abs(found[side] - expected[side]) > SLACK_MATCH:
                    raise CheckError(f"{mode} {corner}: worst {side} slack {found[side]:.4f} ns on the netlist view "
                                     f"and sign-off's SPEF, {expected[side]:.4f} ns in sign-off")
            flat, flat_clocks, unconnected = figures_of(sessions[(mode, corner, "flat")],
                                                        f"{mode} {corner} flat harness")
            if unconnected:
                raise CheckError(f"harness leaves block pins open: {sorted(unconnected)}")
            model, model_clocks, _ = figures_of(sessions[(mode, corner, "model")], f"{mode} {corner} model harness")
            if flat_clocks != model_clocks:
                raise CheckError(f"{mode} {corner}: clock pins {sorted(flat_clocks)} flat, {sorted(model_clocks)} "
                                 f"on the model")
            compared = compare(mode, corner, flat, model, rows)
            header = [f"  worst setup {found['max']:.4f} ns and hold {found['min']:.4f} ns on the netlist view, "
                      f"sign-off {expected['max']:.4f} and {expected['min']:.4f}"]
            runs += summary(mode, corner, compared, header) + [""]
            figures += compared

    stale = stale_rows(rows, figures, arguments.modes, arguments.corners)
    return verdict("views_timing", figures, runs, report, stale)


# TOP CHECK
def top_and_instance(netlists):
    """The module that no other instantiates, and its one instance of the block."""
    bodies = {}
    for netlist in netlists:
        text = re.sub(r"//.*", "", netlist.read_text())
        for match in re.finditer(r"^\s*module\s+(\\?\S+?)\s*[(;#](.*?)^\s*endmodule", text, re.M | re.S):
            bodies[match.group(1)] = match.group(2)
    if CELL in bodies:
        raise CheckError(f"top netlist: defines {CELL} itself, which would hide the netlist view")
    instantiated = {name for body in bodies.values() for name in bodies
                    if re.search(rf"^\s*{re.escape(name)}\s+(#\s*\(.*?\)\s*)?\\?\S+\s*\(", body, re.M | re.S)}
    tops = sorted(set(bodies) - instantiated)
    if len(tops) != 1:
        raise CheckError(f"top netlist: modules {tops} are instantiated nowhere, name one with --top")
    blocks = re.findall(rf"^\s*{CELL}\s+(?:#\s*\(.*?\)\s*)?(\\\S+|\S+?)\s*\(", bodies[tops[0]], re.M | re.S)
    if len(blocks) != 1:
        raise CheckError(f"top netlist: {tops[0]} holds {len(blocks)} instances of {CELL}, name one with --instance")
    return tops[0], blocks[0].lstrip("\\")


def top_check(arguments):
    folder = work_folder("integration_timing")
    rows = listed_figures(arguments.listed, arguments.section)
    netlist = need(arguments.views / f"{CELL}.v", "netlist view")
    if not arguments.top_netlist:
        raise CheckError("no top netlist given")
    tops = [need(path, "top netlist") for path in arguments.top_netlist]
    top, instance = top_and_instance(tops)
    top = arguments.top or top
    instance = arguments.instance or instance

    jobs = {}
    for mode in arguments.modes:
        sdc = [need(path, f"top {mode} SDC") for path in getattr(arguments, f"sdc_{mode}") or []]
        if not sdc:
            raise CheckError(f"no top SDC for {mode}")
        for corner in arguments.corners:
            spef = need(arguments.signoff / "parasitics" / f"{SIGNOFF_CORNERS[corner]}.spef",
                        f"sign-off {corner} parasitics")
            model = need(arguments.views / MODEL_NAMES[mode].format(corner=corner), f"{mode} {corner} timing model")
            libraries = liberty(corner)
            jobs[(mode, corner, "flat")] = (
                folder / f"{mode}_{corner}_flat.log",
                engine_variables(libraries + arguments.liberty, [netlist] + tops, top, instance, spef, sdc,
                                 arguments.root),
                f"sta on {top} with the flat block, {mode} at the {corner} corner")
            jobs[(mode, corner, "model")] = (
                folder / f"{mode}_{corner}_model.log",
                engine_variables([libraries[0], model] + arguments.liberty, tops, top, instance, "", sdc,
                                 arguments.root),
                f"sta on {top} with the {mode} {corner} model")
    sessions = run_sessions(jobs)

    report = arguments.report or folder / "integration_timing.txt"
    figures, runs = [], []
    for mode in arguments.modes:
        for corner in arguments.corners:
            flat, flat_clocks, unconnected = figures_of(sessions[(mode, corner, "flat")], f"{mode} {corner} flat top")
            model, model_clocks, _ = figures_of(sessions[(mode, corner, "model")], f"{mode} {corner} model top")
            if flat_clocks != model_clocks:
                raise CheckError(f"{mode} {corner}: clock pins {sorted(flat_clocks)} flat, {sorted(model_clocks)} "
                                 f"on the model")
            worst = worst_of(sessions[(mode, corner, "flat")], f"{mode} {corner} flat top")
            header = [f"  {top} with the block as {instance}; worst setup {worst['max']:.4f} ns and hold "
                      f"{worst['min']:.4f} ns with the block flat"]
            if unconnected:
                header.append(f"  block pins left open in the top: {' '.join(sorted(unconnected))}")
            compared = compare(mode, corner, flat, model, rows)
            runs += summary(mode, corner, compared, header) + [""]
            figures += compared
    stale = stale_rows(rows, figures, arguments.modes, arguments.corners)
    return verdict("integration_timing", figures, runs, report, stale)


def check():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", type=Path, required=True, help="folder of the hand-off views")
    parser.add_argument("--signoff", type=Path, required=True, help="sign-off's output folder of the block")
    parser.add_argument("--root", type=Path, default=ROOT, help="the checkout whose constraints sign-off read")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"], choices=sorted(MODEL_NAMES))
    parser.add_argument("--corners", nargs="+", default=["slow", "fast", "typ"], choices=sorted(SIGNOFF_CORNERS))
    parser.add_argument("--listed", type=Path, default=LISTED_DOCUMENT, help="document with the listed figures")
    parser.add_argument("--section", default=LISTED_SECTION, help="its section that holds them")
    parser.add_argument("--report", type=Path, help="file for the summary tables")
    parser.add_argument("--top-netlist", type=Path, nargs="*", help="Verilog of a top; without it, the harness")
    parser.add_argument("--top", help="the top's module")
    parser.add_argument("--instance", help="path of the block's instance in the top")
    parser.add_argument("--liberty", type=Path, nargs="*", default=[], help="further Liberty that the top needs")
    parser.add_argument("--sdc-func", type=Path, nargs="*", help="the top's SDC in func")
    parser.add_argument("--sdc-shift", type=Path, nargs="*", help="the top's SDC in shift")
    arguments = parser.parse_args()
    arguments.root = arguments.root.resolve()
    if arguments.top_netlist is None:
        return views_check(arguments)
    return top_check(arguments)


if __name__ == "__main__":
    main("integration_timing" if "--top-netlist" in sys.argv else "views_timing",
         f"{OPTIMISM_LIMIT:.3f}ns/-{PESSIMISM_LIMIT:.3f}ns", check)
