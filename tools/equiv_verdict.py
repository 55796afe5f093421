#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# equiv_verdict.py : verdict of an eqcheck proof from its report
# -----------------------------------------------------------------------------
"""Usage: equiv_verdict.py --expect equal REPORT EXIT
       equiv_verdict.py --expect differ --at REGEX REPORT EXIT

equal passes on exit 0 with every compare point of both designs decided and
no difference. differ passes on exit 1 with at least one difference, all at
points whose names match REGEX. Anything else fails, a missing or unread
report included."""

import argparse
import json
import re
import sys

OPEN_COUNTS = ("open", "agreed_open", "broken", "one_sided", "cell_mismatch")


def failures_equal(report, status):
    comparison = report["comparison"]
    counted = report["counted"]
    found = []
    if status != 0 or report["exit_code"] != 0:
        found.append("exit %d, report exit %s" % (status, report["exit_code"]))
    if report["verdict"] != "EQUIVALENT" or report["end"] != "pass":
        found.append("verdict %s (%s)" % (report["verdict"], report["why"]))
    if comparison["differences_found"] != 0:
        found.append("%d differences" % comparison["differences_found"])
    if comparison["compare_points_compared"] != comparison["compare_points_comparable"]:
        found.append("%d of %d points compared" % (comparison["compare_points_compared"],
                                                   comparison["compare_points_comparable"]))
    if comparison["compare_points_compared"] == 0:
        found.append("no point compared")
    if counted["outputs_compared"] == 0 or counted["box_pins_compared"] == 0:
        found.append("no output or no macro pin compared")
    for design in report["designs"]:
        points = design["compare_points"]
        for key in OPEN_COUNTS:
            if points[key] != 0:
                found.append("%s: %d points %s" % (design["role"], points[key], key))
        for key, count in points["skipped"].items():
            if count != 0:
                found.append("%s: %d points skipped as %s" % (design["role"], count, key))
    return found


def failures_differ(report, status, pattern):
    comparison = report["comparison"]
    found = []
    if status != 1 or report["exit_code"] != 1:
        found.append("exit %d, report exit %s, not 1" % (status, report["exit_code"]))
    if report["verdict"] != "NOT-EQUIVALENT":
        found.append("verdict %s (%s)" % (report["verdict"], report["why"]))
    differences = comparison["differences"]
    if comparison["differences_found"] == 0 or not differences:
        found.append("no difference listed")
    for difference in differences:
        for side in ("golden", "candidate"):
            if not pattern.fullmatch(difference[side]):
                found.append("difference at %s %s, not at %s" % (side, difference[side], pattern.pattern))
    return found


def main():
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("--expect", choices=("equal", "differ"), required=True)
    parser.add_argument("--at")
    parser.add_argument("report")
    parser.add_argument("status", type=int)
    arguments = parser.parse_args()
    if arguments.expect == "differ" and not arguments.at:
        parser.error("--expect differ needs --at")

    try:
        with open(arguments.report) as handle:
            report = json.load(handle)
        if arguments.expect == "equal":
            found = failures_equal(report, arguments.status)
        else:
            found = failures_differ(report, arguments.status, re.compile(arguments.at))
        comparison = report["comparison"]
        resources = report["resources"]
        golden, candidate = report["designs"]
        summary = "%d of %d points compared (%d outputs, %d macro pins), registers %d and %d, %.0f s on %d threads" % (
            comparison["compare_points_compared"], comparison["compare_points_comparable"],
            report["counted"]["outputs_compared"], report["counted"]["box_pins_compared"],
            golden["free_variables"]["sequential_outputs"], candidate["free_variables"]["sequential_outputs"],
            resources["wall_s"], resources["hardware_threads"])
    except (OSError, ValueError, KeyError, TypeError) as error:
        print("FAIL: report %s cannot be read (%s: %s)" % (arguments.report, type(error).__name__, error))
        return 1

    print(summary)
    for difference in comparison["differences"]:
        print("difference at %s, frame %s" % (difference["golden"], difference.get("frames")))
    if found:
        for line in found:
            print("FAIL: %s" % line)
        return 1
    if arguments.expect == "equal":
        print("PASS: equal, every point decided; %s" % report["claim"])
    else:
        print("PASS: not equal, and only at %s, as the changed gate must give" % arguments.at)
    return 0


if __name__ == "__main__":
    sys.exit(main())
