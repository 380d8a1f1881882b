#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

# IR BUDGET
# The specification's 3% static drop per rail is shared out as 2.0% at the top and 1.0% inside a
# lane. Sign-off holds each level to its share. A lane's drop adds to the top's at its supply pins,
# so this check holds the sum of the worst rails to 3%, whatever either share shows.
TOTAL_PCT = 3.0


def worst_drop(report_path):
    if not report_path.is_file():
        raise ValueError("missing %s" % report_path)
    report = json.loads(report_path.read_text())
    figures = report.get("figures", {})
    drops = {name: value for name, value in figures.items() if re.fullmatch(r"ir_drop\w*_pct", name)}
    if not drops:
        raise ValueError("%s holds no ir_drop figure" % report_path)
    status = report.get("checks", {}).get("ir", {}).get("status")
    if status is None:
        raise ValueError("%s has no ir check" % report_path)
    return max(drops.values()), status


def main():
    parser = argparse.ArgumentParser(description="Sum the static drop of the top and a lane")
    parser.add_argument("top", type=Path, help="the top's sign-off folder")
    parser.add_argument("lane", type=Path, help="the lane's sign-off folder")
    parser.add_argument("--top-share", type=float, default=2.0)
    parser.add_argument("--lane-share", type=float, default=1.0)
    options = parser.parse_args()

    try:
        top, top_status = worst_drop(options.top / "report.json")
        lane, lane_status = worst_drop(options.lane / "report.json")
    except (ValueError, OSError) as error:
        print("ir_split: FAIL (%s)" % error)
        return 1

    misses = []
    for level, drop, share, status in (("top", top, options.top_share, top_status),
                                       ("lane", lane, options.lane_share, lane_status)):
        verdict = "within" if drop <= share else "over"
        print("ir_split: %s %.2f%% of the supply, %s its share of %.1f%% (sign-off ir: %s)" % (
            level, drop, verdict, share, status))
    total = top + lane
    print("ir_split: top and lane together %.2f%%, limit %.1f%%" % (total, TOTAL_PCT))
    if total > TOTAL_PCT:
        misses.append("top and lane together %.2f%% over %.1f%%" % (total, TOTAL_PCT))
    for miss in misses:
        print("ir_split: MISS %s" % miss)
    print("ir_split: %s" % ("FAIL" if misses else "PASS"))
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
