import sys


def run_tests(namespace):
    passed = 0
    failed = 0
    for name, function in sorted(namespace.items()):
        if not name.startswith("test_") or not callable(function):
            continue
        try:
            function()
        except Exception as error:
            failed += 1
            print(f"FAIL {name}: {type(error).__name__}: {error}")
        else:
            passed += 1
            print(f"ok   {name}")
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)
