#!/usr/bin/env python3
# ==========================================================================
# throughput_sweep.py : workload runs over core periods in 1 ps steps
# ==========================================================================

import argparse
import concurrent.futures
import os
import re
import signal
import subprocess
import sys
import time


def periods_of(ranges):
    periods = []
    for entry in ranges.split():
        first, _, last = entry.partition(":")
        first_ps = round(float(first) * 1000)
        last_ps = round(float(last or first) * 1000)
        if last_ps < first_ps:
            sys.exit(f"throughput sweep: range {entry} runs backwards")
        periods.extend(range(first_ps, last_ps + 1))
    return [f"{ps / 1000:.3f}" for ps in sorted(set(periods))]


def run_period(period, args):
    run_dir = os.path.join(args.work, period)
    os.makedirs(run_dir, exist_ok=True)
    log = os.path.join(run_dir, "run.log")
    result = {"period": period, "mixed": None, "half": None, "bench": None, "problem": None}

    # Run with its time-out, the period last as the sign-off adds it
    command = [os.path.abspath(args.program)] + args.plusargs.split() + [f"+period_ns={period}"]
    started = time.monotonic()
    with open(log, "w") as output:
        process = subprocess.Popen(command, stdout=output, stderr=subprocess.STDOUT, stdin=subprocess.DEVNULL,
                                   start_new_session=True)
        try:
            status = process.wait(timeout=args.seconds)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            status = None
    result["seconds"] = time.monotonic() - started

    # Figures and the bench verdict
    with open(log, errors="replace") as handle:
        lines = handle.read().splitlines()
    for line in lines:
        match = re.match(r"^FIGURE ops_per_kcycle_(mixed|half) (-?\d+)$", line)
        if match:
            result[match.group(1)] = int(match.group(2))
        if line.startswith("BENCH "):
            result["bench"] = line

    # The simulator's closing report follows the bench's last line
    bench_lines = [line for line in lines if not line.startswith("- ")]
    last = bench_lines[-1] if bench_lines else ""
    if status is None:
        result["problem"] = f"time-out after {args.seconds} s"
    elif status != 0:
        result["problem"] = f"simulator exit {status}"
    elif last != "BENCH PASS":
        result["problem"] = "run does not end with BENCH PASS"
    errors = [line for line in lines if line.startswith("ERROR ") or "%Error" in line]
    result["first_error"] = errors[0] if errors else None
    return result


def verdict_of(result, minimum):
    reasons = []
    if result["problem"]:
        reasons.append(result["problem"])
    for kind in ("mixed", "half"):
        if result[kind] is None:
            reasons.append(f"no {kind} figure")
        elif result[kind] < minimum:
            reasons.append(f"{kind} {result[kind]} under {minimum}")
    return ("FAIL" if reasons else "PASS"), reasons


def figure_text(value):
    return "-" if value is None else str(value)


def main():
    parser = argparse.ArgumentParser(description="Workload throughput over core periods")
    parser.add_argument("--ranges", required=True, help="FIRST:LAST core periods in ns, in 1 ps steps")
    parser.add_argument("--program", required=True, help="compiled bench")
    parser.add_argument("--plusargs", required=True, help="bench arguments before +period_ns")
    parser.add_argument("--build-log", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--seconds", type=int, default=60)
    parser.add_argument("--minimum", type=int, default=1000)
    parser.add_argument("--table", required=True)
    parser.add_argument("--log", required=True)
    args = parser.parse_args()

    periods = periods_of(args.ranges)
    if not periods:
        sys.exit("throughput sweep: no period to run")

    # Runs, or a failure for each period when the bench did not build
    if os.access(args.program, os.X_OK):
        with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.threads)) as pool:
            results = list(pool.map(lambda period: run_period(period, args), periods))
    else:
        results = [{"period": period, "mixed": None, "half": None, "bench": None, "first_error": None,
                    "problem": f"not run, the bench did not build, see {args.build_log}", "seconds": 0.0}
                   for period in periods]

    # Table and log lines
    rows = [f"{'period_ns':<10} {'mixed':>6} {'half':>6}  verdict"]
    log_lines = []
    for result in results:
        verdict, reasons = verdict_of(result, args.minimum)
        rows.append(f"{result['period']:<10} {figure_text(result['mixed']):>6} {figure_text(result['half']):>6}  {verdict}")
        detail = f"mixed {figure_text(result['mixed'])}, half {figure_text(result['half'])}, " \
                 f"{result['bench'] or 'no BENCH line'}, {result['seconds']:.0f} s"
        if reasons:
            detail += f" ({'; '.join(reasons)})"
        if verdict == "FAIL" and result["first_error"]:
            detail += f", first error: {result['first_error']}"
        log_lines.append(f"{verdict} period {result['period']} ns: {detail}")
    with open(args.table, "w") as handle:
        handle.write("\n".join(rows) + "\n")

    # The count closes the log
    passed = sum(line.startswith("PASS ") for line in log_lines)
    failed = len(log_lines) - passed
    with open(args.log, "w") as handle:
        handle.write("\n".join(log_lines + [f"{passed} passed, {failed} failed"]) + "\n")


if __name__ == "__main__":
    main()
