"""Lists the failing points of an equivalence report, one to a line, with the count of points left undecided.

Unlike differences.py, a diagnosis that leaves points undecided is listed rather than refused, and the count of
undecided points is printed with the list, since the points that must differ are then checked by name. A name given
as unpartnered:REGISTER is a register of the netlist that the RTL no longer has, which the report must list as
having no partner.
"""
import json
import sys


def main():
    report_path, output_path = sys.argv[1:3]
    required = [name for name in sys.argv[3:] if not name.startswith('unpartnered:')]
    unpartnered = [name.split(':', 1)[1] for name in sys.argv[3:] if name.startswith('unpartnered:')]
    with open(report_path) as file:
        report = json.load(file)
    if report.get('verdict') != 'NOT-EQUIVALENT':
        sys.exit(f"FAIL {report_path}: verdict {report.get('verdict')}, not NOT-EQUIVALENT")
    diagnosis = report.get('diagnosis') or {}
    failing = diagnosis.get('failing')
    if not failing:
        sys.exit(f'FAIL {report_path}: no failing points in the diagnosis')
    points = sorted({entry['candidate'] for entry in failing})
    missing = [point for point in required if point not in points]
    if missing:
        sys.exit(f'FAIL {report_path}: {len(missing)} required points are not among those that differ, {missing[0]} first')
    alone = {entry['register'] for entry in diagnosis.get('unmatched') or []
             if entry.get('design') == 'candidate' and entry.get('cause') == 'no partner'}
    missing = [name for name in unpartnered if name not in alone]
    if missing:
        sys.exit(f'FAIL {report_path}: {len(missing)} registers are not listed without a partner, {missing[0]} first')
    with open(output_path, 'w') as file:
        for point in points:
            file.write(point + '\n')
    undecided = diagnosis.get('undecided', 0)
    print(f'{len(points)} points differ, {len(required)} required points among them, {undecided} points undecided'
          + (f', {len(unpartnered)} registers without a partner' if unpartnered else ''))


if __name__ == '__main__':
    main()
