import json
import sys

TITLES = {
    'new_rtl': "release 1.2's netlist against release 1.2's RTL",
    'old_rtl': "release 1.2's netlist against release 1.1's RTL",
}


def proof(path):
    try:
        with open(path) as report_file:
            report = json.load(report_file)
        comparison = report['comparison']
        points = report['designs'][0]['compare_points']
        counted = report['counted']
        diagnosis = report.get('diagnosis', {})
        passed = report['verdict'] == 'EQUIVALENT' and report['exit_code'] == 0
        total = points['collected']
        differing = comparison['differences_found']
        unpaired = [note.split()[0] for note in diagnosis.get('notes', [])
                    if note.endswith('registers have no partner')]
        lines = [
            f"{TITLES.get(path.removesuffix('.json'), path)}: {report['verdict']} (exit {report['exit_code']})",
            f"  compare points: {total} ({points['top_outputs']} outputs, {points['other']} box pins, "
            f"{points['sequential_inputs']} register inputs); proved {total if passed else 0}, "
            f"found to differ {differing}, undecided {0 if passed else total - differing}",
            f"  registers: {counted['stores'][0]} in the reference, {counted['stores'][1]} in the netlist "
            f"with its clock gates; without a partner: {unpaired[0] if unpaired else 'not given'}",
            f"  wall time: {report['resources']['wall_s']:.0f} s",
        ]
        if passed:
            lines.append(f"  claim: {report['claim']}")
        else:
            lines.append(f"  why: {report['why']}")
            lines += [f"  note: {note}" for note in diagnosis.get('notes', [])]
        return passed, lines
    except (OSError, ValueError, KeyError, IndexError, TypeError) as error:
        return False, [f'{path}: no readable report ({error})']


def main():
    *reports, names_log = sys.argv[1:]
    passed = True
    for path in reports:
        ok, lines = proof(path)
        passed = passed and ok
        print('\n'.join(lines))
    try:
        with open(names_log) as names:
            pairing = [line.strip() for line in names if line.startswith('names:')]
    except OSError:
        pairing = []
    if len(pairing) != 1:
        print(f'{names_log}: no pairing line')
        passed = False
    else:
        print(pairing[0])
    print('release equivalence: ' + ('PASS' if passed else 'FAIL'))
    sys.exit(0 if passed else 1)


if __name__ == '__main__':
    main()
