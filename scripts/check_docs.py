#!/usr/bin/env python3
# ============================================================================
# check_docs.py
# Builds the documents and finds sections never included
# ============================================================================
import argparse
import pathlib
import re
import sys

import docutils.core
import docutils.utils

DOCUMENTS = ["specification.rst", "interface.rst", "design_review.rst"]


def included(document, seen):
    for name in re.findall(r"^\.\. include:: (\S+)", document.read_text(), re.M):
        path = (document.parent / name).resolve()
        if path not in seen:
            seen.add(path)
            included(path, seen)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--doc", default="doc")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    doc = pathlib.Path(arguments.doc)
    out = pathlib.Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    failures = 0

    # Every document builds without a warning
    for name in DOCUMENTS:
        try:
            docutils.core.publish_file(source_path=str(doc / name),
                                       destination_path=str(out / name.replace(".rst", ".html")),
                                       writer_name="html",
                                       settings_overrides={"halt_level": 2, "report_level": 2})
            print(f"built   {name}")
        except docutils.utils.SystemMessage as message:
            print(f"FAILED  {name}: {message}")
            failures += 1

    # Every section file is included somewhere
    seen = set()
    for name in DOCUMENTS:
        included(doc / name, seen)
    for path in sorted(doc.rglob("*.rst")):
        if path.parent != doc and path.resolve() not in seen:
            print(f"FAILED  {path} is not included by any document")
            failures += 1

    print(f"documents: {len(DOCUMENTS) - min(failures, len(DOCUMENTS))} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
