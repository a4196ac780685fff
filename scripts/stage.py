#!/usr/bin/env python3
"""Content stamps of the flow's stages.

A stage of the release flow (``flow/release.mk``) is skipped when its stamp
still holds: the key computed from the content of the stage's inputs equals
the key that was written when the stage last ended well, and every output
that the stage wrote is still there with the content that it had then. The
key is made of

* the stage's name and the extra words given with ``--env`` (thread counts,
  cell lists and other settings of the make call),
* the versions of the tools (``openroad -version``, ``yosys -V``),
* the stamps of the stages that it follows (``--after``): their keys and
  their outputs' hashes, so that a stage whose inputs come out of a stage
  that was run again is run again as well,
* the content of every input file, and of every file under an input folder,
  by path relative to the project's root.

File dates do not count. A checkout laid anew with a build folder kept from
an earlier session therefore goes on where that session stopped, and a
build folder that is empty rebuilds everything.

    stage.py check NAME [--after S ...] [--inputs P ...] [--outputs F ...] [--env W ...]
        exit 0 when the stamp holds; 1 (with the reason) when the stage is to run
    stage.py done  NAME (same options)
        writes the stamp after the stage has ended well
    stage.py drop  NAME
        removes the stamp, so that the stage runs again

Stamps lie in ``build/stamps``, or in the folder that ``STAGE_STAMPS`` names.
"""

import argparse
import hashlib
import json
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
STAMPS = os.environ.get("STAGE_STAMPS", os.path.join(ROOT, "build", "stamps"))
TOOL_COMMANDS = [["openroad", "-version"], ["yosys", "-V"]]


def file_hash(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


def relative(path):
    full = os.path.abspath(path)
    if full.startswith(ROOT + os.sep):
        return os.path.relpath(full, ROOT)
    return full


def input_files(paths):
    """Every file named or lying under a named folder, sorted by name."""
    files = []
    for path in paths:
        if os.path.isdir(path):
            for folder, subfolders, names in os.walk(path):
                subfolders[:] = sorted(d for d in subfolders
                                       if d != "__pycache__")
                for name in sorted(names):
                    if not name.endswith(".pyc"):
                        files.append(os.path.join(folder, name))
        elif os.path.isfile(path):
            files.append(path)
        else:
            raise FileNotFoundError(f"input {path} does not exist")
    return sorted(set(files), key=relative)


def tool_versions():
    lines = []
    for command in TOOL_COMMANDS:
        try:
            result = subprocess.run(command, capture_output=True, text=True,
                                    timeout=60, check=False)
        except (OSError, subprocess.TimeoutExpired) as error:
            raise RuntimeError(f"cannot run {' '.join(command)}: {error}")
        text = (result.stdout + result.stderr).strip().splitlines()
        if result.returncode != 0 or not text:
            raise RuntimeError(f"{' '.join(command)} gave no version")
        lines.append(f"{command[0]}: {text[0].strip()}")
    return lines


def stamp_path(name):
    return os.path.join(STAMPS, name + ".json")


def read_stamp(name):
    path = stamp_path(name)
    if not os.path.isfile(path):
        return None
    with open(path, encoding="utf-8") as handle:
        return json.load(handle)


def stage_key(args):
    lines = [f"stage {args.name}"]
    lines += [f"env {word}" for word in args.env]
    lines += tool_versions()
    for name in args.after:
        stamp = read_stamp(name)
        if stamp is None:
            raise RuntimeError(f"stage {name}, which this one follows, "
                               "has no stamp")
        lines.append(f"after {name} {stamp['key']}")
        for path, digest in sorted(stamp["outputs"].items()):
            # An output of the earlier stage that changed since its stamp
            # was written (an edit by hand, a run outside the flow) means
            # that this stage's inputs are not what its stamp saw.
            if not os.path.isfile(path) or file_hash(path) != digest:
                raise RuntimeError(f"output {path} of stage {name} "
                                   "differs from its stamp")
            lines.append(f"after {name} output {path} {digest}")
    for path in input_files(args.inputs):
        lines.append(f"input {relative(path)} {file_hash(path)}")
    return hashlib.sha256("\n".join(lines).encode()).hexdigest(), lines


def check(args):
    stamp = read_stamp(args.name)
    if stamp is None:
        return f"stage {args.name}: no stamp"
    key, _ = stage_key(args)
    if stamp["key"] != key:
        return f"stage {args.name}: inputs changed since the stamp"
    if sorted(stamp["outputs"]) != sorted(relative(p) for p in args.outputs):
        return f"stage {args.name}: the list of outputs changed"
    for path in args.outputs:
        if not os.path.isfile(path):
            return f"stage {args.name}: output {relative(path)} is missing"
        if file_hash(path) != stamp["outputs"][relative(path)]:
            return f"stage {args.name}: output {relative(path)} changed"
    return None


def done(args):
    key, lines = stage_key(args)
    outputs = {}
    for path in args.outputs:
        if not os.path.isfile(path):
            raise RuntimeError(f"stage {args.name} left no {path}")
        outputs[relative(path)] = file_hash(path)
    os.makedirs(STAMPS, exist_ok=True)
    with open(stamp_path(args.name), "w", encoding="utf-8") as handle:
        json.dump({"key": key, "outputs": outputs, "inputs": lines},
                  handle, indent=1)
        handle.write("\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("action", choices=["check", "done", "drop"])
    parser.add_argument("name")
    parser.add_argument("--after", nargs="*", default=[])
    parser.add_argument("--inputs", nargs="*", default=[])
    parser.add_argument("--outputs", nargs="*", default=[])
    parser.add_argument("--env", nargs="*", default=[])
    args = parser.parse_args()
    # Paths of the project's files are relative to its root.
    os.chdir(ROOT)

    try:
        if args.action == "drop":
            if os.path.exists(stamp_path(args.name)):
                os.remove(stamp_path(args.name))
            print(f"stage {args.name}: stamp removed")
            return 0
        if args.action == "check":
            reason = check(args)
            if reason is None:
                print(f"stage {args.name}: up to date, skipped")
                return 0
            print(f"{reason}; running it")
            return 1
        done(args)
        print(f"stage {args.name}: stamp written")
        return 0
    except (OSError, RuntimeError, KeyError, ValueError) as error:
        print(f"stage {args.name}: {error}", file=sys.stderr)
        # A check that cannot decide runs the stage; a stamp that cannot be
        # written fails the stage.
        return 1 if args.action == "check" else 2


if __name__ == "__main__":
    sys.exit(main())
