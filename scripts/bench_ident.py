#!/usr/bin/env python3
# Bench IDENT plusarg
import argparse
import json
import re
import sys


def main():
    parser = argparse.ArgumentParser(
        description="Print the +ident plusarg that every bench run of a design file carries.")
    parser.add_argument("design", nargs="?", default="designs/goldeye_bci.json")
    arguments = parser.parse_args()

    # Read the bench runs
    try:
        with open(arguments.design) as handle:
            runs = json.load(handle)["bench"]["plusargs"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        sys.exit(f"bench ident: FAIL, no bench plusargs in {arguments.design}: {error}")
    if not runs:
        sys.exit(f"bench ident: FAIL, {arguments.design} lists no bench run")

    # Take the one value that every run names
    values = set()
    for run in runs:
        found = [word for word in run.split() if word.startswith("+ident=")]
        if len(found) != 1 or not re.fullmatch(r"\+ident=[0-9A-Fa-f]{8}", found[0]):
            sys.exit(f"bench ident: FAIL, run '{run}' of {arguments.design} needs exactly one +ident of eight hex digits")
        values.add(found[0].lower())
    if len(values) != 1:
        sys.exit(f"bench ident: FAIL, the runs of {arguments.design} name {len(values)} IDENT values: {' '.join(sorted(values))}")
    print(values.pop())


if __name__ == "__main__":
    main()
