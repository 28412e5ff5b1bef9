#!/usr/bin/env python3
# Runs atpg/coverage.py on each case (base files with the case's own files over them) and checks its verdict
#   python3 tests/cases/faults/run_cases.py WORK_DIR
import os
import shutil
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
COVERAGE = os.path.join(HERE, "..", "..", "..", "atpg", "coverage.py")
FILES = ("faults.tsv", "detections.tsv", "shift_detections.tsv", "access.json", "regions.tsv")


def main():
    work = sys.argv[1] if len(sys.argv) > 1 else "build/faults/cases"
    wrong = []
    cases = sorted(name for name in os.listdir(HERE)
                   if os.path.isdir(os.path.join(HERE, name)) and name != "base")
    for name in cases:
        folder = os.path.join(work, name)
        shutil.rmtree(folder, ignore_errors=True)
        os.makedirs(folder)
        for file_name in FILES:
            own = os.path.join(HERE, name, file_name)
            if os.path.exists(own + ".absent"):
                continue
            shutil.copy(own if os.path.exists(own) else os.path.join(HERE, "base", file_name), folder)
        with open(os.path.join(HERE, name, "expect")) as handle:
            expect = handle.read().strip()
        command = [sys.executable, COVERAGE, "--out", folder] + [
            item for file_name, option in zip(FILES, ("--faults", "--detections", "--shift", "--access", "--regions"))
            for item in (option, os.path.join(folder, file_name))]
        run = subprocess.run(command, capture_output=True, text=True)
        passed = run.returncode == 0
        verdict = run.stdout.strip().splitlines()[-1] if passed and run.stdout.strip() else run.stdout.strip()
        good = (expect.startswith("COVERAGE PASS") == passed) and expect in run.stdout
        print(f"{'ok   ' if good else 'WRONG'} {name}: {verdict.splitlines()[0] if verdict else run.stderr.strip()[-200:]}")
        if not good:
            wrong.append(name)
    if wrong:
        print(f"COVERAGE CASES FAIL: {', '.join(wrong)}")
        sys.exit(1)
    print(f"COVERAGE CASES PASS: {len(cases)} cases")


if __name__ == "__main__":
    main()
