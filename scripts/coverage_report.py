#!/usr/bin/env python3
import argparse
import os
import re
import sys

INSERT = re.compile(r'__vlCoverInsert\(&\(vlSymsp->__Vcoverage\[\d+\]\), first, "([^"]*)", (\d+), (\d+), '
                    r'"[^"]*", "([^"]*)", "([^"]*)", "([^"]*)"\);')
RANGE = re.compile(r'^(\d+)(?:-(\d+))?$')


class ReportError(Exception):
    pass


def rtl_name(path, root):
    name = os.path.relpath(os.path.normpath(os.path.join(root, path)), root)
    return name if name.startswith('rtl' + os.sep) else None


def expand_lines(first, ranges):
    lines = {first}
    for part in filter(None, ranges.split(',')):
        match = RANGE.match(part)
        if not match:
            raise ReportError(f'unparsed line range "{part}"')
        low = int(match.group(1))
        high = int(match.group(2) or low)
        lines.update(range(low, high + 1))
    return lines


# LCOV FROM VERILATOR_COVERAGE
def read_info(path, root):
    counts = {}
    current = None
    with open(path) as info:
        for number, line in enumerate(info, 1):
            line = line.rstrip('\n')
            if line.startswith('SF:'):
                current = rtl_name(line[3:], root)
                if current is not None:
                    counts.setdefault(current, {})
            elif line.startswith('DA:'):
                fields = line[3:].split(',')
                if len(fields) < 2 or not fields[0].isdigit() or not fields[1].isdigit():
                    raise ReportError(f'{path}:{number}: unparsed line "{line}"')
                if current is not None:
                    lineno, count = int(fields[0]), int(fields[1])
                    counts[current][lineno] = counts[current].get(lineno, 0) + count
            elif line == 'end_of_record':
                current = None
            elif line.startswith(('TN:', 'BRDA:', 'BRF:', 'BRH:', 'LF:', 'LH:', 'FN:', 'FNDA:', 'FNF:', 'FNH:')):
                continue
            elif line.strip():
                raise ReportError(f'{path}:{number}: unparsed line "{line}"')
    return counts


# COVERABLE LINES OF THE WHOLE RTL
# A model of every RTL file, built with line coverage but never run, gives the
# lines of the files that the testbench does not reach at all.
def read_inserts(model_dir, root):
    lines = {}
    found = 0
    for name in sorted(os.listdir(model_dir)):
        if not name.endswith('.cpp'):
            continue
        with open(os.path.join(model_dir, name)) as source:
            for line in source:
                if '__vlCoverInsert(' not in line or 'void' in line:
                    continue
                match = INSERT.search(line)
                if not match:
                    raise ReportError(f'{name}: unparsed coverage point "{line.strip()}"')
                found += 1
                path, first, _column, page, _kind, ranges = match.groups()
                if not page.startswith(('v_line/', 'v_branch/')):
                    raise ReportError(f'{name}: coverage point of another kind "{page}"')
                rtl = rtl_name(path, root)
                if rtl is not None:
                    lines.setdefault(rtl, set()).update(expand_lines(int(first), ranges))
    if found == 0:
        raise ReportError(f'no coverage point in the model of {model_dir}')
    return lines


def line_ranges(lines):
    spans = []
    for line in sorted(lines):
        if spans and line == spans[-1][1] + 1:
            spans[-1][1] = line
        else:
            spans.append([line, line])
    return ', '.join(str(a) if a == b else f'{a}-{b}' for a, b in spans)


def percent(covered, total):
    return 100.0 * covered / total if total else 0.0


