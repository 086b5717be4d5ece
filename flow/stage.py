"""Content stamps for the flow's stages.

stage.py fresh STAMP_DIR NAME PREVIOUS FILE...   exit 0 when NAME ran on these inputs
stage.py done STAMP_DIR NAME PREVIOUS FILE...    record that NAME ran on them
"""
import hashlib
import pathlib
import sys


def digest(stamps, previous, files):
    sha = hashlib.sha256()
    if previous != "-":
        sha.update((stamps / previous).read_bytes())
    for name in files:
        sha.update(name.encode() + b"\0")
        sha.update(pathlib.Path(name).read_bytes())
    return sha.hexdigest() + "\n"


def main():
    action, stamp_dir, name, previous, *files = sys.argv[1:]
    stamps = pathlib.Path(stamp_dir)
    if previous != "-" and not (stamps / previous).exists():
        return 1
    value = digest(stamps, previous, files)
    stamp = stamps / name
    if action == "fresh":
        return 0 if stamp.exists() and stamp.read_text() == value else 1
    if action == "done":
        stamps.mkdir(parents=True, exist_ok=True)
        stamp.write_text(value)
        return 0
    raise SystemExit(f"unknown action {action}")


if __name__ == "__main__":
    sys.exit(main())
