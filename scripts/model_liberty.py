#!/usr/bin/env python3
"""Replace the setup and hold arcs of a write_timing_model Liberty with derated tables."""
import argparse
import math
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

GUARD = 0.002          # ns on every constraint, for interpolation between axis points
MATCH = 0.0001         # ns, nominal values measured here against the model's own
LOAD_MATCH = 0.00006   # pF, the model's capacitance against the largest measured load
BOUNDARY_GUARD = 0.001 # ns, early loads fitted that much earlier and late loads later
# ns more off the clock pins' early delay. Flat timing read three outputs' hold up to
# 9 ps worse than the model with the clock pins fitted exactly (out_data[55], slow corner,
# release build R17), which neither the output spread nor the fit explains.
CLOCK_EARLY_GUARD = 0.012
# ns more on the clock pins' late delay. The clock-to-output tables, interpolated over the
# load, read output setup up to 1 ps better than flat timing with 25 fF at the pins.
CLOCK_LATE_GUARD = 0.002
TEMPLATE = "constraint_transition"
CHECK_TYPES = {"setup_rising": ("setup", "rise"), "setup_falling": ("setup", "fall"),
               "hold_rising": ("hold", "rise"), "hold_falling": ("hold", "fall")}


class ModelError(Exception):
    pass


def group_end(text, start):
    """Index just past the brace that closes the group opened at text[start - 1]."""
    depth = 1
    position = start
    while depth:
        opening = text.find("{", position)
        closing = text.find("}", position)
        if closing < 0:
            raise ModelError("unbalanced Liberty group")
        if 0 <= opening < closing:
            depth, position = depth + 1, opening + 1
        else:
            depth, position = depth - 1, closing + 1
    return position


def read_constraints(paths):
    derated = defaultdict(dict)
    nominal = {}
    loads = {}
    drives = defaultdict(list)
    lines = [(path, number, line) for path in paths
             for number, line in enumerate(Path(path).read_text().splitlines(), 1)]
    for path, number, line in lines:
        words = line.split("\t")
        if len(words) == 4 and words[0] == "capacitance":
            loads[words[1]] = (float(words[2]), float(words[3]))
            continue
        if len(words) == 7 and words[0] == "boundary":
            drives[(words[1], words[3], words[4], words[5])].append(float(words[6]))
            continue
        if len(words) == 2 and words[0] == "spread":
            drives["spread"] = float(words[1])
            continue
        if len(words) == 2 and words[0] == "supply":
            loads[words[1]] = None
            continue
        if len(words) != 10 or words[0] != "value":
            raise ModelError(f"{path}:{number}: unreadable line {line!r}")
        _, kind, port, data_edge, clock, clock_edge, check, transition, value, _ = words
        key = (port, clock, clock_edge, check, data_edge)
        if kind == "nominal":
            nominal[key] = float(value)
        elif kind == "derated":
            derated[key][float(transition)] = float(value)
        else:
            raise ModelError(f"{path}:{number}: unknown pass {kind}")
    return nominal, derated, loads, drives


def constraint_groups(body):
    """(edge, start, end, value) of each scalar rise_ or fall_constraint in a timing group."""
    found = []
    for match in re.finditer(r"(rise|fall)_constraint\s*\(\s*scalar\s*\)\s*\{", body):
        end = group_end(body, match.end())
        values = re.search(r'values\s*\(\s*"([-\d.eE+]+)"\s*\)', body[match.end():end])
        if not values:
            raise ModelError(f"scalar constraint without a value: {body[match.start():end]!r}")
        found.append((match.group(1), match.start(), end, float(values.group(1))))
    return found


def table(edge, transitions, values, indent):
    index = ", ".join(f"{value:.5f}" for value in transitions)
    numbers = ", ".join(f"{value:.5f}" for value in values)
    return (f"{edge}_constraint({TEMPLATE}) {{\n{indent}  index_1(\"{index}\");\n"
            f"{indent}  values(\"{numbers}\");\n{indent}}}")


SWEEP = [index * 0.001 for index in range(601)]   # pF, lumped loads timed for each driver

