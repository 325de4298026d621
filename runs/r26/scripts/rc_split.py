#!/usr/bin/env python3
"""Analysis script of the RC trace on run R26 (not part of the flow or CI).

Splits the RC correlation check's long nets by kind and by top-level unit: share of
estimated capacitance within 10% of extracted, median ratio and median coupling share.
Arguments: the check's work folder (estimated.spef, wires.tsv) and the routed SPEF.
Run from the top of a checkout.
"""
import importlib.util
import sys

import numpy

sys.path.insert(0, "scripts")
spec = importlib.util.spec_from_file_location("rc", "scripts/rc_correlation.py")
rc = importlib.util.module_from_spec(spec)
spec.loader.exec_module(rc)
folder, spef = sys.argv[1], sys.argv[2]
estimated = rc.read_spef(f"{folder}/estimated.spef")
extracted = rc.read_spef(spef)
wires = rc.read_wires(f"{folder}/wires.tsv")
long_nets = [name for name, (length, _) in wires.items() if length > rc.LONG_NET_UM]
clock = {name for name in long_nets if "clknet" in name or "clkbuf" in name or name.startswith("clk")}


def show(names, label):
    ratio = numpy.array([estimated[name][0] / extracted[name][0] for name in names])
    coupling = numpy.array([extracted[name][2] / extracted[name][0] for name in names])
    print(f"{label:14s} nets {len(names):5d}  within 10% {100 * numpy.mean(abs(ratio - 1) <= 0.10):5.1f}%  "
          f"median ratio {numpy.median(ratio):.3f}  median coupling share {numpy.median(coupling):.2f}")


show(long_nets, "all")
show(sorted(clock), "clock")
show([name for name in long_nets if name not in clock], "signal")
for prefix in ("u_lane", "u_row_buffer", "u_output", "u_input"):
    show([name for name in long_nets if name.startswith(prefix) and name not in clock], prefix)
show([name for name in long_nets if not name.startswith("u_") and name not in clock], "top level")
