import hashlib
import pathlib
import sys

USAGE = "stamp.py STAMP FILE... [-- NAME=VALUE...]"


# The stamp holds the hash of each input file and each setting, and is
# rewritten only when that changes, so make rebuilds a stage when its inputs
# change in content, whatever their dates.
def main():
    if len(sys.argv) < 3:
        sys.exit(USAGE)
    stamp = pathlib.Path(sys.argv[1])
    arguments = sys.argv[2:]
    if "--" in arguments:
        split = arguments.index("--")
        files, settings = arguments[:split], arguments[split + 1:]
    else:
        files, settings = arguments, []

    lines = []
    for name in files:
        path = pathlib.Path(name)
        if not path.is_file():
            sys.exit(f"stamp {stamp}: input {name} is missing")
        digest = hashlib.sha256()
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
        lines.append(f"{digest.hexdigest()}  {name}")
    for setting in settings:
        lines.append(f"setting  {setting}")
    content = "\n".join(lines) + "\n"

    if stamp.is_file() and stamp.read_text() == content:
        return
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(content)
    print(f"stamp {stamp}: inputs changed")


main()
