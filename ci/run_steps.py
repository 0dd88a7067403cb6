# ============================================================================
# run_steps.py
# CI steps side by side within a thread budget
# ============================================================================
"""Run the make targets of a step list side by side, each once every step
that it waits for has passed, and report each step with its wall and CPU
time and the critical path of the run.

    run_steps.py STEPS [--threads N] [--logs DIR]
"""

import argparse
import os
import signal
import subprocess
import sys
import threading
import time

TAIL_LINES = 20
SAMPLE_SECONDS = 5


class Step:
    def __init__(self, name, threads, seconds, waits, line):
        self.name = name
        self.threads = threads
        self.seconds = seconds
        self.waits = waits
        self.remaining = seconds
        self.line = line
        self.state = "waiting"
        self.note = ""
        self.start = None
        self.end = None
        self.wall = None
        self.cpu = None
        self.process = None


# ---------------------------------------------------------------- step list
def read_steps(path, budget):
    steps = {}
    errors = []
    with open(path) as handle:
        for number, text in enumerate(handle, 1):
            fields = text.split("#", 1)[0].split()
            if not fields:
                continue
            where = f"{path}:{number}"
            if len(fields) < 3 or not fields[1].isdigit() or not fields[2].isdigit():
                errors.append(f"{where}: expected a step, its threads, its planned seconds and the steps it waits for")
                continue
            name, threads, seconds, waits = fields[0], int(fields[1]), int(fields[2]), fields[3:]
            if name in steps:
                errors.append(f"{where}: {name} is listed twice")
                continue
            if not 1 <= threads <= budget:
                errors.append(f"{where}: {name} keeps {threads} threads busy, the budget is {budget}")
            steps[name] = Step(name, threads, seconds, waits, where)
    for step in steps.values():
        for wait in step.waits:
            if wait not in steps:
                errors.append(f"{step.line}: {step.name} waits for {wait}, which is not a step")
            elif wait == step.name:
                errors.append(f"{step.line}: {step.name} waits for itself")
    errors += find_cycles(steps)
    if not errors:
        plan_remaining(steps)
    return list(steps.values()), errors


# A step's remaining path is its planned seconds and the longest remaining
# path of the steps that wait for it.
def plan_remaining(steps):
    waiting = {name: [] for name in steps}
    for step in steps.values():
        for wait in step.waits:
            waiting[wait].append(step)
    done = set()

    def visit(step):
        if step.name not in done:
            step.remaining = step.seconds + max((visit(after) for after in waiting[step.name]), default=0)
            done.add(step.name)
        return step.remaining

    for step in steps.values():
        visit(step)


def find_cycles(steps):
    done, active, errors = set(), [], []

    def visit(name):
        if name in done or name not in steps:
            return
        if name in active:
            cycle = active[active.index(name):] + [name]
            errors.append("steps wait for each other: " + " -> ".join(cycle))
            return
        active.append(name)
        for wait in steps[name].waits:
            visit(wait)
        active.pop()
        done.add(name)

    for name in steps:
        visit(name)
    return errors


# ---------------------------------------------------------------- machine load
class Sampler(threading.Thread):
    def __init__(self, path):
        super().__init__(daemon=True)
        self.path = path
        self.peak_memory = 0.0
        self.total_memory = 0.0
        self.peak_busy = 0.0
        self.busy_sum = 0.0
        self.samples = 0
        self.stop_event = threading.Event()

    @staticmethod
    def cpu_times():
        with open("/proc/stat") as handle:
            values = [int(value) for value in handle.readline().split()[1:]]
        idle = values[3] + values[4]
        return sum(values) - idle, sum(values)

    @staticmethod
    def memory_gb():
        fields = {}
        with open("/proc/meminfo") as handle:
            for line in handle:
                key, value = line.split(":", 1)
                fields[key] = int(value.split()[0])
        return (fields["MemTotal"] - fields["MemAvailable"]) / 2**20, fields["MemTotal"] / 2**20

    def run(self):
        cores = os.cpu_count() or 1
        begin = time.monotonic()
        last_busy, last_total = self.cpu_times()
        with open(self.path, "w") as out:
            out.write("seconds,busy_cores,memory_gb\n")
            while not self.stop_event.wait(SAMPLE_SECONDS):
                busy, total = self.cpu_times()
                cores_busy = cores * (busy - last_busy) / max(total - last_total, 1)
                last_busy, last_total = busy, total
                used, self.total_memory = self.memory_gb()
                self.peak_memory = max(self.peak_memory, used)
                self.peak_busy = max(self.peak_busy, cores_busy)
                self.busy_sum += cores_busy
                self.samples += 1
                out.write(f"{time.monotonic() - begin:.0f},{cores_busy:.2f},{used:.2f}\n")
                out.flush()


