#!/usr/bin/env python3
"""Write runs/signoff_excerpts.rst from the logs of one sign-off and, optionally, one release.

The excerpts are the group lines of each whole sign-off run with the notes of the groups named in
NOTE_GROUPS, the step summary of `make signoff`, the own checks' verdicts and the verdict lines of
`make release`. A log that is missing, or that lacks the part an excerpt is taken from, stops the
script with an error, so that no section is left out without a word.
"""
import argparse
import os
import re
import sys
import textwrap

GROUP_LINE = re.compile(r"^(PASS|FAIL|OPEN|N/A|SKIP|ERROR)\s+\S+\s")
NOTE_LINE = re.compile(r"^\s+note: ")
VERDICT_LINE = re.compile(r"^SIGNOFF [A-Z]+ ")
NOTE_GROUPS = ("slack", "drc", "mutants")
STEP_LINE = re.compile(r"^(step logs in |\S+\s+(passed|FAILED)\s+\d+ min|\d+ passed, \d+ failed$)")
OWN_LINE = re.compile(r"^(PASS|FAIL) ")
RELEASE_LINE = re.compile(r"^\S+_release: ")
# The record names no folder outside the checkout, such as the one that sign-off looks in for the
# locked limits.
OUTSIDE_PATH = re.compile(r"(?<![\w./])\.\./\S*[\w/]")


def fail(message):
    sys.exit(f"signoff_excerpts: {message}")


def read_lines(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    with open(path, errors="replace") as handle:
        return [line.rstrip("\n") for line in handle]


def run_excerpt(path):
    """Group lines of a signoff run, with the notes of NOTE_GROUPS, and its verdict."""
    lines = read_lines(path)
    out = []
    group = None
    verdict = None
    for line in lines:
        if GROUP_LINE.match(line):
            group = line.split()[1]
            out.append(line)
        elif NOTE_LINE.match(line):
            if group in NOTE_GROUPS:
                out.append(line)
        elif VERDICT_LINE.match(line):
            verdict = line
    if not out:
        fail(f"{path} has no group lines")
    if verdict is None:
        fail(f"{path} has no verdict line")
    if lines[-1] != verdict:
        fail(f"{path} does not end with its verdict")
    out.append(verdict)
    return out


def steps_excerpt(path):
    lines = [line for line in read_lines(path) if STEP_LINE.match(line)]
    if not lines or not re.match(r"^\d+ passed, \d+ failed$", lines[-1]):
        fail(f"{path} holds no step summary of make signoff")
    return lines


def own_excerpt(path):
    """Each own check's verdict lines and the flat runs' whole-design tables, in log order."""
    lines = read_lines(path)
    out = []
    section = None
    opened = []
    closed = []
    for number, line in enumerate(lines):
        header = re.match(r"^==== (check-\S+)( (passed|FAILED|failed) in .*)?$", line)
        if header:
            (closed if header.group(2) else opened).append(header.group(1))
            section = None if header.group(2) else header.group(1)
            if header.group(2):
                out.append(line)
            continue
        if section is None:
            continue
        if re.match(r"^(SCAN|RESET) (PASS|FAIL)", line) or line.endswith(" OVER"):
            out.append(line)
        elif OWN_LINE.match(line) and not section.startswith(("check-scan", "check-reset")):
            out.append(line)
        elif line.startswith("whole design"):
            out.append(line)
            for row in lines[number + 1:]:
                if not re.match(r"^\S+\s+(setup|hold)\s", row):
                    break
                out.append(row)
    if not opened or sorted(opened) != sorted(closed):
        fail(f"{path}: own checks started {len(opened)} sections and ended {len(closed)}")
    if not any(line.startswith("whole design") for line in out):
        fail(f"{path} holds no whole-design timing table")
    count = [line for line in lines if re.match(r"^\d+ passed, \d+ failed$", line)]
    if not count:
        fail(f"{path} does not end its own checks with a count")
    return out + [count[-1]]


def release_excerpt(path):
    lines = [line for line in read_lines(path) if RELEASE_LINE.match(line)]
    if len(lines) != 2:
        fail(f"{path} holds {len(lines)} verdict lines of make release, not 2")
    return lines


def block(lines):
    lines = [OUTSIDE_PATH.sub("<folder outside the checkout>", line) for line in lines]
    return "::\n\n" + "".join(f"    {line}\n" for line in lines) + "\n"


def heading(text, mark):
    return f"{text}\n{mark * len(text)}\n\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", required=True, help="the build folder of the runs")
    parser.add_argument("--commit", required=True, help="the commit the runs were made from")
    parser.add_argument("--started", required=True, help="when make signoff started, as text")
    parser.add_argument("--signoff-output", required=True, help="what make signoff printed")
    parser.add_argument("--release-output", help="what make release printed")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    signoff_dir = os.path.join(args.build, "signoff")
    text = heading("Sign-off report excerpts", "=")
    text += (".. Generated by scripts/signoff_excerpts.py from the logs of the runs below; "
             "do not edit by hand.\n\n")
    intro = (f"Short excerpts of the runs of one clean checkout of commit ``{args.commit}``. "
             f"``make signoff SIGNOFF_RECORD=--record`` (started {args.started}) built both "
             "layouts, made the whole sign-off run of each level and ran the own checks. Both "
             "runs wrote their figures to ``runs/signoff.csv`` and so did not compare them "
             "(``record`` N/A).")
    if args.release_output:
        intro += (" ``make release`` then ran ``signoff run --release`` at both levels on the "
                  "same build. With the release bars every item must pass and nothing may be "
                  "open, and ``record`` compares each run's figures with the recorded ones.")
    intro += " Notes are kept for the groups " + ", ".join(NOTE_GROUPS) + " only."
    text += textwrap.fill(intro, width=100, break_on_hyphens=False) + "\n\n"

    text += heading("make signoff", "-") + block(steps_excerpt(args.signoff_output))
    text += heading("Lane (``signoff run signoff/vrf_lane.toml``)", "-")
    text += block(run_excerpt(os.path.join(signoff_dir, "vrf_lane.log")))
    text += heading("Top (``signoff run signoff/sempach_vrf.toml`` with the lane's views)", "-")
    text += block(run_excerpt(os.path.join(signoff_dir, "sempach_vrf.log")))
    text += heading("Own checks on the runs' netlists and parasitics", "-")
    text += block(own_excerpt(os.path.join(args.build, "signoff_steps", "check-own-routed.log")))
    if args.release_output:
        text += heading("make release", "-") + block(release_excerpt(args.release_output))
        text += heading("Lane release (``signoff run signoff/vrf_lane.toml --release``)", "-")
        text += block(run_excerpt(os.path.join(signoff_dir, "vrf_lane_release.log")))
        text += heading("Top release (``signoff run signoff/sempach_vrf.toml --release`` with the "
                        "lane's views)", "-")
        text += block(run_excerpt(os.path.join(signoff_dir, "sempach_vrf_release.log")))
    with open(args.out, "w") as handle:
        handle.write(text.rstrip("\n") + "\n")


if __name__ == "__main__":
    main()
