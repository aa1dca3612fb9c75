import argparse
import json
import pathlib
import shutil
import subprocess
import sys

parser = argparse.ArgumentParser(description="patched copy of the sources for the functional ECO")
parser.add_argument("--out", required=True)
parser.add_argument("patches", nargs="+")
args = parser.parse_args()

out = pathlib.Path(args.out)
if out.exists():
    shutil.rmtree(out)
out.mkdir(parents=True)

# the frozen sources
for folder in ["rtl", "tb", "model"]:
    shutil.copytree(folder, out / folder)
(out / "doc").mkdir()
for name in ["doc/specification.rst", "doc/interface.rst", "design.json"]:
    shutil.copy(name, out / name)

for patch in args.patches:
    result = subprocess.run(["patch", "-p1", "--forward", "--batch", "-d", str(out), "-i", str(pathlib.Path(patch).resolve())],
                            capture_output=True, text=True)
    print(result.stdout, end="")
    if result.returncode != 0:
        sys.exit(f"{patch} does not apply: {result.stdout}{result.stderr}")
    rejects = list(out.rglob("*.rej")) + list(out.rglob("*.orig"))
    if rejects:
        sys.exit(f"{patch} left {', '.join(map(str, rejects))}")

# the copy's design file names the copy's files from the project's root
design = json.loads((out / "design.json").read_text())
prefix = out.as_posix() + "/"

def moved(path):
    if not (out / path).exists():
        sys.exit(f"design.json names {path}, which the copy does not hold")
    return prefix + path

design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["spec"] = moved(design["spec"])
design["model"] = moved(design["model"])
(out / "design.json").write_text(json.dumps(design, indent=2) + "\n")
print(f"patched sources in {out}")
