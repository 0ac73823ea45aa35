#!/usr/bin/env python3
"""Slack that each stage's worst endpoints lose by sign-off, against the stage's setup margin."""

import argparse
import re
import sys
from pathlib import Path

STAGES = [("place", "placed"), ("cts", "cts"), ("route", "routed")]


class InputError(Exception):
    pass


def read_margins(path):
    path = Path(path)
    if not path.is_file():
        raise InputError(f"{path} is missing")
    margins = {}
    for line in path.read_text().splitlines():
        match = re.match(r"\s*set\s+block\(setup_margin_(\w+)_ps\)\s+(\S+)\s*$", line)
        if match:
            try:
                margins[match.group(1)] = float(match.group(2))
            except ValueError:
                raise InputError(f"{path}: margin not understood: {line.strip()}")
    missing = [stage for stage, _ in STAGES if stage not in margins]
    if missing:
        raise InputError(f"{path} sets no setup margin for {', '.join(missing)}")
    return margins


def read_slacks(path, allow_missing=False):
    path = Path(path)
    if not path.is_file():
        raise InputError(f"{path} is missing")
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != ["endpoint", "slack_ps"]:
        raise InputError(f"{path} does not begin with the header endpoint, slack_ps")
    slacks = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 2:
            raise InputError(f"{path}:{number}: line not understood: {line}")
        name, value = fields
        if value == "NA" and allow_missing:
            slacks[name] = None
            continue
        try:
            slacks[name] = float(value)
        except ValueError:
            raise InputError(f"{path}:{number}: slack not understood: {value}")
    if not slacks:
        raise InputError(f"{path} lists no endpoint")
    return slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reports", default="build/voghera_mshr/reports",
                        help="folder with placed_, cts_, routed_ and signoff_endpoints.tsv")
    parser.add_argument("--setup", default="blocks/voghera_mshr/setup.tcl")
    parser.add_argument("--signoff", help="sign-off slacks (default: REPORTS/signoff_endpoints.tsv)")
    parser.add_argument("--count", type=int, default=200, help="endpoints each stage must list")
    parser.add_argument("--worst", type=int, default=10, help="losses to print per stage")
    args = parser.parse_args()

    reports = Path(args.reports)
    try:
        margins = read_margins(args.setup)
        signoff = read_slacks(args.signoff or reports / "signoff_endpoints.tsv", allow_missing=True)
        stages = {stage: read_slacks(reports / f"{prefix}_endpoints.tsv") for stage, prefix in STAGES}
    except InputError as error:
        print(f"check_stage_margins: {error}")
        return 1

    failed = False
    for stage, prefix in STAGES:
        slacks = stages[stage]
        margin = margins[stage]
        if len(slacks) < args.count:
            print(f"{prefix}_endpoints.tsv lists {len(slacks)} endpoints, fewer than {args.count}")
            failed = True
        losses = []
        untimed = []
        for name, slack in slacks.items():
            final = signoff.get(name)
            if final is None:
                untimed.append(name)
            else:
                losses.append((slack - final, name, slack, final))
        losses.sort(reverse=True)
        over = [loss for loss in losses if loss[0] > margin]
        worst = losses[0][0] if losses else float("nan")
        print(f"\n{stage}: margin {margin:g} ps, {len(losses)} endpoints, worst loss {worst:.1f} ps, {len(over)} over the margin")
        print(f"{'endpoint':60s} {'stage_ps':>9s} {'signoff_ps':>10s} {'loss_ps':>8s}")
        for loss, name, slack, final in losses[:args.worst]:
            print(f"{name:60s} {slack:9.1f} {final:10.1f} {loss:8.1f}{'  over' if loss > margin else ''}")
        if untimed:
            print(f"{len(untimed)} endpoints have no sign-off slack, for example {untimed[0]}")
            failed = True
        if over:
            failed = True

    if failed:
        print("\nFAIL: an endpoint loses more than its stage's margin, or could not be compared")
        return 1
    print("\nPASS: every listed endpoint stays within its stage's margin")
    return 0


if __name__ == "__main__":
    sys.exit(main())
