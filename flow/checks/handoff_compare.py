#!/usr/bin/env python3
"""Compare the top timed from the hand-off with the view check, sign-off and flat timing."""

import argparse
import csv
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import view_compare  # noqa: E402

SAME = 0.005
VIEW_BOUND = 0.025
CHECKS = (("setup", "max"), ("hold", "min"))
NUMBER = re.compile(r"-?\d+\.\d+")
MARKER = re.compile(r"\s[v^]\s+(\S+)")


class Unreadable(Exception):
    pass


def time_of(line):
    numbers = NUMBER.findall(MARKER.split(line)[0])
    if not numbers:
        raise Unreadable(f"no time in '{line.strip()}'")
    return float(numbers[-1])


def parse_path(lines):
    path = {"start_port": False, "end_port": False}
    for line in lines[:8]:
        if line.startswith("Startpoint:"):
            path["start"] = line.split()[1]
            path["start_port"] = "(input port clocked by" in line
        elif line.startswith("Endpoint:"):
            path["end_port"] = "(output port clocked by" in line
        elif line.startswith("Path Group:"):
            path["group"] = line.split(":", 1)[1].strip()
        elif line.startswith("Path Type:"):
            path["type"] = line.split(":", 1)[1].strip()
    arrival = next((i for i, line in enumerate(lines) if line.strip().endswith("data arrival time")), None)
    if arrival is None or "start" not in path or "type" not in path:
        raise Unreadable("path without start, type or arrival")
    pin = MARKER.search(lines[arrival - 1])
    if not pin:
        raise Unreadable(f"no endpoint pin before '{lines[arrival].strip()}'")
    path["end"] = pin.group(1)
    path["crpr"] = 0.0
    path["port_clock"] = None
    for i, line in enumerate(lines):
        text = line.strip()
        if text.endswith("slack (MET)") or text.endswith("slack (VIOLATED)"):
            path["slack"] = time_of(line.replace("slack", " "))
        elif text.endswith("clock reconvergence pessimism") and i > arrival:
            numbers = NUMBER.findall(line)
            path["crpr"] = float(numbers[-2]) if len(numbers) >= 2 else 0.0
        elif text.endswith("input external delay") and path["start_port"] and i < arrival:
            path["port_clock"] = time_of(lines[i - 1])
    if path["end_port"]:
        for i in range(arrival + 1, len(lines)):
            if re.search(r"clock uncertainty|clock reconvergence pessimism|output external delay", lines[i]):
                path["port_clock"] = time_of(lines[i - 1])
                break
    if "slack" not in path:
        raise Unreadable(f"path to {path['end']} without slack")
    if (path["start_port"] or path["end_port"]) and path["port_clock"] is None:
        raise Unreadable(f"port path to {path['end']} without the port's clock")
    return path


def read_report(name):
    if not os.path.isfile(name):
        raise Unreadable(f"{name} is missing")
    blocks = []
    with open(name) as handle:
        for line in handle:
            if line.startswith("Startpoint:"):
                blocks.append([])
            if blocks:
                blocks[-1].append(line.rstrip("\n"))
    if not blocks:
        raise Unreadable(f"{name} holds no path")
    paths = {}
    for block in blocks:
        try:
            path = parse_path(block)
        except Unreadable as error:
            raise Unreadable(f"{name}: {error}")
        key = (path["start"], path["end"], path["type"])
        if key not in paths or path["slack"] < paths[key]["slack"]:
            paths[key] = path
    return paths


def worst_of(paths):
    return min(paths.values(), key=lambda path: path["slack"])


def explain(session, reference, check):
    """Difference of one path timed on both sides, and what the port's clock reference accounts for."""
    difference = session["slack"] - reference["slack"]
    expected = session["crpr"] - reference["crpr"]
    if session["port_clock"] is not None and reference["port_clock"] is not None:
        shift = session["port_clock"] - reference["port_clock"]
        launch = session["start_port"]
        expected += -shift if (check == "setup") == launch else shift
    return difference, difference - expected


def label(path):
    return f"{path['start']} -> {path['end']}"


OUTPUT_CAUSE = "sign-off's output check takes its reference register's late clock arrival, without reconvergence credit"


