"""Prints one figure of a sign-off report, and fails where it has none."""
import json
import sys
from pathlib import Path


def main():
    if len(sys.argv) != 3:
        print("usage: signoff_figure.py REPORT FIGURE", file=sys.stderr)
        return 2
    report, figure = Path(sys.argv[1]), sys.argv[2]
    if not report.exists():
        print(f"signoff_figure: no report {report}", file=sys.stderr)
        return 1
    figures = json.loads(report.read_text()).get("figures", {})
    value = figures.get(figure)
    if not isinstance(value, (int, float)) or isinstance(value, bool):
        print(f"signoff_figure: {report} has no figure {figure}", file=sys.stderr)
        return 1
    print(value)
    return 0


if __name__ == "__main__":
    sys.exit(main())
