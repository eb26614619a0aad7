import argparse
import json
import os
import re
import sys

# nets of agadez_core whose role every unit proof takes over
CLOCK_NETS = {'clk_core', 'clk_link', 'spi_sck', 'clk_link_int', 'spi_sck_int'}
RESET_NETS = {'rst_n', 'rst_core_n', 'rst_link_n', 'rst_spi_n'}
HELD_NETS = {'scan_en', 'test_mode'}
RAM_MODULES = {'ram_1p', 'ram_2p'}
RAM_PINS = ('men', 'wen', 'ren', 'addr', 'din', 'bm')

# Release 1.2 adds the clock gates' test enable to these units, and the proofs hold it low.
ADDED_PORT = 'scan_en'

INSTANCE = re.compile(r'^\s*(\w+)\s*(?:#\s*\((.*?)\)\s*)?(u_\w+)\s*\((.*?)\);', re.M | re.S)
CONNECTION = re.compile(r'\.(\w+)\s*\(\s*([^()]*?)\s*\)')
PARAMETER = re.compile(r'\.(\w+)\s*\(\s*([^()]+?)\s*\)')

# why these units stay undecided, as their RTL shows; given only beside an undecided verdict
OPEN_REASONS = {
    'cnt': "1.2 reloads rdata only when sel changes or the selected counter loaded the cycle before; "
           "equal to 1.1 only under 'read_stale low implies rdata equals the selected counter', "
           "which the search does not find and the job has no documented key to give",
    'mbist': "1.2 holds its pipelines in IDLE while 1.1's keep shifting; the difference cannot reach "
             "an output because read_pipe is zero then, which the search does not find",
}


def instances(path):
    text = re.sub(r'//[^\n]*', '', open(path).read())
    found = []
    for module, parameters, name, body in INSTANCE.findall(text):
        if module in ('module', 'assign'):
            continue
        found.append({
            'module': module,
            'name': name,
            'parameters': dict(PARAMETER.findall(parameters or '')),
            'pins': dict(CONNECTION.findall(body)),
        })
    if not found:
        sys.exit(f'release_units: no instance read from {path}')
    return found


def outside_units(path):
    text = re.sub(r'//[^\n]*', '', open(path).read())
    return [line.rstrip() for line in INSTANCE.sub('', text).splitlines() if line.strip()]


def unit_name(module, parameters, several):
    if not several:
        return module
    return '_'.join([module] + [str(parameters[key]) for key in sorted(parameters)]) if parameters else module


