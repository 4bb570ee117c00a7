import sys
from pathlib import Path

import docutils.core
import docutils.utils


def problems(path):
    found = []
    settings = {"report_level": 5, "halt_level": 5, "warning_stream": False}
    document = docutils.core.publish_doctree(path.read_text(), source_path=str(path),
                                             settings_overrides=settings)
    for message in document.findall(lambda node: node.tagname == "system_message"):
        if message["level"] >= docutils.utils.Reporter.WARNING_LEVEL:
            found.append(message.astext().splitlines()[0])
    return found


def main(paths):
    files = [Path(name) for name in paths] or sorted(Path("doc").glob("*.rst"))
    if not files:
        print("no documents found")
        return 1
    failures = []
    for path in files:
        if not path.is_file():
            failures.append(f"{path}: missing")
            continue
        failures += problems(path)
    for line in failures:
        print(line)
    print(f"{len(files)} documents, {len(failures)} problems")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
