#!/usr/bin/env python3
import argparse
import hashlib
import sys
from pathlib import Path

SOURCE_SUFFIXES = (".sv", ".svh", ".v", ".vh")


class InputError(Exception):
    pass


def listed_files(file_list):
    """Source files named in a read_slang/Verilator file list, with its include folders."""
    path = Path(file_list)
    if not path.is_file():
        raise InputError("file list %s is missing" % file_list)
    files = [path]
    for number, raw in enumerate(path.read_text().splitlines(), 1):
        line = raw.split("//")[0].split("#")[0].strip()
        if not line:
            continue
        for word in line.split():
            folders = []
            if word.startswith("+incdir+"):
                folders = [w for w in word[len("+incdir+"):].split("+") if w]
            elif word.startswith("-I") and len(word) > 2:
                folders = [word[2:]]
            elif word.startswith(("+", "-")):
                continue
            else:
                if not Path(word).is_file():
                    raise InputError("%s:%d: listed file %s is missing" % (file_list, number, word))
                files.append(Path(word))
                continue
            for folder in folders:
                if not Path(folder).is_dir():
                    raise InputError("%s:%d: include folder %s is missing" % (file_list, number, folder))
                files += sorted(p for p in Path(folder).iterdir() if p.suffix in SOURCE_SUFFIXES)
    return files


def main():
    parser = argparse.ArgumentParser(description="content key of a flow stage")
    parser.add_argument("key")
    parser.add_argument("--file-list", action="append", default=[])
    parser.add_argument("--files", nargs="*", default=[])
    parser.add_argument("--settings", default="")
    args = parser.parse_args()

    try:
        files = []
        for file_list in args.file_list:
            files += listed_files(file_list)
        for name in args.files:
            if not Path(name).is_file():
                raise InputError("input %s is missing" % name)
            files.append(Path(name))
    except InputError as error:
        print("flow_key: error: %s" % error, file=sys.stderr)
        return 2

    digest = hashlib.sha256()
    digest.update(args.settings.encode())
    for path in files:
        digest.update(b"\0" + str(path).encode() + b"\0")
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
    text = digest.hexdigest() + "\n"
    key = Path(args.key)
    if not key.is_file() or key.read_text() != text:
        key.parent.mkdir(parents=True, exist_ok=True)
        key.write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