def plan(args):
    old_core = instances(args.old_core)
    new_core = instances(args.new_core)
    shape = [(item['module'], item['name'], item['parameters']) for item in new_core]
    if shape != [(item['module'], item['name'], item['parameters']) for item in old_core]:
        sys.exit('release_units: the two cores do not instantiate the same units')
    glue_same = outside_units(args.old_core) == outside_units(args.new_core)

    # nets at the macros' functional pins
    ram_nets = {}
    for item in new_core:
        if item['module'] not in RAM_MODULES:
            continue
        for side in ('', 'a_', 'b_'):
            pins = {pin: item['pins'].get(side + pin) for pin in RAM_PINS}
            if pins['men'] is None:
                continue
            for pin, net in pins.items():
                if re.fullmatch(r'\w+', net or ''):
                    ram_nets[net] = (f"{item['name']}.{side}", pin)

    units = {}
    for item in new_core:
        parameter_sets = {tuple(sorted(other['parameters'].items()))
                          for other in new_core if other['module'] == item['module']}
        name = unit_name(item['module'], item['parameters'], len(parameter_sets) > 1)
        unit = units.setdefault(name, {
            'name': name, 'module': item['module'], 'parameters': item['parameters'],
            'instances': [], 'clocks': set(), 'resets': set(), 'held': set(), 'rams': {},
        })
        unit['instances'].append(item['name'])
        unit.setdefault('connections', []).append(item['pins'])
        old_pins = next(other['pins'] for other in old_core if other['name'] == item['name'])
        if {pin: net for pin, net in item['pins'].items() if pin != ADDED_PORT or pin in old_pins} != old_pins:
            glue_same = False

    rows = []
    for unit in units.values():
        ports = {}
        for side in ('old', 'new'):
            with open(f'{args.ports}/{side}_{unit["name"]}.json') as port_file:
                modules = json.load(port_file)['modules']
            if unit['module'] not in modules:
                sys.exit(f'release_units: {side} port list has no {unit["module"]}')
            ports[side] = {port: (value['direction'], len(value['bits']))
                           for port, value in modules[unit['module']]['ports'].items()}
        inputs = {port for port, (direction, _) in ports['new'].items() if direction == 'input'}
        for pin, net in ((pin, net) for pins in unit['connections'] for pin, net in pins.items()):
            if pin not in inputs and net not in ram_nets:
                continue
            if net in CLOCK_NETS:
                unit['clocks'].add(pin)
            elif net in RESET_NETS:
                unit['resets'].add(pin)
            elif net in HELD_NETS:
                unit['held'].add(pin)
            elif net in ram_nets and unit['module'] not in RAM_MODULES:
                port, ram_pin = ram_nets[net]
                unit['rams'].setdefault(port, {})[ram_pin] = pin
        added = {port for port in ports['new'] if port not in ports['old']}
        changed = {port for port in ports['old'] if ports['new'].get(port) != ports['old'][port]}
        allowed = added == set() or (added == {ADDED_PORT} and ports['new'][ADDED_PORT] == ('input', 1)
                                     and ADDED_PORT in unit['held'])
        unit['port_change'] = '' if allowed and not changed else \
            'ports differ: ' + ', '.join(sorted(added | changed))
        unit['added'] = sorted(added) if allowed else []

        groups = []
        for key, pins in sorted(unit['rams'].items()):
            missing = [pin for pin in RAM_PINS[:5] if pin not in pins]
            if missing or any(ports['new'][pin][0] != 'output' for pin in pins.values()):
                sys.exit(f'release_units: {unit["name"]} drives the macro port {key} only in part')
            groups.append(pins)
        unit['groups'] = groups

        for side in ('old', 'new'):
            with open(f'{args.out}/{side}_{unit["name"]}.sv', 'w') as wrapper:
                wrapper.write(wrapper_text(unit, ports['new'], ports[side]))
        rows.append(unit)

    with open(f'{args.out}/units.tsv', 'w') as table:
        for unit in rows:
            held = sorted(unit['held'] | set(unit['added']))
            fields = [unit['name'], 'unit_' + unit['name'], ' '.join(sorted(unit['clocks'])),
                      ' '.join(sorted(unit['resets'])), ' '.join(held), unit['port_change'] or '-',
                      ','.join(unit['instances']), str(len(unit['groups']))]
            table.write('\t'.join(fields) + '\n')
    with open(f'{args.out}/core.txt', 'w') as core:
        core.write('same apart from the scan_en connections\n' if glue_same else 'differs\n')
    print(f'units: {len(rows)} from {len(new_core)} instances; the core\'s own lines '
          + ('are the same apart from the scan_en connections' if glue_same else 'differ'))


def wrapper_text(unit, outer, inner):
    # Outputs that go to a macro pass through the mask of the pin views, as in the core proof.
    masked = {}
    for pins in unit['groups']:
        access = f"{pins['men']} && ({pins['wen']} || {pins['ren']})"
        write = f"{pins['men']} && {pins['wen']}"
        bm = pins.get('bm')
        masked[pins['addr']] = f"({access}) ? {pins['addr']}_unit : '0"
        data = f"{pins['din']}_unit & {bm}_unit" if bm else f"{pins['din']}_unit"
        masked[pins['din']] = f"({write}) ? {data} : '0"
        if bm:
            masked[bm] = f"({write}) ? {bm}_unit : '0"

    lines = [f"module unit_{unit['name']} ("]
    declarations = []
    for port, (direction, width) in outer.items():
        vector = f'[{width - 1}:0] ' if width > 1 else ''
        declarations.append(f'  {direction} logic {vector}{port}')
    lines.append(',\n'.join(declarations))
    lines.append(');')
    for port in masked:
        width = outer[port][1]
        vector = f'[{width - 1}:0] ' if width > 1 else ''
        lines.append(f'  logic {vector}{port}_unit;')
    for port, expression in masked.items():
        lines.append(f'  assign {port} = {expression};')
    parameters = ', '.join(f'.{key}({value})' for key, value in sorted(unit['parameters'].items()))
    lines.append(f"  {unit['module']} " + (f'#({parameters}) ' if parameters else '') + 'u_unit (')
    connections = []
    for port in inner:
        net = f'{port}_unit' if port in masked else port
        connections.append(f'    .{port}({net})')
    lines.append(',\n'.join(connections))
    lines.append('  );')
    lines.append('endmodule')
    return '\n'.join(lines) + '\n'


