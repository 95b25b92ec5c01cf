"""Compares the slack of the hand-off SDCs with the project's SDCs and writes the table of both."""
import math
import os
import sys

folder, report_file = sys.argv[1:3]
modes = os.environ["VIEWS_MODES"].split()
corners = os.environ["VIEWS_CORNERS"].split()
tolerance = float(os.environ["VIEWS_SLACK_TOLERANCE_PS"])
failures = []


def check(passed, message):
    print(("PASS " if passed else "FAIL ") + message)
    if not passed:
        failures.append(message)


def read(name):
    figures = {}
    for line in open(os.path.join(folder, name)):
        words = line.split()
        if len(words) != 3:
            check(False, f"line of {name} is parsed: {line.strip()}")
            continue
        figures[words[0]] = tuple(float(word) for word in words[1:])
    return figures


def difference(first, second):
    if math.isinf(first) or math.isinf(second):
        return 0.0 if first == second else math.inf
    return abs(first - second)


rows = []
for mode in modes:
    for corner in corners:
        project = read(f"slack_{mode}_{corner}_project.txt")
        handoff = read(f"slack_{mode}_{corner}_handoff.txt")
        for side, check_name in enumerate(("setup", "hold")):
            worst = difference(project["worst"][side], handoff["worst"][side])
            ports = sorted((set(project) | set(handoff)) - {"worst"})
            unmatched = [port for port in ports
                         if difference(project.get(port, (math.inf, math.inf))[side],
                                       handoff.get(port, (math.inf, math.inf))[side]) > tolerance]
            largest = max(difference(project.get(port, (math.inf, math.inf))[side],
                                     handoff.get(port, (math.inf, math.inf))[side]) for port in ports)
            rows.append((mode, corner.upper(), check_name, project["worst"][side], handoff["worst"][side], worst,
                         len(ports), largest))
            check(worst <= tolerance and not unmatched,
                  f"{mode} {corner.upper()} {check_name}: worst {project['worst'][side]:.3f} ps with the project's SDC, "
                  f"{handoff['worst'][side]:.3f} ps with the hand-off SDC, and {len(unmatched)} of {len(ports)} ports "
                  f"more than {tolerance} ps apart{': ' + ', '.join(unmatched[:5]) if unmatched else ''}")

with open(report_file, "w") as report:
    report.write(f"Hand-off SDC of run {os.environ['VIEWS_RUN']} against the project's SDC, in ps. Both are timed on the final\n"
                 "netlist and its SPEF with one corner's Liberty: the project's SDC in OpenROAD on the final database, the\n"
                 "hand-off SDC in OpenSTA with the views alone. The port column gives the largest difference of the\n"
                 "worst slack through any one port.\n\n")
    report.write("| Mode | Corner | Check | Project SDC | Hand-off SDC | Difference | Ports | Largest port difference |\n")
    report.write("|---|---|---|---|---|---|---|---|\n")
    for mode, corner, check_name, project_slack, handoff_slack, worst, ports, largest in rows:
        report.write(f"| {mode} | {corner} | {check_name} | {project_slack:.3f} | {handoff_slack:.3f} | {worst:.3f} | "
                     f"{ports} | {largest:.3f} |\n")
    report.write("\n" + ("PASS" if not failures else f"FAIL {len(failures)} figures") +
                 f" within {tolerance} ps\n")
sys.exit(1 if failures else 0)
