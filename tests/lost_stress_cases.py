#!/usr/bin/env python3
# Random lost-tag streams for the bench

import argparse
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

import blackcap_model as model  # noqa: E402
import make_cases  # noqa: E402
from blackcap_model import INNER, MIDDLE, OUTER  # noqa: E402

GROUPS = 6
EVENTS = 40


def stream(seed, lost_fraction):
    """Six groups of 40 events with one to three hits a layer. Each layer loses
    each event with the given probability, never all three, and never the last
    event of a group, so that every group can close before its barrier. The
    layers send their words in a random order, with random closing words."""
    rng = random.Random(seed)
    builder = make_cases.CaseBuilder("lost_stress")
    builder.sync()
    make_cases.load(builder, {}, make_cases.lost_layer_table())
    tag = rng.randint(0, 63)
    for _ in range(GROUPS):
        for index in range(EVENTS):
            lost = [index < EVENTS - 1 and rng.random() < lost_fraction for _ in range(3)]
            if all(lost):
                lost[rng.randint(0, 2)] = False
            for layer in rng.sample((INNER, MIDDLE, OUTER), 3):
                if lost[layer]:
                    continue
                count = rng.randint(1, 3)
                hits = make_cases.plain_hits([rng.randint(0, 600) for _ in range(count)])
                closing = rng.choice(("last", "empty", "empty_last"))
                builder.layer_event(layer, tag, hits, closing)
            tag = (tag + 1) % 64
        builder.barrier(rng.randint(0, 20))
    builder.end()
    return builder


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write one random lost-tag stream.")
    parser.add_argument("--seed", type=int, required=True)
    parser.add_argument("--lost", type=float, required=True, help="probability that a layer loses an event")
    parser.add_argument("--directory", required=True)
    arguments = parser.parse_args(argv)
    builder = stream(arguments.seed, arguments.lost)
    expected, runner = model.run_words(builder.words)
    os.makedirs(arguments.directory, exist_ok=True)
    make_cases.write_case(arguments.directory, builder, expected)
    summary = runner.summary
    print(f"lost_stress: seed {arguments.seed}, {summary.events} events, {summary.retired} retired")
    return 0


if __name__ == "__main__":
    sys.exit(main())
