#!/usr/bin/env python3
# ==========================================================================
# throughput_sweep.py : workload runs over core periods and seeds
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
    periods = set()
    for entry in ranges.split():
        parts = entry.split(":")
        if len(parts) > 3:
            sys.exit(f"throughput sweep: range {entry} is not FIRST:LAST:STEP")
        first_ps = round(float(parts[0]) * 1000)
        last_ps = round(float(parts[1]) * 1000) if len(parts) > 1 else first_ps
        step_ps = round(float(parts[2]) * 1000) if len(parts) > 2 else 1
        if last_ps < first_ps or step_ps < 1:
            sys.exit(f"throughput sweep: range {entry} runs backwards or has no step")
        periods.update(range(first_ps, last_ps + 1, step_ps))
    return sorted(periods)


def seeds_of(seeds):
    numbers = set()
    for entry in seeds.split():
        first, _, last = entry.partition(":")
        numbers.update(range(int(first), int(last or first) + 1))
    return sorted(numbers)


def period_text(period_ps):
    return f"{period_ps / 1000:.3f}"


def run_one(job, args):
    period, seed = job
    name = period if seed is None else f"{period}_seed{seed}"
    run_dir = os.path.join(args.work, name)
    os.makedirs(run_dir, exist_ok=True)
    log = os.path.join(run_dir, "run.log")
    result = {"period": period, "seed": seed, "mixed": None, "half": None, "bench": None, "problem": None}

    # Run with its time-out, the period last as the sign-off adds it
    command = [os.path.abspath(args.program)] + args.plusargs.split()
    if seed is not None:
        command.append(f"+seed={seed}")
    command.append(f"+period_ns={period}")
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


def seed_text(seed):
    return "-" if seed is None else str(seed)


def lowest_text(results, kind):
    figures = [result for result in results if result[kind] is not None]
    if not figures:
        return f"lowest {kind}: none"
    low = min(result[kind] for result in figures)
    places = [result["period"] + ("" if result["seed"] is None else f"/{result['seed']}")
              for result in figures if result[kind] == low]
    shown = " ".join(places[:8]) + (f" and {len(places) - 8} more" if len(places) > 8 else "")
    return f"lowest {kind}: {low} at {shown}"


def main():
    parser = argparse.ArgumentParser(description="Workload throughput over core periods and seeds")
    parser.add_argument("--ranges", required=True, help="FIRST:LAST[:STEP] core periods in ns, step 1 ps if left out")
    parser.add_argument("--seeds", default="", help="FIRST:LAST seeds run at each seed period")
    parser.add_argument("--seed-periods", default="", help="core periods in ns of the seed runs")
    parser.add_argument("--program", required=True, help="compiled bench")
    parser.add_argument("--plusargs", required=True, help="bench arguments before +seed and +period_ns")
    parser.add_argument("--build-log", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=6)
    parser.add_argument("--seconds", type=int, default=60)
    parser.add_argument("--minimum", type=int, default=1000)
    parser.add_argument("--table", required=True)
    parser.add_argument("--log", required=True)
    args = parser.parse_args()

    # Period runs take the bench's own seed, seed runs name theirs
    jobs = [(period_text(period), None) for period in periods_of(args.ranges)]
    for period in periods_of(args.seed_periods):
        jobs.extend((period_text(period), seed) for seed in seeds_of(args.seeds))
    if not jobs:
        sys.exit("throughput sweep: no period to run")

    # Runs, or a failure for each run when the bench did not build
    started = time.monotonic()
    if os.access(args.program, os.X_OK):
        with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.threads)) as pool:
            results = list(pool.map(lambda job: run_one(job, args), jobs))
    else:
        results = [{"period": period, "seed": seed, "mixed": None, "half": None, "bench": None, "first_error": None,
                    "problem": f"not run, the bench did not build, see {args.build_log}", "seconds": 0.0}
                   for period, seed in jobs]
    wall = time.monotonic() - started

    # Table and log lines
    rows = [f"{'period_ns':<10} {'seed':>4} {'mixed':>6} {'half':>6}  verdict"]
    log_lines = []
    for result in results:
        verdict, reasons = verdict_of(result, args.minimum)
        rows.append(f"{result['period']:<10} {seed_text(result['seed']):>4} {figure_text(result['mixed']):>6} "
                    f"{figure_text(result['half']):>6}  {verdict}")
        place = f"period {result['period']} ns" + ("" if result["seed"] is None else f" seed {result['seed']}")
        detail = f"mixed {figure_text(result['mixed'])}, half {figure_text(result['half'])}, " \
                 f"{result['bench'] or 'no BENCH line'}, {result['seconds']:.0f} s"
        if reasons:
            detail += f" ({'; '.join(reasons)})"
        if verdict == "FAIL" and result["first_error"]:
            detail += f", first error: {result['first_error']}"
        log_lines.append(f"{verdict} {place}: {detail}")

    # Summary under the table
    passed = sum(line.startswith("PASS ") for line in log_lines)
    failed = len(log_lines) - passed
    rows.append("")
    rows.append(lowest_text(results, "mixed"))
    rows.append(lowest_text(results, "half"))
    rows.append(f"{len(results)} runs, {failed} under {args.minimum} or failed, "
                f"{wall:.0f} s on {args.threads} threads")
    with open(args.table, "w") as handle:
        handle.write("\n".join(rows) + "\n")

    # The count closes the log
    with open(args.log, "w") as handle:
        handle.write("\n".join(log_lines + [f"{passed} passed, {failed} failed"]) + "\n")


if __name__ == "__main__":
    main()
