#!/usr/bin/env python3
import argparse
import fcntl
import os
import signal
import subprocess
import sys
import time

HELD = "MEMORY_SLOT_HELD"


def start_time(pid):
    try:
        with open(f"/proc/{pid}/stat") as stat:
            return stat.read().rsplit(")", 1)[1].split()[19]
    except (OSError, IndexError):
        return None


class Slots:
    def __init__(self, state):
        self.state = state
        os.makedirs(os.path.dirname(os.path.abspath(state)), exist_ok=True)
        self.lock = open(state + ".lock", "a")

    def __enter__(self):
        fcntl.flock(self.lock, fcntl.LOCK_EX)
        return self

    def __exit__(self, *exception):
        fcntl.flock(self.lock, fcntl.LOCK_UN)

    # entries in arrival order: pid, start time, GiB, waiting or running, name
    def read(self):
        entries = []
        try:
            with open(self.state) as state:
                for line in state:
                    fields = line.split(maxsplit=4)
                    if len(fields) < 4:
                        continue
                    pid, started, size, phase = int(fields[0]), fields[1], float(fields[2]), fields[3]
                    # a holder that died, even by the kernel's hand, gives its share back here
                    if start_time(pid) != started:
                        continue
                    entries.append([pid, started, size, phase, fields[4].strip() if len(fields) > 4 else ""])
        except FileNotFoundError:
            pass
        return entries

    def write(self, entries):
        with open(self.state + ".new", "w") as state:
            for pid, started, size, phase, name in entries:
                state.write(f"{pid} {started} {size:g} {phase} {name}\n")
        os.replace(self.state + ".new", self.state)


def signal_group(group, number):
    try:
        os.killpg(group, number)
    except ProcessLookupError:
        pass


def reserved(entries):
    return sum(entry[2] for entry in entries if entry[3] == "running")


def main():
    parser = argparse.ArgumentParser(
        usage="%(prog)s [options] GIB -- COMMAND...",
        description="Run a command once its share of memory fits the budget beside the shares already held.")
    parser.add_argument("size", type=float, help="GiB to reserve")
    parser.add_argument("--budget", type=float, default=44.0, help="GiB that all shares together may hold")
    parser.add_argument("--state", default="build/memory/slots", help="file of the shares held and waiting")
    parser.add_argument("--name", default="", help="name of the session in the messages")
    parser.add_argument("--poll", type=float, default=5.0, help="seconds between looks while waiting")
    arguments = sys.argv[1:]
    if "--" not in arguments or arguments.index("--") == len(arguments) - 1:
        parser.error("no command given after --")
    split = arguments.index("--")
    options = parser.parse_args(arguments[:split])
    command = arguments[split + 1:]
    name = options.name or os.path.basename(command[0])

    if not 0 < options.size <= options.budget:
        print(f"memory: {name} asks for {options.size:g} GiB, which no share within the budget of "
              f"{options.budget:g} GiB can hold", file=sys.stderr)
        return 2

    # a session started inside a reserved one runs on the outer share, which would otherwise wait on itself
    if os.environ.get(HELD):
        os.execvp(command[0], command)

    me = os.getpid()
    slots = Slots(options.state)
    with slots:
        entries = slots.read()
        entries.append([me, start_time(me), options.size, "waiting", name])
        slots.write(entries)

    # first come, first served, so that a large share is not passed over by a stream of small ones
    told = False
    while True:
        with slots:
            entries = slots.read()
            ahead = [entry for entry in entries if entry[0] == me or entry[3] == "waiting"]
            held = reserved(entries)
            if ahead[0][0] == me and held + options.size <= options.budget:
                for entry in entries:
                    if entry[0] == me:
                        entry[3] = "running"
                slots.write(entries)
                break
        if not told:
            print(f"memory: {name} waits for {options.size:g} GiB, {held:g} of {options.budget:g} GiB held",
                  file=sys.stderr, flush=True)
            told = True
        time.sleep(options.poll)
    if told:
        print(f"memory: {name} starts with {options.size:g} GiB", file=sys.stderr, flush=True)

    child = None

    def stop(number, frame):
        if child is not None:
            signal_group(child.pid, number)
    for number in (signal.SIGTERM, signal.SIGINT, signal.SIGHUP):
        signal.signal(number, stop)

    try:
        child = subprocess.Popen(command, env={**os.environ, HELD: f"{options.size:g}"}, start_new_session=True)
        status = child.wait()
        # a session whose leader the kernel ended leaves its workers running, and they would hold memory
        # outside any share
        if status < 0:
            signal_group(child.pid, signal.SIGTERM)
    finally:
        with slots:
            slots.write([entry for entry in slots.read() if entry[0] != me])
    return status if status >= 0 else 128 - status


if __name__ == "__main__":
    sys.exit(main())
