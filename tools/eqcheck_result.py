#!/usr/bin/env python3
"""One result line from an eqcheck run, judged against the verdict that the job expects."""

import argparse
import json
import sys

VERDICTS = {"equivalent": ("EQUIVALENT", 0), "different": ("NOT-EQUIVALENT", 1)}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report")
    parser.add_argument("--name", required=True)
    parser.add_argument("--status", type=int, required=True)
    parser.add_argument("--expect", choices=sorted(VERDICTS), default="equivalent")
    arguments = parser.parse_args()

    verdict_wanted, status_wanted = VERDICTS[arguments.expect]
    try:
        with open(arguments.report) as text:
            report = json.load(text)
        verdict = report["verdict"]
        reported_status = report["exit_code"]
        points = report["comparison"]["compare_points_compared"]
        wall = report["resources"]["wall_s"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f"{arguments.name} FAIL: eqcheck exit {arguments.status}, no readable report ({error!r})")
        return 1

    # Paired registers and opened gates are reported only where registers pair
    figures = f"{points} points"
    registers = report.get("registers") or {}
    if "paired" in registers:
        figures += f", {registers['paired']} registers paired"
    opened = report.get("opened_count")
    if isinstance(opened, list):
        figures += f", clock gates taken as enables {opened[0]} golden and {opened[1]} candidate"
    figures += f", {wall:.0f} s"

    if verdict == verdict_wanted and arguments.status == status_wanted == reported_status:
        print(f"{arguments.name} PASS: {verdict} as expected (exit {arguments.status}), {figures}")
        return 0
    print(f"{arguments.name} FAIL: {verdict} (exit {arguments.status}) where {verdict_wanted} was expected, {figures}")
    for reason in report.get("reasons") or []:
        if isinstance(reason, dict):
            reason = f"{reason.get('code')}: {reason.get('detail')}"
        print(f"  {reason}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
