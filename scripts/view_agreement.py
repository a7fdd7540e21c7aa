#!/usr/bin/env python3
"""Boundary slack through the slice views against flat slack."""

import argparse
import csv
import math
import sys


def read_table(path):
    """Read one session's table of boundary pins."""
    rows = {}
    with open(path, newline="") as stream:
        reader = csv.DictReader(stream, delimiter="\t")
        expected = ["pin", "direction", "setup_ps", "hold_ps", "setup_endpoint", "hold_endpoint"]
        if reader.fieldnames != expected:
            raise ValueError(f"{path}: columns {reader.fieldnames}, wanted {expected}")
        for row in reader:
            if row["pin"] in rows:
                raise ValueError(f"{path}: pin {row['pin']} listed twice")
            for column in ("setup_ps", "hold_ps"):
                value = row[column]
                row[column] = math.inf if value == "INF" else float(value)
            rows[row["pin"]] = row
    if not rows:
        raise ValueError(f"{path}: no pins")
    return rows


def difference(views, flat):
    """Return the slack through the views less the flat slack, zero where neither has a path.

    A pin crossed by paths in one session only differs by an infinite amount, and fails.
    """
    if math.isinf(views) and math.isinf(flat):
        return 0.0
    if math.isinf(views) or math.isinf(flat):
        return math.inf
    return views - flat


def show(value):
    return "INF" if math.isinf(value) else f"{value:.2f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reports", required=True)
    parser.add_argument("--modes", required=True)
    parser.add_argument("--corners", required=True)
    parser.add_argument("--tolerance", type=float, required=True)
    parser.add_argument("--worst", type=int, default=5)
    arguments = parser.parse_args()

    failures = []
    summary = []
    for mode in arguments.modes.split():
        for corner in arguments.corners.split():
            try:
                flat = read_table(f"{arguments.reports}/flat_{mode}_{corner}/slacks.tsv")
                views = read_table(f"{arguments.reports}/views_{mode}_{corner}/slacks.tsv")
            except (OSError, ValueError) as error:
                print(f"view_agreement: {mode} {corner} FAIL, {error}")
                failures.append(f"{mode} {corner}")
                continue

            # Refuse pins found in one session only
            only_flat = sorted(set(flat) - set(views))
            only_views = sorted(set(views) - set(flat))
            if only_flat or only_views:
                print(f"view_agreement: {mode} {corner} FAIL, {len(only_flat)} pins only flat "
                      f"({', '.join(only_flat[:3])}), {len(only_views)} only through the views "
                      f"({', '.join(only_views[:3])})")
                failures.append(f"{mode} {corner}")
                continue

            # Compare each pin's setup and hold slack
            compared = []
            for pin in sorted(flat):
                if flat[pin]["direction"] != views[pin]["direction"]:
                    compared.append((math.inf, pin, "direction", 0, 0))
                    continue
                for check, column in (("setup", "setup_ps"), ("hold", "hold_ps")):
                    change = difference(views[pin][column], flat[pin][column])
                    compared.append((change, pin, check, views[pin][column], flat[pin][column]))
            compared.sort(key=lambda item: abs(item[0]), reverse=True)

            # List the pins that no path crosses in either session
            untimed = [(pin, check) for _, pin, check, view_slack, flat_slack in compared
                       if math.isinf(view_slack) and math.isinf(flat_slack)]
            with open(f"{arguments.reports}/untimed_{mode}_{corner}.tsv", "w") as stream:
                stream.write("pin\tcheck\n")
                for pin, check in sorted(untimed):
                    stream.write(f"{pin}\t{check}\n")
            if untimed:
                print(f"view_agreement: {mode} {corner} {len(untimed)} pin checks crossed by no path in "
                      f"either session, listed in untimed_{mode}_{corner}.tsv")
            over = [item for item in compared if abs(item[0]) > arguments.tolerance]
            worst = {check: max((abs(item[0]) for item in compared if item[2] == check), default=0.0)
                     for check in ("setup", "hold")}
            timed = sum(1 for item in compared if not (math.isinf(item[3]) and math.isinf(item[4])))
            verdict = "FAIL" if over else "PASS"
            print(f"view_agreement: {mode} {corner} {verdict}, {len(flat)} pins, {timed} slacks timed, "
                  f"worst difference setup {show(worst['setup'])} ps, hold {show(worst['hold'])} ps, "
                  f"{len(over)} checks on {len({item[1] for item in over})} pins over {arguments.tolerance:g} ps")
            for change, pin, check, view_slack, flat_slack in compared[:arguments.worst]:
                print(f"view_agreement:   {mode} {corner} {pin} {check}: views {show(view_slack)} ps, "
                      f"flat {show(flat_slack)} ps, difference {show(change) if math.isinf(change) else f'{change:+.2f}'} ps")
            summary.append((mode, corner, worst["setup"], worst["hold"], len(over),
                            len({item[1] for item in over}), len(untimed)))
            if over:
                failures.append(f"{mode} {corner}")

    # Write the summary table
    with open(f"{arguments.reports}/summary.tsv", "w") as stream:
        stream.write("mode\tcorner\tworst_setup_ps\tworst_hold_ps\tchecks_over\tpins_over\tchecks_untimed\n")
        for mode, corner, setup, hold, over, pins_over, untimed in summary:
            stream.write(f"{mode}\t{corner}\t{show(setup)}\t{show(hold)}\t{over}\t{pins_over}\t{untimed}\n")

    if failures:
        print(f"view_agreement: FAIL in {', '.join(failures)}")
        return 1
    print(f"view_agreement: PASS, every boundary pin within {arguments.tolerance:g} ps "
          f"in {len(summary)} mode and corner pairs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
