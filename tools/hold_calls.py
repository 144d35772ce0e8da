#!/usr/bin/env python3
# ============================================================================
# hold_calls.py   Hold repair of each laypnr call from the stage logs
# ============================================================================

import re
import sys

MODE_MARKERS = [
    (re.compile(r'^(shift mode|global route, shift mode|routed, shift mode)$'), 'shift'),
    (re.compile(r'^(global route, before repair|routed, before the ECO)$'), 'func'),
]
FOUND = re.compile(r'RSZ-0046\] Found (\d+) endpoints with hold violations')
NONE = re.compile(r'RSZ-0033\] No hold violations found')
INSERTED = re.compile(r'RSZ-0032\] Inserted (\d+) hold buffers')
RESIZED = re.compile(r'RSZ-0132\] Resized (\d+) instances')
SETUP = re.compile(r'RSZ-00(94|99)\]|^\s+Iter\s+\| Removed')
DONE = re.compile(r'LPN-0001\] repair_timing:')
PADS = re.compile(r'^input hold: (\d+) buffers on the csi_tdata inputs')
OWN = re.compile(r'^hold repair\s+(\S+)\s+(\S+)\s+margin\s+([-0-9.]+) ps\s+worst\s+([-0-9.]+) ps')


def calls(path, stage):
    mode = 'func'
    call = None
    rows = []
    with open(path) as lines:
        for line in lines:
            line = line.rstrip('\n')
            for pattern, name in MODE_MARKERS:
                if pattern.match(line):
                    mode = name
            if call is None:
                call = {'stage': stage, 'mode': mode, 'kind': 'hold', 'ends': None,
                        'buffers': 0, 'resized': 0, 'margin': '', 'worst': ''}
            if SETUP.search(line):
                call['kind'] = 'setup'
            match = FOUND.search(line)
            if match:
                call['ends'] = int(match.group(1))
            if NONE.search(line):
                call['ends'] = 0
            match = INSERTED.search(line)
            if match:
                call['buffers'] += int(match.group(1))
            match = RESIZED.search(line)
            if match:
                call['resized'] += int(match.group(1))
            if DONE.search(line):
                call['mode'] = mode
                if call['ends'] is not None:
                    rows.append(call)
                call = None
                continue
            match = PADS.match(line)
            if match:
                rows.append({'stage': stage, 'mode': mode, 'kind': 'csi', 'ends': 0,
                             'buffers': int(match.group(1)), 'resized': 0, 'margin': '',
                             'worst': ''})
                continue
            match = OWN.match(line)
            if match:
                own_stage, own_mode, margin, worst = match.groups()
                last = rows[-1] if rows and rows[-1]['kind'] == 'hold' and not rows[-1]['margin'] else None
                if last is None or float(worst) >= float(margin):
                    rows.append({'stage': stage, 'mode': own_mode, 'kind': 'hold', 'ends': 0,
                                 'buffers': 0, 'resized': 0, 'margin': margin, 'worst': worst,
                                 'skipped': True})
                else:
                    last['margin'], last['worst'], last['mode'] = margin, worst, own_mode
                call = None
    return rows


def main():
    print('%-6s %-6s %-6s %7s %8s %6s %8s %8s' % (
        'stage', 'call', 'mode', 'margin', 'worst', 'ends', 'buffers', 'resized'))
    total = 0
    for argument in sys.argv[1:]:
        stage, path = argument.split('=', 1)
        for row in calls(path, stage):
            kind = 'skip' if row.get('skipped') else row['kind']
            print('%-6s %-6s %-6s %7s %8s %6d %8d %8d' % (
                row['stage'], kind, row['mode'], row['margin'], row['worst'],
                row['ends'], row['buffers'], row['resized']))
            total += row['buffers']
    print('hold buffers inserted in all calls, CSI pads included: %d' % total)


if __name__ == '__main__':
    main()
