#!/usr/bin/env python3
# ==============================================================================
# write_release.py  Release folder and manifest of the hand-off views
# ==============================================================================

import argparse
import hashlib
import shutil
import subprocess
import sys
from pathlib import Path

from check_withdrawn import WITHDRAWN

PASS = "SIGNOFF PASS"
CHUNK = 1 << 24


def verdict_line(path):
    """The last verdict line that the sign-off run printed"""
    lines = [line.strip() for line in open(path, errors="replace") if line.startswith("SIGNOFF ")]
    return lines[-1] if lines else ""


def git(*arguments):
    result = subprocess.run(["git", *arguments], capture_output=True, text=True,
                            cwd=Path(__file__).resolve().parent)
    if result.returncode != 0:
        raise RuntimeError(f"git {' '.join(arguments)}: {result.stderr.strip()}")
    return result.stdout


def copy_file(source, target, search):
    """Copies a file and returns its SHA-256 and whether the search word occurs in it."""
    digest = hashlib.sha256()
    found = False
    tail = b""
    with open(source, "rb") as reader, open(target, "wb") as writer:
        while chunk := reader.read(CHUNK):
            digest.update(chunk)
            writer.write(chunk)
            found |= search in tail + chunk
            tail = chunk[-len(search):]
    return digest.hexdigest(), found


def main():
    parser = argparse.ArgumentParser(description="Writes the release folder of the hand-off views, "
                                     "with a manifest, if the sign-off verdict is " + PASS)
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--verdict", required=True, help="output of the sign-off run")
    parser.add_argument("--doc", action="append", default=[], help="document that goes with the views")
    parser.add_argument("views", nargs="+")
    arguments = parser.parse_args()

    failures = []
    verdict = verdict_line(arguments.verdict) if Path(arguments.verdict).is_file() else ""
    if verdict.split()[:2] != PASS.split():
        failures.append(f"verdict is '{verdict or 'missing'}' in {arguments.verdict}, not {PASS}")
    for path in arguments.views + arguments.doc:
        if not Path(path).is_file():
            failures.append(f"{path} is missing")
        elif Path(path).stat().st_size == 0:
            failures.append(f"{path} is empty")
    names = [Path(path).name for path in arguments.views + arguments.doc]
    if len(set(names)) != len(names):
        failures.append("two files of the release have one name")

    # The files are checked while they are copied, into a folder beside the
    # release, which takes its place only if all passed.
    staging = arguments.out.with_name(arguments.out.name + ".new")
    shutil.rmtree(staging, ignore_errors=True)
    rows = []
    if not failures:
        staging.mkdir(parents=True)
        for path in arguments.views + arguments.doc:
            digest, named = copy_file(path, staging / Path(path).name, WITHDRAWN.encode())
            if named and path in arguments.views:
                failures.append(f"{path} names the withdrawn memory {WITHDRAWN}")
            rows.append((digest, Path(path).stat().st_size, Path(path).name))

    if not failures:
        try:
            commit = git("rev-parse", "HEAD").strip()
            changed = [line for line in git("status", "--porcelain").splitlines() if line.strip()]
        except (OSError, RuntimeError) as error:
            failures.append(str(error))

    if failures:
        shutil.rmtree(staging, ignore_errors=True)
        for failure in failures:
            print(f"FAIL {failure}")
        return 1

    lines = [
        f"{'commit':<10} {commit}",
        f"{'tree':<10} {'clean' if not changed else f'not clean, {len(changed)} files changed or untracked'}",
        f"{'verdict':<10} {verdict}",
        "",
        f"{'sha256':<64}  {'bytes':>11}  file",
    ]
    lines += [f"{digest}  {size:>11}  {name}" for digest, size, name in rows]
    (staging / "manifest.txt").write_text("\n".join(lines) + "\n")
    shutil.rmtree(arguments.out, ignore_errors=True)
    staging.rename(arguments.out)
    print(f"PASS {len(rows)} files in {arguments.out}, {verdict}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
