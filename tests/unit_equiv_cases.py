#!/usr/bin/env python3
# Random bench case at other seeds

import argparse
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

import make_cases  # noqa: E402


class SeededRandom:
    """Stands in for the random module inside make_cases, so that the random
    case draws from another seed and every other case is left as it is."""

    def __init__(self, seed):
        self.seed = seed

    def Random(self, _seed):  # noqa: N802
        return random.Random(self.seed)


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the random case at another seed.")
    parser.add_argument("--seed", type=int, required=True)
    parser.add_argument("--directory", required=True)
    arguments = parser.parse_args(argv)

    # write random.cmd and random.exp with the model's expectations
    make_cases.random = SeededRandom(arguments.seed)
    return make_cases.main(["--directory", arguments.directory, "random"])


if __name__ == "__main__":
    sys.exit(main())
