"""Writes the long line case of the latency bench, one stream line of 900 records among lines of 800."""

import argparse
import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))
import make_cases as mc  # noqa: E402

ACTIVE_LINES = 16
LONG_LINE = 4
LONG_LENGTH = 900


def case_long_line():
    builder = mc.Builder()
    motion = (1, 0)
    scene = mc.natural_scene(141, ACTIVE_LINES)
    trailing = mc.BLANK_LINES
    lengths = [mc.LINE_LENGTH] * (mc.BLANK_LINES + ACTIVE_LINES + trailing)
    lengths[mc.BLANK_LINES + LONG_LINE] = LONG_LENGTH
    builder.add_field(mc.natural_field(scene, 0, motion, 141, lines=ACTIVE_LINES), trailing=trailing,
                      lengths=lengths)
    return builder, {"motion": motion}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    mc.EXTRA_CASES["long_line"] = case_long_line
    mc.write_case("long_line", arguments.out)


if __name__ == "__main__":
    main()
