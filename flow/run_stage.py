#!/usr/bin/env python3
import argparse
import hashlib
import os
import subprocess
import sys
from pathlib import Path


def input_hash(inputs, texts):
    digest = hashlib.sha256()
    for text in texts:
        digest.update(b"text\0" + text.encode() + b"\0")
    files = []
    for name in inputs:
        path = Path(name)
        if path.is_dir():
            files.extend(sorted(p for p in path.rglob("*") if p.is_file()))
        elif path.is_file():
            files.append(path)
        else:
            sys.exit(f"stage input {name} does not exist")
    for path in files:
        digest.update(b"file\0" + str(path).encode() + b"\0")
        with open(path, "rb") as handle:
            for chunk in iter(lambda: handle.read(1 << 20), b""):
                digest.update(chunk)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(
        description="Run a flow stage unless the hash of its inputs matches its stamp.")
    parser.add_argument("stamp")
    parser.add_argument("--inputs", nargs="*", default=[])
    parser.add_argument("--text", action="append", default=[],
                        help="settings that are not files, such as a command line or a tool version")
    parser.add_argument("--outputs", nargs="*", default=[])
    parser.add_argument("--log", required=True)
    if "--" not in sys.argv:
        sys.exit("no stage command given after --")
    split = sys.argv.index("--")
    args = parser.parse_args(sys.argv[1:split])
    command = sys.argv[split + 1:]
    if not command:
        sys.exit("no stage command given after --")

    stamp = Path(args.stamp)
    wanted = input_hash(args.inputs, args.text + [" ".join(command)])
    outputs_present = all(Path(name).is_file() for name in args.outputs)
    if stamp.is_file() and stamp.read_text().strip() == wanted and outputs_present:
        print(f"{stamp.stem}: inputs unchanged, kept {' '.join(args.outputs)}")
        return 0

    stamp.unlink(missing_ok=True)
    log = Path(args.log)
    log.parent.mkdir(parents=True, exist_ok=True)
    print(f"{stamp.stem}: running, log in {log}", flush=True)
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT,
                                env=dict(os.environ, TMPDIR="/tmp"))
    lines = log.read_text(errors="replace").splitlines()
    for line in lines:
        if line.startswith(("FLOW PASS", "FLOW FAIL", "FLOW INFO")):
            print(f"  {line}")
    if result.returncode != 0:
        print(f"{stamp.stem}: failed with exit code {result.returncode}; last lines of {log}:")
        for line in lines[-30:]:
            print(f"  | {line}")
        return 1
    missing = [name for name in args.outputs if not Path(name).is_file()]
    if missing:
        print(f"{stamp.stem}: finished without writing {' '.join(missing)}")
        return 1

    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(wanted + "\n")
    print(f"{stamp.stem}: done")
    return 0


if __name__ == "__main__":
    sys.exit(main())
