#!/usr/bin/env python3
import argparse
import concurrent.futures
import re
import subprocess
import sys

parser = argparse.ArgumentParser(description="sustained rates of the bench at latency mixes, over several seeds")
parser.add_argument("mixes", help="one mix a line: entries, thousandths of latency 1, 2 and 3, and hold or measure")
parser.add_argument("table", help="the table of rates to write")
parser.add_argument("--bench", action="append", required=True, metavar="ENTRIES=PATH",
                    help="the bench copy of scripts/rates_bench.py, built at a window size")
parser.add_argument("--seeds", type=int, default=10)
parser.add_argument("--jobs", type=int, default=8)
arguments = parser.parse_args()

benches = {}
for item in arguments.bench:
    entries, path = item.split("=", 1)
    benches[int(entries)] = path

mixes = []
for number, line in enumerate(open(arguments.mixes), 1):
    line = line.split("#", 1)[0].strip()
    if not line:
        continue
    fields = line.split()
    if len(fields) != 5 or fields[4] not in ("hold", "measure"):
        sys.exit(f"sustained rates: FAIL, {arguments.mixes}:{number} is not entries, three shares and hold or measure")
    entries, single, double, triple = (int(field) for field in fields[:4])
    if entries not in benches:
        sys.exit(f"sustained rates: FAIL, {arguments.mixes}:{number} needs a bench of {entries} entries")
    if min(single, double, triple) < 0 or single + double + triple != 1000:
        sys.exit(f"sustained rates: FAIL, {arguments.mixes}:{number} has shares that do not add up to 1000")
    mixes.append((entries, single, double, triple, fields[4]))
if not mixes:
    sys.exit(f"sustained rates: FAIL, no mix in {arguments.mixes}")

rate_line = re.compile(r"^workload (\d+)/(\d+)/(\d+): dispatch (\d+\.\d+) issue (\d+\.\d+) retire (\d+\.\d+) "
                       r"a cycle over 5000 cycles$")
failure_line = re.compile(r"^cycle \d+: (.*)$")


# A held mix must end in BENCH PASS. A measured one may also end in BENCH FAIL, but only after the one failure of
# its own phase falling below 3.95.
def run(mix, seed):
    entries, single, double, triple, judgement = mix
    command = [benches[entries], "+test=workload", f"+lat1={single}", f"+lat2={double}", f"+lat3={triple}",
               f"+seed={seed}", "+period_ns=1.25"]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=600)
    except subprocess.TimeoutExpired:
        return mix, seed, None, ["the run took over 600 s"]
    lines = [line for line in result.stdout.splitlines() if not line.startswith("- ")]
    rates = [line for line in lines if re.match(r"^workload \d+/\d+/\d+:", line)]
    failures = [failure_line.match(line).group(1) for line in lines if failure_line.match(line)]
    problems = []
    match = rate_line.match(rates[0]) if rates else None
    if match is None:
        problems.append("no parsable rate line")
    elif tuple(int(share) for share in match.group(1, 2, 3)) != (single, double, triple):
        problems.append("the first rate line names another mix")
    if not lines or lines[-1] not in ("BENCH PASS", "BENCH FAIL"):
        problems.append("the run did not end in BENCH PASS or BENCH FAIL")
    elif lines[-1] == "BENCH FAIL" or failures:
        below = f"workload {single}/{double}/{triple}: below the sustained four a cycle (at least 3.95)"
        if judgement == "hold" or failures != [below]:
            problems.append(f"the run failed ({failures[0] if failures else 'no failure line'})")
    if problems:
        return mix, seed, None, problems
    return mix, seed, tuple(float(rate) for rate in match.group(4, 5, 6)), []


results = {}
failed = []
with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
    runs = [pool.submit(run, mix, seed) for mix in mixes for seed in range(1, arguments.seeds + 1)]
    for finished in concurrent.futures.as_completed(runs):
        mix, seed, rates, problems = finished.result()
        if problems:
            failed.append(f"{mix[0]} entries {mix[1]}/{mix[2]}/{mix[3]} seed {seed}: {'; '.join(problems)}")
        else:
            results.setdefault(mix, []).append(rates)

# the lowest of dispatch, issue and retire in each run, then its range over the seeds
rows = ["entries lat1/lat2/lat3 judgement lowest_min lowest_max dispatch_min dispatch_max runs"]
for mix in mixes:
    runs = results.get(mix, [])
    if not runs:
        continue
    lowest = [min(rates) for rates in runs]
    dispatch = [rates[0] for rates in runs]
    rows.append(f"{mix[0]} {mix[1]}/{mix[2]}/{mix[3]} {mix[4]} {min(lowest):.3f} {max(lowest):.3f} "
                f"{min(dispatch):.3f} {max(dispatch):.3f} {len(runs)}")
with open(arguments.table, "w") as table:
    table.write("\n".join(rows) + "\n")
print("\n".join(rows))

if failed:
    print("\n".join(sorted(failed)))
    sys.exit(f"sustained rates: FAIL, {len(failed)} of {len(mixes) * arguments.seeds} runs")
print(f"sustained rates: PASS, {len(mixes) * arguments.seeds} runs")
