#!/usr/bin/env python3
# Runs atpg/transition_coverage.py on each case (base files with the case's own files over them)
#   python3 tests/cases/transition/coverage/run_cases.py WORK_DIR
import os
import shutil
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
REPORT = os.path.join(HERE, "..", "..", "..", "..", "atpg", "transition_coverage.py")
FILES = (("faults.tsv", "--faults"), ("detections.tsv", "--detections"), ("regions.tsv", "--regions"),
         ("patterns.json", "--patterns"))


def main():
    work = sys.argv[1] if len(sys.argv) > 1 else "build/transition/cases"
    wrong = []
    cases = sorted(name for name in os.listdir(HERE)
                   if os.path.isdir(os.path.join(HERE, name)) and name != "base")
    for name in cases:
        folder = os.path.join(work, name)
        shutil.rmtree(folder, ignore_errors=True)
        os.makedirs(folder)
        command = [sys.executable, REPORT, "--out", folder]
        for file_name, option in FILES:
            own = os.path.join(HERE, name, file_name)
            if not os.path.exists(own + ".absent"):
                shutil.copy(own if os.path.exists(own) else os.path.join(HERE, "base", file_name), folder)
            command += [option, os.path.join(folder, file_name)]
        with open(os.path.join(HERE, name, "expect")) as handle:
            expect = handle.read().strip()
        run = subprocess.run(command, capture_output=True, text=True)
        passed = run.returncode == 0
        output = run.stdout.strip()
        verdict = output.splitlines()[-1] if passed and output else output.splitlines()[0] if output else ""
        good = (expect.startswith("TRANSITION COVERAGE PASS") == passed) and expect in run.stdout
        print(f"{'ok   ' if good else 'WRONG'} {name}: {verdict or run.stderr.strip()[-200:]}")
        if not good:
            wrong.append(name)
    if wrong:
        print(f"TRANSITION COVERAGE CASES FAIL: {', '.join(wrong)}")
        sys.exit(1)
    print(f"TRANSITION COVERAGE CASES PASS: {len(cases)} cases")


if __name__ == "__main__":
    main()
