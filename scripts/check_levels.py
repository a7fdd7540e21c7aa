#!/usr/bin/env python3
"""SLVT share and static drop of both levels"""

import argparse
import json
import re
import sys

LEVELS = {"slice": "bci_slice", "top": "goldeye_bci"}
SLVT_LIMIT_PCT = 35.0
IR_LIMIT_PCT = 2.5
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
STANDARD = re.compile(r"_ASAP7_75t_(R|L|SL)$")


class CannotRun(Exception):
    pass


def progress(text):
    print(f"check_levels: {text}", flush=True)


def components(path):
    """Masters of the DEF's components, checked against the section's stated count."""
    try:
        with open(path) as stream:
            text = stream.read()
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error.strerror}")
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise CannotRun(f"no COMPONENTS section in {path}")
    stated = int(section.group(1))
    masters = []
    for entry in section.group(2).split(";"):
        words = entry.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise CannotRun(f"unread component in {path}: {' '.join(words)[:80]}")
        masters.append(words[2])
    if len(masters) != stated:
        raise CannotRun(f"{path} states {stated} components and lists {len(masters)}")
    return masters


def slvt_share(level, path):
    """Judge the SLVT share of the level's standard cells, taps and fill aside."""
    masters = components(path)
    cells = [master for master in masters if STANDARD.search(master) and not PHYSICAL.match(master)]
    physical = [master for master in masters if PHYSICAL.match(master)]
    others = sorted({master for master in masters if not STANDARD.search(master)})
    if not cells:
        raise CannotRun(f"no standard cells in {path}")
    slvt = sum(master.endswith("_SL") for master in cells)
    lvt = sum(master.endswith("_L") for master in cells)
    share = 100.0 * slvt / len(cells)
    with_physical = 100.0 * slvt / (len(cells) + len(physical))
    progress(f"{level}: {len(cells)} standard cells in {path}, {slvt} SLVT ({share:.2f}%), "
             f"{lvt} LVT ({100.0 * lvt / len(cells):.2f}%); {len(physical)} tap and fill cells "
             f"not counted ({with_physical:.2f}% with them); other masters: {', '.join(others) or 'none'}")
    return share <= SLVT_LIMIT_PCT, f"{level} SLVT {share:.2f}% (limit {SLVT_LIMIT_PCT:.0f}%)"


def drops(level, path):
    """Static drop of each rail from the level's sign-off report, in percent of the supply."""
    try:
        with open(path) as stream:
            report = json.load(stream)
    except (OSError, ValueError) as error:
        raise CannotRun(f"cannot read {path}: {error}")
    check = report.get("checks", {}).get("ir")
    if check is None:
        raise CannotRun(f"{path} has no ir check (not run: {'ir' in report.get('not_run', [])})")
    if check.get("status") not in ("pass", "fail"):
        raise CannotRun(f"the ir check of {path} ended as {check.get('status')}")
    rails = {}
    for item in check.get("items", []):
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        found = re.match(r"\s*(\d+(?:\.\d*)?(?:e[-+]?\d+)?) %", item.get("text", ""))
        if not found or item.get("status") == "error":
            raise CannotRun(f"unread ir item {name} in {path}: {item.get('text', '')[:80]}")
        rails[name[len("drop/"):]] = float(found.group(1))
    if rails:
        for rail, value in sorted(rails.items()):
            progress(f"{level}: {rail} drops {value:.3f}% ({path})")
        return rails
    worst = report.get("figures", {}).get("ir_drop_pct")
    if isinstance(worst, dict):
        worst = worst.get("value")
    if not isinstance(worst, (int, float)):
        raise CannotRun(f"{path} gives neither drop items nor ir_drop_pct")
    progress(f"{level}: note: no drop for each rail in {path}, so the worst, {worst:.3f}%, "
             "stands for every rail")
    return {"*": float(worst)}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    for short, level in LEVELS.items():
        parser.add_argument(f"--{short}-def", default=f"build/signoff/{level}/layout/final.def")
        parser.add_argument(f"--{short}-report", default=f"build/signoff/{level}/report.json")
    parser.add_argument("--skip-ir", action="store_true", help="leave the drop out; the result is no pass")
    options = vars(parser.parse_args())

    failures = []
    passed = []

    # Count SLVT at each level
    for short, level in LEVELS.items():
        try:
            ok, text = slvt_share(level, options[f"{short}_def"])
        except CannotRun as error:
            ok, text = False, f"{level} SLVT share: {error}"
        (passed if ok else failures).append(text)

    # Add the drops of both levels on each rail
    if options["skip_ir"]:
        progress("note: static drop left out")
        failures.append("static drop not judged")
    else:
        try:
            slice_rails, top_rails = (drops(level, options[f"{short}_report"]) for short, level in LEVELS.items())
            if "*" in slice_rails or "*" in top_rails:
                worst = max(slice_rails.values()) + max(top_rails.values())
                sums = {"worst rail": worst}
            else:
                if set(slice_rails) != set(top_rails):
                    raise CannotRun(f"rails differ: slice {sorted(slice_rails)}, top {sorted(top_rails)}")
                sums = {rail: slice_rails[rail] + top_rails[rail] for rail in sorted(slice_rails)}
            for rail, total in sums.items():
                text = f"{rail} drop {total:.3f}% over both levels (limit {IR_LIMIT_PCT}%)"
                progress(text)
                (passed if total <= IR_LIMIT_PCT else failures).append(text)
        except CannotRun as error:
            failures.append(f"static drop: {error}")

    if failures:
        print(f"check_levels: FAIL, {'; '.join(failures)}")
        return 1
    print(f"check_levels: PASS, {'; '.join(passed)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
