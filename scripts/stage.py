#!/usr/bin/env python3
"""Run a flow stage only when the content of its inputs or its command changed."""
import argparse
import hashlib
import os
import subprocess
import sys


def digest(inputs, command):
    hasher = hashlib.sha256()
    hasher.update("\0".join(command).encode())
    for path in sorted(inputs):
        hasher.update(b"\0" + path.encode() + b"\0")
        with open(path, "rb") as handle:
            hasher.update(handle.read())
    return hasher.hexdigest()


def main():
    parser = argparse.ArgumentParser(usage="stage.py STAMP [-i INPUT]... [-o OUTPUT]... [-C FOLDER] -- COMMAND...")
    parser.add_argument("stamp")
    parser.add_argument("--input", "-i", action="append", default=[])
    parser.add_argument("--output", "-o", action="append", default=[])
    parser.add_argument("--directory", "-C", help="run the command in this folder")
    if "--" not in sys.argv:
        parser.error("no command after --")
    split = sys.argv.index("--")
    args = parser.parse_args(sys.argv[1:split])
    command = sys.argv[split + 1:]
    if not command:
        parser.error("no command")
    missing = [path for path in args.input if not os.path.isfile(path)]
    if missing:
        sys.exit("stage: missing input " + ", ".join(missing))

    wanted = digest(args.input, command)
    outputs_present = all(os.path.exists(path) for path in args.output)
    if outputs_present and os.path.isfile(args.stamp):
        with open(args.stamp) as handle:
            if handle.read().strip() == wanted:
                print(f"stage: {args.stamp} is up to date")
                return

    if os.path.isfile(args.stamp):
        os.remove(args.stamp)
    result = subprocess.run(command, cwd=args.directory)
    if result.returncode != 0:
        sys.exit(result.returncode)
    missing = [path for path in args.output if not os.path.exists(path)]
    if missing:
        sys.exit("stage: command did not write " + ", ".join(missing))
    os.makedirs(os.path.dirname(os.path.abspath(args.stamp)), exist_ok=True)
    with open(args.stamp, "w") as handle:
        handle.write(wanted + "\n")


if __name__ == "__main__":
    main()
