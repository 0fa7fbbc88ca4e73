#!/usr/bin/env python3
"""Rerouted-net goal of a change"""

import argparse
import sys
import tomllib
from pathlib import Path

TAG = "change-nets"
FIGURE = "nets_rerouted"


def say(text):
    print(f"{TAG}: {text}", flush=True)


def change_nets(change):
    """The distinct nets that a change file cuts from or makes on."""
    return {edit["net"] for kind in ("cut", "make") for edit in change.get(kind, [])}


def goal_bound(config):
    """The configuration's bound on the rerouted nets, or None."""
    bounds = [goal.get("max") for goal in config.get("goal", []) if goal.get("figure") == FIGURE]
    return bounds[0] if len(bounds) == 1 else None


def check(change, config):
    nets = change_nets(change)
    bound = goal_bound(config)
    if bound is None:
        return len(nets), f"the configuration has no single {FIGURE} goal with a max"
    if bound != len(nets):
        return len(nets), f"the goal allows {bound} rerouted nets, the change file names {len(nets)}"
    return len(nets), None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--change", required=True, help="the change file")
    parser.add_argument("--config", required=True, help="the change's sign-off configuration")
    parser.add_argument("--self-test", action="store_true",
                        help="also add a net to a copy of the change and require a miss")
    arguments = parser.parse_args()

    try:
        change = tomllib.loads(Path(arguments.change).read_text())
        config = tomllib.loads(Path(arguments.config).read_text())
    except (OSError, tomllib.TOMLDecodeError) as error:
        say(f"FAIL, cannot run: {error}")
        return 2
    count, miss = check(change, config)
    say(f"{arguments.change} names {count} nets, {arguments.config} bounds {FIGURE} at {goal_bound(config)}")

    # one more net in a copy must break the match
    if arguments.self_test:
        planted = {**change, "make": [*change.get("make", []), {"pin": "self_test/A", "net": "self_test_net"}]}
        _, found = check(planted, config)
        say(f"self-test: a made pin on a new net gives: {found}")
        if not found:
            miss = miss or "self-test: a net added to the change went unnoticed"

    if miss:
        say(f"FAIL: {miss}")
        return 1
    say("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
