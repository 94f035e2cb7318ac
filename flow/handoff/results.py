import argparse
import csv
import hashlib
import json
import pathlib
import sys


def fail(message):
    sys.exit(f"Error: {message}")


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table")
    parser.add_argument("--report", action="append", required=True)
    parser.add_argument("--judged", action="append", default=[], metavar="INPUT=FILE")
    arguments = parser.parse_args()

    reports = []
    for path in arguments.report:
        if not pathlib.Path(path).is_file():
            fail(f"{path} is missing")
        reports.append(json.loads(pathlib.Path(path).read_text()))

    # A handed-off file must be the one that sign-off read under that input's name.
    for pair in arguments.judged:
        name, path = pair.split("=", 1)
        if not pathlib.Path(path).is_file():
            fail(f"{path} is missing")
        judged = {report["inputs"][name] for report in reports if name in report["inputs"]}
        if not judged:
            fail(f"no sign-off report lists {name} among its inputs")
        if digest(path) not in judged:
            fail(f"{path} is not the {name} that sign-off judged")

    with open(arguments.table, "w", newline="") as file:
        table = csv.writer(file, lineterminator="\n")
        table.writerow(["level", "item", "value"])
        for report in reports:
            table.writerow([report["name"], "verdict", report["verdict"]])
            for check, result in report["checks"].items():
                table.writerow([report["name"], f"check_{check}", result["status"]])
            for figure, value in report["figures"].items():
                table.writerow([report["name"], figure, value])
    verdicts = ", ".join(f"{report['name']} {report['verdict']}" for report in reports)
    print(f"Sign-off: {verdicts}; {len(arguments.judged)} handed-off files are those judged")


main()
