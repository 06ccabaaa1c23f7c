#!/usr/bin/env python3
"""Write the hand-off manifest (make handoff).

The manifest names the run whose databases the views come from, the commit
that built them, and for each level the sign-off report that judged that
run. It fails, and writes nothing, unless every level's report gives
SIGNOFF PASS and the GDS in the hand-off is the very GDS that the report's
run read (same SHA-256).

When the views are handed off at a later commit than the one the run
built (RUN_COMMIT=<commit> in the environment), the manifest names both and
lists every file changed between them; it fails if any of them is an input
of the build or of sign-off (BUILD_INPUTS below). flow/signoff.mk holds the
sign-off and hand-off targets: a change there is listed, not refused.

usage: [RUN_COMMIT=<commit>] handoff_manifest.py RUN HANDOFF_DIR OUT LEVEL=REPORT_JSON ...
"""
import datetime
import hashlib
import json
import os
import subprocess
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for chunk in iter(lambda: stream.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


def git(*args):
    return subprocess.run(["git", *args], check=True, capture_output=True,
                          text=True).stdout.strip()


# what the build and the sign-off read: the design, the bench, the
# constraints, the sign-off configurations and the flow
BUILD_INPUTS = ("Makefile", "rtl/", "tb/", "constraints/", "designs/",
                "signoff/", "flow/")
LISTED_ONLY = ("flow/signoff.mk",)


def build_input(path):
    if path in LISTED_ONLY:
        return False
    return any(path == prefix or (prefix.endswith("/") and path.startswith(prefix))
               for prefix in BUILD_INPUTS)


def main(argv):
    if len(argv) < 5:
        print(__doc__.strip().splitlines()[-1], file=sys.stderr)
        return 2
    run, handoff, out, pairs = argv[1], argv[2], argv[3], argv[4:]
    if not run:
        print("FAIL no run named: make handoff RUN=<run of the record>")
        return 1
    lines = [
        "JOPLIN-FSC hand-off manifest, written by scripts/handoff_manifest.py "
        "(make handoff)",
        f"run: {run}",
    ]
    commit = git("rev-parse", "HEAD")
    dirty = git("status", "--porcelain", "--untracked-files=no")
    state = "with local changes to tracked files" if dirty else "clean"
    lines.append(f"commit: {commit} (working tree {state})")
    run_commit = os.environ.get("RUN_COMMIT", "")
    if run_commit:
        try:
            built = git("rev-parse", "--verify", "--quiet", run_commit + "^{commit}")
        except subprocess.CalledProcessError:
            print(f"FAIL RUN_COMMIT {run_commit} is not a commit")
            return 1
        changed = [path for path in git("diff", "--name-only", built, commit).splitlines() if path]
        if dirty:
            changed += [line[3:] for line in dirty.splitlines()]
        refused = sorted({path for path in changed if build_input(path)})
        if refused:
            print(f"FAIL the build's inputs changed between {built[:12]} and "
                  f"the hand-off: {' '.join(refused)}")
            return 1
        lines.append(f"built by run {run} at commit {built}; files changed "
                     f"since then, none of them an input of the build or of "
                     f"sign-off ({len(changed)}): {' '.join(sorted(set(changed))) or 'none'}")
    else:
        lines.append(f"built by run {run} at the commit above (no RUN_COMMIT given)")
    lines.append("written: " + datetime.datetime.now(datetime.timezone.utc)
                 .strftime("%Y-%m-%d %H:%M UTC"))
    failed = False
    for pair in pairs:
        level, _, report_path = pair.partition("=")
        if not os.path.isfile(report_path):
            print(f"FAIL {level}: no sign-off report {report_path}")
            failed = True
            continue
        with open(report_path) as stream:
            report = json.load(stream)
        verdict = report.get("verdict")
        release = report.get("release")
        version = report.get("version")
        read_gds = report.get("inputs", {}).get(f"build/{level}/final.gds")
        gds = os.path.join(handoff, level, f"{level}.gds")
        if not os.path.isfile(gds):
            print(f"FAIL {level}: no GDS {gds}")
            failed = True
            continue
        handed = sha256(gds)
        if verdict != "PASS":
            print(f"FAIL {level}: {report_path} gives SIGNOFF {verdict}")
            failed = True
        if read_gds is None:
            print(f"FAIL {level}: {report_path} names no build/{level}/final.gds")
            failed = True
        elif read_gds != handed:
            print(f"FAIL {level}: the hand-off GDS ({handed[:12]}) is not the "
                  f"GDS that sign-off read ({read_gds[:12]})")
            failed = True
        kind = "release run" if release else "sign-off run"
        lines.append(f"{level}: SIGNOFF {verdict} in the {kind} of signoff "
                     f"{version}, report {report_path}")
        lines.append(f"{level}: GDS sha256 {handed}, the GDS that this "
                     f"sign-off run read")
    if failed:
        return 1
    lines.append("checksums of every file: sha256.txt")
    with open(out, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
