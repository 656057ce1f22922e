#!/usr/bin/env python3
"""Memory of the sign-offs that run side by side in `make signoff`.

`sample` writes, every --every seconds until it is stopped or the command
that started it ends, one line with the time, the machine's available memory
and, for each sign-off that runs, the resident memory of its whole process
tree in MB and the number of its processes. A sign-off is named by the last
folder of its --out. Linux only: it reads /proc.

`summary` reads those lines and prints each sign-off's peak and the least
available memory. A line that it can't parse is an error.
"""
import argparse
import os
import re
import sys
import time

OUT = re.compile(r"\bsignoff run \S+\.toml\b.*?--out[ =](\S+)")
FIELD = re.compile(r"^([^=\s]+)=(\d+)/(\d+)$")


def processes():
    table = {}
    for pid in os.listdir("/proc"):
        if not pid.isdigit():
            continue
        try:
            with open(f"/proc/{pid}/stat") as f:
                ppid = int(f.read().rsplit(")", 1)[1].split()[1])
            rss = 0
            with open(f"/proc/{pid}/status") as f:
                for line in f:
                    if line.startswith("VmRSS:"):
                        rss = int(line.split()[1])
            with open(f"/proc/{pid}/cmdline", "rb") as f:
                cmd = f.read().replace(b"\0", b" ").decode(errors="replace")
        except (OSError, IndexError, ValueError):
            continue  # the process ended while it was read
        table[int(pid)] = (ppid, rss, cmd)
    return table


def available_kb():
    with open("/proc/meminfo") as f:
        for line in f:
            if line.startswith("MemAvailable:"):
                return int(line.split()[1])
    raise RuntimeError("no MemAvailable in /proc/meminfo")


def sample_once():
    table = processes()
    named = {}
    for pid, (_, _, cmd) in table.items():
        match = OUT.search(cmd)
        if match:
            named[pid] = match.group(1).rstrip("/").rsplit("/", 1)[-1]
    # a sign-off's root is its topmost process with its name (the shell that
    # make starts holds the same command line as the sign-off below it)
    roots = {}
    for pid, name in named.items():
        parent = table[pid][0]
        while parent in table and named.get(parent) != name:
            parent = table[parent][0]
        if parent not in table:
            roots[pid] = name
    totals, counts = {}, {}
    for pid, (ppid, rss, _) in table.items():
        node = pid
        while node in table and node not in roots:
            node = table[node][0]
        if node in roots:
            name = roots[node]
            totals[name] = totals.get(name, 0) + rss
            counts[name] = counts.get(name, 0) + 1
    fields = [time.strftime("%H:%M:%S"), f"available={available_kb() // 1024}"]
    fields += [f"{name}={totals[name] // 1024}/{counts[name]}" for name in sorted(totals)]
    return "\t".join(fields)


def sample(args):
    parent = os.getppid()
    with open(args.output, "a") as out:
        # ends when the command that started it has ended
        while os.getppid() == parent:
            out.write(sample_once() + "\n")
            out.flush()
            time.sleep(args.every)


def summary(args):
    peaks, least, lines = {}, None, 0
    with open(args.samples) as f:
        for number, line in enumerate(f, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 2 or not re.fullmatch(r"\d\d:\d\d:\d\d", fields[0]) \
                    or not fields[1].startswith("available="):
                sys.exit(f"{args.samples}:{number}: not a sample: {line.rstrip()}")
            lines += 1
            available = int(fields[1].split("=", 1)[1])
            if least is None or available < least[0]:
                least = (available, fields[0])
            for field in fields[2:]:
                match = FIELD.match(field)
                if not match:
                    sys.exit(f"{args.samples}:{number}: not a sign-off's memory: {field}")
                name, megabytes, count = match.group(1), int(match.group(2)), int(match.group(3))
                if name not in peaks or megabytes > peaks[name][0]:
                    peaks[name] = (megabytes, fields[0], count)
    if not lines:
        sys.exit(f"{args.samples}: no samples")
    print(f"{lines} samples; least available memory {least[0]} MB at {least[1]}")
    for name in sorted(peaks):
        megabytes, at, count = peaks[name]
        print(f"{name:28s} peak {megabytes:6d} MB at {at} in {count} processes")


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    commands = parser.add_subparsers(dest="command", required=True)
    run = commands.add_parser("sample")
    run.add_argument("output")
    run.add_argument("--every", type=float, default=15.0)
    read = commands.add_parser("summary")
    read.add_argument("samples")
    args = parser.parse_args()
    sample(args) if args.command == "sample" else summary(args)


if __name__ == "__main__":
    main()
