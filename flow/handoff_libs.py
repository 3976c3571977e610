# ============================================================================
# handoff_libs.py        Run-time Liberty copies for the timing views
# ============================================================================
import argparse
import gzip
import os
import re
import sys

ICG_WHEN = 'when : "(ENA) + (!ENA * SE)";'

parser = argparse.ArgumentParser()
parser.add_argument("output")
parser.add_argument("libraries", nargs="+")
parser.add_argument("--derate", type=float, default=0.05)
parser.add_argument("--macro", action="append", default=[],
                    help="NAME=DERATE for a library with a typical view only")
parser.add_argument("--early-caps", action="store_true",
                    help="pin capacitance ranges cut to their low end")
arguments = parser.parse_args()

macro_derates = {}
for entry in arguments.macro:
    name, _, value = entry.partition("=")
    macro_derates[name] = float(value)

os.makedirs(arguments.output, exist_ok=True)

# ----------------------------------------------------------------------------
# Scaling conditions
# ----------------------------------------------------------------------------
# write_timing_model drops every set_timing_derate, so the view sessions put
# the SDC's derates into the libraries instead. A process factor on cell
# delays only, with one condition a step below and one a step above the
# nominal process, gives exactly the early and late derates of the SDC under
# on-chip variation. Slews and timing checks keep their values, so the
# SDC's check derate on the SRAMs is not carried over. A port arc that ends
# at an SRAM pin would read up to 10% of that check optimistic, and the arc
# check against the block's own timing would show it.
def conditions(text, derate):
    def nominal(key):
        match = re.search(r"^\s*%s\s*:\s*([-0-9.eE+]+)\s*;" % key, text, re.M)
        if not match:
            raise ValueError("no %s" % key)
        return float(match.group(1))

    process = nominal("nom_process")
    temperature = nominal("nom_temperature")
    voltage = nominal("nom_voltage")
    lines = ["  k_process_cell_rise : %g;" % derate,
             "  k_process_cell_fall : %g;" % derate]
    for name, step in (("views_early", -1), ("views_late", 1)):
        lines += ["  operating_conditions (%s) {" % name,
                  "    process : %g;" % (process + step),
                  "    temperature : %g;" % temperature,
                  "    voltage : %g;" % voltage,
                  "  }"]
    return "\n".join(lines) + "\n"


written = []
for source in arguments.libraries:
    opener = gzip.open if source.endswith(".gz") else open
    with opener(source, "rt") as handle:
        text = handle.read()

    base = os.path.basename(source)
    if base.endswith(".gz"):
        base = base[:-3]
    derate = arguments.derate
    for name, value in macro_derates.items():
        if base.startswith(name):
            derate = value

    anchor = re.search(r"^\s*operating_conditions\s*\(", text, re.M)
    if not anchor:
        sys.exit("handoff_libs: no operating_conditions group in %s" % source)
    text = text[:anchor.start()] + conditions(text, derate) + text[anchor.start():]

    # The clock gate's arc condition stops OpenSTA passing a rising edge when
    # SE or ENA is held at 1, so it is dropped, as sign-off drops it.
    if "_SEQ_" in base:
        count = text.count(ICG_WHEN)
        if count == 0:
            sys.exit("handoff_libs: no clock gate condition in %s" % source)
        text = text.replace(ICG_WHEN, "")

    # The early view is written on late paths, so each pin gets the low end
    # of its capacitance range there too, as early timing takes it.
    if arguments.early_caps:
        text = re.sub(r"((?:rise|fall)_capacitance_range\s*\(\s*)([-0-9.eE+]+)(\s*,\s*)[-0-9.eE+]+(\s*\))",
                      r"\1\2\3\2\4", text)

    target = os.path.join(arguments.output, base)
    with open(target + ".new", "w") as handle:
        handle.write(text)
    os.replace(target + ".new", target)
    written.append(target)

print("\n".join(written))
