#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys
import tempfile

UNCOUNTABLE = 'tests/cover/uncountable.txt'


def run_report(cover_build, cases, extra=()):
    command = ['make', '--no-print-directory', 'coverage-report', f'COVER_BUILD={cover_build}',
               f'COVER_CASES={" ".join(cases)}', 'COVER_COMMIT=selftest', *extra]
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    return result.returncode, result.stdout


# COPY OF THE RESULTS
# Each fault is planted in a copy of the case folders, so the real results
# stay as they are. The two models are large and only read, so they are
# linked.
def copy_results(source, target, cases, copy_model=False):
    os.makedirs(os.path.join(target, 'cases'))
    for case in cases:
        shutil.copytree(os.path.join(source, 'cases', case), os.path.join(target, 'cases', case))
    os.symlink(os.path.abspath(os.path.join(source, 'lines')), os.path.join(target, 'lines'))
    if not copy_model:
        os.symlink(os.path.abspath(os.path.join(source, 'verilator')), os.path.join(target, 'verilator'))
        return
    model = os.path.join(source, 'verilator', 'obj')
    os.makedirs(os.path.join(target, 'verilator', 'obj'))
    for name in os.listdir(model):
        if name.endswith('.cpp'):
            shutil.copy(os.path.join(model, name), os.path.join(target, 'verilator', 'obj', name))


def main():
    parser = argparse.ArgumentParser(description='Planted faults in the inputs of the coverage report.')
    parser.add_argument('--cover-build', required=True, help='COVER_BUILD of a finished make coverage')
    parser.add_argument('--cases', required=True, nargs='+')
    args = parser.parse_args()

    source = os.path.abspath(args.cover_build)
    cases = args.cases
    for case in cases:
        if not os.path.isfile(os.path.join(source, 'cases', case, 'coverage.dat')):
            print(f'coverage selftest: {case} has no coverage data in {source}, run make coverage first')
            return 1
    if not os.path.isfile(os.path.join(source, 'lines', 'stamp')):
        print(f'coverage selftest: no line model in {source}, run make coverage first')
        return 1
    if len(cases) < 2:
        print('coverage selftest: needs at least two cases')
        return 1

    first, second = cases[0], cases[1]

    def no_data(folder):
        os.remove(os.path.join(folder, 'cases', second, 'coverage.dat'))

    def empty_data(folder):
        open(os.path.join(folder, 'cases', second, 'coverage.dat'), 'w').close()

    def header_only(folder):
        with open(os.path.join(folder, 'cases', second, 'coverage.dat'), 'w') as data:
            data.write('# SystemC::Coverage-3\n')

    def no_status(folder):
        os.remove(os.path.join(folder, 'cases', second, 'status'))

    def failed_case(folder):
        with open(os.path.join(folder, 'cases', first, 'status'), 'w') as status:
            status.write('1\n')

    def garbled_data(folder):
        with open(os.path.join(folder, 'cases', second, 'coverage.dat'), 'a') as data:
            data.write('C truncated\n')

    def hidden_increments(folder):
        # The increments of select_side's counters take another form, which
        # the report must not read as counters that are never raised
        model = os.path.join(folder, 'verilator', 'obj')
        indices = set()
        for name in os.listdir(model):
            with open(os.path.join(model, name)) as source:
                for line in source:
                    match = re.search(r'__Vcoverage\[(\d+)\]\), first, "rtl/select_side.sv"', line)
                    if match:
                        indices.add(match.group(1))
        for name in os.listdir(model):
            path = os.path.join(model, name)
            with open(path) as source:
                text = source.read()
            for index in indices:
                text = text.replace(f'++(vlSymsp->__Vcoverage[{index}]);', f'vlSymsp->__Vcoverage[{index}] += 1;')
            with open(path, 'w') as source:
                source.write(text)

    def reasons(text):
        def plant(folder):
            with open(os.path.join(folder, 'uncountable.txt'), 'w') as listing:
                listing.write(text)
        return plant

    with open(UNCOUNTABLE) as listing:
        kept = listing.read()
    # select_side's function runs in every crossing and is counted
    counted_function = reasons(kept + 'rtl/select_side.sv better planted reason\n')
    missing_function = reasons(kept + 'rtl/select_side.sv no_such_function planted reason\n')
    no_reasons = reasons('')

    plants = [
        ('coverage file of one case removed', no_data, [], 'left no coverage data'),
        ('coverage file of one case empty', empty_data, [], 'left no coverage data'),
        ('coverage file of one case without a point', header_only, [], 'no RTL coverage point reached'),
        ('coverage file of one case with an unparsed line', garbled_data, [], 'unparsed coverage point'),
        ('exit status of one case removed', no_status, [], 'left no exit status'),
        ('one case failed', failed_case, [], 'failing cases'),
        ('target above the figure', None, ['COVER_TARGET=100.1'], 'is below the target'),
        ('reason for a function whose lines are counted', counted_function, ['COVER_UNCOUNTABLE={folder}/uncountable.txt'],
         'has no line that no run can count'),
        ('reason for a function that does not exist', missing_function, ['COVER_UNCOUNTABLE={folder}/uncountable.txt'],
         'no no_such_function in'),
        ('lines that no run can count without a reason', no_reasons, ['COVER_UNCOUNTABLE={folder}/uncountable.txt'],
         'gives no reason'),
        ('counter increments in a form the report does not read', hidden_increments, [],
         'increments were not all recognised'),
    ]
    listed = (counted_function, missing_function, no_reasons)

    # The unplanted copy must give the same result line as the results themselves
    with tempfile.TemporaryDirectory(prefix='cover_selftest_') as folder:
        copy_results(source, os.path.join(folder, 'cover'), cases)
        status, output = run_report(os.path.join(folder, 'cover'), cases)
    result = [line for line in output.splitlines() if line.startswith('result: ')]
    if len(result) != 1:
        print(f'coverage selftest: the report of the unplanted copy gives no result line (exit {status})')
        print('\n'.join('    ' + line for line in output.splitlines()[-8:]))
        return 1
    print(f'unplanted copy: exit {status}, {result[0]}')

    caught = 0
    for name, plant, extra, expected in plants:
        with tempfile.TemporaryDirectory(prefix='cover_selftest_') as folder:
            copy_results(source, os.path.join(folder, 'cover'), cases, plant is hidden_increments)
            if plant:
                plant(folder if plant in listed else os.path.join(folder, 'cover'))
            status, output = run_report(os.path.join(folder, 'cover'), cases,
                                        [item.format(folder=folder) for item in extra])
        if status != 0 and expected in output:
            caught += 1
            print(f'caught: {name} (exit {status}, "{expected}")')
        else:
            print(f'NOT CAUGHT: {name} (exit {status})')
            print('\n'.join('    ' + line for line in output.splitlines()[-8:]))

    print(f'{caught} of {len(plants)} planted faults caught')
    return 0 if caught == len(plants) else 1


if __name__ == '__main__':
    sys.exit(main())