def main():
    parser = argparse.ArgumentParser(description='Line coverage of the RTL by the top-level testbench.')
    parser.add_argument('--info', required=True, help='merged lcov file from verilator_coverage --write-info')
    parser.add_argument('--lines-model', required=True, help='--Mdir of the unrun model of every RTL file')
    parser.add_argument('--cases', required=True, nargs='+', help='case=status for each merged case')
    parser.add_argument('--commit', required=True)
    parser.add_argument('--target', type=float, required=True)
    parser.add_argument('--worst', type=int, default=6)
    parser.add_argument('--root', default='.')
    parser.add_argument('--out', required=True)
    parser.add_argument('--details', required=True)
    args = parser.parse_args()

    root = os.path.abspath(args.root)
    failures = []
    try:
        if not args.commit.strip():
            raise ReportError('no commit given')
        counts = read_info(args.info, root)
        model_lines = read_inserts(args.lines_model, root)
    except (OSError, ReportError) as error:
        print(f'coverage: {error}', file=sys.stderr)
        return 1

    rtl_files = sorted(os.path.join('rtl', name) for name in os.listdir(os.path.join(root, 'rtl'))
                       if name.endswith(('.sv', '.v', '.svh', '.vh')))
    for name in counts:
        if name not in rtl_files:
            failures.append(f'{name} has coverage data but is not in rtl/')

    # PER FILE
    rows = []
    for name in rtl_files:
        if counts.get(name):
            lines = counts[name]
            source = 'testbench'
        elif model_lines.get(name):
            lines = {line: 0 for line in model_lines[name]}
            source = 'not reached'
        else:
            lines = {}
            source = 'no statements'
        covered = sum(1 for count in lines.values() if count > 0)
        missed = sorted(line for line, count in lines.items() if count == 0)
        rows.append((name, covered, len(lines), missed, source))

    # REPORT
    covered_total = sum(row[1] for row in rows)
    lines_total = sum(row[2] for row in rows)
    total = percent(covered_total, lines_total)
    bad_cases = [case for case in args.cases if not case.endswith('=0')]
    if lines_total == 0:
        failures.append('no coverable RTL line found')
    if bad_cases:
        failures.append('failing cases: ' + ', '.join(case.split('=')[0] for case in bad_cases))
    if total < args.target:
        failures.append(f'line coverage {total:.1f}% is below the target of {args.target:.1f}%')

    report = []
    report.append('Line coverage of the RTL by the top-level testbench')
    report.append(f'commit: {args.commit}')
    report.append('cases merged (exit status): ' + ', '.join(case.replace('=', ' ') for case in args.cases))
    report.append(f'target: {args.target:.1f}% of the lines of rtl/')
    report.append('')
    report.append(f'{"file":<28} {"covered":>8} {"lines":>7} {"percent":>8}  note')
    for name, covered, lines, missed, source in sorted(rows, key=lambda row: (row[2] == 0, percent(row[1], row[2]), row[0])):
        note = '' if source == 'testbench' else source
        figure = f'{percent(covered, lines):>7.1f}%' if lines else f'{"-":>8}'
        report.append(f'{name:<28} {covered:>8} {lines:>7} {figure}  {note}'.rstrip())
    report.append(f'{"total":<28} {covered_total:>8} {lines_total:>7} {total:>7.1f}%')
    report.append('')

    worst = sorted((row for row in rows if row[3]), key=lambda row: (percent(row[1], row[2]), -len(row[3])))
    report.append(f'Uncovered lines of the {min(args.worst, len(worst))} worst files')
    for name, covered, lines, missed, source in worst[:args.worst]:
        report.append(f'{name}: {line_ranges(missed)}')
    report.append('')
    report.append('result: ' + ('FAIL, ' + '; '.join(failures) if failures else 'PASS'))

    details = []
    for name, covered, lines, missed, source in rows:
        if not missed:
            continue
        with open(os.path.join(root, name), errors='replace') as source_file:
            text = source_file.read().splitlines()
        details.append(f'{name} ({len(missed)} of {lines} lines uncovered)')
        for line in missed:
            details.append(f'{line:>6}: {text[line - 1] if line <= len(text) else ""}')
        details.append('')

    with open(args.out, 'w') as out:
        out.write('\n'.join(report) + '\n')
    with open(args.details, 'w') as out:
        out.write('\n'.join(details) + '\n')
    print('\n'.join(report))
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
