#!/usr/bin/env python3
import argparse
import hashlib
import os
import subprocess
import sys


class ManifestError(Exception):
    pass


def git(*words):
    try:
        result = subprocess.run(["git"] + list(words), capture_output=True, text=True,
                                timeout=120)
    except (FileNotFoundError, subprocess.TimeoutExpired) as error:
        raise ManifestError("cannot run git: %s" % error)
    if result.returncode != 0:
        raise ManifestError("git %s: %s" % (" ".join(words), result.stderr.strip()))
    return result.stdout.strip()


def commit():
    # Untracked files leave the commit clean, since the build reads none of them.
    head = git("rev-parse", "HEAD")
    if git("status", "--porcelain", "--untracked-files=no"):
        head += "-dirty"
    return head


def stop(error):
    raise error


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="Size and SHA-256 of every file of a folder, "
                                     "with the commit the build came from.")
    parser.add_argument("folder")
    parser.add_argument("--name", default="MANIFEST.txt", help="file written into the folder")
    args = parser.parse_args()

    folder = os.path.abspath(args.folder)
    output = os.path.join(folder, args.name)
    try:
        if not os.path.isdir(folder):
            raise ManifestError("no folder %s" % folder)
        head = commit()

        # FILES
        files = []
        for root, directories, names in os.walk(folder, onerror=stop):
            directories.sort()
            for name in names:
                path = os.path.join(root, name)
                if path != output:
                    files.append(os.path.relpath(path, folder))
        files.sort()
        if not files:
            raise ManifestError("%s holds no files" % folder)
        lines = ["commit %s" % head, "files %d" % len(files), ""]
        for name in files:
            path = os.path.join(folder, name)
            lines.append("%12d  %s  %s" % (os.path.getsize(path), digest(path), name))
        with open(output, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    except (ManifestError, OSError) as error:
        print("FAIL manifest: %s" % error)
        return 1
    print("manifest of %d files at commit %s in %s" % (len(files), head, output))
    return 0


if __name__ == "__main__":
    sys.exit(main())
