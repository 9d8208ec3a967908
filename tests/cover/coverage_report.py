#!/usr/bin/env python3
import argparse
import os
import re
import sys

INSERT = re.compile(r'__vlCoverInsert\(&\(vlSymsp->__Vcoverage\[(\d+)\]\), first, "([^"]*)", (\d+), (\d+), '
                    r'"[^"]*", "([^"]*)", "([^"]*)", "([^"]*)"\);')
INCREMENT = re.compile(r'\+\+\(vlSymsp->__Vcoverage\[(\d+)\]\)')
RANGE = re.compile(r'^(\d+)(?:-(\d+))?$')
DATA_POINT = re.compile(r"^C '(.*)' (\d+)$")
ASSIGN = re.compile(r'^\s*assign\b')
FUNCTION = re.compile(r'^\s*function\b.*?(\w+)\s*\(')
ENDFUNCTION = re.compile(r'^\s*endfunction\b')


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


# CASE DATA
# Every case must have left a coverage file with at least one RTL point that
# was reached, so that a run that died before writing or wrote an empty file
# cannot pass through the merge unseen.
def check_case_data(paths, root):
    for path in paths:
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            raise ReportError(f'{path}: no coverage data')
        reached = 0
        with open(path, errors='replace') as data:
            header = data.readline().rstrip('\n')
            if header != '# SystemC::Coverage-3':
                raise ReportError(f'{path}: not a Verilator coverage file (first line "{header}")')
            for number, line in enumerate(data, 2):
                match = DATA_POINT.match(line.rstrip('\n'))
                if not match:
                    raise ReportError(f'{path}:{number}: unparsed coverage point')
                fields = dict(item.split('\x02', 1) for item in match.group(1).split('\x01') if '\x02' in item)
                if 'f' not in fields:
                    raise ReportError(f'{path}:{number}: coverage point without a file')
                if rtl_name(fields['f'], root) and int(match.group(2)) > 0:
                    reached += 1
        if reached == 0:
            raise ReportError(f'{path}: no RTL coverage point reached')


# LCOV FROM VERILATOR_COVERAGE
# The DA count of a line is the largest count of the points that name it.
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
                    counts[current][lineno] = max(counts[current].get(lineno, 0), count)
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
def read_points(model_dir, root):
    points = {}
    increments = set()
    for name in sorted(os.listdir(model_dir)):
        if not name.endswith('.cpp'):
            continue
        with open(os.path.join(model_dir, name)) as source:
            for line in source:
                increments.update(int(index) for index in INCREMENT.findall(line))
                if '__vlCoverInsert(' not in line or 'void' in line:
                    continue
                match = INSERT.search(line)
                if not match:
                    raise ReportError(f'{name}: unparsed coverage point "{line.strip()}"')
                index, path, first, _column, page, _kind, ranges = match.groups()
                if not page.startswith(('v_line/', 'v_branch/')):
                    raise ReportError(f'{name}: coverage point of another kind "{page}"')
                points[int(index)] = (rtl_name(path, root), expand_lines(int(first), ranges))
    if not points:
        raise ReportError(f'no coverage point in the model of {model_dir}')
    return points, increments


def read_inserts(model_dir, root):
    lines = {}
    points, _ = read_points(model_dir, root)
    for rtl, numbers in points.values():
        if rtl is not None:
            lines.setdefault(rtl, set()).update(numbers)
    return lines


# LINES WITHOUT AN INCREMENT
# Verilator keeps the counter of a line that it folds at elaboration (a
# function evaluated for a parameter, a case turned into a table), but the
# generated model never increments it. Such a line can only read 0.
def read_dead_lines(model_dir, root):
    points, increments = read_points(model_dir, root)
    if not increments:
        raise ReportError(f'no counter increment in the model of {model_dir}')
    live = {}
    for index, (rtl, numbers) in points.items():
        if rtl is None:
            continue
        for number in numbers:
            live[(rtl, number)] = live.get((rtl, number), False) or index in increments
    dead = {}
    for (rtl, number), counted in live.items():
        if not counted:
            dead.setdefault(rtl, set()).add(number)
    return dead


# REASONS FOR THE LINES THAT NO RUN CAN COUNT
# One group a line: file, then a function name or the quoted text of a source
# line, then the reason. Names and text rather than line numbers, so that an
# edit elsewhere in the file keeps the list valid.
REASON = re.compile(r'^(\S+)\s+(?:"([^"]+)"|(\w+))\s+(\S.*)$')


