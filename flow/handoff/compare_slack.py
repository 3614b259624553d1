import argparse
import pathlib
import sys

parser = argparse.ArgumentParser(description="Worst slacks of the written SDC against the project's constraints.")
parser.add_argument("--project", required=True, type=pathlib.Path)
parser.add_argument("--written", required=True, type=pathlib.Path)
parser.add_argument("--modes", nargs="+", required=True)
parser.add_argument("--corners", nargs="+", required=True)
parser.add_argument("--limit-ps", type=float, default=1.0)
args = parser.parse_args()

checks = [(check, group) for check in ("setup", "hold") for group in ("all", "inputs", "outputs")]


def read(folder, mode, corner):
    path = folder / f"{mode}_{corner}.txt"
    rows = {}
    if not path.exists():
        return rows
    for line in path.read_text().splitlines():
        words = line.split()
        if len(words) == 5 and words[:2] == [mode, corner]:
            rows[(words[2], words[3])] = words[4]
    return rows


failures = 0
print(f"{'mode':6} {'corner':16} {'check':6} {'paths':8} {'project_ns':>11} {'written_ns':>11} {'diff_ps':>8}")
for mode in args.modes:
    for corner in args.corners:
        project = read(args.project, mode, corner)
        written = read(args.written, mode, corner)
        for check, group in checks:
            left = project.get((check, group))
            right = written.get((check, group))
            if left is None or right is None:
                verdict, difference = "FAIL missing", ""
            elif left == "none" or right == "none":
                verdict = "ok" if left == right else "FAIL unmatched"
                difference = ""
            else:
                delta = 1000 * (float(right) - float(left))
                difference = f"{delta:+.3f}"
                verdict = "ok" if abs(delta) <= args.limit_ps else "FAIL"
            if verdict != "ok":
                failures += 1
            print(f"{mode:6} {corner:16} {check:6} {group:8} {left or '-':>11} {right or '-':>11} {difference:>8}  {verdict}")

if failures:
    sys.exit(f"{failures} slacks differ by more than {args.limit_ps} ps or are missing")
print(f"every slack within {args.limit_ps} ps")
