#!/usr/bin/env python3
"""A hand-off netlist against the sign-off run that proved its layout's netlist."""

import argparse
import json
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_handoff_release import groups_of, sha256, verilog_nets  # noqa: E402

PROOFS = ('equiv', 'rtl')


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--netlist', required=True, help='hand-off netlist')
    parser.add_argument('--def', dest='def_file', required=True, help='released DEF')
    parser.add_argument('--signoff', required=True, help='sign-off folder of the level\'s configuration')
    parser.add_argument('--report', help='sign-off report (default: SIGNOFF/report.json)')
    parser.add_argument('--proved', help='netlist that sign-off proved (default: SIGNOFF/layout/final.v)')
    args = parser.parse_args()

    report_file = args.report or f'{args.signoff}/report.json'
    proved_file = args.proved or f'{args.signoff}/layout/final.v'
    failures = []

    report = json.loads(Path(report_file).read_text())
    released = sha256(args.def_file)
    read = [name for name, digest in report.get('inputs', {}).items() if digest == released]
    if read:
        print(f'pass DEF: sign-off\'s run {report.get("name")} read the released DEF ({read[0]})')
    else:
        failures.append(f'FAIL DEF: {report_file} names no input equal to the released {args.def_file}')

    checks = report.get('checks', {})
    for check in PROOFS:
        entry = checks.get(check)
        if entry is None:
            failures.append(f'FAIL {check}: {report_file} has no {check} check')
        elif entry.get('status') != 'pass':
            failures.append(f'FAIL {check}: {entry.get("status")} in {report_file}')
        else:
            texts = '; '.join(item.get('text', '') for item in entry.get('items', []))
            print(f'pass {check}: {texts}')

    # the netlist that sign-off wrote from the DEF and proved
    handoff = groups_of(verilog_nets(args.netlist))
    proved = groups_of(verilog_nets(proved_file))
    missing = proved - handoff
    extra = handoff - proved
    if missing or extra:
        example = sorted(sorted(group)[0] for group in (missing or extra))[0]
        failures.append(f'FAIL netlist: {len(missing)} nets of the proved {proved_file} differ or are missing, '
                        f'{len(extra)} nets are not in it (such as the net of {example})')
    else:
        print(f'pass netlist: {len(handoff)} nets, each joining the same pins as in the proved {proved_file}')

    for failure in failures:
        print(failure)
    print(f'{args.netlist}: {"FAIL" if failures else "pass"}, {len(failures)} failed'
          f' (sign-off verdict {report.get("verdict")})')
    return 1 if failures else 0


if __name__ == '__main__':
    try:
        sys.exit(main())
    except (OSError, ValueError, AttributeError) as error:
        print(f'FAIL {error}')
        sys.exit(1)
