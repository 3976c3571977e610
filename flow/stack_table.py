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
                lines = [line.split(None, 7) for line in handle if line.strip()]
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
                slack[group, check] = (float(value), "%s/%s" % (covered, pins), endpoint.strip("{}"))

# Table
print()
print("%-6s %-6s %-6s %10s %8s  %s" % ("Hop", "Mode", "Check", "Slack ps", "Pins", "Worst endpoint"))
print("-" * 78)
for group, mode in GROUPS:
    for check, corner in SESSIONS.items():
        label = "%s %s" % ("setup" if check == "max" else "hold", corner)
        if (group, check) not in slack:
            print("%-6s %-6s %-9s %7s %8s  %s" % (group, mode, label, "n/a", "", "no report"))
            failures.append("no %s %s figure for the %s hop" % (label.split()[0], corner, group))
            continue
        value, coverage, endpoint = slack[group, check]
        print("%-6s %-6s %-9s %7.1f %8s  %s" % (group, mode, label, value, coverage, endpoint))
        if value < 0:
            failures.append("%s hop %s slack %.1f ps" % (group, label, value))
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