def output_references(lines, what):
    """Reference register of each output port's late output delay, from SDC lines or sign-off's constraint table."""
    references = {}
    for line in lines:
        if "set_output_delay" not in line or "-max" not in line:
            continue
        found = re.search(r"-reference_pin\s+\[get_pins \{(\S+)\}\]\s+\[get_ports \{(\S+)\}\]", line)
        if not found:
            fields = line.rstrip("\n").split("\t")
            if "-reference_pin" in fields and fields[-1].startswith("ports:"):
                found = (fields[fields.index("-reference_pin") + 1], fields[-1])
                references[found[1][len("ports:"):]] = found[0][len("pins:"):]
            elif "-reference_pin" in line:
                raise Unreadable(f"{what}: unread output delay '{line.strip()}'")
            continue
        references[found.group(2)] = found.group(1)
    return references


def signoff_outputs(sta):
    """Sign-off's output setup slack and reference register of each output port."""
    if not os.path.isfile(sta):
        raise Unreadable(f"{sta} is missing")
    with open(sta) as handle:
        lines = handle.readlines()
    slacks = {}
    for line in lines:
        fields = line.rstrip("\n").split("\t")
        if fields[:3] == ["slack", "max", "output setup"]:
            if len(fields) < 6:
                raise Unreadable(f"{sta}: unread output check '{line.strip()}'")
            slacks[fields[5]] = float(fields[4])
    if not slacks:
        raise Unreadable(f"{sta} has no output setup check")
    references = output_references([line for line in lines if line.startswith("sdc\tset_output_delay")], sta)
    return {port: (slack, references.get(port)) for port, slack in slacks.items()}


def session_outputs(prefix):
    """The session's constraints' reference registers and its clock arrivals at the top's registers."""
    name = prefix + "_constraints.txt"
    if not os.path.isfile(name):
        raise Unreadable(f"{name} is missing")
    with open(name) as handle:
        sdc = handle.read().strip()
    if not os.path.isfile(sdc):
        raise Unreadable(f"{sdc}, the session's constraints, is missing")
    with open(sdc) as handle:
        references = output_references(handle.readlines(), sdc)
    if not references:
        raise Unreadable(f"{sdc} has no output delay with a reference register")
    clock = prefix + "_clock.tsv"
    if not os.path.isfile(clock):
        raise Unreadable(f"{clock} is missing")
    with open(clock, newline="") as handle:
        arrivals = {row["pin"]: (float(row["late_ns"]), float(row["early_ns"])) for row in csv.DictReader(handle, delimiter="\t")}
    return references, arrivals


def explain_output(path, signoff, session):
    """A session's output path against sign-off's output check: the session takes its own
    reference register's early arrival with reconvergence credit, sign-off its reference
    register's late arrival without; returns the difference and what is left of it."""
    port = path["end"]
    references, arrivals = session
    if port not in signoff or port not in references:
        return None
    slack, theirs = signoff[port]
    ours = references[port]
    if theirs is None or theirs not in arrivals or ours not in arrivals:
        raise Unreadable(f"no clock arrival at the reference register of {port} ({ours}, {theirs})")
    difference = path["slack"] - slack
    expected = arrivals[ours][1] + path["crpr"] - arrivals[theirs][0]
    return slack, difference, difference - expected


