#!/usr/bin/env python3
"""Staging read to write-back latency from the lane bench's monitor lines, against the 13-cycle target."""

import re
import sys

LIMIT = 13
PORTS = 6


def main():
    log = sys.argv[1]
    try:
        with open(log) as f:
            text = f.read()
    except OSError as error:
        print(f"FAIL lane_bench             no bench log: {error}")
        return 1
    ports = re.findall(r"^LATENCY (\S+) reads (\d+) writes (\d+) unmatched (\d+) worst (\d+)$", text, re.M)
    misses = 0

    def result(ok, check, detail):
        nonlocal misses
        print(f"{'PASS' if ok else 'FAIL'} {check:22} {detail}")
        misses += not ok

    result("BENCH PASS" in text, "lane_bench", "BENCH PASS" if "BENCH PASS" in text else f"no BENCH PASS in {log}")
    result(len(ports) == PORTS, "latency_ports", f"{len(ports)} staging ports measured, {PORTS} expected")
    for name, reads, writes, unmatched, worst in ports:
        port = name.split(".dut.")[-1].replace(".u_latency_monitor", "")
        result(int(writes) > 0 and int(unmatched) == 0 and int(worst) <= LIMIT, "latency",
               f"{port}: worst {worst} cycles over {writes} write-backs, {unmatched} without a read, at most {LIMIT}")
    worst = max((int(p[4]) for p in ports), default=0)
    print(f"FIGURE staging_latency_cycles {worst}")
    print(f"check_targets latency: {misses} misses" if misses else "check_targets latency: all targets met")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