# ---------------------------------------------------------------- scheduling
class Runner:
    def __init__(self, steps, budget, logs):
        self.steps = steps
        self.budget = budget
        self.logs = logs
        self.running = {}
        self.begin = time.monotonic()

    def clock(self):
        return f"[{time.monotonic() - self.begin:5.0f} s]"

    def threads_in_use(self):
        return sum(step.threads for step in self.running.values())

    def mark_not_run(self):
        by_name = {step.name: step for step in self.steps}
        changed = True
        while changed:
            changed = False
            for step in self.steps:
                if step.state != "waiting":
                    continue
                blocked = [wait for wait in step.waits if by_name[wait].state in ("failed", "not run")]
                if blocked:
                    step.state = "not run"
                    step.note = "not run, waits for " + ", ".join(blocked)
                    print(f"{self.clock()} NOT RUN {step.name}: waits for {', '.join(blocked)}", flush=True)
                    changed = True

    # Ready steps start by their remaining path, longest first, and a step
    # that does not fit lets the next ones that fit go ahead.
    def start_ready(self):
        by_name = {step.name: step for step in self.steps}
        ready = [step for step in self.steps if step.state == "waiting"
                 and all(by_name[wait].state == "passed" for wait in step.waits)]
        for step in sorted(ready, key=lambda step: -step.remaining):
            if self.threads_in_use() + step.threads > self.budget:
                continue
            log = open(os.path.join(self.logs, step.name + ".log"), "w")
            step.process = subprocess.Popen(["make", "--no-print-directory", step.name], stdout=log,
                                            stderr=subprocess.STDOUT, stdin=subprocess.DEVNULL,
                                            start_new_session=True)
            log.close()
            step.state = "running"
            step.start = time.monotonic()
            self.running[step.process.pid] = step
            print(f"{self.clock()} start   {step.name} ({step.threads} threads, "
                  f"{self.threads_in_use()} in use)", flush=True)

    def reap(self):
        pid, status, usage = os.wait4(-1, 0)
        step = self.running.pop(pid, None)
        if step is None:
            return
        step.end = time.monotonic()
        step.wall = step.end - step.start
        step.cpu = usage.ru_utime + usage.ru_stime
        step.process.returncode = os.waitstatus_to_exitcode(status)
        step.state = "passed" if step.process.returncode == 0 else "failed"
        if step.state == "failed":
            step.note = f"exit {step.process.returncode}"
        print(f"{self.clock()} {'PASS' if step.state == 'passed' else 'FAIL':7s} {step.name} "
              f"{step.wall:.0f} s", flush=True)

    def stop(self, signal_number, frame):
        for pid, step in self.running.items():
            try:
                os.killpg(pid, signal.SIGTERM)
            except ProcessLookupError:
                pass
            step.note = "stopped"
        raise KeyboardInterrupt

    def run(self):
        signal.signal(signal.SIGTERM, self.stop)
        signal.signal(signal.SIGINT, self.stop)
        try:
            while True:
                self.mark_not_run()
                self.start_ready()
                if not self.running:
                    break
                self.reap()
        except KeyboardInterrupt:
            for step in self.steps:
                if step.state in ("waiting", "running"):
                    step.state = "failed" if step.state == "running" else "not run"
                    step.note = step.note or "not run, CI stopped"
        for step in self.steps:
            if step.state == "waiting":
                step.state = "not run"
                step.note = "not run, never ready"


# ---------------------------------------------------------------- report
def tail(path, lines):
    try:
        with open(path, errors="replace") as handle:
            return handle.read().splitlines()[-lines:]
    except OSError as error:
        return [f"no log: {error}"]


