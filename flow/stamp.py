#!/usr/bin/env python3
"""Run a flow stage only when the content of its inputs has changed."""

import hashlib
import pathlib
import subprocess
import sys


def digest(inputs, words):
    total = hashlib.sha256()
    for word in words:
        total.update(b"word\0" + word.encode() + b"\0")
    for name in inputs:
        path = pathlib.Path(name)
        if not path.is_file():
            sys.exit(f"stamp: input {name} is missing")
        total.update(b"file\0" + name.encode() + b"\0")
        total.update(hashlib.sha256(path.read_bytes()).digest())
    return total.hexdigest()


def main():
    # stamp.py STAMP [--word TEXT]... INPUT... -- COMMAND...
    arguments = sys.argv[1:]
    if "--" not in arguments or len(arguments) < 3:
        sys.exit("usage: stamp.py STAMP [--word TEXT]... INPUT... -- COMMAND...")
    split = arguments.index("--")
    stamp = pathlib.Path(arguments[0])
    command = arguments[split + 1:]
    inputs, words = [], []
    rest = iter(arguments[1:split])
    for item in rest:
        if item == "--word":
            words.append(next(rest))
        else:
            inputs.append(item)

    wanted = digest(inputs, words)
    if stamp.is_file() and stamp.read_text().strip() == wanted:
        print(f"{stamp.parent.name}: inputs unchanged, stage skipped")
        return 0
    stamp.unlink(missing_ok=True)
    result = subprocess.run(command)
    if result.returncode != 0:
        return result.returncode
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(wanted + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
