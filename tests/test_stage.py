# =============================================================================
# test_stage.py : the stage stamps hold only while content stays the same
# =============================================================================
# The stamps decide whether a stage of the flow is run again
# (scripts/stage.py, flow/stage.mk). Each case below changes one thing that
# a stamp covers and expects the check to ask for the stage to run.

import os
import shutil
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
STAGE = os.path.join(ROOT, "scripts", "stage.py")


def run(work, *args):
    env = dict(os.environ, STAGE_STAMPS=os.path.join(work, "stamps"))
    result = subprocess.run([sys.executable, STAGE, *args], env=env,
                            capture_output=True, text=True, check=False)
    return result.returncode, result.stdout + result.stderr


def write(path, text):
    with open(path, "w", encoding="utf-8") as handle:
        handle.write(text)


def main():
    failures = []
    work = tempfile.mkdtemp(prefix="stage_test_")
    try:
        folder = os.path.join(work, "hooks")
        os.makedirs(folder)
        source = os.path.join(work, "config.mk")
        hook = os.path.join(folder, "a.tcl")
        first_out = os.path.join(work, "first.odb")
        second_out = os.path.join(work, "second.odb")
        for path, text in ((source, "x = 1\n"), (hook, "puts a\n"),
                           (first_out, "db1"), (second_out, "db2")):
            write(path, text)
        first = ["first", "--inputs", source, folder, "--outputs", first_out,
                 "--env", "THREADS=4"]
        second = ["second", "--after", "first", "--inputs", source,
                  "--outputs", second_out]

        def expect(label, code, args):
            got, text = run(work, "check", *args)
            if got != code:
                failures.append(f"{label}: check gave {got}, expected {code}: {text.strip()}")
            else:
                print(f"PASS  {label}: {text.strip()}")

        expect("no stamp yet", 1, first)
        for args in (first, second):
            code, text = run(work, "done", *args)
            if code != 0:
                failures.append(f"done {args[0]}: {text.strip()}")
        expect("stamp holds", 0, first)
        expect("stamp of the next stage holds", 0, second)

        # File dates alone do not count.
        os.utime(source, (1, 1))
        os.utime(hook, (1, 1))
        expect("dates changed, content not", 0, first)

        write(hook, "puts b\n")
        expect("file in an input folder changed", 1, first)
        write(hook, "puts a\n")
        expect("file changed back", 0, first)

        write(os.path.join(folder, "b.tcl"), "puts new\n")
        expect("file added to an input folder", 1, first)
        os.remove(os.path.join(folder, "b.tcl"))

        expect("setting changed", 1, first[:-1] + ["THREADS=8"])

        write(first_out, "db1 edited")
        expect("output changed after the stamp", 1, first)
        expect("stage after a changed output", 1, second)
        write(first_out, "db1")

        os.remove(second_out)
        expect("output missing", 1, second)
        write(second_out, "db2")
        expect("output back", 0, second)

        code, text = run(work, "done", "first", "--inputs", source, folder,
                         "--outputs", first_out, "--env", "THREADS=8")
        expect("stage after a stage that was run again", 1, second)

        code, text = run(work, "done", "third", "--inputs",
                         os.path.join(work, "missing.tcl"), "--outputs", second_out)
        if code == 0:
            failures.append("done with a missing input wrote a stamp")
        else:
            print(f"PASS  missing input refused: {text.strip()}")
        code, text = run(work, "done", "third", "--inputs", source, "--outputs",
                         os.path.join(work, "missing.odb"))
        if code == 0:
            failures.append("done with a missing output wrote a stamp")
        else:
            print(f"PASS  missing output refused: {text.strip()}")
        expect("stage after a stage without a stamp", 1,
               ["fourth", "--after", "third", "--outputs", second_out])
    finally:
        shutil.rmtree(work)

    for failure in failures:
        print(f"FAIL  {failure}")
    print("stage stamps: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
