#!/usr/bin/env python3
import argparse
import hashlib
import os
import pathlib
import subprocess
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--stage", required=True)
    parser.add_argument("--after", help="stage whose key this stage builds on")
    parser.add_argument("--inputs", nargs="*", default=[])
    parser.add_argument("--outputs", nargs="*", default=[])
    parser.add_argument("--work", required=True)
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()

    # The key covers the key of the stage before and the bytes of every input,
    # so a stage reruns when something upstream changed, whatever the dates say.
    stamps = pathlib.Path(args.work) / "stamps" / args.level
    stamps.mkdir(parents=True, exist_ok=True)
    digest = hashlib.sha256()
    if args.after:
        previous = stamps / f"{args.after}.key"
        if not previous.exists():
            sys.exit(f"{args.level}: stage {args.after} has not run")
        digest.update(previous.read_bytes())
    for name in sorted(set(args.inputs)):
        path = pathlib.Path(name)
        if not path.is_file():
            sys.exit(f"{args.level}: input {name} of stage {args.stage} is missing")
        digest.update(name.encode() + b"\0" + path.read_bytes() + b"\0")
    key = digest.hexdigest()

    stamp = stamps / f"{args.stage}.key"
    outputs_present = all(pathlib.Path(name).exists() for name in args.outputs)
    if stamp.exists() and stamp.read_text() == key and outputs_present:
        print(f"{args.level}: {args.stage} is up to date")
        return
    stamp.unlink(missing_ok=True)

    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    print(f"{args.level}: running {args.stage}", flush=True)
    result = subprocess.run(command, env=os.environ)
    if result.returncode:
        sys.exit(result.returncode)
    missing = [name for name in args.outputs if not pathlib.Path(name).exists()]
    if missing:
        sys.exit(f"{args.level}: {args.stage} did not write {' '.join(missing)}")
    stamp.write_text(key)


if __name__ == "__main__":
    main()
