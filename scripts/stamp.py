#!/usr/bin/env python3
# Content stamps for build stages

import argparse
import hashlib
import os
import subprocess
import sys
import tempfile


def digest(inputs, settings):
    total = hashlib.sha256()
    total.update(settings.encode())
    for path in inputs:
        if not os.path.isfile(path):
            raise FileNotFoundError(path)
        with open(path, "rb") as handle:
            content = hashlib.sha256(handle.read()).hexdigest()
        total.update(f"\0{path}\0{content}".encode())
    return total.hexdigest()


def run(args):
    stamp = os.path.join(args.dir, args.stage + ".sha")
    try:
        current = digest(args.inputs, args.settings)
    except FileNotFoundError as missing:
        print(f"stamp: {args.stage}: missing input {missing}", file=sys.stderr)
        return 2

    previous = None
    if os.path.isfile(stamp):
        with open(stamp) as handle:
            previous = handle.read().strip()
    missing_outputs = [path for path in args.outputs if not os.path.exists(path)]

    if previous == current and not missing_outputs:
        print(f"stamp: {args.stage} up to date ({current[:12]})")
        return 0
    if previous is None:
        reason = "no stamp"
    elif previous != current:
        reason = "inputs changed"
    else:
        reason = "output missing: " + missing_outputs[0]
    print(f"stamp: {args.stage} runs ({reason})")

    # Drop the old stamp first so that a failed run is never taken as done
    if os.path.exists(stamp):
        os.remove(stamp)
    try:
        result = subprocess.run(args.command)
    except OSError as error:
        print(f"stamp: {args.stage} cannot start {args.command[0]}: {error}", file=sys.stderr)
        return 2
    if result.returncode != 0:
        print(f"stamp: {args.stage} failed with exit {result.returncode}", file=sys.stderr)
        return result.returncode

    for path in args.outputs:
        if not os.path.exists(path):
            print(f"stamp: {args.stage} wrote no {path}", file=sys.stderr)
            return 1
    os.makedirs(args.dir, exist_ok=True)
    with open(stamp, "w") as handle:
        handle.write(current + "\n")
    print(f"stamp: {args.stage} done ({current[:12]})")
    return 0


def self_test():
    with tempfile.TemporaryDirectory() as folder:
        source = os.path.join(folder, "input.txt")
        output = os.path.join(folder, "output.txt")
        counter = os.path.join(folder, "count")
        command = ["sh", "-c", f"echo x >> {counter}; cp {source} {output}"]

        def stage(settings="a"):
            namespace = argparse.Namespace(
                dir=folder, stage="test", inputs=[source], settings=settings,
                outputs=[output], command=command)
            return run(namespace)

        def runs():
            with open(counter) as handle:
                return len(handle.readlines())

        # Check reruns by content, settings and outputs
        with open(source, "w") as handle:
            handle.write("one\n")
        checks = []
        checks.append(("first run", stage() == 0 and runs() == 1))
        os.utime(source, (0, 0))
        checks.append(("new date only", stage() == 0 and runs() == 1))
        with open(source, "w") as handle:
            handle.write("two\n")
        checks.append(("new content", stage() == 0 and runs() == 2))
        checks.append(("new settings", stage("b") == 0 and runs() == 3))
        os.remove(output)
        checks.append(("lost output", stage("b") == 0 and runs() == 4))
        os.remove(source)
        checks.append(("missing input", stage("b") == 2 and runs() == 4))

        failed = [name for name, passed in checks if not passed]
        for name, passed in checks:
            print(f"stamp self-test: {name}: {'pass' if passed else 'FAIL'}")
        print(f"{len(checks) - len(failed)} passed, {len(failed)} failed")
        return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", default="build/stamps")
    parser.add_argument("--self-test", action="store_true")
    parser.add_argument("--stage")
    parser.add_argument("--inputs", nargs="*", default=[])
    parser.add_argument("--settings", default="")
    parser.add_argument("--outputs", nargs="*", default=[])
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()

    if args.self_test:
        return self_test()
    if args.command and args.command[0] == "--":
        args.command = args.command[1:]
    if not args.stage or not args.command:
        parser.error("--stage and a command after -- are needed")
    return run(args)


if __name__ == "__main__":
    sys.exit(main())
