"""Shared step of the fault scripts: copy the RTL folder and replace one
piece of text in one file of the copy, stopping if it is not found exactly
as often as expected."""
import pathlib
import re
import shutil
import sys


def copy_rtl(source, target):
    source, target = pathlib.Path(source), pathlib.Path(target)
    target.mkdir(parents=True, exist_ok=True)
    for path in source.glob("*.sv"):
        shutil.copy(path, target / path.name)
    return target


def patch(target, name, pattern, replacement, what, count=1, regex=False):
    path = pathlib.Path(target) / name
    text = path.read_text()
    if regex:
        new, found = re.subn(pattern, replacement, text)
    else:
        found = text.count(pattern)
        new = text.replace(pattern, replacement)
    if found != count:
        sys.exit("%s was not found in %s" % (what, path))
    path.write_text(new)
    return path
