#!/usr/bin/env python3
"""Content stamps of the flow stages, so that make skips a stage whose inputs are unchanged."""

import argparse
import hashlib
import os
import re
import sys

SOURCE = re.compile(r"^\s*source\s+(flow/\S+)", re.M)


def digest(path):
    if not os.path.isfile(path):
        return "missing"
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def relative(path):
    path = os.path.abspath(path)
    root = os.getcwd()
    if path.startswith(root + os.sep):
        return os.path.relpath(path, root)
    return path


def expand(paths):
    files = set()
    for path in paths:
        if os.path.isdir(path):
            for folder, _, names in os.walk(path):
                files.update(relative(os.path.join(folder, name)) for name in names)
        else:
            files.add(relative(path))
    return sorted(files)


# A Tcl script and the flow scripts that it sources, followed down. Kit files
# that it sources through a variable are not followed.
def script_files(path, found=None):
    found = set() if found is None else found
    if path in found:
        return found
    found.add(path)
    if os.path.isfile(path):
        with open(path) as handle:
            for name in SOURCE.findall(handle.read()):
                script_files(name, found)
    return found


# Absolute paths of this checkout are written relative to it, so that a fresh
# checkout in another folder still matches the stamps of the build it is given.
# Line breaks of the makefile reach us as backslash and newline.
def environment(text):
    text = text.replace("\\\n", " ").replace(os.getcwd() + os.sep, "")
    return " ".join(text.split())


def label(line):
    if line.startswith("environment "):
        return "settings"
    return line.split(" ", 2)[2]


def read_manifest(path):
    if not os.path.isfile(path):
        return None
    with open(path) as handle:
        return [line.rstrip("\n") for line in handle]


def check(args):
    name = os.path.basename(args.stamp)[:-len(".stamp")]
    inputs = ["environment " + hashlib.sha256(environment(args.env).encode()).hexdigest()]
    paths = args.inputs + sorted(script_files(args.script)) if args.script else args.inputs
    inputs += ["input %s %s" % (digest(path), path) for path in expand(paths)]
    outputs = [relative(path) for path in args.outputs]

    old = read_manifest(args.stamp)
    reason = None
    if old is None:
        reason = "no stamp"
    else:
        old_inputs = [line for line in old if not line.startswith("output ")]
        old_outputs = {line.split(" ", 2)[2]: line.split(" ", 2)[1] for line in old if line.startswith("output ")}
        changed = [label(line) for line in sorted(set(inputs) ^ set(old_inputs))]
        if changed:
            reason = changed[0] + " changed"
        elif sorted(old_outputs) != sorted(outputs):
            reason = "outputs differ from the stamp"
        else:
            for path in outputs:
                if digest(path) != old_outputs[path]:
                    reason = path + (" missing" if not os.path.isfile(path) else " changed")
                    break
    if reason is None:
        print(name + ": up to date")
        return 0

    print("%s: runs (%s)" % (name, reason))

    # The old stamp goes before the stage runs, so that a failed run leaves none.
    if os.path.exists(args.stamp):
        os.remove(args.stamp)
    with open(args.stamp + ".pending", "w") as handle:
        handle.write("\n".join(inputs + ["output - " + path for path in outputs]) + "\n")
    return 1


# Inputs are hashed before the run, so an edit made while the stage runs
# makes the next run redo it.
def write(args):
    pending = read_manifest(args.stamp + ".pending")
    if pending is None:
        print("stage_stamp: no pending stamp " + args.stamp + ".pending, run check first")
        return 1
    lines = []
    for line in pending:
        if line.startswith("output "):
            path = line.split(" ", 2)[2]
            if not os.path.isfile(path):
                print("stage_stamp: the stage left no " + path)
                return 1
            line = "output %s %s" % (digest(path), path)
        lines.append(line)
    with open(args.stamp + ".tmp", "w") as handle:
        handle.write("\n".join(lines) + "\n")
    os.replace(args.stamp + ".tmp", args.stamp)
    os.remove(args.stamp + ".pending")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    check_parser = commands.add_parser("check", help="exit 0 when the stamp matches, else leave a pending stamp")
    check_parser.add_argument("stamp")
    check_parser.add_argument("--env", default="", help="settings given to the stage")
    check_parser.add_argument("--script", help="Tcl script of the stage, counted with the scripts that it sources")
    check_parser.add_argument("--inputs", nargs="*", default=[], help="files or folders that the stage reads")
    check_parser.add_argument("--outputs", nargs="+", required=True)
    write_parser = commands.add_parser("write", help="complete the pending stamp after a good run")
    write_parser.add_argument("stamp")
    args = parser.parse_args()
    if not args.stamp.endswith(".stamp"):
        parser.error("a stamp file ends in .stamp")
    return check(args) if args.command == "check" else write(args)


if __name__ == "__main__":
    sys.exit(main())