def proof_row(name, work):
    unit_dir = f'{work}/{name}'
    try:
        status = int(open(f'{unit_dir}/status').read().split()[0])
    except (OSError, ValueError, IndexError):
        status = None
    try:
        with open(f'{unit_dir}/proof.json') as report_file:
            report = json.load(report_file)
        verdict = report['verdict']
        exit_code = report['exit_code']
        total = report['designs'][0]['compare_points']['collected']
        differing = report['comparison']['differences_found']
        diagnosis = report.get('diagnosis') or {}
        unpaired = '-'
        if 'unmatched' in diagnosis:
            unpaired = str(sum(1 for entry in diagnosis['unmatched'] if entry.get('cause') == 'no partner'))
        passed = verdict == 'EQUIVALENT' and exit_code == 0 and status == 0
        proved = total if passed else 0
        undecided = 0 if passed else total - differing
        wall = f"{report['resources']['wall_s']:.0f}"
        why = '' if passed else report.get('why', '')
    except (OSError, ValueError, KeyError, IndexError, TypeError) as error:
        failure = open(f'{unit_dir}/failure').read().strip() if os.path.exists(f'{unit_dir}/failure') else ''
        return False, [name, 'NO REPORT', '-' if status is None else str(status), '-', '-', '-', '-', '-',
                       failure or f'no readable report ({type(error).__name__})']
    if status is not None and status != exit_code:
        passed = False
        why = f'the run exited {status}, the report says {exit_code}; ' + why
    if not passed and name in OPEN_REASONS and verdict == 'INCONCLUSIVE':
        why = f'{why}; {OPEN_REASONS[name]}'
    return passed, [name, verdict, str(exit_code if status is None else status), str(proved), str(differing),
                    str(undecided), unpaired, wall, why]


def table(args):
    rows = []
    passed = True
    try:
        planned = [line.rstrip('\n').split('\t') for line in open(f'{args.work}/plan/units.tsv')]
        core = open(f'{args.work}/plan/core.txt').read().strip()
    except OSError as error:
        planned, core = [], f'no plan ({error})'
    if not planned:
        passed = False
    wanted = set(args.units.split()) if args.units else None
    for fields in planned:
        name, port_change = fields[0], fields[5]
        if wanted is not None and name not in wanted:
            continue
        if port_change != '-':
            rows.append([name, 'PORTS DIFFER', '-', '-', '-', '-', '-', '-', port_change])
            passed = False
            continue
        ok, row = proof_row(name, args.work)
        passed = passed and ok
        rows.append(row)
    if wanted is not None:
        unknown = wanted - {fields[0] for fields in planned}
        for name in sorted(unknown):
            rows.append([name, 'NO UNIT', '-', '-', '-', '-', '-', '-', 'not instantiated by the core'])
            passed = False
        passed = False if wanted != {fields[0] for fields in planned} else passed

    header = ['unit', 'verdict', 'exit', 'proved', 'differing', 'undecided', 'unpaired', 'wall_s', 'reason']
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header) - 1)]
    lines = ['  '.join(cell.ljust(width) for cell, width in zip(row[:-1], widths)) + '  ' + row[-1]
             for row in [header] + rows]
    lines.append('')
    lines.append(f"core lines outside the units: {core}")
    if not core.startswith('same'):
        passed = False
    if wanted is not None:
        lines.append(f"units run: {' '.join(sorted(wanted))} of {len(planned)}; a partial run does not pass")
    lines.append('compare points are the reference\'s; unpaired counts registers without a partner where '
                 'the report gives them, - where it gives none')
    lines.append('release equivalence by units: ' + ('PASS' if passed else 'FAIL'))
    text = '\n'.join(line.rstrip() for line in lines) + '\n'
    with open(args.out, 'w') as out:
        out.write(text)
    print(text, end='')
    sys.exit(0 if passed else 1)


def listing(args):
    # one line per unit: name, module, parameters as -G words
    core = instances(args.core)
    seen = {}
    for item in core:
        sets = {tuple(sorted(other['parameters'].items())) for other in core if other['module'] == item['module']}
        name = unit_name(item['module'], item['parameters'], len(sets) > 1)
        seen.setdefault(name, (item['module'], ' '.join(f'-G {key}={value}'
                                                        for key, value in sorted(item['parameters'].items()))))
    for name, (module, words) in seen.items():
        print(f'{name}\t{module}\t{words}')


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest='command', required=True)
    planner = commands.add_parser('plan')
    planner.add_argument('--old-core', required=True)
    planner.add_argument('--new-core', required=True)
    planner.add_argument('--ports', required=True)
    planner.add_argument('--out', required=True)
    tabler = commands.add_parser('table')
    tabler.add_argument('--work', required=True)
    tabler.add_argument('--out', required=True)
    tabler.add_argument('--units', default='')
    lister = commands.add_parser('list')
    lister.add_argument('--core', required=True)
    args = parser.parse_args()
    if args.command == 'plan':
        plan(args)
    elif args.command == 'table':
        table(args)
    else:
        listing(args)


if __name__ == '__main__':
    main()
