"""Write the hand-off manifest: every file under the hand-off folder with its size and SHA-256, and, given an earlier
set, whether each file is byte-identical to the one of the same name there."""
import argparse
import hashlib
import pathlib
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("root", type=pathlib.Path)
parser.add_argument("target", type=pathlib.Path)
parser.add_argument("--previous", type=pathlib.Path)
parser.add_argument("--previous-name", default="the earlier set")
args = parser.parse_args()

commit = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
changed = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True, text=True,
                         check=True).stdout.strip()
state = "with uncommitted changes" if changed else "clean"


def digest(path):
    return hashlib.sha256(path.read_bytes()).hexdigest()


lines = [f"# Barmouth-RAST hand-off set, built from commit {commit} ({state})"]
if args.previous:
    if not args.previous.is_dir():
        sys.exit(f"no earlier set {args.previous}")
    lines.append(f"# size (bytes), SHA-256, against {args.previous_name} (same, changed or new), file")
else:
    lines.append("# size (bytes), SHA-256, file")
files = sorted(path for path in args.root.rglob("*") if path.is_file() and path != args.target)
if not files:
    sys.exit(f"no files under {args.root}")
for path in files:
    name = path.relative_to(args.root)
    value = digest(path)
    if args.previous:
        earlier = args.previous / name
        status = "new" if not earlier.is_file() else "same" if digest(earlier) == value else "changed"
        lines.append(f"{path.stat().st_size:>12} {value} {status:<7} {name}")
    else:
        lines.append(f"{path.stat().st_size:>12} {value} {name}")
args.target.write_text("\n".join(lines) + "\n")
print("\n".join(lines[:6]))
