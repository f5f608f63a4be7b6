#!/usr/bin/env python3
"""Sets one port's worst hold path, as several timing sessions read it, side by side.

Each session is a prefix written by scripts/path_reading.tcl: PREFIX.path.txt
(the timer's path report), PREFIX.arcs.tsv (every Liberty arc between the pins
of each cell on the path, underated, with its condition) and PREFIX.dcalc.N.txt
(the delay calculation of cell N). For each cell the table gives, in each
session, the input slew, the load, the path's delay, the arc that the early
path takes (the smallest of that transition's arcs; equal arcs are all named)
and any term that a timer adds to the table value. The last session is the
reference; a delay that differs from its own by 0.0005 ns or more is marked.

    path_reading.py --corner slow --port cfg_in_valid --label A --label B \
        --case func PREFIX_A PREFIX_B [--case shift ...] -o OUT.rst

Every session must read the same path through the same pins, and every line
of a report must be understood: anything else stops with an error.
"""
import argparse
import csv
import os
import re
import subprocess
import sys

EDGE = {'^': 'rise', 'v': 'fall'}
PIN_LINE = re.compile(r'^(?P<nums>(?:\s*-?\d+\.\d+)+)\s+(?P<edge>[\^v])\s+(?P<pin>\S+)\s+\((?P<cell>[^)]+)\)$')
TIME_LINE = re.compile(r'^\s*(?:-?\d+\.\d+\s+)*-?\d+\.\d+\s+(?:[\^v]\s+)?(?P<what>[a-z].*)$')
SLACK_LINE = re.compile(r'^\s*(?P<slack>-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)$')
JOINT = re.compile(r'^Inputs that switch together: delay (?P<delay>-?\d+\.\d+), slew (?P<slew>-?\d+\.\d+)$')
ARC_LINE = re.compile(r'^(?P<from>\S+) (?P<fe>[\^v]) -> (?P<to>\S+) (?P<te>[\^v])$')
TOLERANCE = 0.0005


def fail(message):
    sys.exit(f'path_reading.py: {message}')


def read_path(prefix):
    """Pins of the data path, the slack and the capture clock's terms."""
    name = prefix + '.path.txt'
    if not os.path.isfile(name):
        fail(f'missing {name}')
    lines = open(name).read().splitlines()
    header = [i for i, line in enumerate(lines) if line.strip().endswith('Description')]
    if len(header) != 1:
        fail(f'{name}: no single path header')
    columns = lines[header[0]].split()[:-1]
    if columns != ['Cap', 'Slew', 'Delay', 'Time']:
        fail(f'{name}: columns {columns}, expected Cap Slew Delay Time')
    pins = []
    slack = None
    hold = None
    in_data = True
    for line in lines[header[0] + 2:]:
        if not line.strip() or set(line.strip()) == {'-'}:
            continue
        match = SLACK_LINE.match(line)
        if match:
            slack = float(match['slack'])
            break
        if 'data arrival time' in line:
            in_data = False
            continue
        match = PIN_LINE.match(line)
        if match:
            nums = [float(x) for x in match['nums'].split()]
            if len(nums) == 4:
                cap, slew, delay, time = nums
            elif len(nums) == 3:
                cap, (slew, delay, time) = None, nums
            elif len(nums) == 1:
                cap, slew, delay, time = None, None, None, nums[0]
            else:
                fail(f'{name}: cannot read "{line}"')
            if in_data:
                pins.append(dict(pin=match['pin'], cell=match['cell'], edge=EDGE[match['edge']],
                                 cap=cap, slew=slew, delay=delay, time=time))
            continue
        match = TIME_LINE.match(line)
        if match:
            what = match['what']
            if what.startswith('library hold time'):
                hold = float(line.split()[0])
            elif what.startswith(('clock ', 'input external delay', 'data required time', 'output external delay',
                                  'library setup time')) or what == 'clock reconvergence pessimism' \
                    or what == 'clock uncertainty':
                pass
            else:
                fail(f'{name}: cannot read "{line}"')
            continue
        fail(f'{name}: cannot read "{line}"')
    if slack is None or not pins:
        fail(f'{name}: no slack or no data path')
    return pins, slack, hold


def read_arcs(prefix):
    name = prefix + '.arcs.tsv'
    if not os.path.isfile(name):
        fail(f'missing {name}')
    with open(name) as handle:
        rows = list(csv.DictReader(handle, delimiter='\t'))
    if not rows:
        fail(f'{name}: no arcs')
    return rows


def read_joint(prefix, stage, from_pin, from_edge, to_pin, to_edge):
    """The router's term for inputs that switch together, per arc of this transition."""
    name = f'{prefix}.dcalc.{stage}.txt'
    if not os.path.isfile(name):
        fail(f'missing {name}')
    terms = []
    sections = 0
    current = None
    for line in open(name).read().splitlines():
        match = ARC_LINE.match(line.strip())
        if match:
            current = (match['from'], EDGE[match['fe']], match['to'], EDGE[match['te']])
            if current == (from_pin, from_edge, to_pin, to_edge):
                sections += 1
            continue
        match = JOINT.match(line.strip())
        if match and current == (from_pin, from_edge, to_pin, to_edge):
            terms.append(float(match['delay']))
    if sections == 0:
        fail(f'{name}: no delay calculation of {from_pin} {from_edge} -> {to_pin} {to_edge}')
    return sorted(set(terms))


