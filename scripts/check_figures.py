#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
from pathlib import Path

REPO = Path(__file__).resolve().parent.parent

# SPECIFICATION BOUNDS
# Lane interval for each multiplier count, the fixed cycles of the idle-lane and loaded latency
# bounds (3T + 20 and 4T + 19) and the rate that the carrier needs.
INTERVAL = {8: 72, 9: 64, 10: 56, 11: 52, 12: 48}
IDLE_FIXED = 20
LOADED_FIXED = 19
REQUIRED_RATE_MRES = 44.7

FIGURE = re.compile(r"^FIGURE (\w+) (-?[0-9.]+)\s*$", re.MULTILINE)


class Miss(Exception):
    pass


def figures(path):
    if not path.is_file():
        raise Miss("missing bench log %s" % path)
    text = path.read_text(errors="replace")
    if not re.search(r"^BENCH PASS\s*$", text, re.MULTILINE):
        raise Miss("%s does not end in BENCH PASS" % path.name)
    found = {name: float(value) for name, value in FIGURE.findall(text)}
    for line in text.splitlines():
        if line.startswith("FIGURE ") and not FIGURE.match(line):
            raise Miss("%s: line not understood: %r" % (path.name, line[:80]))
    if re.search(r"Assertion failed|^%Error", text, re.MULTILINE):
        raise Miss("%s reports an error or a failed assertion" % path.name)
    return found


def one(found, name, log):
    if name not in found:
        raise Miss("no FIGURE %s in %s" % (name, log))
    return found[name]


def package_multipliers(path):
    text = path.read_text()
    match = re.search(r"localparam\s+int\s+LANE_MULTIPLIERS\s*=\s*(\d+)\s*;", text)
    if not match:
        raise Miss("no LANE_MULTIPLIERS in %s" % path)
    return int(match.group(1))


# The scheduler proves every count and prints one table row each. The inversion column runs from the
# first pivot reciprocal to the last inverse entry.
def scheduled_inversion(multipliers, table):
    if table is None:
        run = subprocess.run([sys.executable, str(REPO / "model" / "scheduler.py"), "--no-write"],
                             capture_output=True, text=True, timeout=900)
        if run.returncode != 0:
            raise Miss("the scheduler failed: %s" % (run.stdout + run.stderr).strip()[-300:])
        text = run.stdout
    else:
        text = Path(table).read_text()
    if not re.search(r"^proof: every count schedules", text, re.MULTILINE):
        raise Miss("the scheduler printed no proof line")
    for line in text.splitlines():
        fields = line.split()
        if len(fields) >= 5 and fields[0] == str(multipliers):
            try:
                return int(fields[1]), int(fields[4])
            except ValueError:
                raise Miss("scheduler row not understood: %r" % line)
    raise Miss("the scheduler printed no row for %d multipliers" % multipliers)


def main():
    parser = argparse.ArgumentParser(description="Hold the bench's figures to the specification's bounds")
    parser.add_argument("bench", type=Path, help="the bench folder of a sign-off run of the top")
    parser.add_argument("--package", type=Path, default=REPO / "rtl" / "mimodet_pkg.sv")
    parser.add_argument("--schedule", help="a saved scheduler report, in place of a fresh run")
    options = parser.parse_args()

    misses = []
    try:
        multipliers = package_multipliers(options.package)
        if multipliers not in INTERVAL:
            raise Miss("LANE_MULTIPLIERS %d is outside 8 to 12" % multipliers)
        interval = INTERVAL[multipliers]

        latency = one(figures(options.bench / "run.test=latency.log"), "latency_cycles", "the latency run")
        loaded = one(figures(options.bench / "run.test=loaded.log"), "loaded_latency_cycles", "the loaded run")
        workload = figures(options.bench / "run.test=workload.log")
        rate = one(workload, "re_rate_mres", "the workload run")
        bench_multipliers = one(workload, "multipliers", "the workload run")
        scheduled_interval, inversion = scheduled_inversion(multipliers, options.schedule)
    except (Miss, OSError, subprocess.TimeoutExpired) as error:
        print("figures: FAIL (%s)" % error)
        return 1

    print("figures: %d multipliers, lane interval T = %d cycles" % (multipliers, interval))
    if bench_multipliers != multipliers:
        misses.append("the bench ran %d multipliers, the package sets %d" % (bench_multipliers, multipliers))
    if scheduled_interval != interval:
        misses.append("the schedule's interval is %d, expected %d" % (scheduled_interval, interval))

    checks = [
        ("inversion_cycles", inversion, interval, "T"),
        ("latency_cycles", latency, 3 * interval + IDLE_FIXED, "3T + %d" % IDLE_FIXED),
        ("loaded_latency_cycles", loaded, 4 * interval + LOADED_FIXED, "4T + %d" % LOADED_FIXED),
    ]
    for name, value, bound, rule in checks:
        verdict = "within" if value <= bound else "over"
        print("figures: %s %g, bound %d (%s), %s" % (name, value, bound, rule, verdict))
        if value > bound:
            misses.append("%s %g over %d" % (name, value, bound))
    verdict = "met" if rate >= REQUIRED_RATE_MRES else "short"
    print("figures: re_rate_mres %.2f, required %.1f, %s" % (rate, REQUIRED_RATE_MRES, verdict))
    if rate < REQUIRED_RATE_MRES:
        misses.append("re_rate_mres %.2f under %.1f" % (rate, REQUIRED_RATE_MRES))

    for miss in misses:
        print("figures: MISS %s" % miss)
    print("figures: %s" % ("FAIL" if misses else "PASS"))
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
