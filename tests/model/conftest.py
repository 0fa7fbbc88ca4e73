# Shared set-up for the model tests

import os
import sys
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

CASES = os.path.join(ROOT, "tests", "cases")


def load_case(name):
    with open(os.path.join(CASES, name), "rb") as handle:
        return tomllib.load(handle)