def stages(label, prefix):
    pins, slack, hold = read_path(prefix)
    arcs = read_arcs(prefix)
    by_stage = {}
    for row in arcs:
        by_stage.setdefault(int(row['stage']), []).append(row)
    result = []
    number = 0
    for before, after in zip(pins, pins[1:]):
        if '/' not in before['pin'] or '/' not in after['pin']:
            continue
        instance, from_pin = before['pin'].rsplit('/', 1)
        other, to_pin = after['pin'].rsplit('/', 1)
        if instance != other:
            continue
        number += 1
        rows = [r for r in by_stage.get(number, []) if r['instance'] == instance and r['from'] == from_pin
                and r['to'] == to_pin and r['from_edge'] == before['edge'] and r['to_edge'] == after['edge']]
        if not rows:
            fail(f'{prefix}: no arc of {instance} {from_pin} {before["edge"]} -> {to_pin} {after["edge"]}')
        smallest = min(float(r['early_delay']) for r in rows)
        taken = [r['condition'] for r in rows if float(r['early_delay']) - smallest < 0.00005]
        result.append(dict(instance=instance, cell=after['cell'], arc=f'{from_pin} {before["edge"]} -> {to_pin} {after["edge"]}',
                           slew=before['slew'], load=after['cap'], delay=after['delay'], out_slew=after['slew'],
                           taken=taken, arcs=[(r['condition'], float(r['early_delay'])) for r in rows],
                           joint=read_joint(prefix, number, from_pin, before['edge'], to_pin, after['edge'])))
    if number != len(by_stage):
        fail(f'{prefix}: {number} cells on the reported path, {len(by_stage)} in the arc file')
    return dict(label=label, stages=result, slack=slack, hold=hold, arrival=pins[-1]['time'])


def table(headers, rows):
    widths = [max(len(h), *(len(r[i]) for r in rows)) for i, h in enumerate(headers)]
    rule = '  '.join('=' * w for w in widths)
    out = [rule, '  '.join(h.ljust(w) for h, w in zip(headers, widths)).rstrip(), rule]
    for row in rows:
        out.append('  '.join(c.ljust(w) for c, w in zip(row, widths)).rstrip())
    out.append(rule)
    return out


def provenance(command):
    try:
        head = subprocess.run(['git', 'rev-parse', '--short', 'HEAD'], capture_output=True, text=True,
                              check=True).stdout.strip()
        changes = subprocess.run(['git', 'status', '--porcelain', '--untracked-files=no'], capture_output=True,
                                 text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        return f'made by {command}, commit unknown'
    changed = ', '.join(line.split(maxsplit=1)[1] for line in changes.splitlines())
    return f'made by {command} on commit {head}' + (f' with changes to {changed}' if changed else '')


def case(mode, corner, port, labels, prefixes):
    sessions = [stages(label, prefix) for label, prefix in zip(labels, prefixes)]
    reference = sessions[-1]
    names = [[s['instance'] for s in session['stages']] for session in sessions]
    if any(n != names[-1] for n in names):
        fail(f'{mode}: the sessions read different paths: ' + ' | '.join(' '.join(n) for n in names))

    title = f'Mode {mode}, {corner} corner: worst hold path from ``{port}``'
    lines = [title, '~' * len(title), '']
    summary = []
    for session in sessions:
        summary.append([session['label'], f'{session["arrival"]:.4f}', f'{session["hold"]:+.4f}',
                        f'{session["slack"]:+.4f}', f'{session["slack"] - reference["slack"]:+.4f}'])
    lines += table(['session', 'data arrival (ns)', 'library hold (ns)', 'slack (ns)', 'against last'], summary)
    lines.append('')
    rows = []
    marked = []
    for index, stage in enumerate(reference['stages']):
        for session in sessions:
            own = session['stages'][index]
            differs = abs(own['delay'] - stage['delay']) >= TOLERANCE
            if differs:
                marked.append(f'``{stage["instance"]}`` ({session["label"]})')
            arcs = ', '.join(own['taken'])
            if len(own['taken']) > 1:
                arcs += ' (equal)'
            joint = ', '.join(f'{t:+.4f}' for t in own['joint']) or '-'
            rows.append([f'``{stage["instance"]}``', stage['cell'], stage['arc'], session['label'],
                         f'{own["slew"]:.4f}', f'{own["load"]:.4f}', f'{own["delay"]:.4f}',
                         f'{own["delay"] - stage["delay"]:+.4f}', arcs, joint, 'differs' if differs else '-'])
    lines += table(['cell', 'Liberty cell', 'arc', 'session', 'input slew (ns)', 'load (pF)', 'delay (ns)',
                    'against last', 'arc taken (condition)', 'router term (ns)', 'delay'], rows)
    lines.append('')
    lines.append(f'Delays that differ from the {reference["label"]}\'s by 0.0005 ns or more: '
                 + (', '.join(marked) if marked else 'none') + '.')
    lines.append('')
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__.split('\n')[0])
    parser.add_argument('--corner', required=True)
    parser.add_argument('--port', required=True)
    parser.add_argument('--label', action='append', required=True, help='a session, in the order of the prefixes')
    parser.add_argument('--case', nargs='+', action='append', required=True, metavar='MODE PREFIX',
                        help='a mode and one prefix a session')
    parser.add_argument('--command', default='scripts/path_reading.py', help='the command named in the header')
    parser.add_argument('-o', '--out', required=True)
    args = parser.parse_args()
    if len(args.label) < 2:
        fail('give at least two sessions')
    if os.path.exists(args.out):
        os.remove(args.out)
    lines = [f'.. generated by scripts/path_reading.py from the sessions of scripts/path_reading.tcl',
             f'.. {provenance(args.command)}', '']
    for entry in args.case:
        if len(entry) != len(args.label) + 1:
            fail(f'case {entry[0]}: {len(entry) - 1} prefixes for {len(args.label)} sessions')
        lines += case(entry[0], args.corner, args.port, args.label, entry[1:])
    with open(args.out, 'w') as handle:
        handle.write('\n'.join(lines))
    print('\n'.join(lines))


if __name__ == '__main__':
    main()
