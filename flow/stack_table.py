# ============================================================================
# stack_table.py         Worst hop slack of the pmi_stack sessions
# ============================================================================
import sys

GROUPS = [("rpt", "func"), ("ring", "func"), ("scan", "shift")]
SESSIONS = {"max": "SS", "min": "FF"}

work = sys.argv[1]
failures = []
notes = set()
slack = {}

# Session results
for mode in ("func", "shift"):
    for check, corner in SESSIONS.items():
        name = "%s/stack_%s_%s.rows" % (work, mode, corner)
        try:
            with open(name) as handle:
                lines = [line.rstrip("\n").split("\t") for line in handle if line.strip()]
        except OSError:
            failures.append("no result from the %s %s session (%s)" % (mode, corner, name))
            continue
        for fields in lines:
            if fields[0] == "parasitics" and fields[1] == "missing":
                notes.add("parasitics missing")
            elif fields[0] == "clocks" and fields[1] == "ideal":
                notes.add("clocks ideal")
            elif len(fields) == 8:
                group, _, _, value, ends, covered, pins, endpoint = fields
                slack[group, check] = (float(value), int(covered), int(pins), endpoint)

# Table
print()
row = "%-6s %-6s %-9s %9s %8s  %s"
print(row % ("Hop", "Mode", "Check", "Slack ps", "Pins", "Worst endpoint"))
print("-" * 78)
for group, mode in GROUPS:
    for check, corner in SESSIONS.items():
        label = "%s %s" % ("setup" if check == "max" else "hold", corner)
        if (group, check) not in slack:
            print(row % (group, mode, label, "n/a", "", "no report"))
            failures.append("no %s %s figure for the %s hop" % (label.split()[0], corner, group))
            continue
        value, covered, pins, endpoint = slack[group, check]
        print(row % (group, mode, label, "%.1f" % value, "%d/%d" % (covered, pins), endpoint))
        if value < 0:
            failures.append("%s hop %s slack %.1f ps" % (group, label, value))
        if covered < pins:
            failures.append("%s hop %s: %d of %d joined pins have no constrained path"
                            % (group, label, pins - covered, pins))
print("-" * 78)

if failures:
    for failure in failures:
        print("STACK FAIL: %s" % failure)
    sys.exit(1)

# A pass without parasitics or clock trees says so on its own line.
if notes:
    print("STACK PASS, NOT FOR SIGN-OFF: %s" % ", ".join(sorted(notes)))
else:
    print("STACK PASS: every hop has positive setup and hold slack")
