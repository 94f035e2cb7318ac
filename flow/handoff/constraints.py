import pathlib
import re
import shutil
import sys
import tomllib

SIBLING = re.compile(r"^\s*source\s+\[file join \[file dirname \[info script\]\] (\S+)\]", re.M)
OUTSIDE = re.compile(r"^\s*source\s+(/\S+)", re.M)


def fail(message):
    sys.exit(f"Error: {message}")


def modes(config):
    if not config.is_file():
        fail(f"{config} is missing")
    data = tomllib.loads(config.read_text())
    found = list(data.get("mode", []))
    includes = data.get("include", [])
    for include in [includes] if isinstance(includes, str) else includes:
        found += modes(pathlib.Path(include))
    return found


# A mode's files, with every file that they source beside them.
def sources(sdc, config):
    if not sdc.is_file():
        fail(f"{sdc}, named in {config}, is missing")
    text = sdc.read_text()
    files = [sdc]
    for name in SIBLING.findall(text):
        files += sources(sdc.parent / name, config)
    for name in OUTSIDE.findall(text):
        if not pathlib.Path(name).is_file():
            fail(f"{name}, sourced by {sdc}, is missing")
    return files


def main():
    config = pathlib.Path(sys.argv[1])
    target = pathlib.Path(sys.argv[2])
    entries = modes(config)
    if not entries:
        fail(f"{config} names no mode")

    # Each mode gets a folder of its own, so that a file sourced beside the
    # mode's SDC is found there.
    shutil.rmtree(target, ignore_errors=True)
    for entry in entries:
        folder = target / entry["name"]
        folder.mkdir(parents=True)
        files = [path for sdc in entry["sdc"] for path in sources(pathlib.Path(sdc), config)]
        for path in files:
            shutil.copy2(path, folder / path.name)
        names = " ".join(dict.fromkeys(path.name for path in files))
        outside = sorted({name for path in files for name in OUTSIDE.findall(path.read_text())})
        note = f", sourcing {' '.join(outside)} from the installed sign-off" if outside else ""
        print(f"Constraints: {config.stem} {entry['name']}: {names}{note}")

main()