def read_uncountable(path, root):
    groups = []
    with open(path) as listing:
        for number, line in enumerate(listing, 1):
            text = line.strip()
            if not text or text.startswith('#'):
                continue
            match = REASON.match(text)
            if not match:
                raise ReportError(f'{path}:{number}: needs a file, a function or quoted line, and a reason')
            name, source_line, function, reason = match.groups()
            if not os.path.isfile(os.path.join(root, name)):
                raise ReportError(f'{path}:{number}: no file {name}')
            groups.append((name, function, source_line, reason, number))
    return groups


def function_span(text, function):
    first = None
    for number, line in enumerate(text, 1):
        start = FUNCTION.match(line)
        if start and start.group(1) == function and first is None:
            first = number
        elif first is not None and ENDFUNCTION.match(line):
            return set(range(first, number + 1))
    return set()


# PACKAGE FUNCTIONS
# Verilator keeps a counter for the first function of a package at most, so
# the body lines of the others have none in any build and are not in the
# figure. They are listed by name instead.
def package_functions(name, text, coverable):
    if not name.endswith('_pkg.sv'):
        return []
    functions = []
    current = None
    for number, line in enumerate(text, 1):
        start = FUNCTION.match(line)
        if start and current is None:
            current = (start.group(1), [])
        elif ENDFUNCTION.match(line) and current is not None:
            body = [line for line in current[1] if line not in coverable]
            if body:
                functions.append((current[0], body))
            current = None
        elif current is not None and line.strip() and not line.strip().startswith('//'):
            current[1].append(number)
    return functions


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
    parser.add_argument('--data', required=True, nargs='+', help='coverage file of each merged case')
    parser.add_argument('--check-data', action='store_true', help='only check the coverage files, before the merge')
    parser.add_argument('--info', help='merged lcov file from verilator_coverage --write-info')
    parser.add_argument('--lines-model', help='--Mdir of the unrun model of every RTL file')
    parser.add_argument('--tb-model', help='--Mdir of the coverage build of the testbench')
    parser.add_argument('--cases', nargs='+', help='case=status for each merged case')
    parser.add_argument('--uncountable', help='lines that no run can count, with reasons')
    parser.add_argument('--commit')
    parser.add_argument('--target', type=float)
    parser.add_argument('--worst', type=int, default=6)
    parser.add_argument('--root', default='.')
    parser.add_argument('--out')
    parser.add_argument('--details')
    args = parser.parse_args()

    root = os.path.abspath(args.root)
    try:
        check_case_data(args.data, root)
    except (OSError, ReportError) as error:
        print(f'coverage: {error}', file=sys.stderr)
        return 1
    if args.check_data:
        return 0
    for option in ('info', 'lines_model', 'tb_model', 'cases', 'uncountable', 'commit', 'target', 'out', 'details'):
        if getattr(args, option) is None:
            parser.error(f'--{option.replace("_", "-")} is needed for the report')

    failures = []
    try:
        if not args.commit.strip():
            raise ReportError('no commit given')
        if len(args.data) != len(args.cases):
            raise ReportError(f'{len(args.cases)} cases but {len(args.data)} coverage files')
        counts = read_info(args.info, root)
        model_lines = read_inserts(args.lines_model, root)
        dead_lines = read_dead_lines(args.tb_model, root)
        uncountable_reasons = read_uncountable(args.uncountable, root)
    except (OSError, ReportError) as error:
        print(f'coverage: {error}', file=sys.stderr)
        return 1

    rtl_files = sorted(os.path.join('rtl', name) for name in os.listdir(os.path.join(root, 'rtl'))
                       if name.endswith(('.sv', '.v', '.svh', '.vh')))
    for name in counts:
        if name not in rtl_files:
            failures.append(f'{name} has coverage data but is not in rtl/')

    # PER FILE
    # A line of the unrun model that the testbench build has no counter for
    # counts as missed, whatever the reason.
    rows = {}
    for name in rtl_files:
        measured = counts.get(name, {})
        lines = dict(measured)
        for line in model_lines.get(name, ()):
            lines.setdefault(line, 0)
        no_counter = set(lines) - set(measured)
        if measured:
            source = 'testbench'
        elif lines:
            source = 'not reached'
        else:
            source = 'no statements'
        with open(os.path.join(root, name), errors='replace') as source_file:
            text = source_file.read().splitlines()
        assigns = sum(1 for number, line in enumerate(text, 1) if ASSIGN.match(line) and number not in lines)
        covered = sum(1 for count in lines.values() if count > 0)
        missed = sorted(line for line, count in lines.items() if count == 0)
        dead = dead_lines.get(name, set())
        counted_dead = sorted(line for line in dead if lines.get(line, 0) > 0)
        if counted_dead:
            failures.append(f'{name} {line_ranges(counted_dead)}: counted although the model has no increment '
                            f'for them, so the increments were not all recognised')
        uncountable = (no_counter | dead) & set(missed)
        rows[name] = dict(covered=covered, lines=len(lines), missed=missed, source=source,
                          no_counter=no_counter, uncountable=uncountable, assigns=assigns, text=text, reasons={},
                          functions=package_functions(name, text, set(lines)))

    # REASONS
    # Every listed function must hold lines that no run can count, and every
    # such line needs a listed reason.
    for name, function, source_line, reason, number in uncountable_reasons:
        row = rows.get(name)
        if row is None:
            failures.append(f'uncountable list line {number}: {name} is not an RTL file')
            continue
        if function:
            span = function_span(row['text'], function)
            label = function
        else:
            span = {line for line, text in enumerate(row['text'], 1) if text.strip() == source_line}
            label = f'"{source_line}"'
        if not span:
            failures.append(f'uncountable list line {number}: no {label} in {name}')
            continue
        lines = span & row['uncountable']
        if not lines:
            failures.append(f'uncountable list line {number}: {name} {label} has no line that no run can count')
        for line in lines:
            row['reasons'][line] = f'{label}: {reason}'
    for name, row in rows.items():
        unexplained = row['uncountable'] - set(row['reasons'])
        if unexplained:
            failures.append(f'{name} {line_ranges(unexplained)}: no run can count these lines and '
                            f'{args.uncountable} gives no reason')

    # REPORT
    covered_total = sum(row['covered'] for row in rows.values())
    lines_total = sum(row['lines'] for row in rows.values())
    uncountable_total = sum(len(row['uncountable']) for row in rows.values())
    assigns_total = sum(row['assigns'] for row in rows.values())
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
    report.append(f'{"file":<28} {"covered":>8} {"lines":>7} {"percent":>8} {"no run":>7} {"assign":>7}  note')
    order = sorted(rows.items(), key=lambda item: (item[1]['lines'] == 0, percent(item[1]['covered'], item[1]['lines']),
                                                   item[0]))
    for name, row in order:
        note = '' if row['source'] == 'testbench' else row['source']
        figure = f'{percent(row["covered"], row["lines"]):>7.1f}%' if row['lines'] else f'{"-":>8}'
        report.append(f'{name:<28} {row["covered"]:>8} {row["lines"]:>7} {figure} {len(row["uncountable"]):>7} '
                      f'{row["assigns"]:>7}  {note}'.rstrip())
    report.append(f'{"total":<28} {covered_total:>8} {lines_total:>7} {total:>7.1f}% {uncountable_total:>7} '
                  f'{assigns_total:>7}')
    report.append('')
    countable = lines_total - uncountable_total
    report.append(f'no run: {uncountable_total} missed lines that no run can count, kept in the figure '
                  f'({percent(covered_total, countable):.1f}% of the other {countable} lines)')
    report.append(f'assign: {assigns_total} continuous assignment lines, which Verilator line coverage does not '
                  f'count and which are not in the figure')
    for name, row in rows.items():
        for function, body in row['functions']:
            report.append(f'package function without a counter, not in the figure: {name} {function} '
                          f'({len(body)} lines, {line_ranges(body)})')
    report.append('')

    worst = sorted((item for item in rows.items() if item[1]['missed']),
                   key=lambda item: (percent(item[1]['covered'], item[1]['lines']), -len(item[1]['missed'])))
    report.append(f'Uncovered lines of the {min(args.worst, len(worst))} worst files')
    for name, row in worst[:args.worst]:
        report.append(f'{name}: {line_ranges(row["missed"])}')
    report.append('')
    report.append('Lines that no run can count')
    for name, row in rows.items():
        groups = {}
        for line in row['uncountable']:
            groups.setdefault(row['reasons'].get(line, 'no reason given'), set()).add(line)
        for reason, lines in sorted(groups.items(), key=lambda item: min(item[1])):
            report.append(f'{name} {line_ranges(lines)} ({len(lines)}) {reason}')
    report.append('')
    report.append('result: ' + ('FAIL, ' + '; '.join(failures) if failures else 'PASS'))

    details = []
    for name, row in rows.items():
        if not row['missed']:
            continue
        details.append(f'{name} ({len(row["missed"])} of {row["lines"]} lines uncovered)')
        for line in row['missed']:
            text = row['text'][line - 1] if line <= len(row['text']) else ''
            mark = 'U' if line in row['uncountable'] else ' '
            details.append(f'{line:>6} {mark}: {text}')
        details.append('')

    with open(args.out, 'w') as out:
        out.write('\n'.join(report) + '\n')
    with open(args.details, 'w') as out:
        out.write('U: no run can count the line\n\n' + '\n'.join(details) + '\n')
    print('\n'.join(report))
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
