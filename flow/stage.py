# ============================================================================
# stage.py -- run a stage only when its inputs changed
# ============================================================================

import argparse
import hashlib
import os
import subprocess
import sys
from pathlib import Path


def digest(paths, names, command):
    total = hashlib.sha256()
    total.update("\0".join(command).encode())
    for path in sorted(paths):
        total.update(path.encode())
        with open(path, "rb") as handle:
            for chunk in iter(lambda: handle.read(1 << 20), b""):
                total.update(chunk)
    for name in sorted(names):
        total.update(f"{name}={os.environ.get(name, '')}".encode())
    return total.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="Run one stage unless its inputs are unchanged.")
    parser.add_argument("--name", required=True)
    parser.add_argument("--folder", required=True)
    parser.add_argument("--inputs", nargs="*", default=[])
    parser.add_argument("--settings", nargs="*", default=[])
    parser.add_argument("--outputs", nargs="*", default=[])
    parser.add_argument("command", nargs=argparse.REMAINDER)
    options = parser.parse_args()
    command = options.command[1:] if options.command[:1] == ["--"] else options.command

    folder = Path(options.folder)
    folder.mkdir(parents=True, exist_ok=True)
    stamp = folder / f"{options.name}.sha256"
    log = folder / f"{options.name}.log"

    missing = [path for path in options.inputs if not os.path.exists(path)]
    if missing:
        sys.exit(f"{options.name}: missing input {missing[0]}")

    wanted = digest(options.inputs, options.settings, command)
    outputs_there = all(os.path.exists(path) for path in options.outputs)
    if outputs_there and stamp.exists() and stamp.read_text().strip() == wanted:
        print(f"{options.name}: inputs unchanged, kept")
        return

    stamp.unlink(missing_ok=True)
    print(f"{options.name}: running, log in {log}", flush=True)
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        sys.exit(f"{options.name}: failed with exit code {result.returncode}, see {log}")
    missing = [path for path in options.outputs if not os.path.exists(path)]
    if missing:
        sys.exit(f"{options.name}: ended without writing {missing[0]}")
    stamp.write_text(wanted + "\n")


if __name__ == "__main__":
    main()
