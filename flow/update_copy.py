#!/usr/bin/env python3
# Copies rewritten only on change

import argparse
import filecmp
import os
import shutil
import sys
import tempfile

IGNORED = {"__pycache__"}


def log(message):
    print(f"update_copy: {message}", flush=True)


def same(source, target):
    return os.path.isfile(target) and filecmp.cmp(source, target, shallow=False)


def write(source, target):
    """Write through a new file and a rename, so that a reader of the old file keeps it whole."""
    folder = os.path.dirname(target) or "."
    os.makedirs(folder, exist_ok=True)
    handle, temporary = tempfile.mkstemp(dir=folder, prefix=".update_copy.")
    os.close(handle)
    try:
        shutil.copyfile(source, temporary)
        shutil.copymode(source, temporary)
        os.replace(temporary, target)
    except BaseException:
        os.unlink(temporary)
        raise


def update_file(source, target):
    if same(source, target):
        if os.stat(source).st_mode != os.stat(target).st_mode:
            shutil.copymode(source, target)
        return False
    write(source, target)
    return True


def files_below(root):
    found = set()
    for folder, names, files in os.walk(root):
        names[:] = [name for name in names if name not in IGNORED]
        for name in files:
            found.add(os.path.relpath(os.path.join(folder, name), root))
    return found


def update_tree(source, target):
    """Update every file whose content differs, and delete the files that the source no longer holds."""
    wanted = files_below(source)
    present = files_below(target) if os.path.isdir(target) else set()
    written = sorted(path for path in wanted if update_file(os.path.join(source, path), os.path.join(target, path)))
    deleted = sorted(present - wanted)
    for path in deleted:
        os.unlink(os.path.join(target, path))
    for folder, _, _ in os.walk(target, topdown=False):
        if folder != target and not os.listdir(folder):
            os.rmdir(folder)
    return written, deleted, bool(present)


def main():
    parser = argparse.ArgumentParser(description="Copy a file or a folder, rewriting only what has changed")
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()

    # Update one file
    if os.path.isfile(args.source):
        if os.path.isdir(args.target):
            log(f"{args.target} is a folder, and {args.source} a file")
            return 1
        changed = update_file(args.source, args.target)
        log(f"{args.target} {'written' if changed else 'unchanged'}")
        return 0

    # Update a folder
    if not os.path.isdir(args.source):
        log(f"{args.source} is missing")
        return 1
    written, deleted, existed = update_tree(args.source, args.target)

    # Name each change to an existing copy
    for path in written if existed else []:
        log(f"{os.path.join(args.target, path)} written")
    for path in deleted:
        log(f"{os.path.join(args.target, path)} deleted")
    log(f"{args.target}: {len(written)} files written, {len(deleted)} deleted, the rest unchanged")
    return 0


if __name__ == "__main__":
    sys.exit(main())
