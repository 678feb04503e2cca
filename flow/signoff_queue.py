#!/usr/bin/env python3
"""Builds layouts in order and starts each one's sign-off run as soon as it is ready, beside the next."""

import argparse
import os
import subprocess
import sys
import threading
import time


def available_gb():
    with open("/proc/meminfo") as handle:
        for line in handle:
            if line.startswith("MemAvailable:"):
                return int(line.split()[1]) / 1048576
    raise RuntimeError("no MemAvailable in /proc/meminfo")


def total_gb():
    with open("/proc/meminfo") as handle:
        for line in handle:
            if line.startswith("MemTotal:"):
                return int(line.split()[1]) / 1048576
    raise RuntimeError("no MemTotal in /proc/meminfo")


class MemoryLog(threading.Thread):
    """Samples the memory in use every few seconds into a log, and keeps the peak."""

    def __init__(self, path, period):
        super().__init__(daemon=True)
        self.path = path
        self.period = period
        self.peak = (0.0, "")
        self.stopped = threading.Event()

    def run(self):
        total = total_gb()
        with open(self.path, "w") as handle:
            handle.write("# time used_gb\n")
            while not self.stopped.is_set():
                used = total - available_gb()
                stamp = time.strftime("%H:%M:%S")
                handle.write(f"{stamp} {used:.1f}\n")
                handle.flush()
                if used > self.peak[0]:
                    self.peak = (used, stamp)
                self.stopped.wait(self.period)


def log(text):
    print(f"signoff queue {time.strftime('%H:%M:%S')}: {text}", flush=True)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--step", action="append", required=True, metavar="TARGETS:CONFIG",
                        help="make targets that build and check a layout, then its sign-off configuration")
    parser.add_argument("--make", default="make")
    parser.add_argument("--signoff", default="signoff")
    parser.add_argument("--logs", required=True)
    parser.add_argument("--most", type=int, default=2, help="sign-off runs at once")
    parser.add_argument("--spacing", type=float, default=25.0, help="minutes between two starts")
    parser.add_argument("--free", type=float, default=22.0, help="GB that must be free at a start")
    args = parser.parse_args()

    os.makedirs(args.logs, exist_ok=True)
    memory = MemoryLog(os.path.join(args.logs, "memory.txt"), 10)
    memory.start()
    running = []
    results = []
    last_start = None
    failed = False

    def reap():
        for entry in list(running):
            config, process, began = entry
            if process.poll() is not None:
                running.remove(entry)
                minutes = (time.time() - began) / 60
                results.append((config, process.returncode, minutes))
                log(f"{config} ended, exit {process.returncode}, after {minutes:.0f} min")

    for step in args.step:
        targets, _, config = step.rpartition(":")
        if not targets or not config:
            log(f"step not understood: {step}")
            return 2
        log(f"building {targets}")
        status = subprocess.call([args.make] + targets.split())
        reap()
        if status != 0:
            log(f"make {targets} failed, exit {status}; no sign-off run for {config}")
            failed = True
            break
        while True:
            reap()
            spaced = last_start is None or time.time() - last_start >= args.spacing * 60
            if len(running) < args.most and spaced and available_gb() >= args.free:
                break
            time.sleep(20)
        name = os.path.splitext(os.path.basename(config))[0]
        output = open(os.path.join(args.logs, f"{name}.log"), "w")
        process = subprocess.Popen([args.signoff, "run", config], stdout=output, stderr=subprocess.STDOUT)
        last_start = time.time()
        running.append((config, process, last_start))
        log(f"started {args.signoff} run {config} ({available_gb():.1f} GB free), log {output.name}")

    while running:
        reap()
        time.sleep(20)
    memory.stopped.set()
    memory.join()

    log(f"memory peak {memory.peak[0]:.1f} GB in use at {memory.peak[1]}, of {total_gb():.1f} GB")
    for config, status, minutes in results:
        log(f"{config}: exit {status}, {minutes:.0f} min")
        failed = failed or status != 0
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
