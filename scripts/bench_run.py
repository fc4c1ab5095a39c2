"""Runs of a check bench, with a time limit, its result lines and a closing count."""

import argparse
import os
import re
import signal
import subprocess
import sys
import time

RESULT = re.compile(r"^(?P<item>[^:]+): (?P<verdict>pass|FAIL)(?P<detail>.*)$")

# Assertion failures as poppy prints them: by default a line with the source
# position and [ProcAssertFail], and the time and scope on the next line; with
# --messages verilator one line with the time, the position and the scope.
ASSERTION = re.compile(r"^\S+: (?P<where>\S+:\d+): \[ProcAssertFail\] ")
ASSERTION_SCOPE = re.compile(r"^\s+Time: (?P<time>\S+)\s+Scope: (?P<scope>\S+)")
ASSERTION_LINE = re.compile(r"^(\[(?P<time>[^\]]*)\] )?%\w+: (?P<where>\S+:\d+): Assertion failed in (?P<scope>[^:]+):")


def run(command, log_path, timeout, tag):
    """Result lines of the bench as (item, passed, detail), and the problems of the run.

    The bench writes each result as 'TAG ITEM: pass ...' or 'TAG ITEM: FAIL ...'
    and ends with 'TAG done'. Any other line that starts with the tag, an
    assertion failure that the simulator prints (one problem an assertion,
    with its count and first time), a missing end line, a non-zero exit or the
    time limit fails the run.
    """
    problems = []
    start = time.time()
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, shell=True, executable="/bin/bash", stdout=log,
                                   stderr=subprocess.STDOUT, start_new_session=True)
        try:
            returncode = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            return [], ["no end after %d s (%s)" % (timeout, log_path)], time.time() - start
    results = []
    done = False
    assertions = {}
    pending = None
    with open(log_path) as log:
        for line in log:
            line = line.rstrip()
            if pending:
                scope = ASSERTION_SCOPE.match(line)
                note_assertion(assertions, scope.group("scope") if scope else pending, pending,
                               scope.group("time") if scope else "unknown")
                pending = None
                if scope:
                    continue
            assertion = ASSERTION.match(line)
            if assertion:
                pending = assertion.group("where")
                continue
            assertion = ASSERTION_LINE.match(line)
            if assertion:
                note_assertion(assertions, assertion.group("scope"), assertion.group("where"),
                               assertion.group("time") or "unknown")
                continue
            if not line.startswith(tag + " "):
                continue
            body = line[len(tag) + 1:]
            result = RESULT.match(body)
            if body.startswith("done"):
                done = True
            elif result:
                results.append((result.group("item"), result.group("verdict") == "pass",
                                result.group("detail").lstrip(", ")))
            else:
                problems.append("unparsed line: " + line)
    if pending:
        note_assertion(assertions, pending, pending, "unknown")
    for scope, (where, count, first) in assertions.items():
        problems.append("assertion %s failed %d %s, first at time %s (%s)"
                        % (scope, count, "time" if count == 1 else "times", first, where))
    if returncode != 0:
        problems.append("exit status %d (%s)" % (returncode, log_path))
    if not done:
        problems.append("the bench did not reach its end (%s)" % log_path)
    elif not results:
        problems.append("the bench gave no result (%s)" % log_path)
    return results, problems, time.time() - start


def note_assertion(assertions, scope, where, time):
    """Counts one failure of the assertion named by its scope, keeping the first time."""
    first_where, count, first = assertions.get(scope, (where, 0, time))
    assertions[scope] = (first_where, count + 1, first)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tag", required=True, help="first word of the bench's result lines")
    parser.add_argument("--out", required=True, help="folder of the logs")
    parser.add_argument("--run", action="append", required=True, metavar="NAME=COMMAND")
    parser.add_argument("--require", nargs="*", default=[], metavar="FILE",
                        help="inputs that must exist before any run")
    parser.add_argument("--timeout", type=int, default=600, help="seconds a run")
    arguments = parser.parse_args()

    os.makedirs(arguments.out, exist_ok=True)
    passed = 0
    failed = 0
    missing = [path for path in arguments.require if not os.path.isfile(path)]
    for path in missing:
        print("FAIL  missing file: %s" % path)
        failed += 1
    for entry in arguments.run if not missing else []:
        name, _, command = entry.partition("=")
        results, problems, seconds = run(command, os.path.join(arguments.out, name + ".log"),
                                         arguments.timeout, arguments.tag)
        print("%s: %d results in %.0f s" % (name, len(results), seconds))
        for item, ok, detail in results:
            print("%s  %s %s: %s" % ("pass" if ok else "FAIL", name, item, detail))
            passed += ok
            failed += not ok
        for problem in problems:
            print("FAIL  %s: %s" % (name, problem))
            failed += 1
    print("%s: %d passed, %d failed" % (arguments.tag, passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
