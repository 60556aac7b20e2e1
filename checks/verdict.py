# One line per item, PASS or FAIL, and an exit status that any FAIL makes non-zero

import sys
import traceback

from lefdef import InputError


class Verdict:
    def __init__(self, check):
        self.check = check
        self.failed = 0
        self.passed = 0

    def item(self, name, ok, figure):
        print(f"{'PASS' if ok else 'FAIL'}  {name}: {figure}", flush=True)
        if ok:
            self.passed += 1
        else:
            self.failed += 1
        return ok

    def fail(self, name, figure):
        return self.item(name, False, figure)

    def info(self, text):
        print(f"      {text}", flush=True)

    def finish(self):
        outcome = "FAIL" if self.failed or not self.passed else "PASS"
        print(f"{outcome} {self.check}: {self.passed} passed, {self.failed} failed", flush=True)
        sys.exit(1 if outcome == "FAIL" else 0)


def run(check, body):
    """Run a check's body, so that an unreadable input or a crash ends as a failure."""
    verdict = Verdict(check)
    try:
        body(verdict)
    except InputError as error:
        verdict.fail("input", str(error))
    except Exception:
        traceback.print_exc()
        verdict.fail("run", "the check stopped on an internal error")
    verdict.finish()