SWEEP_TCL = """
read_liberty {library}
read_verilog {netlist}
link_design sweep
set_input_delay 0.0 [get_ports din]
foreach cell {{{cells}}} {{
  set_driving_cell -lib_cell $cell -pin X [get_ports din]
  foreach load {{{loads}}} {{
    set_load $load [get_ports din]
    sta::delays_invalid
    foreach side {{min max}} {{
      foreach edge {{rise fall}} {{
        sta::redirect_string_begin
        report_checks -${{edge}}_from [get_ports din] -path_delay $side -unconstrained -digits 6 -fields {{cap}}
        set report [sta::redirect_string_end]
        if {{![regexp {{\n\s*(\S+)\s+(\S+)\s+\S+\s+[\^v] din \(in\)}} $report -> total delay]}} {{
          error "no delay for $cell at $load pF"
        }}
        puts "SWEEP $cell $total $side $edge $delay"
      }}
    }}
  }}
}}
"""


def lumped_delays(library, cells, folder):
    """Driver delay into each lumped load of the sweep, as OpenSTA gives it at a port.

    The load stands on the port beside one gate, and each point takes the net's total."""
    netlist = folder / "sweep.v"
    netlist.write_text("module sweep (din, dout);\n  input din;\n  output dout;\n"
                       "  sg13g2_buf_1 load (.A(din), .X(dout));\nendmodule\n")
    script = folder / "sweep.tcl"
    script.write_text(SWEEP_TCL.format(library=library, netlist=netlist, cells=" ".join(cells),
                                       loads=" ".join(f"{load:.4f}" for load in SWEEP)))
    result = subprocess.run(["sta", "-no_splash", "-exit", str(script)], capture_output=True, text=True,
                            timeout=1800)
    if result.returncode != 0 or "Error" in result.stdout:
        raise ModelError(f"load sweep failed: {result.stdout[-500:]}{result.stderr[-500:]}")
    curves = defaultdict(list)
    for line in result.stdout.splitlines():
        words = line.split()
        if words[:1] == ["SWEEP"]:
            curves[(words[1], words[3], words[4])].append((float(words[2]), float(words[5])))
    expected = len(cells) * 4
    if len(curves) != expected or any(len(points) != len(SWEEP) for points in curves.values()):
        raise ModelError(f"load sweep gave {len(curves)} curves, expected {expected} of {len(SWEEP)} points")
    for key, points in curves.items():
        if any(later[1] <= earlier[1] for earlier, later in zip(points, points[1:])):
            raise ModelError(f"load sweep of {key} does not rise with the load")
    return curves


def lumped_load(curve, delay):
    """The lumped load (pF) into which the driver has this delay at a port.

    Below the sweep, whose first point holds the gate's pin, the load is taken as none."""
    loads, delays = zip(*curve)
    if delay <= delays[0]:
        return 0.0
    if delay > delays[-1]:
        raise ModelError(f"driver delay {delay} ns past the sweep's {delays[-1]} ns")
    for index in range(1, len(delays)):
        if delays[index] >= delay:
            fraction = (delay - delays[index - 1]) / (delays[index] - delays[index - 1])
            return loads[index - 1] + fraction * (loads[index] - loads[index - 1])
    raise ModelError("sweep not monotonic")


def equivalent_loads(loads, drives, library, early_driver, late_driver, clock_driver, clocks, folder):
    """Each input's load range, as lumped loads that give the measured boundary delays.

    Behind the pin, the block's own timing with a driver arrives later than the model's
    ideal edge by some delay. A strong driver sees less of a long net than a weak one, so
    the early load is fitted to the strongest driver's smallest delay and the late load to
    the weakest driver's largest. A top with any driver between them then reads every
    first stage no later in early analysis, and no earlier in late analysis, than the
    block's own timing does. The clock pins take one driver for both ends, since the
    clock-to-output and clock tree arcs hold the transition of that driver anyway."""
    curves = lumped_delays(library, sorted({early_driver, late_driver, clock_driver}), folder)
    if "spread" not in drives:
        raise ModelError("no output spread measured")
    spread = drives.pop("spread")
    equivalent = {}
    for port, load in loads.items():
        if load is None:
            equivalent[port] = None
            continue
        # No edge reaches past an unread input or one that the mode holds (scan_en in func).
        if not any(key[0] == port for key in drives):
            equivalent[port] = (load[0], load[1], load[1])
            continue
        # A side that no edge reaches (a reset without hold timing) takes the other's loads.
        found = {}
        drivers = (clock_driver, clock_driver) if port in clocks else (early_driver, late_driver)
        for driver, side in zip(drivers, ("min", "max")):
            shift = -BOUNDARY_GUARD if side == "min" else BOUNDARY_GUARD
            if side == "min" and port in clocks:
                shift -= spread + CLOCK_EARLY_GUARD
            if side == "max" and port in clocks:
                shift += CLOCK_LATE_GUARD
            found[side] = [lumped_load(curves[(driver, side, edge)], delay + shift)
                           for edge in ("rise", "fall") for delay in drives.get((port, driver, side, edge), [])]
        if not found["min"] and not found["max"]:
            raise ModelError(f"{port}: no boundary delay on either side")
        ends = [min(found["min"] or found["max"]), max(found["max"] or found["min"])]
        if ends[0] > ends[1]:
            raise ModelError(f"{port}: early load {ends[0]:.6f} pF over the late load {ends[1]:.6f} pF")
        equivalent[port] = (ends[0], ends[1], load[1])
    return equivalent


