#!/usr/bin/env python3
import glob
import os
import re
import sys
import tomllib

limits_path = os.environ.get("LIMITS", "signoff/fdg_top.limits.toml")
log_path = os.environ.get("LOG")
if not log_path:
    logs = glob.glob("build/signoff/*/bench/run.test=workload.log")
    if not logs:
        sys.exit("check-latency: no build/signoff/*/bench/run.test=workload.log, run the bench through signoff first")
    log_path = max(logs, key=os.path.getmtime)
if not os.path.isfile(log_path):
    sys.exit(f"check-latency: {log_path} not found")
print(f"check-latency: workload log {log_path}, limits {limits_path}")

goals = {goal["figure"]: goal for goal in tomllib.load(open(limits_path, "rb")).get("goal", [])}
text = open(log_path).read()
figures = {}
faults = 0
for line in text.splitlines():
    if not line.startswith("FIGURE"):
        continue
    match = re.fullmatch(r"FIGURE (\w+) (-?\d+)\s*", line)
    if not match:
        print(f"check-latency: line not understood: {line}")
        faults += 1
    elif match[1] in figures:
        print(f"check-latency: FIGURE {match[1]} given twice")
        faults += 1
    else:
        figures[match[1]] = int(match[2])

if "BENCH PASS" not in text.splitlines():
    print("check-latency: the workload run did not end with BENCH PASS")
    figures = {}

# the throughput is exact: a count above the channel count means repeated words
checks = [
    ("strobe_latency_cycles", "max", lambda value, limit: value <= limit),
    ("strobe_latency_spread_cycles", "max", lambda value, limit: value <= limit),
    ("line_words_per_strobe", "min", lambda value, limit: value == limit),
]

failures = faults
for name, bound, test in checks:
    goal = goals.get(f"bench_{name}")
    if goal is None or bound not in goal:
        print(f"check-latency: no {bound} for bench_{name} in {limits_path}")
        failures += 1
        continue
    if name not in figures:
        print(f"check-latency: FIGURE {name} missing from the log")
        failures += 1
        continue
    passed = test(figures[name], goal[bound])
    relation = "at most" if bound == "max" and goal[bound] != 0 else "exactly"
    print(f"check-latency: {name} {figures[name]}, {relation} {goal[bound]}: {'pass' if passed else 'FAIL'}")
    failures += 0 if passed else 1

if failures:
    sys.exit("check-latency: FAIL")
print("check-latency: PASS")
