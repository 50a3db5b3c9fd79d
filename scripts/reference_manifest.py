#!/usr/bin/env python3
# ===========================================================================
# reference_manifest.py  Input hashes of a reference bench run
# ===========================================================================
"""Usage: reference_manifest.py write|check CONFIG MANIFEST"""

import argparse
import hashlib
import json
import sys
import tomllib
from pathlib import Path

LINE_LENGTH = 64


def fault(message):
    print(f"reference_manifest: {message}")
    sys.exit(1)


def files_below(folder):
    path = Path(folder)
    if not path.is_dir():
        fault(f"{folder} is not a folder")
    return [str(entry) for entry in sorted(path.rglob("*")) if entry.is_file()]


def configurations(config):
    # the configuration with every file it includes
    found = []
    pending = [config]
    while pending:
        name = pending.pop(0)
        if name in found:
            continue
        found.append(name)
        try:
            settings = tomllib.loads(Path(name).read_text())
        except (OSError, tomllib.TOMLDecodeError) as error:
            fault(f"cannot read {name}: {error}")
        included = settings.get("include", [])
        pending += [included] if isinstance(included, str) else included
    return found


def design_of(config_files):
    for name in config_files:
        design = tomllib.loads(Path(name).read_text()).get("design")
        if design:
            return design
    fault(f"no design named in {config_files[0]}")


def inputs(config):
    config_files = configurations(config)
    design = design_of(config_files)
    try:
        description = json.loads(Path(design).read_text())
    except (OSError, json.JSONDecodeError) as error:
        fault(f"cannot read {design}: {error}")
    bench = description.get("bench")
    if not description.get("files") or not bench or not bench.get("files"):
        fault(f"{design} lists no RTL or no bench files")

    names = [design, *config_files, *description["files"], *bench["files"]]
    for folder in description.get("inc", []) + bench.get("inc", []):
        names += files_below(folder)

    # The fault patches and the generated README sit among the cases but the
    # bench never reads them, so a new header does not make the run stale.
    for folder in bench.get("data", []):
        names += [name for name in files_below(folder)
                  if not Path(name).name.startswith("fault_") and not name.endswith(".rst")]
    return sorted(set(names))


def digest(name):
    try:
        return hashlib.sha256(Path(name).read_bytes()).hexdigest()
    except OSError as error:
        fault(f"cannot read {name}: {error}")


def read_manifest(manifest):
    path = Path(manifest)
    if not path.is_file():
        fault(f"no manifest {manifest}, so the reference cannot be judged")
    recorded = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        value, _, name = line.partition("  ")
        if len(value) != LINE_LENGTH or not name or any(c not in "0123456789abcdef" for c in value):
            fault(f"{manifest}:{number}: unreadable line '{line}'")
        recorded[name] = value
    if not recorded:
        fault(f"{manifest} is empty")
    return recorded


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write or check the sha256 of every input of a bench run.")
    parser.add_argument("action", choices=["write", "check"])
    parser.add_argument("config", help="sign-off configuration of the run")
    parser.add_argument("manifest", help="manifest beside the run's report.json")
    arguments = parser.parse_args(argv)
    names = inputs(arguments.config)

    if arguments.action == "write":
        lines = [f"{digest(name)}  {name}\n" for name in names]
        Path(arguments.manifest).write_text("".join(lines))
        return 0

    recorded = read_manifest(arguments.manifest)
    stale = []
    for name in names:
        if name not in recorded:
            stale.append(f"{name} is an input now but not in the manifest")
        elif recorded[name] != digest(name):
            stale.append(f"{name} differs from the content the reference was made from")
    for name in sorted(recorded.keys() - set(names)):
        stale.append(f"{name} is in the manifest but no longer an input")
    for line in stale:
        print(f"stale reference: {line}")
    if stale:
        return 1
    print(f"reference inputs unchanged: {len(names)} files of {arguments.manifest}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