def pin_load(port, body, loads):
    """The pin's capacitance attribute with the range of its net for early and late analysis."""
    if not re.search(r"direction\s*:\s*input\s*;", body):
        return body, None
    if port not in loads:
        raise ModelError(f"{port}: input without a measured load")
    if loads[port] is None:
        if "timing" in body:
            raise ModelError(f"supply pin {port} has timing arcs")
        return body, 0.0
    low, high, total = loads[port]
    match = re.search(r"\n(\s*)capacitance\s*:\s*([-\d.eE+]+)\s*;", body)
    if not match:
        raise ModelError(f"{port}: input without a capacitance")
    indent = match.group(1)
    difference = abs(float(match.group(2)) - total)
    if difference > LOAD_MATCH:
        raise ModelError(f"{port}: model capacitance {match.group(2)} pF, measured {total} pF")
    attributes = (f"\n{indent}capacitance : {high:.6f};\n{indent}rise_capacitance_range ({low:.6f}, {high:.6f});"
                  f"\n{indent}fall_capacitance_range ({low:.6f}, {high:.6f});")
    return body[:match.start()] + attributes + body[match.end():], difference


def rewrite(text, nominal, derated, transitions, loads):
    arcs = 0
    loaded = set()
    matched = set()
    worst_match = 0.0
    pieces = []
    position = 0
    for pin in re.finditer(r'pin\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{', text):
        if pin.start() < position:
            continue
        port = pin.group(1)
        pin_end = group_end(text, pin.end())
        body = text[pin.end():pin_end]
        out = []
        cursor = 0
        for timing in re.finditer(r"timing\s*\(\s*\)\s*\{", body):
            timing_end = group_end(body, timing.end())
            group = body[timing.end():timing_end]
            kind = re.search(r"timing_type\s*:\s*(\w+)\s*;", group)
            if not kind or kind.group(1) not in CHECK_TYPES:
                if kind and re.match(r"(recovery|removal|skew|non_seq|nochange)", kind.group(1)):
                    raise ModelError(f"{port}: timing type {kind.group(1)} is not handled")
                continue
            check, clock_edge = CHECK_TYPES[kind.group(1)]
            related = re.search(r'related_pin\s*:\s*"?([^";\s]+)"?\s*;', group)
            if not related:
                raise ModelError(f"{port}: {kind.group(1)} arc without a related pin")
            clock = related.group(1)
            new_group = []
            group_cursor = 0
            for data_edge, start, end, value in constraint_groups(group):
                key = (port, clock, clock_edge, check, data_edge)
                if key not in nominal:
                    raise ModelError(f"{port} {data_edge} {check} {clock} {clock_edge}: arc in the model "
                                     f"but not measured")
                difference = abs(nominal[key] - value)
                worst_match = max(worst_match, difference)
                if difference > MATCH:
                    raise ModelError(f"{port} {data_edge} {check} {clock} {clock_edge}: model {value:.5f} ns, "
                                     f"measured {nominal[key]:.5f} ns")
                points = derated.get(key, {})
                if sorted(points) != transitions:
                    raise ModelError(f"{port} {data_edge} {check} {clock} {clock_edge}: derated values at "
                                     f"{sorted(points)}, expected {transitions}")
                values = [math.ceil((points[transition] + GUARD) * 1e5) / 1e5 for transition in transitions]
                line_start = group.rfind("\n", 0, start) + 1
                indent = group[line_start:start]
                new_group.append(group[group_cursor:start])
                new_group.append(table(data_edge, transitions, values, indent))
                group_cursor = end
                matched.add(key)
                arcs += 1
            new_group.append(group[group_cursor:])
            out.append(body[cursor:timing.end()])
            out.append("".join(new_group))
            cursor = timing_end
        out.append(body[cursor:])
        body, difference = pin_load(port, "".join(out), loads)
        if difference is not None:
            loaded.add(port)
        pieces.append(text[position:pin.end()])
        pieces.append(body)
        position = pin_end
    pieces.append(text[position:])
    if set(loads) != loaded:
        raise ModelError(f"inputs measured but not in the model: {sorted(set(loads) - loaded)[:5]}")
    missing = sorted(set(nominal) - matched)
    if missing:
        raise ModelError(f"{len(missing)} measured arcs not in the model, first {missing[0]}")
    if set(derated) - set(nominal):
        raise ModelError(f"derated arcs without a nominal value: {sorted(set(derated) - set(nominal))[:3]}")
    return "".join(pieces), arcs, worst_match


