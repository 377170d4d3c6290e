#!/usr/bin/env python3
# Run as: python3 scripts/signed_off.py build/signoff/VARIANT/report.json ODB --check frozen
# A file that is written from a build, such as an interface or an abstract, is written only from a database that a
# sign-off run judged, with the named checks passed.
import argparse
import hashlib
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser(description="Hold a routed database to the sign-off run that judged it.")
    parser.add_argument("report", help="report.json of the sign-off run")
    parser.add_argument("odb", help="routed database")
    parser.add_argument("--check", action="append", default=[], help="a check that must have passed")
    args = parser.parse_args()

    if not os.path.isfile(args.report):
        sys.exit(f"signed_off: {args.report} does not exist: run sign-off on this build first")
    report = json.load(open(args.report))
    digest = hashlib.sha256(open(args.odb, "rb").read()).hexdigest()
    judged = {path: value for path, value in report.get("inputs", {}).items() if path.endswith(".odb")}
    if not any(os.path.abspath(path) == os.path.abspath(args.odb) and value == digest for path, value in judged.items()):
        sys.exit(f"signed_off: {args.report} did not judge this {args.odb}")
    for name in args.check:
        status = report.get("checks", {}).get(name, {}).get("status")
        if status != "pass":
            sys.exit(f"signed_off: check {name} of {args.report} is {status}, not pass")
    print(f"signed_off: {args.odb} was judged by {args.report}, with {', '.join(args.check) or 'no check'} passed")


if __name__ == "__main__":
    main()
