#!/usr/bin/env python3
import argparse
import re
import sys

CHANNELS = 4
BANKS = 4

# Reads in slots 0 and 5 of every 16-cycle frame (0.125), priming reads in slot 10 over the last 191 cycles of each
# 2,048-cycle replay (0.0058) and one write every 65.5 cycles (0.0153). The reads are counted as if the correlator
# never idled, so a run stays below it.
ACCESS_RATE_LIMIT = 0.146

COUNT_LINE = re.compile(r"^bank clock count (\S+): (\d+) edges (\d+) accesses (\d+) cycles$")
BANK_PATH = re.compile(r"\bu_channel(\d+)\..*\bg_bank\[(\d+)\]\.u_bank\.u_macro\b")


def fail(message):
    print(f"BANK-CLOCK-DUTY FAIL {message}")
    return 1


def percent(count, cycles):
    return f"{100.0 * count / cycles:.1f}%"


def main():
    parser = argparse.ArgumentParser(description="Clock edges and accesses of each ring bank in a bench run")
    parser.add_argument("log", help="simulation log with the lines of tests/bank_clock/bank_clock_count.sv")
    args = parser.parse_args()

    try:
        with open(args.log, encoding="utf-8", errors="replace") as log:
            lines = log.read().splitlines()
    except OSError as error:
        return fail(f"cannot read {args.log}: {error.strerror}")

    counts = {}
    for line in lines:
        if not line.startswith("bank clock count"):
            continue
        match = COUNT_LINE.match(line)
        if not match:
            return fail(f"unparsed line: {line}")
        path = BANK_PATH.search(match.group(1))
        if not path:
            return fail(f"no channel and bank in {match.group(1)}")
        bank = (int(path.group(1)), int(path.group(2)))
        if bank in counts:
            return fail(f"channel {bank[0]} bank {bank[1]} is counted twice")
        counts[bank] = tuple(int(match.group(group)) for group in (2, 3, 4))

    if "BENCH PASS" not in lines:
        return fail(f"the run in {args.log} did not end with BENCH PASS")
    expected = {(channel, bank) for channel in range(CHANNELS) for bank in range(BANKS)}
    if set(counts) != expected:
        missing = ", ".join(f"channel {c} bank {b}" for c, b in sorted(expected - set(counts)))
        extra = ", ".join(f"channel {c} bank {b}" for c, b in sorted(set(counts) - expected))
        return fail(f"banks missing: {missing or 'none'}; banks not expected: {extra or 'none'}")
    cycles = {count[2] for count in counts.values()}
    if len(cycles) != 1 or 0 in cycles:
        return fail(f"the banks' counts cover different or no core cycles: {sorted(cycles)}")
    cycles = cycles.pop()

    ungated = 0
    idle = []
    for (channel, bank), (edges, accesses, _) in sorted(counts.items()):
        duty = percent(edges, cycles)
        if edges != accesses:
            duty += f" and {percent(accesses, cycles)}"
            ungated += 1
        if accesses == 0:
            idle.append(f"channel {channel} bank {bank}")
        print(f"bank channel {channel} bank {bank}: {edges} clock edges, {accesses} accesses, {duty} of {cycles} cycles")

    over_schedule = 0
    for channel in range(CHANNELS):
        accesses = sum(counts[(channel, bank)][1] for bank in range(BANKS))
        rate = accesses / cycles
        if rate > ACCESS_RATE_LIMIT:
            over_schedule += 1
        print(f"channel {channel}: {accesses} bank accesses in {cycles} cycles, {rate:.4f} a cycle, "
              f"at most {ACCESS_RATE_LIMIT}")

    failures = []
    if ungated:
        failures.append(f"{ungated} of {len(counts)} banks clocked in cycles without an access")
    if idle:
        failures.append(f"no access in the run to {', '.join(idle)}")
    if over_schedule:
        failures.append(f"{over_schedule} of {CHANNELS} channels above {ACCESS_RATE_LIMIT} bank accesses a cycle")
    if failures:
        for failure in failures:
            fail(failure)
        return 1
    print(f"BANK-CLOCK-DUTY PASS {len(counts)} banks, every clock edge an access, "
          f"every channel at most {ACCESS_RATE_LIMIT} bank accesses a cycle")
    return 0


if __name__ == "__main__":
    sys.exit(main())
