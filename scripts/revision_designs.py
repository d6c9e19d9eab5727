#!/usr/bin/env python3
"""Design descriptions of revision 2, generated from those of revision 1 and the files that eco/rev2.patch changes."""
import argparse
import json
import re
import sys

# (revision 1 description, revision 2's)
PAIRS = [("design.json", "designs/moorea_rob_rev2.json"),
         ("designs/moorea_rob_1066.json", "designs/moorea_rob_1066_rev2.json")]


def patched_files(patch):
    names = set()
    for line in open(patch):
        match = re.match(r"^\+\+\+ [^/\s]+/(\S+)", line)
        if match:
            names.add(match.group(1))
    if not names:
        raise ValueError(f"{patch} changes no file")
    return names


def revision_design(base, patched, copy):
    design = json.loads(json.dumps(base))
    moved = lambda name: f"{copy}/{name}" if name in patched else name
    design["files"] = [moved(name) for name in design["files"]]
    design["bench"]["files"] = [moved(name) for name in design["bench"]["files"]]
    design["bench"]["data"] = [moved(name) for name in design["bench"]["data"]]
    design["model"] = moved(design["model"])
    return json.dumps(design, indent=2) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patch", default="eco/rev2.patch")
    parser.add_argument("--copy", default="build/rev2/src", help="where make applies the patch to a copy")
    parser.add_argument("--write", action="store_true", help="write the files; by default they are compared")
    args = parser.parse_args()
    try:
        patched = patched_files(args.patch)
    except OSError as error:
        sys.exit(f"revision designs: FAIL ({error})")
    faults = 0
    for base, target in PAIRS:
        text = revision_design(json.load(open(base)), patched, args.copy)
        if args.write:
            open(target, "w").write(text)
            print(f"revision designs: wrote {target}")
        elif open(target).read() != text:
            print(f"revision designs: FAIL ({target} differs from {base} with the files of {args.patch}; "
                  f"run scripts/revision_designs.py --write)")
            faults += 1
        else:
            print(f"revision designs: {target} is {base} with the files of {args.patch} from {args.copy}")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
