#!/usr/bin/env python3
"""Cells that a moved clock schedule adds on partition-pin paths over the nominal layout."""
import argparse
import sys


def read_summary(path):
    values = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"schedule added: FAIL (cannot read {path}: {error.strerror})")
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        if len(fields) != 2 or not fields[1].isdigit():
            sys.exit(f"schedule added: FAIL ({path}:{number}: unparsed line '{line[:60]}')")
        values[fields[0]] = int(fields[1])
    for key in ("added_partition_pins", "hold_partition_pins"):
        if key not in values:
            sys.exit(f"schedule added: FAIL ({path} has no {key})")
    return values


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--nominal", required=True)
    parser.add_argument("--shifted", required=True)
    parser.add_argument("--target", type=int, required=True)
    arguments = parser.parse_args()
    nominal = read_summary(arguments.nominal)
    shifted = read_summary(arguments.shifted)
    added = shifted["added_partition_pins"] - nominal["added_partition_pins"]
    verdict = "met" if added <= arguments.target else "FAIL"
    print(f"schedule added: {added} cells on partition-pin paths over the nominal layout "
          f"({shifted['added_partition_pins']} against {nominal['added_partition_pins']}), at most {arguments.target}, "
          f"{verdict}; hold cells at partition pins {shifted['hold_partition_pins']} against "
          f"{nominal['hold_partition_pins']}")
    sys.exit(0 if verdict == "met" else 1)


if __name__ == "__main__":
    main()
