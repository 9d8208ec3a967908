import argparse
import os
import sys
import unittest

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
sys.path.insert(0, os.path.dirname(HERE))

from handcheck import FLIP_VARIABLE  # noqa: E402


def test_ids(suite):
    for item in suite:
        if isinstance(item, unittest.TestSuite):
            yield from test_ids(item)
        else:
            yield item


def discover(pattern):
    return unittest.defaultTestLoader.discover(HERE, pattern=pattern, top_level_dir=HERE)


def run_all(pattern, verbosity):
    suite = discover(pattern)
    result = unittest.TextTestRunner(verbosity=verbosity, stream=sys.stdout).run(suite)
    failed = len(result.failures) + len(result.errors)
    passed = result.testsRun - failed - len(result.skipped)
    print(f"{passed} passed, {failed + len(result.skipped)} failed")
    return 0 if result.testsRun and not failed and not result.skipped else 1


def flip_each(pattern):
    """Run every test once with its first hand-written value perturbed; each must fail."""
    tests = list(test_ids(discover(pattern)))
    caught, missed = 0, []
    for test in tests:
        os.environ[FLIP_VARIABLE] = test.id()
        single = unittest.defaultTestLoader.loadTestsFromName(test.id())
        result = unittest.TextTestRunner(stream=open(os.devnull, "w")).run(single)
        if result.failures or result.errors:
            caught += 1
        else:
            missed.append(test.id())
    del os.environ[FLIP_VARIABLE]
    for name in missed:
        print(f"passed with a wrong expectation: {name}")
    print(f"{caught} passed, {len(missed)} failed (each test run once with a wrong expectation)")
    return 0 if tests and not missed else 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pattern", default="test_*.py")
    parser.add_argument("--flip-each", action="store_true")
    parser.add_argument("-v", "--verbose", action="store_true")
    args = parser.parse_args()
    if args.flip_each:
        return flip_each(args.pattern)
    return run_all(args.pattern, 2 if args.verbose else 1)


if __name__ == "__main__":
    sys.exit(main())
