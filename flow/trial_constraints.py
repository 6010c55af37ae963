#!/usr/bin/env python3
"""Run-time copies of the constraints with other core_clk and cap_clk periods."""

import argparse
import re
import sys
from pathlib import Path

SIGNOFF_CORE = "941"
SIGNOFF_CAP = "1882"
SIGNOFF_CAP_SETUP = "56.5"
CAP_SETUP_SHARE = 0.03

# The trial takes the entries of the 1.0625 GHz grade (func.sdc, flow.sdc) and rewrites the figures
# in their grade file. The files of other grades are left out of the copy.
GRADE_FILE = f"grade_{SIGNOFF_CORE}.sdc"
OTHER_GRADES = re.compile(rf"_(?!{SIGNOFF_CORE}$)\d+$")

# Sign-off figures that no copy may keep. Digits around a figure make it another number, and an
# underscore before it makes it part of a name (grade_941.sdc).
SIGNOFF_FIGURES = (SIGNOFF_CORE, SIGNOFF_CAP, SIGNOFF_CAP_SETUP)
LEFTOVERS = re.compile(r"(?<![\d_])(" + "|".join(re.escape(figure) for figure in SIGNOFF_FIGURES) + r")(?!\d)")


def number(text):
    value = float(text)
    if value <= 0:
        raise argparse.ArgumentTypeError(f"{text} is not a positive period")
    return f"{value:g}"


def edits(core, cap):
    """(file, label, pattern, replacement, expected count) for every figure that the trial changes."""
    cap_uncertainty = f"{round(float(cap) * CAP_SETUP_SHARE, 1):g}"
    return [
        (GRADE_FILE, "core_clk period", rf"^(set core_period ){SIGNOFF_CORE}$", rf"\g<1>{core}", 1),
        (GRADE_FILE, "cap_clk period", rf"^(set cap_period ){SIGNOFF_CAP}$", rf"\g<1>{cap}", 1),
        (GRADE_FILE, "cap_clk setup uncertainty", rf"^(set cap_setup_uncertainty ){re.escape(SIGNOFF_CAP_SETUP)}$",
         rf"\g<1>{cap_uncertainty}", 1),
    ]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--core-period", type=number, required=True, help="core_clk period in ps")
    parser.add_argument("--cap-period", type=number, required=True, help="cap_clk period in ps")
    parser.add_argument("--source", type=Path, default=Path("constraints"))
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    # cap_clk is edge-aligned with every second core_clk edge. With any other ratio the timer finds
    # no common period (833 and 1667 ps leave a 1 ps window on core_clk to cap_clk paths), and
    # synthesis and placement would chase paths that do not exist.
    if float(args.cap_period) != 2 * float(args.core_period):
        sys.exit(f"trial constraints: FAIL cap_clk period {args.cap_period} ps is not twice the core_clk period "
                 f"{args.core_period} ps ({2 * float(args.core_period):g} ps would be)")

    sources = sorted(path for path in args.source.glob("*.sdc") if not OTHER_GRADES.search(path.stem))
    texts = {path.name: path.read_text() for path in sources}
    problems = []

    for name, label, pattern, replacement, expected in edits(args.core_period, args.cap_period):
        if name not in texts:
            problems.append(f"{name}: missing from {args.source}")
            continue
        texts[name], found = re.subn(pattern, replacement, texts[name], flags=re.M)
        if found != expected:
            problems.append(f"{name}: {label} found {found} times, expected {expected}")

    header = (f"# Run-time copy for a trial at core_clk {args.core_period} ps and cap_clk {args.cap_period} ps, "
              f"not for sign-off\n")
    for name, text in texts.items():
        for line_number, line in enumerate((header + text).splitlines(), 1):
            leftover = LEFTOVERS.search(line)
            if leftover:
                problems.append(f"{name}:{line_number}: sign-off figure {leftover.group(1)} remains: {line.strip()}")
        texts[name] = header + text

    if problems:
        for problem in problems:
            print(f"trial constraints: FAIL {problem}", file=sys.stderr)
        sys.exit(1)

    args.out.mkdir(parents=True, exist_ok=True)
    for stale in args.out.glob("*.sdc"):
        stale.unlink()
    for name, text in texts.items():
        (args.out / name).write_text(text)
    print(f"trial constraints: {len(texts)} files in {args.out}, core_clk {args.core_period} ps, "
          f"cap_clk {args.cap_period} ps")


if __name__ == "__main__":
    main()