def add_template(text, transitions):
    index = ", ".join(f"{value:.5f}" for value in transitions)
    template = (f"  lu_table_template({TEMPLATE}) {{\n    variable_1 : constrained_pin_transition;\n"
                f"    index_1(\"{index}\");\n  }}\n\n")
    cell = re.search(r"\n(\s*)cell\s*\(", text)
    if not cell:
        raise ModelError("no cell group")
    return text[:cell.start() + 1] + template + text[cell.start() + 1:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--model", type=Path, required=True, help="write_timing_model's Liberty")
    parser.add_argument("--constraints", type=Path, nargs="+", required=True,
                        help="the values of model_constraints.tcl and model_drives.tcl")
    parser.add_argument("--output", type=Path, required=True)
    parser.add_argument("--library", type=Path, required=True, help="the corner's standard-cell Liberty")
    parser.add_argument("--early-driver", required=True, help="the strongest driver that a top may use")
    parser.add_argument("--late-driver", required=True, help="the weakest driver that a top may use")
    parser.add_argument("--clock-driver", required=True, help="the driver of the clock pins")
    parser.add_argument("--mode", required=True)
    parser.add_argument("--corner", required=True)
    arguments = parser.parse_args()

    nominal, derated, loads, drives = read_constraints(arguments.constraints)
    clocks = set(re.findall(r'pin\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{[^{}]*?clock\s*:\s*true', arguments.model.read_text()))
    if not clocks:
        raise ModelError(f"{arguments.model}: no clock pin")
    loads = equivalent_loads(loads, drives, arguments.library, arguments.early_driver, arguments.late_driver,
                             arguments.clock_driver, clocks, arguments.model.parent)
    if not nominal:
        raise ModelError("no constraint values")
    transitions = sorted({transition for points in derated.values() for transition in points})
    text = arguments.model.read_text()
    text, arcs, worst_match = rewrite(text, nominal, derated, transitions, loads)
    text = add_template(text, transitions)
    comment = (f"ric_top {arguments.mode} mode, {arguments.corner} corner. Generated by scripts/model_liberty.py "
               f"from write_timing_model, with every setup and hold arc replaced by derated values from "
               f"scripts/model_constraints.tcl plus {GUARD * 1000:.0f} ps, and every input given lumped loads fitted to "
               f"{arguments.early_driver} (early) and {arguments.late_driver} (late) on its net, "
               f"{arguments.clock_driver} on the clock pins")
    text, count = re.subn(r'comment\s*:\s*"[^"]*"\s*;', f'comment : "{comment}";', text, count=1)
    if count != 1:
        raise ModelError("no library comment attribute")
    arguments.output.write_text(f"/* {comment}. */\n" + text)
    print(f"model_liberty: {arguments.output.name}: {arcs} constraint arcs replaced, "
          f"{len(transitions)} transitions, nominal values within {worst_match * 1000:.3f} ps of the model's")


if __name__ == "__main__":
    try:
        main()
    except (ModelError, OSError, ValueError) as error:
        sys.exit(f"model_liberty: {error}")
