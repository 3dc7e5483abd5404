#!/usr/bin/env python3
import argparse
import os
import signal
import subprocess
import sys
import time

PAGE_KIB = os.sysconf("SC_PAGE_SIZE") // 1024
GIB_KIB = 1024 * 1024


def process_table():
    table = {}
    for name in os.listdir("/proc"):
        if not name.isdigit():
            continue
        try:
            with open(f"/proc/{name}/stat") as stat:
                fields = stat.read().rsplit(")", 1)[1].split()
            with open(f"/proc/{name}/statm") as statm:
                resident = int(statm.read().split()[1]) * PAGE_KIB
        except (OSError, IndexError, ValueError):
            continue
        table[int(name)] = (int(fields[1]), resident)
    return table


def tree(table, root):
    children = {}
    for pid, (parent, _) in table.items():
        children.setdefault(parent, []).append(pid)
    found = []
    stack = [root]
    while stack:
        pid = stack.pop()
        if pid in table:
            found.append(pid)
        stack.extend(children.get(pid, []))
    return found


def command_line(pid):
    try:
        with open(f"/proc/{pid}/cmdline", "rb") as cmdline:
            words = cmdline.read().split(b"\0")
    except OSError:
        return "?"
    return " ".join(word.decode(errors="replace") for word in words if word)


def available_kib():
    with open("/proc/meminfo") as meminfo:
        for line in meminfo:
            if line.startswith("MemAvailable:"):
                return int(line.split()[1])
    return 0


def main():
    parser = argparse.ArgumentParser(
        description="Run a command and sample the summed resident memory of its process tree.")
    parser.add_argument("--log", required=True, help="samples, one a line, and the summary at the end")
    parser.add_argument("--interval", type=float, default=1.0, help="seconds between samples")
    parser.add_argument("--processes", type=int, default=12, help="largest processes to list in the summary")
    parser.add_argument("command", nargs=argparse.REMAINDER)
    options = parser.parse_args()
    command = options.command[1:] if options.command[:1] == ["--"] else options.command
    if not command:
        parser.error("no command given")

    start = time.time()
    child = subprocess.Popen(command, start_new_session=True)
    print(f"memory_peak: process group {child.pid}: {' '.join(command)}", file=sys.stderr, flush=True)

    # a stop of the sampler stops the whole group
    def stop(number, frame):
        try:
            os.killpg(child.pid, number)
        except ProcessLookupError:
            pass
    signal.signal(signal.SIGTERM, stop)
    signal.signal(signal.SIGINT, stop)

    peak_kib = 0
    peak_time = 0.0
    peak_processes = []
    lowest_available = available_kib()
    process_peaks = {}
    with open(options.log, "w") as log:
        log.write("seconds\ttree_rss_kib\tprocesses\tavailable_kib\tlargest\n")
        while True:
            table = process_table()
            members = tree(table, child.pid)
            total = sum(table[pid][1] for pid in members)
            now = time.time() - start
            available = available_kib()
            lowest_available = min(lowest_available, available)
            largest = max(members, key=lambda pid: table[pid][1], default=None)
            for pid in members:
                resident = table[pid][1]
                if resident > process_peaks.get(pid, (0, ""))[0]:
                    process_peaks[pid] = (resident, process_peaks.get(pid, (0, ""))[1] or command_line(pid))
            if total > peak_kib:
                peak_kib = total
                peak_time = now
                peak_processes = sorted(((table[pid][1], pid) for pid in members), reverse=True)
            log.write(f"{now:.0f}\t{total}\t{len(members)}\t{available}\t"
                      f"{os.path.basename(command_line(largest).split(' ')[0]) if largest else '-'}\n")
            log.flush()
            if child.poll() is not None:
                break
            time.sleep(options.interval)

        status = child.returncode
        # a leader killed by the kernel leaves its workers running, so they are stopped too
        if status < 0:
            try:
                os.killpg(child.pid, signal.SIGTERM)
            except ProcessLookupError:
                pass
        elapsed = time.time() - start
        summary = [
            f"command  {' '.join(command)}",
            f"status   {status}",
            f"elapsed  {elapsed / 60:.1f} min",
            f"peak     {peak_kib / GIB_KIB:.2f} GiB summed RSS of the tree, at {peak_time / 60:.1f} min",
            f"lowest   {lowest_available / GIB_KIB:.2f} GiB available on the machine",
            "at the peak:",
        ]
        for resident, pid in peak_processes[:options.processes]:
            summary.append(f"  {resident / GIB_KIB:7.2f} GiB  {pid}  {process_peaks[pid][1][:160]}")
        summary.append("largest processes over the run:")
        ranked = sorted(process_peaks.items(), key=lambda item: item[1][0], reverse=True)
        for pid, (resident, line) in ranked[:options.processes]:
            summary.append(f"  {resident / GIB_KIB:7.2f} GiB  {pid}  {line[:160]}")
        summary.append("largest process of each program:")
        programs = {}
        for pid, (resident, line) in process_peaks.items():
            program = os.path.basename(line.split(" ")[0])
            largest, count = programs.get(program, (0, 0))
            programs[program] = (max(largest, resident), count + 1)
        for program, (resident, count) in sorted(programs.items(), key=lambda item: item[1][0], reverse=True):
            summary.append(f"  {resident / GIB_KIB:7.2f} GiB  {program}, {count} processes")
        for line in summary:
            log.write(f"# {line}\n")
    print("\n".join(summary), file=sys.stderr)
    return status if status >= 0 else 128 - status


if __name__ == "__main__":
    sys.exit(main())