# The run's critical path: from the step that ended last, back through the
# step that it waited for which ended last. A gap between that end and the
# step's start is time that it was held for threads.
def critical_path(runner):
    by_name = {step.name: step for step in runner.steps}
    ended = [step for step in runner.steps if step.end is not None]
    if not ended:
        return []
    path = [max(ended, key=lambda step: step.end)]
    while True:
        waits = [by_name[wait] for wait in path[-1].waits if by_name[wait].end is not None]
        if not waits:
            break
        path.append(max(waits, key=lambda step: step.end))
    path.reverse()
    rows = ["critical path             threads  start s   wall s    cpu s   held s"]
    ready = 0.0
    held_total = 0.0
    for step in path:
        start = step.start - runner.begin
        held = max(start - ready, 0.0)
        held_total += held
        rows.append(f"  {step.name:26s} {step.threads:3d} {start:8.0f} {step.wall:8.0f} {step.cpu:8.0f} {held:8.0f}")
        ready = step.end - runner.begin
    rows.append(f"  {len(path)} steps, {sum(step.wall for step in path):.0f} s running and {held_total:.0f} s held for threads")
    return rows


def report(runner, sampler, wall, out):
    rows = ["step                         result threads  start s   wall s    cpu s  note"]
    for step in runner.steps:
        result = "PASS" if step.state == "passed" else "FAIL"
        start_text = f"{step.start - runner.begin:8.0f}" if step.start is not None else "       -"
        wall_text = f"{step.wall:8.0f}" if step.wall is not None else "       -"
        cpu_text = f"{step.cpu:8.0f}" if step.cpu is not None else "       -"
        rows.append(f"{step.name:28s} {result:6s} {step.threads:7d} {start_text} {wall_text} {cpu_text}  {step.note}".rstrip())
    for step in runner.steps:
        if step.state == "failed":
            path = os.path.join(runner.logs, step.name + ".log")
            rows.append("")
            rows.append(f"---- {step.name} failed, the end of {path}:")
            rows += ["  " + line for line in tail(path, TAIL_LINES)]
    rows.append("")
    rows += critical_path(runner)
    rows.append("")
    rows.append(f"wall time {wall:.0f} s, at most {runner.budget} threads planned")
    if sampler.samples:
        rows.append(f"machine: memory in use at most {sampler.peak_memory:.1f} of {sampler.total_memory:.1f} GB, "
                    f"busy cores {sampler.busy_sum / sampler.samples:.1f} on average and "
                    f"{sampler.peak_busy:.1f} at most ({SAMPLE_SECONDS} s samples)")
    passed = sum(step.state == "passed" for step in runner.steps)
    rows.append(f"ci: {passed} passed, {len(runner.steps) - passed} failed")
    text = "\n".join(rows) + "\n"
    out.write(text)
    with open(os.path.join(runner.logs, "report.txt"), "w") as handle:
        handle.write(text)
    with open(os.path.join(runner.logs, "steps.csv"), "w") as handle:
        handle.write("step,threads,planned_s,result,start_s,wall_s,cpu_s\n")
        for step in runner.steps:
            start = f"{step.start - runner.begin:.0f}" if step.start is not None else ""
            wall_text = f"{step.wall:.0f}" if step.wall is not None else ""
            cpu_text = f"{step.cpu:.0f}" if step.cpu is not None else ""
            handle.write(f"{step.name},{step.threads},{step.seconds},{step.state},{start},{wall_text},{cpu_text}\n")
    return passed == len(runner.steps)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("steps")
    parser.add_argument("--threads", type=int, default=15)
    parser.add_argument("--logs", default="build/ci")
    args = parser.parse_args()

    steps, errors = read_steps(args.steps, args.threads)
    if errors or not steps:
        for error in errors or [f"{args.steps}: no steps"]:
            print("ci: " + error)
        print("ci: 0 passed, 1 failed")
        return 2

    os.makedirs(args.logs, exist_ok=True)
    sampler = Sampler(os.path.join(args.logs, "machine.csv"))
    sampler.start()
    runner = Runner(steps, args.threads, args.logs)
    runner.run()
    sampler.stop_event.set()
    print(f"==== {len(steps)} steps, logs in {args.logs}")
    return 0 if report(runner, sampler, time.monotonic() - runner.begin, sys.stdout) else 1


if __name__ == "__main__":
    sys.exit(main())
