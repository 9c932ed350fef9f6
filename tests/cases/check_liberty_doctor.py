#!/usr/bin/env python3
# ===========================================================================
# check_liberty_doctor.py : timing model with one arc moved, one removed
# ===========================================================================

import argparse
import re
import sys


def group_end(text, start):
    """Index just past the brace that closes the group whose opening brace is the first after start."""
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    sys.exit("check_liberty_doctor: unbalanced braces")


def timing_group(text, pin, timing_type):
    """Start and end of the timing group of a pin with the given timing type."""
    pin_start = text.find(f'pin("{pin}")')
    if pin_start < 0:
        sys.exit(f"check_liberty_doctor: no pin {pin}")
    pin_end = group_end(text, pin_start)
    for match in re.finditer(r"timing\(\) \{", text[pin_start:pin_end]):
        start = pin_start + match.start()
        end = group_end(text, start)
        if f"timing_type : {timing_type};" in text[start:end]:
            return start, end
    sys.exit(f"check_liberty_doctor: pin {pin} has no {timing_type} arc")


def main():
    parser = argparse.ArgumentParser(description="Doctor a timing model for the test of check_liberty.")
    parser.add_argument("--input", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--shift-setup", nargs=2, metavar=("PIN", "NS"), required=True)
    parser.add_argument("--remove-hold", metavar="PIN", required=True)
    args = parser.parse_args()
    text = open(args.input).read()

    # Rising data setup of one pin moved by a fixed time
    pin, shift = args.shift_setup[0], float(args.shift_setup[1])
    start, end = timing_group(text, pin, "setup_rising")
    group = text[start:end]
    table_end = group_end(group, group.index("rise_constraint("))
    values_start = group.index("values(", group.index("rise_constraint("))
    shifted = re.sub(r"-?\d+\.\d+", lambda value: f"{float(value.group()) + shift:.5f}", group[values_start:table_end])
    group = group[:values_start] + shifted + group[table_end:]
    text = text[:start] + group + text[end:]

    # Hold arc of another pin removed
    start, end = timing_group(text, args.remove_hold, "hold_rising")
    text = text[:start] + text[end:]

    with open(args.output, "w") as stream:
        stream.write(text)
    print(f"check_liberty_doctor: setup of {pin} moved by {shift} ns, hold of {args.remove_hold} removed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