class Comparison:
    def __init__(self):
        self.failures = []
        self.rows = []
        self.outputs = []

    def record(self, session, check, what, ours, theirs, cause, verdict):
        self.rows.append((session, check, what, f"{ours:+.4f}", f"{theirs:+.4f}", f"{ours - theirs:+.4f}", cause, verdict))

    def paths(self, name, check, ours, theirs, reference, outputs=None):
        """Each worst path timed on both sides; returns the causes, or None where one is unexplained.
        Sign-off's reports hold no output path; its output check stands in for them."""
        causes = []
        for path in {(p["start"], p["end"], p["type"]): p for p in (worst_of(ours), worst_of(theirs))}.values():
            key = (path["start"], path["end"], path["type"])
            if key in ours and key not in theirs and outputs is not None and check == "setup" and ours[key]["end_port"]:
                found = explain_output(ours[key], *outputs)
                if found is not None:
                    slack, difference, residual = found
                    if abs(difference) <= SAME:
                        causes.append("agrees")
                    elif abs(residual) <= SAME:
                        causes.append("port reference")
                        self.record(name, check, label(path), ours[key]["slack"], slack, f"{OUTPUT_CAUSE}, {residual:+.4f} ns left", "explained")
                    else:
                        causes.append(None)
                        self.record(name, check, label(path), ours[key]["slack"], slack, f"{residual:+.4f} ns beyond the output check's reference", "unexplained")
                    continue
            if key not in ours or key not in theirs:
                causes.append(None)
                missing = float("nan")
                self.record(name, check, label(path), ours[key]["slack"] if key in ours else missing,
                            theirs[key]["slack"] if key in theirs else missing,
                            f"not in the {'session' if key not in ours else reference} report", "unexplained")
                continue
            difference, residual = explain(ours[key], theirs[key], check)
            if abs(difference) <= SAME:
                causes.append("agrees")
            elif abs(residual) <= SAME:
                causes.append("port reference")
                self.record(name, check, label(path), ours[key]["slack"], theirs[key]["slack"], f"port reference, {residual:+.4f} ns left", "explained")
            else:
                causes.append(None)
                self.record(name, check, label(path), ours[key]["slack"], theirs[key]["slack"], f"{residual:+.4f} ns beyond the port reference", "unexplained")
        return causes


def session_worst(name):
    if not os.path.isfile(name):
        raise Unreadable(f"{name} is missing")
    with open(name, newline="") as handle:
        rows = {row["check"]: row for row in csv.DictReader(handle, delimiter="\t")}
    if set(rows) != {"setup", "hold"}:
        raise Unreadable(f"{name} has no setup and hold rows")
    return {check: float(row["slack_ns"]) for check, row in rows.items()}


def flat_figures(log):
    if not os.path.isfile(log):
        raise Unreadable(f"{log} is missing")
    with open(log) as handle:
        for line in handle:
            found = re.match(r"flat timing: \S+ \S+ setup (-?\d+\.\d+) ns, hold (-?\d+\.\d+) ns", line)
            if found:
                return {"setup": float(found.group(1)), "hold": float(found.group(2))}
    raise Unreadable(f"{log} has no worst slack line")


def boundary(comparison, name, ours, theirs, bound, what):
    """Pin by pin against another boundary table, as the view check compares them."""
    if not os.path.isfile(theirs):
        raise Unreadable(f"{theirs} is missing")
    mine = view_compare.read(ours)
    other = view_compare.read(theirs)
    if set(mine) != set(other):
        comparison.failures.append(f"{name}: boundary pins differ from {what}")
        return None
    worst = 0.0
    over = []
    for pin in sorted(mine):
        for column, check in (("max_ns", "late" if mine[pin]["measure"] == "arrival" else "setup"),
                              ("min_ns", "early" if mine[pin]["measure"] == "arrival" else "hold")):
            a, b = mine[pin][column], other[pin][column]
            if (a == "none") != (b == "none"):
                comparison.failures.append(f"{name}: {pin} {check} is {a} here and {b} in {what}")
                continue
            if a == "none":
                continue
            difference = float(a) - float(b)
            worst = max(worst, abs(difference))
            if abs(difference) > SAME:
                verdict = "over the bound" if abs(difference) > bound else "within the bound"
                comparison.record(name, check, f"{pin} against {what}", float(a), float(b), "boundary pin", verdict)
                if abs(difference) > bound:
                    over.append((abs(difference), f"{difference:+.4f} ns at {pin} {check}"))
    if over:
        comparison.failures.append(f"{name}: {len(over)} boundary figures differ from {what} by more than {bound:.3f} ns, worst {max(over)[1]}")
    return worst


