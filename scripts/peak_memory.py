#!/usr/bin/env python3
# ------------------------------------------------------------------
# peak_memory.py    Peak memory of a command in its own cgroup
# ------------------------------------------------------------------
# Usage: scripts/peak_memory.py [--limit GIB] [--cpus LIST] --report FILE -- COMMAND...
# The command runs in a new cgroup (version 1 memory controller, so root
# is needed). With --limit the cgroup holds no more than that, so a
# machine with that memory and no swap is stood in for. The figure is
# resident anonymous memory (rss and shmem), since page cache is given
# back under pressure and the out-of-memory killer acts on the rest.

import argparse
import os
import subprocess
import sys
import time

CGROUP_ROOT = "/sys/fs/cgroup/memory"
GIB = 1024 ** 3


def read_stat(group):
    stat = {}
    with open(os.path.join(group, "memory.stat")) as handle:
        for line in handle:
            key, value = line.split()
            stat[key] = int(value)
    return stat


def read_value(group, name):
    with open(os.path.join(group, name)) as handle:
        return handle.read().split()


def largest_processes(group, count=12):
    sizes = []
    for pid in read_value(group, "cgroup.procs"):
        try:
            with open(f"/proc/{pid}/status") as handle:
                fields = dict(line.split(":", 1) for line in handle if ":" in line)
            with open(f"/proc/{pid}/cmdline", "rb") as handle:
                command = handle.read().replace(b"\0", b" ").decode(errors="replace")
                command = " ".join(command.split())[:100]
        except OSError:
            continue
        rss = int(fields.get("VmRSS", "0 kB").split()[0]) * 1024
        sizes.append((rss, pid, command))
    return sorted(sizes, reverse=True)[:count]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--limit", type=float, help="memory limit in GiB")
    parser.add_argument("--cpus", help="CPU list for taskset, e.g. 0-7")
    parser.add_argument("--interval", type=float, default=1.0)
    parser.add_argument("--report", required=True)
    parser.add_argument("command", nargs="+")
    args = parser.parse_args()

    if not os.access(CGROUP_ROOT, os.W_OK):
        print(f"peak_memory: {CGROUP_ROOT} is not writable, no figure", file=sys.stderr)
        return 2
    group = os.path.join(CGROUP_ROOT, f"peak_memory_{os.getpid()}")
    os.mkdir(group)
    if args.limit:
        with open(os.path.join(group, "memory.limit_in_bytes"), "w") as handle:
            handle.write(str(int(args.limit * GIB)))

    command = args.command
    if args.cpus:
        command = ["taskset", "-c", args.cpus, *command]

    # The child joins the cgroup before it runs the command
    def enter():
        with open(os.path.join(group, "cgroup.procs"), "w") as handle:
            handle.write(str(os.getpid()))

    start = time.time()
    child = subprocess.Popen(command, preexec_fn=enter)
    peak = 0
    peak_time = 0.0
    peak_processes = []
    while child.poll() is None:
        stat = read_stat(group)
        used = stat["total_rss"] + stat["total_shmem"]
        if used > peak:
            peak = used
            peak_time = time.time() - start
            peak_processes = largest_processes(group)
        time.sleep(args.interval)
    elapsed = time.time() - start

    oom_kills = 0
    for line in open(os.path.join(group, "memory.oom_control")):
        key, value = line.split()
        if key == "oom_kill":
            oom_kills = int(value)
    usage_peak = int(read_value(group, "memory.max_usage_in_bytes")[0])

    with open(args.report, "w") as report:
        report.write(f"command          {' '.join(command)}\n")
        report.write(f"exit code        {child.returncode}\n")
        report.write(f"elapsed          {elapsed:.0f} s\n")
        report.write(f"limit            {f'{args.limit:.1f} GiB' if args.limit else 'none'}\n")
        report.write(f"peak rss+shmem   {peak / GIB:.2f} GiB at {peak_time:.0f} s\n")
        report.write(f"peak with cache  {usage_peak / GIB:.2f} GiB\n")
        report.write(f"oom kills        {oom_kills}\n")
        report.write("largest processes at the peak (VmRSS):\n")
        for rss, pid, text in peak_processes:
            report.write(f"  {rss / GIB:6.2f} GiB  {pid:>8}  {text}\n")

    try:
        os.rmdir(group)
    except OSError as error:
        print(f"peak_memory: {group} left in place: {error}", file=sys.stderr)
    return child.returncode if child.returncode >= 0 else 128 - child.returncode


if __name__ == "__main__":
    sys.exit(main())
