import argparse
import hashlib
import os
import subprocess
import sys


def commit(repo):
    def git(*words):
        result = subprocess.run(["git", "-C", repo, *words], capture_output=True, text=True)
        if result.returncode:
            sys.exit(f"FAIL manifest: git {' '.join(words)}: {result.stderr.strip()}")
        return result.stdout.strip()

    head = git("rev-parse", "HEAD")
    changed = git("status", "--porcelain", "--untracked-files=no")
    return head + ("-dirty" if changed else "")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


parser = argparse.ArgumentParser(description="Size and SHA-256 of each hand-off file, with the commit and run.")
parser.add_argument("--repo", required=True)
parser.add_argument("--run", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("files", nargs="+")
args = parser.parse_args()

rows = []
for path in args.files:
    if not os.path.isfile(path) or not os.path.getsize(path):
        sys.exit(f"FAIL manifest: {path} is missing or empty")
    rows.append((os.path.basename(path), os.path.getsize(path), sha256(path)))

label = commit(args.repo)
width = max(len(name) for name, _, _ in rows)
with open(args.out, "w") as out:
    out.write(f"commit  {label}\n")
    out.write(f"run     {args.run}\n\n")
    out.write(f"{'file':<{width}}  {'bytes':>10}  sha256\n")
    for name, size, digest in rows:
        out.write(f"{name:<{width}}  {size:>10}  {digest}\n")
