#!/usr/bin/env python3
import argparse
import os
import re
import sys

FIGURES = ("pair_cycles", "region_cycles")
FIGURE_LINE = re.compile(r"^FIGURE (\w+) (\d+)$")
# the streaming window that sign-off's power check takes: printed, present once each and in order, not predicted
WINDOW = ("stream_start_ns", "stream_end_ns")
WINDOW_LINE = re.compile(r"^FIGURE (\w+) (\d+\.\d+)$")
PREDICTION_LINE = re.compile(r"^(\w+) (\d+)$")
TEST_LINE = "pfe_tb: test workload,"

# exit codes: a figure off its prediction, and a run or input that gives no judgement
MISMATCH = 1
UNUSABLE = 2


def read_lines(path, problems):
    if not os.path.isfile(path):
        problems.append(f"missing {path}")
        return []
    with open(path, errors="replace") as handle:
        return handle.read().splitlines()


def read_prediction(path, problems):
    predicted = {}
    for line in read_lines(path, problems):
        match = PREDICTION_LINE.match(line)
        if not match or match.group(1) not in FIGURES or match.group(1) in predicted:
            problems.append(f"unparsed line in {path}: {line}")
            continue
        predicted[match.group(1)] = int(match.group(2))
    for name in FIGURES:
        if name not in predicted:
            problems.append(f"no {name} in {path}")
    return predicted


def read_status(path, problems):
    if not os.path.isfile(path):
        problems.append(f"missing {path}")
        return
    lines = read_lines(path, problems)
    if len(lines) != 1 or not lines[0].strip().isdigit():
        problems.append(f"no exit status in {path}")
        return
    status = int(lines[0])
    if status == 124:
        problems.append("the simulation ran past its time limit")
    elif status != 0:
        problems.append(f"the simulation exited with {status}")


def read_log(path, problems):
    lines = read_lines(path, problems)
    measured = {}
    window = {}
    for line in lines:
        if not line.startswith("FIGURE"):
            continue
        print(line)
        match = FIGURE_LINE.match(line)
        window_match = WINDOW_LINE.match(line)
        if window_match and window_match.group(1) in WINDOW:
            if window_match.group(1) in window:
                problems.append(f"{window_match.group(1)} reported twice")
            window[window_match.group(1)] = float(window_match.group(2))
        elif not match or match.group(1) not in FIGURES:
            problems.append(f"unparsed line in the log: {line}")
        elif match.group(1) in measured:
            problems.append(f"{match.group(1)} reported twice")
        else:
            measured[match.group(1)] = int(match.group(2))
    for name in FIGURES + WINDOW:
        if lines and name not in measured and name not in window:
            problems.append(f"no FIGURE {name} line in the log")
    if len(window) == len(WINDOW):
        start, end = (window[name] for name in WINDOW)
        if not 0.0 < start < end:
            problems.append(f"the streaming window runs from {start} to {end} ns")
        else:
            print(f"streaming window {start:.3f} to {end:.3f} ns, {end - start:.3f} ns long")

    if lines and not any(line.startswith(TEST_LINE) for line in lines):
        problems.append("the log is not from the workload run")
    for line in lines:
        if line.startswith("BENCH FAIL"):
            problems.append(line)
    if lines and lines[-1] != "BENCH PASS":
        problems.append("the log does not end with BENCH PASS")
    return measured


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True)
    parser.add_argument("--status", required=True)
    parser.add_argument("--prediction", required=True)
    parser.add_argument("--seconds")
    parser.add_argument("--expect-mismatch", action="append", choices=FIGURES, default=[])
    arguments = parser.parse_args()

    problems = []
    measured = read_log(arguments.log, problems)
    read_status(arguments.status, problems)
    predicted = read_prediction(arguments.prediction, problems)
    if arguments.seconds:
        for line in read_lines(arguments.seconds, []):
            print(f"run time {line} s")

    mismatches = []
    for name in FIGURES:
        if name in measured and name in predicted:
            verdict = "pass" if measured[name] == predicted[name] else "FAIL"
            print(f"{name:14} measured {measured[name]:6}  predicted {predicted[name]:6}  {verdict}")
            if verdict == "FAIL":
                mismatches.append(name)

    for problem in problems:
        print(f"workload: {problem}")
    if problems:
        print("workload: no judgement")
        sys.exit(UNUSABLE)

    if arguments.expect_mismatch:
        expected = [name for name in FIGURES if name in arguments.expect_mismatch]
        if mismatches != expected:
            print(f"workload: off the prediction: {' '.join(mismatches) or 'none'}, expected: {' '.join(expected)}")
            sys.exit(MISMATCH)
        print(f"workload: {' and '.join(mismatches)} off the prediction in {arguments.prediction}, as expected")
        return

    if mismatches:
        print(f"workload: {' and '.join(mismatches)} off the model's prediction")
        sys.exit(MISMATCH)
    print("workload: figures as predicted and BENCH PASS")


if __name__ == "__main__":
    main()
