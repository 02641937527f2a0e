#!/usr/bin/env python3
"""Run make targets one after another, log each, and print a pass/fail tally.

Targets written with a leading '+' form a second lane, which runs one after another beside the
first, for steps that share nothing with it."""
import os
import subprocess
import sys
import threading
import time
from pathlib import Path


def run_lane(steps, log_dir, passed, failed, lock):
    for step in steps:
        log_path = log_dir / f"{step}.log"
        start = time.monotonic()
        with open(log_path, "w") as log:
            result = subprocess.run(["make", "--no-print-directory", step],
                                    stdout=log, stderr=subprocess.STDOUT)
        seconds = time.monotonic() - start
        with lock:
            if result.returncode == 0:
                passed.append(step)
                print(f"PASS {step} ({seconds:.0f} s)", flush=True)
            else:
                failed.append(step)
                print(f"FAIL {step} ({seconds:.0f} s, exit {result.returncode}), last lines of {log_path}:",
                      flush=True)
                tail = log_path.read_text(errors="replace").splitlines()[-25:]
                for line in tail:
                    print(f"    {line}", flush=True)


def main():
    steps = sys.argv[1:]
    if not steps:
        print("no steps given")
        return 2
    log_dir = Path(os.environ.get("STEP_LOG_DIR", "build/ci"))
    log_dir.mkdir(parents=True, exist_ok=True)
    main_lane = [step for step in steps if not step.startswith("+")]
    side_lane = [step[1:] for step in steps if step.startswith("+")]
    passed = []
    failed = []
    lock = threading.Lock()
    side = threading.Thread(target=run_lane, args=(side_lane, log_dir, passed, failed, lock))
    side.start()
    run_lane(main_lane, log_dir, passed, failed, lock)
    side.join()
    print(f"{len(passed)} passed, {len(failed)} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
