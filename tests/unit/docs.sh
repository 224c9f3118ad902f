#!/bin/bash
# Parses every document in doc/ (or the files given) with docutils and fails
# on any warning or error. Sphinx's toctree directive is checked for entries
# that exist and otherwise ignored, since Sphinx is not installed.
set -u
cd "$(dirname "$0")/../.."

files=("$@")
if [ ${#files[@]} -eq 0 ]; then
  files=(doc/*.rst)
fi

python=""
for candidate in python3 /usr/bin/python3; do
  if command -v "$candidate" >/dev/null 2>&1 && "$candidate" -c 'import docutils' 2>/dev/null; then
    python=$candidate
    break
  fi
done
if [ -z "$python" ]; then
  echo "docs: no Python with docutils found (Debian package python3-docutils)"
  exit 1
fi

"$python" - "${files[@]}" <<'PYTHON'
import io
import os
import sys

from docutils import nodes
from docutils.core import publish_doctree
from docutils.parsers.rst import Directive, directives


class TocTree(Directive):
    has_content = True
    optional_arguments = 0
    option_spec = {"maxdepth": directives.nonnegative_int,
                   "caption": directives.unchanged,
                   "numbered": directives.flag}

    def run(self):
        source = self.state_machine.get_source(self.lineno)
        folder = os.path.dirname(source)
        missing = []
        for entry in self.content:
            entry = entry.strip()
            if entry and not os.path.isfile(os.path.join(folder, entry + ".rst")):
                missing.append(entry)
        if missing:
            return [self.state.document.reporter.error(
                "toctree entry without a document: " + ", ".join(missing),
                line=self.lineno)]
        return []


directives.register_directive("toctree", TocTree)

passed = 0
failed = 0
for path in sys.argv[1:]:
    stream = io.StringIO()
    try:
        with open(path, encoding="utf-8") as handle:
            text = handle.read()
        publish_doctree(text, source_path=path, settings_overrides={
            "report_level": 2,
            "halt_level": 5,
            "warning_stream": stream,
        })
        report = stream.getvalue()
    except Exception as error:
        report = "%s: %s\n" % (path, error)
    if report:
        failed += 1
        print("FAIL %s" % path)
        sys.stdout.write(report)
    else:
        passed += 1
        print("ok   %s" % path)

print("%d passed, %d failed" % (passed, failed))
sys.exit(1 if failed or not passed else 0)
PYTHON
