#!/usr/bin/env python3
"""Parses every document under doc/ with docutils and fails on any warning or error."""
import io
import pathlib
import sys

import docutils.core
import docutils.utils

ROOT = pathlib.Path(__file__).resolve().parent.parent


def check(path):
    stream = io.StringIO()
    try:
        docutils.core.publish_doctree(
            path.read_text(), source_path=str(path),
            settings_overrides={"warning_stream": stream, "report_level": 2, "halt_level": 5})
    except docutils.utils.SystemMessage as error:
        stream.write(str(error))
    return stream.getvalue()


def main():
    documents = sorted((ROOT / "doc").glob("*.rst")) if len(sys.argv) < 2 else [pathlib.Path(a) for a in sys.argv[1:]]
    if not documents:
        print("check_docs: no documents found")
        return 1
    failed = 0
    for path in documents:
        problems = check(path)
        if problems:
            failed += 1
            print(f"{path.name}: FAIL")
            print(problems.rstrip())
        else:
            print(f"{path.name}: ok")
    print(f"{len(documents) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
