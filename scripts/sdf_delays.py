"""Negative delays of the IOPATH and INTERCONNECT entries of an SDF file."""
import collections
import gzip
import re

ELEMENTS = ("min", "typ", "max")

NUMBER = r"-?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?"
VALUE = rf"\(\s*(?:(?:{NUMBER})?\s*:\s*(?:{NUMBER})?\s*:\s*(?:{NUMBER})?|{NUMBER})?\s*\)"
VALUES = rf"((?:\s*{VALUE})+)\s*\)"
IOPATH = re.compile(rf"\(IOPATH\s+(?:\((?:posedge|negedge)\s+)?([^()\s]+)\)?\s+([^()\s]+){VALUES}")
INTERCONNECT = re.compile(rf"\(INTERCONNECT\s+([^()\s]+)\s+([^()\s]+){VALUES}")
CELLTYPE = re.compile(r'\(CELLTYPE\s+"([^"]*)"\s*\)')
INSTANCE = re.compile(r"^\s*\(INSTANCE\b\s*(.*?)\s*\)\s*$")

NegativeDelay = collections.namedtuple("NegativeDelay", "kind instance cell ports element value line text")


class SdfError(Exception):
    pass


def elements(text):
    """Min, typ and max of one value in parentheses, None where left empty"""
    items = text.strip()[1:-1].split(":")
    if len(items) == 1:
        items = items * 3
    return [float(item) if item.strip() else None for item in items]


def negative_delays(path):
    """Every IOPATH and INTERCONNECT value below 0 in an SDF file, plain or gzipped, and the number
    of entries of each kind. Ports are the input and output of a path (its edge left off) or the two
    ends of a wire, and line is the entry's line number. Raises SdfError on a line it cannot read."""
    found = []
    counts = {"IOPATH": 0, "INTERCONNECT": 0}
    cell = instance = None
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt", errors="replace") as source:
        for number, line in enumerate(source, 1):
            if "(CELLTYPE" in line:
                match = CELLTYPE.search(line)
                if not match:
                    raise SdfError(f"line {number}: cannot read '{line.strip()}'")
                cell = match.group(1)
                continue
            if "(INSTANCE" in line:
                match = INSTANCE.match(line)
                if not match:
                    raise SdfError(f"line {number}: cannot read '{line.strip()}'")
                instance = match.group(1)
                continue
            kind = "IOPATH" if "(IOPATH" in line else "INTERCONNECT" if "(INTERCONNECT" in line else None
            if kind is None:
                continue
            match = (IOPATH if kind == "IOPATH" else INTERCONNECT).search(line)
            if not match:
                raise SdfError(f"line {number}: cannot read '{line.strip()}'")
            counts[kind] += 1

            # Only a value with a minus sign can be below 0
            if "-" not in match.group(3):
                continue
            for value in re.findall(r"\([^()]*\)", match.group(3)):
                for element, delay in zip(ELEMENTS, elements(value)):
                    if delay is not None and delay < 0:
                        found.append(NegativeDelay(kind, instance, cell, (match.group(1), match.group(2)),
                                                   element, delay, number, line.strip()))
    return found, counts