def every_output(comparison, name, ours, signoff, session):
    """Every output port's worst setup path against sign-off's output check."""
    worst = {}
    for path in ours.values():
        if path["end_port"] and (path["end"] not in worst or path["slack"] < worst[path["end"]]["slack"]):
            worst[path["end"]] = path
    missing = sorted(set(signoff) - set(worst))
    if missing:
        comparison.failures.append(f"{name}: {len(missing)} outputs of sign-off's output check have no path here, first {missing[0]}")
    left = []
    for port in sorted(worst):
        found = explain_output(worst[port], signoff, session)
        if found is None:
            comparison.failures.append(f"{name}: output {port} is not in sign-off's output check or has no reference register here")
            continue
        slack, difference, residual = found
        left.append((abs(residual), port, residual))
        comparison.outputs.append((name, port, f"{worst[port]['slack']:+.4f}", f"{slack:+.4f}", f"{difference:+.4f}", f"{residual:+.4f}"))
        if abs(residual) > SAME:
            comparison.record(name, "setup", f"output {port}", worst[port]["slack"], slack, f"{residual:+.4f} ns beyond the output check's reference", "unexplained")
    if not left:
        comparison.failures.append(f"{name}: no output path to compare with sign-off's output check")
        return
    over = [item for item in left if item[0] > SAME]
    if over:
        comparison.failures.append(f"{name}: {len(over)} outputs differ from sign-off's output check by more than its reference register explains, worst {max(over)[2]:+.4f} ns at {max(over)[1]}")
    print(f"handoff timing: {name.replace('_', ' ', 2)} outputs: {len(left) - len(over)} of {len(left)} equal sign-off's output check within {SAME * 1000:.0f} ps "
          f"once its reference register's late arrival is taken, worst {max(left)[2] * 1000:+.1f} ps at {max(left)[1]}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sessions", required=True, help="folder of the hand-off sessions")
    parser.add_argument("--runs", nargs="+", required=True, help="CONTEXT:MODE:CORNER")
    parser.add_argument("--signoff", required=True, help="the top's sign-off folder")
    parser.add_argument("--flat", required=True, help="folder of the flat timing reports")
    parser.add_argument("--flat-name", default="flat", help="name that the grade's flat timing reports and logs begin with")
    parser.add_argument("--flat-logs", required=True, help="folder of the flat timing logs")
    parser.add_argument("--view-check", required=True, help="folder of the view check tables")
    parser.add_argument("--table", required=True, help="every difference over 5 ps, written as TSV")
    parser.add_argument("--summary", help="worst paths of every session, written as TSV")
    parser.add_argument("--outputs", help="every output's setup slack here and in sign-off's output check, written as TSV")
    args = parser.parse_args()

    comparison = Comparison()
    summary = []
    try:
        report = os.path.join(args.signoff, "report.json")
        if not os.path.isfile(report):
            raise Unreadable(f"{report} is missing")
        with open(report) as handle:
            figures = json.load(handle)["figures"]
        verdicts = {}
        runs = [run.split(":") for run in args.runs]
        # the views session that reads the func view in shift mode, as sign-off does, goes first
        runs.sort(key=lambda run: run[0] != "funcview")
        for context, mode, corner in runs:
            name = f"{context}_{mode}_{corner}"
            prefix = os.path.join(args.sessions, name)
            worst = session_worst(prefix + ".tsv")
            role = "slow" if corner.startswith("slow") else "fast"
            for check, _ in CHECKS:
                ours = read_report(f"{prefix}_{check}.rpt")
                if abs(worst_of(ours)["slack"] - worst[check]) > 0.0001:
                    raise Unreadable(f"{prefix}_{check}.rpt does not hold the session's worst {check} path")
                if context == "flat":
                    reference = "flat timing"
                    theirs = read_report(os.path.join(args.flat, f"{args.flat_name}_{mode}_{corner}_{check}.rpt"))
                    figure = flat_figures(os.path.join(args.flat_logs, f"{args.flat_name}_{mode}_{corner}.log"))[check]
                    tolerance = 0.0015
                else:
                    reference = "sign-off"
                    theirs = read_report(os.path.join(args.signoff, "timing", mode, corner, f"{check}.rpt"))
                    outputs = (signoff_outputs(os.path.join(args.signoff, "timing", mode, corner, "sta.tsv")), session_outputs(prefix))
                    key = f"{check}_slack_{mode}_{corner}_ns"
                    if key not in figures:
                        raise Unreadable(f"{report} has no {key}")
                    figure = figures[key]
                    tolerance = 0.0001
                if abs(worst_of(theirs)["slack"] - figure) > tolerance:
                    raise Unreadable(f"the {reference} report of {mode} {corner} {check} does not hold its worst path")

                difference = worst[check] - figure
                causes = comparison.paths(name, check, ours, theirs, reference, outputs if context != "flat" else None)
                if context != "flat" and check == "setup":
                    every_output(comparison, name, ours, *outputs)
                if abs(difference) <= SAME:
                    verdict = "agrees"
                elif all(causes):
                    verdict = "explained: port reference"
                elif context == "views" and mode == "shift" and verdicts.get(("funcview", corner, check), "").startswith(("agrees", "explained")) \
                        and any("u_subarray" in p for path in (worst_of(ours), worst_of(theirs)) for p in (path["start"], path["end"])):
                    verdict = "explained: sign-off reads the func view in shift mode"
                else:
                    verdict = "unexplained"
                verdicts[(context, corner, check)] = verdict
                if abs(difference) > SAME:
                    comparison.record(name, check, f"worst, {reference}", worst[check], figure, verdict.split(": ")[-1], verdict.split(":")[0])
                if verdict == "unexplained":
                    comparison.failures.append(f"{name} {check}: {worst[check]:+.4f} ns against {reference}'s {figure:+.4f} ns")
                if worst[check] < 0:
                    comparison.failures.append(f"{name} {check}: negative slack {worst[check]:+.4f} ns")
                mine = worst_of(ours)
                other = worst_of(theirs)
                summary.append((name, check, f"{worst[check]:+.4f}", label(mine), reference, f"{figure:+.4f}", label(other), f"{difference:+.4f}", verdict))
                print(f"handoff timing: {context} {mode} {corner} {check} {worst[check]:+.4f} ns, {reference} {figure:+.4f} ns, difference {difference:+.4f} ns ({verdict})")

            # boundary pins as the view check measures them
            if context in ("views", "flat"):
                worst_pin = boundary(comparison, name, prefix + "_boundary.tsv",
                                     os.path.join(args.view_check, f"{context}_{mode}_{role}.tsv"), SAME, "the view check")
                if worst_pin is not None:
                    print(f"handoff timing: {context} {mode} {corner} boundary against the view check, worst difference {worst_pin:.4f} ns")
        for _, mode, corner in [run for run in runs if run[0] == "views"]:
            flat = os.path.join(args.sessions, f"flat_{mode}_{corner}_boundary.tsv")
            if os.path.isfile(flat):
                worst_pin = boundary(comparison, f"views_{mode}_{corner}", os.path.join(args.sessions, f"views_{mode}_{corner}_boundary.tsv"),
                                     flat, VIEW_BOUND, "the flat session")
                if worst_pin is not None:
                    print(f"handoff timing: views {mode} {corner} boundary against the flat session, worst difference {worst_pin:.4f} ns")
    except (Unreadable, OSError, ValueError, KeyError, json.JSONDecodeError) as error:
        comparison.failures.append(f"cannot compare: {error}")

    with open(args.table, "w") as handle:
        handle.write("session\tcheck\tpath or pin\tsession_ns\treference_ns\tdifference_ns\tcause\tverdict\n")
        for row in comparison.rows:
            handle.write("\t".join(row) + "\n")
    if args.outputs:
        with open(args.outputs, "w") as handle:
            handle.write("session\tport\tsession_ns\tsignoff_ns\tdifference_ns\tleft_after_reference_ns\n")
            for row in comparison.outputs:
                handle.write("\t".join(row) + "\n")
    if args.summary:
        with open(args.summary, "w") as handle:
            handle.write("session\tcheck\tslack_ns\tpath\treference\treference_ns\treference_path\tdifference_ns\tverdict\n")
            for row in summary:
                handle.write("\t".join(row) + "\n")
    over = sum(1 for row in comparison.rows if not abs(float(row[5])) <= SAME)
    print(f"handoff timing: {over} differences over 5 ps, {len(comparison.failures)} failures")
    for failure in comparison.failures:
        print(f"handoff timing: FAIL {failure}")
    return 1 if comparison.failures else 0


if __name__ == "__main__":
    sys.exit(main())
