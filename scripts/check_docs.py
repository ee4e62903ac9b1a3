#!/usr/bin/env python3
"""Builds each reStructuredText file and fails on any warning or error."""
import sys

import docutils.core
import docutils.utils

failures = 0
for path in sys.argv[1:]:
    with open(path, encoding="utf-8") as handle:
        text = handle.read()
    try:
        docutils.core.publish_string(text, source_path=path, writer_name="null",
                                     settings_overrides={"halt_level": 2, "report_level": 2})
    except docutils.utils.SystemMessage as message:
        print(f"{path}: {message}")
        failures += 1
sys.exit(1 if failures else 0)
