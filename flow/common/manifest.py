"""Write the hand-off manifest: every file under the hand-off folder with its size and SHA-256."""
import hashlib
import pathlib
import subprocess
import sys

root = pathlib.Path(sys.argv[1])
target = pathlib.Path(sys.argv[2])

commit = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
changed = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True, text=True,
                         check=True).stdout.strip()
state = "with uncommitted changes" if changed else "clean"

lines = [f"# Barmouth-RAST hand-off set, built from commit {commit} ({state})",
         "# size (bytes), SHA-256, file"]
files = sorted(path for path in root.rglob("*") if path.is_file() and path != target)
if not files:
    sys.exit(f"no files under {root}")
for path in files:
    digest = hashlib.sha256(path.read_bytes()).hexdigest()
    lines.append(f"{path.stat().st_size:>12} {digest} {path.relative_to(root)}")
target.write_text("\n".join(lines) + "\n")
print("\n".join(lines[:6]))
